# chroma_stage placement settings

export PLACE_DENSITY        = 0.55
export PRE_IO_PLACEMENT_TCL = $(STAGE_FLOW)/pins.tcl

# Port buffers are placed by hand in the side strips, so the flow's own
# buffering is off.  Timing-driven placement keeps the MBIST controller
# together in the north strip: by wire length alone its address counter
# spread to the return pins of the second slot and missed the clock by 250 ps.
export PRE_GLOBAL_PLACE_TCL = $(STAGE_FLOW)/port_buffers.tcl
export DONT_BUFFER_PORTS    = 1
export STAGE_PORT_BUFFER    = BUFx4_ASAP7_75t_L
export GPL_TIMING_DRIVEN    = 1
export STAGE_LANE_RESET     = rst_core_n

# Scan: each chain runs through the lanes as the RTL joins them, and the
# top's own flops form its tail, held low outside test mode at the port.  The first stage of each lane's
# reset pipeline takes the raw reset in test mode, and the crossing check
# takes it for a synchronizer's first stage, so no chain may end on it.  The
# database escapes the brackets of the names, hence the two patterns.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS      = 8
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_END_LOCKUP  = 1
export SCAN_BAND        = 2.16

# Run each of the top's segments from the south up, so that it ends in the
# north strip beside the next clock tree's flops.  Its lockup latch then
# sits there too: a segment that ended on a reset pipeline stage at the south
# end fed a latch in the north strip, and that path borrowed across the stack
# in the functional modes (run stage-route-17).
export SCAN_FIRST_ROW   = south
export SCAN_SYNC_FIRST  = *stage1* *lane_pipe*\[0?\]$$* *lane_pipe*\[0\]$$*
export SCAN_TAIL_INST   = u_lane5
export SCAN_OUT_GATE    = AND2x2_ASAP7_75t_L
export SCAN_OUT_BUFFER  = BUFx4_ASAP7_75t_L
export SCAN_MODE_PORT   = scan_mode
