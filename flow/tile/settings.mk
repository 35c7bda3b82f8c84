# Tile flow settings

TILE_TOP := vix_tile
TILE_BUILD := $(BUILD)/vix_tile
SYNTH_BUILD := $(BUILD)/synth

# Synthesis
TILE_RTL := rtl/common/vix_pkg.sv \
  $(filter-out rtl/common/vix_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := constraints/vix_tile.func.sdc
TILE_SHIFT_SDC := constraints/vix_tile.shift.sdc
# The layout also charges each input group the grade's allowance for the
# slews that the unit gives its pins, so that repair works on the paths that
# sign-off charges.
TILE_SLEWS_SDC := constraints/vix_tile.func.slews.sdc
TILE_SLEW_ALLOWANCE := constraints/tile_slew_allowance_$(PART).tcl
# The layout loads the outputs as sign-off does, with the unit's context
# (30 fF on every output). With the tile's own 5 fF the repair left the
# scan outputs at +19.7 ps in sign-off's view at 1.0 ns (grade-1000-tile-1).
TILE_CONTEXT_SDC := constraints/vix_tile.context.sdc
TILE_LAYOUT_SDCS := $(TILE_SDC) $(TILE_SLEWS_SDC) $(TILE_SLEW_ALLOWANCE) $(TILE_CONTEXT_SDC)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* SDF*
SLVT_LIMIT_PCT := 25
# The grade's clock leaves the logic no slack at SS, and the layout's repair
# may not grow the tile past its utilization. Synthesis therefore aims at
# 80% of the period with the high effort, which keeps the area within 0.5%
# of a build at the full period (grade-place-1 in runs/).
SYNTH_FIGURES := aim 0.8
SYNTH_EFFORT := high
# With TILE_SYNTH_POWER, synthesis weighs 1% of power as that many % of
# area, by what moves at u_tile_0's ports in the bench's virus run
# (tools/activity.mk). The part's file sets it; empty leaves power out.
TILE_SYNTH_POWER ?=
TILE_ACTIVITY = $(if $(TILE_SYNTH_POWER),$(ACTIVITY_BUILD)/virus.vcd)
TILE_ACTIVITY_SCOPE := vix_unit_tb.dut.u_tile_0
SYNTH_SETTINGS := TILE_TOP SYNTH_DONT_USE SLVT_LIMIT_PCT SLOW_LIBS SYNTH_FIGURES SYNTH_EFFORT TILE_SYNTH_POWER

# Floorplan
# The outline (TILE_DIE_WIDTH and TILE_DIE_HEIGHT) is the part's, from
# flow/outline/. The allowance is the growth from the scan netlist to the routed tile:
# taps, clock tree, scan_en buffers and repair.
TILE_UTILIZATION := 62
TILE_ALLOWANCE := 1.12
TILE_GRID_X := 1.08
TILE_GRID_Y := 0.54
TILE_MARGIN := 1.08
TILE_SITE := asap7sc7p5t
TILE_PIN_ORDER := load_a_* seg_* rst_n clk store_* lane_* scan_en test_mode scan_in* scan_out* load_b_*
TILE_PIN_LAYERS := M3 M5
TILE_PIN_CORNER := 2.16
TILE_PIN_LENGTH := 0.3
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25
FLOORPLAN_SETTINGS := TILE_TOP TILE_UTILIZATION TILE_ALLOWANCE TILE_DIE_WIDTH TILE_DIE_HEIGHT TILE_GRID_X TILE_GRID_Y \
  TILE_MARGIN TILE_SITE TILE_PIN_ORDER TILE_PIN_LAYERS TILE_PIN_CORNER TILE_PIN_LENGTH TAP_CELL \
  TAP_DISTANCE TECH_LEF CELL_LEFS SLOW_LIBS

# Power grid
# The parent's M7 pairs repeat every 10.8 um from the tile's origin, VDD at
# 2.7 um and VSS half that pitch later. M5 pairs start at the same place and
# repeat every 3.6 um, a third of that pitch, so each M7 strap still stacks
# on an M5 strap of its own net. M6 pairs repeat every 5.4 um. With both at
# 10.8 um the VSS drop in the rows along the pin edge, where the port
# buffers switch, was 1.8%, over the tile's 0.8%.
PDN_PITCH := 10.8
PDN_FIRST := 2.7
PDN_RAIL_WIDTH := 0.018
PDN_M5_WIDTH := 0.12
PDN_M5_PITCH := 3.6
PDN_M6_WIDTH := 0.288
PDN_M6_PITCH := 5.4
PDN_SETTINGS := PDN_PITCH PDN_FIRST PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH

# Scan
# SCAN_END_AVOID matches the first stage of vix_reset_sync and vix_sync.
SCAN_ENABLE_PORT := scan_en
SCAN_IN_PORT := scan_in
SCAN_OUT_PORT := scan_out
SCAN_CHAINS := 8
SCAN_MAX_LENGTH := 2500
SCAN_END_AVOID := \.stage_q\[0\]
SCAN_OUT_BUFFER := BUFx2_ASAP7_75t_R
SCAN_SETTINGS := SCAN_ENABLE_PORT SCAN_IN_PORT SCAN_OUT_PORT SCAN_CHAINS SCAN_MAX_LENGTH \
  SCAN_END_AVOID SCAN_OUT_BUFFER

# Spare cells
# Clusters stand at the plan's points from global placement on. The plan
# gives 10 um of reach over the frontier, match and compaction logic and 20
# um elsewhere, in at most 0.6% of the core.
TILE_SPARE_LIMIT_PCT := 0.6
TILE_SPARE_SETTINGS := SCAN_ENABLE_PORT TECH_LEF CELL_LEFS

# Placement
# The flow leaves scan_en free in the functional SDC.
SDC_SCAN_FREE := 1
SDC_PORT_DRIVERS := 1
SIGNAL_LAYERS := M2-M6
CLOCK_LAYERS := M4-M6
PLACE_DENSITY := 0.66
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* ICG*

# Port buffers
# Inputs take the driver that the port budgets assume. Outputs drive the
# parent's M7 nets across the tile, about 43 fF, in under 100 ps at SS. The
# data inputs take a delay cell instead, which repairs may not use. Its delay
# covers their hold margin at the pin, since the pin's net takes no hold
# buffer: about 18 ps at FF and 36 ps at SS at a light load.
PORT_INPUT_BUFFER := BUFx2_ASAP7_75t_L
PORT_OUTPUT_BUFFER := BUFx6f_ASAP7_75t_L
PORT_DELAY_BUFFER := HB2xp67_ASAP7_75t_R
PORT_DELAY_INPUTS := load_a_data* load_b_data* seg_data* seg_field*
PLACE_SETTINGS := SDC_SCAN_FREE SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY LAYOUT_DONT_USE SLOW_LIBS \
  PORT_INPUT_BUFFER PORT_OUTPUT_BUFFER PORT_DELAY_BUFFER PORT_DELAY_INPUTS

# Clock tree
# Leaves drive up to 20 clock pins. The tree is built to 30 ps of the 80 ps
# that the tile may spend, since routing and the corners add to it. Hold is
# repaired to global route's margin: at 4.8 and 7.8 ps the tile took 304
# and 354 hold buffers by global route, against 263 at 6.8 ps (tile-hold-1).
TILE_CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_BUFFERS := $(TILE_CTS_BUFFERS)
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CTS_MAX_SKEW := 30
CTS_CLUSTER_SIZE := 20
CTS_SETUP_MARGIN := 10
CTS_HOLD_MARGIN := 6.8
CTS_SETTINGS := SLOW_LIBS FAST_LIBS SIGNAL_LAYERS CLOCK_LAYERS LAYOUT_DONT_USE CTS_BUFFERS \
  CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_CLUSTER_SIZE CTS_SETUP_MARGIN CTS_HOLD_MARGIN TILE_HOLD_REPAIR_OPTIONS

# Repair constraints
# The repairs after the tree and at global route read a copy of the
# functional constraints in which the hold budgets of the port classes whose
# margin is above the repair's own are lowered by the difference, and by
# the 0.6 ps by which the checkpoint read back times the load data inputs
# under the repair's target (tile-hold-1, layout E).
TILE_REPAIR_SDC := $(TILE_BUILD)/repair/$(TILE_TOP).func.repair.sdc
TILE_PORT_HOLD_EXTRAS ?= in:*load_*=4.4 in:*seg_*=1.8 in:*scan_in*=4.1 out:*load_*=9.1 out:*store_*=4.2 \
  out:*lane_*=34.1 out:*scan_out*=2.7

# Routing
# A hold margin is the floor that a path class keeps in the view that judges
# it plus the change of its worst slack from this stage to that view,
# measured per class (flow/tile/hold_margins.tsv, doc/plan.rst). The repair
# takes the largest margin of the internal classes that it pads, the scan
# hops' 6.8 ps, and the port classes above it carry the rest in the repair
# copy's budgets. Setup is repaired to 20 ps: at 1.0 ns a margin of 5 ps
# left the load_b data inputs at +10.6 ps in sign-off's view, under the
# tile's 25 ps, and 20 ps left them at +31.3 ps for 8 um2 (grade-1000-tile-1).
GRT_SETUP_MARGIN := 20
GRT_HOLD_MARGIN := 6.8
ROUTE_ITERATIONS := 64
FILL_CELLS := FILLER*_ASAP7_75t_*
# Power recovery
# Off in both parts. The trial of release 5.1 (runs/tile-power-trial-1.rst)
# set TILE_RECOVERY_KEEP above 0 to make cells smaller or slower after the
# repairs on the global routes, TILE_ROUTED_RECOVERY above 0 to make them
# slower on the routed wires, each with TILE_RECOVERY_DENSE_KEEP in the
# spares' dense region, and built the tree of other buffers
# (TILE_CTS_BUFFERS). The held cells, functions and end registers are those
# that no recovery may slow: the tree, port buffers, spares, XOR and XNOR
# gates (whose x1 size has the larger input pins in this kit), and the
# staging logic, which is already under its spare cost (spare-reach-3).
TILE_RECOVERY_KEEP ?= 0
TILE_ROUTED_RECOVERY ?= 0
TILE_RECOVERY_DENSE_KEEP ?= 0
TILE_RECOVERY_SLEW ?= 100
TILE_RECOVERY_HELD_CELLS ?= ^(clkbuf|clkload|output|input|load_slew|spare_|scan_out_buffer|test_mode_buffer)
TILE_RECOVERY_HELD_FUNCTIONS ?= ^(XNOR2|XOR2|TIEHI|TIELO|ICG)$$
TILE_RECOVERY_HELD_ENDS ?= u_staging_?.ready_q* u_staging_?.remaining_q* u_staging_?.written_q* \
  u_staging_?.write_group_q* u_staging_?.complete_q* u_staging_?.g_group*
RECOVERY_SETTINGS := TILE_RECOVERY_KEEP TILE_ROUTED_RECOVERY TILE_RECOVERY_DENSE_KEEP TILE_SPARE_DENSE \
  TILE_RECOVERY_SLEW TILE_RECOVERY_HELD_CELLS TILE_RECOVERY_HELD_FUNCTIONS TILE_RECOVERY_HELD_ENDS
ROUTE_SETTINGS := SLOW_LIBS FAST_LIBS SIGNAL_LAYERS CLOCK_LAYERS LAYOUT_DONT_USE GRT_SETUP_MARGIN \
  $(RECOVERY_SETTINGS) GRT_HOLD_MARGIN ROUTE_ITERATIONS FILL_CELLS TILE_HOLD_REPAIR_OPTIONS

# Final layout
# FINAL_SOURCE names the last checkpoint of the layout.
FINAL_SOURCE := 9_detail_route
GDS_LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# Views for the parent
VIEW_CORNERS := SS TT FF
VIEW_ABSTRACT_CORNER := SS

# Clock check
# Skew is judged at every corner in both modes.
CLOCK_SKEW_LIMIT := 80
CLOCK_CHECK_MODES := func shift

# Floorplan and scan check
# Cells may lie no farther from a tap than the kit allows.
CHECK_TAP_REACH := 30
CHECK_UTILIZATION_TOLERANCE := 1.0

# Picture
IMAGE_RESOLUTION := 0.1

export TILE_TOP TILE_BUILD TILE_SDC TILE_SLEWS_SDC TILE_CONTEXT_SDC SLVT_LIMIT_PCT
export SYNTH_FIGURES SYNTH_EFFORT
export TILE_UTILIZATION TILE_ALLOWANCE TILE_DIE_WIDTH TILE_DIE_HEIGHT TILE_GRID_X TILE_GRID_Y TILE_MARGIN TILE_SITE
export TILE_PIN_ORDER TILE_PIN_LAYERS TILE_PIN_CORNER TILE_PIN_LENGTH TAP_CELL TAP_DISTANCE
export PDN_PITCH PDN_FIRST PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH
export SCAN_ENABLE_PORT SCAN_IN_PORT SCAN_OUT_PORT SCAN_CHAINS SCAN_MAX_LENGTH SCAN_END_AVOID SCAN_OUT_BUFFER
export SDC_SCAN_FREE SDC_PORT_DRIVERS SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY LAYOUT_DONT_USE
export PORT_INPUT_BUFFER PORT_OUTPUT_BUFFER PORT_DELAY_BUFFER PORT_DELAY_INPUTS
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_CLUSTER_SIZE CTS_SETUP_MARGIN CTS_HOLD_MARGIN
export TILE_RECOVERY_KEEP TILE_ROUTED_RECOVERY TILE_RECOVERY_DENSE_KEEP TILE_SPARE_DENSE TILE_RECOVERY_SLEW
export TILE_RECOVERY_HELD_CELLS TILE_RECOVERY_HELD_FUNCTIONS TILE_RECOVERY_HELD_ENDS
export GRT_SETUP_MARGIN GRT_HOLD_MARGIN ROUTE_ITERATIONS FILL_CELLS FINAL_SOURCE
export VIEW_ABSTRACT_CORNER IMAGE_RESOLUTION
