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

.PHONY: lane-synth lane-floorplan lane-place lane-equivalence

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

# Prove the placed netlist equal to the RTL, scan held off and the stitched
# scan outputs taken off both sides.
lane-equivalence: $(LANE)/equivalence/passed

$(LANE)/equivalence/passed: $(LANE)/placed.def $(LANE)/synth.v
	@echo "Equivalence of chroma_lane"
	@mkdir -p $(LANE)/equivalence
	EQ_DB=$(LANE_RESULTS)/3_place.odb EQ_NETLIST=$(LANE)/equivalence/placed_noscan.v EQ_REMOVE_PORTS="scan_out*" EQ_DROP_CELLS="scan_lockup_*" \
	  $(PNR) flow/common/equivalence_netlist.tcl > $(LANE)/equivalence/netlist.log 2>&1
	$(call equivalence_check,$(LANE)/equivalence,chroma_lane,$(LANE_RTL),$(LANE)/equivalence/placed_noscan.v,$(CELL_LIBS) $(MACRO_LIBS),clk_core,scan_en:0 scan_mode:0,scan_out,$(LANE)/stages,rst_core_n:0,32)
	touch $@

# Views of the placed partition for the top: abstract, and timing at each
# corner in a session of its own, so that no corner's delays reach another's
# view.  The constraints lose their driver line, which would otherwise enter
# every arc through the clock port.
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
LANE_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(LANE)/chroma_lane_$(corner).lib)

.PHONY: lane-views
lane-views: $(LANE_VIEW_LEF) $(LANE_VIEW_LIBS)

$(LANE_VIEW_SDC): $(LANE_SDC)
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

$(LANE_VIEW_LEF) $(LANE_VIEW_LIBS) &: $(LANE)/placed.def $(LANE_VIEW_SDC)
	@echo "Views of chroma_lane"
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in SS) libs="$(call corner_libs,SS)";; TT) libs="$(call corner_libs,TT)";; FF) libs="$(call corner_libs,FF)";; esac; \
	  VIEW_LIBS="$$libs $(MACRO_LIBS)" VIEW_DB=$(LANE_RESULTS)/3_place.odb VIEW_SDC=$(LANE_VIEW_SDC) \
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
               LANE_VIEW_LIB=$(PROJECT_ROOT)/$(LANE_VIEW_LIB)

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
	$(call content_hash,$@,$(STAGE)/synth.v $(STAGE_SDC) $(LANE_VIEW_LEF) $(LANE_VIEW_LIB) $(STAGE_FLOORPLAN_FILES),$(PNR_EXE) $(KIT_DONT_USE))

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

print-%:
	@echo '$($*)'

# Small layout pictures for the run records, drawn from the placed DEFs
.PHONY: pictures
pictures: $(LANE)/placed.def
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1200 PICTURE_LEFS="$(LANE_LEFS)" PICTURE_DEF=$(LANE)/placed.def PICTURE_PNG=runs/chroma_lane_placed.png \
	  openroad -exit -no_init -threads $(THREADS) flow/common/picture.tcl > $(LANE)/picture_small.log 2>&1
