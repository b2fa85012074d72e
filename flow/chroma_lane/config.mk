# chroma_lane partition

export DESIGN_NAME     = chroma_lane
export DESIGN_NICKNAME = chroma_lane
export PLATFORM        = asap7
export LANE_FLOW       = $(PROJECT_ROOT)/flow/chroma_lane
export COMMON_FLOW     = $(PROJECT_ROOT)/flow/common

# Cells and corner
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export SDC_FILE     = $(LANE_SDC)

# Slow and fast corners, so that hold is repaired at the fast one
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT     = scan_in
export SCAN_OUT_PORT    = scan_out

include $(LANE_FLOW)/floorplan.mk
include $(LANE_FLOW)/place.mk
include $(LANE_FLOW)/cts.mk
include $(LANE_FLOW)/route.mk
