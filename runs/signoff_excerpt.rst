Sign-off excerpts, this session
===============================

Lines copied from the sign-off command's output (signoff 1.6d); nothing else is edited.

Lane, run lane-route-5
----------------------

``signoff run signoff/chroma_lane.toml --record``, on the lane rebuilt from a clean build folder with the scripts of
commit 6354bdb:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 59 s
  PASS  size         2 of 2 items passed, 72 s
  PASS  structure    7 of 7 items passed, 78 s
  PASS  grid         7 of 7 items passed, 95 s
  PASS  design       14 of 14 items passed, 96 s
  PASS  lvs          7 of 7 items passed, 345 s
  PASS  crossings    4 of 4 items passed, 438 s
  PASS  equiv        6 of 6 items passed, 956 s
  PASS  routing      6 of 6 items passed, 1895 s
  PASS  parasitics   3 of 3 items passed, 1897 s
  PASS  macros       15 of 15 items passed, 1897 s
  PASS  electrical   19 of 19 items passed, 1897 s
  PASS  slack        54 of 54 items passed, 1906 s
  PASS  corners      14 of 14 items passed, 1906 s
  PASS  coverage     3 of 3 items passed, 3066 s
  PASS  exceptions   3 of 3 items passed, 3487 s
  PASS  clocks       15 of 15 items passed, 3490 s
  PASS  constrained  26 of 26 items passed, 3490 s
  PASS  sdc          29 of 29 items passed, 3492 s
  PASS  bench        15 of 15 items passed, 3896 s
  PASS  power        3 of 3 items passed, 3978 s
  PASS  ir           2 of 2 items passed, 4506 s
  PASS  rtl          7 of 7 items passed, 5544 s
  PASS  drc          3 of 3 items passed, 5568 s
  PASS  gatesim      24 of 24 items passed, 6889 s
  PASS  mutants      2 of 2 items passed, 7140 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS chroma_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, run stage-route-17, slack only
-----------------------------------

``signoff run signoff/chroma_stage.toml --only slack``. The run used the pending list from before commit 9146c39. Its one
failed item is that list's row for the shift-mode hold miss, which now has nothing failing under it, so the row was
removed. All 54 timing items pass. These are the setup and hold items at SS and FF:

::

  FAIL  slack        54 of 55 items passed, 100 s
          fail pending/hold/shift/*: nothing fails under the pending row chroma_stage:slack:hold/shift/*: remove the row
  figures: period_ns=0.84175 setup_slack_ns=0 hold_slack_ns=0.002091

  pass  setup/func/SS: 0 ns (at least 0), u_reset_ctrl.lane_pipe[3][3]$_DFF_P_/QN to scan_lockup_0_0/D
  pass  output_setup/func/SS: 0.0427 ns (at least 0), u_lane1/fetch_rsp_data[70] to fetch_rsp_data[230]
  pass  hold/func/SS: 0.022494 ns (at least 0), luma_hdr[51] to u_lane3/luma_hdr[0]
  pass  output_hold/func/SS: 0.10205 ns (at least 0), u_reg_target.reg_rdata[22]$_DFFE_PP_/QN to reg_rdata[22]
  pass  setup/func/FF: 0.10079 ns (at least 0), u_reset_ctrl.lane_pipe[3][3]$_DFF_P_/QN to scan_lockup_0_0/D
  pass  output_setup/func/FF: 0.13229 ns (at least 0), u_lane1/fetch_rsp_data[70] to fetch_rsp_data[230]
  pass  hold/func/FF: 0.002091 ns (at least 0), fetch_req_y[9] to u_lane1/fetch_req_y[3]
  pass  output_hold/func/FF: 0.049508 ns (at least 0), u_reg_target.reg_rdata[22]$_DFFE_PP_/QN to reg_rdata[22]
  pass  setup/mbist/SS: 0 ns (at least 0), u_reset_ctrl.lane_pipe[3][3]$_DFF_P_/QN to scan_lockup_0_0/D
  pass  output_setup/mbist/SS: 0.0427 ns (at least 0), u_lane1/fetch_rsp_data[70] to fetch_rsp_data[230]
  pass  hold/mbist/SS: 0.022494 ns (at least 0), luma_hdr[51] to u_lane3/luma_hdr[0]
  pass  output_hold/mbist/SS: 0.10205 ns (at least 0), u_reg_target.reg_rdata[22]$_DFFE_PP_/QN to reg_rdata[22]
  pass  setup/mbist/FF: 0.10079 ns (at least 0), u_reset_ctrl.lane_pipe[3][3]$_DFF_P_/QN to scan_lockup_0_0/D
  pass  output_setup/mbist/FF: 0.13229 ns (at least 0), u_lane1/fetch_rsp_data[70] to fetch_rsp_data[230]
  pass  hold/mbist/FF: 0.002091 ns (at least 0), fetch_req_y[9] to u_lane1/fetch_req_y[3]
  pass  output_hold/mbist/FF: 0.049508 ns (at least 0), u_reg_target.reg_rdata[22]$_DFFE_PP_/QN to reg_rdata[22]
  pass  output_setup/shift/SS: 1.2128 ns (at least 0), scan_lockup_5_end/Q to scan_out[5]
  pass  setup/shift/SS: 3.2316 ns (at least 0), fetch_req_tr[22] to u_lane5/fetch_req_tr[2]
  pass  hold/shift/SS: 0.022494 ns (at least 0), luma_hdr[51] to u_lane3/luma_hdr[0]
  pass  output_hold/shift/SS: 0.10205 ns (at least 0), u_reg_target.reg_rdata[22]$_DFFE_PP_/QN to reg_rdata[22]
  pass  output_setup/shift/FF: 1.1372 ns (at least 0), scan_lockup_7_end/Q to scan_out[7]
  pass  setup/shift/FF: 3.3398 ns (at least 0), fetch_req_tr[22] to u_lane5/fetch_req_tr[2]
  pass  hold/shift/FF: 0.002091 ns (at least 0), fetch_req_y[9] to u_lane1/fetch_req_y[3]
  pass  output_hold/shift/FF: 0.049508 ns (at least 0), u_reg_target.reg_rdata[22]$_DFFE_PP_/QN to reg_rdata[22]

Top, run stage-route-17, full run
---------------------------------

``signoff run signoff/chroma_stage.toml --record`` (about 96 minutes beside the CI run; lines cut at 160 characters):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 54 s
  PASS  structure    7 of 7 items passed, 55 s
  PASS  placement    4 of 4 items passed, 56 s
  PASS  design       14 of 14 items passed, 90 s
  PASS  crossings    9 of 9 items passed, 92 s
  PASS  parasitics   3 of 3 items passed, 133 s
  PASS  slack        54 of 54 items passed, 135 s
  PASS  electrical   19 of 19 items passed, 135 s
  PASS  corners      14 of 14 items passed, 136 s
  PASS  grid         7 of 7 items passed, 210 s
  PASS  rtl          6 of 6 items passed, 216 s
  PASS  macros       7 of 7 items passed, 254 s
  PASS  equiv        6 of 6 items passed, 317 s
  PASS  clocks       24 of 24 items passed, 806 s
  PASS  routing      6 of 6 items passed, 843 s
  PASS  exceptions   3 of 3 items passed, 843 s
  PASS  power        4 of 4 items passed, 850 s
  PASS  constrained  26 of 26 items passed, 858 s
  PASS  bench        16 of 16 items passed, 864 s
  PASS  coverage     3 of 3 items passed, 902 s
  PASS  sdc          30 of 30 items passed, 907 s
  PASS  gatesim      24 of 24 items passed, 934 s
          fail drop/VDD: 3.808 % (at most 2), 26.7 mV at u_lane3 (124.584, 67.107) [open: tool: the top's drop check draws each partition's whole current (about 1
          fail drop/VSS: 3.8049 % (at most 2), 26.6 mV at u_lane2 (124.584, 192.069) [open: tool: the same single-node model; 3.80% (26.6 mV at u_lane2, run stage
  PASS  lvs          7 of 7 items passed, 1424 s
  PASS  mutants      2 of 2 items passed, 1845 s
  PASS  drc          3 of 3 items passed, 5126 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       2 of 2 items passed, 728 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN chroma_stage (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record
