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

# Delay the top's registers where the partitions' inner clock stays later by
# more than this
export BLOCK_CLOCK_VIEW      = $(LANE_VIEW_LIB)
export BLOCK_CLOCK_TOLERANCE = 10

# Repair margins: setup at the top read 20 ps worse after extraction than at
# global route
export SETUP_SLACK_MARGIN  = 15
export HOLD_SLACK_MARGIN   = 10
export HOLD_BUFFER_PERCENT = 40
