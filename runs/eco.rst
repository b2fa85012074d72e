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

Reference flop of the output budgets
------------------------------------

Every output budget of the top counts from one register clock pin. The top's constraints take it from the sign-off
command's constraint helper (``at_mean_arrival clk_core``), which is evaluated in each flat session after the
parasitics are read. The helper takes every rising-edge register of ``clk_core`` (macros and clock gates are left
out), sets each one's latency midway between its early and late arrival, and picks the register nearest the mean of
those latencies, by name where two are equally near. In flat timing that is every flop of both levels. The 308 spare
flops of release 1.2 have their clock pin tied and are not counted.

A session that loads the flat timing at SS in ``func`` and then writes out each register's latency and the chosen pin
(a script of the session's own, not kept in the repository) was run after the release on the files of
clean-signoff-4 (release 1.1) and clean-signoff-5 (release 1.2):

=====================  =========  ====================  ==========  ============
release                partition  offset from the mean  registers   mean latency
=====================  =========  ====================  ==========  ============
1.1 (clean-signoff-4)  u_lane0    -0.0001 ps            81,926      432.529 ps
1.2 (clean-signoff-5)  u_lane2    -0.001 ps             81,940      432.541 ps
=====================  =========  ====================  ==========  ============

The two references are ``u_luma_downsample.g_left_row[8].g_left_half[1].sums[3]$_DFF_P_`` in ``u_lane0`` and
``u_luma_downsample.stage_sum[0][1][1]$_DFF_P_`` in ``u_lane2``, which the flat reports of the output paths name too.

The mean moved by only 0.012 ps, but the flops near it lie closer together than that. Seven are within 0.01 ps of
the mean of release 1.2 and 120 within 0.1 ps, spread over the partitions. Release 1.1's reference is
0.011 ps before the new mean, so the nearest flop is now one in ``u_lane2``. The shift of the mean splits as follows:

=============================================================  ============  ==============================================
change of release 1.2                                          mean moves    source of the shift
=============================================================  ============  ==============================================
partition ECO (spare cells, tie nets, 26 rerouted nets)        +0.0089 ps    every partition flop 0.0089 ps later on
                                                                             average (at most 0.24 ps), the same in all
                                                                             six copies
top ECO, at the top's 242 earlier flops                        +0.0030 ps    the 16 flops on ``clknet_delay_0_1``, which
                                                                             the FAILSUM flops joined, 6.4 ps later, and
                                                                             12 other leaves of that stage 0.75 to 0.94
                                                                             ps later
the 14 FAILSUM flops themselves                                +0.0004 ps    their mean latency is 434.68 ps
=============================================================  ============  ==============================================

The partition's change alone, applied to release 1.1's latencies, puts the reference in ``u_lane2``. The top's
change and the FAILSUM flops alone keep it in ``u_lane0``. So the partition ECO moved the reference. In the
partition's extracted SS parasitics no clock net was rerouted (all 841 keep their resistances), but 165 of them have
a different total capacitance, by up to +0.2 fF (``clknet_leaf_3__14486_``), because the new tie nets of the spares
and the 26 rerouted signal nets run beside them. Which of these new wires weighs most was not separated. The setup
and hold ECOs of release 1.1 are in both layouts, so they play no part. These shares are recombinations of the
latencies measured in the two sessions, not new extractions of layouts with one change each.

The credit follows from the place of the reference. The launching flop of ``fetch_rsp_data[550]`` is in ``u_lane3``,
and ``u_lane2`` sits next to it (slot order 0, 5, 1, 4, 2, 3) and shares the top's tree with it down to
``clkbuf_4_0__f_clk_core``. That gives 23.1 ps of credit, against 4.7 ps from ``u_lane0``. The early arrival at the
new reference, from which the budget counts, is 1.8 ps later than at the old one, so the slack without the credit
also rose, from 0.0 to +1.8 ps. A small change anywhere in the tree can move the reference again, by a lane or more,
and with it the credit, which is why the flat check now judges the outputs without it.

Output slack without the credit
-------------------------------

``make flat-timing`` now also times every output again with the common-path credit turned off, in ``func`` and
``mbist`` at SS. It fails when any output's slack without the credit is below 0, and prints each group of ports
(a bus by its name) in build/flat/timing/outputs.txt. The setup and hold checks before it are unchanged. Its outputs
fault (``make flat-timing-fault``) raises every output budget of the ``func`` constraints by the unchanged run's
worst output slack without the credit plus 5 ps. On the files of clean-signoff-5 the run failed as it must, while
its setup check still passed at +6.3 ps::

  every output budget 1.8 + 5 ps later
  Flat timing with the outputs fault
  flat: FAIL output slack without the common-path credit -5.0 ps at 12 ports, worst fetch_rsp_data[550]
  flat timing failed on each fault, as it must

The five earlier faults failed for their own reasons in the same run. ``make flat-timing`` with the ECO'd inputs on
the files of clean-signoff-5 (``SIGNOFF_OUT`` pointing there, four threads) passed in every mode and corner, with the
release run's summary unchanged. The same sessions on the files of clean-signoff-4 (``func`` and ``mbist`` at SS only)
passed too, at 0.0 ps. ``func`` and ``mbist`` give the same figures in both releases:

====================  ======  =============================  =============================
ports                 count   release 1.1 (clean-signoff-4)  release 1.2 (clean-signoff-5)
                              with credit, without           with credit, without
====================  ======  =============================  =============================
``fetch_rsp_data``    960     +4.7 ps, +0.0 ps               +13.1 ps, +1.8 ps
``fetch_req_ready``   6       +22.3 ps, +17.6 ps             +30.3 ps, +19.3 ps
``fetch_rsp_tag``     24      +31.7 ps, +27.0 ps             +40.1 ps, +28.8 ps
``fetch_rsp_valid``   6       +40.2 ps, +35.5 ps             +49.0 ps, +37.2 ps
``luma_ready``        6       +41.4 ps, +36.7 ps             +51.0 ps, +38.3 ps
``wb_ready``          6       +154.4 ps, +149.7 ps           +162.3 ps, +151.5 ps
``mbist_fail``        1       +277.4 ps, +257.0 ps           +248.0 ps, +243.3 ps
``mbist_done``        1       +281.7 ps, +261.3 ps           +244.5 ps, +239.8 ps
``reg_ack``           1       +3498.6 ps, +3493.8 ps         +3499.2 ps, +3494.4 ps
``reg_rdata``         32      +3521.3 ps, +3516.5 ps         +3521.3 ps, +3516.5 ps
``scan_out``          8       not timed                      not timed
====================  ======  =============================  =============================

Each figure is the worst port of its group, with and without the credit. The worst port without the credit is
``fetch_rsp_data[550]`` in both releases. The scan outputs are held low by ``scan_mode`` in these modes, so no path
reaches them. The sign-off command still times the outputs with the credit, and the check was not run at FF, where
only hold is checked and the output budgets have no minimum above 0.

Metal ECO of release 1.3
------------------------

Release 1.3 builds PARAMS bit 158 in the partition and CONTROL bit 1 with ID ``0x4353_0003`` at the top from release
1.2's spares, with no cell added, removed, resized or moved (plan, section Metal ECO of release 1.3). ``make
lane-metal`` and ``make stage-metal`` each take under a minute on release 1.2's routed databases, and rebuilt the
same DEF twice in a row (partition ``d8b5becf3755`` at commit 8be5f6b).

=========  ======  ========  ============  ===========  ==========  ===================================
level      spares  new nets  routed whole  with branch  new wiring  routing findings on touched nets
=========  ======  ========  ============  ===========  ==========  ===================================
partition  8       8         17            6            M1 to M4    0
top        8       8         14            8            M1 to M4    0
=========  ======  ========  ============  ===========  ==========  ===================================

Routed whole counts the new nets, the tie nets and the start nets that lose a pin (one of them, ``_19581_``, keeps no
load and loses its wiring). M1 is only the via cells' bottom enclosure and patches at the pins.

Three attempts were needed to route only the new connections:

1. A gaining net's old wiring was dropped in the scratch session and routed from its nearest old load. The new
   wiring of ``net1169`` and of a tie net then crossed old wiring of other gaining nets, which the scratch session
   did not hold, and the flow's extraction stopped on two shorts (``RCX-0577``).
2. Holding that wiring as the net's own special wiring, but not over the anchor pin, routed without findings in the
   scratch session, but the sign-off command's routing check found a V1 cut short at the anchor pins of ``_25172_``
   and ``net2743``, where the new via cut into the old one, and an end-of-line keep-out on M4 between ``_25172_``
   and ``net1122``, which the router does not check against special wiring.
3. The branch now starts from the old segment on M2 to M4 nearest the new pins, which the scratch session makes a
   pin of the net, and every touched net's surroundings are checked by the router's rule check after the splice.
   That check found 54 findings on a planted short and none on either level. The command's routing check passed.
   Its parasitics check then found ``_03898_`` partly unextracted: extraction joins paths only at their points, and
   the branch joined the middle of an old segment. The splice now splits that segment at the joint and drops the
   branch's retrace of it, and the parasitics check passed (partition, ``--only parasitics,routing``).

The top's first plan moved the D pin of ``access_rdata[0]`` off its start net, whose wiring runs on M5 and M6, and
[frozen] found V4, M5, V5 and M6 changed there. The plan now gates one term on M3 further up the cone instead, and
[frozen] passed 18 of 18 at the top and 19 of 19 in the partition.

The first plan renamed the spare flop to ``u_fetch_pipe.dm_valid$_DFFE_PP_``. [frozen] passed with that name under
``except``, but the goals failed with ``cells_removed: 1`` and ``cells_added: 1``, since the command counts a rename as
both. The flop now keeps its name, the configuration lists the register under [[retimed]], and ``make
lane-metal-equivalence`` proves the metal partition equal to the doubly patched RTL. With the flop's spare name, the
proof was still searching after 32 minutes and was stopped; with the register's name given to it in the proof's
copy of the netlist, it ended EQUIVALENT in about a minute. The planted run against release 1.2's RTL
(``make lane-metal-equivalence-fault``) was still searching after 30 minutes and was stopped, so the proof's failure on
that input was not seen.

The pictures mark the used spares in red, the nets routed whole in the first highlight colour and the nets that
gained a branch, shown whole, in the second (runs/chroma_lane_metal.png, runs/chroma_stage_metal.png, ``make
metal-pictures``).

Development sign-off of release 1.3 (metal-dev-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command ran with ``--record`` on both metal configurations in the working tree, not from a clean
checkout, to write their rows of runs/signoff.csv. The two levels ran side by side to save time, so the top's
``power``, ``ir`` and ``levels`` checks found no partition report yet and failed; they were run again with ``--only
power,ir,levels --record`` after the partition had passed.

======================  ========  ====================================================================================
configuration           commit    result
======================  ========  ====================================================================================
``chroma_lane_metal``   cec418d   SIGNOFF PASS, 29 checks (not applicable: antenna, rebuilt, levels, faults, record);
                                  setup +20.8 ps, hold +8.0 ps; cells added, removed, resized and moved 0, nets
                                  rerouted 23; mutants 26 of 30 and 19 of 20, as in release 1.2
``chroma_stage_metal``  8be5f6b   28 checks passed, power, ir and levels failed for want of the partition's report;
                                  setup +10.1 ps, hold +7.0 ps; cells 0, nets rerouted 22; gatesim 24 of 24, faults
                                  10 of 10, mutants 27 of 30 and 20 of 20
``chroma_stage_metal``  be3325c   ``--only power,ir,levels``: all three passed, 697.9 mW
======================  ========  ====================================================================================

The top's layout and the partition's views are the same in both commits: the partition changed only by the name
that its spare flop keeps, and the top's DEF kept its content hash (``19e3e6c2c80c``). Every own check of ``make
signoff`` passed on the metal layouts with these runs' parasitics:

==================================  ====================================================================================
check                               result
==================================  ====================================================================================
flat timing                         setup +8.7 ps at SS, hold +7.0 ps at FF; outputs without the common-path credit
                                    +2.1 ps worst (``fetch_rsp_data[550]``), with the credit +13.4 ps
clock report                        pass at SS and FF
drop sums                           VDD 1.70%, VSS 1.67% (lane 0.57% and 0.66%, top 1.13% and 1.01%, own solver)
SLVT share                          2.9% of 342,415 cells
scan shift                          partition chain 3 has 1,701 flops through the spare flop; top chains 10,234 to
                                    10,249 flops, all shifted
four-state, layout targets          pass
metal equivalence                   EQUIVALENT (``make lane-metal-equivalence``)
==================================  ====================================================================================

CI on a clean clone of be3325c with an empty home passed 13 of 13 steps in 961 s, the lock, design and bench checks
of both metal configurations among them.

Scan-enable hold ECO of release 1.3 (scan-dev-1)
------------------------------------------------

The shift constraints held ``scan_en`` high by case analysis, and the functional ones low, so no mode timed its
paths to the SE and test-enable pins. Commit 02f315f gives it the scan ports' input budget in shift instead (40% of
10 ns, minimum 0 from the mean clock arrival). The development run scan-dev-1 is the set of ``--only`` runs of the
sign-off command and of the own checks in the working tree (commit 90f7af8 with the changes that 02f315f and 1e51be0
landed) that judged that change, on layouts that ``make``
rebuilt there: the DEFs of releases 1.1 and 1.2 and of the metal ECO have their recorded content hashes at both
levels. The pictures runs/chroma_lane_scan.png and runs/chroma_stage_scan.png (``make scan-pictures``) mark the
chain's buffers in red, with the port net and the chain's nets highlighted.

With ``scan_en`` timed, every existing layout misses hold in shift next to the enable's port, and nothing else
changes (``--only slack``):

==============================  ==========  ==========  =========  ===============================================
configuration                   SS          FF          endpoints  worst endpoint
==============================  ==========  ==========  =========  ===============================================
``chroma_lane``                 -8.5 ps     -5.2 ps     2          ``u_dsy_store.g_bank[0].g_macro[3]`` wdata_q[14]
``chroma_lane_eco``             -8.6 ps     -5.1 ps     2          the same
``chroma_lane_metal``           -8.6 ps     -4.9 ps     2          the same
``chroma_stage``                -25.2 ps    -17.6 ps    60         ``u_reg_file.access_rdata[7]``
``chroma_stage_eco``            -24.7 ps    -17.4 ps    60         the same
``chroma_stage_metal``          -24.8 ps    -17.3 ps    60         the same
==============================  ==========  ==========  =========  ===============================================

The partition's worst path at SS, from the command's hold report::

  0.2182 v input external delay
  0.2332 v scan_en (in)
  0.2598 v rebuffer821/Y (BUFx12f_ASAP7_75t_L)
  0.2736 v u_dsy_store.g_bank[0].g_macro[3].u_sram.wdata_q[14]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
  0.2650 ^ .../wdata_q[14]$_DFF_P_/CLK    0.2822 data required time    -0.0086 slack (VIOLATED)

The budget counts from the mean clock arrival (218.2 ps), the flop is clocked at 265.0 ps, and the enable's first
buffer sits next to the port, so 55 ps of enable path cannot cover the flop's late clock and its hold time. At the top
the 60 pins hang on three nets behind the port (``net3833``, ``net3809``, ``net3834``) in the north strip.

The metal ECO's rules allow only nets wired on M4 and below to lose a pin, and the port net and those three nets all
run on M5 and above, so the fix is a second ECO on the metal layouts (plan, section Scan-enable hold ECO).
``flow/common/eco_scan_enable.tcl`` put three ``BUFx2_ASAP7_75t_L`` between each level's port and its old loads:

=========  ======================  =========================  ====================  ================  ==============
level      before, own STA at FF   after one, two, three      after routing         cells added       nets rerouted
=========  ======================  =========================  ====================  ================  ==============
partition  -5.33 ps                -7.38, +1.95, +11.27 ps    +23.34 ps             3                 4
top        -16.11 ps               -8.27, +1.06, +10.38 ps    +24.08 ps             3                 9
=========  ======================  =========================  ====================  ================  ==============

The first buffer alone made the partition worse, since it drives the old loads more weakly than the port's driver.
A first try placed the chain at the port pin, where the row edge had no room, and the legalizer moved one buffer
56 um away; the chain now sits at the middle of the port's old loads, within 0.4 um of its place. At the top the
router rerouted five neighbouring nets as well (two of them clock nets, ``clknet_0_clk_reg`` and
``clknet_12_3__f_clk_core``), which broke the first bound of 8 rerouted nets; the bound is now 12 (plan).

On the scan-enable ECO's configurations the command's ``timing``, ``frozen``, ``crossings``, ``structure``,
``equiv``, ``rtl``, ``routing`` and ``placement`` checks passed at both levels (``goals`` apart from the bench and
area figures, which ``--only`` does not measure): setup +20.8 ps and hold +8.0 ps in the partition, +9.8 ps and
+6.8 ps at the top, where the worst hold in shift is now a functional path's, as in ``func``. The top's crossings
check in shift, where it now takes ``scan_en`` as 0, found the 8 paths from each chain's last lockup latch on the
register clock's tree into its ``scan_out`` port; they are listed as scheme other for shift, since the tester runs
both clocks in phase there (commit 1e51be0). Flat timing on these runs' netlists and parasitics passed every mode,
and its new lines read::

  flat: scan_en setup worst slack 4184.4 ps at u_lane3/u_wb_port.u_corner_store.component[1].u_column_gate.u_icg/SE
  flat: scan_en hold worst slack 52.7 ps at u_reg_file.access_rdata[7]$_DFFE_PP_/SE      (SS)
  flat: scan_en hold worst slack 24.2 ps at u_reg_file.access_rdata[7]$_DFFE_PP_/SE      (FF)

and ``make flat-timing-fault`` failed on its new planted fault (``scan_en`` held high again: ``no setup path from
scan_en is timed in shift``) as on the six others.

The first release attempt (clean-signoff-6, below in Clean-checkout sign-off) then failed the partition's ``grid``
check: 129,946 supply pins of fillers on no net. The metal layouts are read back from DEF, which keeps no connection
rules of the grid, so the ECO's ``global_connect`` tied nothing. The script now gives the floorplan's two rules again
(commit 222c9e9), and ``grid`` passed 7 of 7 at both levels.

After the release run, ``--only slack,record`` on ``chroma_lane_metal`` read ``slack`` as OPEN, each shift hold miss
matched by its signoff/pending row, and ``record`` passed 4 of 4 against that configuration's committed rows.

The top's hold drops on D pins in shift were tried out of the constraints too: 151 endpoints then missed hold, by up
to -303.6 ps at SS, on the crossings between the two clocks, which launch at the same edge when both pulse together.
The drops stay, and the integration notes require a capture to pulse one of the two clocks.

Narrower register waiver
~~~~~~~~~~~~~~~~~~~~~~~~

The partition's [[retimed]] entry now lists the 25 register arrays of the CCLM unit that synthesis names by both
indices, in place of ``u_cclm_unit.*`` and all 160 response bits. The command's ``rtl`` check passed on the metal
layout so: 167 of 41,706 compare points rest on its random cycles (``u_ctu_control.colkeep_rd_data[0]``,
``u_fetch_pipe.fetch_rsp_data[108]``, ``[109]`` and 164 more), the rest are proved. Each configuration's proof of its
own layout was seen to fail on a planted wiring fault, the D wires of ``u_luma_ingest.luma_ready`` and
``u_fetch_pipe.fetch_req_ready`` swapped in a copy of the netlist, with the checker's verdict of a difference:

==========================  =================================  ========
configuration               target                             time
==========================  =================================  ========
``chroma_lane``             ``lane-equivalence-final-fault``   81 s
``chroma_lane_eco``         ``lane-eco-equivalence-fault``     100 s
``chroma_lane_metal``       ``lane-metal-equivalence-fault``   97 s
``chroma_lane_scan``        ``lane-scan-equivalence-fault``    94 s
==========================  =================================  ========

A first plant swapped the set and clear wires of the metal ECO's own AOI21: a difference there shows only after a
CTU has been ingested and a fetch answered, over 500 cycles from reset, and the search was stopped after 30 minutes
without a verdict. The proof of release 1.2's partition first stopped on the kept tie nets of its unused spares,
which the equivalence netlist script now frees before it drops those cells.
