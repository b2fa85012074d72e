Runs
====

Each row is one run that decided something. A commit names the RTL and scripts that the run used; runs before
commit d082978 used flow scripts that were committed there. Slack is at SS with 5% derates and 25 ps of setup uncertainty, in ps.
Placement slack is estimated from the placed wires, before the clock tree, so hold is not yet meaningful there. Area is
the standard-cell area plus the macros.

==========================  =========  ===================  ========  =========  ===========  ==============  =====  ====================
run                         commit     stage reached        WNS       TNS        hold         overflow        DRC    area (um2)
==========================  =========  ===================  ========  =========  ===========  ==============  =====  ====================
lane-synth-1                d4970ac    synthesis            -38       -167       n/a          n/a             n/a    9,403 (15,466 cells)
lane-place-1                0011e69    global placement,    -2.1      -14.7      +11.5 (est)  38 edges, none  n/a    13,794 core use,
                                       detailed placement   (scan)                            above 102%             44,170 cells
lane-place-2                0eb3ffd    global placement,    +5.7      0.0        +12.0 (est)  38 edges, none  n/a    44,213 cells
                                       detailed placement                                     above 100%
stage-place-1               cfc61b8    detailed placement   -205.7    -2,595     +16.9 (est)  none            n/a    18,308 top cells
stage-place-2               40b0c35    detailed placement   -252.3    -5,723     +16.9 (est)  none            n/a    lanes as views at SS
lane-route-1                6249dee    GDS, full sign-off   +27.0     0          n/a          none            0      16,389 with macros
                                       (FAIL: rtl, ir,
                                       electrical, record)
lane-route-2                14c3a80    GDS                  +20.9     0          n/a          none            0      16,370 with macros
lane-route-3                14c3a80    GDS, sign-off        +18.7     0          n/a          none            0      16,391 with macros
                                       stopped after 20
lane-route-4                39f10a1    GDS, SIGNOFF PASS    +20.9     0          +8.0 (FF)    none            0      16,384 with macros,
                                       (sign-off slack)                                                              54,849 cells
stage-route-1               6249dee    GDS                  -18.7     -6,662     n/a          none            0      lanes as views
stage-route-2               6249dee    GDS                  -12.2     -1,709     -293 shift   none            0      lanes as views
stage-route-3               14c3a80    GDS                  -17.9     -1,560     +0.65 (FF)   none            0      lanes as views
stage-route-4               14c3a80    GDS                  -6.3      -72.6      n/a          none            0      lanes as views
stage-route-5               b3d3e33    GDS, full sign-off   0.0       0.0        +9.7 (FF)    none            0      919 top cells
                                       (FAIL: 7 checks)
stage-route-6               b3d3e33    GDS                  -11.7     -811       n/a          none            0      lanes as views
stage-route-7               39f10a1    GDS, full sign-off   0.0       0          +10.0 (FF)   none            0      913 top cells,
                                       (FAIL: ir, equiv,                                                             232,844 in all
                                       rtl), sign-off
stage-route-8               39f10a1    GDS, sign-off        -10.9     -1,168     -8.5 shift   none            0      lanes as views
                                       subsets
stage-route-9               39f10a1    GDS, sign-off        0.0       0          -8.5 shift   none            0      lanes as views
                                       slack (sign-off)
lane-route-5                62d3f20+   GDS, SIGNOFF PASS    +21.0     0          +8.0 (FF)    none            0      54,849 cells, same
                                       (sign-off)                                                                    as lane-route-4
stage-route-10 to 16        62d3f20+   GDS, sign-off        see       n/a        +1.8 to      none            0      hold ECO trials
                                       slack, flat timing   record               +6.1 (FF)                           (Top routing)
stage-route-17              62d3f20+   GDS, full sign-off   0.0       0          +2.1 (FF)    none            0      flat timing met
                                       (OPEN: ir, tool)                                                              in every mode
lane-synth-ds4              bc12a63    synthesis with       -8 (est)  n/a        n/a          n/a             n/a    13,571 (38,432 cells)
                                       ``DS_WIDTH`` 4
clean-signoff-1             bc12a63    ``make signoff``     n/a       n/a        n/a          n/a             n/a    stopped in the lane's
                                       from a clean                                                                  sign-off (Clean-checkout
                                       checkout                                                                      sign-off)
stage-route-18              cf57276    GDS, sign-off        +1.6      0          +7.6 (FF)    none            0      drop 1.67% and 1.55%
                                       slack and ir                                                                  (sign-off)
clean-signoff-2             c9e1ee9    ``make signoff``,    +1.6      0          +7.6 (FF)    none            0      release 1.0; flat
                                       SIGNOFF PASS at                                                               setup -2.9 ps open
                                       both levels                                                                   (Clean-checkout sign-off)
stage-route-19              e930a08    setup ECO at 10 ps,  +11.1     0          +7.6 (FF)    none            0      flat setup +0.5 ps
                            (margin    sign-off slack                                                                (Flat setup at the
                            10)                                                                                      port paths)
stage-route-20              e930a08    setup ECO at 15 ps,  +13.3     0          +7.6 (FF)    none            0      flat setup +4.7 ps,
                                       sign-off slack                                                                hold +7.5 ps
clean-signoff-3             c97b59d    ``make signoff``;    +13.3     0          +7.6 (FF)    none            0      flat timing met; top
                                       lane PASS, top FAIL                                                           gatesim failed on
                                       (gatesim)                                                                     test=mbist_faults
                                                                                                                     (Clean-checkout sign-off)
stage-route-20-gatesim      7a49d1a    sign-off gatesim     n/a       n/a        n/a          n/a             n/a    24 of 24 passed
                                       on stage-route-20                                                             with the bench fix
clean-signoff-3-bench       7a49d1a    top's design to      n/a       n/a        n/a          n/a             n/a    6 of 6 checks passed
                                       faults checks on                                                              (Clean-checkout
                                       clean-signoff-3                                                               sign-off)
clean-signoff-4             86fe6c4    ``make signoff``,    +13.3     0          +7.6 (FF)    none            0      release 1.1; flat
                                       SIGNOFF PASS at                                                               timing met, every
                                       both levels                                                                   own check passed
                                                                                                                     (Clean-checkout sign-off)
lane-eco-1                  5550cc6    spare ECO on the     +20.8     0          +8.0 (FF)    none            0      700 cells added,
                                       release 1.1 lane,                                                             none moved (ECOs of
                                       sign-off in parts                                                             release 1.2)
stage-eco-1                 5550cc6    function and spare   +10.2     0          +6.9 (FF)    none            0      711 cells added,
                                       ECO on the release                                                            none moved; flat
                                       1.1 top, sign-off                                                             setup +8.4 ps, hold
                                       in parts                                                                      +6.9 ps
clean-signoff-5             17b6513    ``make signoff``,    +10.2     0          +6.9 (FF)    none            0      release 1.2; bases
                                       SIGNOFF PASS on                                                               rebuilt unchanged,
                                       both ECO                                                                      every own check
                                       configurations                                                                passed (Clean-
                                                                                                                     checkout sign-off)
lane-metal-1                cec418d    metal ECO on the     +20.8     0          +8.0 (FF)    none            0      8 spares used, 23
                                       release 1.2 lane,                                                             nets rerouted, none
                                       sign-off                                                                      moved (Metal ECO of
                                                                                                                     release 1.3)
stage-metal-1               8be5f6b    metal ECO on the     +10.1     0          +7.0 (FF)    none            0      8 spares used, 22
                                       release 1.2 top,                                                              nets rerouted; flat
                                       sign-off                                                                      setup +8.7 ps, hold
                                                                                                                     +7.0 ps
scan-dev-1 (partition)      90f7af8+   scan-enable ECO on   +20.8     0          +8.0 (FF)    none            0      3 buffers, 4 nets
                                       the metal lane,                                                               rerouted; before it
                                       ``--only`` sign-off                                                           -8.6 ps shift hold
scan-dev-1 (top)            90f7af8+   scan-enable ECO on   +9.8      0          +6.8 (FF)    none            0      3 buffers, 9 nets
                                       the metal top,                                                                rerouted; before it
                                       ``--only`` sign-off                                                           -24.8 ps shift hold
clean-signoff-6             1e51be0    ``make signoff``,    +20.8     0          +8.0 (FF)    none            0      partition failed
                                       stopped after the                                                             grid: fillers of the
                                       partition                                                                     ECO without supply
clean-signoff-7             222c9e9    ``make signoff``,    +9.8      0          +6.8 (FF)    none            0      release 1.3; every
                                       SIGNOFF PASS on                                                               earlier layout rebuilt
                                       both scan-enable                                                              unchanged, every own
                                       ECO configurations                                                            check passed
==========================  =========  ===================  ========  =========  ===========  ==============  =====  ====================

Run lane-synth-ds4 synthesized a copy of the frozen RTL with ``DS_WIDTH`` set to 4, only to size that setting. It
gives 38,432 cells and 13,501 registers, against 38,620 and 13,597 at ``DS_WIDTH`` 8.

A commit that ends in + means uncommitted changes on that commit. Lane-route-5 and stage-route-10 to 17 ran on
uncommitted changes on 62d3f20: the hold ECO and its flow settings, which the next commit, 6354bdb, landed. Stage-route-18
ran on the scripts of cf57276, with the lane of lane-route-5 (Top clock tree, routing and sign-off, Drop check and scan
order).
Routed runs give the flow's own final slack after its extraction unless the sign-off command is named; DRC is the
router's count. The runs after lane-route-1 used scripts that were committed with or just after the named commit; stage-route-8
and 9 used the scripts of the commit that follows 39f10a1.

Records: lane placement (Lane placement at the real clock), top placement (Top placement), lane routing (Lane clock
tree, routing and sign-off), top routing (Top clock tree, routing and sign-off), testbench and mutants (Testbench and
mutant runs), the clean-checkout runs (Clean-checkout sign-off), and the sign-off output of releases 1.0, 1.1 and 1.2
(clean-signoff-2, clean-signoff-4 and clean-signoff-5) and of clean-signoff-3 (Sign-off excerpts), and release 1.3's
(clean-signoff-7).
