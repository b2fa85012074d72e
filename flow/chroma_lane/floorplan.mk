# chroma_lane floorplan settings

# Outline
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/outline.tcl
export LANE_UTILIZATION  = 54
export LANE_CORE_MARGIN  = 1.08
export LANE_CORE_SIZE   ?=
export STAGE_ASPECT      = 3
export STAGE_CHANNEL     = 8
export STAGE_NORTH_STRIP = 20
export STAGE_SIDE_STRIP  = 6

# Scan flops
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export LANE_MODE_STORE     = *mode*
export LANE_PIN_CHANNEL    = 3.24
export LANE_MIDDLE_GAP     = 3.24
# The macros' widths are off the site grid, so backs placed together snap
# 0.01 um apart, under the spacing of their obstructions.
export LANE_BACK_GAP       = 0.216
export LANE_CHANNEL_MOUTH  = 4
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(COMMON_FLOW)/tapcell.tcl
export ROW_MIN_WIDTH       = 14

# Power grid
export PDN_TCL             = $(LANE_FLOW)/pdn.tcl
export LANE_M5_PITCH       = 5.4
export LANE_M6_PITCH       = 5.4
export LANE_MACRO_M5_PITCH = 2.7
export LANE_REGFILE_M5_PITCH = 0.81
export LANE_REGFILE_MASTERS  = fakeregfile*
