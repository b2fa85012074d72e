ECOs of release 1.2
===================

Release 1.2 adds spare cells to both levels and FAILSUM with the new ID to the top, each as an ECO on the routed
databases of release 1.1 (plan, section ECOs of release 1.2). These runs built and judged the ECOs in a build folder
that held the release 1.1 layouts of clean-signoff-4, copied unchanged: ``make`` rebuilt nothing before the ECO
stages, and the base DEFs keep the content hashes of clean-signoff-4 (152ef989e07a for the top, a8530af84354 for the
partition). They ran on the scripts of commit 5550cc6, at four threads.

Base rebuild
------------

A rebuild of the bases from a clean checkout was not part of these runs. The release run will make it, and the
[frozen] start of each ECO configuration is the base DEF that ``make`` rebuilds there.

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
