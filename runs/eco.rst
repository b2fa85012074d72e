ECOs of release 1.2
===================

Release 1.2 adds spare cells to both levels and FAILSUM with the new ID to the top, each as an ECO on the routed
databases of release 1.1 (plan, section ECOs of release 1.2). These runs built and judged the ECOs in a build folder
that held the release 1.1 layouts of clean-signoff-4, copied unchanged: ``make`` rebuilt nothing before the ECO
stages, and the base DEFs keep the content hashes of clean-signoff-4 (152ef989e07a for the top, a8530af84354 for the
partition). They ran on the scripts of commit 5550cc6, at four threads.

Base rebuild
------------

A rebuild of the bases from a clean checkout was not part of these runs. The release run clean-signoff-5 (commit
17b6513, runs/clean_signoff.rst) made it: both rebuilt base DEFs have clean-signoff-4's content hashes, the ECO'd
DEFs equal those of lane-eco-1 and stage-eco-1, and both ECO configurations give SIGNOFF PASS in one run each, with
the figures below.

lane-eco-1: spare cells in the partition
----------------------------------------

The spare ECO placed 50 full clusters on a 10 x 5 grid, 550 spares and 150 tie cells, in 5 s, and the report and
stream steps took another minute. No start cell moved, went or changed size, the legalizer moved no new cell, and
the router ended with 0 violations. The abstract written from the ECO'd layout equals release 1.1's, line for line,
so the top sees the same pins.

stage-eco-1: change of function and spare cells at the top
----------------------------------------------------------

The patched top synthesized to 1,366 cells. The cone copy took 7 s::

  eco: 175 gates, 14 new registers, 14 changed registers
  eco: new flops go between u_mbist_ctrl.cycles\[6\]$_DFFE_PP_ and u_mbist_ctrl.cycles\[8\]$_DFFE_PP_ on net _00205_
  eco: new flops clocked from net clknet_delay_0_1, scan enable from net9423
  eco: 317 nets to route
  eco: 17 start gates left without a load, kept in place
  eco: 189 cells added, 0 start cells moved, 0 resized, 0 removed

The legalizer moved four new cells by up to 4.2 um, and the router ended with 0 violations. The spare ECO then
placed 8 full and 82 small clusters, 416 spares and 106 tie cells, in 2 s, again with 0 violations and no start
cell moved. The picture runs/chroma_stage_north_eco.png shows the north strip with the copied cones (yellow), the
FAILSUM flops (cyan) and the spares (red).

A timing session of the ECO'd top on the ECO'd partition's views, with the routed wires extracted and no derate,
gave these slacks for the new logic (func mode, which bounds mbist and shift here):

================================================  ============  ===========
endpoints                                         setup at SS   hold at FF
================================================  ============  ===========
the 14 FAILSUM flops                              +296.4 ps     +21.7 ps
the 14 changed read data bits                     +349.2 ps     +39.6 ps
================================================  ============  ===========

A first trial of the stitch took the two flops of the register target nearest the new ones, which the register
clock drives, so it gave the new flops ``clk_reg``. The anchor of the stitch is now taken from the MBIST
controller's flops (``ECO_SCAN_ANCHOR``), whose clock is ``clk_core``.

Sign-off of the ECO configurations
----------------------------------

The sign-off command ran on both ECO configurations in this build folder, in parts: the layout and timing checks
first, with ``--record`` so that runs/signoff.csv gained their rows, then the function checks once the bench of
this release was in place. The partition's layout checks all passed::

  PASS  frozen       7 of 7 items passed, 218 s
          note: logic: frozen.except allows 50 changes
          note: clock_tree: frozen.except allows 50 changes
  PASS  equiv        6 of 6 items passed, 239 s
  PASS  slack        54 of 54 items passed, 480 s
  PASS  drc          3 of 3 items passed, 1544 s
  PASS  ir           2 of 2 items passed, 1695 s
  PASS  rtl          7 of 7 items passed, 1923 s
  figures: synth_cells=38603 die_area_um2=28176 core_area_um2=27411 cell_area_um2=9155.3 wire_length_um=4.0612e+05
           power_mw=115.93 period_ns=0.84175 setup_slack_ns=0.020844 hold_slack_ns=0.00796 timed_endpoints=86021

Its frozen figures were ``cells_added=700 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=176``, within
the bounds of the plan. That part of the run failed only its goals on the bench figures, which it had not measured.

The top's layout and timing checks passed too, the design rule deck taking 87 minutes of the run::

  PASS  frozen       6 of 6 items passed, 68 s
          note: clock_tree: frozen.except allows 22 changes
  PASS  slack        54 of 54 items passed, 102 s
  PASS  equiv        6 of 6 items passed, 170 s
  PASS  rtl          6 of 6 items passed, 202 s
  PASS  clocks       24 of 24 items passed, 776 s
  PASS  lvs          7 of 7 items passed, 975 s
  PASS  drc          3 of 3 items passed, 5233 s
  figures: synth_cells=1360 die_area_um2=1.9437e+05 core_area_um2=1.9326e+05 cell_area_um2=977.43
           wire_length_um=1.5133e+05 period_ns=0.84175 setup_slack_ns=0.010165 hold_slack_ns=0.006881

Its frozen figures were ``cells_added=711 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=448``, within
the plan's bounds of 711 and 480. The 22 changes that the clock-tree item allows are the 14 FAILSUM flops and the 8
spare flops of the north strip. ``equiv`` proves the ECO'd netlist equal to the patched synthesis register by
register (342 registers, 1,043 outputs), and ``rtl`` equal to the patched RTL.

============================  ======================  ======================
sign-off figure of the top    clean-signoff-4         stage-eco-1
============================  ======================  ======================
setup slack at SS             +13.3 ps                +10.2 ps
hold slack at FF              +7.6 ps                 +6.9 ps
clock latency                 426.3 ps                427.7 ps
clock skew                    26.5 ps                 26.4 ps
power                         698.05 mW               698.09 mW
============================  ======================  ======================

The function checks of the top ran on commit 6bf993c, after the bench changes of this release (Bench time and the
partition's MBIST faults, and Mutant 101, in the bench record), with the patched copy written by ``make eco-source``::

  PASS  design       14 of 14 items passed, 34 s
  PASS  coverage     3 of 3 items passed, 541 s
  PASS  bench        16 of 16 items passed, 553 s
          note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
  PASS  gatesim      24 of 24 items passed, 570 s
  PASS  mutants      2 of 2 items passed, 1037 s
  PASS  faults       10 of 10 items passed, 2365 s
  figures: bench_ctu_luma_cycles=512 bench_fetch_cycles_per_response=1 bench_fetch_latency_cycles=6
           bench_cycles=13351 bench_mbist_cycles=2708

So the checks of ID and FAILSUM pass in the gate-level simulation of the ECO'd top as well as in RTL, and the FAILSUM
fault and every fault of release 1.1 are caught. Coverage is 99.9% of lines and 99.4% of branches, and the draw
caught 27 of 30 mutants (90%) and 20 of 20 in control logic. The three survivors (9, 11 and 15) are release 1.1's,
which the bench record answers.

The partition's function checks first ran on commit 901bf8c, whose bench plants MBIST faults in the partition's edge
stores. Its gate-level run of ``mbist_faults`` failed on both netlists::

  FAIL  gatesim      22 of 24 items passed, 2526 s
          fail final/test=mbist_faults,seed=2,edge_faults: fails from seed1, seed2, seed3, ones: BENCH FAIL ...
  ERROR: [edge 3420] planted faults not in exactly one macro: u_lane0.u_edge_store.u_cb.u_macro (0) ...

The sign-off command's gate-level netlist of the partition is flat, so a macro's path inside the partition becomes
one name with the prefix ``u_`` (``u_u_edge_store.u_cb.u_macro``), which the bench's fault table did not match, and
no fault was planted. Commit 7203897 lets the table take that name too; the failing run then passed (``BENCH PASS``,
``mbist_fail`` 1 after both faulty runs), and the partition's full run below passed gatesim. The same fault would
have failed the release 1.1 configuration of the partition, whose bench is the same.

With that fix in place (commit 6bf993c), the partition's ECO configuration ran whole, with ``--record``, and signed
off::

  PASS  frozen       7 of 7 items passed, 277 s
  PASS  bench        15 of 15 items passed, 1726 s
  PASS  drc          3 of 3 items passed, 3280 s
  PASS  gatesim      24 of 24 items passed, 3685 s
  PASS  mutants      2 of 2 items passed, 3876 s
  PASS  rtl          7 of 7 items passed, 3882 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS chroma_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It took 65 minutes at six threads beside the top's function checks. Coverage is 99.9% of lines and 99.5% of
branches, and the draw caught 26 of 30 mutants (87%) and 19 of 20 in control logic (95%), with the survivors that the
bench record answers (15, 16, 18, 28 and 106). Setup is +20.8 ps at SS, hold +8.0 ps at FF and the drop 0.66%, as in
release 1.1.

The top's power, drop and levels checks then ran on the partition's passing report::

  PASS  power        4 of 4 items passed, 137 s
  PASS  ir           2 of 2 items passed, 377 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: power_mw=698.09

The top's drop is 1.68%, as in release 1.1. So every check of the top's ECO configuration has passed on the ECO'd
layouts, but in three runs (layout and timing, function, power and levels) and not in one. Its goals were judged
only in the first, which passed the five frozen targets and had not measured the bench figures; the function run
gave those figures (512, 1 and 6) within their bounds. The rows of both ECO configurations in runs/signoff.csv come
from these runs, so that the release run's ``record`` check compares with them.

Own checks
----------

Every own check that ``make signoff`` runs after the command passed on the ECO'd layouts and the command's outputs
of these runs (build/signoff/summary.txt of the release run clean-signoff-5 lists the same eleven, all passed):

================================  ======  =====================================================================
check                             result  figures
================================  ======  =====================================================================
check-layout-lane, -stage         pass    outline, utilization, channels, column and pin sides
check-vt-final                    pass    SLVT share within 25% at each level
lane-scan-shift                   pass    8 chains of 1,699 to 1,700 flops; the spare flops are on none
stage-scan-shift                  pass    8 chains of 10,234 to 10,249 flops, 342 scan flops at the top
four-state, stage-four-state      pass    no control output unknown after reset
flat-timing                       pass    setup +8.4 ps at SS (``luma_hdr[96]`` into ``u_lane5``), hold
                                          +16.4 ps at SS and +6.9 ps at FF
clock-report                      pass    every flop within 30 ps of its level's mean; top 427.7 ps at SS
stage-ir-spread, check-ir-sum     pass    top 1.13% and 1.01%, summed 1.70% and 1.67%
================================  ======  =====================================================================

The worst flat output path is +13.1 ps (``fetch_rsp_data[230]`` from ``u_lane1``), against +4.7 ps in release 1.1
on ``fetch_rsp_data[550]``; the partition's ECO rerouted 26 nets beside its tie nets, and the command extracted the
ECO'd layouts anew. ``make setup-classes`` on the same files gave, at SS in ``func``:

=====================  ===========  ================
path                   flat         top alone
=====================  ===========  ================
flop to flop           +29.3 ps     +161.7 ps
input to flop          +8.4 ps      +11.9 ps
flop to output         +13.1 ps     +0.6 ps
into a latch           +169.5 ps    +245.8 ps
=====================  ===========  ================

``make handoff HANDOFF_RUN=stage-eco-1`` wrote the hand-off of the ECO'd layouts, its constraints check passing; the
release hand-off comes from the release run.

Not run
-------

These stage runs did not rebuild the bases, and judged the top's configuration in three runs. The release run
clean-signoff-5 (runs/clean_signoff.rst) has since done both from a clean checkout of commit 17b6513: the bases
rebuilt with clean-signoff-4's hashes, ``chroma_stage_eco`` gave SIGNOFF PASS in one run with 32 checks, and its
``record`` check found the rows above equal.
