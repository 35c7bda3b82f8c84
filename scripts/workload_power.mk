# Workload power targets

POWER_BUILD := $(BUILD)/power

# Workloads: the bench run and the FIGURE names of its window
POWER_RUN_virus := test=virus
POWER_WINDOW_virus := virus
POWER_RUN_sustained := test=sustained
POWER_WINDOW_sustained := sustained
VIRUS_PATTERNS := 0 1 2 3
$(foreach pattern,$(VIRUS_PATTERNS),$(eval POWER_RUN_pattern$(pattern) := test=virus +virus_pattern=$(pattern)))
$(foreach pattern,$(VIRUS_PATTERNS),$(eval POWER_WINDOW_pattern$(pattern) := virus))

# The grade's sign-off configuration of each level
POWER_CONFIG_vix_tile = $(TILE_SIGNOFF)
POWER_CONFIG_vix_unit = $(UNIT_SIGNOFF)
POWER_PERIOD_LINE := workload power: clk at $(CLK_PERIOD_NS) ns, the $(GRADE) MHz grade of $(GRADE_FILE)

# Measure one workload with the sign-off power check
# The configuration is the level's own with measurement limits in place of
# the locked ones. Those are written from the locked limits, which give the
# clock, and must give the grade's period. The top counts each tile with the
# tile's power under the same workload, so the tile must be measured first.
# A fourth argument names another configuration of the level, such as the
# ECO's, whose runs are kept under that name.
# $(call power_run,LEVEL,WORKLOAD[,CONFIG_NAME])
define power_run
	@echo "workload power: $(or $(3),$(1)) under $(POWER_RUN_$(2))"
	$(PYTHON) scripts/workload_power.py config --config $(if $(3),signoff/$(3).toml,$(POWER_CONFIG_$(1))) \
	  --period-ns $(CLK_PERIOD_NS) --run "$(POWER_RUN_$(2))" --window $(POWER_WINDOW_$(2)) \
	  $(if $(filter vix_unit,$(1)),--tile-report $(POWER_BUILD)/vix_tile.$(2)/report.json) \
	  --out $(POWER_BUILD)/$(or $(3),$(1)).$(2).toml
	{ echo "$(POWER_PERIOD_LINE)"; SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 signoff run $(POWER_BUILD)/$(or $(3),$(1)).$(2).toml \
	  --only power -j $(THREADS) --out $(POWER_BUILD)/$(or $(3),$(1)).$(2); } > $(POWER_BUILD)/$(or $(3),$(1)).$(2).log 2>&1 \
	  || $(call show_failure,$(POWER_BUILD)/$(or $(3),$(1)).$(2).log)
	@grep -E "power|SIGNOFF" $(POWER_BUILD)/$(or $(3),$(1)).$(2).log

endef

# Both workloads at both levels
# Every call measures afresh from the routed layouts in build/, and each
# run keeps its activity in activity/activity.tcl of its folder.
.PHONY: workload-power workload-power-selftest virus-patterns
workload-power:
	@mkdir -p $(POWER_BUILD)
	$(foreach workload,virus sustained,$(foreach level,vix_tile vix_unit,$(call power_run,$(level),$(workload))))
	$(PYTHON) scripts/workload_power.py summary --period-ns $(CLK_PERIOD_NS) --out $(POWER_BUILD)/workload_power.tsv \
	  $(foreach workload,virus sustained,$(foreach level,vix_tile vix_unit,$(workload)=$(POWER_BUILD)/$(level).$(workload)))
	@column -t -s "$$(printf '\t')" $(POWER_BUILD)/workload_power.tsv

# Show that the table fails on a missing figure and on a low annotated share,
# and that no configuration is written from limits at another period
POWER_BAD := tests/cases/workload_power_bad
workload-power-selftest:
	@mkdir -p $(POWER_BUILD)/selftest
	@for case in missing_figure low_share; do \
	  log=$(POWER_BUILD)/selftest/$$case.log; \
	  if $(PYTHON) scripts/workload_power.py summary --period-ns $(CLK_PERIOD_NS) \
	      --out $(POWER_BUILD)/selftest/$$case.tsv virus=$(POWER_BAD)/$$case > $$log 2>&1; then \
	    cat $$log; echo "the workload power table passed $(POWER_BAD)/$$case"; exit 1; fi; \
	  grep -qF "$$(cat $(POWER_BAD)/$$case/expected.txt)" $$log \
	    || { cat $$log; echo "the workload power table failed $$case for another cause"; exit 1; }; \
	  echo "the workload power table fails on $$case as expected"; \
	done
	@log=$(POWER_BUILD)/selftest/slow_limits.log; \
	if $(PYTHON) scripts/workload_power.py config --config $(POWER_BAD)/slow_limits/vix_tile.toml \
	    --period-ns $(CLK_PERIOD_NS) --run test=virus --window virus --out $(POWER_BUILD)/selftest/slow_limits.toml \
	    > $$log 2>&1; then \
	  cat $$log; echo "the workload power configuration took limits at 1.25 ns"; exit 1; fi; \
	grep -qF "$$(cat $(POWER_BAD)/slow_limits/expected.txt)" $$log \
	  || { cat $$log; echo "the workload power configuration failed slow_limits for another cause"; exit 1; }; \
	echo "the workload power configuration fails on limits at 1.25 ns as expected"

# Tile power of each virus pattern
# The toggles at the first tile's load ports, staging entries and windows
# come from an RTL run over the same window as the power run.
VIRUS_TOGGLES := $(POWER_BUILD)/toggles
VIRUS_TOGGLE_SOURCES := rtl/common/vix_pkg.sv $(filter-out rtl/common/vix_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/tile/*.sv rtl/unit/*.sv tb/cells/*.v) tb/vix_tb_pkg.sv tb/vix_unit_tb.sv scripts/virus_toggles.sv

$(VIRUS_TOGGLES)/obj/Vvix_virus_toggles: $(VIRUS_TOGGLE_SOURCES)
	@mkdir -p $(VIRUS_TOGGLES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD --x-initial unique \
	  -j $(THREADS) --build-jobs $(THREADS) --top-module vix_virus_toggles -Mdir $(VIRUS_TOGGLES)/obj \
	  $(VIRUS_TOGGLE_SOURCES) > $(VIRUS_TOGGLES)/build.log 2>&1 || $(call show_failure,$(VIRUS_TOGGLES)/build.log)

virus-patterns: $(VIRUS_TOGGLES)/obj/Vvix_virus_toggles
	@mkdir -p $(POWER_BUILD)
	$(foreach pattern,$(VIRUS_PATTERNS),$(call power_run,vix_tile,pattern$(pattern)))
	$(PYTHON) scripts/workload_power.py summary --period-ns $(CLK_PERIOD_NS) --out $(POWER_BUILD)/virus_patterns.tsv \
	  $(foreach pattern,$(VIRUS_PATTERNS),pattern$(pattern)=$(POWER_BUILD)/vix_tile.pattern$(pattern))
	@printf 'pattern\tcycles\tload\tstaging\twindow\n' > $(VIRUS_TOGGLES)/toggles.tsv
	@for pattern in $(VIRUS_PATTERNS); do \
	  log=$(VIRUS_TOGGLES)/pattern$$pattern.log; \
	  window=$$(awk -F'\t' -v name=pattern$$pattern '$$2 == name { print "+count_from_ns=" $$4, "+count_to_ns=" $$5 }' \
	    $(POWER_BUILD)/virus_patterns.tsv); \
	  echo "virus toggles: pattern $$pattern over $$window"; \
	  { echo "$(POWER_PERIOD_LINE)"; $(VIRUS_TOGGLES)/obj/Vvix_virus_toggles +verilator+rand+reset+2 \
	    +verilator+seed+1 +test=virus +virus_pattern=$$pattern +period_ns=$(BENCH_PERIOD_NS) $$window; } > $$log 2>&1; \
	  grep -q "^BENCH PASS" $$log || { tail -n 20 $$log; echo "the virus run of pattern $$pattern failed"; exit 1; }; \
	  grep -q "^TOGGLES cycles" $$log || { tail -n 5 $$log; echo "no toggle counts for pattern $$pattern"; exit 1; }; \
	  awk -v pattern=$$pattern '/^TOGGLES cycles/ { print pattern "\t" $$3 "\t" $$5 "\t" $$7 "\t" $$9 }' $$log \
	    >> $(VIRUS_TOGGLES)/toggles.tsv; \
	done
	@column -t -s "$$(printf '\t')" $(POWER_BUILD)/virus_patterns.tsv
	@column -t $(VIRUS_TOGGLES)/toggles.tsv
