# ECO 2: release 2.1's checks on the changed top

# Folders
# The rules read the changed top in ECO2_UNIT and release 2.1's levels
# beside it, and write under build/eco2/checks and build/power. No rule
# here writes a layout.
ECO2_CHECKS := $(ECO2_BUILD)/checks

.PHONY: eco2-checks
eco2-checks: eco2-scan eco2-xcheck eco2-xcheck-selftest eco2-clock eco2-clock-selftest eco2-digest eco2-power eco2-ir

# Scan flush and chains
# The change keeps every chain as release 2.1 stitched it, so the flush and
# the check of the routed chains read release 2.1's chain lists against the
# changed netlist and layout.
ECO2_SCAN := $(ECO2_CHECKS)/scan
.PHONY: eco2-scan
eco2-scan: $(ECO2_SCAN)/unit/passed $(ECO2_SCAN)/check_final.passed

$(ECO2_SCAN)/unit/passed: $(ECO2_UNIT)/final.v $(UNIT_SCAN_CHAINS) $(TILE_BUILD)/final.v \
  $(TILE_BUILD)/scan_chains.tsv $(SCAN_BENCH) tests/scan/vix_unit_scan_tb.sv $(SCAN_SCRIPTS) tools/scan.mk
	$(call scan_inputs,$(@D),$(TILE_BUILD)/final.v $(ECO2_UNIT)/final.v,tests/scan/vix_unit_scan_tb.sv)
	$(PYTHON) tests/scan/chain_lengths.py --tile $(TILE_BUILD)/scan_chains.tsv --tile-netlist $(TILE_BUILD)/final.v \
	  --unit $(UNIT_SCAN_CHAINS) --unit-netlist $(ECO2_UNIT)/final.v --out $(@D)/chains.txt
	$(call scan_flush,$(@D),vix_unit_scan_tb,$(@D)/chains.txt,$(SCAN_UNIT_CHAINS))
	@touch $@

$(ECO2_SCAN)/check_final.passed: $(ECO2_UNIT)/final.def $(UNIT_SCAN_CHAINS) $(TILE_BUILD)/scan_chains.tsv \
  $(CHECK_UNIT_INPUTS)
	$(unit_require_views)
	@rm -f $@ && mkdir -p $(@D)
	@echo "floorplan and scan check of the changed $(UNIT_TOP)"
	$(CHECK_FLOORPLAN_UNIT) --def $(ECO2_UNIT)/final.def --tile-lef $(UNIT_TILE_LEF) \
	  --chain-file $(UNIT_SCAN_CHAINS) --tile-chain-file $(TILE_BUILD)/scan_chains.tsv --routed \
	  > $(ECO2_SCAN)/check_final.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL) " $(ECO2_SCAN)/check_final.log; tail -n 1 $(ECO2_SCAN)/check_final.log; exit $$status
	@touch $@

# Four-state runs after each reset
# The runs take the package and testbench of the patched copy, which check
# STATUS bit 3. The locked testbench faults on any bit above DONE.
ECO2_XCHECK_MAKE = $(MAKE) --no-print-directory XCHECK_NETLIST=$(ECO2_UNIT)/final.v XCHECK_BENCH=$(ECO2_SRC) \
  XCHECK_BUILD=$(ECO2_CHECKS)/xcheck
.PHONY: eco2-xcheck eco2-xcheck-selftest
eco2-xcheck: eco2-src
	$(ECO2_XCHECK_MAKE) xcheck-netlist

eco2-xcheck-selftest: eco2-src
	$(ECO2_XCHECK_MAKE) xcheck-netlist-selftest

# Clock trees
# The top's clock check runs on the changed top in each mode at every
# corner, and flat timing gives the skew within each tile instance. Every
# figure is compared with release 2.1's own, from make check-clock-unit and
# make flat-unit. The change moves no clock wire, so a figure may rise by no
# more than an endpoint's slack may move.
ECO2_CLOCK := $(ECO2_CHECKS)/clock
ECO2_FLAT := $(ECO2_CHECKS)/flat
ECO2_CLOCK_RUNS := $(foreach mode,$(UNIT_CLOCK_MODES),$(foreach corner,$(UNIT_CLOCK_CORNERS),$(mode)_$(corner)))
ECO2_FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS) $(FLAT_SLEW_CORNERS),flat_$(mode)_$(corner)))
ECO2_CLOCK_LIMIT_PS ?= $(METAL_ENDPOINT_LIMIT_PS)
ECO2_CLOCK_TABLE := $(ECO2_CHECKS)/clock_compare.tsv

# $(call eco2_clock_pairs,RELEASE,CHANGED,RUNS)
eco2_clock_pairs = $(foreach run,$(3),--pair $(1)/$(run).tsv $(2)/$(run).tsv)

.PHONY: eco2-clock eco2-clock-selftest
eco2-clock: $(ECO2_CLOCK_TABLE)

$(ECO2_CLOCK)/%.tsv: private UNIT_BUILD := $(ECO2_UNIT)
$(ECO2_CLOCK)/%.tsv: $(ECO2_UNIT)/final.odb $(ECO2_UNIT)/final.spef $(UNIT_TILE_VIEWS) scripts/clock_tree_check.tcl \
  scripts/clock_slew_limits.tcl $(foreach mode,$(UNIT_CLOCK_MODES),constraints/$(UNIT_TOP).$(mode).sdc)
	@mkdir -p $(@D)
	@echo "clock check of the changed $(UNIT_TOP), $(subst _, ,$*)"
	$(call unit_clock_check,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),constraints/$(UNIT_TOP).$(word 1,$(subst _, ,$*)).sdc,$@.new) \
	  $(call run_unit_layout,scripts/clock_tree_check.tcl,$(@D)/$*.log)
	@grep -E "^(PASS|FAIL)" $(@D)/$*.log
	mv $@.new $@

$(ECO2_FLAT)/%.tsv: private UNIT_BUILD := $(ECO2_UNIT)
$(ECO2_FLAT)/%.tsv: $(ECO2_UNIT)/final.v $(ECO2_UNIT)/final.spef $(FLAT_TILE_FILES) $(UNIT_TILE_VIEWS) \
  scripts/flat_timing.tcl scripts/clock_slew_limits.tcl $(foreach mode,$(FLAT_MODES),constraints/$(UNIT_TOP).$(mode).sdc)
	@mkdir -p $(@D)
	@echo "flat timing of the changed $(UNIT_TOP), $(subst _, ,$*)"
	@rm -f $@
	$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),$(@D)/$*,$(FLAT_UNIT_SKEW_LIMIT),run_unit_layout)
	@grep -E "^(PASS|FAIL)|^flat timing: (clk|reg_clk) (reaches|worst)" $(@D)/$*.log

$(ECO2_CLOCK_TABLE): $(foreach run,$(ECO2_CLOCK_RUNS),$(UNIT_CLOCK_BUILD)/$(run).tsv $(ECO2_CLOCK)/$(run).tsv) \
  $(foreach run,$(ECO2_FLAT_RUNS),$(FLAT_BUILD)/$(run).tsv $(ECO2_FLAT)/$(run).tsv) scripts/clock_compare.py
	@echo "clock figures of the changed $(UNIT_TOP) against release 2.1"
	$(PYTHON) scripts/clock_compare.py $(call eco2_clock_pairs,$(UNIT_CLOCK_BUILD),$(ECO2_CLOCK),$(ECO2_CLOCK_RUNS)) \
	  $(call eco2_clock_pairs,$(FLAT_BUILD),$(ECO2_FLAT),$(ECO2_FLAT_RUNS)) --limit-ps $(ECO2_CLOCK_LIMIT_PS) --out $@.new
	mv $@.new $@

# Show that the comparison fails on one skew raised by 2 ps
# Release 2.1's own table is compared with a copy of itself in which the
# skew of clk at SS is 2 ps higher.
ECO2_CLOCK_BAD := $(ECO2_CHECKS)/clock_selftest
eco2-clock-selftest: $(UNIT_CLOCK_BUILD)/func_SS.tsv scripts/clock_compare.py
	@rm -rf $(ECO2_CLOCK_BAD) && mkdir -p $(ECO2_CLOCK_BAD)
	@awk -F'\t' -v OFS='\t' '$$1 == "clk" { $$11 = sprintf("%.1f", $$11 + 2) } { print }' $< > $(ECO2_CLOCK_BAD)/func_SS.tsv
	@echo "eco2-clock-selftest: the skew of clk in func mode at SS raised by 2 ps"
	@if $(PYTHON) scripts/clock_compare.py --pair $< $(ECO2_CLOCK_BAD)/func_SS.tsv --limit-ps $(ECO2_CLOCK_LIMIT_PS) \
	    --out $(ECO2_CLOCK_BAD)/compare.tsv > $(ECO2_CLOCK_BAD)/compare.log 2>&1; then \
	  cat $(ECO2_CLOCK_BAD)/compare.log; echo "the clock comparison passed a skew raised by 2 ps"; exit 1; fi
	@grep "^FAIL" $(ECO2_CLOCK_BAD)/compare.log
	@[ $$(grep -c "^FAIL" $(ECO2_CLOCK_BAD)/compare.log) -eq 1 ] \
	  && grep -q "^FAIL check func_SS clk skew from .* (+2.0 ps)" $(ECO2_CLOCK_BAD)/compare.log \
	  || { cat $(ECO2_CLOCK_BAD)/compare.log; echo "the clock comparison failed other than on the raised skew"; exit 1; }
	@echo "the clock comparison fails on a skew raised by 2 ps as expected"

# Base layers against the committed digest
.PHONY: eco2-digest
eco2-digest: $(ECO2_UNIT)/final.def $(UNIT_BASE_DIGEST) scripts/base_digest.py
	$(unit_require_views)
	@echo "base layers of $(ECO2_UNIT)/final.def against $(UNIT_BASE_DIGEST)"
	$(call compare_base,$(UNIT_LEFS),$(UNIT_BASE_DIGEST),$(ECO2_UNIT)/final.def)

# Sustained power of the changed top
# The ECO's sign-off configuration is measured under the sustained workload,
# each tile counted with the power that make workload-power measured for it
# under the same workload, since the tile is release 2.1's.
ECO2_POWER_CONFIG := $(basename $(notdir $(ECO2_CONFIG)))
ECO2_POWER_TABLE := $(POWER_BUILD)/workload_power_eco2.tsv
.PHONY: eco2-power
eco2-power: eco2-design
	@mkdir -p $(POWER_BUILD)
	@[ -s $(POWER_BUILD)/$(TILE_TOP).sustained/report.json ] \
	  || { echo "the tile's sustained power is missing: run make workload-power first"; exit 1; }
	$(call power_run,$(UNIT_TOP),sustained,$(ECO2_POWER_CONFIG))
	$(PYTHON) scripts/workload_power.py summary --period-ns $(CLK_PERIOD_NS) --out $(ECO2_POWER_TABLE) \
	  sustained=$(POWER_BUILD)/$(ECO2_POWER_CONFIG).sustained
	@column -t -s "$$(printf '\t')" $(ECO2_POWER_TABLE)

# Static drop in every tile instance
# The maps and the drop of each tile instance at 1.25 times virus power
# come from the ECO's whole sign-off run and release 2.1's tile run. The
# virus power that the drop scales is read from the same run.
ECO2_SIGNOFF_RUN ?= $(BUILD)/signoff/$(ECO2_POWER_CONFIG)
ECO2_IR := $(ECO2_CHECKS)/ir
.PHONY: eco2-ir
eco2-ir:
	@[ -s $(ECO2_SIGNOFF_RUN)/report.json ] \
	  || { echo "$(ECO2_SIGNOFF_RUN) holds no whole sign-off run: run signoff run $(ECO2_CONFIG) first"; exit 1; }
	@mkdir -p $(ECO2_IR)
	@echo "static drop of $(ECO2_SIGNOFF_RUN)"
	$(MAKE) --no-print-directory ir-maps IR_UNIT_RUN=$(ECO2_SIGNOFF_RUN) IR_OUT=$(ECO2_IR)
	$(PYTHON) scripts/workload_power.py summary --period-ns $(CLK_PERIOD_NS) --out $(ECO2_IR)/virus_power.tsv \
	  virus=$(ECO2_SIGNOFF_RUN)
