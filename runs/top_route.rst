Top clock tree, routing and sign-off
====================================

The top was taken from placement to GDS with ``make stage-final`` against the routed lane's views, one corner a
session, and judged with ``signoff run signoff/chroma_stage.toml --only slack,electrical,clocks`` between runs. The
placement runs before these ended at -252.3 ps on the ring, reset and scan hops (Top placement).

Clock balance
-------------

The tree builder reads the lane's insertion delay from its view, but timing repair after the tree then sized its
cells down and moved them. A report of the clock arrival before and after repair in the same session showed the
partitions' pins moved by up to 75 ps while the top's registers moved by 28:

::

  Clock arrival before repair: u_lane1/clk_core 254.1 ps
  Clock arrival after repair:  u_lane1/clk_core 327.6 ps

Skipping cell moves did not help; marking the tree's cells as not to be touched and firmly placed did. Even so the
tree left the partitions' inner registers 30 to 60 ps after the top's own, so after the tree the flow now adds a
buffer stage behind each leaf of the top's registers until the lag is under 10 ps. In the last run that took two rounds.

Placement of the top's logic
----------------------------

With the tree balanced, the worst path was inside the MBIST controller (-255 ps): placed by wire length alone, its
address counter spread to the return pins of the second slot, 130 um below the north strip. Timing-driven placement,
off at the top since stage-place-1, now keeps it together; with the partitions' routed views and repair after the
tree, the ring hops no longer suffer from it. The next worst path ran from the last stage of a lane's reset pipeline
through 20 buffers to the lane's reset pin: the inverter between the stage and the pin was free, and the placer pulled
it toward the stage's scan neighbour in the north strip. The reset pipeline now holds the inverters and buffers beside
the stage or pin that they drive (-219 ps to -21 ps).

Scan outputs and shift mode
---------------------------

In the functional modes the top's ``scan_out`` ports missed their 25% budget by 135 ps: each lane chain ends on a
falling-edge lockup latch behind the lane's 262 ps of insertion, and the hop to the north edge crosses a partition.
The lane now holds each ``scan_out`` low outside test mode, as the RTL does, which also removed an unknown value on
these outputs after reset in the four-state run of the top's netlist. In shift mode the functional crossings between
``clk_reg`` and ``clk_core`` and the reset inputs of the synchronizers failed hold by up to 293 ps. While ``scan_en``
is high every flop loads its SI pin, so the shift constraints drop the hold check on those D pins only; the scan hops
between the clocks keep theirs behind lockup latches.

Full sign-off (stage-route-5 to 7)
----------------------------------

The first full run of the top (stage-route-5) passed slack, clocks, electrical, LVS and DRC (47 minutes of the run),
and failed seven checks. The lockup latches were not listed; the timing views, written with scan held off, had no
scan arcs, which left the top's scan outputs and the partitions' scan inputs unconstrained and made the scan hops
look asynchronous; the top's chain fed the first partition from a latch on the register clock; a chain ended on the
first stage of a lane's reset pipeline, which the reset enters in test mode; the first partition's rewired scan inputs
were not listed as inserted; and the drop check failed at 6.6%. The views now keep the scan arcs and the top holds the
partitions' scan outputs low outside test mode, the latch's hop into the first partition is listed as a crossing of
the scan path, and the first stages of the reset pipelines are kept off the segments' ends. That needed two runs
(stage-route-6 and 7): the database escapes the brackets in the stages' names, so the first pattern matched none,
and three such stages ending one segment defeated a swap of neighbours, which a move of the segment's last other
flop to its end replaced.

The sign-off command draws each partition pin's share of the current at the one point of the pin that lies under the
partition's middle (see Drop check and scan order below; earlier records took this for one node at the centre). The
project's own solver (``make stage-ir-spread``) reproduces that figure within 2% in its centre mode; with each partition's current
shared over its M6 pins as the partition's own run feeds them, the grid of stage-route-5 read 4.1%, three quarters
of it in M7 over the register files' corner. Halving the M7 and M8 pitches brought it to 1.4% (stage-route-7).

Results
-------

=============  ========  ==========  =====  =========================================================
run            WNS (ps)  TNS (ps)    DRC    sign-off (``--only slack``, with clocks and electrical where named)
=============  ========  ==========  =====  =========================================================
stage-route-1  -18.7     -6,662      0      setup -0.3 ps at 1 endpoint, hold in shift -293 ps at 91
stage-route-2  -12.2     -1,709      0      setup -2.6 ps at 1 endpoint; shift hold, clocks, sdc pass
stage-route-3  -17.9     -1,560      0      slack 54 of 54 items pass (setup 0.0, hold +0.65 ps)
stage-route-4  -6.3      -72.6       0      slack, clocks, electrical pass
stage-route-5  0.0       0.0         0      full run: 23 passed, FAIL in 7 checks
stage-route-6  -11.7     -811        0      crossings fail on a reset pipeline's first stage
stage-route-7  0.0       0.0         0      full run: 27 passed, FAIL ir (tool), equiv and rtl (entry)
stage-route-8  -10.9     -1,168      0      equiv, rtl, crossings, structure, clocks pass; shift hold
stage-route-9  n/a       n/a         0      slack: only shift hold -8.5 ps at 1 endpoint
=============  ========  ==========  =====  =========================================================

The chains of stage-route-7 ran from the scan input through the top's segment into the first partition, where the RTL
joins the port to it, so the equivalence and RTL checks saw eight partition inputs differ; listing those pins as
inserted ports is not allowed, and stopped both checks. From stage-route-8 on, each chain runs through the six
partitions as the RTL joins them and ends on the top's own segment, held low outside test mode at the port, and the
hop into the first partition no longer needs a crossing entry. Stage-route-8 also repairs hold in the shift mode after
the tree; its hold margin of 20 ps cost flat setup, and stage-route-9 uses 15. On stage-route-9 ``make flat-timing``
with the flow's SPEF misses setup by 8.8 ps at 191 fetch response outputs, against -0.0 ps (met) on stage-route-7.

WNS and TNS are the flow's final report after its own extraction, which reads up to 20 ps worse than the sign-off
command's. Runs stage-route-1 and 2 used the lane of lane-route-1 (run 2 with a setup margin of 15 ps at the top and
the shift exceptions), stage-route-3 the lane of lane-route-2, stage-route-4 that of lane-route-3 and stage-route-5
that of lane-route-4. The balance rounds quoted above are those of stage-route-5.

Flat timing on stage-route-2 (``make flat-timing`` with both levels' SPEF) gave -14.2 ps at 50 fetch response
outputs at SS, with hold clean at FF; the fetch allowance of lane-route-2 followed from it.

Hold ECO on the routed top (stage-route-10 to 17)
-------------------------------------------------

Stage-route-10 to 17 were rebuilt this session from a clean build folder: the lane from synthesis (lane-route-5, the
same figures as lane-route-4: SIGNOFF PASS, 28 checks, 54,849 cells), then the top, at 6 threads. Hold is now closed
by a scripted ECO on the routed top (``flow/common/eco_hold.tcl``, run by ``make stage-final`` between the fill copy
and the final report): for each mode a session at SS lists the partition and register pins short of setup, then for
each mode a session at FF with the partitions' FF views and extracted wires buffers every register or partition pin
under its hold margin, legalizes the new cells among the locked layout and routes the touched nets again.

* stage-route-10: the ECO mended the shift-mode miss at ``u_reset_ctrl.lane_pipe[0][0]`` (-14.9 ps by the ECO's
  reading, three buffers, +12.3 ps). The flow's final report then read -3.8 ns: re-reading the functional
  constraints after the shift-mode repair left the shift mode's reset input budgets in place.
* stage-route-11: ``flow/chroma_stage/post_cts.tcl`` takes those budgets back. Sign-off slack (``--only slack``)
  met in every mode, hold +1.8 ps; flat timing with the sign-off command's parasitics missed setup by 19.6 ps at 267
  fetch response outputs, each behind two hold buffers that the router's repair at global route had added.
* stage-route-12: a flow hold margin of 5 ps still padded those outputs (flat -22.2 ps at 96 endpoints). The
  router's repair pads every narrowly met endpoint unless its hold margin is under zero.
* stage-route-13: flow hold margin -0.1 ps, ECO margin 8 ps: sign-off hold +4.6 ps, output setup +42.7 ps; flat
  setup -1.3 ps at one partition input, whose ECO buffer drives the partition's input wire (38.8 ps at SS).
* stage-route-14 to 16: ECO buffers at the pin they drive (no change, -2.1 ps); pins with under 45 ps, then 80 ps of
  setup at SS in any mode guarded, buffered only where hold fails: flat timing met, but sign-off hold missed by
  2.3 ps at 13 partition inputs, since the ECO's extraction reads hold about 4 ps better than the sign-off command.
* stage-route-17: a guarded pin under 6 ps of hold is mended first by setting its port buffer from BUFx4 to BUFx2
  (28 pins), then by a buffer. Sign-off slack met in every mode at SS, TT and FF (hold +2.1 ps, output setup +42.7 ps);
  ``make flat-timing`` on the sign-off command's netlists and parasitics met in every mode and corner (setup no
  violation, hold +4.4 ps at FF).

Flat timing and the clock report now read the sign-off command's netlists and its parasitics of each corner
(maximum RC at SS, minimum at FF) in ``make signoff``, in place of the flow's single extraction.

The full ``signoff run`` of stage-route-17 gives SIGNOFF OPEN: 29 checks pass and only ir is open, on the pending
rows that list the command's single-node drop model as a tool fault (3.81% and 3.80% with version 1.6d). Its output
stands in runs/signoff_excerpt.rst.

Clock report and drop of stage-route-17
---------------------------------------

``make clock-report`` was run on the sign-off command's netlists and parasitics of lane-route-5 and stage-route-17
(maximum RC at SS, minimum at FF), once for ``clk_core`` and once with ``CLOCK_NAME=clk_reg``. Arrivals are in ps
from the clock port, mean offsets from the mean of the top's own flops:

::

  clock: group                 pins  earliest      mean    latest   spread   mean off  worst off  outside
  clock: chroma_stage           242     384.1     416.1     462.1     22.3        0.0       17.4        0
  clock: u_lane1              13597     399.0     437.6     478.8     15.9       21.5       30.2       15
  clock: FAIL 15 flops of u_lane1 lie over 30 ps from the reference, the worst 30.2 ps at u_lane1/u_fetch_pipe.fetch_rsp_data[31]$_DFF_P_/CLK
  clock: u_lane5              13597     376.6     413.9     453.6     15.9       -2.2       -9.5        0
  clock: chroma_stage clock report at SS: FAIL

=====================  ================  ================  =======================  ===================
clock and corner       top's own mean    lanes' means      lane offsets             spread, top's own
=====================  ================  ================  =======================  ===================
``clk_core``, SS       416.1             413.9 to 437.6    -2.2 to +21.5            22.3
``clk_core``, FF       256.5             253.4 to 277.4    -3.2 to +20.9            20.0
``clk_reg``, SS        75.3              none              none                     2.0 (86 flops)
``clk_reg``, FF        45.2              none              none                     2.2
=====================  ================  ================  =======================  ===================

The lane alone passes at both corners (mean 238.6 ps at SS, spread 15.9 ps). The top fails its own 30 ps window at
SS by 0.2 ps at 15 flops of u_lane1, and passes at FF. The sign-off command's clocks check passes on the same layout (24 of 24 items, clock skew 22.3 ps). The miss
has no signoff/pending row yet.

``make stage-ir-spread`` on the same layout reads 1.391% on VDD and 1.381% on VSS (9.74 and 9.67 mV at u_lane1's M6
grid), with 165.6 mA for each partition and 997 mA in all, fed from the 12 M9 straps of each rail along their length.

Drop check and scan order (stage-route-18)
------------------------------------------

The pending rows of the top's drop said that the sign-off command draws each partition's whole current at one node.
Its own output of stage-route-17 shows otherwise. ``ir/VDD.voltage.csv`` gives one row for the partition, at its
middle, and the lowest voltage of the die:

::

  u_lane3,VDD,M1,124.5840,67.1070,0.673344

No resistor of ``ir/VDD.current.csv`` touches that point. The current enters the grid at 22 M6 nodes at x = 124.584
um, one on each of ``u_lane3``'s 22 VDD pins, and the resistors at those nodes carry 165.6 mA in all, the partition's
whole current (115.9 mW at 0.7 V). The largest share is 5.1%, at the lowest pin:

::

  M6,122.4280,10.4070,M6,124.5840,10.4070,4.821e-03
  M6,124.5840,10.4070,M6,127.8280,10.4070,3.550e-03

So the command spreads the current over the partition's pins, and draws each pin's share at the point under the
partition's middle. The rows were not a tool fault, and the cause lay in the top's grid, which had no strap over that
line: each share ran along the 0.288 um M6 pin to the M7 straps 2.2 and 3.2 um away, and the M8 straps brought it
from M9 straps 8.8 and 12.8 um off. The own solver in its centre mode put 61% of the worst drop in M6 and 23% in M8.
The grid now centres a VDD and a VSS strap of M7 and of M9 on the partitions' middle line (M9 at 19.8 um, 13 straps
a rail), and lays M8 at 5.4 um with 1.2 um straps, so that every partition pin has an M8 strap of its rail within
2.7 um. The rows are removed from signoff/pending.

=================================================  ==========  ==========
top drop, worst of the partitions                  VDD         VSS
=================================================  ==========  ==========
sign-off command, stage-route-17                   3.81%       3.80%
own solver, centre mode, stage-route-17            3.77%       3.72%
own solver, centre mode, M7 and M9 centred         2.09%       1.82%
own solver, centre mode, and M8 at 5.4 um          1.60%       1.41%
sign-off command, stage-route-18                   1.67%       1.55%
=================================================  ==========  ==========

The two middle rows were solved on the floorplan's grid (``2_4_floorplan_pdn``) of stage-route-18's scripts, with
the power figures of stage-route-17.

In stage-route-17 the command's worst setup path at SS in the functional modes ended at a lockup latch at 0.0 ps:
``u_reset_ctrl.lane_pipe[3][3]``, a reset pipeline stage at the south end, fed ``scan_lockup_0_0`` in the north strip,
and the latch borrowed across the stack. The top's own segments were ordered north to south, so each ended on the
southernmost flops, and the placer pulled the latch to the next segment in the north strip. Each segment now runs
from the south up (``SCAN_FIRST_ROW = south``) and ends in the north strip beside the register clock's flops. In
stage-route-18 every lockup latch lies within 8.4 um of the flop or buffer that drives it, chains 6 and 7 through a
repair buffer, and ``make stage-scan-shift`` passes on all 8 chains (10,234 to 10,242 flops).

The command's slack of stage-route-18 (``--only slack,ir``) passes in every mode. The worst setup path at SS is now a
port path, ``luma_hdr[28]`` into ``u_lane1``, at +1.6 ps, and hold is +7.6 ps at FF.

Flat setup at the port paths (stage-route-19 and 20)
----------------------------------------------------

In the release run (clean-signoff-2) flat timing missed setup at SS by 2.9 ps, on ``luma_hdr[25]`` into ``u_lane1``
through the hold buffer ``hold11238``, and by 1.5 ps on ``fetch_rsp_data[550]`` out of ``u_lane3``. Both runs below
start from the release layout: they change only the ECO stage of the routed top, so the top's placement and routing
are the release's, and the partition is the release's (its final DEF and views compare equal).

The hold buffer stays. The router's repair at global route put 701 hold buffers in the top, 437 of them before a
partition pin, since the partitions' inner flops are clocked after the top's reference register. Timed on the
partition's fast view with the command's FF parasitics, ``u_lane1/luma_hdr[8]`` (the pin that ``luma_hdr[25]``
feeds) meets hold by 16.8 ps with the buffer, which adds 17.6 ps there; without it the pin would miss by about 1 ps.

The ECO read its constraints before the extraction. The port budgets count from the register whose clock arrival lies
nearest the mean when the SDC is read (the command's ``at_mean_arrival``), so the ECO chose that register on unloaded
wires. Timed on the command's SS parasitics of stage-route-18 with the SDC read first, ``u_lane1/luma_hdr[8]`` read
-14.04 ps of setup and ``fetch_rsp_data[550]`` +18.61 ps; with the parasitics read first, as the command does, +4.09
and -7.09 ps. Both ECO scripts now extract first. The flow's own reference after the tree,
``u_mbist_ctrl.flags[65]``, lies within 0.4 ps of the command's choice at both corners (SS ``u_reg_file.scratch[0]``,
456.1 ps late against 455.8; FF ``u_mbist_ctrl.mbist_addr[1]``, 281.6 against 281.3).

The new setup ECO (``flow/common/eco_setup.tcl``) runs at SS in each functional mode before the hold ECO. For each
endpoint under the margin, worst first, it gives the top's LVT cells on the worst path their SLVT twins, the slowest
stage first, until the path meets the margin. A twin has the same footprint and pins, so no cell moves and no wire
changes. Clock tree cells and the partitions are left alone.

===============  ======  =======  ====================  =====================  ======================================
run              margin  swapped  command setup / hold  flat setup at SS       flat worst path
===============  ======  =======  ====================  =====================  ======================================
clean-signoff-2  none    0        +1.6 / +7.6 ps        -2.9 ps (5 endpoints)  ``luma_hdr[25]`` into ``u_lane1``
stage-route-19   10 ps   27       +11.1 / +7.6 ps       +0.5 ps                ``u_lane1`` to ``fetch_rsp_data[288]``
stage-route-20   15 ps   61       +13.3 / +7.6 ps       +4.7 ps                ``u_lane3`` to ``fetch_rsp_data[550]``
===============  ======  =======  ====================  =====================  ======================================

The command's figures are ``signoff run --only slack`` on each run. Flat timing read the release partition's netlist
and parasitics (clean-signoff-2) with each run's top; flat hold stays at +16.4 ps at SS and +7.5 ps at FF in both.

In stage-route-19 the ECO's own session read ``fetch_rsp_data[288]`` at +11.8 ps, above its margin, and flat timing
read it at +0.5 ps. Over the 25 fetch response outputs that flat timing reads nearest to failing, the session's
figure less the flat one runs from -5.7 to +11.3 ps: flat timing derates the partition's cells one by one and times
the rising edge through the partition's output buffer into the top's wire, which the view's arc lumps. The margin of
stage-route-20 is 15 ps, over the largest gap seen. This is a measured gap on one layout, not a bound.

Stage-route-20 swapped 59 port buffers (``BUFx4``) and 2 hold buffers (``BUFx2``), ``hold11238`` and ``hold11239``.
Sixteen endpoints stay under the margin, all with no LVT cell of the top left on their worst path; the worst,
``fetch_rsp_data[550]`` at +0.5 ps in the session, is the flat worst at +4.7 ps. The hold ECO after it buffered 25
register pins in func and 1 in mbist (the release: 26 and 0). ``make check-vt-final`` gives 9,884 SLVT cells of
337,504 (2.9%) over both levels.
