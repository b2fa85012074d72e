# Test map and partition pins

MAPS               := $(BUILD)/maps
MAPS_LANE_NETLIST  ?= $(LANE)/final.v
MAPS_LANE_DEF      ?= $(LANE)/final.def
MAPS_STAGE_NETLIST ?= $(STAGE)/final.v
MAPS_STAGE_DEF     ?= $(STAGE)/final.def
MAPS_CELL_LEFS      = $(filter-out %_tech_1x_201209.lef,$(LANE_LEFS))
MAPS_LANE_SDCS      = $(foreach mode,func mbist shift,$(mode)=constraints/chroma_lane_$(mode).sdc)

# $(1) top netlist, $(2) partition netlist, $(3) output
test_map = python3 scripts/test_map.py --stage-netlist $(1) --stage-def $(MAPS_STAGE_DEF) \
  --lane-netlist $(2) --lane-def $(MAPS_LANE_DEF) --lane-lef $(LANE_VIEW_LEF) \
  --cell-lefs $(MAPS_CELL_LEFS) --out $(3)

# $(1) partition constraints, $(2) output
partition_pins = python3 scripts/partition_pins.py --lane-lef $(LANE_VIEW_LEF) --lane-netlist $(MAPS_LANE_NETLIST) \
  --stage-netlist $(MAPS_STAGE_NETLIST) --stage-def $(MAPS_STAGE_DEF) --cell-lefs $(MAPS_CELL_LEFS) \
  --lane-sdc $(1) --stage-sdc constraints/chroma_stage_func.sdc --out $(2)

.PHONY: doc-maps

# The layouts are read where they stand and never rebuilt from here, so the
# target has no prerequisites and the generators stop on a missing input.
# Both files are written to the scratch folder first and copied to doc/
# only when both generators have passed.
doc-maps:
	@mkdir -p $(MAPS)
	$(call test_map,$(MAPS_STAGE_NETLIST),$(MAPS_LANE_NETLIST),$(MAPS)/test_map.rst)
	$(call partition_pins,$(MAPS_LANE_SDCS),$(MAPS)/partition_pins.rst)
	cp $(MAPS)/test_map.rst doc/test_map.rst
	cp $(MAPS)/partition_pins.rst doc/partition_pins.rst
