# Bump sources of the top

BUILD ?= build
BUMP_DEF ?= $(BUILD)/taormina_icp/eco/final.def
BUMP_SOURCES = signoff/taormina_icp.bumps.toml
BUMP_FAULTS = $(BUILD)/checks/bump_faults

.PHONY: bump-sources check-faults-bumps

# Feed points under the assumed bump array, from the top's special wiring
bump-sources: $(BUMP_DEF) scripts/bump_sources.tcl
	tclsh scripts/bump_sources.tcl $(BUMP_DEF) $(BUMP_SOURCES)

# Generator on faulty copies of the top's DEF, each of which it must refuse for its reason
check-faults-bumps: scripts/bump_sources.tcl | $(BUMP_DEF)
	@rm -rf $(BUMP_FAULTS) && mkdir -p $(BUMP_FAULTS)
	@echo "Fault 1: the VDD straps on M9 removed"
	@sed -E '/^ *- VDD /,/^ *- VSS /{/^ *NEW M9 /d}' $(BUMP_DEF) > $(BUMP_FAULTS)/no_straps.def
	@! tclsh scripts/bump_sources.tcl $(BUMP_FAULTS)/no_straps.def $(BUMP_FAULTS)/no_straps.toml \
	  > $(BUMP_FAULTS)/no_straps.log 2>&1
	@grep -E 'FAIL: .* has no VDD straps on M9' $(BUMP_FAULTS)/no_straps.log
	@test ! -e $(BUMP_FAULTS)/no_straps.toml
	@echo "Fault 2: the VDD straps on M9 removed between x = 700 and 800 um, wider than the bump pitch"
	@sed -E '/^ *- VDD /,/^ *- VSS /{/^ *NEW M9 [0-9]+ .*\( 7[0-9]{5} /d}' $(BUMP_DEF) > $(BUMP_FAULTS)/gap.def
	@! tclsh scripts/bump_sources.tcl $(BUMP_FAULTS)/gap.def $(BUMP_FAULTS)/gap.toml > $(BUMP_FAULTS)/gap.log 2>&1
	@grep -E 'VDD pad at \(7[0-9]{2}\.[0-9]+, [0-9.]+\) covers no VDD strap on M9' $(BUMP_FAULTS)/gap.log
	@test ! -e $(BUMP_FAULTS)/gap.toml
	@echo "Fault 3: the special wiring cut off before its end"
	@sed -E '/^END SPECIALNETS/,$$d' $(BUMP_DEF) > $(BUMP_FAULTS)/cut.def
	@! tclsh scripts/bump_sources.tcl $(BUMP_FAULTS)/cut.def $(BUMP_FAULTS)/cut.toml > $(BUMP_FAULTS)/cut.log 2>&1
	@grep -E 'FAIL: .* has no complete SPECIALNETS section' $(BUMP_FAULTS)/cut.log
	@test ! -e $(BUMP_FAULTS)/cut.toml
	@echo "Fault 4: one VDD point on M9 garbled"
	@sed -E '0,/^( *NEW M9 [0-9]+ .*\( [0-9]+ )([0-9]+ \))/s//\1y\2/' $(BUMP_DEF) > $(BUMP_FAULTS)/garbled.def
	@! tclsh scripts/bump_sources.tcl $(BUMP_FAULTS)/garbled.def $(BUMP_FAULTS)/garbled.toml > $(BUMP_FAULTS)/garbled.log 2>&1
	@grep -E 'FAIL: line [0-9]+: cannot read point' $(BUMP_FAULTS)/garbled.log
	@test ! -e $(BUMP_FAULTS)/garbled.toml
	@rm -f $(BUMP_FAULTS)/*.def
	@echo "Every fault refused"
