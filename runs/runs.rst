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
==========================  =========  ===================  ========  =========  ===========  ==============  =====  ====================

Records: lane placement (Lane placement at the real clock), top placement (Top placement), testbench and mutants
(Testbench and mutant runs).
