# chroma_stage clock tree settings

# The tree balances the top's registers against each partition's clock pin,
# which its timing view gives an insertion delay.  No macro clock is detached.
export CTS_BUF_LIST     = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 25
export PRE_CTS_TCL      = $(COMMON_FLOW)/cts_detach.tcl
export MACRO_CLOCK_PINS =

# Repair after the tree in the hook, once the port budgets follow it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(STAGE_FLOW)/post_cts.tcl
export KEEP_CLOCK_TREE        = 1
export LEVEL_SDC              = $(STAGE_SDC)
export LEVEL_SHIFT_SDC        = $(PROJECT_ROOT)/constraints/chroma_stage_shift.sdc

# Delay the top's registers where the partitions' inner clock stays later by
# more than this
export BLOCK_CLOCK_VIEW      = $(LANE_VIEW_LIB)
export BLOCK_CLOCK_TOLERANCE = 10

# Repair margins: setup at the top read 20 ps worse after extraction than at
# global route.  With any hold margin of zero or more, the router's repair at
# global route also pads every endpoint that meets hold narrowly: at 15 ps and
# at 5 ps it put two to four hold buffers on the fetch response outputs, and
# flat setup there then missed by 19.6 and 22.2 ps (stage-route-11 and 12).
# A margin just under zero leaves that out; the hold ECO on the routed
# database then closes hold from extracted wires.
export SETUP_SLACK_MARGIN  = 15
export HOLD_SLACK_MARGIN   = -0.1
export HOLD_BUFFER_PERCENT = 40
