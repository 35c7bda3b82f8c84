# fumarole-vix build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

# Run one step at a time
# Each step already uses THREADS threads, which is the machine's share.
.NOTPARALLEL:

BUILD := build
THREADS := 8
PYTHON ?= python3

# Kit
# The first threshold named gives the units, and all three are mixed.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_VTS := RVT LVT SLVT
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
kit_libs = $(foreach vt,$(KIT_VTS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz))
SLOW_LIBS := $(strip $(call kit_libs,SS))
TYPICAL_LIBS := $(strip $(call kit_libs,TT))
FAST_LIBS := $(strip $(call kit_libs,FF))
FLOW_DIR := flow
export FLOW_DIR PLATFORM_DIR TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS THREADS

# Speed grade
# The grade's file holds the core period and every bound and port budget
# that follows it. The SDCs of both levels read it as VIX_GRADE names it,
# every stage's stamp holds its sum, and every bench run takes its period.
GRADE := 1000

# Outline
# The narrow part fits the processor's slot of at most 260 um (release 5.0),
# and the wide part is release 4.0's, built as OUTLINE=wide. The part's file
# gives its outline, tile grid, spare plans and PART, which names its port
# budgets, slew tables, sign-off configurations and hand-off tables.
OUTLINE := narrow
include flow/outline/$(OUTLINE).mk
GRADE_FILE := constraints/grade_$(PART).tcl
CLK_PERIOD_PS := $(shell awk '$$1 == "set" && $$2 == "grade_clk_period" { print $$3 }' $(GRADE_FILE))
ifeq ($(CLK_PERIOD_PS),)
$(error $(GRADE_FILE) gives no grade_clk_period)
endif
CLK_PERIOD_NS := $(shell awk 'BEGIN { printf "%g", $(CLK_PERIOD_PS) / 1000 }')
VIX_GRADE := $(PART)
# The tile's input slews that the grade's allowance assumes, extracted and
# on global route's estimate. The 900 MHz grade held its top to release
# 2.1's.
ifeq ($(GRADE),900)
TILE_INPUT_SLEWS := constraints/tile_pin_slews_release_2.1.tsv
TILE_INPUT_SLEWS_GRT := constraints/tile_pin_slews_release_2.1_grt.tsv
else
TILE_INPUT_SLEWS := constraints/tile_input_slews_$(PART).tsv
TILE_INPUT_SLEWS_GRT := constraints/tile_input_slews_$(PART)_grt.tsv
endif
BENCH_PERIOD_NS := $(CLK_PERIOD_NS)
export VIX_GRADE BENCH_PERIOD_NS

include tools/tools.mk
include tools/activity.mk
include flow/tile/settings.mk

# The grade's sign-off configurations and their run folders
TILE_SIGNOFF = signoff/$(TILE_TOP)_$(PART).toml
UNIT_SIGNOFF = signoff/$(UNIT_TOP)_$(PART).toml
TILE_SIGNOFF_RUN = $(BUILD)/signoff/$(TILE_TOP)_$(PART)
UNIT_SIGNOFF_RUN = $(BUILD)/signoff/$(UNIT_TOP)_$(PART)

# Stage stamps
# A stamp holds the sums of a stage's files and its settings, and is
# rewritten only when they change, so a stage reruns on new content and
# not on new dates.
# $(call stage_stamp,FILES,SETTING_NAMES)
define stage_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) $(GRADE_FILE); $(foreach name,$(2),printf '%s=%s\n' '$(name)' '$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Stage run times
# A stage notes its start, and its wall time in seconds is kept in
# NAME.seconds once it ends.
# $(call stage_start,NAME) and $(call stage_time,NAME)
stage_start = mkdir -p $(TILE_BUILD) && date +%s.%N > $(TILE_BUILD)/$(1).start
stage_time = awk -v start=$$(cat $(TILE_BUILD)/$(1).start) -v stop=$$(date +%s.%N) \
  'BEGIN { printf "%s\t%.1f\n", "$(1)", stop - start }' > $(TILE_BUILD)/$(1).seconds

.PHONY: FORCE all clean tile
all: tile
FORCE:

# Tile targets
.PHONY: synth-tile floorplan-tile place-tile cts-tile global-route-tile route-tile final-tile
.PHONY: gds-tile views-tile image-tile equivalence-tile equivalence-final-tile check-tile check-final-tile
.PHONY: check-clock-tile check-clock-selftest check-floorplan-selftest check-fill-selftest early-tile ci-tile times-tile
.PHONY: clean-tile
tile: final-tile gds-tile views-tile image-tile equivalence-tile equivalence-final-tile check-tile \
  check-final-tile check-spares-tile check-clock-tile check-clock-selftest check-fill-selftest times-tile
synth-tile: $(SYNTH_BUILD)/$(TILE_TOP).v
floorplan-tile: $(TILE_BUILD)/2_pdn.odb
place-tile: $(TILE_BUILD)/6_place.odb
cts-tile: $(TILE_BUILD)/7_cts.odb
global-route-tile: $(TILE_BUILD)/8_global_route.odb
route-tile: $(TILE_BUILD)/9_detail_route.odb
final-tile: $(TILE_BUILD)/final.odb
gds-tile: $(TILE_BUILD)/final.gds
views-tile: $(foreach corner,$(VIEW_CORNERS),$(TILE_BUILD)/views/$(TILE_TOP)_$(corner).lib)
image-tile: $(TILE_BUILD)/$(TILE_TOP)_place.png $(TILE_BUILD)/$(TILE_TOP)_route.png
equivalence-tile: $(TILE_BUILD)/equivalence/passed
equivalence-final-tile: $(TILE_BUILD)/equivalence_final/passed
check-tile: $(TILE_BUILD)/check_floorplan.passed
check-final-tile: $(TILE_BUILD)/check_final.passed
check-clock-tile: $(foreach mode,$(CLOCK_CHECK_MODES),$(foreach corner,$(VIEW_CORNERS),$(TILE_BUILD)/clock/$(mode)_$(corner).tsv))
ci-tile: place-tile equivalence-tile check-tile check-floorplan-selftest early-tile

# Tile synthesis
$(SYNTH_BUILD)/synth.stamp: $(TILE_ACTIVITY) FORCE
	$(call stage_stamp,$(TILE_RTL) tools/synth_tile.tcl $(TILE_SDC) $(TILE_ACTIVITY),$(SYNTH_SETTINGS))

$(SYNTH_BUILD)/$(TILE_TOP).v: $(SYNTH_BUILD)/synth.stamp
	@echo "synthesis of $(TILE_TOP)"
	rm -rf $(SYNTH_BUILD)/$(TILE_TOP).stages
	@$(call stage_start,synth)
	SYNTH_TOP=$(TILE_TOP) SYNTH_OUT=$(SYNTH_BUILD) SYNTH_LIBS="$(SLOW_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_INCLUDE=rtl/common SYNTH_RTL="$(TILE_RTL)" \
	  SYNTH_SDC=$(TILE_SDC) SDC_SCAN_FREE=0 SYNTH_ACTIVITY=$(TILE_ACTIVITY) SYNTH_ACTIVITY_SCOPE=$(TILE_ACTIVITY_SCOPE) \
	  SYNTH_POWER=$(TILE_SYNTH_POWER) $(call run_synthesis,tools/synth_tile.tcl,$(SYNTH_BUILD)/synth.log)
	@$(call stage_time,synth)
	@cat $(SYNTH_BUILD)/$(TILE_TOP).counts

# Tile floorplan and power grid
$(TILE_BUILD)/floorplan.stamp: $(SYNTH_BUILD)/$(TILE_TOP).v FORCE
	$(call stage_stamp,$< flow/tile/floorplan.tcl flow/common/scan.tcl,$(FLOORPLAN_SETTINGS))

$(TILE_BUILD)/1_floorplan.odb: $(TILE_BUILD)/floorplan.stamp
	@echo "floorplan of $(TILE_TOP)"
	@$(call stage_start,floorplan)
	TILE_NETLIST=$(SYNTH_BUILD)/$(TILE_TOP).v $(call run_layout,flow/tile/floorplan.tcl,$(TILE_BUILD)/floorplan.log)
	@$(call stage_time,floorplan)

$(TILE_BUILD)/pdn.stamp: $(TILE_BUILD)/1_floorplan.odb FORCE
	$(call stage_stamp,$< flow/tile/pdn.tcl,$(PDN_SETTINGS))

$(TILE_BUILD)/2_pdn.odb: $(TILE_BUILD)/pdn.stamp
	@echo "power grid of $(TILE_TOP)"
	@$(call stage_start,pdn)
	$(call run_layout,flow/tile/pdn.tcl,$(TILE_BUILD)/pdn.log)
	@$(call stage_time,pdn)

# Tile scan swap and placement
$(TILE_BUILD)/scan_swap.stamp: $(TILE_BUILD)/2_pdn.odb FORCE
	$(call stage_stamp,$< flow/tile/scan_swap.tcl flow/common/scan.tcl,$(SCAN_SETTINGS))

$(TILE_BUILD)/3_scan_swap.odb: $(TILE_BUILD)/scan_swap.stamp
	@echo "scan swap of $(TILE_TOP)"
	@$(call stage_start,scan_swap)
	$(call run_layout,flow/tile/scan_swap.tcl,$(TILE_BUILD)/scan_swap.log)
	@$(call stage_time,scan_swap)

$(TILE_BUILD)/global_place.stamp: $(TILE_BUILD)/3_scan_swap.odb FORCE
	$(call stage_stamp,$< flow/tile/global_place.tcl $(TILE_LAYOUT_SDCS),$(PLACE_SETTINGS))

$(TILE_BUILD)/4_global_place.odb: $(TILE_BUILD)/global_place.stamp
	@echo "global placement of $(TILE_TOP)"
	@$(call stage_start,global_place)
	TILE_SLEW_ALLOWANCE=$(TILE_SLEW_ALLOWANCE) $(call run_layout,flow/tile/global_place.tcl,$(TILE_BUILD)/global_place.log)
	@$(call stage_time,global_place)

$(TILE_BUILD)/spares.stamp: $(TILE_BUILD)/4_global_place.odb FORCE
	$(call stage_stamp,$< flow/tile/spares.tcl $(TILE_SPARE_PLAN) flow/common/scan.tcl,$(TILE_SPARE_SETTINGS))

$(TILE_BUILD)/4_1_spares.odb: $(TILE_BUILD)/spares.stamp
	@echo "spare cells of $(TILE_TOP)"
	@$(call stage_start,spares)
	SPARE_PLAN=$(TILE_SPARE_PLAN) $(call run_layout,flow/tile/spares.tcl,$(TILE_BUILD)/spares.log)
	@$(call stage_time,spares)

$(TILE_BUILD)/scan_stitch.stamp: $(TILE_BUILD)/4_1_spares.odb $(TILE_BUILD)/spares_4_1_spares.passed FORCE
	$(call stage_stamp,$< flow/tile/scan_stitch.tcl flow/common/scan.tcl,$(SCAN_SETTINGS))

$(TILE_BUILD)/5_scan_stitch.odb: $(TILE_BUILD)/scan_stitch.stamp
	@echo "scan stitch of $(TILE_TOP)"
	@$(call stage_start,scan_stitch)
	$(call run_layout,flow/tile/scan_stitch.tcl,$(TILE_BUILD)/scan_stitch.log)
	@$(call stage_time,scan_stitch)

$(TILE_BUILD)/detail_place.stamp: $(TILE_BUILD)/5_scan_stitch.odb $(TILE_BUILD)/spares_5_scan_stitch.passed FORCE
	$(call stage_stamp,$< flow/tile/detail_place.tcl $(TILE_LAYOUT_SDCS),$(PLACE_SETTINGS))

$(TILE_BUILD)/6_place.odb: $(TILE_BUILD)/detail_place.stamp
	@echo "detailed placement of $(TILE_TOP)"
	@$(call stage_start,detail_place)
	TILE_SLEW_ALLOWANCE=$(TILE_SLEW_ALLOWANCE) $(call run_layout,flow/tile/detail_place.tcl,$(TILE_BUILD)/detail_place.log)
	@$(call stage_time,detail_place)
	@grep -E "^(Design area|worst slack|tns)" $(TILE_BUILD)/detail_place.log

# Tile repair constraints
# TILE_PORT_HOLD_EXTRAS lowers the hold budgets of the port classes whose
# margin is above the repair's own (flow/tile/hold_margins.tsv).
$(TILE_REPAIR_SDC): $(TILE_SDC) scripts/repair_sdc.py FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/repair_sdc.py $(TILE_SDC) $@.new --target tile-repair-sdc \
	  $(foreach extra,$(TILE_PORT_HOLD_EXTRAS),--extra $(extra))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "wrote $@"; fi

.PHONY: tile-repair-sdc tile-repair-sdc-selftest
tile-repair-sdc: $(TILE_REPAIR_SDC)

# Show that the repair copy refuses an extra that matches no budget
# The lane status pins are outputs, so no input budget matches them.
TILE_REPAIR_SELFTEST := $(TILE_BUILD)/repair/selftest
tile-repair-sdc-selftest: $(TILE_SDC) scripts/repair_sdc.py
	@rm -rf $(TILE_REPAIR_SELFTEST) && mkdir -p $(TILE_REPAIR_SELFTEST)
	@if $(PYTHON) scripts/repair_sdc.py $(TILE_SDC) $(TILE_REPAIR_SELFTEST)/copy.sdc --extra "in:*lane_*=5" \
	    > $(TILE_REPAIR_SELFTEST)/extra.log 2>&1; then \
	  echo "the tile's repair copy passed an extra that matches no budget"; exit 1; fi
	@grep -q "no budget matches in:\*lane_\*" $(TILE_REPAIR_SELFTEST)/extra.log \
	  || { cat $(TILE_REPAIR_SELFTEST)/extra.log; echo "the tile's repair copy failed for another cause"; exit 1; }
	@test ! -e $(TILE_REPAIR_SELFTEST)/copy.sdc || { echo "the tile's repair copy was written"; exit 1; }
	@echo "the tile's repair copy fails on an extra that matches no budget as expected"

# Tile clock tree and repair
$(TILE_BUILD)/cts.stamp: $(TILE_BUILD)/6_place.odb $(TILE_BUILD)/spares_6_place.passed $(TILE_REPAIR_SDC) FORCE
	$(call stage_stamp,$< flow/tile/cts.tcl flow/common/repair_figures.tcl flow/common/thresholds.tcl $(TILE_LAYOUT_SDCS) $(TILE_REPAIR_SDC),$(CTS_SETTINGS))

$(TILE_BUILD)/7_cts.odb: $(TILE_BUILD)/cts.stamp
	@echo "clock tree of $(TILE_TOP)"
	@$(call stage_start,cts)
	TILE_SDC=$(TILE_REPAIR_SDC) TILE_SLEW_ALLOWANCE=$(TILE_SLEW_ALLOWANCE) $(call run_layout,flow/tile/cts.tcl,$(TILE_BUILD)/cts.log)
	@$(call stage_time,cts)
	@grep -E "^(cts: |Design area|worst slack|tns)" $(TILE_BUILD)/cts.log

# Tile routing
$(TILE_BUILD)/global_route.stamp: $(TILE_BUILD)/7_cts.odb $(TILE_BUILD)/spares_7_cts.passed $(TILE_REPAIR_SDC) FORCE
	$(call stage_stamp,$< flow/tile/global_route.tcl flow/common/repair_figures.tcl flow/common/thresholds.tcl flow/common/power_recovery.tcl $(TILE_LAYOUT_SDCS) $(TILE_REPAIR_SDC),$(ROUTE_SETTINGS))

$(TILE_BUILD)/8_global_route.odb: $(TILE_BUILD)/global_route.stamp
	@echo "global route of $(TILE_TOP)"
	@$(call stage_start,global_route)
	TILE_SDC=$(TILE_REPAIR_SDC) TILE_SLEW_ALLOWANCE=$(TILE_SLEW_ALLOWANCE) $(call run_layout,flow/tile/global_route.tcl,$(TILE_BUILD)/global_route.log)
	@$(call stage_time,global_route)
	@grep -E "^(global_route: |Design area|worst slack|tns)|GRT-9011" $(TILE_BUILD)/global_route.log

$(TILE_BUILD)/detail_route.stamp: $(TILE_BUILD)/8_global_route.odb $(TILE_BUILD)/spares_8_global_route.passed FORCE
	$(call stage_stamp,$< flow/tile/detail_route.tcl flow/common/power_recovery.tcl flow/common/thresholds.tcl $(TILE_LAYOUT_SDCS),$(ROUTE_SETTINGS))

$(TILE_BUILD)/9_detail_route.odb: $(TILE_BUILD)/detail_route.stamp
	@echo "detailed route of $(TILE_TOP)"
	@$(call stage_start,detail_route)
	TILE_SLEW_ALLOWANCE=$(TILE_SLEW_ALLOWANCE) $(call run_layout,flow/tile/detail_route.tcl,$(TILE_BUILD)/detail_route.log)
	@$(call stage_time,detail_route)
	@grep -E "^detailed route:" $(TILE_BUILD)/detail_route.log

# Tile final layout, netlist and parasitics
$(TILE_BUILD)/final.stamp: $(TILE_BUILD)/$(FINAL_SOURCE).odb $(TILE_BUILD)/spares_$(FINAL_SOURCE).passed FORCE
	$(call stage_stamp,$< flow/tile/final.tcl $(TILE_LAYOUT_SDCS),FINAL_SOURCE FILL_CELLS SLOW_LIBS FAST_LIBS)

$(TILE_BUILD)/final.odb: $(TILE_BUILD)/final.stamp
	@echo "final layout of $(TILE_TOP)"
	@$(call stage_start,final)
	TILE_SLEW_ALLOWANCE=$(TILE_SLEW_ALLOWANCE) $(call run_layout,flow/tile/final.tcl,$(TILE_BUILD)/final.log)
	@$(call stage_time,final)
	@grep -E "^(Design area|worst slack|tns)" $(TILE_BUILD)/final.log

$(TILE_BUILD)/final.def $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef: $(TILE_BUILD)/final.odb ;

# Tile stream
$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.odb flow/common/stream_gds.py
	@echo "stream of $(TILE_TOP)"
	@$(call stage_start,gds)
	$(PYTHON) flow/common/stream_gds.py --def $(TILE_BUILD)/final.def --lyt $(GDS_LAYER_TECH) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--cell-gds $(gds)) \
	  --top $(TILE_TOP) --out $@ > $(TILE_BUILD)/gds.log 2>&1 || $(call show_failure,$(TILE_BUILD)/gds.log)
	@$(call stage_time,gds)
	@tail -n 2 $(TILE_BUILD)/gds.log

# Tile views for the parent
# Each corner is written in a session of its own, from the routed tile.
$(TILE_BUILD)/views.stamp: $(TILE_BUILD)/final.odb FORCE
	$(call stage_stamp,$< $(TILE_BUILD)/final.spef flow/tile/views.tcl $(TILE_SDC),VIEW_CORNERS VIEW_ABSTRACT_CORNER)

$(TILE_BUILD)/views/$(TILE_TOP)_%.lib: $(TILE_BUILD)/views.stamp
	@mkdir -p $(@D)
	@echo "timing view of $(TILE_TOP) at $*"
	VIEW_CORNER=$* VIEW_LIBS="$(strip $(call kit_libs,$*))" SDC_PORT_DRIVERS=0 SDC_SCAN_FREE=0 \
	  $(call run_layout,flow/tile/views.tcl,$(TILE_BUILD)/views/$*.log)

# Tile pictures
$(TILE_BUILD)/$(TILE_TOP)_place.png: $(TILE_BUILD)/6_place.odb flow/tile/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TILE_BUILD)/6_place.def IMAGE_PNG=$@ IMAGE_HIDE="M1 M2" \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/tile/image.tcl > $(TILE_BUILD)/image.log 2>&1 \
	  || $(call show_failure,$(TILE_BUILD)/image.log)

$(TILE_BUILD)/$(TILE_TOP)_route.png: $(TILE_BUILD)/final.odb flow/tile/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TILE_BUILD)/final.def IMAGE_PNG=$@ IMAGE_HIDE="M1" \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/tile/image.tcl > $(TILE_BUILD)/image_route.log 2>&1 \
	  || $(call show_failure,$(TILE_BUILD)/image_route.log)

# Tile clock check
# Skew, insertion and clock slew of the routed tile, one corner and mode a
# session.
$(TILE_BUILD)/clock/%.tsv: $(TILE_BUILD)/final.odb scripts/clock_tree_check.tcl constraints/vix_tile.func.sdc \
  constraints/vix_tile.shift.sdc
	@mkdir -p $(@D)
	CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CHECK_LIBS="$(strip $(call kit_libs,$(word 2,$(subst _, ,$*))))" \
	  CHECK_SDC=constraints/$(TILE_TOP).$(word 1,$(subst _, ,$*)).sdc SDC_SCAN_FREE=0 \
	  CHECK_ODB=$(TILE_BUILD)/final.odb CHECK_SPEF=$(TILE_BUILD)/final.spef CHECK_CLOCK_PORTS=clk \
	  CHECK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CHECK_OUT=$@.new \
	  $(call run_layout,scripts/clock_tree_check.tcl,$(TILE_BUILD)/clock/$*.log)
	@grep -E "^(PASS|FAIL)" $(TILE_BUILD)/clock/$*.log
	mv $@.new $@

# Show that the clock check fails on a bad tree
CLOCK_BAD_LOG := $(TILE_BUILD)/clock/selftest.log
check-clock-selftest: $(TILE_BUILD)/final.odb
	@mkdir -p $(TILE_BUILD)/clock
	@if CHECK_MODE=func CHECK_CORNER=SS CHECK_LIBS="$(SLOW_LIBS)" CHECK_SDC=constraints/$(TILE_TOP).func.sdc \
	    SDC_SCAN_FREE=0 CHECK_ODB=$(TILE_BUILD)/final.odb CHECK_SPEF=$(TILE_BUILD)/final.spef \
	    CHECK_CLOCK_PORTS=clk CHECK_SKEW_LIMIT=1 CHECK_OUT=$(TILE_BUILD)/clock/selftest.tsv \
	    $(call layout_command,scripts/clock_tree_check.tcl) > $(CLOCK_BAD_LOG) 2>&1; then \
	  cat $(CLOCK_BAD_LOG); echo "the clock check passed a skew over 1 ps"; exit 1; fi
	@grep -q "^FAIL skew:" $(CLOCK_BAD_LOG) || { cat $(CLOCK_BAD_LOG); echo "the clock check failed for another cause"; exit 1; }
	@echo "the clock check fails on a skew limit of 1 ps as expected"

# Tile run times
times-tile:
	@cat $(TILE_BUILD)/*.seconds

# Tile equivalence with the RTL
TILE_EQUIV := $(TILE_BUILD)/equivalence
$(TILE_EQUIV)/in:
	mkdir -p $@

$(TILE_EQUIV)/in/ref.v: $(SYNTH_BUILD)/synth.stamp | $(TILE_EQUIV)/in
	$(call write_reference,$(TILE_TOP),$@,$(TILE_EQUIV)/in/ref.findings,$(SCAN_OUT_PORT),rtl/common,$(SLOW_LIBS),$(TILE_RTL),$(TILE_EQUIV)/reference.log)

$(TILE_EQUIV)/in/$(TILE_TOP).v: $(TILE_BUILD)/6_place.odb flow/tile/equivalence_netlist.tcl | $(TILE_EQUIV)/in
	EQUIV_SOURCE=6_place EQUIV_NETLIST=$@ $(call run_layout,flow/tile/equivalence_netlist.tcl,$(TILE_EQUIV)/netlist.log)

$(TILE_EQUIV)/in/stages: $(SYNTH_BUILD)/$(TILE_TOP).v | $(TILE_EQUIV)/in
	rm -rf $@
	cp -r $(SYNTH_BUILD)/$(TILE_TOP).stages $@

$(TILE_EQUIV)/job.yaml: tools/tools.mk flow/tile/settings.mk | $(TILE_EQUIV)/in
	$(file >$@,$(call equivalence_job,$(TILE_TOP),in/ref.v,in/$(TILE_TOP).v,$(SLOW_LIBS),clk,$(SCAN_ENABLE_PORT),in/stages))

$(TILE_EQUIV)/passed: $(TILE_EQUIV)/job.yaml $(TILE_EQUIV)/in/ref.v $(TILE_EQUIV)/in/$(TILE_TOP).v $(TILE_EQUIV)/in/stages
	@echo "equivalence of the placed $(TILE_TOP) with its RTL"
	rm -f $@
	$(call run_equivalence,$(TILE_EQUIV))
	@tail -n 1 $(TILE_EQUIV)/run.log
	touch $@

# Routed tile equivalence with the RTL
TILE_EQUIV_FINAL := $(TILE_BUILD)/equivalence_final
$(TILE_EQUIV_FINAL)/in:
	mkdir -p $@

$(TILE_EQUIV_FINAL)/in/ref.v: $(TILE_EQUIV)/in/ref.v | $(TILE_EQUIV_FINAL)/in
	cp $< $@
	cp $<.boxes $@.boxes

$(TILE_EQUIV_FINAL)/in/$(TILE_TOP).v: $(TILE_BUILD)/final.odb flow/tile/equivalence_netlist.tcl | $(TILE_EQUIV_FINAL)/in
	EQUIV_SOURCE=final EQUIV_NETLIST=$@ $(call run_layout,flow/tile/equivalence_netlist.tcl,$(TILE_EQUIV_FINAL)/netlist.log)

$(TILE_EQUIV_FINAL)/in/stages: $(TILE_EQUIV)/in/stages | $(TILE_EQUIV_FINAL)/in
	rm -rf $@
	cp -r $< $@

$(TILE_EQUIV_FINAL)/job.yaml: tools/tools.mk flow/tile/settings.mk | $(TILE_EQUIV_FINAL)/in
	$(file >$@,$(call equivalence_job,$(TILE_TOP),in/ref.v,in/$(TILE_TOP).v,$(SLOW_LIBS),clk,$(SCAN_ENABLE_PORT),in/stages))

$(TILE_EQUIV_FINAL)/passed: $(TILE_EQUIV_FINAL)/job.yaml $(TILE_EQUIV_FINAL)/in/ref.v \
  $(TILE_EQUIV_FINAL)/in/$(TILE_TOP).v $(TILE_EQUIV_FINAL)/in/stages
	@echo "equivalence of the routed $(TILE_TOP) with its RTL"
	rm -f $@
	@$(call stage_start,equivalence_final)
	$(call run_equivalence,$(TILE_EQUIV_FINAL))
	@$(call stage_time,equivalence_final)
	@tail -n 1 $(TILE_EQUIV_FINAL)/run.log
	touch $@

# Tile floorplan and scan check
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py \
  --lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
  --utilization $(TILE_UTILIZATION) --tolerance $(CHECK_UTILIZATION_TOLERANCE) --allowance $(TILE_ALLOWANCE) \
  --pin-order "$(TILE_PIN_ORDER)" --pin-layers "$(TILE_PIN_LAYERS)" --pin-edge bottom \
  --signal-layers $(SIGNAL_LAYERS) --top-layer M6 --tap-cell $(TAP_CELL) --tap-reach $(CHECK_TAP_REACH) \
  --chains $(SCAN_CHAINS) --max-length $(SCAN_MAX_LENGTH) --end-avoid '$(SCAN_END_AVOID)' \
  --scan-in $(SCAN_IN_PORT) --scan-out $(SCAN_OUT_PORT) --slvt-limit $(SLVT_LIMIT_PCT) \
  --spare-pattern 'spare_*' --spare-limit $(TILE_SPARE_LIMIT_PCT)

$(TILE_BUILD)/check_floorplan.passed: $(TILE_BUILD)/6_place.odb scripts/check_floorplan.py flow/tile/settings.mk
	rm -f $@
	$(CHECK_FLOORPLAN) --def $(TILE_BUILD)/6_place.def --figures $(TILE_BUILD)/floorplan.figures \
	  --chain-file $(TILE_BUILD)/scan_chains.tsv
	touch $@

# The same check on the routed tile, fill left out
$(TILE_BUILD)/check_final.passed: $(TILE_BUILD)/final.odb scripts/check_floorplan.py flow/tile/settings.mk
	rm -f $@
	$(CHECK_FLOORPLAN) --def $(TILE_BUILD)/final.def --figures $(TILE_BUILD)/floorplan.figures \
	  --chain-file $(TILE_BUILD)/scan_chains.tsv --filled
	touch $@

# Show that the check fails on a bad layout
CHECK_BAD_LOG := $(TILE_BUILD)/check_floorplan_bad.log
check-floorplan-selftest:
	@mkdir -p $(TILE_BUILD)
	@case=tests/cases/check_floorplan_bad; \
	if $(CHECK_FLOORPLAN) --def $$case/tile.def --figures $$case/floorplan.figures \
	    --chain-file $$case/scan_chains.tsv > $(CHECK_BAD_LOG) 2>&1; then \
	  cat $(CHECK_BAD_LOG); echo "check_floorplan passed a bad layout"; exit 1; fi; \
	while read -r expected; do \
	  grep -qF "FAIL $$expected:" $(CHECK_BAD_LOG) \
	    || { cat $(CHECK_BAD_LOG); echo "check_floorplan missed: $$expected"; exit 1; }; \
	done < $$case/expected_failures.txt; \
	echo "check_floorplan fails on $$case as expected"

# Show that the fill check fails on rows left open
FILL_BAD_LOG := $(TILE_BUILD)/check_fill_bad.log
check-fill-selftest: $(TILE_BUILD)/6_place.odb
	@if $(CHECK_FLOORPLAN) --def $(TILE_BUILD)/6_place.def --figures $(TILE_BUILD)/floorplan.figures \
	    --chain-file $(TILE_BUILD)/scan_chains.tsv --filled > $(FILL_BAD_LOG) 2>&1; then \
	  cat $(FILL_BAD_LOG); echo "check_floorplan passed a layout without fill"; exit 1; fi
	@grep -q "^FAIL rows filled:" $(FILL_BAD_LOG) || { cat $(FILL_BAD_LOG); echo "check_floorplan failed for another cause"; exit 1; }
	@echo "check_floorplan fails on the unfilled placement as expected"

# Early sign-off of the placed tile
early-tile: $(TILE_BUILD)/6_place.odb
	SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 SDC_SLEW_CHARGES=0 signoff run $(TILE_SIGNOFF) --early $(TILE_BUILD)/6_place.def

clean-tile:
	rm -rf $(SYNTH_BUILD) $(TILE_BUILD)
clean: clean-tile

# Top level
-include flow/unit/unit.mk

# Testbench and model
export BENCH_SIMULATOR := $(CURDIR)/tools/simulator.sh
include tb/bench.mk
include tb/checks.mk

include formal/proof.mk

# Prove each changed module equal to release 3.0's RTL
# The release's sources are written from its commit, so the clone needs that
# commit in its history.
RTL_RELEASE := 1bb8170
RTL_EQUIVALENCE_LIST := formal/rtl_equivalence.tsv
# Each broken copy must fail: a credit limit one higher, and sign-off's
# surviving tile mutant 24, which the locked bench misses.
RTL_EQUIVALENCE_PATCHES := tests/equivalence/staging_credit_limit_high.patch tests/equivalence/staging_mutant_24.patch
.PHONY: rtl-equivalence rtl-equivalence-selftest
rtl-equivalence:
	RTL_RELEASE=$(RTL_RELEASE) tools/rtl_equivalence.sh prove $(RTL_EQUIVALENCE_LIST) $(FORMAL_BUILD)/rtl_equivalence

# Check that the proof fails on a listed module with a fault
rtl-equivalence-selftest:
	@for patch in $(RTL_EQUIVALENCE_PATCHES); do \
	  RTL_RELEASE=$(RTL_RELEASE) tools/rtl_equivalence.sh selftest $(RTL_EQUIVALENCE_LIST) \
	    $(FORMAL_BUILD)/rtl_equivalence_$$(basename $$patch .patch) $$patch || exit 1; done

.PHONY: model-cases ci-unit ci bench-cycles-selftest
model-cases: bench-check-cases

# Show that the bench's CYCLES check fails on a count one low and one high,
# and that the reference model agrees with a traced run and rejects a wrong
# count in it
bench-cycles-selftest:
	SELFTEST_BUILD=$(BUILD)/bench/cycles_selftest tests/cycles/cycles_selftest.sh

# Show that the bench's clock edge check fails on the old clock start
.PHONY: bench-clock-selftest
bench-clock-selftest:
	SELFTEST_BUILD=$(BUILD)/bench/clock_selftest tests/clock/clock_selftest.sh

# Bench clock period
# It reads the logs that the bench left, so run it after the bench, as in
# make bench bench-period.
BENCH_OUT = $(or $(BENCH_BUILD),$(BUILD)/bench)
.PHONY: bench-period bench-period-selftest
bench-period:
	$(PYTHON) scripts/bench_period.py --period-ns $(BENCH_PERIOD_NS) $(BENCH_OUT)

bench-period-selftest:
	scripts/bench_period_selftest.sh $(BENCH_OUT) $(BENCH_PERIOD_NS) $(BUILD)/bench_period

ci-unit: views-tile place-unit early-unit check-power-sources-unit check-floorplan-unit-selftest check-unit

# Landing checks
ci:
	scripts/ci_checks.sh

# Four-state runs from X after each reset, on the RTL
# make xcheck-netlist runs the same on the routed netlists.
.PHONY: xcheck
xcheck:
	BENCH_STATES=four BENCH_BUILD=$(BUILD)/bench/xcheck tb/run_bench.sh sim test=core_reset test=reg_reset test=registers

# Sign-off power sources
# The committed tables are generated from the grids' feed points, and the
# check fails where a grid has moved them.
TILE_FEEDS_WHAT := feed points where the parent's M7 straps cross the tile's M6 straps
UNIT_FEEDS_WHAT := feed points on the M9 mesh under the 16 um VDD and VSS bumps
.PHONY: power-sources check-power-sources
TILE_POWER_SOURCES := signoff/$(TILE_TOP)$(PART_SUFFIX).power.toml
UNIT_POWER_SOURCES := signoff/$(UNIT_TOP)$(PART_SUFFIX).power.toml
power-sources: $(TILE_BUILD)/2_pdn.odb $(UNIT_BUILD)/2_pdn.odb
	$(PYTHON) scripts/power_sources.py $(TILE_BUILD)/feed_points.tsv $(TILE_POWER_SOURCES) --what "$(TILE_FEEDS_WHAT)"
	$(PYTHON) scripts/power_sources.py $(UNIT_BUILD)/bump_feeds.tsv $(UNIT_POWER_SOURCES) --what "$(UNIT_FEEDS_WHAT)"

check-power-sources: $(TILE_BUILD)/2_pdn.odb
	$(PYTHON) scripts/power_sources.py $(TILE_BUILD)/feed_points.tsv $(TILE_BUILD)/vix_tile.power.toml --what "$(TILE_FEEDS_WHAT)"
	diff -I '^# generated' $(TILE_POWER_SOURCES) $(TILE_BUILD)/vix_tile.power.toml \
	  || { echo "$(TILE_POWER_SOURCES) is stale: run make power-sources"; exit 1; }

check-power-sources-unit: $(UNIT_BUILD)/2_pdn.odb
	$(PYTHON) scripts/power_sources.py $(UNIT_BUILD)/bump_feeds.tsv $(UNIT_BUILD)/vix_unit.power.toml --what "$(UNIT_FEEDS_WHAT)"
	diff -I '^# generated' $(UNIT_POWER_SOURCES) $(UNIT_BUILD)/vix_unit.power.toml \
	  || { echo "$(UNIT_POWER_SOURCES) is stale: run make power-sources"; exit 1; }

# Tile input slews from the routed unit
# The table gives the worst slew at the tile pins of the routed top for each
# group of ports, at SS with the tile's SS view, and is measured again
# whenever the routed top changes. Point SLEWS_UNIT_BUILD and SLEWS_TILE_LIB
# at another build to measure that one.
SLEWS_UNIT_BUILD ?= $(UNIT_BUILD)
SLEWS_TILE_LIB ?= $(TILE_BUILD)/views/$(TILE_TOP)_SS.lib
SLEWS_GROUPS := load_a_* load_b_* store_ready seg_* rst_n scan_en scan_in* test_mode
SLEWS_STEP := 5
SLEWS_BUILD := $(BUILD)/slews
SLEWS_TABLE := $(SLEWS_BUILD)/tile_slews_$(PART).tcl
SLEWS_UNIT_SPEF := $(SLEWS_BUILD)/$(UNIT_TOP)_SS.spef

# Extraction of the routed layouts
# The slews and the charges are taken on an extraction of each level's
# routed DEF in OpenROAD with the kit's rules, made as sign-off makes its
# own. The layout tool's final.spef gave slews up to 12 ps lower on load_b_*
# and charges up to 0.8 ps short of what sign-off's extraction costs
# (runs/tile-slews-1.rst).
# The kit's technology LEF and rules give the cuts no resistance. The ohms
# below are the kilohms of the kit's setRC.tcl, and V9, which it leaves
# out, takes V8's.
SLEWS_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
SLEWS_CUT_OHMS := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
SLEWS_EXTRACTION_SETTINGS := TECH_LEF CELL_LEFS SLEWS_RULES SLEWS_CUT_OHMS

# $(call slews_extraction,DEF,EXTRA_LEFS,CUT_OHMS,SPEF)
slews_extraction = EXTRACT_DEF=$(1) EXTRACT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(2)" EXTRACT_RULES=$(SLEWS_RULES) \
  EXTRACT_CUT_OHMS="$(3)" EXTRACT_SPEF=$(4) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/slews_extraction.tcl

# $(call slews_extract,DEF,EXTRA_LEFS,SPEF,LOG)
slews_extract = $(call slews_extraction,$(1),$(2),$(SLEWS_CUT_OHMS),$(3)) > $(4) 2>&1 || $(call show_failure,$(4))

# Show that the extraction fails on a layout without wires and on a cut
# that is not one
SLEWS_EXTRACTION_BAD := $(SLEWS_BUILD)/extraction_selftest
.PHONY: slews-extraction-selftest
slews-extraction-selftest: $(TILE_BUILD)/6_place.odb $(TILE_BUILD)/final.odb
	@mkdir -p $(SLEWS_EXTRACTION_BAD)
	@if $(call slews_extraction,$(TILE_BUILD)/6_place.def,,$(SLEWS_CUT_OHMS),$(SLEWS_EXTRACTION_BAD)/placed.spef) \
	    > $(SLEWS_EXTRACTION_BAD)/placed.log 2>&1; then \
	  tail -n 5 $(SLEWS_EXTRACTION_BAD)/placed.log; echo "the extraction passed a layout without wires"; exit 1; fi
	@grep "nothing was extracted from 6_place.def" $(SLEWS_EXTRACTION_BAD)/placed.log \
	  || { tail -n 20 $(SLEWS_EXTRACTION_BAD)/placed.log; echo "the extraction failed for another cause"; exit 1; }
	@if $(call slews_extraction,$(TILE_BUILD)/final.def,,M1 17.2,$(SLEWS_EXTRACTION_BAD)/metal.spef) \
	    > $(SLEWS_EXTRACTION_BAD)/metal.log 2>&1; then \
	  tail -n 5 $(SLEWS_EXTRACTION_BAD)/metal.log; echo "the extraction passed a metal layer as a cut"; exit 1; fi
	@grep "M1 is not a cut layer" $(SLEWS_EXTRACTION_BAD)/metal.log \
	  || { tail -n 20 $(SLEWS_EXTRACTION_BAD)/metal.log; echo "the extraction failed for another cause"; exit 1; }
	@test ! -e $(SLEWS_EXTRACTION_BAD)/placed.spef -a ! -e $(SLEWS_EXTRACTION_BAD)/metal.spef \
	  || { echo "the extraction wrote a file"; exit 1; }
	@echo "the extraction fails on a layout without wires and on a metal layer as a cut as expected"

# $(call tile_pin_slews,GROUPS,SPEF,SOURCE,OUT)
tile_pin_slews = SLEWS_LIBS="$(SLOW_LIBS)" SLEWS_TILE_LIB=$(SLEWS_TILE_LIB) \
  SLEWS_ODB=$(SLEWS_UNIT_BUILD)/final.odb SLEWS_SPEF=$(2) \
  SLEWS_SDC=constraints/$(UNIT_TOP).func.sdc SDC_SCAN_FREE=1 SLEWS_TILE_MASTER=$(UNIT_TILE_MASTER) \
  SLEWS_TILE_COUNT=$(UNIT_TILE_COUNT) SLEWS_GROUPS='$(1)' SLEWS_STEP=$(SLEWS_STEP) \
  SLEWS_SOURCE='$(3)' SLEWS_OUT=$(4)

.PHONY: tile-pin-slews tile-pin-slews-selftest
tile-pin-slews: $(SLEWS_TABLE)

# Extract the routed top
$(SLEWS_BUILD)/unit_extraction.stamp: $(SLEWS_UNIT_BUILD)/final.odb FORCE
	$(call stage_stamp,$(SLEWS_UNIT_BUILD)/final.def $(UNIT_TILE_LEF) scripts/slews_extraction.tcl,$(SLEWS_EXTRACTION_SETTINGS))

$(SLEWS_UNIT_SPEF): $(SLEWS_BUILD)/unit_extraction.stamp
	@echo "extraction of $(UNIT_TOP) for the tile's input slews"
	$(call slews_extract,$(SLEWS_UNIT_BUILD)/final.def,$(UNIT_TILE_LEF),$@,$(SLEWS_BUILD)/$(UNIT_TOP)_extraction.log)
	@tail -n 1 $(SLEWS_BUILD)/$(UNIT_TOP)_extraction.log

# Measure the slews at the tile pins
$(SLEWS_BUILD)/tile_slews.stamp: $(SLEWS_UNIT_SPEF) FORCE
	$(call stage_stamp,$(SLEWS_UNIT_BUILD)/final.odb $(SLEWS_UNIT_SPEF) $(SLEWS_TILE_LIB) constraints/$(UNIT_TOP).func.sdc \
	  scripts/tile_pin_slews.tcl,SLEWS_GROUPS SLEWS_STEP SLOW_LIBS UNIT_TILE_MASTER UNIT_TILE_COUNT)

$(SLEWS_TABLE): $(SLEWS_BUILD)/tile_slews.stamp
	@echo "input slews at the tile pins of $(UNIT_TOP)"
	@$(call tile_pin_slews,$(SLEWS_GROUPS),$(SLEWS_UNIT_SPEF),$(SLEWS_UNIT_BUILD)/final.def,$@) \
	  $(call run_unit_layout,scripts/tile_pin_slews.tcl,$(SLEWS_BUILD)/tile_pin_slews.log)
	@grep "^tile pin slews:" $(SLEWS_BUILD)/tile_pin_slews.log

# Show that the measurement fails on a group that matches no pin
SLEWS_BAD_GROUP := load_a_* lane_*
tile-pin-slews-selftest: $(SLEWS_UNIT_SPEF)
	@mkdir -p $(SLEWS_BUILD)
	@rm -f $(SLEWS_BUILD)/selftest.tcl
	@if $(call tile_pin_slews,$(SLEWS_BAD_GROUP),$(SLEWS_UNIT_SPEF),$(SLEWS_UNIT_BUILD)/final.def,$(SLEWS_BUILD)/selftest.tcl) \
	    $(call run_unit_layout_status,scripts/tile_pin_slews.tcl,$(SLEWS_BUILD)/selftest.log); then \
	  tail -n 5 $(SLEWS_BUILD)/selftest.log; echo "the slew measurement passed a group without pins"; exit 1; fi
	@grep "lane_\* matches no input pin" $(SLEWS_BUILD)/selftest.log \
	  || { tail -n 20 $(SLEWS_BUILD)/selftest.log; echo "the slew measurement failed for another cause"; exit 1; }
	@test ! -e $(SLEWS_BUILD)/selftest.tcl || { echo "the slew measurement wrote a table"; exit 1; }
	@echo "the slew measurement fails on a group without pins as expected"

# Tile input slews at global route
# The same groups measured on the top's global route checkpoint at SS, on
# the wires that global route estimates, and held to the grade's slews on
# the same estimate (SLEWS_GRT_REFERENCE, TILE_INPUT_SLEWS_GRT). The estimate reads up to 39 ps
# off the extraction by group (runs/tile-pin-slews-grt-1.rst), so the
# extracted figures bound only the routed top. The self-test bounds one
# group at 1 ps.
SLEWS_GRT_ODB ?= $(UNIT_BUILD)/8_global_route.odb
SLEWS_GRT_REFERENCE ?= $(TILE_INPUT_SLEWS_GRT)
SLEWS_GRT_BUILD := $(SLEWS_BUILD)/global_route
SLEWS_GRT_LOWERED := store_ready
slews_grt = SLEWS_ODB=$(SLEWS_GRT_ODB) SLEWS_REFERENCE=$(1) SLEWS_SIGNAL_LAYERS=$(UNIT_SIGNAL_LAYERS) \
  SLEWS_CLOCK_LAYERS=$(UNIT_CLOCK_LAYERS)

.PHONY: check-tile-pin-slews-grt check-tile-pin-slews-grt-selftest
check-tile-pin-slews-grt: $(SLEWS_GRT_REFERENCE) scripts/tile_pin_slews.tcl
	@[ -s $(SLEWS_GRT_ODB) ] || { echo "$(SLEWS_GRT_ODB) is missing: run make global-route-unit first"; exit 1; }
	@mkdir -p $(SLEWS_GRT_BUILD)
	@echo "input slews at the tile pins of $(SLEWS_GRT_ODB) against $(SLEWS_GRT_REFERENCE)"
	@$(call tile_pin_slews,$(SLEWS_GROUPS),,$(SLEWS_GRT_ODB),$(SLEWS_GRT_BUILD)/tile_pin_slews.tsv) \
	  $(call slews_grt,$(SLEWS_GRT_REFERENCE)) $(call run_unit_layout,scripts/tile_pin_slews.tcl,$(SLEWS_GRT_BUILD)/tile_pin_slews.log)
	@grep -E "^(PASS |FAIL )?tile pin slews:" $(SLEWS_GRT_BUILD)/tile_pin_slews.log

check-tile-pin-slews-grt-selftest: $(SLEWS_GRT_REFERENCE) scripts/tile_pin_slews.tcl
	@[ -s $(SLEWS_GRT_ODB) ] || { echo "$(SLEWS_GRT_ODB) is missing: run make global-route-unit first"; exit 1; }
	@mkdir -p $(SLEWS_GRT_BUILD)
	@awk -F'\t' -v OFS='\t' '$$1 == "$(SLEWS_GRT_LOWERED)" { $$2 = 1; $$3 = 1; found = 1 } { print } \
	  END { if (!found) exit 1 }' $(SLEWS_GRT_REFERENCE) > $(SLEWS_GRT_BUILD)/lowered.tsv \
	  || { echo "$(SLEWS_GRT_REFERENCE) has no group $(SLEWS_GRT_LOWERED)"; exit 1; }
	@if $(call tile_pin_slews,$(SLEWS_GROUPS),,$(SLEWS_GRT_ODB),$(SLEWS_GRT_BUILD)/selftest.tsv) \
	    $(call slews_grt,$(SLEWS_GRT_BUILD)/lowered.tsv) $(call run_unit_layout_status,scripts/tile_pin_slews.tcl,$(SLEWS_GRT_BUILD)/selftest.log); then \
	  grep "tile pin slews: $(SLEWS_GRT_LOWERED) " $(SLEWS_GRT_BUILD)/selftest.log; \
	  echo "the slew check passed a reference with $(SLEWS_GRT_LOWERED) bounded at 1 ps"; exit 1; fi
	@grep "^FAIL tile pin slews: $(SLEWS_GRT_LOWERED) " $(SLEWS_GRT_BUILD)/selftest.log \
	  || { tail -n 20 $(SLEWS_GRT_BUILD)/selftest.log; echo "the slew check failed for another cause"; exit 1; }
	@echo "the slew check fails on a reference with $(SLEWS_GRT_LOWERED) bounded at 1 ps as expected"

# Tile input slews of the routed top
# The same groups on the top's own extraction of its routed layout, held to
# the slews that the tile's allowance assumes (TILE_INPUT_SLEWS).
SLEWS_ROUTED_REFERENCE ?= $(TILE_INPUT_SLEWS)
.PHONY: check-tile-pin-slews-routed
check-tile-pin-slews-routed: $(SLEWS_UNIT_SPEF) $(SLEWS_ROUTED_REFERENCE) scripts/tile_pin_slews.tcl
	@mkdir -p $(SLEWS_BUILD)/routed
	@echo "input slews at the tile pins of $(SLEWS_UNIT_BUILD)/final.odb against $(SLEWS_ROUTED_REFERENCE)"
	@$(call tile_pin_slews,$(SLEWS_GROUPS),$(SLEWS_UNIT_SPEF),$(SLEWS_UNIT_BUILD)/final.def,$(SLEWS_BUILD)/routed/tile_pin_slews.tsv) \
	  SLEWS_REFERENCE=$(SLEWS_ROUTED_REFERENCE) $(call run_unit_layout,scripts/tile_pin_slews.tcl,$(SLEWS_BUILD)/routed/tile_pin_slews.log)
	@grep -E "^(PASS |FAIL )?tile pin slews:" $(SLEWS_BUILD)/routed/tile_pin_slews.log

# Top delays into and out of the tile pins
# The top's buffer and wire delay of each port group between the unit's pin
# and a tile's pin, on the top's own extraction at SS, with the unit's
# budget and the derate on the top's tree ahead of the tiles, is held to the
# grade's tile budget. The self-test lowers the load valid budget to the
# unit's own 500 ps, which no top can meet.
ARRIVALS_BUILD := $(SLEWS_BUILD)/arrivals
# $(call tile_pin_arrivals,GRADE_FILE,OUT)
tile_pin_arrivals = VIX_GRADE=$(VIX_GRADE) SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 ARRIVALS_GRADE_FILE=$(1) \
  ARRIVALS_LIBS="$(SLOW_LIBS)" ARRIVALS_TILE_LIB=$(SLEWS_TILE_LIB) ARRIVALS_ODB=$(SLEWS_UNIT_BUILD)/final.odb \
  ARRIVALS_SPEF=$(SLEWS_UNIT_SPEF) ARRIVALS_SDC=constraints/$(UNIT_TOP).func.sdc \
  ARRIVALS_TILE_MASTER=$(UNIT_TILE_MASTER) ARRIVALS_TILE_COUNT=$(UNIT_TILE_COUNT) ARRIVALS_OUT=$(2)

.PHONY: check-tile-pin-arrivals check-tile-pin-arrivals-selftest
check-tile-pin-arrivals: $(SLEWS_UNIT_SPEF) $(GRADE_FILE) scripts/tile_pin_arrivals.tcl
	@mkdir -p $(ARRIVALS_BUILD)
	@echo "top delays at the tile pins of $(SLEWS_UNIT_BUILD)/final.odb against $(GRADE_FILE)"
	@$(call tile_pin_arrivals,$(GRADE_FILE),$(ARRIVALS_BUILD)/tile_pin_arrivals.tsv) \
	  $(call run_unit_layout,scripts/tile_pin_arrivals.tcl,$(ARRIVALS_BUILD)/tile_pin_arrivals.log)
	@grep -E "^(PASS |FAIL )?tile pin arrivals:" $(ARRIVALS_BUILD)/tile_pin_arrivals.log

check-tile-pin-arrivals-selftest: $(SLEWS_UNIT_SPEF) $(GRADE_FILE) scripts/tile_pin_arrivals.tcl
	@mkdir -p $(ARRIVALS_BUILD)
	@{ cat $(GRADE_FILE); echo "set grade_tile_load_valid_input 500"; } > $(ARRIVALS_BUILD)/lowered.tcl
	@if $(call tile_pin_arrivals,$(ARRIVALS_BUILD)/lowered.tcl,$(ARRIVALS_BUILD)/selftest.tsv) \
	    $(call run_unit_layout_status,scripts/tile_pin_arrivals.tcl,$(ARRIVALS_BUILD)/selftest.log); then \
	  grep "tile pin arrivals:" $(ARRIVALS_BUILD)/selftest.log; \
	  echo "the arrival check passed a load valid budget of 500 ps"; exit 1; fi
	@grep "^FAIL tile pin arrivals: load_valid " $(ARRIVALS_BUILD)/selftest.log \
	  || { tail -n 20 $(ARRIVALS_BUILD)/selftest.log; echo "the arrival check failed for another cause"; exit 1; }
	@echo "the arrival check fails on a load valid budget of 500 ps as expected"

# Slews with the top's sign-off extraction
# The checks below run after the whole runs and read the extraction of
# SLEWS_UNIT_RUN, by default the top's last whole run.
SLEWS_UNIT_RUN ?= $(UNIT_SIGNOFF_RUN)
SLEWS_SIGNOFF_BUILD := $(SLEWS_BUILD)/signoff
SLEWS_SIGNOFF_TABLE := $(SLEWS_SIGNOFF_BUILD)/tile_slews_$(PART).tcl

.PHONY: tile-pin-slews-signoff check-tile-slews
tile-pin-slews-signoff:
	@mkdir -p $(SLEWS_SIGNOFF_BUILD)
	@[ -s $(SLEWS_UNIT_RUN)/parasitics/SS.spef ] \
	  || { echo "$(SLEWS_UNIT_RUN) holds no SS extraction: run the top's sign-off first"; exit 1; }
	@echo "input slews at the tile pins of $(SLEWS_UNIT_RUN)"
	@$(call tile_pin_slews,$(SLEWS_GROUPS),$(SLEWS_UNIT_RUN)/parasitics/SS.spef,the sign-off run $(notdir $(abspath $(SLEWS_UNIT_RUN))),$(SLEWS_SIGNOFF_TABLE)) \
	  $(call run_unit_layout,scripts/tile_pin_slews.tcl,$(SLEWS_SIGNOFF_BUILD)/tile_pin_slews.log)
	@grep "^tile pin slews:" $(SLEWS_SIGNOFF_BUILD)/tile_pin_slews.log

# Show that the table gives the slews of sign-off's extraction
check-tile-slews: $(SLEWS_TABLE) tile-pin-slews-signoff
	@diff -I '^#' $(SLEWS_TABLE) $(SLEWS_SIGNOFF_TABLE) \
	  || { echo "$(SLEWS_TABLE) differs from the slews of $(SLEWS_UNIT_RUN)"; exit 1; }
	@echo "$(SLEWS_TABLE) gives the slews of $(SLEWS_UNIT_RUN)"

# Tile input slew charges
# Sign-off reads each mode's input budgets again from
# constraints/vix_tile.MODE.slews.sdc, raised by the setup slack that the
# measured slews cost on the routed tile. The costs are taken at SS on the
# tile's own extraction, and are measured again whenever the routed tile or
# the slews table changes.
CHARGES_GROUPS := load_a_valid load_a_data* load_b_valid load_b_data* store_ready seg_* rst_n scan_en scan_in* test_mode
CHARGES_UNTIMED := test_mode scan_en
CHARGES_MODES := func shift
CHARGES_SDCS := $(foreach mode,$(CHARGES_MODES),constraints/$(TILE_TOP).$(mode).sdc) constraints/$(TILE_TOP).context.sdc
CHARGES_TABLE := $(SLEWS_BUILD)/tile_slew_charges_$(PART).tcl
CHARGES_BUILD := $(SLEWS_BUILD)/charges
CHARGES_TILE_SPEF := $(SLEWS_BUILD)/$(TILE_TOP)_SS.spef

# $(call tile_slew_charges,MODE,CORNER,PHASE,GROUPS,UNTIMED,EXTRA_SDC,SPEF,SOURCE,SLEWS,FOLDER)
tile_slew_charges = VIX_GRADE=$(VIX_GRADE) SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 SDC_SLEW_CHARGES=1 \
  CHARGES_MODE=$(1) CHARGES_CORNER=$(2) CHARGES_PHASE=$(3) CHARGES_GROUPS='$(4)' CHARGES_UNTIMED='$(5)' \
  CHARGES_LIBS="$(if $(filter FF,$(2)),$(FAST_LIBS),$(SLOW_LIBS))" CHARGES_ODB=$(TILE_BUILD)/final.odb \
  CHARGES_SPEF=$(7) CHARGES_SOURCE='$(8)' \
  CHARGES_SDCS='constraints/$(TILE_TOP).$(1).sdc constraints/$(TILE_TOP).context.sdc $(6)' \
  CHARGES_SLEWS=$(9) CHARGES_STEP=1 CHARGES_TABLE=$(10)/$(1)_$(2).tsv

# On the tile's own extraction at SS, and with the same wires at FF, since
# sign-off's check of the charges times both corners and a slew can cost more
# at FF (rst_n on one layout: 4.8 ps at SS, 5.1 ps at FF)
# $(call charges_own,MODE,PHASE,GROUPS,UNTIMED,EXTRA_SDC)
charges_own = $(call tile_slew_charges,$(1),SS,$(2),$(3),$(4),$(5),$(CHARGES_TILE_SPEF),$(TILE_BUILD)/final.def,$(SLEWS_TABLE),$(CHARGES_BUILD))
charges_own_fast = $(call tile_slew_charges,$(1),FF,$(2),$(3),$(4),$(5),$(CHARGES_TILE_SPEF),$(TILE_BUILD)/final.def,$(SLEWS_TABLE),$(CHARGES_BUILD))

.PHONY: tile-slew-charges tile-slew-charges-check tile-slew-charges-selftest
tile-slew-charges: $(CHARGES_TABLE)

# Extract the routed tile
$(SLEWS_BUILD)/tile_extraction.stamp: $(TILE_BUILD)/final.odb FORCE
	$(call stage_stamp,$(TILE_BUILD)/final.def scripts/slews_extraction.tcl,$(SLEWS_EXTRACTION_SETTINGS))

$(CHARGES_TILE_SPEF): $(SLEWS_BUILD)/tile_extraction.stamp
	@echo "extraction of $(TILE_TOP) for its input slew charges"
	$(call slews_extract,$(TILE_BUILD)/final.def,,$@,$(SLEWS_BUILD)/$(TILE_TOP)_extraction.log)
	@tail -n 1 $(SLEWS_BUILD)/$(TILE_TOP)_extraction.log

# Charge each group the cost of its slews
$(SLEWS_BUILD)/charges.stamp: $(CHARGES_TILE_SPEF) $(SLEWS_TABLE) FORCE
	$(call stage_stamp,$(TILE_BUILD)/final.odb $(CHARGES_TILE_SPEF) $(SLEWS_TABLE) $(CHARGES_SDCS) \
	  scripts/tile_slew_charges.tcl,CHARGES_GROUPS CHARGES_UNTIMED CHARGES_MODES SLOW_LIBS FAST_LIBS)

$(CHARGES_TABLE): $(SLEWS_BUILD)/charges.stamp
	@mkdir -p $(CHARGES_BUILD)
	@$(foreach mode,$(CHARGES_MODES),$(call charges_own,$(mode),measure,$(CHARGES_GROUPS),$(CHARGES_UNTIMED)) \
	  CHARGES_OUT=$(CHARGES_BUILD)/$(mode)_SS.tcl \
	  $(call run_unit_layout,scripts/tile_slew_charges.tcl,$(CHARGES_BUILD)/$(mode)_SS_measure.log) \
	  && grep "^tile slew charges" $(CHARGES_BUILD)/$(mode)_SS_measure.log \
	  && $(call charges_own_fast,$(mode),measure,$(CHARGES_GROUPS),$(CHARGES_UNTIMED)) \
	  CHARGES_OUT=$(CHARGES_BUILD)/$(mode).tcl CHARGES_EARLIER=$(CHARGES_BUILD)/$(mode)_SS.tcl \
	  $(call run_unit_layout,scripts/tile_slew_charges.tcl,$(CHARGES_BUILD)/$(mode)_FF_measure.log) \
	  && grep "^tile slew charges" $(CHARGES_BUILD)/$(mode)_FF_measure.log;)
	@{ echo "# Tile input slew charges"; \
	  echo "# generated by scripts/tile_slew_charges.tcl (make tile-slew-charges), do not edit"; \
	  echo "#"; \
	  echo "# Setup slack in ps that the slews of $(SLEWS_TABLE) cost each group"; \
	  echo "# of input ports, read by constraints/$(TILE_TOP).MODE.slews.sdc."; \
	  for mode in $(CHARGES_MODES); do echo; cat $(CHARGES_BUILD)/$$mode.tcl; done; } > $@.new
	@mv $@.new $@
	@echo "wrote $@"

# Show that each charged slack is at or below the slack with the slews assigned
# The check reads the tile's sign-off extraction at SS and FF, from
# CHARGES_TILE_RUN, and the slews that the top's sign-off extraction gives.
CHARGES_TILE_RUN ?= $(TILE_SIGNOFF_RUN)
CHARGES_SIGNOFF_BUILD := $(SLEWS_SIGNOFF_BUILD)/charges
CHARGES_TILE_RUN_NAME = the sign-off run $(notdir $(abspath $(CHARGES_TILE_RUN)))

# $(call charges_signoff,MODE,CORNER,PHASE,EXTRA_SDC)
charges_signoff = $(call tile_slew_charges,$(1),$(2),$(3),$(CHARGES_GROUPS),$(CHARGES_UNTIMED),$(4),$(CHARGES_TILE_RUN)/parasitics/$(2).spef,$(CHARGES_TILE_RUN_NAME),$(SLEWS_SIGNOFF_TABLE),$(CHARGES_SIGNOFF_BUILD))

tile-slew-charges-check: $(CHARGES_TABLE) tile-pin-slews-signoff
	@mkdir -p $(CHARGES_SIGNOFF_BUILD)
	@for corner in SS FF; do [ -s $(CHARGES_TILE_RUN)/parasitics/$$corner.spef ] \
	  || { echo "$(CHARGES_TILE_RUN) holds no $$corner extraction: run the tile's sign-off first"; exit 1; }; done
	@$(foreach corner,SS FF,$(foreach mode,$(CHARGES_MODES),$(call charges_signoff,$(mode),$(corner),measure,) \
	  $(call run_unit_layout,scripts/tile_slew_charges.tcl,$(CHARGES_SIGNOFF_BUILD)/$(mode)_$(corner)_measure.log) \
	  && $(call charges_signoff,$(mode),$(corner),check,constraints/$(TILE_TOP).$(mode).slews.sdc) \
	  $(call run_unit_layout,scripts/tile_slew_charges.tcl,$(CHARGES_SIGNOFF_BUILD)/$(mode)_$(corner)_check.log) \
	  && grep "^tile slew charges" $(CHARGES_SIGNOFF_BUILD)/$(mode)_$(corner)_check.log;))

# Show that the charges fail on a group without ports and on a lost path,
# and that the check fails without the charges
CHARGES_BAD_GROUP := load_a_valid lane_*
tile-slew-charges-selftest: $(CHARGES_TILE_SPEF) $(SLEWS_TABLE)
	@mkdir -p $(CHARGES_BUILD)
	@rm -f $(CHARGES_BUILD)/selftest.tcl
	@if $(call charges_own,func,measure,$(CHARGES_BAD_GROUP),) CHARGES_OUT=$(CHARGES_BUILD)/selftest.tcl \
	    $(call run_unit_layout_status,scripts/tile_slew_charges.tcl,$(CHARGES_BUILD)/selftest_group.log); then \
	  tail -n 5 $(CHARGES_BUILD)/selftest_group.log; echo "the charges passed a group without ports"; exit 1; fi
	@grep "lane_\* matches no input port" $(CHARGES_BUILD)/selftest_group.log \
	  || { tail -n 20 $(CHARGES_BUILD)/selftest_group.log; echo "the charges failed for another cause"; exit 1; }
	@echo "the charges fail on a group without ports as expected"
	@if $(call charges_own,func,measure,$(CHARGES_GROUPS),scan_en) CHARGES_OUT=$(CHARGES_BUILD)/selftest.tcl \
	    $(call run_unit_layout_status,scripts/tile_slew_charges.tcl,$(CHARGES_BUILD)/selftest_path.log); then \
	  tail -n 5 $(CHARGES_BUILD)/selftest_path.log; echo "the charges passed a port without paths"; exit 1; fi
	@grep "no rise path from test_mode" $(CHARGES_BUILD)/selftest_path.log \
	  || { tail -n 20 $(CHARGES_BUILD)/selftest_path.log; echo "the charges failed for another cause"; exit 1; }
	@echo "the charges fail on a port without paths as expected"
	@test ! -e $(CHARGES_BUILD)/selftest.tcl || { echo "the charges were written"; exit 1; }
	@$(call charges_own,func,measure,$(CHARGES_GROUPS),$(CHARGES_UNTIMED)) \
	  $(call run_unit_layout,scripts/tile_slew_charges.tcl,$(CHARGES_BUILD)/func_SS_measure.log)
	@if $(call charges_own,func,check,$(CHARGES_GROUPS),$(CHARGES_UNTIMED),) \
	    $(call run_unit_layout_status,scripts/tile_slew_charges.tcl,$(CHARGES_BUILD)/selftest_check.log); then \
	  tail -n 5 $(CHARGES_BUILD)/selftest_check.log; echo "the check passed the tile without charges"; exit 1; fi
	@grep "time some ports more easily" $(CHARGES_BUILD)/selftest_check.log \
	  || { tail -n 20 $(CHARGES_BUILD)/selftest_check.log; echo "the check failed for another cause"; exit 1; }
	@echo "the check fails on the tile without charges as expected"

include tests/scan/scan.mk
include tests/xcheck/xcheck.mk

# IR maps at 1.25 times power-virus power
# They read the last whole sign-off run of each level, the layout that the
# run exported included, because build/LEVEL/final.def can be newer than the
# run.
# The maps' titles name the run as IR_RUN_NAME gives it, or else by the
# run folders' own names.
IR_TILE_RUN = $(TILE_SIGNOFF_RUN)
IR_UNIT_RUN = $(UNIT_SIGNOFF_RUN)
IR_RUN_NAME ?=
IR_TILE_RUN_NAME = $(or $(IR_RUN_NAME),$(notdir $(abspath $(IR_TILE_RUN))))
IR_UNIT_RUN_NAME = $(or $(IR_RUN_NAME),$(notdir $(abspath $(IR_UNIT_RUN))))
IR_OUT := $(BUILD)/ir
IR_INSTANCES := $(PYTHON) scripts/ir_instances.py --cell $(TILE_TOP) --sources $(TILE_POWER_SOURCES) \
  --bumps $(UNIT_POWER_SOURCES)
.PHONY: ir-maps ir-maps-selftest ir-image
ir-maps:
	@mkdir -p $(IR_OUT)
	$(PYTHON) scripts/ir_map.py --level $(TILE_TOP) $(IR_TILE_RUN)/ir 0.8 '$(IR_TILE_RUN_NAME)' \
	  --level $(UNIT_TOP) $(IR_UNIT_RUN)/ir 1.6 '$(IR_UNIT_RUN_NAME)' --out $(IR_OUT)
	$(IR_INSTANCES) --tile-run $(IR_TILE_RUN) --unit-run $(IR_UNIT_RUN) \
	  --tile-run-name '$(IR_TILE_RUN_NAME)' --unit-run-name '$(IR_UNIT_RUN_NAME)' --out $(IR_OUT)

# IR map self-test
# One case gives u_tile_3 six times its drop in the top's VDD voltage file,
# so that it alone goes over 3%. The other takes the tile's VSS voltage file
# away. Both must fail, each for its own reason.
IR_BAD := $(BUILD)/ir/selftest
ir-maps-selftest:
	@rm -rf $(IR_BAD) && mkdir -p $(IR_BAD)/over/ir $(IR_BAD)/no_rail/ir
	@ln -s $(abspath $(IR_UNIT_RUN))/layout $(IR_BAD)/over/layout
	@for file in VDD.tcl VDD.current.csv VSS.voltage.csv VSS.current.csv; do \
	  ln -s $(abspath $(IR_UNIT_RUN))/ir/$$file $(IR_BAD)/over/ir/$$file; done
	@awk -F, -v OFS=, '$$1 == "u_tile_3" { $$6 = sprintf("%.6f", 0.7 - 6 * (0.7 - $$6)) } { print }' \
	  $(IR_UNIT_RUN)/ir/VDD.voltage.csv > $(IR_BAD)/over/ir/VDD.voltage.csv
	@echo "ir-maps-selftest: u_tile_3 at six times its drop in the top"
	@if $(IR_INSTANCES) --tile-run $(IR_TILE_RUN) --unit-run $(IR_BAD)/over --out $(IR_BAD)/over/maps \
	    > $(IR_BAD)/over.log 2>&1; then \
	  cat $(IR_BAD)/over.log; echo "ir_instances passed an instance over 3%"; exit 1; fi
	@grep "^FAIL" $(IR_BAD)/over.log
	@test "$$(grep -c '^FAIL' $(IR_BAD)/over.log)" = 1 && grep -q "^FAIL u_tile_3 VDD:" $(IR_BAD)/over.log \
	  || { cat $(IR_BAD)/over.log; echo "ir_instances failed other than on u_tile_3 VDD alone"; exit 1; }
	@ln -s $(abspath $(IR_TILE_RUN))/layout $(IR_BAD)/no_rail/layout
	@ln -s $(abspath $(IR_TILE_RUN))/power $(IR_BAD)/no_rail/power
	@for file in VDD.voltage.csv VDD.current.csv VSS.current.csv; do \
	  ln -s $(abspath $(IR_TILE_RUN))/ir/$$file $(IR_BAD)/no_rail/ir/$$file; done
	@echo "ir-maps-selftest: the tile's run without its VSS voltage file"
	@if $(IR_INSTANCES) --tile-run $(IR_BAD)/no_rail --unit-run $(IR_UNIT_RUN) --out $(IR_BAD)/no_rail/maps \
	    > $(IR_BAD)/no_rail.log 2>&1; then \
	  cat $(IR_BAD)/no_rail.log; echo "ir_instances passed with a rail missing"; exit 1; fi
	@grep "VSS.voltage.csv is missing" $(IR_BAD)/no_rail.log \
	  || { cat $(IR_BAD)/no_rail.log; echo "ir_instances failed for another cause"; exit 1; }
	@echo "ir_instances fails on an instance over 3% and on a missing rail as expected"

# Maps for the documents
ir-image: ir-maps
	@for map in $(foreach level,$(TILE_TOP) $(UNIT_TOP),$(level)_VDD $(level)_VSS); do \
	  cp $(IR_OUT)/$$map.png doc/images/$${map}$(PART_SUFFIX).png && echo "copied $(IR_OUT)/$$map.png to doc/images" || exit 1; done
	@worst=$$(awk -F'\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i; next } \
	  $$column["bound_pct"] + 0 > best { best = $$column["bound_pct"] + 0; name = $$1 "_" $$2 } \
	  END { print name }' $(IR_OUT)/ir_instances.tsv); \
	test -n "$$worst" && cp $(IR_OUT)/$$worst.png doc/images/ir_worst_instance$(PART_SUFFIX).png \
	  && echo "copied $(IR_OUT)/$$worst.png to doc/images/ir_worst_instance$(PART_SUFFIX).png"

# Sign-off of both levels and the project's own checks
# Each whole run empties its own folder under build/signoff, so the levels
# run one after the other, the tile first, since the top's run reads its
# verdict. The tile's run reads the input slew charges in build/slews, so
# they are brought up to date first.
# SIGNOFF_FLAGS passes --record or --release to every whole run.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: tile unit tile-pin-slews tile-slew-charges check-clock-tile check-clock-unit check-clock-unit-selftest check-flat-selftest scan-sim-tile scan-sim-unit scan-sim-selftest xcheck \
  cycles-proof cycles-proof-selftest mutant-proofs mutant-proofs-selftest ignored-flag-proof ignored-flag-proof-selftest \
  arbiter-proof arbiter-proof-selftest frontier-proof frontier-proof-selftest register-equivalence register-equivalence-selftest rtl-equivalence rtl-equivalence-selftest bench-cycles-selftest xcheck-netlist xcheck-netlist-selftest eco-start-selftest \
  eco-moved-nets-selftest bench bench-period bench-period-selftest bench-clock-selftest \
  check-spares check-spares-selftest check-spare-tables check-base-digests base-digest-selftest \
  check-tile-pin-slews-grt check-tile-pin-slews-grt-selftest check-tile-pin-slews-routed check-tile-pin-arrivals check-tile-pin-arrivals-selftest \
  repair-inputs-selftest tile-repair-sdc-selftest thresholds-selftest
	SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 SDC_SLEW_CHARGES=1 signoff run $(TILE_SIGNOFF) $(SIGNOFF_FLAGS)
	SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 signoff run $(UNIT_SIGNOFF) $(SIGNOFF_FLAGS)
	$(MAKE) hold-classes-unit hold-classes-unit-selftest
	$(MAKE) check-hold-floors check-hold-floors-selftest
	$(MAKE) hold-classes-tile hold-classes-tile-selftest TILE_CLASSES_SIGNOFF_RUN=$(TILE_SIGNOFF_RUN)
	$(MAKE) check-hold-floors-tile check-hold-floors-tile-selftest TILE_CLASSES_SIGNOFF_RUN=$(TILE_SIGNOFF_RUN)
	$(MAKE) check-tile-slews tile-pin-slews-selftest slews-extraction-selftest
	$(MAKE) tile-slew-charges-check tile-slew-charges-selftest
	$(MAKE) ir-maps
	$(MAKE) ir-maps-selftest
	$(MAKE) views check-views check-views-selftest
	$(MAKE) $(PINS_CHECKS)
	$(MAKE) timing-reports timing-reports-selftest timing-excerpt
	$(MAKE) workload-power workload-power-selftest
	$(MAKE) hold-buffers-unit
include scripts/workload_power.mk
include eco/eco.mk
include flow/views.mk
include flow/release_views.mk
include flow/timing_reports.mk
include flow/spares.mk
include flow/images.mk
include flow/spare_reach.mk
include flow/tile_hold.mk
include flow/power_account.mk
include eco/metal.mk
