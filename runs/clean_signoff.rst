Clean-checkout sign-off
=======================

``make signoff`` was run from a fresh clone each time, with ``build/`` a link to an empty folder, at ``THREADS=6``.
Up to release 1.1 it builds both levels from the RTL to GDS, runs the sign-off command on the partition and then on
the top, and then the project's own checks, and writes its table to ``build/signoff/summary.txt``. From release 1.2
it also applies the ECOs to the rebuilt layouts and runs the command on the ECO configurations, and the own checks on
the ECO'd layouts (clean-signoff-5). The clones of clean-signoff-1 to 4 had no lock folder beside them, so the
command's lock check reads not applicable there; clean-signoff-5 had one, and CI runs it on every commit.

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

clean-signoff-3 (commit c97b59d)
--------------------------------

The run started at 01:00 from a fresh clone of commit c97b59d, which adds the top's setup ECO (Top clock tree,
routing and sign-off, Flat setup at the port paths), with ``build/`` a link to an empty folder, at ``THREADS=6`` and
``SIGNOFF_THREADS=6``. Both levels reached GDS in 7 minutes; the partition's sign-off took 85 minutes, the top's 118, the
own checks 6, and the whole run 3 hours 36 minutes (3:35:41). ``make signoff`` ended with exit 2. The largest single process took
9.2 GB of memory, and the machine's used memory, sampled every 30 s, peaked at 15.6 GB.
The partition's layout and views equal those of clean-signoff-2 (the final DEF and the views compare equal), and the
top's final DEF equals stage-route-20's.

The summary table:

::

  chroma_lane: SIGNOFF PASS (exit 0)
  chroma_stage: SIGNOFF FAIL (exit 1)
  check-layout-lane: pass
  check-layout-stage: pass
  check-vt-final: pass
  stage-ir-spread: pass
  check-ir-sum: pass
  lane-scan-shift: pass
  stage-scan-shift: pass
  four-state: pass
  stage-four-state: pass
  flat-timing: pass
  clock-report: pass

Every own check passes, flat timing among them:

::

  mode   corner parasitics clocks      setup WNS    setup TNS   hold WNS     hold TNS violations  result
  func   SS     extracted  propagated        4.7          0.0       16.4          0.0          0  PASS
  mbist  SS     extracted  propagated        4.7          0.0       16.4          0.0          0  PASS
  shift  SS     extracted  propagated     1152.7          0.0       16.4          0.0          0  PASS
  func   FF     extracted  propagated          -            -        7.5          0.0          0  PASS
  mbist  FF     extracted  propagated          -            -        7.5          0.0          0  PASS
  shift  FF     extracted  propagated          -            -        7.5          0.0          0  PASS

The partition gives SIGNOFF PASS with 27 checks passed, with the figures of clean-signoff-2. The top passes 28 checks
and fails one, gatesim: ``test=mbist_faults`` (seed 2), which the bench gained after release 1.0, fails in the gate
netlists of synthesis and of the final layout with ``planted faults not in exactly one macro``: no macro model took a
planted fault, so MBIST found none. The bench's models took a fault where their instance path ended in
``.u_lane0.<path inside>``, and the command's gate-level netlist of the top names the partition ``u_u_lane0``. The
bench's own check that every planted fault sits in exactly one macro caught it. Commit 7a49d1a matches the partition's
instance at the end of its name; on the same layout (stage-route-20) ``signoff run --only gatesim`` then passes 24 of 24
items in 275 s, and MBIST reports ``mbist_fail`` 1 in the faulty runs. The design and its layout did not change.
In the checkout of clean-signoff-3, moved to 7a49d1a, ``signoff run signoff/chroma_stage.toml --only
design,bench,coverage,mutants,gatesim,faults`` on that run's build then passed all six checks: design, bench (16 of
16), coverage, gatesim (24 of 24), mutants (2 of 2) and faults (9 of 9, 2,689 s). The other checks read only the
layout, the constraints and the RTL, which 7a49d1a does not change; they were not run again.

Setup at SS is +13.3 ps (``luma_hdr[96]`` into ``u_lane5``, a port path; the worst output path, ``u_lane3`` to
``fetch_rsp_data[550]``, +54.3 ps), hold at FF +7.6 ps, and the drop 1.68% on VDD and 1.55% on VSS. The top's mutant
scores are 90% and 95% and its coverage 99.9% of lines and 99.4% of branches, on the bench with the runs added after
release 1.0.

``make setup-classes`` on this run's files:

==================  ===========================================================  ===========================================
kind                flat                                                         top alone
==================  ===========================================================  ===========================================
flop to flop        +29.3 ps, inside ``u_lane2`` (``u_cclm_unit``)               +162.0 ps, ``u_mbist_ctrl``
input to flop       +7.6 ps, ``luma_hdr[93]`` into ``u_lane5``                   +13.5 ps, ``luma_hdr[96]`` to ``u_lane5``'s pin
flop to output      +4.7 ps, ``u_lane3`` to ``fetch_rsp_data[550]``              -0.8 ps, the same path
into a latch        +169.5 ps, a partition's last lockup latch                   +276.3 ps, ``scan_lockup_6_0``
==================  ===========================================================  ===========================================

The top-alone session still reads the output path below zero, the derate of the whole view arc without a common-path
credit (clean-signoff-2); the command reads it at +54.3 ps and flat timing at +4.7 ps.

The clock report passes at both corners: the top's own flops at a mean of 426.3 ps at SS (264.1 ps at FF), the
partitions' means 5.3 ps before to 16.2 ps after them at SS, and every flop inside its 30 ps window. The own solver
reads the top's drop at 1.13% on VDD and 1.01% on VSS; the sums over both levels are 1.70% and 1.67% (2.25% and 2.21%
with the command's top figure). The SLVT share is 2.9% of the 337,504 cells (9,884), 338 of them among the top's own
8,410 cells (4.0%).

clean-signoff-4 (commit 86fe6c4, release 1.1)
---------------------------------------------

The run started at 06:08 from a fresh clone of commit 86fe6c4, whose design, scripts and bench equal those of
7a49d1a (the commits after it change only documents and run records), with ``build/`` a link to an empty folder, at
``THREADS=6`` and ``SIGNOFF_THREADS=6``, alone on the machine. Both levels reached GDS in 7 minutes; the partition's
sign-off took 77 minutes, the top's 103, the own checks 7, and the whole run 3 hours 13 minutes (3:13:26). ``make
signoff`` ended with exit 0. The largest single process took 8.6 GB of memory, and the machine's used memory, sampled
every 30 s, peaked at 16.0 GB. The final DEFs of both levels equal clean-signoff-3's, and so those of lane-route-5
and stage-route-20; the GDS files differ only in their date stamp.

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
  flat-timing: pass
  clock-report: pass

The partition gives SIGNOFF PASS with 27 checks passed, the top SIGNOFF PASS with 29 (not applicable at both: lock,
since the clone has no lock folder beside it, frozen, antenna and rebuilt; at the partition also levels, faults and
record; record writes the figures without comparing them). Every figure that the command records equals
clean-signoff-3's: the partition at +20.9 ps of setup at SS and +8.0 ps of hold at FF, drop 0.66%, 115.9 mW, coverage
99.9% of lines and 99.5% of branches, mutants 87% and 90%; the top at +13.3 ps of setup (``luma_hdr[96]`` into
``u_lane5``) and +7.6 ps of hold, drop 1.68%, 698.1 mW with the six partitions, coverage 99.9% and 99.4%, mutants 90%
and 95%. The top's gatesim passes 24 of 24 items with the MBIST fault run ``test=mbist_faults`` among them, and its
planted faults 9 of 9. The partition's record rows in runs/signoff.csv equal the committed ones, so the checkout
stayed clean.

Flat timing across both levels passes in every mode at SS and FF, with the table of clean-signoff-3: setup +4.7 ps at
SS (``u_lane3`` to ``fetch_rsp_data[550]``), hold +16.4 ps at SS and +7.5 ps at FF. ``make setup-classes`` on this
run's files gives, flat, flop to flop +29.3 ps (inside ``u_lane2``), input to flop +7.6 ps (``luma_hdr[93]`` into
``u_lane5``), flop to output +4.7 ps and into a latch +169.5 ps; the top alone on the partition's slow view reads
+162.0, +13.5, -0.8 and +276.3 ps, the output path below zero for the reason given under clean-signoff-3. The clock
report, the drop sums (1.70% and 1.67% with the own solver's top figure), the SLVT share (2.9% of 337,504 cells) and
the scan shift and four-state runs give clean-signoff-3's results.

Hand-off of release 1.1
-----------------------

``make handoff HANDOFF_RUN=clean-signoff-4`` in the run's checkout, after ``make signoff`` and ``make setup-classes``,
wrote the 28 files of both levels into build/handoff in under 2 minutes, with a manifest that names the commit as v1.1
(the checkout was clean). Its constraint check reads each of the six SDCs back against the hand-off netlist, Liberty
and SPEF without an error or warning. The partition's functional SDC reads +22.6 ps of setup and +8.0 ps of hold
there; the top's reads -0.8 ps of setup and +7.6 ps of hold. The check names no path; -0.8 ps is the figure that
the top-alone session of ``make setup-classes`` gives for the output path to ``fetch_rsp_data[550]`` (explained under
clean-signoff-3), which the command reads at +54.3 ps and flat timing at +4.7 ps. The
SRAM views are typical only, so every timing view that rests on them is an estimate, as the manifest says.

clean-signoff-5 (commit 17b6513, release 1.2)
---------------------------------------------

The run started at 16:51 on 2026-12-25 from a fresh clone of commit 17b6513, with ``build/`` a link to an empty
folder and the lock folder beside the clone, as ``make signoff THREADS=6 SIGNOFF_THREADS=6``, alone on the machine.
It rebuilt both bases of release 1.1 and applied both ECOs in 7 minutes (the partition's spare ECO at 16:54, the top's
function and spare ECO at 16:58). The command's run on ``chroma_lane_eco`` took 73 minutes, on ``chroma_stage_eco``
110 minutes, and the own checks 5; the whole run took 3 hours 14 minutes (3:13:53). ``make signoff`` ended with exit
0. The largest single process took 8.8 GB of memory, and the machine's used memory, sampled every 60 s, peaked at
16.4 GB. The checkout stayed clean: the command compared its figures with runs/signoff.csv and wrote nothing there.

Both rebuilt base DEFs have the content hashes of clean-signoff-4 (SHA-256 152ef989e07a... for the top and
a8530af84354... for the partition, of ``6_final.def`` of flow variant ``base``), so ``make`` rebuilds the layouts of
release 1.1 unchanged and the ECOs start from them. The ECO'd DEFs equal those of lane-eco-1 and stage-eco-1
(5acc9e303472... and 6732007543fa...), the stage runs of runs/eco.rst.

The summary table:

::

  chroma_lane_eco: SIGNOFF PASS (exit 0)
  chroma_stage_eco: SIGNOFF PASS (exit 0)
  check-layout-lane: pass
  check-layout-stage: pass
  check-vt-final: pass
  stage-ir-spread: pass
  check-ir-sum: pass
  lane-scan-shift: pass
  stage-scan-shift: pass
  four-state: pass
  stage-four-state: pass
  flat-timing: pass
  clock-report: pass

``chroma_lane_eco`` gives SIGNOFF PASS with 30 checks passed (not applicable: antenna, rebuilt, levels, faults), and
``chroma_stage_eco`` SIGNOFF PASS with 32 (not applicable: antenna, rebuilt). ``lock`` and ``record`` pass at both
levels, ``record`` with 19 and 20 figures equal to the committed rows. The [frozen] lines:

::

  chroma_lane_eco   PASS  frozen  7 of 7 items passed
                    logic, placement, pins, pin_order, outline, clock_tree: 0 changes each; listed: 0 names that match no change
                    note: logic: frozen.except allows 50 changes
                    note: clock_tree: frozen.except allows 50 changes
                    cells_added 700 (at most 700), cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 176 (at most 200)
  chroma_stage_eco  PASS  frozen  6 of 6 items passed
                    placement, pins, pin_order, outline, clock_tree: 0 changes each; listed: 0 names that match no change
                    note: clock_tree: frozen.except allows 22 changes
                    cells_added 711 (at most 711), cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 448 (at most 480)

The figures equal those of the stage runs (runs/eco.rst). The partition: setup +20.8 ps at SS, hold +8.0 ps at FF,
drop 0.57% on VDD and 0.66% on VSS, 115.9 mW, 55,549 placed cells at 60.0% utilization, coverage 99.9% of lines and
99.5% of branches, mutants 87% and 95% (control), gatesim 24 of 24. The top: setup +10.2 ps at SS, hold +6.9 ps at
FF, drop 1.68% on VDD and 1.55% on VSS, 698.1 mW with the six partitions, coverage 99.9% and 99.4%, mutants 90% and
100%, gatesim 24 of 24 (with ``test=mbist_faults``, whose FAILSUM checks include the macro-0 and macro-101 cases),
planted faults 10 of 10, and ``rtl`` and ``equiv`` against the patched copy of the RTL. Its bench runs took 49 s and
the partition's 55 s, against the command's guidance of 40 s (signoff/pending, ``bench_time``).

Flat timing across both levels, on the command's netlists and parasitics of the ECO'd layouts:

::

  mode   corner parasitics clocks      setup WNS    setup TNS   hold WNS     hold TNS violations  result
  func   SS     extracted  propagated        8.4          0.0       16.4          0.0          0  PASS
  mbist  SS     extracted  propagated        8.4          0.0       16.4          0.0          0  PASS
  shift  SS     extracted  propagated     1153.1          0.0       16.4          0.0          0  PASS
  func   FF     extracted  propagated          -            -        6.9          0.0          0  PASS
  mbist  FF     extracted  propagated          -            -        6.9          0.0          0  PASS
  shift  FF     extracted  propagated          -            -        6.9          0.0          0  PASS

``make setup-classes`` with the ECO'd inputs (``$(make -s print-ECO_SIGNOFF_INPUTS)``), run after ``make signoff`` in
the same checkout, gives flat: flop to flop +29.3 ps (inside ``u_lane4``'s ``u_cclm_unit``), input to flop +8.4 ps
(``luma_hdr[96]`` into ``u_lane5``), flop to output +13.1 ps (``u_lane1`` to ``fetch_rsp_data[230]``) and into a
latch +169.5 ps; the top alone on the partition's slow view reads +161.7, +11.9, +0.6 and +245.8 ps. The output
path to ``fetch_rsp_data[550]``, the tightest flat path of release 1.1 (+4.7 ps), is no longer the worst flat output
path, as in stage-eco-1. ``make flat-path`` (added after the release commit, run in the checkout after the release
run on its files, with the ECO'd inputs) shows why: the path's arrival is 668.9 ps in both releases, but an output
budget counts from a reference flop that the constraints take at the mean clock arrival (through the sign-off
command's constraint helper), and the credit for the clock path that the launching flop shares with that flop
(common-path pessimism removal) changed. Release 1.1's flat report (clean-signoff-4) has the reference in ``u_lane0``
and gives 4.7 ps of credit; release 1.2's has it in ``u_lane2``, which shares the tree with ``u_lane3`` down to the
fourth level, and gives 23.1 ps, so +24.9 ps. Which change of the ECO moved the reference was not traced. A chip's capture flop shares none of the block's tree, so that credit is optimistic.
Without it the worst of the 1,043 timed output ports is ``fetch_rsp_data[550]`` at +1.8 ps, and
``fetch_rsp_data[230]`` is at +2.4 ps (13.1 ps with 10.7 ps of credit); in release 1.1 ``fetch_rsp_data[550]`` was at
0.0 ps without it. Input paths get no such credit (``luma_hdr[96]``: +8.4 ps, credit 0). ``make flat-path`` stops
with a failure on a name that is no port or pin (seen with ``FLAT_PATH_TO=nothing``) and on an endpoint that no
timed path ends at (seen with the partition's input pin ``u_lane5/luma_hdr[11]``, a hierarchical pin where no
path ends).

The clock report passes at both corners: the top's own 256 ``clk_core`` flops at a mean of 427.7 ps at SS (264.9 ps
at FF) with a spread of 26.4 ps, the partitions' means 6.8 ps before to 14.8 ps after them at SS, and every flop
inside its 30 ps window. The same report with ``CLOCK_NAME=clk_reg``, run in the checkout after the release run on
its files, gives the top's 86 ``clk_reg`` flops a mean of 85.8 ps at SS and 50.6 ps at FF, with spreads of 1.8 and
2.0 ps (the partition has no ``clk_reg``, so that half of the report fails and is not used). The own solver reads
the top's drop at 1.13% on VDD and 1.01% on VSS; the sums over both
levels are 1.70% and 1.67% (2.25% and 2.21% with the command's top figure). The SLVT share is 2.9% of the 342,415
cells of both levels (9,888), 342 of them among the top's own 9,121 cells (3.7%). The scan shift runs pass: the
partition's 8 chains of 1,699 to 1,700 flops, and the top's 8 chains of 10,234 to 10,249 with its six partitions and
the 14 FAILSUM flops in chain 2.

Hand-off of release 1.2
-----------------------

The tag v1.2 was set on commit 17b6513 after the run, and fetched into its checkout. ``make handoff
HANDOFF_RUN=clean-signoff-5`` there, after ``make signoff`` and ``make setup-classes``, wrote the 28 files of both
levels and the manifest into build/handoff in about 2 minutes, from the ECO'd layouts and the ECO configurations'
sign-off outputs. The manifest names the commit as v1.2 and the run as clean-signoff-5, and its DEF checksums are
those above. Its constraint check reads each of the six SDCs back against the hand-off netlist, Liberty and SPEF
without an error: the partition's functional SDC reads +22.6 ps of setup and +7.9 ps of hold, and the top's +0.6 ps
and +6.9 ps, the top-alone reading of the output path to ``fetch_rsp_data[550]`` (explained under clean-signoff-3),
which flat timing reads at +24.9 ps, or +1.8 ps without the common-path credit explained above. The partition's timing views
were written one corner a session. The SRAM views are typical only, so every timing view that rests on them is an
estimate, as the manifest says.

clean-signoff-6 (commit 1e51be0)
--------------------------------

The first release run of release 1.3, ``make signoff THREADS=6 SIGNOFF_THREADS=10 RECORD=1`` from a fresh clone of
commit 1e51be0 with the lock folder beside it. A start at commit 02f315f had been stopped after five minutes, when the
development run scan-dev-1 found the top's first bound of 8 rerouted nets too low (runs/eco.rst, Scan-enable hold
ECO). clean-signoff-6 rebuilt every layout, the scan-enable ECO's DEFs included, with the content hashes of
scan-dev-1, and the partition's run then gave SIGNOFF FAIL on one check::

  FAIL  grid         6 of 7 items passed, 145 s
          fail pins: 129946 supply pins are on no net of their kind (global_connect ties cells that were added late): FIL

The fillers that the scan-enable ECO put back had no supply: the metal layouts come back from DEF without the grid's
connection rules. The run was stopped while the top's run was starting. Commit 222c9e9 gives the ECO script the two
rules again.

clean-signoff-7 (commit 222c9e9, release 1.3)
---------------------------------------------

The run started at 11:38 on 2026-12-26 from a fresh clone of commit 222c9e9, with ``build/`` a link to an empty folder
and the lock folder beside the clone, as ``make signoff THREADS=6 SIGNOFF_THREADS=10 RECORD=1``. It took 1 hour 19
minutes (4,766 s) and ended with exit 0. The largest single process took 9.6 GB of memory; the machine's used memory,
sampled every 60 s, peaked at 30.6 GB with a development DRC run of the top beside it. ``RECORD=1`` let the command
write the first rows of the two new configurations into runs/signoff.csv, so ``record`` reads not applicable at both
levels; those rows are committed, and the checkout was otherwise clean.

The rebuilt DEFs have the content hashes of the earlier releases: ``a8530af84354`` and ``152ef989e07a`` (release 1.1),
``5acc9e303472`` and ``6732007543fa`` (release 1.2), ``a8cacc5b051d`` and ``19e3e6c2c80c`` (the metal ECO), partition
first. The scan-enable ECO gives ``493fa70f9114`` and ``33effb507a57``.

::

  chroma_lane_scan: SIGNOFF PASS (exit 0)
  chroma_stage_scan: SIGNOFF PASS (exit 0)
  check-layout-lane: pass
  check-layout-stage: pass
  check-vt-final: pass
  stage-ir-spread: pass
  check-ir-sum: pass
  lane-scan-shift: pass
  stage-scan-shift: pass
  four-state: pass
  stage-four-state: pass
  flat-timing: pass
  clock-report: pass
  lane-scan-equivalence: pass
  lane-scan-equivalence-fault: pass

``chroma_lane_scan`` gives SIGNOFF PASS with 29 checks passed (not applicable: antenna, rebuilt, levels, faults,
record), and ``chroma_stage_scan`` SIGNOFF PASS with 31 (not applicable: antenna, rebuilt, record). The partition:
setup +20.8 ps at SS, hold +8.0 ps at FF, drop 0.57% on VDD and 0.66% on VSS, 115.9 mW, 55,552 placed cells,
coverage 99.9% of lines and 99.5% of branches, mutants 87% and 95% (control), gatesim 24 of 24, [frozen] 6 of 6 with 3
cells added and 4 nets rerouted. The top: setup +9.8 ps at SS, hold +6.8 ps at FF, drop 1.68% on VDD and 1.55% on VSS,
697.9 mW with the six partitions, coverage 99.9% and 99.4%, mutants 90% and 100%, gatesim 24 of 24, planted faults
10 of 10, [frozen] 6 of 6 with 3 cells added and 9 nets rerouted, and ``crossings`` with the shift entry of each
chain's last lockup latch. The worst hold in ``shift`` is a functional path's at both levels (+8.0 ps and +6.8 ps at
FF), no longer ``scan_en``'s.

Flat timing across both levels:

::

  mode   corner parasitics clocks      setup WNS    setup TNS   hold WNS     hold TNS violations  result
  func   SS     extracted  propagated        8.7          0.0       16.4          0.0          0  PASS
  mbist  SS     extracted  propagated        8.7          0.0       16.4          0.0          0  PASS
  shift  SS     extracted  propagated     1153.4          0.0       16.4          0.0          0  PASS
  func   FF     extracted  propagated          -            -        6.9          0.0          0  PASS
  mbist  FF     extracted  propagated          -            -        6.9          0.0          0  PASS
  shift  FF     extracted  propagated          -            -        6.9          0.0          0  PASS

  flat: scan_en setup worst slack 4184.4 ps at u_lane3/u_wb_port.u_corner_store.component[1].u_column_gate.u_icg/SE
  flat: scan_en hold worst slack 52.7 ps at u_reg_file.access_rdata[7]$_DFFE_PP_/SE      (SS)
  flat: scan_en hold worst slack 24.2 ps at u_reg_file.access_rdata[7]$_DFFE_PP_/SE      (FF)

The outputs without the common-path credit read +2.1 ps at worst (``fetch_rsp_data[550]``, +13.4 ps with it), as on
the metal layouts. The clock report passes at both corners: the top's own 256 ``clk_core`` flops at a mean of
428.0 ps at SS (265.1 ps at FF), the partitions' means 7.1 ps before to 14.5 ps after them at SS. The own solver reads
the top's drop at 1.13% on VDD and 1.01% on VSS, and the sums over both levels are 1.70% and 1.67%. The SLVT share is
2.9% of both levels' cells (1,591 of the partition's 55,552 and 342 of the top's 9,124). The scan shift runs pass:
the partition's 8 chains of 1,699 to 1,701 flops and the top's 8 chains of 10,234 to 10,249. The partition's proof of
its layout ended EQUIVALENT, and found the planted wiring fault.

Not run in this run: the release configurations of the metal ECO (``make signoff-metal``), release 1.2 and 1.1. Their
shift hold misses are measured in scan-dev-1 and listed in signoff/pending.

Hand-off of release 1.3
-----------------------

The tag v1.3 was set on commit 222c9e9 after the run and fetched into its checkout, and runs/signoff.csv there was
restored to the commit's. ``make handoff HANDOFF_RUN=clean-signoff-7`` wrote the 28 files and the manifest in about a
minute, from the scan-enable ECO's layouts and the sign-off outputs of its configurations. The manifest names the
commit as v1.3 and the run as clean-signoff-7. Its constraint check read each of the six SDCs back without an error:
the partition's functional SDC reads +22.6 ps of setup and +7.9 ps of hold, its shift SDC +776.9 ps and +7.9 ps, and
the top's +0.9 ps and +6.9 ps in ``func`` and +1,104.9 ps and +6.9 ps in ``shift``.
