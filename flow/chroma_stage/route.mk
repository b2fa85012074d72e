# chroma_stage routing and finishing settings

export MIN_CLK_ROUTING_LAYER    = M4
export ROUTING_LAYER_ADJUSTMENT = 0.3

# The straps on M8 and M9 need a resistance for the final report.
export PRE_FINAL_REPORT_TCL = $(COMMON_FLOW)/upper_layer_rc.tcl

# Fill and the final stream, with the partition's own layout
export USE_FILL        = 0
export ADDITIONAL_GDS  = $(LANE_GDS)
