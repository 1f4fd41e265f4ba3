# Reset ECO on copies of the frozen sources

ECO1 = $(BUILD)/eco1
ECO1_BENCH_PATCH = eco/eco1-bench.patch
ECO1_SOURCES = rtl tb designs models doc
ECO1_SCRIPTS = scripts/eco1_bench.sh scripts/cell_models.sh

.PHONY: eco1-copies eco1-fault

# Copy the frozen sources and apply patches
# $(1) copy, $(2) patches
define eco1_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(ECO1_SOURCES) $(1)/
	for patch in $(2); do patch -d $(1) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; done
endef

# The frozen RTL with the bench change
eco1-copies: $(ECO1_BENCH_PATCH)
	$(call eco1_copy,$(ECO1)/frozen,$(ECO1_BENCH_PATCH))

# Split run on the frozen RTL, which the planted fault must fail where the ECO applies
eco1-fault: eco1-copies $(ECO1_SCRIPTS)
	@$(CHECK_ENVIRONMENT) scripts/eco1_bench.sh fault $(ECO1)/frozen $(ECO1)/fault
