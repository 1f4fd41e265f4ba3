# Reset ECO on copies of the frozen sources
# The Makefile includes this file no more, since the change is in the sources; it runs at commit 1d71a63
# (release 1.2), whose Makefile includes it.

ECO1 = $(BUILD)/eco1
ECO1_RTL_PATCH = eco/eco1-rtl.patch
ECO1_BENCH_PATCH = eco/eco1-bench.patch
ECO1_DOC_PATCH = eco/eco1-doc.patch
ECO1_SOURCES = rtl tb designs models doc
ECO1_SCRIPTS = scripts/eco1_bench.sh scripts/cell_models.sh
ECO1_TOP_SOURCES = $(patsubst rtl/%,$(ECO1)/patched/rtl/%,$(TOP_SOURCES))

.PHONY: eco1-copies eco1-fault eco1-bench check-faults-eco1 eco1-synth eco1-top eco1-design signoff-eco1 clock-report-eco1 doc-picture

# Copy the frozen sources and apply patches
# $(1) copy, $(2) patches
define eco1_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(ECO1_SOURCES) $(1)/
	for patch in $(2); do patch -d $(1) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; done
endef

# The frozen RTL with the bench change alone, and the whole change
# The copies are made again when a patch or a frozen source changes in content.
$(STAMPS)/eco1-copies.hash: $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH) $(ECO1_DOC_PATCH) \
  $(shell find $(ECO1_SOURCES) -type f) scripts/eco1.mk
$(ECO1)/copies.done: $(STAMPS)/eco1-copies.hash
	$(call eco1_copy,$(ECO1)/frozen,$(ECO1_BENCH_PATCH))
	$(call eco1_copy,$(ECO1)/patched,$(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH) $(ECO1_DOC_PATCH))
	touch $@
eco1-copies: $(ECO1)/copies.done
$(ECO1_TOP_SOURCES) $(ECO1)/patched/designs/taormina_icp.json: $(ECO1)/copies.done ;

# The patched top's design file for sign-off, with its paths from the project's root
ECO1_DESIGN = $(ECO1)/design/taormina_icp.json
eco1-design: $(ECO1_DESIGN)
$(ECO1_DESIGN): $(ECO1)/patched/designs/taormina_icp.json scripts/eco1_design.py
	python3 scripts/eco1_design.py $< $(ECO1)/patched $@

# The patched top synthesized as the ECO's reference netlist, against the routed partition's views
eco1-synth: $(ECO1)/synth/taormina_icp.v
$(STAMPS)/eco1-synth.hash: $(ECO1_TOP_SOURCES) $(wildcard constraints/taormina_icp*.sdc) tools/synth.tcl tools/tools.mk \
  $(TOP_PORT_VIEWS)/icp_port_slow.lib
$(ECO1)/synth/taormina_icp.v: $(STAMPS)/eco1-synth.hash
	$(call synthesize,taormina_icp,$(ECO1_TOP_SOURCES),constraints/taormina_icp.flow.sdc,$(ECO1)/synth,$(TOP_MEMORY_LIBS) $(abspath $(TOP_PORT_VIEWS)/icp_port_slow.lib),icp_port)

# The functional ECO on release 1.1's routed top
# The edit stage adds and rewires the cells that the patch changes, places them at free sites beside their
# logic with every start cell locked, and reroutes their nets. The repair stage then mends slew and hold
# on the new wires as the top's own ECO does. The partition's GDS is merged again.
ECO1_TOP = $(ECO1)/top
ECO1_TOP_RESULTS = $(TOP)/flow/results/asap7/taormina_icp/eco1
eco1-top: $(ECO1_TOP)/final.gds
$(TOP_ECO)/final.odb: $(TOP_ECO)/final.def ;
$(STAMPS)/eco1-top.hash: $(TOP_ECO)/final.def $(TOP_ECO)/final.odb $(ECO1)/synth/taormina_icp.v $(PORT)/eco/final.gds \
  flow/taormina_icp/config.mk flow/scripts/reset_eco.tcl flow/scripts/route_eco.tcl $(wildcard constraints/taormina_icp*.sdc)
$(ECO1_TOP)/final.def $(ECO1_TOP)/final.gds &: $(STAMPS)/eco1-top.hash
	$(call flow_script,taormina_icp,flow/scripts/reset_eco.tcl,eco1_edit,FLOW_VARIANT=eco1 CORNERS='slow fast' \
	  ECO_SOURCE=$(abspath $(TOP_ECO)/final.odb) ECO_OUT=$(abspath $(ECO1_TOP)/edit))
	$(call flow_script,taormina_icp,flow/scripts/route_eco.tcl,eco1_repair,FLOW_VARIANT=eco1 CORNERS='slow fast' \
	  ECO_SOURCE=$(abspath $(ECO1_TOP)/edit/edited.odb) ECO_OUT=$(abspath $(ECO1_TOP)) ECO_SLEW=1 ECO_MAX_SLEW=320 \
	  ECO_SLEW_MARGIN=5 ECO_SETUP=1 ECO_SETUP_MARGIN=5)
	mkdir -p $(ECO1_TOP_RESULTS)
	cp $(ECO1_TOP)/final.def $(ECO1_TOP_RESULTS)/6_final.def
	$(call layout,taormina_icp,FLOW_VARIANT=eco1 do-gds ADDITIONAL_GDS=$(abspath $(PORT)/eco/final.gds))
	cp $(ECO1_TOP_RESULTS)/6_final.gds $(ECO1_TOP)/final.gds
	$(call picture,taormina_icp,$(ECO1_TOP)/final.def,$(ECO1_TOP)/taormina_icp.png)

# The README's picture: the ECO's routed top, scaled to 1,000 pixels (outside make signoff)
doc-picture: $(ECO1_TOP)/final.gds
	convert $(ECO1_TOP)/taormina_icp.png -resize 1000x doc/layout.png

# Clock arrival reports of the ECO's routed top, as for the top of release 1.1
ECO1_CLOCK_REPORTS = $(ECO1_TOP)/clock_slow.txt $(ECO1_TOP)/clock_fast.txt
clock-report-eco1: $(ECO1_CLOCK_REPORTS)
$(ECO1_TOP)/clock_%.txt: $(ECO1_TOP)/final.def $(PORT)/clock_%.txt constraints/taormina_icp.func.sdc \
  constraints/taormina_icp.sdc scripts/clock_report.tcl
	$(call flow_script,taormina_icp,scripts/clock_report.tcl,eco1_clock_report_$*,FLOW_VARIANT=eco1 CORNERS=$* \
	  CLOCK_REPORT_DB=$(abspath $(ECO1_TOP)/final.odb) CLOCK_REPORT_SDC=$(abspath constraints/taormina_icp.func.sdc) \
	  CLOCK_REPORT_SPEF=$(abspath $(ECO1_TOP)/after.spef) CLOCK_REPORT_PARTITIONS="icp_port $(abspath $(PORT)/clock_$*.txt)" \
	  CLOCK_REPORT_OUT=$(abspath $@))

# Split run on the frozen RTL, which the planted fault must fail where the ECO applies
eco1-fault: $(ECO1)/copies.done $(ECO1_SCRIPTS)
	@$(CHECK_ENVIRONMENT) scripts/eco1_bench.sh fault $(ECO1)/frozen $(ECO1)/fault

# Every run of both benches, the split run and the reset review's runs on the patched RTL
eco1-bench: $(ECO1)/copies.done $(ECO1_SCRIPTS)
	@$(CHECK_ENVIRONMENT) scripts/eco1_bench.sh all $(ECO1)/patched $(ECO1)/bench

# Each check on a copy that it must refuse: the planted split on the patched RTL, which fails no part,
# and every run on the frozen RTL, where the split run fails
ECO1_FAULTS = $(ECO1)/faults
check-faults-eco1: $(ECO1)/copies.done $(ECO1_SCRIPTS)
	@rm -rf $(ECO1_FAULTS) && mkdir -p $(ECO1_FAULTS)
	@echo "Fault 1: the planted split on the patched RTL"
	@! $(CHECK_ENVIRONMENT) scripts/eco1_bench.sh fault $(ECO1)/patched $(ECO1_FAULTS)/fault > $(ECO1_FAULTS)/fault.log
	@grep -E 'ECO1 BENCH FAIL: the run with the planted fault passed' $(ECO1_FAULTS)/fault.log
	@echo "Fault 2: every run on the frozen RTL"
	@! $(CHECK_ENVIRONMENT) scripts/eco1_bench.sh all $(ECO1)/frozen $(ECO1_FAULTS)/bench > $(ECO1_FAULTS)/bench.log
	@grep -E '^  test=reset_split_fault: FAIL' $(ECO1_FAULTS)/bench.log
	@grep -E '^ECO1 BENCH FAIL: 3 of 30 runs' $(ECO1_FAULTS)/bench.log
	@echo "Fault 3: a run that passes, listed as a miss"
	@! ECO1_LISTED_MISS=+test=reset_overlap $(CHECK_ENVIRONMENT) scripts/eco1_bench.sh all $(ECO1)/patched \
	  $(ECO1_FAULTS)/miss > $(ECO1_FAULTS)/miss.log
	@grep -E '^  test=reset_overlap: pass, where design review row 33 lists it as a miss' $(ECO1_FAULTS)/miss.log
	@echo "Every fault refused"

# Sign-off of the ECO's top, against release 1.1's routed top as its start
signoff-eco1: eco1-top eco1-design $(PORT_FINAL_VIEWS) bump-sources
	signoff run signoff/taormina_icp_eco1.toml -j $(SIGNOFF_JOBS) --record
