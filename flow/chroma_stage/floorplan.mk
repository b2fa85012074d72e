# chroma_stage floorplan settings

# Outline from the partition's size
export PRE_FLOORPLAN_TCL  = $(STAGE_FLOW)/outline.tcl
export STAGE_LANES        = 0 5 1 4 2 3
export STAGE_MIRRORED     = 5 4 3
export STAGE_LANE_NAME    = u_lane%d
export STAGE_CHANNEL      = 8
export STAGE_NORTH_STRIP  = 20
export STAGE_SIDE_STRIP   = 6
export STAGE_SOUTH_STRIP  = 6
export STAGE_CORE_MARGIN  = 0.54

# Scan flops
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# Partitions
export MACRO_PLACEMENT_TCL = $(STAGE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(COMMON_FLOW)/tapcell.tcl

# Keep the rows of the side strips, which are short but each get a tap at
# their end, for the port buffers.
export ROW_MIN_WIDTH       = 3

# Power grid.  M7 and M8 at half the first pitch: with each partition's
# current shared as its own pins draw it, M7 carried three quarters of the
# top's drop to the register files' corner (run stage-route-5).
export PDN_TCL          = $(STAGE_FLOW)/pdn.tcl
export STAGE_M7_PITCH   = 5.4
# M8 at 5.4 um (1.2 um straps) brings a strap of each rail to every
# partition pin, so that M7 carries the current a few microns only, and M9 at
# 19.8 um puts a VDD and VSS pair over the partitions' middle line and its
# outer straps within 5 um of the die's edges.  With M8 at 10.8 um the drop
# check's model read 2.09% (2_4_floorplan_pdn of run stage-route-18, the own
# solver's centre mode), and 1.60% at 5.4 um.
export STAGE_M8_PITCH   = 5.4
export STAGE_M9_PITCH   = 19.8
