# Workload power targets

include tools/power.mk

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TILE_BUILD ?= $(BUILD)/vix_tile
UNIT_BUILD ?= $(BUILD)/vix_unit
POWER_BUILD := $(BUILD)/power
POWER_TESTS := sustained virus
POWER_TOP := vix_power_window
POWER_PERIOD_NS := 1.25
POWER_SCOPE := $(POWER_TOP)/bench/dut/core
POWER_TILES := u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7

# Kit files at the typical corner
POWER_KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
POWER_KIT_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz))
POWER_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
POWER_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(POWER_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
  $(POWER_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

POWER_TILE_FILES := $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef
POWER_UNIT_FILES := $(UNIT_BUILD)/final.def $(UNIT_BUILD)/final.v $(UNIT_BUILD)/final.spef \
  $(TILE_BUILD)/views/vix_tile.lef $(TILE_BUILD)/views/vix_tile_TT.lib

.PHONY: workload-power power-inputs
workload-power: $(POWER_BUILD)/workload_power.tsv

# Note the sums of the layouts read
# The layouts are read as they are and never named as prerequisites, since
# their own rules would rebuild them. The sums are rewritten only when a
# layout has changed, which reruns every step after them.
POWER_INPUTS := $(POWER_BUILD)/inputs.sha256
$(POWER_INPUTS): power-inputs
	@mkdir -p $(@D)
	scripts/workload_power.sh sums $@ $(POWER_TILE_FILES) $(POWER_UNIT_FILES) $(POWER_KIT_LIBS) $(POWER_MODELS)

# Write the bench's inputs
$(POWER_BUILD)/files.f: $(POWER_INPUTS) scripts/workload_power.sh tests/scan/make_cells.py
	scripts/workload_power.sh inputs $(POWER_BUILD) $(TILE_BUILD)/final.v $(UNIT_BUILD)/final.v $(POWER_MODELS)

# Build the bench on the routed netlists
$(POWER_BUILD)/sim/V$(POWER_TOP): $(POWER_BUILD)/files.f tb/vix_unit_tb.sv tb/vix_tb_pkg.sv tools/power.mk
	@echo "workload power: building the bench on the routed netlists"
	@mkdir -p $(POWER_BUILD)/sim
	$(call build_power_bench,$<,$(POWER_TOP),$(POWER_BUILD)/sim,$(POWER_BUILD)/sim/build.log)

# Run each test whole, then trace its window
# The whole run shows that the routed netlists pass the bench and gives the
# window. The traced run stops at the window's end.
$(POWER_BUILD)/%/full.log: $(POWER_BUILD)/sim/V$(POWER_TOP)
	@echo "workload power: whole run of test=$*"
	@mkdir -p $(@D)
	$(call run_power_bench,$(POWER_BUILD)/sim,$(POWER_TOP),+test=$* +period_ns=$(POWER_PERIOD_NS),$@.new)
	mv $@.new $@

$(POWER_BUILD)/%/window.txt: $(POWER_BUILD)/%/full.log scripts/workload_power.sh
	scripts/workload_power.sh window $* $< $@

$(POWER_BUILD)/%/activity.vcd: $(POWER_BUILD)/%/window.txt
	@echo "workload power: traced run of test=$*"
	rm -f $@
	$(call run_power_bench,$(POWER_BUILD)/sim,$(POWER_TOP),+test=$* +period_ns=$(POWER_PERIOD_NS) \
	  +power_start_ns=$$(cut -d ' ' -f 1 $<) +power_end_ns=$$(cut -d ' ' -f 2 $<) +power_trace=$@,$(@D)/trace.log)
	scripts/workload_power.sh trace $@

# Report the power of each level from the window's activity
# $(call power_report,TEST,LEVEL,EXTRA_SETTINGS)
power_report = POWER_TEST=$(1) POWER_LEVEL=$(2) POWER_VCD=$(POWER_BUILD)/$(1)/activity.vcd \
  POWER_WINDOW="$$(cat $(POWER_BUILD)/$(1)/window.txt)" POWER_OUT=$(POWER_BUILD)/$(1)/$(2) \
  POWER_LEFS="$(POWER_KIT_LEFS)" POWER_LIBS="$(POWER_KIT_LIBS)" POWER_PERIOD_NS=$(POWER_PERIOD_NS) $(3) \
  openroad -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/workload_power.tcl \
  > $(POWER_BUILD)/$(1)/$(2).log 2>&1
power_report_checked = $(call power_report,$(1),$(2),$(3)) || $(call show_failure,$(POWER_BUILD)/$(1)/$(2).log)

$(POWER_BUILD)/%/tile.tsv: $(POWER_BUILD)/%/activity.vcd $(POWER_INPUTS) scripts/workload_power.tcl
	@echo "workload power: tile power of test=$*"
	$(call power_report_checked,$*,tile,POWER_DEF=$(TILE_BUILD)/final.def POWER_SPEF=$(TILE_BUILD)/final.spef \
	  POWER_SDC=constraints/vix_tile.func.sdc POWER_DESIGN=vix_tile \
	  POWER_SCOPES="$(foreach tile,$(POWER_TILES),$(POWER_SCOPE)/$(tile))")
	@cat $@

$(POWER_BUILD)/%/unit.tsv: $(POWER_BUILD)/%/activity.vcd $(POWER_INPUTS) scripts/workload_power.tcl
	@echo "workload power: top power of test=$*"
	$(call power_report_checked,$*,unit,POWER_DEF=$(UNIT_BUILD)/final.def POWER_SPEF=$(UNIT_BUILD)/final.spef \
	  POWER_SDC=constraints/vix_unit.func.sdc POWER_DESIGN=vix_unit POWER_SCOPES=$(POWER_SCOPE) \
	  POWER_MACRO_LEFS=$(TILE_BUILD)/views/vix_tile.lef POWER_MACRO_LIBS=$(TILE_BUILD)/views/vix_tile_TT.lib)
	@cat $@

# Gather both tests and both levels
$(POWER_BUILD)/workload_power.tsv: $(foreach test,$(POWER_TESTS),$(POWER_BUILD)/$(test)/tile.tsv $(POWER_BUILD)/$(test)/unit.tsv)
	scripts/workload_power.sh summary $@ $^
	@sha256sum --quiet -c $(POWER_INPUTS) \
	  || { echo "workload power: the layouts changed during the run, run make workload-power again"; exit 1; }

# Show that the report fails on a trace that names no pin of the level
.PHONY: workload-power-selftest
POWER_BAD := $(POWER_BUILD)/selftest
workload-power-selftest: $(POWER_INPUTS)
	@mkdir -p $(POWER_BAD)
	@printf '%s\n' '$$timescale 1ps $$end' '$$scope module elsewhere $$end' '$$var wire 1 ! clk $$end' \
	  '$$upscope $$end' '$$enddefinitions $$end' '#0' '0!' > $(POWER_BAD)/activity.vcd
	@if scripts/workload_power.sh trace $(POWER_BAD)/activity.vcd > $(POWER_BAD)/trace.log 2>&1; then \
	  cat $(POWER_BAD)/trace.log; echo "the trace check passed a trace without changes"; exit 1; fi
	@grep -q "holds no value changes" $(POWER_BAD)/trace.log \
	  || { cat $(POWER_BAD)/trace.log; echo "the trace check failed for another cause"; exit 1; }
	@printf '%s\n' '#1250000' '1!' '#1875000' '0!' >> $(POWER_BAD)/activity.vcd
	@echo "1000.000 2000.000" > $(POWER_BAD)/window.txt
	@if $(call power_report,selftest,tile,POWER_DEF=$(TILE_BUILD)/final.def POWER_SPEF=$(TILE_BUILD)/final.spef \
	    POWER_SDC=constraints/vix_tile.func.sdc POWER_DESIGN=vix_tile POWER_SCOPES=$(POWER_SCOPE)/u_tile_0); then \
	  echo "the power report passed a trace that names no pin"; exit 1; fi
	@grep -q "annotates no pin" $(POWER_BAD)/tile.log \
	  || { tail -n 5 $(POWER_BAD)/tile.log; echo "the power report failed for another cause"; exit 1; }
	@echo "the workload power steps fail on a trace without changes and on one that names no pin, as expected"
