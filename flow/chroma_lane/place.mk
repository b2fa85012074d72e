# chroma_lane placement settings

export PLACE_DENSITY                 = 0.62
export PRE_IO_PLACEMENT_TCL          = $(LANE_FLOW)/pins.tcl
export LANE_PIN_CLEARANCE            = 2.16

# Scan chains, stitched after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS      = 8
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_END_LOCKUP  = 1
export SCAN_BAND        = 2.16
export SCAN_SYNC_FIRST  = *stage1*
export SCAN_OUT_GATE    = AND2x2_ASAP7_75t_L
export SCAN_OUT_BUFFER  = BUFx4_ASAP7_75t_L
export SCAN_MODE_PORT   = scan_mode
