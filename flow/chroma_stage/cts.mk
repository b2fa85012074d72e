# chroma_stage clock tree settings

# The tree balances the top's registers against each partition's clock pin,
# which its timing view gives an insertion delay.  No macro clock is detached.
export CTS_BUF_LIST     = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 25
export PRE_CTS_TCL      = $(COMMON_FLOW)/cts_detach.tcl
export MACRO_CLOCK_PINS =

# Repair after the tree in the hook, once the port budgets follow it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_FLOW)/cts_attach.tcl
export KEEP_CLOCK_TREE        = 1
export LEVEL_SDC              = $(STAGE_SDC)
export LEVEL_SHIFT_SDC        = $(PROJECT_ROOT)/constraints/chroma_stage_shift.sdc

# Delay the top's registers where the partitions' inner clock stays later by
# more than this
export BLOCK_CLOCK_VIEW      = $(LANE_VIEW_LIB)
export BLOCK_CLOCK_TOLERANCE = 10

# Repair margins: setup at the top read 20 ps worse after extraction than at
# global route, and hold at a partition's input pin up to 10 ps worse in
# sign-off than in the flow (run stage-route-8)
export SETUP_SLACK_MARGIN  = 15
export HOLD_SLACK_MARGIN   = 15
export HOLD_BUFFER_PERCENT = 40
