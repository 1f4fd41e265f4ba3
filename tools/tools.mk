# Tool settings and rules for synthesis, layout and equivalence

empty :=
space := $(empty) $(empty)
comma := ,

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
THREADS = 8

ASAP7 = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7)/lib/NLDM

# Slow libraries for synthesis
# LVT carries the flops and most logic, RVT the paths with slack, SLVT the few late ones; the leakage price
# keeps SLVT far below the 28% ceiling.
SYNTH_VTS = LVT RVT SLVT
SLOW_CELL_LIBS = $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Synthesis of one level
# $(1) top, $(2) sources, $(3) constraints, $(4) output folder, $(5) macro and block Liberty, $(6) black boxes
define synthesize
	mkdir -p $(4)
	SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(abspath $(4))' \
	SYNTH_LIBS='$(SLOW_CELL_LIBS)' SYNTH_MACRO_LIBS='$(5)' SYNTH_BLACKBOXES='$(6)' \
	$(GATESYN) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(4)/synth.log
endef

# Layout stages with the flow's makefile and the router's binary
# $(1) level, then the flow's targets and variables
# Scan flops stay free in layout, so that repair can size them once they have replaced the flops.
# The flow's goals of one call run in order, also under make -j, since each reads the one before.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DHLx* DLLx*
define layout
	$(MAKE) -j 1 -f $(FLOW_HOME)/Makefile --no-print-directory \
	  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(BUILD)/$(1)/flow) \
	  ICP_ROOT=$(abspath .) ICP_BUILD=$(abspath $(BUILD)/$(1)) \
	  OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1 $(2)
endef

# Netlist and constraints handed from synthesis to the flow
# $(1) level, $(2) netlist, $(3) flow constraints
define hand_over
	mkdir -p $(BUILD)/$(1)/flow/results/asap7/$(1)/base
	cp $(2) $(BUILD)/$(1)/flow/results/asap7/$(1)/base/1_2_yosys.v
	echo 'source $(abspath $(3))' > $(BUILD)/$(1)/flow/results/asap7/$(1)/base/1_2_yosys.sdc
endef

# A script of the project's own in the flow's environment
# $(1) level, $(2) script, $(3) log name, $(4) more variables
define flow_script
	$(call layout,$(1),run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) $(4))
endef

# Equivalence of a netlist with the RTL
# $(1) top, $(2) sources, $(3) netlist, $(4) stages folder of its synthesis, $(5) macro Liberty,
# $(6) clocks, $(7) work folder, $(8) black boxes, $(9) inputs held as NAME=VALUE, $(10) outputs that layout adds
# The check refuses paths through links, so it runs in the work folder's real path.
define prove
	rm -rf $(7) && mkdir -p $(7)/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(SLOW_CELL_LIBS) $(5),--lib $(lib)) \
	  $(foreach box,$(8),--blackbox $(box)) $(foreach port,$(10),--remove-port $(port)) \
	  --findings $(7)/in/ref.findings -o $(7)/in/ref.v $(2) > $(7)/ref.log 2>&1
	tclsh scripts/proof_netlist.tcl $(3) $(7)/in/net.v $(10)
	cp -r $(4) $(7)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(strip $(SLOW_CELL_LIBS) $(5)),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(7)/in/ref.findings; then echo "golden_x: dont_care"; \
	  else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "control_rule: off"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(6)))]"; \
	  $(if $(strip $(9)),echo "constants: {$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(9))))}";) \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: $(THREADS)"; } > $(7)/job.yaml
	cd "$$(realpath $(7))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef
