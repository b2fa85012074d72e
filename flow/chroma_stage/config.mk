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
export GDS_ALLOW_EMPTY = fake.* chroma_lane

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
