Lane clock tree, routing and sign-off
=====================================

The partition was taken from placement through the clock tree, global and detailed routing and the GDS merge with
``make lane-final`` and judged with ``signoff run signoff/chroma_lane.toml``. Four runs followed one another on the
same RTL. Slack is the flow's own at SS after extraction unless the sign-off command is named.

First tree (lane-route-1)
-------------------------

The first tree hung each SRAM clock pin directly on the nearest ungated leaf of the register tree. The flow closed
(+27 ps, no router violations once the macros' backs were kept 0.216 um apart), but the timing view of the routed
lane gave an insertion delay of 425 ps, against 258 to 271 ps at the tree step. The late sinks were the SRAM input
flops and the macros themselves:

::

  24  142.1  465.7  180.3  383.3 ^ clkbuf_leaf_268_clk_core/Y (BUFx4f_ASAP7_75t_L)
                     467.4   18.1  401.5 ^ u_dsy_store.g_bank[0].g_macro[1].u_sram.wdata_q[26]$_DFF_P_/CLK

An SRAM clock pin loads 25 fF, and five of them on one leaf took it to 142 fF and 466 ps of slew. Each SRAM clock
pin now gets a ``BUFx8`` of its own beside the pin, fed from the net that feeds the nearest leaf. The routed flops
then lie between 235 and 259 ps, and the view's insertion delay fell to 262 ps. Hold buffers fell from 16,062 to
11,566 at the tree step.

The first full sign-off of this layout failed four checks and passed 25:

::

  FAIL  electrical   18 of 19 items passed
          fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...
  FAIL  ir           1 of 2 items passed
          fail drop/VDD: 1.3807 % (at most 1), 9.66 mV at u_edge_store.u_cb.u_macro (223.684, 109.44)
  FAIL  rtl          5 of 6 items passed
          fail registers: 96 of 13519 registers' next states differ from the RTL: u_cclm_unit.sticky[0][0], ...
  PASS  slack        54 of 54 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed

The fixes that followed:

* The scan outputs are driven by the AND that holds them low outside test mode, and the flow's port buffering skips
  an output that case analysis holds constant. The stitch now puts a buffer at each scan output (lane-route-3), and
  keeps it from repair, which had removed it there (lane-route-4).
* The two register files drew their supply through two M5 straps each. Their macro grid now has straps at 0.81 um;
  the sign-off command's drop check then passed on lane-route-3.
* ``u_cclm_unit.result`` is a register array whose bits synthesis names by both indices, so the register check pairs
  none of them, and the ``sticky`` flags that they feed differ. The equivalence checker proved the routed netlist
  equal to the RTL with ``make lane-equivalence-final`` (exit 0, its line in Tool log excerpts, Equivalence of the
  routed lane), and the array is listed under ``[[retimed]]``.
* The run table had no row for the lane: ``make signoff`` records its runs.

Fetch budget (lane-route-2)
---------------------------

The top missed setup at one lane input by 2.6 ps (``fetch_req_y[25]`` to ``u_lane4/fetch_req_y[1]``), because the
six partitions' clock pins at the top spread by about 10 ps. The lane's fetch allowance for the top's buffer and wire
went from 25 to 35 ps, so 235 ps stay inside the lane. The lane closed at +20.9 ps with no router violations.

Results
-------

Area is the flow's design area, cells and macros (7,227 um2 of macros). Run lane-route-4's WNS is the sign-off
command's.

==============  ========  =====  =========  ==========  ==========  ==========================================
run             WNS (ps)  TNS    DRC        area        hold bufs   sign-off
==============  ========  =====  =========  ==========  ==========  ==========================================
lane-route-1    +27.0     0      0          16,389 um2  12,725      25 passed, FAIL rtl ir electrical record
lane-route-2    +20.9     0      0          16,370 um2  12,688      not run in full
lane-route-3    +18.7     0      0          16,391 um2  12,631      stopped after 20 checks: ir passes,
                                                                    electrical fails on the removed buffers
lane-route-4    +20.9     0      0          16,384 um2  12,552      SIGNOFF PASS, 28 passed
==============  ========  =====  =========  ==========  ==========  ==========================================

Sign-off (lane-route-4)
-----------------------

Run lane-route-4 (scripts of commit 39f10a1, rebuilt identically in three build folders: the final DEF and netlist
compare equal) passes every check of ``signoff run signoff/chroma_lane.toml``:

::

  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  figures: setup_slack_ns=0.020855 hold_slack_ns=0.007997 power_mw=115.93 ir_drop_pct=0.66
           clock_skew_ns=0.0179 clock_slew_ps=28.4 placed_cells=54849 utilisation_pct=59.8
  SIGNOFF PASS chroma_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The register check passed once the CCLM unit's registers and the response bits that take them were listed under
``[[retimed]]``, after ``make lane-equivalence-final`` had proved the routed netlist equal to the RTL.

The own checks that ``make signoff`` runs after the command (scan shift, four-state, layout, SLVT share, flat timing,
clock report, IR sum) are in the top's record.
