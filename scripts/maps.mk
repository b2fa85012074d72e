# Test map and partition pins

MAPS               := $(BUILD)/maps
MAPS_LANE_NETLIST  ?= $(LANE_SCAN)/final.v
MAPS_LANE_DEF      ?= $(LANE_SCAN)/final.def
MAPS_STAGE_NETLIST ?= $(STAGE_SCAN)/final.v
MAPS_STAGE_DEF     ?= $(STAGE_SCAN)/final.def
MAPS_CELL_LEFS      = $(filter-out %_tech_1x_201209.lef,$(LANE_LEFS))
MAPS_LANE_SDCS      = $(foreach mode,func mbist shift,$(mode)=constraints/chroma_lane_$(mode).sdc)
MAPS_SPARE_LANE_NETLIST  ?= $(MAPS_LANE_NETLIST)
MAPS_SPARE_LANE_DEF      ?= $(MAPS_LANE_DEF)
MAPS_SPARE_STAGE_NETLIST ?= $(MAPS_STAGE_NETLIST)
MAPS_SPARE_STAGE_DEF     ?= $(MAPS_STAGE_DEF)
MAPS_SPARE_TIE_FANOUT    ?= 8
MAPS_LANE_PLAN           ?= $(LANE_METAL_PLAN)
MAPS_STAGE_PLAN          ?= $(STAGE_METAL_PLAN)
MAPS_PLANS                = $(if $(MAPS_LANE_PLAN),--lane-plan $(MAPS_LANE_PLAN)) \
                            $(if $(MAPS_STAGE_PLAN),--stage-plan $(MAPS_STAGE_PLAN))

# $(1) top netlist, $(2) partition netlist, $(3) output
test_map = python3 scripts/test_map.py --stage-netlist $(1) --stage-def $(MAPS_STAGE_DEF) \
  --lane-netlist $(2) --lane-def $(MAPS_LANE_DEF) --lane-lef $(LANE_VIEW_LEF) \
  --cell-lefs $(MAPS_CELL_LEFS) $(MAPS_PLANS) --out $(3)

# $(1) partition netlist, $(2) partition DEF, $(3) top netlist, $(4) output, $(5) plan options if not MAPS_PLANS
spare_map = python3 scripts/spare_map.py --lane-netlist $(1) --lane-def $(2) --stage-netlist $(3) \
  --stage-def $(MAPS_SPARE_STAGE_DEF) --lane-lef $(LANE_VIEW_LEF) --cell-lefs $(MAPS_CELL_LEFS) \
  --tie-fanout $(MAPS_SPARE_TIE_FANOUT) $(or $(5),$(MAPS_PLANS)) --out $(4)

# $(1) partition constraints, $(2) output
partition_pins = python3 scripts/partition_pins.py --lane-lef $(LANE_VIEW_LEF) --lane-netlist $(MAPS_LANE_NETLIST) \
  --stage-netlist $(MAPS_STAGE_NETLIST) --stage-def $(MAPS_STAGE_DEF) --cell-lefs $(MAPS_CELL_LEFS) \
  --lane-sdc $(1) --stage-sdc constraints/chroma_stage_func.sdc --out $(2)

.PHONY: doc-maps doc-maps-fault

# The layouts are read where they stand and never rebuilt from here, so the
# target has no prerequisites and the generators stop on a missing input.
# Both files are written to the scratch folder first and copied to doc/
# only when both generators have passed.
doc-maps:
	@mkdir -p $(MAPS)
	$(call test_map,$(MAPS_STAGE_NETLIST),$(MAPS_LANE_NETLIST),$(MAPS)/test_map.rst)
	$(call partition_pins,$(MAPS_LANE_SDCS),$(MAPS)/partition_pins.rst)
	$(call spare_map,$(MAPS_SPARE_LANE_NETLIST),$(MAPS_SPARE_LANE_DEF),$(MAPS_SPARE_STAGE_NETLIST),$(MAPS)/spare_map.rst)
	cp $(MAPS)/test_map.rst doc/test_map.rst
	cp $(MAPS)/partition_pins.rst doc/partition_pins.rst
	cp $(MAPS)/spare_map.rst doc/spare_map.rst

# Plant one fault for each generator input that a layout change can break,
# and require each run to stop without writing its table: the first SRAM
# macro taken out of the partition netlist, the scan input of the first scan
# flop of the top left open, the fetch budgets taken out of the
# partition's constraints, the partition's layout from before the spare
# ECO, and the first tied input of a spare left open.  With a plan of the
# partition, the first pin of its first scan leg is also moved to the first
# spare tie net, and a copy of the plan puts the first pin of its first
# spare on a net that the netlist does not have.
MAPS_FAULT := $(MAPS)/fault
MAPS_LEG    = $(if $(MAPS_LANE_PLAN),$(shell awk '$$1 == "scan" {print $$NF; exit}' $(MAPS_LANE_PLAN)))

# $(1) instance/pin, $(2) netlist
cut_leg = awk -v gate='$(patsubst %/,%,$(dir $(1)))' -v pin='$(notdir $(1))' \
  '!tie && /^ wire spare_tie_/ {tie = $$2; sub(/;/, "", tie)} \
  $$2 == gate || $$2 == "\\" gate {inside = 1} \
  inside && !done && sub("[.]" pin "[(][^)]*[)]", "." pin "(" tie ")") {done = 1} \
  inside && /;$$/ {inside = 0} {print} END {exit !done}' $(2)

# $(1) fault, $(2) command, $(3) expected message
define maps_fault
	@rm -f $(MAPS_FAULT)/$(1).rst
	@echo "Map generator with the $(1) fault"
	@if $(2) > $(MAPS_FAULT)/$(1).log 2>&1; then echo "the generator passed the $(1) fault"; exit 1; fi
	@test ! -e $(MAPS_FAULT)/$(1).rst || { echo "the generator wrote a table despite the $(1) fault"; exit 1; }
	@grep -E "^FAIL: $(3)" $(MAPS_FAULT)/$(1).log || { tail -3 $(MAPS_FAULT)/$(1).log; \
	  echo "the generator failed on the $(1) fault, but not for its reason"; exit 1; }
endef

doc-maps-fault:
	@rm -rf $(MAPS_FAULT) && mkdir -p $(MAPS_FAULT)
	awk '!done && /^ fake(ram|regfile)/ {skip = 1} skip {if (/;$$/) {skip = 0; done = 1}; next} {print}' \
	  $(MAPS_LANE_NETLIST) > $(MAPS_FAULT)/lane_macro.v
	sed '0,/\.SI([^)]*)/s//.SI()/' $(MAPS_STAGE_NETLIST) > $(MAPS_FAULT)/stage_cut.v
	sed '/^set fetch_budget/,/^budget_outputs.*fetch_budget/d' constraints/chroma_lane_func.sdc > $(MAPS_FAULT)/lane_func.sdc
	sed '0,/\.\([A-Z0-9]*\)(spare_tie_[^)]*)/s//.\1()/' $(MAPS_SPARE_LANE_NETLIST) > $(MAPS_FAULT)/lane_untied.v
	$(if $(MAPS_LEG),$(call cut_leg,$(MAPS_LEG),$(MAPS_LANE_NETLIST)) > $(MAPS_FAULT)/lane_leg.v)
	$(if $(MAPS_LANE_PLAN),awk '$$1 == "spare" && !done {sub(/=.*/, "=no_such_net", $$4); done = 1} {print}' \
	  $(MAPS_LANE_PLAN) > $(MAPS_FAULT)/lane_plan.txt)
	$(call maps_fault,macro,$(call test_map,$(MAPS_STAGE_NETLIST),$(MAPS_FAULT)/lane_macro.v,$(MAPS_FAULT)/macro.rst),.*macro)
	$(call maps_fault,chain,$(call test_map,$(MAPS_FAULT)/stage_cut.v,$(MAPS_LANE_NETLIST),$(MAPS_FAULT)/chain.rst),chain .* cut)
	$(if $(MAPS_LEG),$(call maps_fault,leg,$(call test_map,$(MAPS_STAGE_NETLIST),$(MAPS_FAULT)/lane_leg.v,$(MAPS_FAULT)/leg.rst),chain .* cut))
	$(call maps_fault,budget,$(call partition_pins,func=$(MAPS_FAULT)/lane_func.sdc,$(MAPS_FAULT)/budget.rst),fetch_.* has no budget)
	$(call maps_fault,spares,$(call spare_map,$(LANE)/final.v,$(LANE)/final.def,$(MAPS_SPARE_STAGE_NETLIST),$(MAPS_FAULT)/spares.rst),.*holds no spare cells)
	$(call maps_fault,untied,$(call spare_map,$(MAPS_FAULT)/lane_untied.v,$(MAPS_SPARE_LANE_DEF),$(MAPS_SPARE_STAGE_NETLIST),$(MAPS_FAULT)/untied.rst),.*is not tied)
	$(if $(MAPS_LANE_PLAN),$(call maps_fault,plan,$(call spare_map,$(MAPS_SPARE_LANE_NETLIST),$(MAPS_SPARE_LANE_DEF),$(MAPS_SPARE_STAGE_NETLIST),$(MAPS_FAULT)/plan.rst,--lane-plan $(MAPS_FAULT)/lane_plan.txt $(if $(MAPS_STAGE_PLAN),--stage-plan $(MAPS_STAGE_PLAN))),.*but the plan puts it on no_such_net))
	@echo "the map generators failed on every planted fault, as they must"
