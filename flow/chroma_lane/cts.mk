# chroma_lane clock tree settings

# Tree of large buffers, bounded skew, SRAM clocks on the register tree
export CTS_BUF_LIST     = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 25
export PRE_CTS_TCL      = $(COMMON_FLOW)/cts_detach.tcl
export MACRO_CLOCK_PINS   = clk wclk rclk
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L

# Repair after the tree in the hook, once the port budgets follow it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_FLOW)/cts_attach.tcl
export KEEP_CLOCK_TREE        = 0
export LEVEL_SDC              = $(LANE_SDC)

# Repair margins: hold inside a partition reads some 5 ps worse in flat timing
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 10
export HOLD_BUFFER_PERCENT = 40
