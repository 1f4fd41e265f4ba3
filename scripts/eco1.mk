# Reset ECO on copies of the frozen sources

ECO1 = $(BUILD)/eco1
ECO1_RTL_PATCH = eco/eco1-rtl.patch
ECO1_BENCH_PATCH = eco/eco1-bench.patch
ECO1_DOC_PATCH = eco/eco1-doc.patch
ECO1_SOURCES = rtl tb designs models doc
ECO1_SCRIPTS = scripts/eco1_bench.sh scripts/cell_models.sh

.PHONY: eco1-copies eco1-fault eco1-bench check-faults-eco1

# Copy the frozen sources and apply patches
# $(1) copy, $(2) patches
define eco1_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(ECO1_SOURCES) $(1)/
	for patch in $(2); do patch -d $(1) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; done
endef

# The frozen RTL with the bench change alone, and the whole change
eco1-copies: $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH) $(ECO1_DOC_PATCH)
	$(call eco1_copy,$(ECO1)/frozen,$(ECO1_BENCH_PATCH))
	$(call eco1_copy,$(ECO1)/patched,$(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH) $(ECO1_DOC_PATCH))

# Split run on the frozen RTL, which the planted fault must fail where the ECO applies
eco1-fault: eco1-copies $(ECO1_SCRIPTS)
	@$(CHECK_ENVIRONMENT) scripts/eco1_bench.sh fault $(ECO1)/frozen $(ECO1)/fault

# Every run of both benches, the split run and the reset review's runs on the patched RTL
eco1-bench: eco1-copies $(ECO1_SCRIPTS)
	@$(CHECK_ENVIRONMENT) scripts/eco1_bench.sh all $(ECO1)/patched $(ECO1)/bench

# Each check on a copy that it must refuse: the planted split on the patched RTL, which fails no part,
# and every run on the frozen RTL, where the split run fails
ECO1_FAULTS = $(ECO1)/faults
check-faults-eco1: eco1-copies $(ECO1_SCRIPTS)
	@rm -rf $(ECO1_FAULTS) && mkdir -p $(ECO1_FAULTS)
	@echo "Fault 1: the planted split on the patched RTL"
	@! $(CHECK_ENVIRONMENT) scripts/eco1_bench.sh fault $(ECO1)/patched $(ECO1_FAULTS)/fault > $(ECO1_FAULTS)/fault.log
	@grep -E 'ECO1 BENCH FAIL: the run with the planted fault passed' $(ECO1_FAULTS)/fault.log
	@echo "Fault 2: every run on the frozen RTL"
	@! $(CHECK_ENVIRONMENT) scripts/eco1_bench.sh all $(ECO1)/frozen $(ECO1_FAULTS)/bench > $(ECO1_FAULTS)/bench.log
	@grep -E '^  test=reset_split_fault: FAIL' $(ECO1_FAULTS)/bench.log
	@grep -E '^ECO1 BENCH FAIL: 4 of 30 runs' $(ECO1_FAULTS)/bench.log
	@echo "Every fault refused"
