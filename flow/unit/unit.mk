# Top-level flow settings and targets

include tools/unit.mk

UNIT_TOP := vix_unit
UNIT_BUILD := $(BUILD)/vix_unit
UNIT_SYNTH_BUILD := $(UNIT_BUILD)/synth
UNIT_TILE_MASTER := $(TILE_TOP)

# Tile views
# The top is built against the tile's abstract and its timing views, and
# never rebuilds them. Each stage keeps their sums in its stamp, so a new
# set of views reruns the stages that read them.
UNIT_TILE_LEF ?= $(TILE_BUILD)/views/$(TILE_TOP).lef
UNIT_TILE_LIB ?= $(TILE_BUILD)/views/$(TILE_TOP)_SS.lib
UNIT_TILE_TYPICAL_LIB ?= $(TILE_BUILD)/views/$(TILE_TOP)_TT.lib
UNIT_TILE_FAST_LIB ?= $(TILE_BUILD)/views/$(TILE_TOP)_FF.lib
UNIT_TILE_VIEWS := $(UNIT_TILE_LEF) $(UNIT_TILE_LIB) $(UNIT_TILE_TYPICAL_LIB) $(UNIT_TILE_FAST_LIB)

# Synthesis
UNIT_RTL := $(TILE_RTL) $(sort $(wildcard rtl/unit/*.sv))
UNIT_SDC := constraints/vix_unit.func.sdc
UNIT_SYNTH_SETTINGS := UNIT_TOP UNIT_TILE_MASTER SYNTH_DONT_USE SLVT_LIMIT_PCT SLOW_LIBS SYNTH_FIGURES SYNTH_EFFORT

# Floorplan
# Channels and side margins are 5 um, half the largest channel allowed. The
# spine and the edge strips include the row given up beside each tile.
# Lane pins stand two M7 tracks apart and clear the M7 straps by 0.1 um.
# The spine's height is the part's, from flow/outline/.
UNIT_SITE := $(TILE_SITE)
UNIT_CHANNEL := 5
UNIT_CHANNEL_LIMIT := 10
UNIT_EDGE_MARGIN := 5
UNIT_STRIP_HEIGHT := 3.2
UNIT_LANE_PORTS := ^(load_[ab]_(valid|ready|data)|store_(valid|ready|data|mask))\[
UNIT_LANE_PIN_LAYER := M7
UNIT_LANE_PIN_STEP := 0.064
UNIT_PIN_LENGTH := 0.5
UNIT_PIN_CLEARANCE := 0.1
UNIT_SIDE_PIN_ORDER := probe_* rst_n scan_en test_mode scan_in* scan_out* reg_rst_n reg_clk csr_*
UNIT_SIDE_PIN_LAYER := M4
UNIT_SIDE_PIN_MIN_STEP := 0.096
UNIT_STRAP_PITCH := $(PDN_PITCH)
UNIT_STRAP_FIRST := $(PDN_FIRST)
UNIT_M7_WIDTH := 0.544
UNIT_FLOORPLAN_SETTINGS := UNIT_TOP UNIT_SITE UNIT_CHANNEL UNIT_CHANNEL_LIMIT UNIT_EDGE_MARGIN \
  UNIT_SPINE_HEIGHT UNIT_STRIP_HEIGHT UNIT_LANE_PORTS UNIT_LANE_PIN_LAYER UNIT_LANE_PIN_STEP \
  UNIT_PIN_LENGTH UNIT_PIN_CLEARANCE UNIT_SIDE_PIN_ORDER UNIT_SIDE_PIN_LAYER UNIT_SIDE_PIN_MIN_STEP \
  UNIT_STRAP_PITCH UNIT_STRAP_FIRST UNIT_M7_WIDTH TAP_CELL TAP_DISTANCE TECH_LEF CELL_LEFS SLOW_LIBS

# Power grid
# Bumps are 16 um pads at a 50 um pitch. The M8 and M9 mesh repeats five
# times between bumps, with straps of the width that passed the kit's rules
# at this pitch. Cut pitches above M6 keep the vias apart as the deck needs.
# An M5 pair a quarter pitch inside the left edge feeds the margin rows
# beside the tiles, which the regular straps miss on that side.
UNIT_BUMP_PITCH := 50
UNIT_BUMP_SIZE := 16
UNIT_RAIL_WIDTH := 0.018
UNIT_M5_WIDTH := 0.12
UNIT_M5_PITCH := 5.4
UNIT_M5_MARGIN_OFFSET := 1.35
UNIT_M6_WIDTH := 0.288
UNIT_M6_PITCH := 5.4
UNIT_MESH_PITCH := 10
UNIT_MESH_WIDTH := 1.6
UNIT_M6_M7_CUT_PITCH := 0.078
UNIT_M7_M8_CUT_PITCH := 0.078
UNIT_M8_M9_CUT_PITCH := 0.114
UNIT_M8_RESISTANCE := 8.4e-3
UNIT_M9_RESISTANCE := 8.9e-3
UNIT_PDN_SETTINGS := UNIT_BUMP_PITCH UNIT_BUMP_SIZE UNIT_RAIL_WIDTH UNIT_M5_WIDTH UNIT_M5_PITCH UNIT_M5_MARGIN_OFFSET \
  UNIT_M6_WIDTH UNIT_M6_PITCH UNIT_M7_WIDTH UNIT_STRAP_PITCH UNIT_STRAP_FIRST UNIT_MESH_PITCH \
  UNIT_MESH_WIDTH UNIT_M6_M7_CUT_PITCH UNIT_M7_M8_CUT_PITCH UNIT_M8_M9_CUT_PITCH \
  UNIT_M8_RESISTANCE UNIT_M9_RESISTANCE

# Placement
# Signals route on M2 to M7 and nothing above. Port buffers are LVT, the
# threshold of the driver that the port budgets assume.
UNIT_SIGNAL_LAYERS := M2-M7
UNIT_CLOCK_LAYERS := M4-M7
UNIT_INPUT_BUFFER := BUFx4f_ASAP7_75t_L
UNIT_OUTPUT_BUFFER := BUFx2_ASAP7_75t_L
UNIT_PLACE_DENSITY := 0.45

# Spine regions
# Registers are grouped by module name: the job controller, register block,
# searchers, probe arbiter and reset synchronizers at the left end, and each
# lane's segment and count registers in a band of the spine along its tile's
# pins. The segment writer and count collector serve every lane and are left
# to the placer.
UNIT_CONTROL_CELLS := ^(u_job_control|u_register_block|g_search\[[0-9]+\]|u_probe_arbiter|u_core_reset_sync|u_register_reset_sync)\.
UNIT_LANE_CELLS := ^g_lane\[([0-9]+)\]\.
UNIT_LABEL_MAX_PINS := 16
UNIT_LANE_BAND := 2.7
UNIT_CONTROL_DENSITY := 0.38

# Load data crossing drivers
# With UNIT_LOAD_DRIVERS, a ladder of buffer cells from UNIT_INPUT_BUFFER up,
# each port that UNIT_LOAD_DRIVER_PORTS matches keeps one net to the tile
# pin, held from repair, and its port buffer is sized on that ladder to
# keep the tile pin within UNIT_LOAD_DRIVER_SLEWS less UNIT_LOAD_DRIVER_MARGIN
# (flow/unit/drivers.tcl). Empty, the repair buffers these nets as any.
UNIT_LOAD_DRIVERS ?=
UNIT_LOAD_DRIVER_PORTS := ^load_[ab]_data\[
UNIT_LOAD_DRIVER_SLEWS = $(TILE_INPUT_SLEWS_GRT)
UNIT_LOAD_DRIVER_MARGIN ?= 15
UNIT_DRIVER_SETTINGS := UNIT_LOAD_DRIVERS UNIT_LOAD_DRIVER_PORTS UNIT_LOAD_DRIVER_SLEWS UNIT_LOAD_DRIVER_MARGIN
UNIT_PLACE_SETTINGS := $(UNIT_DRIVER_SETTINGS) UNIT_LAYOUT_HOOK UNIT_HOLD_CROSSINGS SDC_SCAN_FREE SLVT_LIMIT_PCT UNIT_SIGNAL_LAYERS UNIT_CLOCK_LAYERS UNIT_INPUT_BUFFER UNIT_OUTPUT_BUFFER \
  UNIT_PLACE_DENSITY LAYOUT_DONT_USE SLOW_LIBS UNIT_CHANNEL_LIMIT UNIT_LANE_PORTS UNIT_CONTROL_CELLS \
  UNIT_LANE_CELLS UNIT_LABEL_MAX_PINS UNIT_LANE_BAND UNIT_CONTROL_DENSITY

# Spare cells
# Clusters stand about 10 um apart over the control region at the left end
# of the spine, where register and control fixes land, and about 20 um apart
# along the rest of it. A region is x0 y0 x1 y1 in microns, and its reach is
# the largest Manhattan distance from the centre of one of its row sites to
# the centre of the nearest whole cluster. A pair of reg_clk spare flops
# stands at least the end gap of flops from either end of its chain.
UNIT_SPARE_CONTROL_REACH := 10
UNIT_SPARE_SPINE_REACH := 20
UNIT_SPARE_PAIR_END_GAP := 8
UNIT_SPARE_FILES = flow/unit/spare.tcl flow/common/scan.tcl $(UNIT_BUILD)/spares.tsv
UNIT_SPARE_SETTINGS := UNIT_SPARE_PLAN UNIT_SPARE_CONTROL UNIT_SPARE_SPINE UNIT_SPARE_CONTROL_REACH \
  UNIT_SPARE_SPINE_REACH UNIT_LANE_BAND
UNIT_SCAN_SETTINGS := SCAN_ENABLE_PORT SCAN_MAX_LENGTH SCAN_END_AVOID SCAN_OUT_BUFFER UNIT_SPARE_PAIR_END_GAP

# Scan order
# Once the tree is built, each of the top's chains is reordered by clock
# tree leaf, and every later reader takes the ordered chain list. The check
# of the placed top, which comes before the tree, keeps the stitched one.
UNIT_SCAN_CHAINS := $(UNIT_BUILD)/scan_chains_ordered.tsv
UNIT_SCAN_ORDER_SETTINGS := $(UNIT_SCAN_SETTINGS) SCAN_IN_PORT SCAN_OUT_PORT

# Clock tree
# The trunk, branches, taps and register roots are laid by hand. The trees
# below the register roots are built to 30 ps, well inside the 80 ps that a
# tile may spend, since routing and the corners add to it. A delay stage is
# a small buffer of about 20 ps at SS, and a column may end up to 20 ps
# off its tiles. Leaf clusters of 30 registers, against 20 before release
# 3.0, save 0.04 mW of the sustained workload's clock power
# (runs/unit-repair-1.rst).
UNIT_TRUNK_BUFFER := BUFx12_ASAP7_75t_L
UNIT_REGISTER_ROOT_BUFFER := BUFx12_ASAP7_75t_L
UNIT_REGISTER_ROOT_OFFSET := 2.16
UNIT_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
UNIT_CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
UNIT_CTS_CLUSTER_SIZE := 30
UNIT_CTS_MAX_SKEW := 30
UNIT_DELAY_BUFFER := BUFx4_ASAP7_75t_L
UNIT_DELAY_MIN_GAP := 13
UNIT_DELAY_STAGE_LIMIT := 12
UNIT_CLOCK_GAP_LIMIT := 20
UNIT_CLOCK_GATE_CELL := ICGx3_ASAP7_75t_L
UNIT_CTS_SETTINGS := SLOW_LIBS UNIT_SIGNAL_LAYERS UNIT_CLOCK_LAYERS LAYOUT_DONT_USE UNIT_TRUNK_BUFFER UNIT_CLOCK_INPUT_BUFFER \
  UNIT_REGISTER_ROOT_BUFFER UNIT_REGISTER_ROOT_OFFSET UNIT_CTS_BUFFERS UNIT_CTS_ROOT_BUFFER \
  UNIT_CTS_CLUSTER_SIZE UNIT_CTS_MAX_SKEW UNIT_DELAY_BUFFER UNIT_DELAY_MIN_GAP UNIT_DELAY_STAGE_LIMIT UNIT_CLOCK_GAP_LIMIT UNIT_CLOCK_GATE_CELL

# Repair after the tree
# The hold margin is 2 ps under global route's, which closes it. Setup is
# repaired to 45 ps only at global route, since doing so here on wires
# estimated from placement upsized more and cost 0.02 mW of sustained power.
UNIT_CTS_SETUP_MARGIN := 10
UNIT_CTS_HOLD_MARGIN := 10.5
UNIT_CTS_REPAIR_SETTINGS := UNIT_LAYOUT_HOOK UNIT_HOLD_CROSSINGS UNIT_HOLD_REPAIR_OPTIONS SLOW_LIBS FAST_LIBS SDC_SCAN_FREE SLVT_LIMIT_PCT UNIT_SIGNAL_LAYERS UNIT_CLOCK_LAYERS \
  LAYOUT_DONT_USE UNIT_CTS_SETUP_MARGIN UNIT_CTS_HOLD_MARGIN UNIT_CHANNEL_LIMIT

# Global route
# A hold margin is the floor that a path class keeps in the view that judges
# it plus the change of its worst slack from this stage to that view,
# measured per class (flow/unit/hold_margins.tsv, doc/plan.rst). The repair
# takes the largest margin of the internal classes, registers to registers,
# and the port classes above it carry the rest in the repair copy's port
# budgets (UNIT_PORT_HOLD_EXTRAS). The scan inputs share one budget, so
# those to registers take the margin of those to tiles.
UNIT_GRT_SETUP_MARGIN := 45
UNIT_GRT_HOLD_MARGIN := 12.5
# After setup repair, the buffers on a crossing that comes within
# UNIT_CROSSING_MARGIN of its tile budget, less the unit's budget and the
# derate, are sized up (plan::size_crossings), since the top's timing
# through the tiles' views does not hold the crossings to the budgets.
UNIT_GRADE_FILE := $(GRADE_FILE)
UNIT_CROSSING_MARGIN := 25
UNIT_GRT_SETTINGS := UNIT_GRADE_FILE UNIT_CROSSING_MARGIN UNIT_LAYOUT_HOOK UNIT_HOLD_CROSSINGS UNIT_HOLD_REPAIR_OPTIONS SLOW_LIBS FAST_LIBS SDC_SCAN_FREE SLVT_LIMIT_PCT UNIT_SIGNAL_LAYERS UNIT_CLOCK_LAYERS \
  LAYOUT_DONT_USE UNIT_GRT_SETUP_MARGIN UNIT_GRT_HOLD_MARGIN UNIT_CHANNEL_LIMIT $(UNIT_DRIVER_SETTINGS)

# Constraints and tile view of the repair
# Repair after the tree and at global route reads UNIT_REPAIR_SDC, by
# default the copy that make unit-mean-sdc writes (below), and a tile view
# whose input pins carry the grade's tile input slews on global route's
# estimate as their limits (TILE_INPUT_SLEWS_GRT), less
# UNIT_TILE_PIN_SLEW_MARGIN, so that no pin group of the tiles sees a worse
# slew than the tile's allowance assumes.
UNIT_MEAN_SDC := $(UNIT_BUILD)/repair/vix_unit.func.repair.sdc
UNIT_REPAIR_SDC ?= $(UNIT_MEAN_SDC)
UNIT_TILE_PIN_SLEWS := $(TILE_INPUT_SLEWS_GRT)
UNIT_TILE_PIN_SLEW_MARGIN := 5
UNIT_REPAIR_TILE_LIB := $(UNIT_BUILD)/repair/$(TILE_TOP)_SS.repair.lib

# Detailed route and fill
UNIT_ROUTE_ITERATIONS := 64
UNIT_FILL_CELLS := FILLER*_ASAP7_75t_*
UNIT_ROUTE_SETTINGS := UNIT_LAYOUT_HOOK SLOW_LIBS FAST_LIBS UNIT_SIGNAL_LAYERS UNIT_CLOCK_LAYERS \
  UNIT_ROUTE_ITERATIONS UNIT_FILL_CELLS

# Final layout and stream
# The stream takes the kit's cells and the routed tile's own layout, and
# keeps every cell as an instance.
UNIT_FINAL_SOURCE := 9_detail_route
UNIT_TILE_GDS ?= $(TILE_BUILD)/final.gds
UNIT_FINAL_SETTINGS := UNIT_LAYOUT_HOOK UNIT_FINAL_SOURCE UNIT_FILL_CELLS SLOW_LIBS FAST_LIBS SLVT_LIMIT_PCT

# Flat timing
# Both levels' routed netlists and wires are timed as one design in each
# mode at the slow and fast corners, in sessions of one corner, and again
# with the tile's view in place of its netlist. Skew is judged across the
# unit and within each tile, and clock slew at every pin of the flat trees.
# The flat view also runs at the typical corner, for clock slew, which the
# constraints limit at every corner.
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SLEW_CORNERS := TT
FLAT_VIEWS := flat liberty
FLAT_UNIT_SKEW_LIMIT := 100
FLAT_TILE_SKEW_LIMIT := 80
FLAT_CLOCK_PORTS := clk reg_clk
FLAT_BUILD := $(UNIT_BUILD)/flat
FLAT_RUNS := $(foreach view,$(FLAT_VIEWS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(view)_$(mode)_$(corner)))) \
  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_SLEW_CORNERS),flat_$(mode)_$(corner)))
FLAT_TILE_FILES := $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef
FLAT_SETTINGS := FLAT_MODES FLAT_CORNERS FLAT_SLEW_CORNERS FLAT_UNIT_SKEW_LIMIT FLAT_TILE_SKEW_LIMIT FLAT_CLOCK_PORTS

# Clock check
# The top's own trees are checked on its routed layout in each mode at every
# corner, through the tile's view: skew across the top's registers, and
# clock slew at every pin of both trees, the tiles' clock pins included.
UNIT_CLOCK_MODES := func shift
UNIT_CLOCK_CORNERS := SS TT FF
UNIT_CLOCK_PORTS := clk reg_clk
UNIT_CLOCK_SKEW_LIMIT := 100
UNIT_CLOCK_BUILD := $(UNIT_BUILD)/clock

# Pictures
# The placed top shows cells and side pins, the routed one its signal
# layers above M1.
UNIT_IMAGE_RESOLUTION := 0.25
UNIT_PLACE_IMAGE_HIDE := M1 M2 M3 M5 M6 M7 M8 M9
UNIT_ROUTE_IMAGE_HIDE := M1 M8 M9

# Floorplan and scan check
# Each lane port gives every lane the same number of bits, lane k taking
# the k-th group. The top layer is the last of the signal layers.
UNIT_TILE_COUNT := 8
UNIT_LANE_WIDTHS := load_a_valid:1 load_a_ready:1 load_a_data:128 load_b_valid:1 load_b_ready:1 load_b_data:128 \
  store_valid:1 store_ready:1 store_data:256 store_mask:16
UNIT_TOP_LAYER := $(lastword $(subst -, ,$(UNIT_SIGNAL_LAYERS)))
UNIT_STRAP_LAYER := M7

export UNIT_TOP UNIT_BUILD UNIT_TILE_MASTER UNIT_TILE_LEF UNIT_TILE_LIB UNIT_TILE_TYPICAL_LIB UNIT_TILE_FAST_LIB UNIT_SDC
export UNIT_TRUNK_BUFFER UNIT_CLOCK_INPUT_BUFFER UNIT_REGISTER_ROOT_BUFFER UNIT_REGISTER_ROOT_OFFSET UNIT_CTS_BUFFERS UNIT_CTS_ROOT_BUFFER
export UNIT_CTS_CLUSTER_SIZE UNIT_CTS_MAX_SKEW UNIT_DELAY_BUFFER UNIT_DELAY_MIN_GAP UNIT_DELAY_STAGE_LIMIT UNIT_CLOCK_GAP_LIMIT UNIT_CLOCK_GATE_CELL
export UNIT_CTS_SETUP_MARGIN UNIT_CTS_HOLD_MARGIN UNIT_GRT_SETUP_MARGIN UNIT_GRT_HOLD_MARGIN UNIT_GRADE_FILE UNIT_CROSSING_MARGIN
export UNIT_ROUTE_ITERATIONS UNIT_FILL_CELLS UNIT_FINAL_SOURCE
export UNIT_SITE UNIT_CHANNEL UNIT_CHANNEL_LIMIT UNIT_EDGE_MARGIN UNIT_SPINE_HEIGHT UNIT_STRIP_HEIGHT
export UNIT_LANE_PORTS UNIT_LANE_PIN_LAYER UNIT_LANE_PIN_STEP UNIT_PIN_LENGTH UNIT_PIN_CLEARANCE
export UNIT_SIDE_PIN_ORDER UNIT_SIDE_PIN_LAYER UNIT_SIDE_PIN_MIN_STEP UNIT_STRAP_PITCH UNIT_STRAP_FIRST
export UNIT_M7_WIDTH UNIT_BUMP_PITCH UNIT_BUMP_SIZE UNIT_RAIL_WIDTH UNIT_M5_WIDTH UNIT_M5_PITCH UNIT_M5_MARGIN_OFFSET
export UNIT_M6_WIDTH UNIT_M6_PITCH UNIT_MESH_PITCH UNIT_MESH_WIDTH UNIT_M6_M7_CUT_PITCH
export UNIT_M7_M8_CUT_PITCH UNIT_M8_M9_CUT_PITCH UNIT_M8_RESISTANCE UNIT_M9_RESISTANCE
export UNIT_SIGNAL_LAYERS UNIT_CLOCK_LAYERS UNIT_INPUT_BUFFER UNIT_OUTPUT_BUFFER UNIT_PLACE_DENSITY UNIT_IMAGE_RESOLUTION
export UNIT_LOAD_DRIVERS UNIT_LOAD_DRIVER_PORTS UNIT_LOAD_DRIVER_SLEWS UNIT_LOAD_DRIVER_MARGIN
export UNIT_HOLD_CROSSINGS UNIT_CONTROL_CELLS UNIT_LANE_CELLS UNIT_LABEL_MAX_PINS UNIT_LANE_BAND UNIT_CONTROL_DENSITY
export UNIT_SPARE_PLAN UNIT_SPARE_CONTROL UNIT_SPARE_SPINE UNIT_SPARE_CONTROL_REACH UNIT_SPARE_SPINE_REACH UNIT_SPARE_PAIR_END_GAP

# Targets
.PHONY: unit synth-unit floorplan-unit spares-unit place-unit cts-unit global-route-unit route-unit final-unit gds-unit flat-unit
.PHONY: check-flat-selftest power-sources-unit image-unit early-unit clean-unit times-unit
.PHONY: check-unit check-final-unit check-floorplan-unit-selftest
.PHONY: check-clock-unit check-clock-unit-selftest check-spares-unit-selftest scan-order-selftest
all: unit
unit: final-unit gds-unit flat-unit image-unit check-unit check-final-unit check-floorplan-unit-selftest \
  check-spares-unit-selftest check-spares-unit scan-order-selftest
synth-unit: $(UNIT_SYNTH_BUILD)/$(UNIT_TOP).v
floorplan-unit: $(UNIT_BUILD)/2_pdn.odb
spares-unit: $(UNIT_BUILD)/4_1_spares.odb
place-unit: $(UNIT_BUILD)/6_detail_place.odb
cts-unit: $(UNIT_BUILD)/7_cts.odb
global-route-unit: $(UNIT_BUILD)/8_global_route.odb
route-unit: $(UNIT_BUILD)/9_detail_route.odb
final-unit: $(UNIT_BUILD)/final.odb
gds-unit: $(UNIT_BUILD)/final.gds
flat-unit: $(FLAT_BUILD)/compare.tsv
power-sources-unit: $(UNIT_BUILD)/power_sources.toml
image-unit: $(UNIT_BUILD)/$(UNIT_TOP)_place.png $(UNIT_BUILD)/$(UNIT_TOP)_route.png
check-unit: $(UNIT_BUILD)/check_floorplan.passed
check-final-unit: $(UNIT_BUILD)/check_final.passed
check-clock-unit: $(foreach mode,$(UNIT_CLOCK_MODES),$(foreach corner,$(UNIT_CLOCK_CORNERS),$(UNIT_CLOCK_BUILD)/$(mode)_$(corner).tsv))

# Refuse a stage without the tile's views
# The tile's own targets write them, and the top never starts that flow.
unit_require_views = @for view in $(UNIT_TILE_VIEWS); do \
  [ -s $$view ] || { echo "the tile's view $$view is missing: run make views-tile first"; exit 1; }; done

# Stage run times
# $(call unit_stage_start,NAME) and $(call unit_stage_time,NAME)
unit_stage_start = mkdir -p $(UNIT_BUILD) && date +%s.%N > $(UNIT_BUILD)/$(1).start
unit_stage_time = awk -v start=$$(cat $(UNIT_BUILD)/$(1).start) -v stop=$$(date +%s.%N) \
  'BEGIN { printf "%s\t%.1f\n", "$(1)", stop - start }' > $(UNIT_BUILD)/$(1).seconds

times-unit:
	@cat $(UNIT_BUILD)/*.seconds

# Synthesis
$(UNIT_SYNTH_BUILD)/synth.stamp: FORCE
	$(unit_require_views)
	$(call stage_stamp,$(UNIT_RTL) $(UNIT_TILE_LIB) tools/synth_tile.tcl tools/unit.mk $(UNIT_SDC),$(UNIT_SYNTH_SETTINGS))

$(UNIT_SYNTH_BUILD)/$(UNIT_TOP).v: $(UNIT_SYNTH_BUILD)/synth.stamp
	@echo "synthesis of $(UNIT_TOP)"
	@$(call unit_stage_start,synth)
	rm -rf $(UNIT_SYNTH_BUILD)/$(UNIT_TOP).stages
	SYNTH_TOP=$(UNIT_TOP) SYNTH_OUT=$(UNIT_SYNTH_BUILD) SYNTH_LIBS="$(SLOW_LIBS) $(UNIT_TILE_LIB)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_INCLUDE=rtl/common SYNTH_RTL="$(UNIT_RTL)" \
	  SYNTH_SDC=$(UNIT_SDC) SDC_SCAN_FREE=0 \
	  $(call run_unit_synthesis,tools/synth_tile.tcl,$(UNIT_TILE_MASTER),$(UNIT_SYNTH_BUILD)/synth.log)
	@cat $(UNIT_SYNTH_BUILD)/$(UNIT_TOP).counts

# Floorplan, bumps and power grid
$(UNIT_BUILD)/floorplan.stamp: $(UNIT_SYNTH_BUILD)/$(UNIT_TOP).v FORCE
	$(unit_require_views)
	$(call stage_stamp,$< $(UNIT_TILE_LEF) $(UNIT_TILE_LIB) flow/unit/floorplan.tcl flow/unit/plan.tcl,$(UNIT_FLOORPLAN_SETTINGS))

$(UNIT_BUILD)/1_floorplan.odb: $(UNIT_BUILD)/floorplan.stamp
	@echo "floorplan of $(UNIT_TOP)"
	@$(call unit_stage_start,floorplan)
	UNIT_NETLIST=$(UNIT_SYNTH_BUILD)/$(UNIT_TOP).v $(call run_unit_layout,flow/unit/floorplan.tcl,$(UNIT_BUILD)/floorplan.log)
	@$(call unit_stage_time,floorplan)
	@grep "^floorplan:" $(UNIT_BUILD)/floorplan.log

$(UNIT_BUILD)/bumps.tsv: $(UNIT_BUILD)/1_floorplan.odb flow/unit/bumps.tcl
	tclsh flow/unit/bumps.tcl $(UNIT_BUILD)/floorplan.figures $@ > $(UNIT_BUILD)/bumps.log 2>&1 \
	  || $(call show_failure,$(UNIT_BUILD)/bumps.log)
	@cat $(UNIT_BUILD)/bumps.log

$(UNIT_BUILD)/pdn.stamp: $(UNIT_BUILD)/1_floorplan.odb $(UNIT_BUILD)/bumps.tsv FORCE
	$(call stage_stamp,$< $(UNIT_BUILD)/bumps.tsv flow/unit/pdn.tcl flow/unit/plan.tcl,$(UNIT_PDN_SETTINGS))

$(UNIT_BUILD)/2_pdn.odb: $(UNIT_BUILD)/pdn.stamp
	@echo "power grid of $(UNIT_TOP)"
	@$(call unit_stage_start,pdn)
	$(call run_unit_layout,flow/unit/pdn.tcl,$(UNIT_BUILD)/pdn.log)
	@$(call unit_stage_time,pdn)
	@grep "^pdn:" $(UNIT_BUILD)/pdn.log

# Scan swap and placement
$(UNIT_BUILD)/scan_swap.stamp: $(UNIT_BUILD)/2_pdn.odb FORCE
	$(call stage_stamp,$< flow/unit/scan_swap.tcl flow/common/scan.tcl,$(UNIT_SCAN_SETTINGS))

$(UNIT_BUILD)/3_scan_swap.odb: $(UNIT_BUILD)/scan_swap.stamp
	@echo "scan swap of $(UNIT_TOP)"
	@$(call unit_stage_start,scan_swap)
	$(call run_unit_layout,flow/unit/scan_swap.tcl,$(UNIT_BUILD)/scan_swap.log)
	@$(call unit_stage_time,scan_swap)

$(UNIT_BUILD)/global_place.stamp: $(UNIT_BUILD)/3_scan_swap.odb FORCE
	$(call stage_stamp,$< $(UNIT_TILE_LIB) flow/unit/global_place.tcl flow/unit/plan.tcl flow/unit/drivers.tcl $(UNIT_LOAD_DRIVER_SLEWS) $(UNIT_SDC),$(UNIT_PLACE_SETTINGS))

$(UNIT_BUILD)/4_global_place.odb: $(UNIT_BUILD)/global_place.stamp
	@echo "global placement of $(UNIT_TOP)"
	@$(call unit_stage_start,global_place)
	$(call run_unit_layout,flow/unit/global_place.tcl,$(UNIT_BUILD)/global_place.log)
	@$(call unit_stage_time,global_place)
	@grep "^global placement:" $(UNIT_BUILD)/global_place.log

# Spare cells
$(UNIT_BUILD)/spares.stamp: $(UNIT_BUILD)/4_global_place.odb FORCE
	$(call stage_stamp,$< $(UNIT_SPARE_PLAN) flow/unit/spares.tcl flow/unit/spare.tcl flow/unit/plan.tcl flow/common/scan.tcl,$(UNIT_SPARE_SETTINGS))

$(UNIT_BUILD)/4_1_spares.odb: $(UNIT_BUILD)/spares.stamp
	@echo "spare cells of $(UNIT_TOP)"
	@$(call unit_stage_start,spares)
	$(call run_unit_layout,flow/unit/spares.tcl,$(UNIT_BUILD)/spares.log)
	@$(call unit_stage_time,spares)
	@grep "^spares:" $(UNIT_BUILD)/spares.log

$(UNIT_BUILD)/spares.tsv: $(UNIT_BUILD)/4_1_spares.odb ;

# Show that the spare checks fail on bad input
# A plan without one control cluster must leave a control site beyond the
# reach, and a table with one spare flop a site off its place must fail the
# check that every later stage runs.
UNIT_SPARE_SELFTEST := $(UNIT_BUILD)/spares_selftest
UNIT_SPARE_DROPPED := c20
check-spares-unit-selftest: $(UNIT_BUILD)/4_1_spares.odb flow/unit/spare_check.tcl
	@mkdir -p $(UNIT_SPARE_SELFTEST)
	@awk -F'\t' '$$1 != "$(UNIT_SPARE_DROPPED)"' $(UNIT_SPARE_PLAN) > $(UNIT_SPARE_SELFTEST)/plan.tsv
	@if UNIT_SPARE_PLAN=$(UNIT_SPARE_SELFTEST)/plan.tsv UNIT_SPARE_OUT=$(UNIT_SPARE_SELFTEST) \
	    $(call run_unit_layout_status,flow/unit/spares.tcl,$(UNIT_SPARE_SELFTEST)/reach.log); then \
	  echo "the spare stage passed a plan without $(UNIT_SPARE_DROPPED)"; exit 1; fi
	@grep -q "spares: a control site at .* from the nearest cluster" $(UNIT_SPARE_SELFTEST)/reach.log \
	  || { tail -n 20 $(UNIT_SPARE_SELFTEST)/reach.log; echo "the spare stage failed for another cause"; exit 1; }
	@echo "the spare stage fails on a plan without $(UNIT_SPARE_DROPPED) as expected"
	@awk -F'\t' -v OFS='\t' '$$1 == "spare_$(UNIT_SPARE_DROPPED)_flop_0" { $$3 = sprintf("%.3f", $$3 + 0.054) } { print }' \
	  $(UNIT_BUILD)/spares.tsv > $(UNIT_SPARE_SELFTEST)/spares.tsv
	@if SPARE_CHECK_ODB=$(UNIT_BUILD)/4_1_spares.odb SPARE_CHECK_TABLE=$(UNIT_SPARE_SELFTEST)/spares.tsv \
	    $(call run_unit_layout_status,flow/unit/spare_check.tcl,$(UNIT_SPARE_SELFTEST)/check.log); then \
	  echo "the spare check passed a moved spare_$(UNIT_SPARE_DROPPED)_flop_0"; exit 1; fi
	@grep -q "1 spare cells changed: spare_$(UNIT_SPARE_DROPPED)_flop_0 stands at" $(UNIT_SPARE_SELFTEST)/check.log \
	  || { tail -n 20 $(UNIT_SPARE_SELFTEST)/check.log; echo "the spare check failed for another cause"; exit 1; }
	@echo "the spare check fails on a moved spare_$(UNIT_SPARE_DROPPED)_flop_0 as expected"

# Scan stitch
$(UNIT_BUILD)/scan_stitch.stamp: $(UNIT_BUILD)/4_1_spares.odb FORCE
	$(call stage_stamp,$< flow/unit/scan_stitch.tcl $(UNIT_SPARE_FILES),$(UNIT_SCAN_SETTINGS))

$(UNIT_BUILD)/5_scan_stitch.odb: $(UNIT_BUILD)/scan_stitch.stamp
	@echo "scan stitch of $(UNIT_TOP)"
	@$(call unit_stage_start,scan_stitch)
	$(call run_unit_layout,flow/unit/scan_stitch.tcl,$(UNIT_BUILD)/scan_stitch.log)
	@$(call unit_stage_time,scan_stitch)
	@grep "^scan stitch:" $(UNIT_BUILD)/scan_stitch.log

$(UNIT_BUILD)/detail_place.stamp: $(UNIT_BUILD)/5_scan_stitch.odb FORCE
	$(call stage_stamp,$< $(UNIT_TILE_LIB) flow/unit/detail_place.tcl flow/unit/plan.tcl $(UNIT_SPARE_FILES) $(UNIT_SDC),$(UNIT_PLACE_SETTINGS))

$(UNIT_BUILD)/6_detail_place.odb: $(UNIT_BUILD)/detail_place.stamp
	@echo "detailed placement of $(UNIT_TOP)"
	@$(call unit_stage_start,detail_place)
	$(call run_unit_layout,flow/unit/detail_place.tcl,$(UNIT_BUILD)/detail_place.log)
	@$(call unit_stage_time,detail_place)
	@grep "^detailed placement:" $(UNIT_BUILD)/detail_place.log

# Clock tree
$(UNIT_BUILD)/clock_tree.stamp: $(UNIT_BUILD)/6_detail_place.odb FORCE
	$(unit_require_views)
	$(call stage_stamp,$< $(UNIT_TILE_LIB) flow/unit/cts.tcl flow/unit/clock.tcl flow/unit/plan.tcl $(UNIT_SPARE_FILES) $(UNIT_SDC),$(UNIT_CTS_SETTINGS))

$(UNIT_BUILD)/7_1_clock_tree.odb: $(UNIT_BUILD)/clock_tree.stamp
	@echo "clock tree of $(UNIT_TOP)"
	@$(call unit_stage_start,clock_tree)
	$(call run_unit_layout,flow/unit/cts.tcl,$(UNIT_BUILD)/clock_tree.log)
	@$(call unit_stage_time,clock_tree)
	@grep -E "^cts: (column|tap|[0-9]+ delay)" $(UNIT_BUILD)/clock_tree.log

# Scan order by clock tree leaf
$(UNIT_BUILD)/scan_order.stamp: $(UNIT_BUILD)/7_1_clock_tree.odb FORCE
	$(call stage_stamp,$< $(UNIT_BUILD)/scan_chains.tsv flow/unit/scan_order.tcl $(UNIT_SPARE_FILES),$(UNIT_SCAN_ORDER_SETTINGS))

$(UNIT_BUILD)/7_2_scan_order.odb: $(UNIT_BUILD)/scan_order.stamp
	@echo "scan order of $(UNIT_TOP)"
	@$(call unit_stage_start,scan_order)
	$(call run_unit_layout,flow/unit/scan_order.tcl,$(UNIT_BUILD)/scan_order.log)
	@$(call unit_stage_time,scan_order)
	@grep "^scan order:" $(UNIT_BUILD)/scan_order.log

$(UNIT_BUILD)/scan_chains_ordered.tsv: $(UNIT_BUILD)/7_2_scan_order.odb ;

# Show that the scan order refuses bad input
# A chain list with two flops swapped must not match the layout, and an end
# gap of 60 flops leaves chain 34's twelve spare pairs no room. The chain
# check of the ordered layout must pass with the ordered list and fail the
# chain wiring alone with the stitched one.
UNIT_SCAN_ORDER_SELFTEST := $(UNIT_BUILD)/scan_order_selftest
UNIT_SCAN_ORDER_BAD_GAP := 60
scan-order-selftest: $(UNIT_BUILD)/7_2_scan_order.odb $(CHECK_UNIT_INPUTS)
	$(unit_require_views)
	@rm -rf $(UNIT_SCAN_ORDER_SELFTEST) && mkdir -p $(UNIT_SCAN_ORDER_SELFTEST)
	@awk -F'\t' -v OFS='\t' 'NR == 12 { held = $$3; next } NR == 13 { print $$1, $$2 - 1, $$3; print $$1, $$2, held; next } { print }' \
	  $(UNIT_BUILD)/scan_chains.tsv > $(UNIT_SCAN_ORDER_SELFTEST)/swapped.tsv
	@if SCAN_ORDER_CHAINS=$(UNIT_SCAN_ORDER_SELFTEST)/swapped.tsv SCAN_ORDER_OUT=$(UNIT_SCAN_ORDER_SELFTEST) \
	    $(call run_unit_layout_status,flow/unit/scan_order.tcl,$(UNIT_SCAN_ORDER_SELFTEST)/swapped.log); then \
	  echo "the scan order passed a chain list with two flops swapped"; exit 1; fi
	@grep -q "scan order: .* does not follow .* in the layout" $(UNIT_SCAN_ORDER_SELFTEST)/swapped.log \
	  || { tail -n 20 $(UNIT_SCAN_ORDER_SELFTEST)/swapped.log; echo "the scan order failed for another cause"; exit 1; }
	@echo "the scan order fails on a chain list with two flops swapped as expected"
	@if UNIT_SPARE_PAIR_END_GAP=$(UNIT_SCAN_ORDER_BAD_GAP) SCAN_ORDER_OUT=$(UNIT_SCAN_ORDER_SELFTEST) \
	    $(call run_unit_layout_status,flow/unit/scan_order.tcl,$(UNIT_SCAN_ORDER_SELFTEST)/gap.log); then \
	  echo "the scan order passed spare pairs within $(UNIT_SCAN_ORDER_BAD_GAP) flops of a chain end"; exit 1; fi
	@grep -q "scan order: the spare pair .* stands within $(UNIT_SCAN_ORDER_BAD_GAP) flops of an end of scan_in\[34\]" \
	  $(UNIT_SCAN_ORDER_SELFTEST)/gap.log \
	  || { tail -n 20 $(UNIT_SCAN_ORDER_SELFTEST)/gap.log; echo "the scan order failed for another cause"; exit 1; }
	@echo "the scan order fails on an end gap of $(UNIT_SCAN_ORDER_BAD_GAP) flops as expected"
	@$(CHECK_FLOORPLAN_UNIT) --def $(UNIT_BUILD)/7_2_scan_order.def --tile-lef $(UNIT_TILE_LEF) \
	  --chain-file $(UNIT_BUILD)/scan_chains_ordered.tsv --tile-chain-file $(TILE_BUILD)/scan_chains.tsv \
	  > $(UNIT_SCAN_ORDER_SELFTEST)/ordered.log 2>&1 \
	  || { grep "^FAIL " $(UNIT_SCAN_ORDER_SELFTEST)/ordered.log; echo "the chain check failed the ordered list"; exit 1; }
	@echo "the chain check passes the ordered layout with the ordered list"
	@if $(CHECK_FLOORPLAN_UNIT) --def $(UNIT_BUILD)/7_2_scan_order.def --tile-lef $(UNIT_TILE_LEF) \
	    --chain-file $(UNIT_BUILD)/scan_chains.tsv --tile-chain-file $(TILE_BUILD)/scan_chains.tsv \
	    > $(UNIT_SCAN_ORDER_SELFTEST)/stale.log 2>&1; then \
	  echo "the chain check passed the ordered layout with the stitched list"; exit 1; fi
	@[ "$$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(UNIT_SCAN_ORDER_SELFTEST)/stale.log)" = "chain wiring" ] \
	  || { grep "^FAIL " $(UNIT_SCAN_ORDER_SELFTEST)/stale.log; echo "the chain check failed other than on the chain wiring"; exit 1; }
	@grep "^FAIL " $(UNIT_SCAN_ORDER_SELFTEST)/stale.log
	@echo "the chain check fails on the stitched list as expected"

# Repair after the tree
$(UNIT_BUILD)/cts_repair.stamp: $(UNIT_BUILD)/7_2_scan_order.odb $(filter-out $(UNIT_SDC),$(UNIT_REPAIR_SDC)) $(UNIT_REPAIR_TILE_LIB) FORCE
	$(unit_require_views)
	$(call stage_stamp,$< $(UNIT_REPAIR_TILE_LIB) $(UNIT_TILE_FAST_LIB) flow/unit/cts_repair.tcl flow/unit/plan.tcl flow/unit/report.tcl $(UNIT_SPARE_FILES) $(UNIT_REPAIR_SDC),$(UNIT_CTS_REPAIR_SETTINGS))

$(UNIT_BUILD)/7_cts.odb: $(UNIT_BUILD)/cts_repair.stamp
	@echo "repair after the clock tree of $(UNIT_TOP)"
	@$(call unit_stage_start,cts_repair)
	UNIT_SDC=$(UNIT_REPAIR_SDC) UNIT_TILE_LIB=$(UNIT_REPAIR_TILE_LIB) $(call run_unit_layout,flow/unit/cts_repair.tcl,$(UNIT_BUILD)/cts_repair.log)
	@$(call unit_stage_time,cts_repair)
	@grep -E "^cts: " $(UNIT_BUILD)/cts_repair.log

# Global route
$(UNIT_BUILD)/global_route.stamp: $(UNIT_BUILD)/7_cts.odb $(filter-out $(UNIT_SDC),$(UNIT_REPAIR_SDC)) $(UNIT_REPAIR_TILE_LIB) FORCE
	$(unit_require_views)
	$(call stage_stamp,$< $(UNIT_REPAIR_TILE_LIB) $(UNIT_TILE_FAST_LIB) flow/unit/global_route.tcl flow/unit/plan.tcl flow/unit/drivers.tcl $(UNIT_LOAD_DRIVER_SLEWS) flow/unit/report.tcl $(UNIT_SPARE_FILES) $(UNIT_REPAIR_SDC),$(UNIT_GRT_SETTINGS))

$(UNIT_BUILD)/8_global_route.odb: $(UNIT_BUILD)/global_route.stamp
	@echo "global route of $(UNIT_TOP)"
	@$(call unit_stage_start,global_route)
	UNIT_SDC=$(UNIT_REPAIR_SDC) UNIT_TILE_LIB=$(UNIT_REPAIR_TILE_LIB) $(call run_unit_layout,flow/unit/global_route.tcl,$(UNIT_BUILD)/global_route.log)
	@$(call unit_stage_time,global_route)
	@grep -E "^global_route: |GRT-9011|[Oo]verflow" $(UNIT_BUILD)/global_route.log | tail -n 6

# Repair constraints with both references
# A copy of the unit's functional constraints in which input hold and output
# setup count from the register nearest the mean arrival over the whole
# unit, the tiles' registers included, and input setup and output hold from
# the top's own mean, as sign-off counts them. Each repair stage chooses
# both registers again on its own tree. The copy holds the procedures of
# constraints/unit_mean_arrival.tcl, so that the stamps of the stages that
# read it hold their sum too. The tile's register count and mean insertion
# at each corner come from its clock check. UNIT_PORT_HOLD_EXTRAS lowers the
# hold budgets of the port classes whose margin is above the repair's own.
UNIT_PORT_HOLD_EXTRAS ?= in:*probe_*=8.5 in:*load_*=9 in:*store_ready*=10.2 in:*scan_in*=16 out:*csr_*=2.4
$(UNIT_MEAN_SDC): $(UNIT_SDC) constraints/unit_mean_arrival.tcl scripts/repair_sdc.py \
  $(foreach corner,SS TT FF,$(TILE_BUILD)/clock/func_$(corner).tsv) FORCE
	@mkdir -p $(@D)
	@tiles=$$(for corner in SS TT FF; do awk -F'\t' -v corner=$$corner 'NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i; next } \
	  NR == 2 && $$column["registers"] > 0 && $$column["insertion_mean_ps"] > 0 \
	  { printf "%s {%d %s} ", corner, $$column["registers"], $$column["insertion_mean_ps"]; found = 1 } \
	  END { if (!found) exit 1 }' $(TILE_BUILD)/clock/func_$$corner.tsv || exit 1; done) \
	  || { echo "the tile's clock check gives no insertion"; exit 1; }; \
	$(PYTHON) scripts/repair_sdc.py $(UNIT_SDC) $@.new --procs constraints/unit_mean_arrival.tcl \
	  --tile-master $(UNIT_TILE_MASTER) --tiles "$$tiles" $(foreach extra,$(UNIT_PORT_HOLD_EXTRAS),--extra $(extra))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "wrote $@"; fi
	@grep "^set core_unit" $@

.PHONY: unit-mean-sdc
unit-mean-sdc: $(UNIT_MEAN_SDC)

# Show that the repair copy and the repair's tile view refuse bad input
# The copy must fail on constraints without the reference line and on an
# extra that matches no budget, and the tile view on a group without pins.
REPAIR_SELFTEST := $(UNIT_BUILD)/repair/selftest
.PHONY: repair-inputs-selftest
repair-inputs-selftest: $(UNIT_SDC) $(UNIT_TILE_LIB) $(UNIT_TILE_PIN_SLEWS) scripts/repair_sdc.py scripts/repair_tile_lib.py
	@rm -rf $(REPAIR_SELFTEST) && mkdir -p $(REPAIR_SELFTEST)
	@grep -v "^set core_outside \[at_mean_arrival clk\]" $(UNIT_SDC) > $(REPAIR_SELFTEST)/no_reference.sdc
	@if $(PYTHON) scripts/repair_sdc.py $(REPAIR_SELFTEST)/no_reference.sdc $(REPAIR_SELFTEST)/copy.sdc \
	    --procs constraints/unit_mean_arrival.tcl --tile-master $(UNIT_TILE_MASTER) --tiles "FF {1 1}" > $(REPAIR_SELFTEST)/reference.log 2>&1; then \
	  echo "the repair copy passed constraints without the reference line"; exit 1; fi
	@grep -q "holds the line .* 0 times, not once" $(REPAIR_SELFTEST)/reference.log \
	  || { cat $(REPAIR_SELFTEST)/reference.log; echo "the repair copy failed for another cause"; exit 1; }
	@if $(PYTHON) scripts/repair_sdc.py $(UNIT_SDC) $(REPAIR_SELFTEST)/copy.sdc --procs constraints/unit_mean_arrival.tcl \
	    --tile-master $(UNIT_TILE_MASTER) --tiles "FF {1 1}" --extra "in:*lane_*=5" > $(REPAIR_SELFTEST)/extra.log 2>&1; then \
	  echo "the repair copy passed an extra that matches no budget"; exit 1; fi
	@grep -q "no budget matches in:\*lane_\*" $(REPAIR_SELFTEST)/extra.log \
	  || { cat $(REPAIR_SELFTEST)/extra.log; echo "the repair copy failed for another cause"; exit 1; }
	@test ! -e $(REPAIR_SELFTEST)/copy.sdc || { echo "the repair copy was written"; exit 1; }
	@{ cat $(UNIT_TILE_PIN_SLEWS); printf 'lane_*\t100\t100\n'; } > $(REPAIR_SELFTEST)/slews.tsv
	@if $(PYTHON) scripts/repair_tile_lib.py $(UNIT_TILE_LIB) $(REPAIR_SELFTEST)/slews.tsv $(REPAIR_SELFTEST)/tile.lib \
	    > $(REPAIR_SELFTEST)/lib.log 2>&1; then \
	  echo "the repair's tile view passed a group without pins"; exit 1; fi
	@grep -q "lane_\* match no input pin" $(REPAIR_SELFTEST)/lib.log \
	  || { cat $(REPAIR_SELFTEST)/lib.log; echo "the repair's tile view failed for another cause"; exit 1; }
	@echo "the repair copy and the repair's tile view fail on bad input as expected"

# Tile view of the repair
$(UNIT_REPAIR_TILE_LIB): $(UNIT_TILE_LIB) $(UNIT_TILE_PIN_SLEWS) scripts/repair_tile_lib.py flow/unit/unit.mk
	@mkdir -p $(@D)
	$(PYTHON) scripts/repair_tile_lib.py $(UNIT_TILE_LIB) $(UNIT_TILE_PIN_SLEWS) $@.new --margin $(UNIT_TILE_PIN_SLEW_MARGIN)
	mv $@.new $@

# Detailed route and fill
$(UNIT_BUILD)/detail_route.stamp: $(UNIT_BUILD)/8_global_route.odb FORCE
	$(unit_require_views)
	$(call stage_stamp,$< $(UNIT_TILE_LIB) $(UNIT_TILE_FAST_LIB) flow/unit/detail_route.tcl $(UNIT_SPARE_FILES) $(UNIT_SDC),$(UNIT_ROUTE_SETTINGS))

$(UNIT_BUILD)/9_detail_route.odb: $(UNIT_BUILD)/detail_route.stamp
	@echo "detailed route of $(UNIT_TOP)"
	@$(call unit_stage_start,detail_route)
	$(call run_unit_layout,flow/unit/detail_route.tcl,$(UNIT_BUILD)/detail_route.log)
	@$(call unit_stage_time,detail_route)
	@grep -E "^detailed route:" $(UNIT_BUILD)/detail_route.log

# Final layout, netlist and parasitics
$(UNIT_BUILD)/final.stamp: $(UNIT_BUILD)/$(UNIT_FINAL_SOURCE).odb FORCE
	$(unit_require_views)
	$(call stage_stamp,$< $(UNIT_TILE_LIB) $(UNIT_TILE_FAST_LIB) flow/unit/final.tcl flow/unit/report.tcl $(UNIT_SPARE_FILES) $(UNIT_SDC),$(UNIT_FINAL_SETTINGS))

$(UNIT_BUILD)/final.odb: $(UNIT_BUILD)/final.stamp
	@echo "final layout of $(UNIT_TOP)"
	@$(call unit_stage_start,final)
	$(call run_unit_layout,flow/unit/final.tcl,$(UNIT_BUILD)/final.log)
	@$(call unit_stage_time,final)
	@grep -E "^final: " $(UNIT_BUILD)/final.log

$(UNIT_BUILD)/final.def $(UNIT_BUILD)/final.v $(UNIT_BUILD)/final.spef: $(UNIT_BUILD)/final.odb ;

# Stream with the tile's layout
$(UNIT_BUILD)/gds.stamp: $(UNIT_BUILD)/final.odb FORCE
	@[ -s $(UNIT_TILE_GDS) ] || { echo "the tile's stream $(UNIT_TILE_GDS) is missing: run make gds-tile first"; exit 1; }
	$(call stage_stamp,$(UNIT_BUILD)/final.def $(UNIT_TILE_GDS) $(UNIT_TILE_LEF) scripts/unit_stream_gds.py,GDS_LAYER_TECH CELL_GDS)

$(UNIT_BUILD)/final.gds: $(UNIT_BUILD)/gds.stamp
	@echo "stream of $(UNIT_TOP)"
	@$(call unit_stage_start,gds)
	$(PYTHON) scripts/unit_stream_gds.py --def $(UNIT_BUILD)/final.def --lyt $(GDS_LAYER_TECH) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(abspath $(UNIT_TILE_LEF)),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--cell-gds $(gds)) --block-gds $(UNIT_TILE_MASTER)=$(abspath $(UNIT_TILE_GDS)) \
	  --top $(UNIT_TOP) --out $@ > $(UNIT_BUILD)/gds.log 2>&1 || $(call show_failure,$(UNIT_BUILD)/gds.log)
	@$(call unit_stage_time,gds)
	@tail -n 2 $(UNIT_BUILD)/gds.log

# Flat timing
$(FLAT_BUILD)/flat.stamp: $(UNIT_BUILD)/final.odb FORCE
	$(unit_require_views)
	@for file in $(FLAT_TILE_FILES); do \
	  [ -s $$file ] || { echo "the tile's $$file is missing: run make final-tile first"; exit 1; }; done
	$(call stage_stamp,$(UNIT_BUILD)/final.v $(UNIT_BUILD)/final.spef $(FLAT_TILE_FILES) $(UNIT_TILE_VIEWS) \
	  scripts/flat_timing.tcl scripts/clock_slew_limits.tcl $(foreach mode,$(FLAT_MODES),constraints/$(UNIT_TOP).$(mode).sdc),$(FLAT_SETTINGS))

# $(call flat_run,VIEW,MODE,CORNER,OUT,UNIT_SKEW_LIMIT,RUNNER[,SDC])
flat_run = FLAT_VIEW=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS="$(strip $(call kit_libs,$(3)))" \
  FLAT_SDC=$(or $(7),constraints/$(UNIT_TOP).$(2).sdc) SDC_SCAN_FREE=0 FLAT_TOP=$(UNIT_TOP) \
  FLAT_TOP_NETLIST=$(UNIT_BUILD)/final.v FLAT_TOP_SPEF=$(UNIT_BUILD)/final.spef \
  FLAT_TILE_MASTER=$(UNIT_TILE_MASTER) FLAT_TILE_COUNT=8 FLAT_TILE_NETLIST=$(TILE_BUILD)/final.v \
  FLAT_TILE_SPEF=$(TILE_BUILD)/final.spef FLAT_TILE_LIB=$(TILE_BUILD)/views/$(TILE_TOP)_$(3).lib \
  FLAT_CLOCK_PORTS="$(FLAT_CLOCK_PORTS)" FLAT_UNIT_SKEW_LIMIT=$(5) FLAT_TILE_SKEW_LIMIT=$(FLAT_TILE_SKEW_LIMIT) \
  FLAT_OUT=$(4) $(call $(6),scripts/flat_timing.tcl,$(4).log)

$(FLAT_BUILD)/%.tsv: $(FLAT_BUILD)/flat.stamp
	@echo "flat timing, $(subst _, ,$*)"
	@rm -f $@
	$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),$(FLAT_BUILD)/$*,$(FLAT_UNIT_SKEW_LIMIT),run_unit_layout)
	@grep -E "^(PASS|FAIL)|^flat timing: (setup|clk)" $(FLAT_BUILD)/$*.log

$(FLAT_BUILD)/compare.tsv: $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).tsv) scripts/flat_compare.tcl
	FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_TILE_COUNT=$(UNIT_TILE_COUNT) tclsh scripts/flat_compare.tcl $(FLAT_BUILD) $@ \
	  > $(FLAT_BUILD)/compare.log 2>&1 || $(call show_failure,$(FLAT_BUILD)/compare.log)
	@cat $(FLAT_BUILD)/compare.log

# Show that flat timing fails on a skew limit of 1 ps
check-flat-selftest: $(FLAT_BUILD)/flat.stamp
	@if $(call flat_run,flat,func,SS,$(FLAT_BUILD)/selftest,1,run_unit_layout_status); then \
	  echo "flat timing passed a skew over 1 ps"; exit 1; fi
	@grep -q "^FAIL skew: clk" $(FLAT_BUILD)/selftest.log \
	  || { tail -n 20 $(FLAT_BUILD)/selftest.log; echo "flat timing failed for another cause"; exit 1; }
	@echo "flat timing fails on a skew limit of 1 ps as expected"

# Show that both clock checks fail on a clock slew limit of 1 ps
# The bad constraints are the functional ones with every clock slew limit
# set to 1 ps.
UNIT_BAD_SDC := $(UNIT_CLOCK_BUILD)/slew_1ps.sdc
$(UNIT_BAD_SDC): constraints/$(UNIT_TOP).func.sdc
	@mkdir -p $(@D)
	sed -E 's/^set_max_transition [0-9.]+ -clock_path/set_max_transition 1 -clock_path/' $< > $@.new
	@[ $$(grep -c '^set_max_transition 1 -clock_path' $@.new) -eq $(words $(UNIT_CLOCK_PORTS)) ] \
	  || { echo "$< does not set one clock slew limit for each of $(UNIT_CLOCK_PORTS)"; exit 1; }
	mv $@.new $@

check-clock-unit-selftest: $(UNIT_BAD_SDC) $(UNIT_BUILD)/final.odb $(FLAT_BUILD)/flat.stamp
	@if $(call unit_clock_check,func,SS,$(UNIT_BAD_SDC),$(UNIT_CLOCK_BUILD)/selftest.tsv) \
	    $(call run_unit_layout_status,scripts/clock_tree_check.tcl,$(UNIT_CLOCK_BUILD)/selftest.log); then \
	  cat $(UNIT_CLOCK_BUILD)/selftest.log; echo "the clock check passed a clock slew over 1 ps"; exit 1; fi
	@for port in $(UNIT_CLOCK_PORTS); do \
	  grep -q "^FAIL clock slew: $$port " $(UNIT_CLOCK_BUILD)/selftest.log \
	    || { tail -n 20 $(UNIT_CLOCK_BUILD)/selftest.log; echo "the clock check missed the slew of $$port"; exit 1; }; done
	@echo "the top's clock check fails on a clock slew limit of 1 ps as expected"
	@if $(call flat_run,flat,func,SS,$(FLAT_BUILD)/slew_selftest,$(FLAT_UNIT_SKEW_LIMIT),run_unit_layout_status,$(UNIT_BAD_SDC)); then \
	  echo "flat timing passed a clock slew over 1 ps"; exit 1; fi
	@for port in $(FLAT_CLOCK_PORTS); do \
	  grep -q "^FAIL clock slew: $$port " $(FLAT_BUILD)/slew_selftest.log \
	    || { tail -n 20 $(FLAT_BUILD)/slew_selftest.log; echo "flat timing missed the slew of $$port"; exit 1; }; done
	@echo "flat timing fails on a clock slew limit of 1 ps as expected"

# Clock check of the routed top
# $(call unit_clock_check,MODE,CORNER,SDC,OUT) gives the settings of one
# session.
unit_clock_check = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$(strip $(call kit_libs,$(2))) $(TILE_BUILD)/views/$(TILE_TOP)_$(2).lib" \
  CHECK_SDC=$(3) SDC_SCAN_FREE=0 CHECK_ODB=$(UNIT_BUILD)/final.odb CHECK_SPEF=$(UNIT_BUILD)/final.spef \
  CHECK_CLOCK_PORTS="$(UNIT_CLOCK_PORTS)" CHECK_SKEW_LIMIT=$(UNIT_CLOCK_SKEW_LIMIT) CHECK_OUT=$(4)

$(UNIT_CLOCK_BUILD)/%.tsv: $(UNIT_BUILD)/final.odb $(UNIT_TILE_VIEWS) scripts/clock_tree_check.tcl scripts/clock_slew_limits.tcl \
  $(foreach mode,$(UNIT_CLOCK_MODES),constraints/$(UNIT_TOP).$(mode).sdc)
	@mkdir -p $(@D)
	@echo "clock check of $(UNIT_TOP), $(subst _, ,$*)"
	$(call unit_clock_check,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),constraints/$(UNIT_TOP).$(word 1,$(subst _, ,$*)).sdc,$@.new) \
	  $(call run_unit_layout,scripts/clock_tree_check.tcl,$(UNIT_CLOCK_BUILD)/$*.log)
	@grep -E "^(PASS|FAIL)" $(UNIT_CLOCK_BUILD)/$*.log
	mv $@.new $@

# Feed points of the bumps for sign-off
# Every point under a bump becomes a source of its net on M9.
$(UNIT_BUILD)/power_sources.toml: $(UNIT_BUILD)/2_pdn.odb
	awk -F'\t' 'NR == 1 { if ($$0 != "net\tlayer\tx_um\ty_um") exit 1; next } \
	  { points[$$1] = points[$$1] (points[$$1] == "" ? "" : ", ") sprintf("[\"%s\", %s, %s]", $$2, $$3, $$4); count[$$1]++ } \
	  END { if (count["VDD"] == 0 || count["VSS"] == 0) exit 1; \
	    for (net in points) printf "sources.%s = [%s]\n", net, points[net] }' $(UNIT_BUILD)/bump_feeds.tsv > $@.new
	mv $@.new $@
	@echo "$(@F): $$(grep -o '\[\"M9' $@ | wc -l) feed points"

# Pictures
$(UNIT_BUILD)/$(UNIT_TOP)_place.png: $(UNIT_BUILD)/6_detail_place.odb flow/unit/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(UNIT_BUILD)/6_detail_place.def IMAGE_PNG=$@ IMAGE_HIDE="$(UNIT_PLACE_IMAGE_HIDE)" \
	  openroad -no_init -no_splash -threads $(UNIT_THREADS) -exit flow/unit/image.tcl > $(UNIT_BUILD)/image.log 2>&1 \
	  || $(call show_failure,$(UNIT_BUILD)/image.log)

$(UNIT_BUILD)/$(UNIT_TOP)_route.png: $(UNIT_BUILD)/final.odb flow/unit/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(UNIT_BUILD)/final.def IMAGE_PNG=$@ IMAGE_HIDE="$(UNIT_ROUTE_IMAGE_HIDE)" \
	  openroad -no_init -no_splash -threads $(UNIT_THREADS) -exit flow/unit/image.tcl > $(UNIT_BUILD)/image_route.log 2>&1 \
	  || $(call show_failure,$(UNIT_BUILD)/image_route.log)

# Floorplan and scan check
# The chain count is the one that the scan flush expects.
CHECK_FLOORPLAN_UNIT = $(PYTHON) scripts/check_floorplan_unit.py --lef $(TECH_LEF) \
  --tile-master $(UNIT_TILE_MASTER) --tiles $(UNIT_TILE_COUNT) --channel-limit $(UNIT_CHANNEL_LIMIT) \
  --spine-height $(UNIT_SPINE_HEIGHT) --lane-widths "$(UNIT_LANE_WIDTHS)" --lane-ports '$(UNIT_LANE_PORTS)' \
  --top-layer $(UNIT_TOP_LAYER) --strap-layer $(UNIT_STRAP_LAYER) --strap-pitch $(UNIT_STRAP_PITCH) \
  --strap-first $(UNIT_STRAP_FIRST) --strap-width $(UNIT_M7_WIDTH) --chains $(SCAN_UNIT_CHAINS) \
  --max-length $(SCAN_MAX_LENGTH) --end-avoid '$(SCAN_END_AVOID)' --scan-in $(SCAN_IN_PORT) --scan-out $(SCAN_OUT_PORT)
CHECK_UNIT_INPUTS := scripts/check_floorplan_unit.py scripts/check_floorplan.py flow/unit/unit.mk

$(UNIT_BUILD)/check_floorplan.passed: $(UNIT_BUILD)/6_detail_place.odb $(CHECK_UNIT_INPUTS)
	$(unit_require_views)
	rm -f $@
	$(CHECK_FLOORPLAN_UNIT) --def $(UNIT_BUILD)/6_detail_place.def --tile-lef $(UNIT_TILE_LEF) \
	  --chain-file $(UNIT_BUILD)/scan_chains.tsv --tile-chain-file $(TILE_BUILD)/scan_chains.tsv
	touch $@

# The same check on the routed top, with its signal wires
$(UNIT_BUILD)/check_final.passed: $(UNIT_BUILD)/final.odb $(UNIT_SCAN_CHAINS) $(CHECK_UNIT_INPUTS)
	$(unit_require_views)
	rm -f $@
	$(CHECK_FLOORPLAN_UNIT) --def $(UNIT_BUILD)/final.def --tile-lef $(UNIT_TILE_LEF) \
	  --chain-file $(UNIT_SCAN_CHAINS) --tile-chain-file $(TILE_BUILD)/scan_chains.tsv --routed
	touch $@

# Show that the check fails on a bad layout
# Every listed item must fail with its detail, and no other. The case's
# tile chain is lengthened here to 1,251 flops, so that the chains through
# two tiles exceed the limit without a long file in the case.
UNIT_CHECK_CASE := tests/cases/check_floorplan_unit_bad
UNIT_CHECK_BAD_LOG := $(UNIT_BUILD)/check_floorplan_bad.log
UNIT_CHECK_BAD_CHAINS := $(UNIT_BUILD)/check_floorplan_bad_tile_chains.tsv
check-floorplan-unit-selftest:
	@mkdir -p $(UNIT_BUILD)
	@{ cat $(UNIT_CHECK_CASE)/tile_chains.tsv; \
	  seq 2 1250 | awk '{ printf "0\t%d\tlong_q_%d\n", $$1, $$1 }'; } > $(UNIT_CHECK_BAD_CHAINS)
	@if $(CHECK_FLOORPLAN_UNIT) --def $(UNIT_CHECK_CASE)/unit.def --tile-lef $(UNIT_CHECK_CASE)/tile.lef \
	    --chain-file $(UNIT_CHECK_CASE)/scan_chains.tsv --tile-chain-file $(UNIT_CHECK_BAD_CHAINS) --routed \
	    > $(UNIT_CHECK_BAD_LOG) 2>&1; then \
	  cat $(UNIT_CHECK_BAD_LOG); echo "check_floorplan_unit passed a bad layout"; exit 1; fi
	@while IFS=$$'\t' read -r name detail; do \
	  grep "^FAIL $$name: " $(UNIT_CHECK_BAD_LOG) | grep -qF -- "$$detail" \
	    || { cat $(UNIT_CHECK_BAD_LOG); echo "check_floorplan_unit missed: $$name ($$detail)"; exit 1; }; \
	done < $(UNIT_CHECK_CASE)/expected_failures.tsv
	@unexpected=$$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(UNIT_CHECK_BAD_LOG) | grep -vxF -f <(cut -f 1 $(UNIT_CHECK_CASE)/expected_failures.tsv)); \
	if [ -n "$$unexpected" ]; then cat $(UNIT_CHECK_BAD_LOG); echo "check_floorplan_unit also failed: $$unexpected"; exit 1; fi
	@grep "^FAIL " $(UNIT_CHECK_BAD_LOG)
	@echo "check_floorplan_unit fails on $(UNIT_CHECK_CASE) as expected"

# Hold buffers by path class
# Every hold buffer of a checkpoint of the top, the class of the worst path
# through it at FF, its area and its power at TT under the sustained
# workload's activity, which make workload-power leaves in build/power.
# HOLD_ODB chooses the checkpoint, global route's by default.
HOLD_ODB ?= $(UNIT_BUILD)/8_global_route.odb
HOLD_ACTIVITY ?= $(BUILD)/power/$(UNIT_TOP).sustained/activity/activity.tcl
HOLD_OUT = $(basename $(HOLD_ODB)).hold_buffers.tsv
.PHONY: hold-buffers-unit
hold-buffers-unit: $(HOLD_ODB) scripts/hold_buffers.tcl
	@[ -s $(HOLD_ACTIVITY) ] || { echo "$(HOLD_ACTIVITY) is missing: run make workload-power first"; exit 1; }
	HOLD_ODB=$(HOLD_ODB) HOLD_OUT=$(HOLD_OUT) HOLD_ACTIVITY=$(HOLD_ACTIVITY) HOLD_SDC=$(UNIT_SDC) SDC_SCAN_FREE=1 \
	  HOLD_TILE_MASTER=$(UNIT_TILE_MASTER) HOLD_FAST_LIBS="$(FAST_LIBS) $(UNIT_TILE_FAST_LIB)" \
	  HOLD_TYPICAL_LIBS="$(TYPICAL_LIBS) $(UNIT_TILE_TYPICAL_LIB)" \
	  $(call run_unit_layout,scripts/hold_buffers.tcl,$(basename $(HOLD_OUT)).log)
	@grep "^hold buffers:" $(basename $(HOLD_OUT)).log

# Hold slack by path class
# The worst hold slack at FF of every class in CLASSES_LIST, in three views
# of one layout. The stage view times a layout checkpoint on the wires that
# its repair estimates and against the repair's constraints with scan_en
# free. The own view times the routed top on the FF extraction of its
# sign-off run, against the unit's constraints as sign-off reads them, and
# the flat view is flat timing at FF. Both run each mode. CLASSES_UNIT_BUILD
# names a folder with the checkpoint and final.odb, final.v and final.spef,
# CLASSES_SIGNOFF_RUN the sign-off run, and CLASSES_OUT the folder that
# takes the tables, of which classes.tsv joins the views.
CLASSES_LIST ?= flow/unit/hold_classes.tsv
CLASSES_UNIT_BUILD ?= $(UNIT_BUILD)
CLASSES_TILE_BUILD ?= $(TILE_BUILD)
CLASSES_STAGE_ODB ?= $(CLASSES_UNIT_BUILD)/8_global_route.odb
CLASSES_STAGE_SDC ?= $(UNIT_REPAIR_SDC)
CLASSES_SIGNOFF_RUN ?= $(UNIT_SIGNOFF_RUN)
CLASSES_OUT ?= $(UNIT_BUILD)/hold_classes
CLASSES_MODES := func shift
CLASSES_INPUTS = $(CLASSES_STAGE_ODB) $(CLASSES_STAGE_SDC) $(CLASSES_SIGNOFF_RUN)/parasitics/FF.spef \
  $(foreach file,final.odb final.v final.spef,$(CLASSES_UNIT_BUILD)/$(file)) \
  $(foreach file,final.v final.spef views/$(TILE_TOP)_SS.lib views/$(TILE_TOP)_FF.lib,$(CLASSES_TILE_BUILD)/$(file))

# $(call hold_classes_session,VIEW,MODE,ODB,SPEF,SDC,SCAN_FREE,LIST,OUT)
hold_classes_session = CLASSES_VIEW=$(1) CLASSES_MODE=$(2) CLASSES_ODB=$(3) CLASSES_SPEF=$(4) CLASSES_SDC=$(5) \
  SDC_SCAN_FREE=$(6) CLASSES_LIST=$(7) CLASSES_OUT=$(8) \
  CLASSES_SLOW_LIBS="$(SLOW_LIBS) $(CLASSES_TILE_BUILD)/views/$(TILE_TOP)_SS.lib" \
  CLASSES_FAST_LIBS="$(FAST_LIBS) $(CLASSES_TILE_BUILD)/views/$(TILE_TOP)_FF.lib" \
  CLASSES_SIGNAL_LAYERS=$(UNIT_SIGNAL_LAYERS) CLASSES_CLOCK_LAYERS=$(UNIT_CLOCK_LAYERS) \
  CLASSES_TILE_MASTER=$(UNIT_TILE_MASTER) CLASSES_TILE_COUNT=$(UNIT_TILE_COUNT)

# $(call hold_classes_flat,MODE)
hold_classes_flat = FLAT_VIEW=flat FLAT_MODE=$(1) FLAT_CORNER=FF FLAT_LIBS="$(FAST_LIBS)" \
  FLAT_SDC=constraints/$(UNIT_TOP).$(1).sdc SDC_SCAN_FREE=0 FLAT_TOP=$(UNIT_TOP) \
  FLAT_TOP_NETLIST=$(CLASSES_UNIT_BUILD)/final.v FLAT_TOP_SPEF=$(CLASSES_UNIT_BUILD)/final.spef \
  FLAT_TILE_MASTER=$(UNIT_TILE_MASTER) FLAT_TILE_COUNT=$(UNIT_TILE_COUNT) FLAT_TILE_NETLIST=$(CLASSES_TILE_BUILD)/final.v \
  FLAT_TILE_SPEF=$(CLASSES_TILE_BUILD)/final.spef FLAT_TILE_LIB=$(CLASSES_TILE_BUILD)/views/$(TILE_TOP)_FF.lib \
  FLAT_CLOCK_PORTS="$(FLAT_CLOCK_PORTS)" FLAT_UNIT_SKEW_LIMIT=$(FLAT_UNIT_SKEW_LIMIT) FLAT_TILE_SKEW_LIMIT=$(FLAT_TILE_SKEW_LIMIT) \
  FLAT_OUT=$(CLASSES_OUT)/flat_$(1)_FF FLAT_CLASSES_LIST=$(CLASSES_LIST) FLAT_CLASSES_OUT=$(CLASSES_OUT)/flat_$(1).tsv

.PHONY: hold-classes-unit hold-classes-unit-selftest
hold-classes-unit:
	@for file in $(CLASSES_INPUTS); do \
	  [ -s $$file ] || { echo "hold classes: $$file is missing"; exit 1; }; done
	@mkdir -p $(CLASSES_OUT)
	@rm -f $(CLASSES_OUT)/*.tsv
	@echo "hold classes, stage view: $(CLASSES_STAGE_ODB) against $(CLASSES_STAGE_SDC)"
	@$(call hold_classes_session,stage,func,$(CLASSES_STAGE_ODB),,$(CLASSES_STAGE_SDC),1,$(CLASSES_LIST),$(CLASSES_OUT)/stage_func.tsv) \
	  $(call run_unit_layout,scripts/hold_classes.tcl,$(CLASSES_OUT)/stage_func.log)
	@for mode in $(CLASSES_MODES); do \
	  echo "hold classes, own view, $$mode mode: $(CLASSES_SIGNOFF_RUN)/parasitics/FF.spef"; \
	  $(call hold_classes_session,own,$$mode,$(CLASSES_UNIT_BUILD)/final.odb,$(CLASSES_SIGNOFF_RUN)/parasitics/FF.spef,constraints/$(UNIT_TOP).$$mode.sdc,0,$(CLASSES_LIST),$(CLASSES_OUT)/own_$$mode.tsv) \
	    SDC_PORT_DRIVERS=1 $(call run_unit_layout,scripts/hold_classes.tcl,$(CLASSES_OUT)/own_$$mode.log); done
	@for mode in $(CLASSES_MODES); do \
	  echo "hold classes, flat view, $$mode mode"; \
	  $(call hold_classes_flat,$$mode) $(call run_unit_layout,scripts/flat_timing.tcl,$(CLASSES_OUT)/flat_$$mode.log); done
	@awk 'FNR > 1 || NR == 1' $(foreach run,stage_func $(foreach view,own flat,$(foreach mode,$(CLASSES_MODES),$(view)_$(mode))),$(CLASSES_OUT)/$(run).tsv) \
	  > $(CLASSES_OUT)/classes.tsv
	@grep -h "^hold classes: \(wires\|worst\|the worst\)" $(CLASSES_OUT)/*.log
	@column -t -s $$'\t' $(CLASSES_OUT)/classes.tsv | cut -c 1-64

# Show that the class table fails on a class without ends or paths
# A port pattern that matches no port, and a class of register port inputs
# to the tiles, which no path joins, must each stop the own view.
CLASSES_SELFTEST := $(UNIT_BUILD)/hold_classes_selftest
hold-classes-unit-selftest:
	@for file in $(CLASSES_UNIT_BUILD)/final.odb $(CLASSES_SIGNOFF_RUN)/parasitics/FF.spef; do \
	  [ -s $$file ] || { echo "hold classes: $$file is missing"; exit 1; }; done
	@mkdir -p $(CLASSES_SELFTEST)
	@for case in 'probe_inputs	port:probe_none_*	register	own	5	10|matches 0 starts' \
	    'register_port_to_tiles	port:csr_*	tile	own	5	10|matches no timed path'; do \
	  row=$${case%%|*}; expected=$${case#*|}; name=$${row%%	*}; \
	  { grep -v "^probe_inputs	" $(CLASSES_LIST); echo "$$row"; } > $(CLASSES_SELFTEST)/$$name.tsv; \
	  if $(call hold_classes_session,own,func,$(CLASSES_UNIT_BUILD)/final.odb,$(CLASSES_SIGNOFF_RUN)/parasitics/FF.spef,constraints/$(UNIT_TOP).func.sdc,0,$(CLASSES_SELFTEST)/$$name.tsv,$(CLASSES_SELFTEST)/$$name.out.tsv) \
	      SDC_PORT_DRIVERS=1 $(call run_unit_layout_status,scripts/hold_classes.tcl,$(CLASSES_SELFTEST)/$$name.log); then \
	    echo "the class table passed the class $$name"; exit 1; fi; \
	  grep -q "hold classes: $$name $$expected" $(CLASSES_SELFTEST)/$$name.log \
	    || { tail -n 20 $(CLASSES_SELFTEST)/$$name.log; echo "the class table failed for another cause"; exit 1; }; \
	  test ! -e $(CLASSES_SELFTEST)/$$name.out.tsv || { echo "the class table was written for $$name"; exit 1; }; \
	  echo "the class table fails on $$name ($$expected) as expected"; done

# Hold floors by path class
# The class table of the final layout must keep every class's floor in each
# view that judges it. The self-test raises the floor of the registers to
# registers to 100 ps.
HOLD_FLOORS_SELFTEST := $(CLASSES_OUT)/floors_selftest
.PHONY: check-hold-floors check-hold-floors-selftest
check-hold-floors: scripts/hold_floors.py $(CLASSES_LIST)
	@[ -s $(CLASSES_OUT)/classes.tsv ] || { echo "$(CLASSES_OUT)/classes.tsv is missing: run make hold-classes-unit first"; exit 1; }
	$(PYTHON) scripts/hold_floors.py $(CLASSES_LIST) $(CLASSES_OUT)/classes.tsv

check-hold-floors-selftest: scripts/hold_floors.py $(CLASSES_LIST)
	@[ -s $(CLASSES_OUT)/classes.tsv ] || { echo "$(CLASSES_OUT)/classes.tsv is missing: run make hold-classes-unit first"; exit 1; }
	@mkdir -p $(HOLD_FLOORS_SELFTEST)
	@awk -F'\t' -v OFS='\t' '$$1 == "register_to_register" { $$5 = 100 } { print }' $(CLASSES_LIST) > $(HOLD_FLOORS_SELFTEST)/classes.tsv
	@if $(PYTHON) scripts/hold_floors.py $(HOLD_FLOORS_SELFTEST)/classes.tsv $(CLASSES_OUT)/classes.tsv \
	    > $(HOLD_FLOORS_SELFTEST)/check.log 2>&1; then \
	  cat $(HOLD_FLOORS_SELFTEST)/check.log; echo "the floor check passed a floor of 100 ps"; exit 1; fi
	@[ "$$(grep -c '^FAIL hold floors: [a-z]' $(HOLD_FLOORS_SELFTEST)/check.log)" = 1 ] \
	  && grep -q "^FAIL hold floors: register_to_register *own" $(HOLD_FLOORS_SELFTEST)/check.log \
	  || { cat $(HOLD_FLOORS_SELFTEST)/check.log; echo "the floor check failed other than on the raised floor"; exit 1; }
	@echo "the floor check fails on a floor of 100 ps as expected"

# Hold margins by path class
# Each layout is NAME=CLASS_TABLE=SIGNOFF_RUN, with a class table from make
# hold-classes-unit. The sign-off run's own tables give a check of the own
# view, and the margins go to the committed HOLD_MARGINS. A skip,
# LAYOUT:CLASS_PATTERN, leaves out the classes that a layout's stage timed
# against another reference than the repair copy's: release 2.1 chose its
# port references before estimating any wire, and the trial's repair copy
# counted output hold from the unit's mean.
HOLD_MARGIN_BUILD := $(BUILD)/hold_classes
HOLD_MARGIN_LAYOUTS ?= release_2.1=$(HOLD_MARGIN_BUILD)/release_2.1/classes.tsv=$(HOLD_MARGIN_BUILD)/release_2.1/signoff \
  trial=$(HOLD_MARGIN_BUILD)/trial/classes.tsv=$(HOLD_MARGIN_BUILD)/trial/signoff \
  new_top_1=$(HOLD_MARGIN_BUILD)/new_top_1/classes.tsv=$(HOLD_MARGIN_BUILD)/new_top_1/signoff
HOLD_MARGIN_SKIPS ?= release_2.1:*_inputs release_2.1:scan_in_* release_2.1:*_outputs release_2.1:scan_out_* \
  trial:probe_outputs trial:store_outputs trial:load_ready_outputs trial:scan_out_*
HOLD_MARGINS := flow/unit/hold_margins$(PART_SUFFIX).tsv
.PHONY: hold-margins-unit
hold-margins-unit: scripts/hold_margins.py $(CLASSES_LIST)
	@[ $(words $(HOLD_MARGIN_LAYOUTS)) -ge 1 ] || { echo "HOLD_MARGIN_LAYOUTS names no layout"; exit 1; }
	@mkdir -p $(BUILD)/hold_classes
	$(PYTHON) scripts/hold_margins.py --classes $(CLASSES_LIST) $(foreach layout,$(HOLD_MARGIN_LAYOUTS),--layout $(layout)) \
	  $(foreach skip,$(HOLD_MARGIN_SKIPS),--skip '$(skip)') --out $(HOLD_MARGINS) --detail $(HOLD_MARGIN_BUILD)/margins.tsv

# Pin tables of the integration notes
# The tables in doc/integration.rst are generated from the routed top's DEF
# and written between their marker comments, one pair for each part.
PIN_TABLE_MARKER := pin table$(subst _, ,$(PART_SUFFIX))
.PHONY: pin-table
pin-table: $(UNIT_BUILD)/final.odb scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py $(UNIT_BUILD)/final.def --lanes 8 --lane-ports '$(UNIT_LANE_PORTS)' \
	  --group 'load A=^load_a_' --group 'load B=^load_b_' --group 'store=^store_' --group 'probe=^probe_' \
	  --group 'register port=^csr_' --group 'scan=^(scan_|test_mode$$)' \
	  --group 'core clock and reset=^(clk|rst_n)$$' --group 'register clock and reset=^(reg_clk|reg_rst_n)$$' \
	  --update doc/integration.rst --marker '$(PIN_TABLE_MARKER)'

# Early sign-off of the placed top
early-unit: $(UNIT_BUILD)/6_detail_place.odb
	SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 signoff run $(UNIT_SIGNOFF) --early $(UNIT_BUILD)/6_detail_place.def

clean-unit:
	rm -rf $(UNIT_BUILD)
clean: clean-unit
