Top placement
=============

Run stage-place-1, RTL of commit cfc61b8 (flow scripts committed in d082978), ``make stage-place``. The six lanes are placed as hardened blocks by their abstract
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

Run stage-place-2
-----------------

The same placement at commit 40b0c35, with the lane's views written at each corner from constraints without the driver
line, gives -252.3 ps (TNS -5,723 ps). The worst endpoints are a reset pipeline stage fed along the scan chain, lane
ring inputs and a lane reset pin:

::

  u_reset_ctrl.lane_pipe[3][3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  768.7 1021.0 -252.3 (VIOLATED)
  u_lane2/link_in_index[5] (chroma_lane)  413.8  638.4 -224.6 (VIOLATED)
  u_lane4/rst_core_n (chroma_lane)      676.7  874.4 -197.7 (VIOLATED)
  u_lane3/scan_in[2] (chroma_lane)      753.9  927.2 -173.2 (VIOLATED)

The diagnosis of stage-place-1 stands: the hops between partitions have no placed repeater stages. The scan paths into
SI pins are timed in the functional mode too, and need the same treatment as the lane's scan outputs.
