Chroma staging block integration notes
======================================

``chroma_stage`` is delivered as a hard block of 249.264 x 779.760 um that contains six copies of the partition
``chroma_lane`` in one column. It routes signals on M2 to M7 and carries its supplies on M8 and M9, and its supply
pins are the M9 straps. Luma ports are placed on the west edge, write-back and fetch ports on the east edge, and the
register port, resets, ``clk_reg``, scan and MBIST status on the north edge. Each lane's pins sit beside the slot of
its partition, which holds lanes 0, 5, 1, 4, 2 and 3 from north to south. The ports and registers are specified in
the interface document (Chroma staging block interface). These notes give what you need to place the block in the
chip. Figures are taken from the layout of run stage-route-18 with the partition of lane-route-5, unless another run
is named. Release 1.1 (run clean-signoff-4, commit 86fe6c4) has the same layout but for 61 of the top's port and hold
buffers, which its setup ECO swaps to SLVT; its timing figures are named where they differ. Release 1.2 adds, by ECO
on the layouts of release 1.1, the register FAILSUM with its 14 flops in the north strip and spare cells in both
levels for metal-only fixes (plan, section ECOs of release 1.2; the spare map lists each spare). Its figures come from
its release run clean-signoff-5 (commit 17b6513, tag v1.2) where they are named; its ECO'd layouts equal those of the
stage run stage-eco-1. Release 1.3 adds PARAMS bit 158 and CONTROL bit 1 in metal from those spares, and three
buffers behind each level's ``scan_en`` port by a second ECO (plan, sections Metal ECO of release 1.3 and Scan-enable
hold ECO). Its release run is clean-signoff-7 (commit 222c9e9, tag v1.3).

Clocks
------

The two clocks are asynchronous to each other. Each enters at one pin and is buffered inside the block.

=============  =========  =====  =====  ===================  ==============================================
clock          period     edge   layer  pin centre (um)      mean insertion delay at registers (SS, FF)
=============  =========  =====  =====  ===================  ==============================================
``clk_core``   841.75 ps  east   M4     (249.222, 389.388)   428.0 ps and 265.1 ps at the top's own
                                                             registers, 420.9 to 442.5 ps and 258.2 to
                                                             279.8 ps in the six partitions
``clk_reg``    6.734 ns   north  M5     (117.036, 779.718)   85.8 ps and 50.6 ps
=============  =========  =====  =====  ===================  ==============================================

The ``clk_core`` insertion delays come from the clock report (``make clock-report``) on the layouts of release 1.3 and
the sign-off command's parasitics of them, in the release run clean-signoff-7 (runs: Clean-checkout sign-off), whose
clock tree is release 1.1's with the 14 FAILSUM flops of release 1.2 and the metal ECO's flag added; the scan-enable
ECO's router rerouted two clock nets of the top and moved the top's means by 0.3 ps and 0.2 ps against release 1.2.
The ``clk_reg`` figures come from the same report of release 1.2 (clean-signoff-5) with ``CLOCK_NAME=clk_reg`` in the
environment, run after that release run on its files (the partition has no ``clk_reg``, so its half of that report
fails with "no clock clk_reg" and is not used); the command's mean ``clk_reg`` arrival there is 86.1 ps at SS and
50.5 ps at FF.
Port budgets count from the mean clock arrival at the block's registers, so your tree must deliver ``clk_core`` to
the pin early by the insertion delay relative to the registers that exchange data with the block. Note that the
insertion delay moves by about 160 ps between SS and FF, which your own tree must track or your budgets must cover.

Inside the block the spread of the arrival at the top's own 256 ``clk_core`` registers is 26.4 ps at SS in the clock
report, and 15.9 ps inside each partition. The partitions' mean arrivals lie between 6.8 ps before and 14.8 ps after
that of the top's own registers at SS. ``clk_reg`` reaches 86 flops in the north strip with a spread of 1.8 ps.

In the ``shift`` mode both clock pins are driven at 100 MHz (10 ns) in phase, and no other clock exists.

Power
-----

The block is fed over its M9 straps, which are also its supply pins. You connect the chip grid to them from above.

==========  ===========  ===========  ======================  =========================================
layer       width (um)   pitch (um)   direction               straps
==========  ===========  ===========  ======================  =========================================
M9          1.6          19.8         vertical, full height   13 VDD at x = 7.384 + 19.8 n, 13 VSS at
                                                              x = 4.184 + 19.8 n (n = 0 to 12)
M8          1.2          5.4          horizontal              144 VDD at y = 6.94 + 5.4 n, 144 VSS at
                                                              y = 4.54 + 5.4 n (n = 0 to 143), joined
                                                              to M9 and M7
M7          0.544        5.4          vertical                joined to the partitions' M6 straps
==========  ===========  ===========  ======================  =========================================

The M9 straps run from y = 0.53 um to 779.74 um (VDD) and 779.23 um (VSS). The M9 pair with n = 6 (VSS at x =
122.984 um, VDD at x = 126.184 um) is centred on the partitions' middle line at x = 124.584 um, and so is a pair of
M7 straps (VSS at 124.040 um, VDD at 125.128 um). The static drop limit of 3% per rail (21 mV at 0.70 V) is shared out
as 1.0% inside a partition and 2.0% at the top, because the two drops add. Both drop analyses hold every point of
the M9 straps at the supply, so the 3% covers the block from its M9 straps down. Any drop in your grid, package and
bumps ahead of the straps comes on top of it.

========================  ==========  ==========  ====================================================
level                     VDD         VSS         source
========================  ==========  ==========  ====================================================
partition (limit 1.0%)    0.573%      0.662%      sign-off command, lane-route-5
top (limit 2.0%)          1.675%      1.546%      sign-off command, stage-route-18
sum (limit 3.0%)          2.25%       2.21%       the two rows above
========================  ==========  ==========  ====================================================

The block draws 997 mA from each rail in this analysis, with 165.6 mA for each partition (115.9 mW each at the
partition's sign-off power). The sign-off command spreads each partition's current over the partition's 22 M6 pins
of the rail and draws each pin's share at the point of the pin under the partition's middle line, which is why the
M7 and M9 pairs are centred on that line. The worst points lie on it, in ``u_lane5`` at y = 574.32 um for VDD and in
``u_lane2`` at y = 192.07 um for VSS. The release runs clean-signoff-2 and clean-signoff-4 (releases 1.0 and 1.1) give
the same figures; the project's own solver, which spreads each partition's current along its pins, reads 1.13% and
1.01% there.

Reset
-----

Both reset pins are active low and asynchronous to their clocks. Each enters a two-flop synchronizer that
synchronizes both edges, and every flop is reset synchronously, so both clocks must run while a reset is asserted.

=================  ==============================  ===============================================================
reset              minimum length                  clears
=================  ==============================  ===============================================================
``rst_core_n``     32 ``clk_core`` cycles (26.9    every lane, the MBIST controller, the MBIST results, SCRATCH and
                   ns)                             the core side of the register handshake
``rst_reg_n``      4 ``clk_reg`` cycles (26.9 ns)  the register side of the handshake (``reg_ack`` low)
=================  ==============================  ===============================================================

To bring the block up:

1. Run both clocks, and assert both resets together, or each alone, for at least its minimum length.
2. Release the resets. The lanes leave reset 6 ``clk_core`` cycles after the core synchronizer releases (8 cycles
   after the pin), and their readies rise at the first edge after that. Nothing is accepted before.
3. Wait at least three ``clk_reg`` cycles after the core reset has ended before the first register access. An
   access that starts while the register side still sees the core in reset is answered with ``0xFFFF_FFFF`` and
   is not passed on.

A core reset during a register access ends that access with ``reg_rdata = 0xFFFF_FFFF``. With ``scan_mode`` high the
reset pins drive the reset paths directly, without the synchronizers.

MBIST
-----

The controller runs March C- on all 102 macros at once, at ``clk_core``. You program it over the register port.

=========  ==========  ======  ===============================================================
address    register    access  use
=========  ==========  ======  ===============================================================
``0x004``  CONTROL     W       bit 0 starts a run; bit 1 clears DONE and FAIL (both ignored while BUSY)
``0x008``  STATUS      R       bit 0 BUSY, bit 1 DONE, bit 2 FAIL
``0x00C``  CYCLES      R       core cycles of the last run (12 bits)
``0x010``  FAIL0       R       fail flags of macros 0 to 31
``0x014``  FAIL1       R       fail flags of macros 32 to 63
``0x018``  FAIL2       R       fail flags of macros 64 to 95
``0x01C``  FAIL3       R       fail flags of macros 96 to 101 in bits 5:0
=========  ==========  ======  ===============================================================

To run MBIST:

1. Write ``0x1`` to CONTROL. BUSY rises and DONE and FAIL are cleared. You need not stop the traffic first,
   because the controller lowers every ready and waits for each accepted fetch to be answered. Buffered writes,
   merge entries and ring words are dropped.
2. Expect no ready on any lane port until the run has ended.
3. Poll STATUS until DONE is set, or wait for the pin ``mbist_done`` to rise. The pin ``mbist_fail`` follows FAIL.
4. Read FAIL0 to FAIL3 only after DONE, because they keep the previous run's flags until the run's shift phase. Macro
   ``n`` is macro ``n % 17`` of lane ``n / 17``, numbered in the lane as the interface document gives it (Register
   target). From release 1.2, FAILSUM gives the number of flags set and the lowest failing macro in one read, also
   after DONE.
5. Restart the encoder at a picture, since the macro contents are lost and the lanes' functional state is cleared.
6. From release 1.3, write ``0x2`` to CONTROL to lower DONE, FAIL and the pins ``mbist_done`` and ``mbist_fail``
   once you have read the result. The flags, FAILSUM and CYCLES keep their values until the next run.

From release 1.3, bit 158 of a PARAMS response tells you whether its DM mode is valid: it reads 0 until a TOP index 0
is accepted after a core reset or an MBIST run.

A run with idle lanes takes 2,708 core cycles (``test=mbist`` of the testbench, in the sign-off command's bench
figures of stage-route-17), against the limit of 25,000.

Scan
----

The block has eight scan chains. Top chain ``k`` runs from ``scan_in[k]`` through chain ``k`` of ``u_lane0`` to
``u_lane5`` in that order, as the RTL joins them, then through the top's own segment to ``scan_out[k]``. The top's own
segment starts at the south end of the stack and runs up to the north strip, where it ends beside the flops of
``clk_reg``. Every flop is a scan flop with synchronous reset, and every clock gate is an ICG whose test enable is
``scan_en``.

=============================  ======================================================================
item                           value
=============================  ======================================================================
chains                         8
flops per chain                10,234 to 10,249 (six partition segments of 1,699 or 1,700, and a top
                               segment of 40 to 42, or 55 in chain 2, which holds the FAILSUM flops
                               from release 1.2)
shift clock                    100 MHz on ``clk_core`` and ``clk_reg`` together
longest load                   10,249 shift cycles (102.5 us)
lockup latches                 8 per chain, 64 in all: one at the end of each partition segment, and
                               two in the top segment, one where it passes from one clock tree to the
                               other and one at its end
=============================  ======================================================================

The lengths come from the scan stitch of the placements behind lane-route-5 and stage-route-18, with the 14 FAILSUM
flops that the ECO of release 1.2 stitches into chain 2 (stage-eco-1, test map). The spare flops of release 1.2 are
on no chain. The latch count is
taken from the layouts of the same runs, with 8 latches in the partition and 16 at the top. In stage-route-18 every
lockup latch of the top lies within 9 um of the flop or buffer that drives it (at most 8.4 um, as x plus y offset
between cell origins). The lockup latches are transparent while the clock is low, so every segment end launches at the
falling edge and ``scan_out[k]`` changes half a shift cycle after the rising edge. A lockup latch adds no shift cycle.

During test, hold ``scan_mode`` high. It replaces the synchronized resets by the reset pins and enables the scan
outputs. Raise ``scan_en`` to shift, which makes every flop load its scan input and opens every clock gate, and
lower it for capture. A capture pulses ``clk_core`` or ``clk_reg``, never both: with both in phase, the crossings
between them miss hold. Hold both reset pins steady through shift and capture. Outside test mode, with ``scan_mode`` low, each ``scan_out`` pin is held low by an AND gate
ahead of its port buffer, in the partitions and at the top alike.

Port timing
-----------

Each budget is the share of the period that the block leaves to your logic and wire outside it, counted from the
mean clock arrival at the block's registers. It is applied as the maximum input or output delay. The minimum delay
is 0 on every port, so your data must not change before that clock arrival. The uncertainty of 25 ps (setup) and
8 ps (hold) comes off every path inside the block.

==========================  ===========  =============================  =============================
ports                       clock        input delay                    output delay
==========================  ===========  =============================  =============================
``luma_*``                  clk_core     50% (420.9 ps)                 50% (420.9 ps)
``wb_*``                    clk_core     40% (336.7 ps)                 40% (336.7 ps)
``fetch_*``                 clk_core     65% (547.1 ps)                 65% (547.1 ps)
``reg_*``                   clk_reg      45% (3.030 ns)                 45% (3.030 ns)
``mbist_done``,             clk_core     none                           40% (336.7 ps)
``mbist_fail``
``scan_in``                 clk_core     40% (336.7 ps)                 none
``scan_en``                 clk_core     in ``shift`` only: 40% (4 ns)  none
``scan_out``                clk_core     none                           25% (210.4 ps)
``rst_core_n``              clk_core     bound of 841.75 ps, no hold    none
``rst_reg_n``               clk_reg      bound of 6.734 ns, no hold     none
==========================  ===========  =============================  =============================

Each reset pin is bounded by one period of its clock to the first stage of its synchronizer, without a hold check.
These budgets hold in the ``func`` and ``mbist`` modes, in which ``scan_en`` is held low. In ``shift`` every port keeps
its share of the 10 ns period, the scan ports and both resets take 40% (4 ns), and the resets are timed as ordinary
inputs. ``scan_en`` is timed there to every SE and test-enable pin, so it must settle within that budget after each
edge, the edge before a capture included, and must not change before the mean clock arrival. Every input is assumed to be
driven by a ``BUFx4_ASAP7_75t_L`` and every output to load 4 fF. In the sign-off slack of release 1.1 (run
clean-signoff-4) the worst setup path at SS in the ``func`` and ``mbist`` modes runs from the pin ``luma_hdr[96]`` into
``u_lane5``, at +13.3 ps. The worst output path has +54.3 ps of setup at SS there (``fetch_rsp_data[550]`` from
``u_lane3``), on the partition's timing view; flat timing across both levels reads it at +4.7 ps, the block's tightest
path. The block's worst hold path, +7.6 ps at FF, runs from the pin ``reg_addr[7]`` into ``u_reg_target``. On the ECO'd
layouts of release 1.2 (release run clean-signoff-5, as in stage-eco-1) the command reads the worst setup path from ``luma_hdr[94]`` into ``u_lane5`` at
+10.2 ps and the worst hold at +6.9 ps, and flat timing reads +8.4 ps of setup on ``luma_hdr[96]`` into ``u_lane5``,
+13.1 ps on ``fetch_rsp_data[230]``, and +6.9 ps of hold at FF.

An output budget counts from a reference flop inside the block, the register nearest the mean clock arrival, and
flat timing credits the clock path that the launching flop shares with it, which your capture flop does not share.
Flat timing therefore also times every output without that credit in the ``func`` and ``mbist`` modes at SS, and
fails below 0. On the files of the release run clean-signoff-5, in a run of that check made after the release, the
worst port of each group reads as follows, in both modes:

====================  ======  ======================  ======================
ports                 count   setup at SS             without the credit
====================  ======  ======================  ======================
``fetch_rsp_data``    960     +13.1 ps                +1.8 ps
``fetch_req_ready``   6       +30.3 ps                +19.3 ps
``fetch_rsp_tag``     24      +40.1 ps                +28.8 ps
``fetch_rsp_valid``   6       +49.0 ps                +37.2 ps
``luma_ready``        6       +51.0 ps                +38.3 ps
``wb_ready``          6       +162.3 ps               +151.5 ps
``mbist_done``        1       +244.5 ps               +239.8 ps
``mbist_fail``        1       +248.0 ps               +243.3 ps
``reg_ack``           1       +3499.2 ps              +3494.4 ps
``reg_rdata``         32      +3521.3 ps              +3516.5 ps
``scan_out``          8       not timed               not timed
====================  ======  ======================  ======================

The worst port without the credit is ``fetch_rsp_data[550]``, launched in ``u_lane3``. The scan outputs are held
low outside test mode, so no path reaches them in these modes. The reference flop lies in ``u_lane2`` in release
1.2 and lay in ``u_lane0`` in release 1.1, where the same port read 0.0 ps without the credit, and any change of the
clock tree can move it again. The output budgets of the fetch response therefore have almost no margin left in the
block, so give them the full budget in the chip.

What was not checked
--------------------

* No package or bump model was used. Both drop analyses hold the M9 straps at the supply along their whole length.
* Only static drop was analysed, with each macro at the statement's full-load power estimate added to what its
  Liberty gives.
* The SRAM and register file views of the kit have one Liberty each, at 0.70 V and 25 C, which every corner uses.
  Timing of the macro paths at SS and FF, and the macros' share of the power, rest on those views and are
  estimates.
* Release 1.1 (run clean-signoff-4, commit 86fe6c4) signs off both levels, and flat timing across both levels meets
  setup at SS by 4.7 ps on ``fetch_rsp_data[550]`` and by 7.6 ps on the luma inputs, and hold at FF by 7.5 ps. The
  fetch response and luma ports are the block's tightest paths: budget them with that margin in mind. Release 1.0
  (run clean-signoff-2, commit c9e1ee9), without the top's setup ECO, missed flat setup at SS by 2.9 ps on two port
  paths (``luma_hdr[25]`` and ``fetch_rsp_data[550]``), which the sign-off command met on the partition's views.
* The project's clock report of stage-route-17 placed 15 flops of ``u_lane1`` 0.2 ps outside its 30 ps window. In
  release 1.1 (clean-signoff-4) every flop lies inside it, the partitions' means 5.3 ps before to 16.2 ps after the
  top's own at SS, and so in stage-eco-1 (6.8 ps before to 14.8 ps after).
* The kit has no antenna rules, so no antenna check was run.
