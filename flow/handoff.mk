# Hand-off to chip integration

# Every rule reads only what make signoff built, and names none of those files as a prerequisite, so that
# make never plans a synthesis or layout stage from here.  Each run takes every file anew, so the manifest's
# commit is the one that wrote them all.
HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_RUN     ?=
HANDOFF_THREADS ?= 2
HANDOFF_LEVELS  := chroma_lane chroma_stage
HANDOFF_MODES   := func mbist shift

# Release 1.3 hands off the scan-enable ECO'd layouts and their sign-off outputs
HANDOFF_LANE       = $(LANE_SCAN)
HANDOFF_LANE_DB    = $(LANE_SCAN_RESULTS)/6_final.odb
HANDOFF_STAGE      = $(STAGE_SCAN)
HANDOFF_STAGE_DB   = $(STAGE_SCAN_RESULTS)/6_final.odb
handoff_signoff    = $(SIGNOFF_OUT)/$(1)_scan

$(HANDOFF)/%: THREADS = $(HANDOFF_THREADS)

# Files taken over as they are, each as hand-off name=build file
HANDOFF_COPIES = \
  chroma_lane/chroma_lane.def=$(HANDOFF_LANE)/final.def \
  chroma_lane/chroma_lane.odb=$(HANDOFF_LANE_DB) \
  chroma_lane/chroma_lane.gds=$(HANDOFF_LANE)/final.gds \
  chroma_lane/chroma_lane.lef=$(HANDOFF_LANE)/chroma_lane.lef \
  $(foreach corner,$(VIEW_CORNERS),chroma_lane/chroma_lane_$(corner).lib=$(HANDOFF_LANE)/chroma_lane_$(corner).lib) \
  chroma_stage/chroma_stage.def=$(HANDOFF_STAGE)/final.def \
  chroma_stage/chroma_stage.odb=$(HANDOFF_STAGE_DB) \
  chroma_stage/chroma_stage.gds=$(HANDOFF_STAGE)/final.gds \
  $(foreach level,$(HANDOFF_LEVELS),$(level)/$(level).v=$(call handoff_signoff,$(level))/layout/final.v \
    $(foreach corner,$(VIEW_CORNERS),$(level)/$(level)_$(corner).spef=$(call handoff_signoff,$(level))/parasitics/$(corner).spef))

# Files written here, each as hand-off name=what it is written from
HANDOFF_WRITTEN = \
  chroma_stage/chroma_stage.lef=$(HANDOFF_STAGE_DB) \
  $(foreach corner,$(VIEW_CORNERS),chroma_stage/chroma_stage_$(corner).lib=$(HANDOFF_STAGE_DB)) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(level)/$(level)_$(mode).sdc=constraints/$(level)_$(mode).sdc))

handoff_name   = $(firstword $(subst =, ,$(1)))
handoff_source = $(lastword $(subst =, ,$(1)))
HANDOFF_INPUTS = $(foreach pair,$(HANDOFF_COPIES),$(call handoff_source,$(pair))) $(HANDOFF_STAGE_DB)
HANDOFF_FILES  = $(foreach pair,$(HANDOFF_COPIES) $(HANDOFF_WRITTEN),$(HANDOFF)/$(call handoff_name,$(pair)))

.PHONY: handoff handoff-fault

handoff: $(HANDOFF)/MANIFEST.rst

# Check the inputs and drop the old manifest, so that a failed run leaves none behind
$(HANDOFF_WORK)/inputs.txt: FORCE
	@echo "Inputs of the hand-off"
	@rm -f $(HANDOFF)/MANIFEST.rst
	@mkdir -p $(HANDOFF_WORK)
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: missing input $$file"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then echo "handoff: FAIL inputs are missing; make signoff builds them"; exit 1; fi
	@printf '%s\n' $(HANDOFF_INPUTS) > $@

# Copy the routed databases, layouts, netlists and sign-off parasitics
define handoff_copy
$(HANDOFF)/$(1): $(HANDOFF_WORK)/inputs.txt
	@mkdir -p $$(dir $$@)
	cp $(2) $$@
endef
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(call handoff_name,$(pair)),$(call handoff_source,$(pair)))))

# Write the top's abstract and its timing views, one corner per session, from constraints without the driver and
# case analysis lines, as the partition's are written
HANDOFF_STAGE_VIEWS = $(HANDOFF)/chroma_stage/chroma_stage.lef \
                      $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/chroma_stage/chroma_stage_$(corner).lib)

$(HANDOFF_WORK)/chroma_stage_views.sdc: $(HANDOFF_WORK)/inputs.txt constraints/chroma_stage_func.sdc
	sed -e '/^set_driving_cell/d' -e '/^set_case_analysis/d' constraints/chroma_stage_func.sdc > $@

$(HANDOFF_STAGE_VIEWS) &: $(HANDOFF_WORK)/chroma_stage_views.sdc \
                          $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/chroma_lane/chroma_lane_$(corner).lib)
	@echo "Views of chroma_stage"
	@mkdir -p $(HANDOFF)/chroma_stage
	@$(foreach corner,$(VIEW_CORNERS),\
	echo "Views of chroma_stage at $(corner)"; \
	VIEW_LIBS="$(call corner_libs,$(corner)) $(MACRO_LIBS) $(HANDOFF)/chroma_lane/chroma_lane_$(corner).lib" \
	VIEW_DB=$(HANDOFF_STAGE_DB) VIEW_SDC=$< VIEW_FROM=final VIEW_LIBRARY=chroma_stage_$(corner) \
	VIEW_LIB=$(HANDOFF)/chroma_stage/chroma_stage_$(corner).lib VIEW_LEF=$(HANDOFF)/chroma_stage/chroma_stage.lef \
	  $(PNR) flow/common/write_views.tcl > $(HANDOFF_WORK)/views_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views_$(corner).log; exit 1; }; )

# Timing session of a level on its hand-off netlist, Liberty and SPEF at every corner; the top links its
# partitions through their Liberty.
# $(1) level, $(2) mode
handoff_session = HANDOFF_TOP=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNERS="$(VIEW_CORNERS)" \
  $(foreach corner,$(VIEW_CORNERS),HANDOFF_LIBS_$(corner)="$(call corner_libs,$(corner)) $(MACRO_LIBS)$(if \
    $(filter chroma_stage,$(1)), $(HANDOFF)/chroma_lane/chroma_lane_$(corner).lib)" \
    HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v
handoff_inputs = $(HANDOFF)/$(1)/$(1).v $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef \
  $(if $(filter chroma_stage,$(1)),$(HANDOFF)/chroma_lane/chroma_lane_$(corner).lib))

# $(1) SDC, $(2) log of the session that wrote it, $(3) name of the check's log and result
handoff_check = python3 scripts/check_handoff_sdc.py --sdc $(1) --reference $(2) \
  --log $(3).log --result $(3).check --session '$(PNR) flow/common/handoff_sdc.tcl'

# Write each mode's constraints as plain commands, with the budgets' reference pins taken from the routed
# layout, and check them before they take their place
# $(1) level, $(2) mode
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/inputs.txt $(call handoff_inputs,$(1)) constraints/$(1)_$(2).sdc \
                               flow/common/handoff_sdc.tcl scripts/check_handoff_sdc.py
	@echo "Constraints of $(1) in $(2) mode"
	@rm -f $(HANDOFF_WORK)/$(1)_$(2).sdc $(HANDOFF_WORK)/$(1)_$(2).check
	@$(call handoff_session,$(1),$(2)) HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_SDC_OUT=$(HANDOFF_WORK)/$(1)_$(2).sdc \
	  $$(PNR) flow/common/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)_$(2).write.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2).write.log; exit 1; }
	@$(call handoff_session,$(1),$(2)) \
	  $$(call handoff_check,$(HANDOFF_WORK)/$(1)_$(2).sdc,$(HANDOFF_WORK)/$(1)_$(2).write.log,$(HANDOFF_WORK)/$(1)_$(2))
	cp $(HANDOFF_WORK)/$(1)_$(2).sdc $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# List every file with its checksum, source and basis
$(HANDOFF)/MANIFEST.rst: $(HANDOFF_FILES) scripts/handoff_manifest.py
	@echo "Manifest of the hand-off"
	@python3 scripts/handoff_manifest.py --out $@ --root $(HANDOFF) --work $(HANDOFF_WORK) \
	  --commit "$$(git describe --always --dirty)" --run '$(HANDOFF_RUN)' \
	  --copy $(HANDOFF_COPIES) --written $(HANDOFF_WRITTEN)
	@cat $@

# Plant one fault for each rule of the constraints check on the top's written func SDC, whose unchanged
# copy must pass: a source line, a variable, a port that does not exist, a clock period of 1 ns, and a
# file that is not there.
HANDOFF_FAULT  := $(HANDOFF_WORK)/fault
HANDOFF_FAULTS := source variable port period absent
handoff_fault_message_source   = 'source' is Tcl
handoff_fault_message_variable = unresolved variable
handoff_fault_message_port     = read with a message
handoff_fault_message_period   = timing differs
handoff_fault_message_absent   = missing input

handoff-fault: THREADS = $(HANDOFF_THREADS)
handoff-fault:
	@test -s $(HANDOFF)/chroma_stage/chroma_stage_func.sdc -a -s $(HANDOFF_WORK)/chroma_stage_func.write.log \
	  || { echo "handoff-fault: make handoff first, whose top constraints the faults are planted in"; exit 1; }
	@mkdir -p $(HANDOFF_FAULT)
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF)/chroma_stage/chroma_stage_func.sdc; } > $(HANDOFF_FAULT)/source.sdc
	{ cat $(HANDOFF)/chroma_stage/chroma_stage_func.sdc; echo 'set_load $$output_load [get_ports mbist_done]'; } > $(HANDOFF_FAULT)/variable.sdc
	{ cat $(HANDOFF)/chroma_stage/chroma_stage_func.sdc; echo 'set_load 4 [get_ports no_such_port]'; } > $(HANDOFF_FAULT)/port.sdc
	sed 's/^create_clock -name clk_core -period [0-9.]*/create_clock -name clk_core -period 1000.0000/' \
	  $(HANDOFF)/chroma_stage/chroma_stage_func.sdc > $(HANDOFF_FAULT)/period.sdc
	rm -f $(HANDOFF_FAULT)/absent.sdc
	@echo "Constraints check of the unchanged top func SDC"
	@$(call handoff_session,chroma_stage,func) $(call handoff_check,$(HANDOFF)/chroma_stage/chroma_stage_func.sdc,\
	  $(HANDOFF_WORK)/chroma_stage_func.write.log,$(HANDOFF_FAULT)/baseline) > $(HANDOFF_FAULT)/baseline.out \
	  || { cat $(HANDOFF_FAULT)/baseline.out; echo "the unchanged SDC fails, so the faults prove nothing"; exit 1; }
	@$(foreach fault,$(HANDOFF_FAULTS),\
	echo "Constraints check with the $(fault) fault"; \
	if $(call handoff_session,chroma_stage,func) $(call handoff_check,$(HANDOFF_FAULT)/$(fault).sdc,\
	  $(HANDOFF_WORK)/chroma_stage_func.write.log,$(HANDOFF_FAULT)/$(fault)) > $(HANDOFF_FAULT)/$(fault).out; then \
	  echo "the constraints check passed the $(fault) fault"; exit 1; fi; \
	grep -E "^handoff-sdc: FAIL .*$(handoff_fault_message_$(fault))" $(HANDOFF_FAULT)/$(fault).out | head -3 \
	  | grep . || { echo "the constraints check failed on the $(fault) fault, but not for its reason"; exit 1; }; )
	@echo "the constraints check failed on each fault, as it must"
