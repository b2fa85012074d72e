# Tool bindings

# Synthesis
SYNTH_EXE    := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= 2
SYNTHESIZE    = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Place and route, also as the flow's OpenROAD
PNR_EXE := $(shell command -v laypnr)
PNR      = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# Equivalence
EQUIV_EXE := eqcheck
EQUIV_REF  = $(SYNTH_EXE) ref

# Prove a layout netlist equal to its RTL.  The checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder with the
# inputs one folder below.  Only exit 0 is a proof.  An x that the reference
# names (an undriven net, a read past the end of an array) may take any value,
# as gatesyn ref asks; the recipe lists those findings.
# $(1) folder, $(2) top, $(3) RTL, $(4) netlist, $(5) libraries, $(6) clocks,
# $(7) held inputs as name:value, $(8) outputs the netlist lacks, $(9) stages folder,
# $(10) reset as name:value, $(11) reset cycles
define equivalence_check
	rm -rf $(1)/in && mkdir -p $(1)/in
	$(EQUIV_REF) --top $(2) $(foreach lib,$(5),--lib $(lib)) $(foreach port,$(8),--remove-port $(port)) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@grep -E "^(x|undriven|full_case|parallel_case) " $(1)/in/ref.findings | sed 's/^/reference finding: /' || true
	cp $(4) $(1)/in/net.v
	cp -r $(9) $(1)/in/stages
	sed -e "s|@TOP@|$(2)|" \
	    -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(5),'$(lib)')))|" \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(strip $(foreach clock,$(6),'$(clock)')))|" \
	    -e "s|@CONSTANTS@|$(subst :,: ,$(subst $(space),$(comma)$(space),$(strip $(7))))|" \
	    -e "s|@RESET@|$(subst :,: ,$(10))|" -e "s|@RESET_CYCLES@|$(11)|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" tools/eqcheck_job.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -15 run.log; echo "Equivalence check of $(2) ended with exit $$status"; exit $$status
endef

comma := ,
space := $(subst ,, )
EQUIV_WALL ?= 3600
OPENROAD_EXE := $(PNR_EXE)

# Simulation
SIM_EXE        := poppy
SIM_THREADS    ?= 4
SIM_FLAGS       = sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps
SIM_GATE_FLAGS := -nospecify

# Four states from X, with no two-state start.  Netlists run with the kit's
# cell models less their specify blocks.  The scan and four-state scripts put
# their file list in place of {files}.
# $(1) testbench top
simulate       = $(SIM_EXE) $(SIM_FLAGS) --top $(1) -f {files}
simulate_gates = $(call simulate,$(1)) $(SIM_GATE_FLAGS)

# Two states from a random start inside one module, the rest from X.
# $(1) testbench top, $(2) seed, $(3) module of the random start
simulate_random = $(call simulate,$(1)) --two-state=random:$(2) --two-state-module $(3)

# Prove a copy of a passed proof's netlist with a planted wiring fault.
# $(1) passed proof's folder, $(2) RTL, $(3) stages folder, $(4) two INSTANCE/PIN to swap
define equivalence_planted
	rm -rf $(1)_fault && mkdir -p $(1)_fault
	python3 scripts/swap_pins.py $(1)/final_noscan.v $(1)_fault/final_noscan.v $(foreach pin,$(4),'$(pin)')
	$(call equivalence_check,$(1)_fault,chroma_lane,$(2),$(1)_fault/final_noscan.v,$(CELL_LIBS) $(MACRO_LIBS),clk_core,scan_en:0 scan_mode:0,scan_out,$(3),rst_core_n:0,32)
endef

# Run that proof and require the checker's verdict of a difference: a
# time-out, an error or an undecided proof is not one.
# $(1) passed proof's folder, $(2) target of the planted proof
define equivalence_fault
	-$(MAKE) --no-print-directory $(2)
	@grep -q "Verdict: NOT-EQUIVALENT" $(1)_fault/run.log \
	  || { echo "FAIL: the proof gave no verdict of a difference on the planted fault"; exit 1; }
	@echo "the proof found the planted fault, as it must"
endef
