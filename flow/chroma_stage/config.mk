# chroma_stage top

export DESIGN_NAME     = chroma_stage
export DESIGN_NICKNAME = chroma_stage
export PLATFORM        = asap7
export STAGE_FLOW      = $(PROJECT_ROOT)/flow/chroma_stage
export COMMON_FLOW     = $(PROJECT_ROOT)/flow/common

# Cells, corner and the partition's views
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export SDC_FILE     = $(STAGE_SDC)

export ADDITIONAL_LEFS = $(LANE_VIEW_LEF)
export ADDITIONAL_LIBS = $(LANE_VIEW_LIB)
export GDS_ALLOW_EMPTY = fake.*

# Slow and fast corners, each with the partition's view of that corner
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEW_LIB)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEW_FAST_LIB)

# Routing layers: signals to M7, supplies on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT     = scan_in
export SCAN_OUT_PORT    = scan_out

include $(STAGE_FLOW)/floorplan.mk
include $(STAGE_FLOW)/place.mk
include $(STAGE_FLOW)/cts.mk
include $(STAGE_FLOW)/route.mk
