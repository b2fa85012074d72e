# Hopeite-CNS implementation

SHELL := /bin/bash

include tools/tools.mk

export PROJECT_ROOT := $(abspath .)
THREADS  ?= 6
BUILD    := build
KIT      := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(KIT)/lib/NLDM

# Sources as the design descriptions list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL  ?= $(call design_files,designs/chroma_lane.json)
STAGE_RTL ?= $(call design_files,designs/chroma_stage.json)

# Slow corner libraries, cells of both thresholds first and macros last
CELL_LIBS = $(foreach vt,LVT SLVT,\
              $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
              $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
              $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
              $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS = $(KIT_LIBS)/fakeram7_256x32.lib $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeregfile_32x46.lib

# DFFHQx4 has no scan twin, and the swap after the floorplan replaces every
# other flop by SDFH.  The rest follows the kit's own list.
KIT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
DONT_USE     = $(KIT_DONT_USE) DFFHQx4_ASAP7_75t_* DFFL* DFFASR* DHL* DLL*
SLVT_LIMIT   = 25

# Write a content hash of files and settings; its date moves only when the
# content does, so stages rerun on changed inputs and not on touched ones.
define content_hash
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | sed 's/ .*\// /'; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "Inputs changed: $(1)"; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# chroma_lane

LANE         := $(BUILD)/chroma_lane
LANE_SDC     ?= constraints/chroma_lane_func.sdc
LANE_CONFIG  := flow/chroma_lane/config.mk
LANE_RESULTS := $(LANE)/results/asap7/chroma_lane/base
LANE_FLOORPLAN_FILES = $(LANE_CONFIG) flow/chroma_lane/floorplan.mk flow/chroma_lane/outline.tcl \
                       flow/chroma_lane/macros.tcl flow/common/tapcell.tcl flow/chroma_lane/pdn.tcl \
                       flow/common/scan_swap.tcl flow/common/export_stage.tcl
LANE_PLACE_FILES = flow/chroma_lane/place.mk flow/chroma_lane/pins.tcl flow/common/scan_stitch.tcl
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(PROJECT_ROOT)/$(LANE_CONFIG) \
              WORK_HOME=$(PROJECT_ROOT)/$(LANE) \
              FLOW_VARIANT=base \
              NUM_CORES=$(THREADS) \
              OPENROAD_EXE=$(PNR_EXE) \
              DONT_USE_CELLS="$(KIT_DONT_USE) DFFHQx4_ASAP7_75t_*" \
              LANE_SDC=$(PROJECT_ROOT)/$(LANE_SDC)

.PHONY: lane-synth lane-floorplan lane-place lane-equivalence lane-equivalence-final

lane-synth: $(LANE)/synth.v

$(LANE)/synth.hash: FORCE
	$(call content_hash,$@,$(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT),$(LANE_RTL) $(notdir $(CELL_LIBS) $(MACRO_LIBS)) $(DONT_USE) $(SYNTHESIZE) $(SYNTH_EFFORT))

$(LANE)/synth.v: $(LANE)/synth.hash
	@echo "Synthesis of chroma_lane"
	@rm -rf $(LANE)/stages
	@SYNTH_TOP=chroma_lane SYNTH_OUT=$@ SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_RTL="$(LANE_RTL)" SYNTH_SDC=$(LANE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_STAGES=$(LANE)/stages \
	$(SYNTHESIZE) > $(LANE)/synth.log 2>&1 || { tail -20 $(LANE)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|^cells|^area|worst slack" $(LANE)/synth.log || true
	tclsh scripts/check_vt_mix.tcl $@ $(SLVT_LIMIT)

lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb

$(LANE)/floorplan.hash: $(LANE)/synth.v FORCE
	$(call content_hash,$@,$(LANE)/synth.v $(LANE_SDC) $(LANE_FLOORPLAN_FILES),$(PNR_EXE) $(KIT_DONT_USE))

$(LANE_RESULTS)/2_floorplan.odb: $(LANE)/floorplan.hash | $(LANE)/synth.v
	@echo "Floorplan of chroma_lane"
	@mkdir -p $(LANE_RESULTS)
	cp $(LANE)/synth.v $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_ORFS) do-1_synth do-floorplan
	@for stage in 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn; do \
	  STAGE_DB=$(LANE_RESULTS)/$$stage.odb STAGE_DEF=$(LANE_RESULTS)/$$stage.def \
	  $(PNR) flow/common/export_stage.tcl > $(LANE_RESULTS)/$$stage.export.log 2>&1 || exit 1; \
	done

lane-place: $(LANE)/placed.def

$(LANE)/place.hash: $(LANE)/floorplan.hash FORCE
	$(call content_hash,$@,$(LANE)/floorplan.hash $(LANE_PLACE_FILES),)

$(LANE_RESULTS)/3_place.odb: $(LANE)/place.hash | $(LANE_RESULTS)/2_floorplan.odb
	@echo "Placement of chroma_lane"
	$(LANE_ORFS) do-place
	@for stage in 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp; do \
	  STAGE_DB=$(LANE_RESULTS)/$$stage.odb STAGE_DEF=$(LANE_RESULTS)/$$stage.def \
	  $(PNR) flow/common/export_stage.tcl > $(LANE_RESULTS)/$$stage.export.log 2>&1 || exit 1; \
	done

$(LANE)/placed.def: $(LANE_RESULTS)/3_place.odb
	STAGE_DB=$< STAGE_DEF=$@ STAGE_NETLIST=$(LANE)/placed.v \
	  $(PNR) flow/common/export_stage.tcl > $(LANE)/placed.export.log 2>&1
	cp $@ $(LANE_RESULTS)/3_place.def
	tclsh scripts/check_vt_mix.tcl $(LANE)/placed.v $(SLVT_LIMIT)

# Clock tree, routing and the final layout, each stage from the saved
# database of the one before
LANE_CTS_FILES   = flow/chroma_lane/cts.mk flow/common/cts_detach.tcl flow/common/cts_attach.tcl
LANE_ROUTE_FILES = flow/chroma_lane/route.mk

.PHONY: lane-cts lane-route lane-final

lane-cts: $(LANE_RESULTS)/4_cts.odb

$(LANE)/cts.hash: $(LANE)/place.hash FORCE
	$(call content_hash,$@,$(LANE)/place.hash $(LANE_CTS_FILES),)

$(LANE_RESULTS)/4_cts.odb: $(LANE)/cts.hash | $(LANE_RESULTS)/3_place.odb
	@echo "Clock tree of chroma_lane"
	$(LANE_ORFS) do-cts
	STAGE_DB=$@ STAGE_DEF=$(LANE_RESULTS)/4_cts.def $(PNR) flow/common/export_stage.tcl > $(LANE_RESULTS)/4_cts.export.log 2>&1

lane-route: $(LANE_RESULTS)/5_route.odb

$(LANE)/route.hash: $(LANE)/cts.hash FORCE
	$(call content_hash,$@,$(LANE)/cts.hash $(LANE_ROUTE_FILES),)

$(LANE_RESULTS)/5_route.odb: $(LANE)/route.hash | $(LANE_RESULTS)/4_cts.odb
	@echo "Routing of chroma_lane"
	$(LANE_ORFS) do-route
	@for stage in 5_1_grt 5_route; do \
	  STAGE_DB=$(LANE_RESULTS)/$$stage.odb STAGE_DEF=$(LANE_RESULTS)/$$stage.def \
	  $(PNR) flow/common/export_stage.tcl > $(LANE_RESULTS)/$$stage.export.log 2>&1 || exit 1; \
	done

lane-final: $(LANE)/final.gds

$(LANE)/final.gds: $(LANE_RESULTS)/5_route.odb
	@echo "Final layout of chroma_lane"
	$(LANE_ORFS) do-finish do-gds
	cp $(LANE_RESULTS)/6_final.def $(LANE)/final.def
	cp $(LANE_RESULTS)/6_final.v $(LANE)/final.v
	cp $(LANE_RESULTS)/6_final.gds $@

# Prove the placed netlist equal to the RTL, scan held off and the stitched
# scan outputs taken off both sides.
lane-equivalence: $(LANE)/equivalence/passed

$(LANE)/equivalence/passed: $(LANE)/placed.def $(LANE)/synth.v
	@echo "Equivalence of chroma_lane"
	@mkdir -p $(LANE)/equivalence
	EQ_DB=$(LANE_RESULTS)/3_place.odb EQ_NETLIST=$(LANE)/equivalence/placed_noscan.v EQ_REMOVE_PORTS="scan_out*" EQ_DROP_CELLS="scan_lockup_* scan_out_gate_* scan_out_buffer_*" \
	  $(PNR) flow/common/equivalence_netlist.tcl > $(LANE)/equivalence/netlist.log 2>&1
	$(call equivalence_check,$(LANE)/equivalence,chroma_lane,$(LANE_RTL),$(LANE)/equivalence/placed_noscan.v,$(CELL_LIBS) $(MACRO_LIBS),clk_core,scan_en:0 scan_mode:0,scan_out,$(LANE)/stages,rst_core_n:0,32)
	touch $@

# The same proof for the routed netlist, which the clock tree, timing repair
# and hold buffers have changed
lane-equivalence-final: $(LANE)/equivalence_final/passed

$(LANE)/equivalence_final/passed: $(LANE)/final.gds $(LANE)/synth.v
	@echo "Equivalence of the routed chroma_lane"
	@mkdir -p $(LANE)/equivalence_final
	EQ_DB=$(LANE_RESULTS)/6_final.odb EQ_NETLIST=$(LANE)/equivalence_final/final_noscan.v EQ_REMOVE_PORTS="scan_out*" EQ_DROP_CELLS="scan_lockup_* scan_out_gate_* scan_out_buffer_*" \
	  $(PNR) flow/common/equivalence_netlist.tcl > $(LANE)/equivalence_final/netlist.log 2>&1
	$(call equivalence_check,$(LANE)/equivalence_final,chroma_lane,$(LANE_RTL),$(LANE)/equivalence_final/final_noscan.v,$(CELL_LIBS) $(MACRO_LIBS),clk_core,scan_en:0 scan_mode:0,scan_out,$(LANE)/stages,rst_core_n:0,32)
	touch $@

# Views of the partition for the top: abstract, and timing at each corner in
# a session of its own, so that no corner's delays reach another's view.  The
# constraints lose their driver line, which would otherwise enter every arc
# through the clock port, and their case analysis, so that the view holds the
# scan arcs that the top's shift mode times.
corner_libs = $(foreach vt,LVT SLVT,\
                $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
VIEW_CORNERS  := SS TT FF
LANE_VIEW_LEF := $(LANE)/chroma_lane.lef
LANE_VIEW_SDC := $(LANE)/views.sdc
LANE_VIEW_LIB  := $(LANE)/chroma_lane_SS.lib
LANE_VIEW_FAST_LIB := $(LANE)/chroma_lane_FF.lib
LANE_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(LANE)/chroma_lane_$(corner).lib)

.PHONY: lane-views
lane-views: $(LANE_VIEW_LEF) $(LANE_VIEW_LIBS)

$(LANE_VIEW_SDC): $(LANE_SDC)
	@mkdir -p $(dir $@)
	sed -e '/^set_driving_cell/d' -e '/^set_case_analysis/d' $< > $@

# The views come from the routed lane, or with LANE_VIEW_FROM=placed from
# the placed one on estimated wires, as CI times the top before routing.
LANE_VIEW_FROM ?= final
LANE_VIEW_INPUT = $(if $(filter placed,$(LANE_VIEW_FROM)),$(LANE)/placed.def,$(LANE)/final.gds)
LANE_VIEW_DB    = $(if $(filter placed,$(LANE_VIEW_FROM)),$(LANE_RESULTS)/3_place.odb,$(LANE_RESULTS)/6_final.odb)

$(LANE_VIEW_LEF) $(LANE_VIEW_LIBS) &: $(LANE_VIEW_INPUT) $(LANE_VIEW_SDC)
	@echo "Views of chroma_lane"
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in SS) libs="$(call corner_libs,SS)";; TT) libs="$(call corner_libs,TT)";; FF) libs="$(call corner_libs,FF)";; esac; \
	  VIEW_LIBS="$$libs $(MACRO_LIBS)" VIEW_DB=$(LANE_VIEW_DB) VIEW_SDC=$(LANE_VIEW_SDC) VIEW_FROM=$(LANE_VIEW_FROM) \
	  VIEW_LIBRARY=chroma_lane_$$corner VIEW_LIB=$(LANE)/chroma_lane_$$corner.lib VIEW_LEF=$(LANE_VIEW_LEF) \
	    $(PNR) flow/common/write_views.tcl > $(LANE)/views_$$corner.log 2>&1 || { tail -20 $(LANE)/views_$$corner.log; exit 1; }; \
	done

# ---------------------------------------------------------------------------
# chroma_stage

STAGE         := $(BUILD)/chroma_stage
STAGE_SDC     ?= constraints/chroma_stage_func.sdc
STAGE_CONFIG  := flow/chroma_stage/config.mk
STAGE_RESULTS := $(STAGE)/results/asap7/chroma_stage/base
STAGE_FLOORPLAN_FILES = $(STAGE_CONFIG) flow/chroma_stage/floorplan.mk flow/chroma_stage/outline.tcl \
                        flow/chroma_stage/macros.tcl flow/common/tapcell.tcl flow/chroma_stage/pdn.tcl \
                        flow/common/scan_swap.tcl flow/common/export_stage.tcl
STAGE_PLACE_FILES = flow/chroma_stage/place.mk flow/chroma_stage/pins.tcl flow/chroma_stage/port_buffers.tcl \
                    flow/chroma_stage/reset_pipeline.tcl flow/common/row_sites.tcl \
                    flow/common/scan_stitch.tcl
STAGE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PROJECT_ROOT)/$(STAGE_CONFIG) \
               WORK_HOME=$(PROJECT_ROOT)/$(STAGE) \
               FLOW_VARIANT=base \
               NUM_CORES=$(THREADS) \
               OPENROAD_EXE=$(PNR_EXE) \
               DONT_USE_CELLS="$(KIT_DONT_USE) DFFHQx4_ASAP7_75t_*" \
               STAGE_SDC=$(PROJECT_ROOT)/$(STAGE_SDC) \
               LANE_VIEW_LEF=$(PROJECT_ROOT)/$(LANE_VIEW_LEF) \
               LANE_VIEW_LIB=$(PROJECT_ROOT)/$(LANE_VIEW_LIB) \
               LANE_VIEW_FAST_LIB=$(PROJECT_ROOT)/$(LANE_VIEW_FAST_LIB) \
               LANE_GDS=$(PROJECT_ROOT)/$(LANE)/final.gds

.PHONY: stage-synth stage-floorplan stage-place

stage-synth: $(STAGE)/synth.v

# The partitions stay black boxes; the top is placed against their views.
$(STAGE)/synth.hash: FORCE
	$(call content_hash,$@,$(STAGE_RTL) $(STAGE_SDC) $(SYNTH_SCRIPT),$(STAGE_RTL) $(notdir $(CELL_LIBS) $(MACRO_LIBS)) $(DONT_USE) $(SYNTHESIZE) $(SYNTH_EFFORT))

$(STAGE)/synth.v: $(STAGE)/synth.hash
	@echo "Synthesis of chroma_stage"
	@rm -rf $(STAGE)/stages
	@SYNTH_TOP=chroma_stage SYNTH_OUT=$@ SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES=chroma_lane \
	SYNTH_RTL="$(STAGE_RTL)" SYNTH_SDC=$(STAGE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_STAGES=$(STAGE)/stages \
	$(SYNTHESIZE) > $(STAGE)/synth.log 2>&1 || { tail -20 $(STAGE)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|^cells|^area|worst slack" $(STAGE)/synth.log || true
	tclsh scripts/check_vt_mix.tcl $@ $(SLVT_LIMIT)

stage-floorplan: $(STAGE_RESULTS)/2_floorplan.odb

$(STAGE)/floorplan.hash: $(STAGE)/synth.v $(LANE_VIEW_LEF) FORCE
	$(call content_hash,$@,$(STAGE)/synth.v $(STAGE_SDC) $(LANE_VIEW_LEF) $(LANE_VIEW_LIBS) $(STAGE_FLOORPLAN_FILES),$(PNR_EXE) $(KIT_DONT_USE))

$(STAGE_RESULTS)/2_floorplan.odb: $(STAGE)/floorplan.hash | $(STAGE)/synth.v
	@echo "Floorplan of chroma_stage"
	@mkdir -p $(STAGE_RESULTS)
	cp $(STAGE)/synth.v $(STAGE_RESULTS)/1_2_yosys.v
	cp $(STAGE_SDC) $(STAGE_RESULTS)/1_2_yosys.sdc
	$(STAGE_ORFS) do-1_synth do-floorplan
	@for stage in 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn; do \
	  STAGE_DB=$(STAGE_RESULTS)/$$stage.odb STAGE_DEF=$(STAGE_RESULTS)/$$stage.def \
	  $(PNR) flow/common/export_stage.tcl > $(STAGE_RESULTS)/$$stage.export.log 2>&1 || exit 1; \
	done

stage-place: $(STAGE)/placed.def

$(STAGE)/place.hash: $(STAGE)/floorplan.hash FORCE
	$(call content_hash,$@,$(STAGE)/floorplan.hash $(STAGE_PLACE_FILES),)

$(STAGE_RESULTS)/3_place.odb: $(STAGE)/place.hash | $(STAGE_RESULTS)/2_floorplan.odb
	@echo "Placement of chroma_stage"
	$(STAGE_ORFS) do-place
	@for stage in 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp; do \
	  STAGE_DB=$(STAGE_RESULTS)/$$stage.odb STAGE_DEF=$(STAGE_RESULTS)/$$stage.def \
	  $(PNR) flow/common/export_stage.tcl > $(STAGE_RESULTS)/$$stage.export.log 2>&1 || exit 1; \
	done

$(STAGE)/placed.def: $(STAGE_RESULTS)/3_place.odb
	STAGE_DB=$< STAGE_DEF=$@ STAGE_NETLIST=$(STAGE)/placed.v \
	  $(PNR) flow/common/export_stage.tcl > $(STAGE)/placed.export.log 2>&1
	cp $@ $(STAGE_RESULTS)/3_place.def
	tclsh scripts/check_vt_mix.tcl $(STAGE)/placed.v $(SLVT_LIMIT)

STAGE_CTS_FILES   = flow/chroma_stage/cts.mk flow/chroma_stage/post_cts.tcl flow/common/cts_detach.tcl flow/common/cts_attach.tcl
STAGE_ROUTE_FILES = flow/chroma_stage/route.mk flow/common/upper_layer_rc.tcl

.PHONY: stage-cts stage-route stage-final

stage-cts: $(STAGE_RESULTS)/4_cts.odb

$(STAGE)/cts.hash: $(STAGE)/place.hash FORCE
	$(call content_hash,$@,$(STAGE)/place.hash $(STAGE_CTS_FILES),)

$(STAGE_RESULTS)/4_cts.odb: $(STAGE)/cts.hash | $(STAGE_RESULTS)/3_place.odb
	@echo "Clock tree of chroma_stage"
	$(STAGE_ORFS) do-cts
	STAGE_DB=$@ STAGE_DEF=$(STAGE_RESULTS)/4_cts.def $(PNR) flow/common/export_stage.tcl > $(STAGE_RESULTS)/4_cts.export.log 2>&1

stage-route: $(STAGE_RESULTS)/5_route.odb

$(STAGE)/route.hash: $(STAGE)/cts.hash FORCE
	$(call content_hash,$@,$(STAGE)/cts.hash $(STAGE_ROUTE_FILES),)

$(STAGE_RESULTS)/5_route.odb: $(STAGE)/route.hash | $(STAGE_RESULTS)/4_cts.odb
	@echo "Routing of chroma_stage"
	$(STAGE_ORFS) do-route
	@for stage in 5_1_grt 5_route; do \
	  STAGE_DB=$(STAGE_RESULTS)/$$stage.odb STAGE_DEF=$(STAGE_RESULTS)/$$stage.def \
	  $(PNR) flow/common/export_stage.tcl > $(STAGE_RESULTS)/$$stage.export.log 2>&1 || exit 1; \
	done

stage-final: $(STAGE)/final.gds

# The ECOs between the fill step (a copy, since the top has no metal fill)
# and the final report, each session on the last one's result.  First the
# setup ECO: in each functional mode, a session at the slow corner gives the
# top's LVT cells on paths under STAGE_SETUP_MARGIN their SLVT twins.  The
# margin covers flat timing, which read the fetch response outputs up to
# 11.3 ps worse than this session does on the partition's view
# (stage-route-19), and an input path 4.6 ps worse than the sign-off command
# (clean-signoff-2).  Then the hold ECO: for each mode, one session at the slow
# corner lists the pins short of setup; then for each mode one at the fast
# corner buffers the pins short of hold.  A pin short of setup in any mode
# gets a buffer only where its hold slack is negative.
STAGE_ECO_FILES  = flow/common/eco_setup.tcl flow/common/eco_hold.tcl
STAGE_SETUP_MODES := func mbist
STAGE_SETUP_MARGIN ?= 15
STAGE_SETUP_SWAPS  ?= 200
STAGE_ECO_MODES := func mbist shift
STAGE_ECO_MARGIN ?= 8
STAGE_ECO_GUARD  ?= 80
STAGE_ECO_GUARD_MARGIN ?= 6
STAGE_ECO_BUFFER := BUFx2_ASAP7_75t_L
STAGE_ECO_SMALL_BUFFER := BUFx2_ASAP7_75t_L
# The ECO reads the shift constraints with scan_en held high, as they stood
# when release 1.1 was laid out, so that make rebuilds that layout; the
# sign-off command times scan_en on it in shift.
STAGE_ECO_SHIFT_SDC := $(STAGE)/eco/chroma_stage_shift.sdc
stage_eco_sdc = $(if $(filter shift,$(1)),$(STAGE_ECO_SHIFT_SDC),constraints/chroma_stage_$(1).sdc)

$(STAGE_ECO_SHIFT_SDC): constraints/chroma_stage_shift.sdc
	@mkdir -p $(dir $@)
	sed -e '/^set_case_analysis 1 \[get_ports scan_mode\]$$/a set_case_analysis 1 [get_ports scan_en]' \
	    -e '/^budget_inputs .*get_ports scan_en\]/d' $< > $@
	test $$(grep -c 'get_ports scan_en' $@) -eq 1

# $(1) mode, $(2) corner
stage_eco = ECO_LIBS="$(call corner_libs,$(2)) $(MACRO_LIBS) $(PROJECT_ROOT)/$(LANE)/chroma_lane_$(2).lib" \
  ECO_DB=$(STAGE_RESULTS)/6_1_fill.odb ECO_SDC=$(call stage_eco_sdc,$(1)) \
  ECO_OUT=$(STAGE_RESULTS)/6_1_eco_$(1).odb ECO_REPORT=$(STAGE)/eco/$(1)_$(2).txt \
  ECO_MARGIN=$(STAGE_ECO_MARGIN) ECO_BUFFER=$(STAGE_ECO_BUFFER) ECO_MAX_CELLS=4 \
  ECO_SETUP_GUARD=$(STAGE_ECO_GUARD) ECO_GUARD_MARGIN=$(STAGE_ECO_GUARD_MARGIN) ECO_SMALL_BUFFER=$(STAGE_ECO_SMALL_BUFFER) \
  ECO_SETUP_LIST=$(STAGE)/eco/$(1)_setup_short.txt \
  ECO_SETUP_SCAN=$(if $(filter SS,$(2)),1,0) \
  ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 ECO_LAYER_ADJUSTMENT=0.3

# $(1) mode
stage_setup_eco = ECO_LIBS="$(call corner_libs,SS) $(MACRO_LIBS) $(PROJECT_ROOT)/$(LANE)/chroma_lane_SS.lib" \
  ECO_DB=$(STAGE_RESULTS)/6_1_fill.odb ECO_SDC=$(call stage_eco_sdc,$(1)) \
  ECO_OUT=$(STAGE_RESULTS)/6_1_setup_$(1).odb ECO_REPORT=$(STAGE)/eco/setup_$(1).txt \
  ECO_SETUP_MARGIN=$(STAGE_SETUP_MARGIN) ECO_MAX_SWAPS=$(STAGE_SETUP_SWAPS)

$(STAGE)/eco.hash: $(STAGE)/route.hash FORCE
	$(call content_hash,$@,$(STAGE)/route.hash $(STAGE_ECO_FILES),$(STAGE_SETUP_MODES) $(STAGE_SETUP_MARGIN) $(STAGE_SETUP_SWAPS) $(STAGE_ECO_MODES) $(STAGE_ECO_MARGIN) $(STAGE_ECO_GUARD) $(STAGE_ECO_GUARD_MARGIN) $(STAGE_ECO_BUFFER) $(STAGE_ECO_SMALL_BUFFER))

$(STAGE)/final.gds: $(STAGE)/eco.hash $(LANE)/final.gds $(STAGE_ECO_SHIFT_SDC) | $(STAGE_RESULTS)/5_route.odb
	@echo "Final layout of chroma_stage"
	$(STAGE_ORFS) do-6_1_fill do-6_1_fill.sdc
	@mkdir -p $(STAGE)/eco
	@$(foreach mode,$(STAGE_SETUP_MODES),\
	echo "Setup ECO of chroma_stage in $(mode)"; \
	$(call stage_setup_eco,$(mode)) $(PNR) flow/common/eco_setup.tcl > $(STAGE)/eco/setup_$(mode).log 2>&1 \
	  || { tail -20 $(STAGE)/eco/setup_$(mode).log; exit 1; }; \
	tail -1 $(STAGE)/eco/setup_$(mode).txt; \
	cp $(STAGE_RESULTS)/6_1_setup_$(mode).odb $(STAGE_RESULTS)/6_1_fill.odb; )
	@$(foreach mode,$(STAGE_ECO_MODES),\
	$(call stage_eco,$(mode),SS) $(PNR) flow/common/eco_hold.tcl > $(STAGE)/eco/$(mode)_SS.log 2>&1 \
	  || { tail -20 $(STAGE)/eco/$(mode)_SS.log; exit 1; }; \
	grep "^eco: .*register pins" $(STAGE)/eco/$(mode)_SS.txt; )
	@sort -u $(foreach mode,$(STAGE_ECO_MODES),$(STAGE)/eco/$(mode)_setup_short.txt) > $(STAGE)/eco/setup_short.txt
	@$(foreach mode,$(STAGE_ECO_MODES),\
	echo "Hold ECO of chroma_stage in $(mode)"; \
	$(call stage_eco,$(mode),FF) ECO_SETUP_LIST=$(STAGE)/eco/setup_short.txt \
	  $(PNR) flow/common/eco_hold.tcl > $(STAGE)/eco/$(mode)_FF.log 2>&1 \
	  || { tail -20 $(STAGE)/eco/$(mode)_FF.log; exit 1; }; \
	grep "^eco: .*register pins" $(STAGE)/eco/$(mode)_FF.txt; \
	cp $(STAGE_RESULTS)/6_1_eco_$(mode).odb $(STAGE_RESULTS)/6_1_fill.odb; )
	$(STAGE_ORFS) do-6_final.sdc do-6_report elapsed do-gds
	cp $(STAGE_RESULTS)/6_final.def $(STAGE)/final.def
	cp $(STAGE_RESULTS)/6_final.v $(STAGE)/final.v
	cp $(STAGE_RESULTS)/6_final.gds $@

# ---------------------------------------------------------------------------
# Placement review: worst paths at the slow corner, congestion from a global
# route, and a picture

LAYOUT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
LANE_LEFS = $(LAYOUT_LEFS) $(KIT)/lef/fakeram7_256x32.lef $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeregfile_32x46.lef
STAGE_LEFS = $(LAYOUT_LEFS) $(LANE_VIEW_LEF)

.PHONY: lane-report stage-report

# $(1) level folder, $(2) database, $(3) constraints, $(4) libraries, $(5) top layer, $(6) LEFs, $(7) DEF
define placement_report
	@mkdir -p $(1)/report
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(5) MIN_CLK_ROUTING_LAYER=M4 \
	REPORT_LIBS="$(4)" REPORT_DB=$(2) REPORT_SDC=$(3) REPORT_CONGESTION=$(1)/report/congestion.rpt \
	  $(PNR) flow/common/report_place.tcl > $(1)/report/place.log 2>&1 || { tail -20 $(1)/report/place.log; exit 1; }
	@sed -n '/^== Timing/,/^Startpoint/p' $(1)/report/place.log | head -30
	@grep -A12 "Final congestion report" $(1)/report/place.log | tail -12
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(6)" PICTURE_DEF=$(7) PICTURE_PNG=$(1)/report/placed.png \
	  openroad -exit -no_init -threads $(THREADS) flow/common/picture.tcl > $(1)/report/picture.log 2>&1
endef

lane-report: $(LANE)/placed.def
	$(call placement_report,$(LANE),$(LANE_RESULTS)/3_place.odb,$(LANE_SDC),$(CELL_LIBS) $(MACRO_LIBS),M6,$(LANE_LEFS),$<)

stage-report: $(STAGE)/placed.def
	$(call placement_report,$(STAGE),$(STAGE_RESULTS)/3_place.odb,$(STAGE_SDC),$(CELL_LIBS) $(MACRO_LIBS) $(LANE_VIEW_LIB),M7,$(STAGE_LEFS),$<)

# Static IR drop before the clock tree: activity 0.2, macros at the
# specification's full-load powers, each net fed over its M6 pins
LANE_MACRO_MW = fakeram_256x64 3.0 fakeram7_256x32 2.0 fakeregfile_32x46 0.8

.PHONY: lane-ir
lane-ir: $(LANE)/placed.def
	@mkdir -p $(LANE)/report
	IR_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" IR_DB=$(LANE_RESULTS)/3_place.odb IR_SDC=$(LANE_SDC) \
	IR_LAYER_RESISTANCE="" IR_ACTIVITY=0.2 IR_MACRO_MW="$(LANE_MACRO_MW)" IR_OUT=$(LANE)/report \
	  $(PNR) flow/common/ir_drop.tcl > $(LANE)/report/ir.log 2>&1 || { tail -20 $(LANE)/report/ir.log; exit 1; }
	@grep -E "^== IR|Worstcase IR|Percentage drop" $(LANE)/report/ir.log

# ---------------------------------------------------------------------------
# Checks

LANE_SETTINGS = $(LANE_CONFIG) flow/chroma_lane/floorplan.mk flow/chroma_lane/place.mk

.PHONY: check-floorplan check-floorplan-fault

check-floorplan: $(LANE)/placed.def
	CHECK_DEF=$(LANE)/placed.def CHECK_LEFS="$(LANE_LEFS)" CHECK_SETTINGS="$(LANE_SETTINGS)" \
	  $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(LANE)/check_floorplan.log | grep -v "^read"; \
	  exit $${PIPESTATUS[0]}

# Plant faults in a copy of the placed layout (a macro turned, a pin moved to
# the wrong edge, a chain cut) and require the check to fail on it.
check-floorplan-fault: $(LANE)/placed.def
	tclsh scripts/plant_floorplan_faults.tcl $(LANE)/placed.def $(LANE)/faulty.def
	@if CHECK_DEF=$(LANE)/faulty.def CHECK_LEFS="$(LANE_LEFS)" CHECK_SETTINGS="$(LANE_SETTINGS)" \
	  $(PNR) scripts/check_floorplan.tcl > $(LANE)/check_floorplan_fault.log 2>&1; then \
	  echo "check-floorplan passed a faulty layout"; exit 1; \
	else grep "^FAIL" $(LANE)/check_floorplan_fault.log; echo "check-floorplan failed on the faulty layout, as it must"; fi

# ---------------------------------------------------------------------------
# Early sign-off: constraints and taps of each level before routing

.PHONY: signoff-early-lane signoff-early-stage

signoff-early-lane: $(LANE)/placed.def
	signoff run signoff/chroma_lane.toml --early $< --out $(LANE)/signoff_early -j $(THREADS)

signoff-early-stage: $(STAGE)/synth.v
	signoff run signoff/chroma_stage.toml --early $< --out $(STAGE)/signoff_early -j $(THREADS)

# ---------------------------------------------------------------------------
# Targets of the final layouts that sign-off does not judge

CHECKS      := $(BUILD)/checks
LANE_FINAL  ?= $(LANE)/final.def
STAGE_FINAL ?= $(STAGE)/final.def

# Planted faults as kind:group, the group that must fail on each
LANE_LAYOUT_FAULTS  = pin:pins outline:outline utilization:utilization
STAGE_LAYOUT_FAULTS = channel:channel column:column count:partitions master:partitions pin:pins \
                      outline:outline utilization:utilization

.PHONY: check-layout-lane check-layout-stage check-layout-lane-fault check-layout-stage-fault
.PHONY: check-vt-final check-vt-final-fault check-ir-sum check-ir-sum-fault stage-ir

# $(1) level, $(2) DEF, $(3) LEFs
define layout_check
	@mkdir -p $(CHECKS)
	CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" \
	  $(PNR) scripts/check_layout.tcl 2>&1 | tee $(CHECKS)/layout_$(1).log | grep -v "^read\|^\[INFO"; \
	  exit $${PIPESTATUS[0]}
endef

# $(1) level, $(2) DEF, $(3) LEFs, $(4) faults
define layout_faults
	@rm -rf $(CHECKS)/faults/$(1) && mkdir -p $(CHECKS)/faults/$(1)
	@for fault in $(4); do \
	  kind=$${fault%%:*}; group=$${fault#*:}; out=$(CHECKS)/faults/$(1)/$$kind; \
	  FAULT_KIND=$$kind FAULT_DEF=$(2) FAULT_LEFS="$(3)" FAULT_MASTER_LEF=$(LANE_VIEW_LEF) FAULT_OUT=$$out.def \
	    $(PNR) scripts/plant_layout_faults.tcl > $$out.plant.log 2>&1 || { tail -5 $$out.plant.log; exit 1; }; \
	  grep "^Planted" $$out.plant.log; \
	  lefs="$(3)"; if [ -f $$out.lef ]; then lefs="$$lefs $$out.lef"; fi; \
	  if CHECK_LEVEL=$(1) CHECK_DEF=$$out.def CHECK_LEFS="$$lefs" $(PNR) scripts/check_layout.tcl > $$out.check.log 2>&1; then \
	    echo "check-layout-$(1) passed the $$kind fault"; exit 1; fi; \
	  grep "^FAIL: $$group" $$out.check.log || { echo "check-layout-$(1) missed the $$kind fault"; exit 1; }; \
	done
	@echo "check-layout-$(1) failed on every planted fault, as it must"
endef

check-layout-lane: $(LANE_FINAL)
	$(call layout_check,lane,$<,$(LANE_LEFS))

check-layout-stage: $(STAGE_FINAL)
	$(call layout_check,stage,$<,$(STAGE_LEFS))

check-layout-lane-fault: $(LANE_FINAL)
	$(call layout_faults,lane,$<,$(LANE_LEFS),$(LANE_LAYOUT_FAULTS))

check-layout-stage-fault: $(STAGE_FINAL)
	$(call layout_faults,stage,$<,$(STAGE_LEFS),$(STAGE_LAYOUT_FAULTS))

# Threshold mix of the final netlists, the top with its six lanes
LANE_FINAL_NETLIST  ?= $(LANE)/final.v
STAGE_FINAL_NETLIST ?= $(STAGE)/final.v
LANE_SLVT_FAULT      = $(CHECKS)/faults/lane_slvt$(suffix $(LANE_FINAL_NETLIST))

check-vt-final: $(LANE_FINAL_NETLIST) $(STAGE_FINAL_NETLIST)
	tclsh scripts/check_vt_mix.tcl $(LANE_FINAL_NETLIST) $(SLVT_LIMIT)
	tclsh scripts/check_vt_mix.tcl $(STAGE_FINAL_NETLIST) $(SLVT_LIMIT) chroma_lane=$(LANE_FINAL_NETLIST)

# Turn half the lane's LVT cells to SLVT, and require both levels to fail
check-vt-final-fault: $(LANE_FINAL_NETLIST) $(STAGE_FINAL_NETLIST)
	@mkdir -p $(CHECKS)/faults
	FAULT_KIND=slvt FAULT_NETLIST=$(LANE_FINAL_NETLIST) FAULT_OUT=$(LANE_SLVT_FAULT) tclsh scripts/plant_layout_faults.tcl
	@if tclsh scripts/check_vt_mix.tcl $(LANE_SLVT_FAULT) $(SLVT_LIMIT) > $(CHECKS)/faults/vt_lane.log; then \
	  echo "check-vt-final passed a lane with too many SLVT cells"; exit 1; fi
	@if tclsh scripts/check_vt_mix.tcl $(STAGE_FINAL_NETLIST) $(SLVT_LIMIT) chroma_lane=$(LANE_SLVT_FAULT) \
	  > $(CHECKS)/faults/vt_stage.log; then echo "check-vt-final passed a top with too many SLVT cells"; exit 1; fi
	@grep -h "^FAIL" $(CHECKS)/faults/vt_lane.log $(CHECKS)/faults/vt_stage.log
	@echo "check-vt-final failed at both levels, as it must"

# Static IR drop per rail over both levels, from sign-off's reports where it
# has run, else from the flow's estimates
LANE_IR_REPORT  ?=
STAGE_IR_REPORT ?=
IR_SUM_ARGS = $(if $(LANE_IR_REPORT),--lane $(LANE_IR_REPORT)) $(if $(STAGE_IR_REPORT),--stage $(STAGE_IR_REPORT)) \
              --lane-layout $(firstword $(wildcard $(LANE_FINAL)) $(LANE)/placed.def) \
              --stage-layout $(firstword $(wildcard $(STAGE_FINAL)) $(STAGE)/placed.def)

check-ir-sum:
	python3 scripts/check_ir_sum.py $(IR_SUM_ARGS)

check-ir-sum-fault:
	@rm -rf $(CHECKS)/faults/ir
	python3 scripts/check_ir_sum.py $(IR_SUM_ARGS) --plant $(CHECKS)/faults/ir
	@if python3 scripts/check_ir_sum.py --lane $$(ls $(CHECKS)/faults/ir/lane_*) --stage $$(ls $(CHECKS)/faults/ir/stage_*) \
	  > $(CHECKS)/faults/ir/check.log; then echo "check-ir-sum passed a top over its limit"; exit 1; fi
	@grep "^FAIL: VDD top" $(CHECKS)/faults/ir/check.log && grep "^FAIL: VDD sum" $(CHECKS)/faults/ir/check.log \
	  || { cat $(CHECKS)/faults/ir/check.log; echo "check-ir-sum missed the planted VDD drop"; exit 1; }
	@echo "check-ir-sum failed on the planted report, as it must"

# Static IR drop of the top before the clock tree.  Each partition draws the
# power of the lane's own estimate.  The kit's RC script gives M8 and M9 no
# resistance, which the grid solver refuses, so they take the values that the
# router's upper layer settings give them.
STAGE_LANE_MW  = $(shell awk '/^Total power/ {print $$4 * 1000; exit}' $(LANE)/report/ir.log 2>/dev/null)
STAGE_UPPER_RC = $(shell sed -n 's/^set_layer_rc -layer \(M[89]\) -resistance \([0-9.eE+-]*\).*/\1 \2/p' flow/common/upper_layer_rc.tcl)

stage-ir: $(STAGE)/placed.def $(LANE)/report/ir.log
	@mkdir -p $(STAGE)/report
	@test -n "$(STAGE_LANE_MW)" || { echo "no lane power in $(LANE)/report/ir.log"; exit 1; }
	IR_LIBS="$(CELL_LIBS) $(MACRO_LIBS) $(LANE_VIEW_LIB)" IR_DB=$(STAGE_RESULTS)/3_place.odb IR_SDC=$(STAGE_SDC) \
	IR_LAYER_RESISTANCE="$(STAGE_UPPER_RC)" IR_ACTIVITY=0.2 IR_MACRO_MW="chroma_lane $(STAGE_LANE_MW)" \
	IR_OUT=$(STAGE)/report \
	  $(PNR) flow/common/ir_drop.tcl > $(STAGE)/report/ir.log 2>&1 || { tail -20 $(STAGE)/report/ir.log; exit 1; }
	@grep -E "^== IR|Worstcase IR|Percentage drop" $(STAGE)/report/ir.log

# Static IR drop of the top with each partition's current on its M6 supply
# pins, at the power of the partitions' own sign-off runs, where the sign-off
# command draws each partition at one node.  By default the current is shared
# as the partition's own sign-off IR run feeds its pins, which crowds it more
# than the real grid would; IR_SPREAD_MODE=spread spreads it evenly.
TOPIR          := $(BUILD)/topir
SIGNOFF_LANE   ?= chroma_lane
SIGNOFF_STAGE  ?= chroma_stage
IR_SPREAD_MODE ?= mapped
IR_SPREAD_ARGS  = $(STAGE_FINAL) --tech-lef $(KIT)/lef/asap7_tech_1x_201209.lef --partition-lef $(LANE_VIEW_LEF) \
                  --partition-power $(SIGNOFF_OUT)/$(SIGNOFF_LANE)/report.json \
                  --partition-ir $(SIGNOFF_OUT)/$(SIGNOFF_LANE)/ir \
                  --top-power $(SIGNOFF_OUT)/$(SIGNOFF_STAGE)/power/instances.tsv \
                  $(if $(wildcard $(SIGNOFF_OUT)/$(SIGNOFF_STAGE)/ir/VDD.voltage.csv),--signoff-ir $(SIGNOFF_OUT)/$(SIGNOFF_STAGE)/ir)

.PHONY: stage-ir-spread stage-ir-spread-fault

stage-ir-spread: $(STAGE_FINAL)
	@mkdir -p $(TOPIR)
	python3 scripts/top_ir_spread.py $(IR_SPREAD_ARGS) --mode $(IR_SPREAD_MODE) --json $(TOPIR)/$(IR_SPREAD_MODE).json \
	  | tee $(TOPIR)/$(IR_SPREAD_MODE).log; exit $${PIPESTATUS[0]}

# Ten times the current must fail
stage-ir-spread-fault: $(STAGE_FINAL)
	@mkdir -p $(TOPIR)
	@for run in "current:--plant current"; do \
	  name=$${run%%:*}; options=$${run#*:}; log=$(TOPIR)/$$name.log; \
	  if python3 scripts/top_ir_spread.py $(IR_SPREAD_ARGS) $$options --json $(TOPIR)/$$name.json > $$log 2>&1; then \
	    echo "stage-ir-spread passed the $$name run"; exit 1; fi; \
	  grep "^FAIL: VDD drop" $$log && grep "^FAIL: VSS drop" $$log \
	    || { tail -5 $$log; echo "stage-ir-spread missed the $$name fault"; exit 1; }; \
	done
	@echo "stage-ir-spread failed on every planted fault, as it must"

# ---------------------------------------------------------------------------
# Bench runs in the simulator, in four states from X, or with RANDOM_START=N
# from a random start of the design's flops and macro words:
# make bench-sim BENCH_TEST=mbist_faults BENCH_SEED=2

BENCH_SIM    := $(BUILD)/bench_sim
BENCH_TEST   ?= workload
BENCH_SEED   ?= 1
RANDOM_START ?=
BENCH_MODELS := $(filter-out tb/models/macro_fault_pkg.v,$(wildcard tb/models/*.v))
BENCH_FILES   = $(BENCH_MODELS) $(STAGE_RTL) $(shell cat tb/chroma_stage_tb.f)
BENCH_RUN     = $(if $(RANDOM_START),$(call simulate_random,chroma_stage_tb,$(RANDOM_START),chroma_stage),$(call simulate,chroma_stage_tb))
BENCH_LOG     = $(BENCH_SIM)/$(BENCH_TEST)_$(BENCH_SEED)$(if $(RANDOM_START),_random_$(RANDOM_START)).log

.PHONY: bench-sim
bench-sim:
	mkdir -p $(BENCH_SIM)
	printf '%s\n' $(abspath $(BENCH_FILES)) > $(BENCH_SIM)/files.f
	@echo "Running test $(BENCH_TEST), seed $(BENCH_SEED)$(if $(RANDOM_START), from random start $(RANDOM_START)) in the simulator"
	$(subst {files},$(abspath $(BENCH_SIM))/files.f,$(BENCH_RUN)) +test=$(BENCH_TEST) +seed=$(BENCH_SEED) \
	  > $(BENCH_LOG) 2>&1; status=$$?; grep -E 'start state|errors \(|^BENCH' $(BENCH_LOG); \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_LOG) && ! grep -q '^BENCH FAIL' $(BENCH_LOG)

# ---------------------------------------------------------------------------
# Gate-level simulation: every scan chain shifted, and the control outputs
# after reset in four states

GATESIM           := $(BUILD)/gatesim
CELL_MODELS       := $(KIT)/verilog/stdcell
LANE_SIM_NETLIST  ?= $(LANE)/final.v
STAGE_SIM_NETLIST ?= $(STAGE)/final.v
SCAN_SHIFT         = python3 scripts/scan_shift.py --cell-models $(CELL_MODELS) \
                       --simulate '$(call simulate_gates,scan_shift_tb)'
LANE_SIM_PLAN     ?=
STAGE_SIM_PLAN    ?=
LANE_SHIFT_PLAN    = $(if $(LANE_SIM_PLAN),--plan $(LANE_SIM_PLAN))
STAGE_SHIFT_PLAN   = $(if $(STAGE_SIM_PLAN),--plan $(STAGE_SIM_PLAN)) \
                     $(if $(LANE_SIM_PLAN),--lane-plan $(LANE_SIM_PLAN))
FOUR_STATE         = python3 scripts/four_state.py

.PHONY: lane-scan-shift lane-scan-shift-fault stage-scan-shift stage-scan-shift-fault
.PHONY: four-state four-state-fault stage-four-state

lane-scan-shift: $(LANE_SIM_NETLIST) $(LANE_SIM_PLAN)
	$(SCAN_SHIFT) lane --netlist $(LANE_SIM_NETLIST) $(LANE_SHIFT_PLAN) --out $(GATESIM)/lane_scan_shift

# Swap the scan inputs of two flops on chains 1 and 2 in a copy; passes only
# if the walk and the simulation both catch it.  With a metal ECO plan, also
# move the first pin of its first scan leg to a tie net.
lane-scan-shift-fault: $(LANE_SIM_NETLIST) $(LANE_SIM_PLAN)
	$(SCAN_SHIFT) lane --netlist $(LANE_SIM_NETLIST) $(LANE_SHIFT_PLAN) --out $(GATESIM)/lane_scan_shift_fault --plant swap
	$(if $(LANE_SIM_PLAN),$(SCAN_SHIFT) lane --netlist $(LANE_SIM_NETLIST) $(LANE_SHIFT_PLAN) \
	  --out $(GATESIM)/lane_scan_shift_leg_fault --plant leg)

stage-scan-shift: $(STAGE_SIM_NETLIST) $(LANE_SIM_NETLIST) $(STAGE_SIM_PLAN) $(LANE_SIM_PLAN)
	$(SCAN_SHIFT) stage --netlist $(STAGE_SIM_NETLIST) --lane-netlist $(LANE_SIM_NETLIST) $(STAGE_SHIFT_PLAN) \
	  --out $(GATESIM)/stage_scan_shift

# Swap scan_in[1] and scan_in[2] of the third lane in a copy of the top, and
# cut the first scan leg of the plans as above
stage-scan-shift-fault: $(STAGE_SIM_NETLIST) $(LANE_SIM_NETLIST) $(STAGE_SIM_PLAN) $(LANE_SIM_PLAN)
	$(SCAN_SHIFT) stage --netlist $(STAGE_SIM_NETLIST) --lane-netlist $(LANE_SIM_NETLIST) $(STAGE_SHIFT_PLAN) \
	  --out $(GATESIM)/stage_scan_shift_fault --plant swap-partition
	$(if $(LANE_SIM_PLAN)$(STAGE_SIM_PLAN),$(SCAN_SHIFT) stage --netlist $(STAGE_SIM_NETLIST) \
	  --lane-netlist $(LANE_SIM_NETLIST) $(STAGE_SHIFT_PLAN) --out $(GATESIM)/stage_scan_shift_leg_fault --plant leg)

four-state: $(LANE_SIM_NETLIST)
	$(FOUR_STATE) chroma_stage --rtl $(STAGE_RTL) --out $(GATESIM)/four_state_stage_rtl \
	  --simulate '$(call simulate,four_state_tb)'
	$(FOUR_STATE) chroma_lane --netlist $(LANE_SIM_NETLIST) --cell-models $(CELL_MODELS) \
	  --out $(GATESIM)/four_state_lane --simulate '$(call simulate_gates,four_state_tb)'

# Feed the flop behind luma_ready from its own output in a copy of the lane,
# so that no reset reaches it
four-state-fault: $(LANE_SIM_NETLIST)
	$(FOUR_STATE) chroma_lane --netlist $(LANE_SIM_NETLIST) --cell-models $(CELL_MODELS) \
	  --out $(GATESIM)/four_state_lane_fault --simulate '$(call simulate_gates,four_state_tb)' --plant reset

# The top's netlist with its six lanes, scan_out included
stage-four-state: $(STAGE_SIM_NETLIST) $(LANE_SIM_NETLIST)
	$(FOUR_STATE) chroma_stage --netlist $(STAGE_SIM_NETLIST) --lane-netlist $(LANE_SIM_NETLIST) \
	  --cell-models $(CELL_MODELS) --out $(GATESIM)/four_state_stage \
	  --simulate '$(call simulate_gates,four_state_tb)'

# ---------------------------------------------------------------------------
# Flat timing: the top and its six partition copies in one session for each
# mode and corner, from the top's constraints.  Give the routed parasitics
# of each corner as FLAT_LANE_SPEF_SS, FLAT_LANE_SPEF_FF, FLAT_STAGE_SPEF_SS
# and FLAT_STAGE_SPEF_FF; the netlists are then the final ones.  Without
# them the sessions read placement estimates of the placed netlists, which
# have no clock tree yet, so their clocks stay ideal.

FLAT         := $(BUILD)/flat
FLAT_LANES   := u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5
FLAT_MODES   := func mbist shift
FLAT_CORNERS := SS FF
FLAT_ROUTED  := $(strip $(foreach corner,$(FLAT_CORNERS),$(FLAT_LANE_SPEF_$(corner))$(FLAT_STAGE_SPEF_$(corner))))
FLAT_LANE_NETLIST  ?= $(if $(FLAT_ROUTED),$(LANE)/final.v,$(LANE)/placed.v)
FLAT_STAGE_NETLIST ?= $(if $(FLAT_ROUTED),$(STAGE)/final.v,$(STAGE)/placed.v)
FLAT_PARASITICS    ?= $(if $(FLAT_ROUTED),extracted,estimated)
FLAT_CLOCK_TREE    ?= $(if $(FLAT_ROUTED),1,0)
FLAT_ESTIMATES     := $(if $(FLAT_ROUTED),,$(FLAT)/estimate/chroma_lane.spef $(FLAT)/estimate/chroma_stage.spef)

# Tap cells have no timing model.  Each reset port reaches the first stage
# of its synchronizer under a bound without a hold check, which check_setup
# counts as an unconstrained endpoint, so the top has two in func and mbist.
FLAT_PHYSICAL_CELLS := TAPCELL_*
FLAT_UNCONSTRAINED  := 2

# $(1) corner
flat_lane_spef  = $(if $(FLAT_ROUTED),$(FLAT_LANE_SPEF_$(1)),$(FLAT)/estimate/chroma_lane.spef)
flat_stage_spef = $(if $(FLAT_ROUTED),$(FLAT_STAGE_SPEF_$(1)),$(FLAT)/estimate/chroma_stage.spef)

# $(1) top, $(2) corner, $(3) constraints, $(4) netlists, $(5) SPEF of the top,
# $(6) SPEF of each partition copy, $(7) unconstrained endpoints allowed, $(8) clock tree
flat_session = FLAT_TOP=$(1) FLAT_CORNER=$(2) FLAT_SDC="$(3)" FLAT_LIBS="$(call corner_libs,$(2)) $(MACRO_LIBS)" \
  FLAT_NETLISTS="$(4)" FLAT_SPEF=$(5) FLAT_PARTITION_SPEFS="$(if $(6),$(foreach lane,$(FLAT_LANES),$(lane) $(6)))" \
  FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCK_TREE=$(8) FLAT_PHYSICAL_CELLS="$(FLAT_PHYSICAL_CELLS)" \
  FLAT_UNCONSTRAINED_LIMIT=$(7)

# $(1) mode, $(2) corner, $(3) constraints, $(4) SPEF of each partition copy
flat_stage_session = $(call flat_session,chroma_stage,$(2),$(3),$(FLAT_LANE_NETLIST) $(FLAT_STAGE_NETLIST),$(call flat_stage_spef,$(2)),$(4),$(FLAT_UNCONSTRAINED),$(FLAT_CLOCK_TREE)) \
  FLAT_MODE=$(1) FLAT_CHECKS="$(if $(filter SS,$(2)),setup hold,hold)"

# Placement estimates, written without constraints
$(FLAT)/estimate/chroma_lane.spef: $(LANE)/placed.v
	@mkdir -p $(dir $@)
	FLAT_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" FLAT_ESTIMATE_DB=$(LANE_RESULTS)/3_place.odb FLAT_ESTIMATE_SPEF=$@ \
	  $(PNR) flow/common/flat_timing.tcl > $(FLAT)/estimate/chroma_lane.log 2>&1 || { tail -20 $(FLAT)/estimate/chroma_lane.log; exit 1; }

$(FLAT)/estimate/chroma_stage.spef: $(STAGE)/placed.v
	@mkdir -p $(dir $@)
	FLAT_LIBS="$(CELL_LIBS) $(MACRO_LIBS) $(LANE_VIEW_LIB)" FLAT_ESTIMATE_DB=$(STAGE_RESULTS)/3_place.odb FLAT_ESTIMATE_SPEF=$@ \
	  $(PNR) flow/common/flat_timing.tcl > $(FLAT)/estimate/chroma_stage.log 2>&1 || { tail -20 $(FLAT)/estimate/chroma_stage.log; exit 1; }

.PHONY: flat-timing flat-timing-fault clock-report clock-report-fault

# Setup and hold at SS, hold at FF, for every mode; the table is summary.txt,
# and outputs.txt has the output slack without the common-path credit in func
# and mbist at SS.  Each shift session also reads the worst paths from
# scan_en and fails if none is timed.
flat-timing: $(FLAT_ESTIMATES)
	@mkdir -p $(FLAT)/timing
	@rm -f $(FLAT)/timing/summary.txt $(FLAT)/timing/outputs.txt
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	echo "Flat timing of $(mode) at $(corner)"; \
	$(call flat_stage_session,$(mode),$(corner),constraints/chroma_stage_$(mode).sdc,$(call flat_lane_spef,$(corner))) \
	FLAT_OUT=$(FLAT)/timing FLAT_SUMMARY=$(FLAT)/timing/summary.txt FLAT_OUTPUT_SUMMARY=$(FLAT)/timing/outputs.txt \
	  $(PNR) flow/common/flat_timing.tcl > $(FLAT)/timing/$(mode)_$(corner).log 2>&1 || status=1; \
	grep -E "^flat: (FAIL|.* (PASS|FAIL) after)" $(FLAT)/timing/$(mode)_$(corner).log; )) \
	cat $(FLAT)/timing/summary.txt; \
	$(if $(and $(filter func mbist,$(FLAT_MODES)),$(filter SS,$(FLAT_CORNERS))),cat $(FLAT)/timing/outputs.txt || status=1;) \
	exit $$status

# Worst setup path of each kind at SS in the functional modes: flat across
# both levels, and the top alone on the partition's timing view, as the
# sign-off command times it
.PHONY: setup-classes
setup-classes: $(FLAT_ESTIMATES)
	@mkdir -p $(FLAT)/classes
	@status=0; \
	$(foreach mode,func mbist,\
	echo "Setup paths of $(mode) at SS, flat"; \
	$(call flat_stage_session,$(mode),SS,constraints/chroma_stage_$(mode).sdc,$(call flat_lane_spef,SS)) \
	FLAT_OUT=$(FLAT)/classes/flat \
	  $(PNR) flow/common/setup_classes.tcl > $(FLAT)/classes/flat_$(mode).log 2>&1 || status=1; \
	grep "^classes:" $(FLAT)/classes/flat_$(mode).log; \
	echo "Setup paths of $(mode) at SS, top alone"; \
	$(call flat_session,chroma_stage,SS,constraints/chroma_stage_$(mode).sdc,$(FLAT_STAGE_NETLIST),$(call flat_stage_spef,SS),,1000,$(FLAT_CLOCK_TREE)) \
	FLAT_LIBS="$(call corner_libs,SS) $(MACRO_LIBS) $(abspath $(LANE)/chroma_lane_SS.lib)" \
	FLAT_MODE=$(mode) FLAT_OUT=$(FLAT)/classes/top \
	  $(PNR) flow/common/setup_classes.tcl > $(FLAT)/classes/top_$(mode).log 2>&1 || status=1; \
	grep "^classes:" $(FLAT)/classes/top_$(mode).log; ) \
	exit $$status

# The worst setup path flat at SS in func mode to one endpoint (FLAT_PATH_TO, a
# port or a pin, or "outputs" for every output port), with its common-path credit: an output budget counts from a
# reference flop inside the block, and the credit that the launch shares with
# that flop's clock path is one that the chip's capture flop would not get
.PHONY: flat-path
flat-path: $(FLAT_ESTIMATES)
	@mkdir -p $(FLAT)/path
	@$(call flat_stage_session,func,SS,constraints/chroma_stage_func.sdc,$(call flat_lane_spef,SS)) \
	FLAT_OUT=$(FLAT)/path FLAT_PATH_TO='$(value FLAT_PATH_TO)' \
	  $(PNR) flow/common/flat_path.tcl > $(FLAT)/path/path.log 2>&1; status=$$?; \
	grep -E "^path: (FAIL|worst|[0-9]+ endpoints|paths in)" $(FLAT)/path/path.log; exit $$status

# Plant one fault for each check on the passing shift run at SS, and require
# the flat timing to fail on each for its own reason: the constraints at a
# 1 ns period, a partition SPEF that is not there, the partition netlist left
# out, a partition SPEF that lacks half its nets, and a constant on clk_reg.
# The outputs fault runs in func instead: every output budget grows by the
# unchanged run's worst output slack without the common-path credit plus 5 ps.
FLAT_FAULT    := $(FLAT)/fault
FLAT_FAULTS   := period spef netlist parasitics constraints outputs enable
flat_fault_sdc    = constraints/chroma_stage_shift.sdc
flat_fault_sdc_period      = $(FLAT_FAULT)/shift_1ns.sdc
flat_fault_sdc_constraints = constraints/chroma_stage_shift.sdc $(FLAT_FAULT)/clock_constant.sdc
flat_fault_sdc_outputs     = $(FLAT_FAULT)/func_late.sdc
flat_fault_sdc_enable      = constraints/chroma_stage_shift.sdc $(FLAT_FAULT)/enable_constant.sdc
flat_fault_mode_outputs    = func
flat_fault_spef   = $(call flat_lane_spef,SS)
flat_fault_spef_spef       = $(FLAT_FAULT)/absent.spef
flat_fault_spef_parasitics = $(FLAT_FAULT)/half.spef
flat_fault_message_period      = FAIL setup slack
flat_fault_message_spef        = FAIL missing input
flat_fault_message_netlist     = FAIL partition u_lane0 is missing or not linked
flat_fault_message_parasitics  = FAIL .* drivers with loads lack parasitics
flat_fault_message_constraints = FAIL .* unconstrained endpoints
flat_fault_message_outputs     = FAIL output slack without the common-path credit
flat_fault_message_enable      = FAIL no setup path from scan_en
flat_fault_session = $(call flat_session,chroma_stage,SS,$(or $(flat_fault_sdc_$(1)),$(flat_fault_sdc)),$(if $(filter netlist,$(1)),,$(FLAT_LANE_NETLIST)) $(FLAT_STAGE_NETLIST),$(call flat_stage_spef,SS),$(or $(flat_fault_spef_$(1)),$(flat_fault_spef)),$(FLAT_UNCONSTRAINED),$(FLAT_CLOCK_TREE)) \
  FLAT_MODE=$(or $(flat_fault_mode_$(1)),shift) FLAT_CHECKS="setup hold" FLAT_OUT=$(FLAT_FAULT)/$(1)

flat-timing-fault: $(FLAT_ESTIMATES)
	@mkdir -p $(FLAT_FAULT)
	sed -e 's/^set core_period .*/set core_period 1000.0/' -e 's/^set reg_period .*/set reg_period 1000.0/' \
	  constraints/chroma_stage_shift.sdc > $(FLAT_FAULT)/shift_1ns.sdc
	printf '%s\n' '# Planted fault: a constant on the register clock' 'set_case_analysis 0 [get_ports clk_reg]' \
	  > $(FLAT_FAULT)/clock_constant.sdc
	printf '%s\n' '# Planted fault: the scan enable held high again' 'set_case_analysis 1 [get_ports scan_en]' \
	  > $(FLAT_FAULT)/enable_constant.sdc
	awk '/^\*D_NET/ {count++; drop = count % 2 == 0} !drop {print} /^\*END/ {drop = 0}' $(call flat_lane_spef,SS) \
	  > $(FLAT_FAULT)/half.spef
	rm -f $(FLAT_FAULT)/absent.spef
	@echo "Flat timing of shift at SS, unchanged"
	@$(call flat_fault_session) FLAT_OUT=$(FLAT_FAULT)/baseline $(PNR) flow/common/flat_timing.tcl > $(FLAT_FAULT)/baseline.log 2>&1 \
	  || { grep "^flat: FAIL" $(FLAT_FAULT)/baseline.log; echo "the unchanged run fails, so the faults prove nothing"; exit 1; }
	@echo "Flat timing of func at SS, unchanged"
	@$(call flat_fault_session,outputs) FLAT_SDC=constraints/chroma_stage_func.sdc FLAT_OUT=$(FLAT_FAULT)/baseline_func \
	  $(PNR) flow/common/flat_timing.tcl > $(FLAT_FAULT)/baseline_func.log 2>&1 \
	  || { grep "^flat: FAIL" $(FLAT_FAULT)/baseline_func.log; echo "the unchanged func run fails, so the outputs fault proves nothing"; exit 1; }
	@late=$$(sed -n 's/^flat: worst output without the common-path credit: .* at \([0-9.]*\) ps$$/\1/p' $(FLAT_FAULT)/baseline_func.log); \
	test -n "$$late" || { echo "the unchanged func run gives no output slack without the credit"; exit 1; }; \
	sed -E "s/^(budget_outputs \S+ \[get_ports [^]]*\]) (.*)$$/\1 [expr {\2 + $$late + 5}]/" \
	  constraints/chroma_stage_func.sdc > $(FLAT_FAULT)/func_late.sdc; \
	test $$(grep -c "+ $$late + 5}]$$" $(FLAT_FAULT)/func_late.sdc) -eq $$(grep -c "^budget_outputs" constraints/chroma_stage_func.sdc) \
	  || { echo "not every output budget of $(FLAT_FAULT)/func_late.sdc was changed"; exit 1; }; \
	echo "every output budget $$late + 5 ps later"
	@$(foreach fault,$(FLAT_FAULTS),\
	echo "Flat timing with the $(fault) fault"; \
	if $(call flat_fault_session,$(fault)) $(PNR) flow/common/flat_timing.tcl > $(FLAT_FAULT)/$(fault).log 2>&1; then \
	  echo "flat timing passed the $(fault) fault"; exit 1; fi; \
	grep -E "^flat: $(flat_fault_message_$(fault))" $(FLAT_FAULT)/$(fault).log | head -3 \
	  | grep . || { echo "flat timing failed on the $(fault) fault, but not for its reason"; exit 1; }; )
	@echo "flat timing failed on each fault, as it must"

# ---------------------------------------------------------------------------
# Clock insertion delay, skew and slew of clk_core at SS and FF, at the lane
# alone and flat at the top, from the same inputs as the flat timing.  Every
# flop must arrive within CLOCK_WINDOW of the mean arrival at its level's own
# flops, and every clock pin must meet its slew limit.

CLOCK_WINDOW     := 30
CLOCK_SLEW_LIMIT := 320

# $(1) level, $(2) corner
clock_session = $(if $(filter chroma_lane,$(1)),\
  $(call flat_session,chroma_lane,$(2),constraints/chroma_lane_func.sdc,$(FLAT_LANE_NETLIST),$(call flat_lane_spef,$(2)),,0,1),\
  $(call flat_session,chroma_stage,$(2),constraints/chroma_stage_func.sdc,$(FLAT_LANE_NETLIST) $(FLAT_STAGE_NETLIST),$(call flat_stage_spef,$(2)),$(call flat_lane_spef,$(2)),$(FLAT_UNCONSTRAINED),1)) \
  FLAT_MODE=func CLOCK_WINDOW=$(CLOCK_WINDOW) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT)

clock-report: $(FLAT_ESTIMATES)
	@mkdir -p $(FLAT)/clock
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach level,chroma_lane chroma_stage,\
	echo "Clock report of $(level) at $(corner)"; \
	$(call clock_session,$(level),$(corner)) CLOCK_OUT=$(FLAT)/clock \
	  $(PNR) flow/common/clock_report.tcl > $(FLAT)/clock/$(level)_$(corner).log 2>&1 || status=1; \
	grep -E "^clock: (FAIL|group|$(level)|u_lane|worst|.*clock report at)" $(FLAT)/clock/$(level)_$(corner).log; )) \
	exit $$status

# Plant faults on the lane alone at SS, whose unchanged run must pass: one
# leaf net of the tree 60 ps late, a slew limit of 20 ps, and a SPEF that is
# not there.
CLOCK_FAULT := $(FLAT)/clock_fault

clock-report-fault: $(FLAT_ESTIMATES)
	@mkdir -p $(CLOCK_FAULT)
	printf '%s\n' '# Planted fault: 60 ps more on the leaf net of one flop' \
	  'foreach sink [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {' \
	  '  if {![get_property [get_cells -of_objects $$sink] is_memory]} {' '    break' '  }' '}' \
	  'set net [get_nets -of_objects $$sink]' 'set driver [get_pins -of_objects $$net -filter {direction == output}]' \
	  'foreach load [get_pins -of_objects $$net -filter {direction == input}] {' \
	  '  set_assigned_delay -net -from $$driver -to $$load 60' '}' > $(CLOCK_FAULT)/late_leaf.sdc
	@echo "Clock report of chroma_lane at SS, unchanged"
	@$(call clock_session,chroma_lane,SS) CLOCK_OUT=$(CLOCK_FAULT) CLOCK_LABEL=baseline \
	  $(PNR) flow/common/clock_report.tcl > $(CLOCK_FAULT)/baseline.log 2>&1 \
	  || { grep "^clock: FAIL" $(CLOCK_FAULT)/baseline.log | head -5; echo "the unchanged run fails, so the faults prove nothing"; exit 1; }
	@echo "Clock report with one leaf 60 ps late"
	@if $(call clock_session,chroma_lane,SS) FLAT_SDC="constraints/chroma_lane_func.sdc $(CLOCK_FAULT)/late_leaf.sdc" \
	  CLOCK_OUT=$(CLOCK_FAULT) CLOCK_LABEL=skew $(PNR) flow/common/clock_report.tcl > $(CLOCK_FAULT)/skew.log 2>&1; then \
	  echo "the clock report passed a late leaf"; exit 1; fi; \
	grep -E "^clock: FAIL .* flops of chroma_lane lie over" $(CLOCK_FAULT)/skew.log || { echo "the clock report failed, but not on skew"; exit 1; }
	@echo "Clock report with a slew limit of 20 ps"
	@if $(call clock_session,chroma_lane,SS) CLOCK_SLEW_LIMIT=20 \
	  CLOCK_OUT=$(CLOCK_FAULT) CLOCK_LABEL=slew $(PNR) flow/common/clock_report.tcl > $(CLOCK_FAULT)/slew.log 2>&1; then \
	  echo "the clock report passed a 20 ps slew limit"; exit 1; fi; \
	grep -E "^clock: FAIL .* clock pins are over their slew limit" $(CLOCK_FAULT)/slew.log || { echo "the clock report failed, but not on slew"; exit 1; }
	@echo "Clock report without the lane SPEF"
	@if $(call clock_session,chroma_lane,SS) FLAT_SPEF=$(CLOCK_FAULT)/absent.spef \
	  CLOCK_OUT=$(CLOCK_FAULT) CLOCK_LABEL=spef $(PNR) flow/common/clock_report.tcl > $(CLOCK_FAULT)/spef.log 2>&1; then \
	  echo "the clock report passed without a SPEF"; exit 1; fi; \
	grep -E "^clock: FAIL missing input" $(CLOCK_FAULT)/spef.log || { echo "the clock report failed, but not on the missing SPEF"; exit 1; }
	@echo "the clock report failed on each fault, as it must"

# ---------------------------------------------------------------------------
# Release 1.2: ECOs on the routed layouts of release 1.1.  The flow above
# rebuilds release 1.1 unchanged; each ECO is a script on its final database,
# written as a variant of its own (eco) and finished by the stock report and
# stream steps.

ECO_PATCH := eco/failsum.patch
ECO_SRC   := $(BUILD)/eco/src

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/patch.hash: FORCE
	$(call content_hash,$@,$(ECO_PATCH) $(shell git ls-files rtl model tb 2>/dev/null || find rtl model tb -type f),)

$(ECO_SRC)/applied: $(ECO_SRC)/patch.hash
	@echo "Patched copy of the RTL, model and bench in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	cp -r rtl model tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --quiet < $(abspath $(ECO_PATCH))
	touch $@

LANE_ECO          := $(BUILD)/chroma_lane_eco
STAGE_ECO         := $(BUILD)/chroma_stage_eco
LANE_ECO_RESULTS  := $(LANE)/results/asap7/chroma_lane/eco
STAGE_ECO_RESULTS := $(STAGE)/results/asap7/chroma_stage/eco
ECO_STAGE_RTL      = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(STAGE_RTL))
ECO_LAYERS         = ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 ECO_LAYER_ADJUSTMENT=0.3

# Registers whose fan-in cone the change of function alters or adds: the read
# data bits that ID and FAILSUM change, and the fail summary
ECO_REGISTERS := u_reg_file\.access_rdata\[([0-6]|1[6-9]|2[0-2])\].* u_mbist_ctrl\.fail_(count|first)\[[0-6]\].*
ECO_SCAN_ANCHOR := u_mbist_ctrl.*

.PHONY: stage-eco-synth lane-eco stage-eco eco-views

# Synthesis of the patched top, with the settings of the frozen one
stage-eco-synth: $(STAGE_ECO)/synth.v

$(STAGE_ECO)/synth.hash: $(ECO_SRC)/applied FORCE
	$(call content_hash,$@,$(ECO_STAGE_RTL) $(STAGE_SDC) $(SYNTH_SCRIPT),$(notdir $(CELL_LIBS) $(MACRO_LIBS)) $(DONT_USE) $(SYNTHESIZE) $(SYNTH_EFFORT))

$(STAGE_ECO)/synth.v: $(STAGE_ECO)/synth.hash
	@echo "Synthesis of the patched chroma_stage"
	@rm -rf $(STAGE_ECO)/stages
	@SYNTH_TOP=chroma_stage SYNTH_OUT=$@ SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES=chroma_lane \
	SYNTH_RTL="$(ECO_STAGE_RTL)" SYNTH_SDC=$(STAGE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_STAGES=$(STAGE_ECO)/stages \
	$(SYNTHESIZE) > $(STAGE_ECO)/synth.log 2>&1 || { tail -20 $(STAGE_ECO)/synth.log; exit 1; }
	@grep -E "^cells|^area|worst slack" $(STAGE_ECO)/synth.log || true
	tclsh scripts/check_vt_mix.tcl $@ $(SLVT_LIMIT)

# Fan-in cones of the changed and added registers, as a list of cells and
# connections for the routed database
$(STAGE_ECO)/cones.tcl: $(STAGE_ECO)/synth.v $(STAGE)/synth.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --netlist $(STAGE_ECO)/synth.v --base $(STAGE)/synth.v --top chroma_stage \
	  --registers $(foreach register,$(ECO_REGISTERS),'$(register)') --out $@

# Spare cells: the grid and the mix of each level (doc/plan.rst, section
# Spare cells)
SPARE_FILES   = flow/common/eco_spares.tcl
SPARE_CLUSTER = INVx1_ASAP7_75t_L:2 BUFx2_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 \
                AOI21x1_ASAP7_75t_L:1 OAI21x1_ASAP7_75t_L:1 XOR2x1_ASAP7_75t_L:1 DFFHQNx1_ASAP7_75t_L:1
SPARE_SMALL_CLUSTER = INVx1_ASAP7_75t_L:1 BUFx2_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_L:1 NOR2x1_ASAP7_75t_L:1
SPARE_COMMON  = SPARE_CLUSTER="$(SPARE_CLUSTER)" SPARE_TIE_CELL=TIELOx1_ASAP7_75t_L SPARE_TIE_FANOUT=8 \
                SPARE_LAYER_ADJUSTMENT=0.3
LANE_SPARE_SETTINGS  = $(SPARE_COMMON) SPARE_PITCH="26 24" SPARE_SIGNAL_LAYERS=M2-M6 SPARE_CLOCK_LAYERS=M4-M6
STAGE_SPARE_SETTINGS = $(SPARE_COMMON) SPARE_PITCH=32 SPARE_SMALL_PITCH=38 SPARE_SMALL_CLUSTER="$(SPARE_SMALL_CLUSTER)" \
                       SPARE_SIGNAL_LAYERS=M2-M7 SPARE_CLOCK_LAYERS=M4-M7

# The partition: spare cells on its routed layout, then the stock report and
# stream steps, and its views for the top
lane-eco: $(LANE_ECO)/final.gds

$(LANE_ECO)/spares.hash: FORCE
	$(call content_hash,$@,$(SPARE_FILES),$(LANE_SPARE_SETTINGS))

$(LANE_ECO)/final.gds: $(LANE_ECO)/spares.hash $(LANE)/final.gds
	@echo "Spare cells in chroma_lane"
	@mkdir -p $(LANE_ECO_RESULTS)
	$(LANE_SPARE_SETTINGS) SPARE_LEVEL=lane SPARE_DB=$(LANE_RESULTS)/6_final.odb SPARE_OUT=$(LANE_ECO_RESULTS)/6_1_fill.odb \
	SPARE_REPORT=$(LANE_ECO)/spares.txt \
	  $(PNR) flow/common/eco_spares.tcl > $(LANE_ECO)/spares.log 2>&1 || { tail -20 $(LANE_ECO)/spares.log; exit 1; }
	@tail -3 $(LANE_ECO)/spares.txt
	for sdc in 5_route 6_1_fill 6_final; do cp $(LANE_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/$$sdc.sdc; done
	$(LANE_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(LANE_ECO_RESULTS)/6_final.def $(LANE_ECO)/final.def
	cp $(LANE_ECO_RESULTS)/6_final.v $(LANE_ECO)/final.v
	cp $(LANE_ECO_RESULTS)/6_final.gds $@

# Each proof of a routed partition must find a difference on a copy of its
# netlist with the D wires of two flops swapped.  The flops are the ready
# flags of luma ingest and fetch, which part just after reset: a fault that
# shows only after a fetch, as one in the metal ECO's own gates does, lies
# over 500 cycles deep and left the search undecided after 30 minutes.
EQUIVALENCE_FAULT_PINS := u_luma_ingest.luma_ready$$_DFF_P_/D u_fetch_pipe.fetch_req_ready$$_DFF_P_/D

.PHONY: lane-equivalence-final-fault lane-equivalence-final-planted lane-eco-equivalence-fault lane-eco-equivalence-planted
lane-equivalence-final-fault: $(LANE)/equivalence_final/passed
	$(call equivalence_fault,$(LANE)/equivalence_final,lane-equivalence-final-planted)

lane-equivalence-final-planted:
	$(call equivalence_planted,$(LANE)/equivalence_final,$(LANE_RTL),$(LANE)/stages,$(EQUIVALENCE_FAULT_PINS))

lane-eco-equivalence-fault: $(LANE_ECO)/equivalence/passed
	$(call equivalence_fault,$(LANE_ECO)/equivalence,lane-eco-equivalence-planted)

lane-eco-equivalence-planted:
	$(call equivalence_planted,$(LANE_ECO)/equivalence,$(LANE_RTL),$(LANE)/stages,$(EQUIVALENCE_FAULT_PINS))

# Prove release 1.2's partition, whose ECO adds only spare cells, equal to the
# RTL, as for the routed partition
.PHONY: lane-eco-equivalence
lane-eco-equivalence: $(LANE_ECO)/equivalence/passed

$(LANE_ECO)/equivalence/passed: $(LANE_ECO)/final.gds $(LANE)/synth.v
	@echo "Equivalence of the ECO'd chroma_lane"
	@mkdir -p $(LANE_ECO)/equivalence
	EQ_DB=$(LANE_ECO_RESULTS)/6_final.odb EQ_NETLIST=$(LANE_ECO)/equivalence/final_noscan.v EQ_REMOVE_PORTS="scan_out*" EQ_DROP_CELLS="scan_lockup_* scan_out_gate_* scan_out_buffer_*" \
	  $(PNR) flow/common/equivalence_netlist.tcl > $(LANE_ECO)/equivalence/netlist.log 2>&1
	$(call equivalence_check,$(LANE_ECO)/equivalence,chroma_lane,$(LANE_RTL),$(LANE_ECO)/equivalence/final_noscan.v,$(CELL_LIBS) $(MACRO_LIBS),clk_core,scan_en:0 scan_mode:0,scan_out,$(LANE)/stages,rst_core_n:0,32)
	touch $@

LANE_ECO_VIEW_LEF  := $(LANE_ECO)/chroma_lane.lef
LANE_ECO_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(LANE_ECO)/chroma_lane_$(corner).lib)

eco-views: $(LANE_ECO_VIEW_LEF) $(LANE_ECO_VIEW_LIBS)

# One session a corner, as for the frozen partition.  The abstract must equal
# release 1.1's, since the top's pins and the own checks rest on it.
$(LANE_ECO_VIEW_LEF) $(LANE_ECO_VIEW_LIBS) &: $(LANE_ECO)/final.gds $(LANE_VIEW_SDC) $(LANE_VIEW_LEF)
	@echo "Views of the ECO'd chroma_lane"
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in SS) libs="$(call corner_libs,SS)";; TT) libs="$(call corner_libs,TT)";; FF) libs="$(call corner_libs,FF)";; esac; \
	  VIEW_LIBS="$$libs $(MACRO_LIBS)" VIEW_DB=$(LANE_ECO_RESULTS)/6_final.odb VIEW_SDC=$(LANE_VIEW_SDC) VIEW_FROM=final \
	  VIEW_LIBRARY=chroma_lane_$$corner VIEW_LIB=$(LANE_ECO)/chroma_lane_$$corner.lib VIEW_LEF=$(LANE_ECO_VIEW_LEF) \
	    $(PNR) flow/common/write_views.tcl > $(LANE_ECO)/views_$$corner.log 2>&1 || { tail -20 $(LANE_ECO)/views_$$corner.log; exit 1; }; \
	done
	@cmp -s <(grep -v '^#' $(LANE_VIEW_LEF)) <(grep -v '^#' $(LANE_ECO_VIEW_LEF)) \
	  || { echo "FAIL: the ECO'd partition's abstract differs from release 1.1's"; exit 1; }

# The top: the change of function, then spare cells, then the stock report
# and stream steps with the ECO'd partition's views and layout
stage-eco: $(STAGE_ECO)/final.gds

$(STAGE_ECO)/function.hash: FORCE
	$(call content_hash,$@,$(STAGE_ECO)/cones.tcl flow/common/eco_function.tcl,$(ECO_SCAN_ANCHOR))

$(STAGE_ECO)/function.odb: $(STAGE_ECO)/function.hash $(STAGE)/final.gds | $(STAGE_ECO)/cones.tcl
	@echo "Change of function in chroma_stage"
	ECO_LIBS="$(CELL_LIBS) $(MACRO_LIBS) $(PROJECT_ROOT)/$(LANE)/chroma_lane_SS.lib" $(ECO_LAYERS) \
	ECO_DB=$(STAGE_RESULTS)/6_final.odb ECO_CONES=$(STAGE_ECO)/cones.tcl ECO_SCAN_ANCHOR='$(ECO_SCAN_ANCHOR)' \
	ECO_OUT=$@ ECO_REPORT=$(STAGE_ECO)/function.txt \
	  $(PNR) flow/common/eco_function.tcl > $(STAGE_ECO)/function.log 2>&1 || { tail -20 $(STAGE_ECO)/function.log; exit 1; }
	@grep -E "cells added|FAIL" $(STAGE_ECO)/function.txt

$(STAGE_ECO)/spares.hash: FORCE
	$(call content_hash,$@,$(SPARE_FILES),$(STAGE_SPARE_SETTINGS))

$(STAGE_ECO)/final.gds: $(STAGE_ECO)/spares.hash $(STAGE_ECO)/function.odb $(LANE_ECO_VIEW_LEF) $(LANE_ECO_VIEW_LIBS)
	@echo "Spare cells in chroma_stage"
	@mkdir -p $(STAGE_ECO_RESULTS)
	$(STAGE_SPARE_SETTINGS) SPARE_LEVEL=stage SPARE_DB=$(STAGE_ECO)/function.odb SPARE_OUT=$(STAGE_ECO_RESULTS)/6_1_fill.odb \
	SPARE_REPORT=$(STAGE_ECO)/spares.txt \
	  $(PNR) flow/common/eco_spares.tcl > $(STAGE_ECO)/spares.log 2>&1 || { tail -20 $(STAGE_ECO)/spares.log; exit 1; }
	@tail -3 $(STAGE_ECO)/spares.txt
	for sdc in 5_route 6_1_fill 6_final; do cp $(STAGE_RESULTS)/6_final.sdc $(STAGE_ECO_RESULTS)/$$sdc.sdc; done
	$(STAGE_ORFS) FLOW_VARIANT=eco LANE_VIEW_LEF=$(PROJECT_ROOT)/$(LANE_ECO_VIEW_LEF) \
	  LANE_VIEW_LIB=$(PROJECT_ROOT)/$(LANE_ECO)/chroma_lane_SS.lib LANE_VIEW_FAST_LIB=$(PROJECT_ROOT)/$(LANE_ECO)/chroma_lane_FF.lib \
	  LANE_GDS=$(PROJECT_ROOT)/$(LANE_ECO)/final.gds do-6_report do-gds
	cp $(STAGE_ECO_RESULTS)/6_final.def $(STAGE_ECO)/final.def
	cp $(STAGE_ECO_RESULTS)/6_final.v $(STAGE_ECO)/final.v
	cp $(STAGE_ECO_RESULTS)/6_final.gds $@

# ---------------------------------------------------------------------------
# Release 1.3: metal-only ECOs on the routed layouts of release 1.2.  The new
# logic is built from release 1.2's spare cells; no cell is added, removed,
# resized or moved, and only the new connections are routed.

METAL_PATCH := eco/metal.patch
METAL_SRC   := $(BUILD)/metal/src

.PHONY: metal-source lane-metal-synth stage-metal-synth

# Copy of the RTL, model and bench with release 1.2's patch and then release 1.3's
metal-source: $(METAL_SRC)/applied

$(METAL_SRC)/patch.hash: FORCE
	$(call content_hash,$@,$(ECO_PATCH) $(METAL_PATCH) $(shell git ls-files rtl model tb 2>/dev/null || find rtl model tb -type f),)

$(METAL_SRC)/applied: $(METAL_SRC)/patch.hash
	@echo "Patched copy of the RTL, model and bench in $(METAL_SRC)"
	@rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb
	cp -r rtl model tb $(METAL_SRC)/
	cd $(METAL_SRC) && patch -p1 --no-backup-if-mismatch --quiet < $(abspath $(ECO_PATCH))
	cd $(METAL_SRC) && patch -p1 --no-backup-if-mismatch --quiet < $(abspath $(METAL_PATCH))
	touch $@

LANE_METAL         := $(BUILD)/chroma_lane_metal
STAGE_METAL        := $(BUILD)/chroma_stage_metal
LANE_METAL_RESULTS  := $(LANE)/results/asap7/chroma_lane/metal
STAGE_METAL_RESULTS := $(STAGE)/results/asap7/chroma_stage/metal
METAL_LANE_RTL      = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(LANE_RTL))
METAL_STAGE_RTL     = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(STAGE_RTL))

# Synthesis of each patched level, with the settings of the frozen one
lane-metal-synth: $(LANE_METAL)/synth.v
stage-metal-synth: $(STAGE_METAL)/synth.v

$(LANE_METAL)/synth.hash: $(METAL_SRC)/applied FORCE
	$(call content_hash,$@,$(METAL_LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT),$(notdir $(CELL_LIBS) $(MACRO_LIBS)) $(DONT_USE) $(SYNTHESIZE) $(SYNTH_EFFORT))

$(LANE_METAL)/synth.v: $(LANE_METAL)/synth.hash
	@echo "Synthesis of the patched chroma_lane"
	@rm -rf $(LANE_METAL)/stages
	@SYNTH_TOP=chroma_lane SYNTH_OUT=$@ SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_RTL="$(METAL_LANE_RTL)" SYNTH_SDC=$(LANE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_STAGES=$(LANE_METAL)/stages \
	$(SYNTHESIZE) > $(LANE_METAL)/synth.log 2>&1 || { tail -20 $(LANE_METAL)/synth.log; exit 1; }
	@grep -E "^cells|^area|worst slack" $(LANE_METAL)/synth.log || true

$(STAGE_METAL)/synth.hash: $(METAL_SRC)/applied FORCE
	$(call content_hash,$@,$(METAL_STAGE_RTL) $(STAGE_SDC) $(SYNTH_SCRIPT),$(notdir $(CELL_LIBS) $(MACRO_LIBS)) $(DONT_USE) $(SYNTHESIZE) $(SYNTH_EFFORT))

$(STAGE_METAL)/synth.v: $(STAGE_METAL)/synth.hash
	@echo "Synthesis of the patched chroma_stage"
	@rm -rf $(STAGE_METAL)/stages
	@SYNTH_TOP=chroma_stage SYNTH_OUT=$@ SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES=chroma_lane \
	SYNTH_RTL="$(METAL_STAGE_RTL)" SYNTH_SDC=$(STAGE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_STAGES=$(STAGE_METAL)/stages \
	$(SYNTHESIZE) > $(STAGE_METAL)/synth.log 2>&1 || { tail -20 $(STAGE_METAL)/synth.log; exit 1; }
	@grep -E "^cells|^area|worst slack" $(STAGE_METAL)/synth.log || true

# The metal ECO of a level: rewire the spares by the plan in one session,
# route only the new connections in a scratch session that holds every other
# net as special wiring, splice that wiring into the patched DEF, and finish
# with the stock report and stream steps.  $(1) level, $(2) plan, $(3) start
# database, $(4) results, $(5) LEFs, $(6) signal layers, $(7) clock layers
METAL_FILES = flow/common/eco_metal.tcl flow/common/eco_metal_route.tcl flow/common/eco_metal_finish.tcl scripts/def_splice.py
define metal_eco
	@mkdir -p $(BUILD)/$(1)_metal $(4)
	@echo "Metal ECO of $(1)"
	METAL_DB=$(3) METAL_PLAN=$(2) METAL_REPORT=$(BUILD)/$(1)_metal/metal.txt METAL_ROUTES=$(BUILD)/$(1)_metal/routes.txt \
	METAL_OUT_DB=$(BUILD)/$(1)_metal/patched.odb METAL_OUT_DEF=$(BUILD)/$(1)_metal/patched.def \
	  $(PNR) flow/common/eco_metal.tcl > $(BUILD)/$(1)_metal/metal.log 2>&1 || { tail -20 $(BUILD)/$(1)_metal/metal.log; exit 1; }
	@grep "^metal:" $(BUILD)/$(1)_metal/metal.txt
	METAL_LEFS="$(5)" METAL_DEF=$(BUILD)/$(1)_metal/patched.def METAL_ROUTES=$(BUILD)/$(1)_metal/routes.txt \
	METAL_SIGNAL_LAYERS=$(6) METAL_CLOCK_LAYERS=$(7) METAL_LAYER_ADJUSTMENT=0.3 \
	METAL_DRC=$(BUILD)/$(1)_metal/route_drc.rpt METAL_OUT_DEF=$(BUILD)/$(1)_metal/scratch.def \
	  $(PNR) flow/common/eco_metal_route.tcl > $(BUILD)/$(1)_metal/route.log 2>&1 || { tail -20 $(BUILD)/$(1)_metal/route.log; exit 1; }
	@grep -E "^metal:|Number of violations|Total wire length" $(BUILD)/$(1)_metal/route.log | tail -8
	python3 scripts/def_splice.py --patched $(BUILD)/$(1)_metal/patched.def --scratch $(BUILD)/$(1)_metal/scratch.def \
	  --routes $(BUILD)/$(1)_metal/routes.txt --out $(BUILD)/$(1)_metal/spliced.def
	METAL_LEFS="$(5)" METAL_DEF=$(BUILD)/$(1)_metal/spliced.def METAL_ROUTES=$(BUILD)/$(1)_metal/routes.txt \
	METAL_OUT_DB=$(4)/6_1_fill.odb METAL_FINDINGS=$(BUILD)/$(1)_metal/findings.txt \
	  $(PNR) flow/common/eco_metal_finish.tcl > $(BUILD)/$(1)_metal/finish.log 2>&1 || { tail -20 $(BUILD)/$(1)_metal/finish.log; exit 1; }
	@grep "^metal:" $(BUILD)/$(1)_metal/finish.log
	@test ! -s $(BUILD)/$(1)_metal/findings.txt || { echo "FAIL: routing findings on the touched nets"; cat $(BUILD)/$(1)_metal/findings.txt; exit 1; }
endef

# New wiring stays on M2 to M4 in both levels, so that the change costs the masks of M1 to M4 and V1 to V3
# only (doc/plan.rst, section Metal ECO)
METAL_LAYERS := M2-M4

LANE_METAL_PLAN  := eco/chroma_lane_metal.txt
STAGE_METAL_PLAN := eco/chroma_stage_metal.txt

.PHONY: lane-metal stage-metal metal-views

lane-metal: $(LANE_METAL)/final.gds

$(LANE_METAL)/metal.hash: FORCE
	$(call content_hash,$@,$(LANE_METAL_PLAN) $(METAL_FILES),$(METAL_LAYERS))

$(LANE_METAL)/final.gds: $(LANE_METAL)/metal.hash $(LANE_ECO)/final.gds
	$(call metal_eco,chroma_lane,$(LANE_METAL_PLAN),$(LANE_ECO_RESULTS)/6_final.odb,$(LANE_METAL_RESULTS),$(LANE_LEFS),$(METAL_LAYERS),$(METAL_LAYERS))
	for sdc in 5_route 6_1_fill 6_final; do cp $(LANE_RESULTS)/6_final.sdc $(LANE_METAL_RESULTS)/$$sdc.sdc; done
	$(LANE_ORFS) FLOW_VARIANT=metal do-6_report do-gds
	cp $(LANE_METAL_RESULTS)/6_final.def $(LANE_METAL)/final.def
	cp $(LANE_METAL_RESULTS)/6_final.v $(LANE_METAL)/final.v
	cp $(LANE_METAL_RESULTS)/6_final.gds $@

# Prove the metal ECO'd partition equal to its doubly patched RTL, as for the
# routed partition.  The sign-off command cannot pair the flag with its spare
# flop by name, so this proof stands for it (the [[retimed]] entry).  The copy
# of the netlist that the proof reads gives the spare flop its register's name,
# since a search for an unnamed register pair ran past half an hour.
.PHONY: lane-metal-equivalence lane-metal-equivalence-fault
lane-metal-equivalence: $(LANE_METAL)/equivalence/passed

$(LANE_METAL)/equivalence/passed: $(LANE_METAL)/final.gds $(LANE_METAL)/synth.v
	@echo "Equivalence of the metal ECO'd chroma_lane"
	@mkdir -p $(LANE_METAL)/equivalence
	EQ_DB=$(LANE_METAL_RESULTS)/6_final.odb EQ_NETLIST=$(LANE_METAL)/equivalence/layout_noscan.v EQ_REMOVE_PORTS="scan_out*" EQ_DROP_CELLS="scan_lockup_* scan_out_gate_* scan_out_buffer_*" \
	  $(PNR) flow/common/equivalence_netlist.tcl > $(LANE_METAL)/equivalence/netlist.log 2>&1
	sed 's/\bspare_c05_02_dffhqn_0 /\\u_fetch_pipe.dm_valid$$_DFFE_PP_ /' $(LANE_METAL)/equivalence/layout_noscan.v > $(LANE_METAL)/equivalence/final_noscan.v
	test $$(grep -c 'u_fetch_pipe.dm_valid' $(LANE_METAL)/equivalence/final_noscan.v) -eq 1
	$(call equivalence_check,$(LANE_METAL)/equivalence,chroma_lane,$(METAL_LANE_RTL),$(LANE_METAL)/equivalence/final_noscan.v,$(CELL_LIBS) $(MACRO_LIBS),clk_core,scan_en:0 scan_mode:0,scan_out,$(LANE_METAL)/stages,rst_core_n:0,32)
	touch $@

# The same proof on a copy with the planted fault must find a difference
.PHONY: lane-metal-equivalence-planted
lane-metal-equivalence-fault: $(LANE_METAL)/equivalence/passed
	$(call equivalence_fault,$(LANE_METAL)/equivalence,lane-metal-equivalence-planted)

lane-metal-equivalence-planted:
	$(call equivalence_planted,$(LANE_METAL)/equivalence,$(METAL_LANE_RTL),$(LANE_METAL)/stages,$(EQUIVALENCE_FAULT_PINS))

LANE_METAL_VIEW_LEF  := $(LANE_METAL)/chroma_lane.lef
LANE_METAL_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(LANE_METAL)/chroma_lane_$(corner).lib)

metal-views: $(LANE_METAL_VIEW_LEF) $(LANE_METAL_VIEW_LIBS)

# One session a corner, as for release 1.2's partition.  The abstract must hold release 1.1's pins and
# obstructions; the database read back from DEF lists the supply pins first.
$(LANE_METAL_VIEW_LEF) $(LANE_METAL_VIEW_LIBS) &: $(LANE_METAL)/final.gds $(LANE_VIEW_SDC) $(LANE_VIEW_LEF) scripts/same_abstract.py
	@echo "Views of the metal ECO'd chroma_lane"
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in SS) libs="$(call corner_libs,SS)";; TT) libs="$(call corner_libs,TT)";; FF) libs="$(call corner_libs,FF)";; esac; \
	  VIEW_LIBS="$$libs $(MACRO_LIBS)" VIEW_DB=$(LANE_METAL_RESULTS)/6_final.odb VIEW_SDC=$(LANE_VIEW_SDC) VIEW_FROM=final \
	  VIEW_LIBRARY=chroma_lane_$$corner VIEW_LIB=$(LANE_METAL)/chroma_lane_$$corner.lib VIEW_LEF=$(LANE_METAL_VIEW_LEF) \
	    $(PNR) flow/common/write_views.tcl > $(LANE_METAL)/views_$$corner.log 2>&1 || { tail -20 $(LANE_METAL)/views_$$corner.log; exit 1; }; \
	done
	python3 scripts/same_abstract.py $(LANE_VIEW_LEF) $(LANE_METAL_VIEW_LEF)

stage-metal: $(STAGE_METAL)/final.gds

$(STAGE_METAL)/metal.hash: FORCE
	$(call content_hash,$@,$(STAGE_METAL_PLAN) $(METAL_FILES),$(METAL_LAYERS))

$(STAGE_METAL)/final.gds: $(STAGE_METAL)/metal.hash $(STAGE_ECO)/final.gds $(LANE_METAL_VIEW_LEF) $(LANE_METAL_VIEW_LIBS)
	$(call metal_eco,chroma_stage,$(STAGE_METAL_PLAN),$(STAGE_ECO_RESULTS)/6_final.odb,$(STAGE_METAL_RESULTS),$(STAGE_LEFS),$(METAL_LAYERS),$(METAL_LAYERS))
	for sdc in 5_route 6_1_fill 6_final; do cp $(STAGE_RESULTS)/6_final.sdc $(STAGE_METAL_RESULTS)/$$sdc.sdc; done
	$(STAGE_ORFS) FLOW_VARIANT=metal LANE_VIEW_LEF=$(PROJECT_ROOT)/$(LANE_METAL_VIEW_LEF) \
	  LANE_VIEW_LIB=$(PROJECT_ROOT)/$(LANE_METAL)/chroma_lane_SS.lib LANE_VIEW_FAST_LIB=$(PROJECT_ROOT)/$(LANE_METAL)/chroma_lane_FF.lib \
	  LANE_GDS=$(PROJECT_ROOT)/$(LANE_METAL)/final.gds do-6_report do-gds
	cp $(STAGE_METAL_RESULTS)/6_final.def $(STAGE_METAL)/final.def
	cp $(STAGE_METAL_RESULTS)/6_final.v $(STAGE_METAL)/final.v
	cp $(STAGE_METAL_RESULTS)/6_final.gds $@

# ---------------------------------------------------------------------------
# Release 1.3, second step: the scan-enable hold ECO.  Timed in shift,
# scan_en reaches the SE pins near its port inside their hold window at both
# levels, so a chain of buffers between each level's port and the port's old
# loads delays it until every scan_en endpoint has 8 ps of hold slack at FF.
# Only the new buffers are placed, and only the port net and the chain are
# routed again.

LANE_SCAN           := $(BUILD)/chroma_lane_scan
STAGE_SCAN          := $(BUILD)/chroma_stage_scan
LANE_SCAN_RESULTS   := $(LANE)/results/asap7/chroma_lane/scan
STAGE_SCAN_RESULTS  := $(STAGE)/results/asap7/chroma_stage/scan
SCAN_ECO_FILES      := flow/common/eco_scan_enable.tcl
SCAN_ECO_MARGIN     := 8
SCAN_ECO_BUFFER     := BUFx2_ASAP7_75t_L
SCAN_ECO_CELLS      := 6

# $(1) level, $(2) start database, $(3) results, $(4) libraries at FF, $(5) signal layers, $(6) clock layers
define scan_eco
	@mkdir -p $(BUILD)/$(1)_scan $(3)
	@echo "Scan-enable ECO of $(1)"
	ECO_LIBS="$(4)" ECO_DB=$(2) ECO_SDC=constraints/$(1)_shift.sdc ECO_OUT=$(3)/6_1_fill.odb \
	ECO_REPORT=$(BUILD)/$(1)_scan/eco.txt ECO_MARGIN=$(SCAN_ECO_MARGIN) ECO_BUFFER=$(SCAN_ECO_BUFFER) \
	ECO_MAX_CELLS=$(SCAN_ECO_CELLS) ECO_SIGNAL_LAYERS=$(5) ECO_CLOCK_LAYERS=$(6) ECO_LAYER_ADJUSTMENT=0.3 \
	  $(PNR) flow/common/eco_scan_enable.tcl > $(BUILD)/$(1)_scan/eco.log 2>&1 || { tail -20 $(BUILD)/$(1)_scan/eco.log; exit 1; }
	@grep "^eco:" $(BUILD)/$(1)_scan/eco.txt
endef

.PHONY: lane-scan-eco stage-scan-eco scan-eco-views lane-scan-equivalence lane-scan-equivalence-fault lane-scan-equivalence-planted

lane-scan-eco: $(LANE_SCAN)/final.gds

$(LANE_SCAN)/eco.hash: FORCE
	$(call content_hash,$@,$(SCAN_ECO_FILES) constraints/chroma_lane_shift.sdc,$(SCAN_ECO_MARGIN) $(SCAN_ECO_BUFFER) $(SCAN_ECO_CELLS))

$(LANE_SCAN)/final.gds: $(LANE_SCAN)/eco.hash $(LANE_METAL)/final.gds
	$(call scan_eco,chroma_lane,$(LANE_METAL_RESULTS)/6_final.odb,$(LANE_SCAN_RESULTS),$(call corner_libs,FF) $(MACRO_LIBS),M2-M6,M4-M6)
	for sdc in 5_route 6_1_fill 6_final; do cp $(LANE_RESULTS)/6_final.sdc $(LANE_SCAN_RESULTS)/$$sdc.sdc; done
	$(LANE_ORFS) FLOW_VARIANT=scan do-6_report do-gds
	cp $(LANE_SCAN_RESULTS)/6_final.def $(LANE_SCAN)/final.def
	cp $(LANE_SCAN_RESULTS)/6_final.v $(LANE_SCAN)/final.v
	cp $(LANE_SCAN_RESULTS)/6_final.gds $@

# The same proof as for the metal layout, on the scan-enable ECO'd one
lane-scan-equivalence: $(LANE_SCAN)/equivalence/passed

$(LANE_SCAN)/equivalence/passed: $(LANE_SCAN)/final.gds $(LANE_METAL)/synth.v
	@echo "Equivalence of the scan-enable ECO'd chroma_lane"
	@mkdir -p $(LANE_SCAN)/equivalence
	EQ_DB=$(LANE_SCAN_RESULTS)/6_final.odb EQ_NETLIST=$(LANE_SCAN)/equivalence/layout_noscan.v EQ_REMOVE_PORTS="scan_out*" EQ_DROP_CELLS="scan_lockup_* scan_out_gate_* scan_out_buffer_*" \
	  $(PNR) flow/common/equivalence_netlist.tcl > $(LANE_SCAN)/equivalence/netlist.log 2>&1
	sed 's/\bspare_c05_02_dffhqn_0 /\\u_fetch_pipe.dm_valid$$_DFFE_PP_ /' $(LANE_SCAN)/equivalence/layout_noscan.v > $(LANE_SCAN)/equivalence/final_noscan.v
	test $$(grep -c 'u_fetch_pipe.dm_valid' $(LANE_SCAN)/equivalence/final_noscan.v) -eq 1
	$(call equivalence_check,$(LANE_SCAN)/equivalence,chroma_lane,$(METAL_LANE_RTL),$(LANE_SCAN)/equivalence/final_noscan.v,$(CELL_LIBS) $(MACRO_LIBS),clk_core,scan_en:0 scan_mode:0,scan_out,$(LANE_METAL)/stages,rst_core_n:0,32)
	touch $@

lane-scan-equivalence-fault: $(LANE_SCAN)/equivalence/passed
	$(call equivalence_fault,$(LANE_SCAN)/equivalence,lane-scan-equivalence-planted)

lane-scan-equivalence-planted:
	$(call equivalence_planted,$(LANE_SCAN)/equivalence,$(METAL_LANE_RTL),$(LANE_METAL)/stages,$(EQUIVALENCE_FAULT_PINS))

LANE_SCAN_VIEW_LEF  := $(LANE_SCAN)/chroma_lane.lef
LANE_SCAN_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(LANE_SCAN)/chroma_lane_$(corner).lib)

scan-eco-views: $(LANE_SCAN_VIEW_LEF) $(LANE_SCAN_VIEW_LIBS)

# One session a corner; the abstract must hold release 1.1's pins and obstructions
$(LANE_SCAN_VIEW_LEF) $(LANE_SCAN_VIEW_LIBS) &: $(LANE_SCAN)/final.gds $(LANE_VIEW_SDC) $(LANE_VIEW_LEF) scripts/same_abstract.py
	@echo "Views of the scan-enable ECO'd chroma_lane"
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in SS) libs="$(call corner_libs,SS)";; TT) libs="$(call corner_libs,TT)";; FF) libs="$(call corner_libs,FF)";; esac; \
	  VIEW_LIBS="$$libs $(MACRO_LIBS)" VIEW_DB=$(LANE_SCAN_RESULTS)/6_final.odb VIEW_SDC=$(LANE_VIEW_SDC) VIEW_FROM=final \
	  VIEW_LIBRARY=chroma_lane_$$corner VIEW_LIB=$(LANE_SCAN)/chroma_lane_$$corner.lib VIEW_LEF=$(LANE_SCAN_VIEW_LEF) \
	    $(PNR) flow/common/write_views.tcl > $(LANE_SCAN)/views_$$corner.log 2>&1 || { tail -20 $(LANE_SCAN)/views_$$corner.log; exit 1; }; \
	done
	python3 scripts/same_abstract.py $(LANE_VIEW_LEF) $(LANE_SCAN_VIEW_LEF)

stage-scan-eco: $(STAGE_SCAN)/final.gds

$(STAGE_SCAN)/eco.hash: FORCE
	$(call content_hash,$@,$(SCAN_ECO_FILES) constraints/chroma_stage_shift.sdc,$(SCAN_ECO_MARGIN) $(SCAN_ECO_BUFFER) $(SCAN_ECO_CELLS))

$(STAGE_SCAN)/final.gds: $(STAGE_SCAN)/eco.hash $(STAGE_METAL)/final.gds $(LANE_SCAN_VIEW_LEF) $(LANE_SCAN_VIEW_LIBS)
	$(call scan_eco,chroma_stage,$(STAGE_METAL_RESULTS)/6_final.odb,$(STAGE_SCAN_RESULTS),$(call corner_libs,FF) $(MACRO_LIBS) $(PROJECT_ROOT)/$(LANE_SCAN)/chroma_lane_FF.lib,M2-M7,M4-M7)
	for sdc in 5_route 6_1_fill 6_final; do cp $(STAGE_RESULTS)/6_final.sdc $(STAGE_SCAN_RESULTS)/$$sdc.sdc; done
	$(STAGE_ORFS) FLOW_VARIANT=scan LANE_VIEW_LEF=$(PROJECT_ROOT)/$(LANE_SCAN_VIEW_LEF) \
	  LANE_VIEW_LIB=$(PROJECT_ROOT)/$(LANE_SCAN)/chroma_lane_SS.lib LANE_VIEW_FAST_LIB=$(PROJECT_ROOT)/$(LANE_SCAN)/chroma_lane_FF.lib \
	  LANE_GDS=$(PROJECT_ROOT)/$(LANE_SCAN)/final.gds do-6_report do-gds
	cp $(STAGE_SCAN_RESULTS)/6_final.def $(STAGE_SCAN)/final.def
	cp $(STAGE_SCAN_RESULTS)/6_final.v $(STAGE_SCAN)/final.v
	cp $(STAGE_SCAN_RESULTS)/6_final.gds $@

# ---------------------------------------------------------------------------
# Full sign-off: both levels rebuilt to GDS, the sign-off command on each,
# one at a time for memory, then the project's own checks of the targets
# that it does not measure.  Flat timing and the clock report read the
# netlists and the parasitics of each corner (maximum RC at SS, minimum at
# FF) that the sign-off command extracted.  The IR sum takes the top's drop from the own
# solver, which draws each partition's current over its supply pins as the
# partition's own sign-off run feeds them.
# Every step runs; the table at the end names the ones that failed, and the
# target fails if any did.

SIGNOFF_THREADS ?= 4
SIGNOFF_OUT     := $(BUILD)/signoff

# The command compares its main figures with runs/signoff.csv; RECORD=1
# writes them there instead, after a change that moves them.
RECORD          ?=
SIGNOFF_RECORD   = $(if $(filter 1,$(RECORD)),--record)

# $(1) partition configuration, $(2) top configuration
signoff_inputs = FLAT_LANE_SPEF_SS=$(SIGNOFF_OUT)/$(1)/parasitics/SS.spef \
                 FLAT_LANE_SPEF_FF=$(SIGNOFF_OUT)/$(1)/parasitics/FF.spef \
                 FLAT_STAGE_SPEF_SS=$(SIGNOFF_OUT)/$(2)/parasitics/SS.spef \
                 FLAT_STAGE_SPEF_FF=$(SIGNOFF_OUT)/$(2)/parasitics/FF.spef \
                 FLAT_LANE_NETLIST=$(SIGNOFF_OUT)/$(1)/layout/final.v \
                 FLAT_STAGE_NETLIST=$(SIGNOFF_OUT)/$(2)/layout/final.v \
                 LANE_IR_REPORT=$(SIGNOFF_OUT)/$(1)/report.json STAGE_IR_REPORT=$(TOPIR)/$(IR_SPREAD_MODE).json
SIGNOFF_SPEFS    = $(call signoff_inputs,chroma_lane,chroma_stage)
SIGNOFF_CHECKS   = check-layout-lane check-layout-stage check-vt-final stage-ir-spread check-ir-sum \
                   lane-scan-shift stage-scan-shift four-state stage-four-state flat-timing clock-report

# The own checks on the ECO'd layouts of release 1.2.  The partition's
# abstract keeps release 1.1's, which the ECO'd one equals, because giving
# LANE_VIEW_LEF another file here would hand it the recipe of release 1.1's.
ECO_SIGNOFF_INPUTS = $(call signoff_inputs,chroma_lane_eco,chroma_stage_eco) \
                     SIGNOFF_LANE=chroma_lane_eco SIGNOFF_STAGE=chroma_stage_eco \
                     LANE_FINAL=$(LANE_ECO)/final.def STAGE_FINAL=$(STAGE_ECO)/final.def \
                     LANE_FINAL_NETLIST=$(LANE_ECO)/final.v STAGE_FINAL_NETLIST=$(STAGE_ECO)/final.v \
                     LANE_SIM_NETLIST=$(LANE_ECO)/final.v STAGE_SIM_NETLIST=$(STAGE_ECO)/final.v

# The own checks on the metal layouts of release 1.3; the scan checks and maps
# follow the scan legs that the plans list
METAL_SIGNOFF_INPUTS = $(call signoff_inputs,chroma_lane_metal,chroma_stage_metal) \
                       SIGNOFF_LANE=chroma_lane_metal SIGNOFF_STAGE=chroma_stage_metal \
                       LANE_FINAL=$(LANE_METAL)/final.def STAGE_FINAL=$(STAGE_METAL)/final.def \
                       LANE_FINAL_NETLIST=$(LANE_METAL)/final.v STAGE_FINAL_NETLIST=$(STAGE_METAL)/final.v \
                       LANE_SIM_NETLIST=$(LANE_METAL)/final.v STAGE_SIM_NETLIST=$(STAGE_METAL)/final.v \
                       LANE_SIM_PLAN=$(LANE_METAL_PLAN) STAGE_SIM_PLAN=$(STAGE_METAL_PLAN)

# The own checks on the scan-enable ECO'd layouts, whose scan chains are the
# metal layouts'
SCAN_SIGNOFF_INPUTS = $(call signoff_inputs,chroma_lane_scan,chroma_stage_scan) \
                      SIGNOFF_LANE=chroma_lane_scan SIGNOFF_STAGE=chroma_stage_scan \
                      LANE_FINAL=$(LANE_SCAN)/final.def STAGE_FINAL=$(STAGE_SCAN)/final.def \
                      LANE_FINAL_NETLIST=$(LANE_SCAN)/final.v STAGE_FINAL_NETLIST=$(STAGE_SCAN)/final.v \
                      LANE_SIM_NETLIST=$(LANE_SCAN)/final.v STAGE_SIM_NETLIST=$(STAGE_SCAN)/final.v \
                      LANE_SIM_PLAN=$(LANE_METAL_PLAN) STAGE_SIM_PLAN=$(STAGE_METAL_PLAN)

# The command on each level, one at a time for memory and because the top
# reads the partition's report, then the own checks.  Every step runs; the
# summary names the ones that failed, and the target fails if any did.
# $(1) partition configuration, $(2) top configuration, $(3) own checks' inputs
define signoff_levels
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/summary.txt
	@for level in $(1) $(2); do \
	  echo "Sign-off of $$level"; \
	  signoff run signoff/$$level.toml -D build=$(BUILD) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$$level $(SIGNOFF_RECORD) \
	    > $(SIGNOFF_OUT)/$$level.log 2>&1; status=$$?; \
	  verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_OUT)/$$level.log | tail -1); \
	  echo "$$level: $${verdict:-no verdict} (exit $$status)" | tee -a $(SIGNOFF_OUT)/summary.txt; \
	done
	@for check in $(SIGNOFF_CHECKS); do \
	  echo "Check $$check"; \
	  if $(MAKE) --no-print-directory $$check $(3) > $(SIGNOFF_OUT)/$$check.log 2>&1; \
	  then result=pass; else result=FAIL; fi; \
	  echo "$$check: $$result" | tee -a $(SIGNOFF_OUT)/summary.txt; \
	done
	@echo "Summary in $(SIGNOFF_OUT)/summary.txt"
	@! grep -q -v -e ': pass$$' -e ': SIGNOFF PASS' $(SIGNOFF_OUT)/summary.txt
endef

.PHONY: signoff signoff-metal signoff-1.2 signoff-1.1 release-hashes

# Release 1.3: both bases rebuilt, both ECOs of release 1.2, both metal ECOs,
# both scan-enable ECOs, and the scan-enable ECO configurations
signoff: SIGNOFF_CHECKS += lane-scan-equivalence lane-scan-equivalence-fault
signoff: $(LANE_SCAN)/final.gds $(LANE_SCAN_VIEW_LEF) $(LANE_SCAN_VIEW_LIBS) $(STAGE_SCAN)/final.gds \
         $(LANE_METAL)/synth.v $(STAGE_METAL)/synth.v release-hashes
	$(call signoff_levels,chroma_lane_scan,chroma_stage_scan,$(SCAN_SIGNOFF_INPUTS))

# Content hashes of the rebuilt layouts that the ECOs start from
release-hashes: $(LANE_METAL)/final.def $(STAGE_METAL)/final.def
	@mkdir -p $(SIGNOFF_OUT)
	@sha256sum $(LANE)/final.def $(STAGE)/final.def $(LANE_ECO)/final.def $(STAGE_ECO)/final.def \
	  $(LANE_METAL)/final.def $(STAGE_METAL)/final.def | tee $(SIGNOFF_OUT)/start_hashes.txt

# The metal ECO's layouts, the base of the scan-enable ECO
signoff-metal: SIGNOFF_CHECKS += lane-metal-equivalence lane-metal-equivalence-fault
signoff-metal: $(LANE_METAL)/final.gds $(LANE_METAL_VIEW_LEF) $(LANE_METAL_VIEW_LIBS) $(STAGE_METAL)/final.gds \
               $(LANE_METAL)/synth.v $(STAGE_METAL)/synth.v
	$(call signoff_levels,chroma_lane_metal,chroma_stage_metal,$(METAL_SIGNOFF_INPUTS))

# Release 1.2, the metal ECOs' base
signoff-1.2: SIGNOFF_CHECKS += lane-eco-equivalence lane-eco-equivalence-fault
signoff-1.2: $(LANE_ECO)/final.gds $(LANE_ECO_VIEW_LEF) $(LANE_ECO_VIEW_LIBS) $(STAGE_ECO)/final.gds
	$(call signoff_levels,chroma_lane_eco,chroma_stage_eco,$(ECO_SIGNOFF_INPUTS))

# Release 1.1, the ECOs' base
signoff-1.1: SIGNOFF_CHECKS += lane-equivalence-final lane-equivalence-final-fault
signoff-1.1: $(LANE)/final.gds $(LANE_VIEW_LEF) $(LANE_VIEW_LIBS) $(STAGE)/final.gds
	$(call signoff_levels,chroma_lane,chroma_stage,$(SIGNOFF_SPEFS))

print-%:
	@echo '$($*)'

# Small layout pictures for the run records, drawn from the routed DEFs
.PHONY: pictures
pictures: $(LANE)/final.def $(STAGE)/final.def
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1200 PICTURE_LEFS="$(LANE_LEFS)" PICTURE_DEF=$(LANE)/final.def PICTURE_PNG=runs/chroma_lane_routed.png \
	  openroad -exit -no_init -threads $(THREADS) flow/common/picture.tcl > $(LANE)/picture_small.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=500 PICTURE_LEFS="$(STAGE_LEFS)" PICTURE_DEF=$(STAGE)/final.def PICTURE_PNG=runs/chroma_stage_routed.png \
	  openroad -exit -no_init -threads $(THREADS) flow/common/picture.tcl > $(STAGE)/picture_small.log 2>&1

# Pictures of the ECOs: the spare cells of each level, and the top's north
# strip with the change of function's new cells
NORTH_STRIP_AREA := 0 752 249.264 779.76

.PHONY: eco-pictures
eco-pictures: $(LANE_ECO)/final.def $(STAGE_ECO)/final.def
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1200 PICTURE_LEFS="$(LANE_LEFS)" PICTURE_DEF=$(LANE_ECO)/final.def \
	PICTURE_MARKS="spare_* red" PICTURE_PNG=runs/chroma_lane_spares.png \
	  openroad -gui -exit -no_init -threads $(THREADS) flow/common/picture_marked.tcl > $(LANE_ECO)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=600 PICTURE_LEFS="$(STAGE_LEFS)" PICTURE_DEF=$(STAGE_ECO)/final.def \
	PICTURE_MARKS="spare_* red" PICTURE_PNG=runs/chroma_stage_spares.png \
	  openroad -gui -exit -no_init -threads $(THREADS) flow/common/picture_marked.tcl > $(STAGE_ECO)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=2000 PICTURE_LEFS="$(STAGE_LEFS)" PICTURE_DEF=$(STAGE_ECO)/final.def \
	PICTURE_MARKS="eco_fn_* yellow u_mbist_ctrl.fail_* cyan spare_* red" PICTURE_MARK_SIZE=6 \
	PICTURE_AREA="$(NORTH_STRIP_AREA)" PICTURE_PNG=runs/chroma_stage_north_eco.png \
	  openroad -gui -exit -no_init -threads $(THREADS) flow/common/picture_marked.tcl > $(STAGE_ECO)/picture_north.log 2>&1

# Pictures of the metal ECOs: the used spares in red, the nets routed whole in
# the first highlight colour and the nets that gained a branch, whole, in the
# second
LANE_METAL_AREA  := 95 45 170 75
STAGE_METAL_AREA := 70 762 128 781
metal_spares     = $(foreach spare,$(shell awk '$$1 == "spare" {name = ($$3 == "-" ? $$2 : $$3); sub(/[$$].*/, "*", name); print name}' $(1)),$(spare) red)
metal_nets       = $(shell awk '$$1 $(2) "branch" {print $$2}' $(1))

.PHONY: metal-pictures
metal-pictures: $(LANE_METAL)/final.def $(STAGE_METAL)/final.def
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1400 PICTURE_LEFS="$(LANE_LEFS)" PICTURE_DEF=$(LANE_METAL)/final.def \
	PICTURE_MARKS="$(call metal_spares,$(LANE_METAL_PLAN))" PICTURE_MARK_SIZE=8 PICTURE_NETS=0 \
	PICTURE_HIGHLIGHT="$(call metal_nets,$(LANE_METAL)/routes.txt,!=)" PICTURE_HIGHLIGHT_SECOND="$(call metal_nets,$(LANE_METAL)/routes.txt,==)" \
	PICTURE_AREA="$(LANE_METAL_AREA)" PICTURE_PNG=runs/chroma_lane_metal.png \
	  openroad -gui -exit -no_init -threads $(THREADS) flow/common/picture_marked.tcl > $(LANE_METAL)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1400 PICTURE_LEFS="$(STAGE_LEFS)" PICTURE_DEF=$(STAGE_METAL)/final.def \
	PICTURE_MARKS="$(call metal_spares,$(STAGE_METAL_PLAN))" PICTURE_MARK_SIZE=8 PICTURE_NETS=0 \
	PICTURE_HIGHLIGHT="$(call metal_nets,$(STAGE_METAL)/routes.txt,!=)" PICTURE_HIGHLIGHT_SECOND="$(call metal_nets,$(STAGE_METAL)/routes.txt,==)" \
	PICTURE_AREA="$(STAGE_METAL_AREA)" PICTURE_PNG=runs/chroma_stage_metal.png \
	  openroad -gui -exit -no_init -threads $(THREADS) flow/common/picture_marked.tcl > $(STAGE_METAL)/picture.log 2>&1

# Pictures of the scan-enable ECO: its buffers in red, the port net and the
# chain's nets highlighted, around each level's chain
LANE_SCAN_AREA  := 60 40 100 120
STAGE_SCAN_AREA := 90 755 130 780
scan_nets        = scan_en $(shell sed -n 's/^ *- \(scan_en_delay_net_[0-9]*\) .*/\1/p' $(1))

.PHONY: scan-pictures
scan-pictures: $(LANE_SCAN)/final.def $(STAGE_SCAN)/final.def
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=500 PICTURE_LEFS="$(LANE_LEFS)" PICTURE_DEF=$(LANE_SCAN)/final.def \
	PICTURE_MARKS="scan_en_delay_* red" PICTURE_MARK_SIZE=8 PICTURE_NETS=0 PICTURE_HIGHLIGHT="$(call scan_nets,$(LANE_SCAN)/final.def)" \
	PICTURE_AREA="$(LANE_SCAN_AREA)" PICTURE_PNG=runs/chroma_lane_scan.png \
	  openroad -gui -exit -no_init -threads $(THREADS) flow/common/picture_marked.tcl > $(LANE_SCAN)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1000 PICTURE_LEFS="$(STAGE_LEFS)" PICTURE_DEF=$(STAGE_SCAN)/final.def \
	PICTURE_MARKS="scan_en_delay_* red" PICTURE_MARK_SIZE=8 PICTURE_NETS=0 PICTURE_HIGHLIGHT="$(call scan_nets,$(STAGE_SCAN)/final.def)" \
	PICTURE_AREA="$(STAGE_SCAN_AREA)" PICTURE_PNG=runs/chroma_stage_scan.png \
	  openroad -gui -exit -no_init -threads $(THREADS) flow/common/picture_marked.tcl > $(STAGE_SCAN)/picture.log 2>&1

include flow/handoff.mk
include scripts/maps.mk
