Clean-checkout sign-off
=======================

``make signoff`` was run twice from a fresh clone, each time with ``build/`` a link to an empty folder, at
``THREADS=6``. It builds both levels from the RTL to GDS, runs the sign-off command on the partition and then on the
top, and then the project's own checks, and writes its table to ``build/signoff/summary.txt``. The clone had no lock
folder beside it, so the command's lock check reads not applicable there; CI runs it on every commit.

clean-signoff-1 (commit bc12a63)
--------------------------------

This run started at 17:38 on the layouts of stage-route-17's scripts. Both levels reached GDS in 43 minutes, slowed
by the other runs on the machine, and the partition's sign-off had passed 18 checks after 4,729 s when the run was
stopped to make room for clean-signoff-2 on the new power grid and scan order (Top clock tree, routing and sign-off,
Drop check and scan order). Its top was not judged.

clean-signoff-2 (commit c9e1ee9, release 1.0)
---------------------------------------------

The run started at 19:08 from a fresh clone of commit c9e1ee9. Synthesis, placement, the clock tree, routing and the
top's hold ECO took 8 minutes for both levels, the partition's sign-off 87 minutes and the top's 136 minutes,
most of it in DRC and the mutants, and the own checks 6 minutes: 3 hours 55 minutes in all (3:54:43), and ``make signoff`` ended with exit 2
because flat timing failed. The largest single process
took 8.5 GB of memory (the maximum resident set of any one process), and the machine's used memory, sampled every 30 s, peaked at 17.2 GB with other runs on it.
The top's layout is identical to stage-route-18's (the final DEF compares equal), and the partition's figures equal
lane-route-5's.

The summary table:

::

  chroma_lane: SIGNOFF PASS (exit 0)
  chroma_stage: SIGNOFF PASS (exit 0)
  check-layout-lane: pass
  check-layout-stage: pass
  check-vt-final: pass
  stage-ir-spread: pass
  check-ir-sum: pass
  lane-scan-shift: pass
  stage-scan-shift: pass
  four-state: pass
  stage-four-state: pass
  flat-timing: FAIL
  clock-report: pass

The partition gives SIGNOFF PASS with 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and record are
not applicable there). Its figures equal lane-route-5's: setup +20.9 ps at SS, hold +8.0 ps at FF,
drop 0.57% and 0.66%, 115.9 mW, 54,849 placed cells at 59.8% utilization, a die of 28,176 um2 against the goal of
28,180, 99.9% and 99.5% coverage and 87% and 90% of mutants.

The top gives SIGNOFF PASS with 29 checks passed, DRC (6,884 s), LVS, equivalence, RTL, crossings, slack, clocks,
electrical, ir, levels, goals and the two planted faults among them. Setup at SS is +1.6 ps (``luma_hdr[28]`` into
``u_lane1``, a port path), hold at FF +7.6 ps, and the drop 1.67% on VDD and 1.55% on VSS against 2.0%; the die is
194,366 um2 against the goal of 194,405. These equal the figures of stage-route-18, whose layout this is.

Flat timing (``make flat-timing`` on the command's netlists and its SS and FF parasitics) fails at SS in the two
functional modes:

::

  mode   corner parasitics clocks      setup WNS    setup TNS   hold WNS     hold TNS violations  result
  func   SS     extracted  propagated       -2.9         -6.2       16.4          0.0          5  FAIL
  mbist  SS     extracted  propagated       -2.9         -6.2       16.4          0.0          5  FAIL
  shift  SS     extracted  propagated     1152.7          0.0       16.4          0.0          0  PASS
  func   FF     extracted  propagated          -            -        7.5          0.0          0  PASS

``make setup-classes`` (added after the release commit, run on this run's files) gives the worst setup path of each
kind at SS in the functional modes, flat and for the top alone on the partition's slow view:

==================  ===========================================================  ===========================================
kind                flat                                                         top alone
==================  ===========================================================  ===========================================
flop to flop        +29.3 ps, inside ``u_lane2`` (``u_cclm_unit``)               +162.0 ps, ``u_mbist_ctrl``
input to flop       -2.9 ps, ``luma_hdr[25]`` into ``u_lane1``                   +1.7 ps, ``luma_hdr[28]`` to ``u_lane1``'s pin
flop to output      -1.5 ps, ``u_lane3`` to ``fetch_rsp_data[550]``              -7.1 ps, the same path
into a latch        +169.5 ps, a partition's last lockup latch                   +276.3 ps, ``scan_lockup_6_0``
==================  ===========================================================  ===========================================

No latch borrows any more; the top's real margin is on its port paths. The input miss runs through a hold buffer
(``hold11238``, 38.7 ps at SS) that the top's repair after the tree put between the port buffer of ``luma_hdr[25]``
and ``u_lane1``'s pin, so the top spends about 70 ps of the 30 ps that the partition's luma budget leaves it. The
output miss is a partition output that crosses to the east edge through a repeater. The command times both on the
partition's timing view and passes them (+1.6 ps and more); flat timing reads them 4 to 9 ps worse, because it times
the partitions cell by cell with the 5% derates and takes its clock reference among all the flops. The top-alone
session reads the output path at -7.1 ps where the command reads it as met, since the session derates the partition
view's whole clock-to-output arc by 5% without a common-path credit. Both misses stand in signoff/pending.

The clock report passes at both corners: the top's own flops at a mean of 426.3 ps at SS (264.1 ps at FF), the
partitions' flops 0.4 to 16.2 ps after them at SS, and every flop inside its 30 ps window. The own solver reads the
top's drop at 1.13% on VDD and 1.01% on VSS (mapped mode); with the partition's 0.57% and 0.66% that is 1.70% and
1.67% against 3%, and 2.25% and 2.21% with the command's figure for the top. The SLVT share is 2.9% of the 337,504
cells of both levels (3.3% of the top's own 8,410).

Hand-off of release 1.0
-----------------------

``make handoff HANDOFF_RUN=clean-signoff-2`` in the release run's checkout, after ``make signoff``, wrote the 28 files of
both levels into build/handoff in 80 s: each level's routed DEF and database, GDS, LEF, Liberty at SS, TT and FF,
netlist, the command's SPEF of each corner and a stand-alone SDC for each mode, with a manifest of checksums and
sources. The manifest names the commit as c9e1ee9-dirty, because the sign-off command's ``--record`` had rewritten
runs/signoff.csv in that checkout. Its constraint check reads each SDC back against the netlist and SPEF; the top's
functional SDC reads -7.1 ps of setup there, the top-alone reading explained above, against the command's +1.6 ps.
The SRAM views are typical only, so every timing view that rests on them is an estimate, as the manifest says.
