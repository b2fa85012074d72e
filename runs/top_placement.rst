Top placement
=============

Run stage-place-1, commit 124b61c, ``make stage-place``. The six lanes are placed as hardened blocks by their abstract
and their placed-lane timing view, from north to south lanes 0, 5, 1, 4, 2 and 3, with lanes 5, 4 and 3 mirrored about
the x axis. The die is 249.3 x 779.8 um (3.13:1), larger than the plan's first estimate because the lane has 13,600
flops rather than the 7,800 planned.

Result
------

The worst setup slack is -205.7 ps (TNS -2,595 ps). The failing paths are a hop of the per-lane reset pipeline
(``lane_pipe[2][2]``, -194 ps) and lane ring hops between partitions. The top has no rows over the partitions, so
repair puts its slew buffers on long wires far from the hop, and timing-driven placement made the ring hops worse
(-1,155 ps), so it is off at the top.

Open
----

The ring hops and the reset pipeline need placed repeater stages in the channels between partitions, and the top's
clock tree must deliver each partition's clock pin early by its insertion delay before the hop budgets mean anything.
Neither is done. Flat timing across both levels has not been run.
