# Unit global route

source $::env(FLOW_DIR)/unit/plan.tcl
source $::env(FLOW_DIR)/unit/report.tcl
source $::env(FLOW_DIR)/unit/spare.tcl
set out $::env(UNIT_BUILD)
read_db $out/7_cts.odb
set block [ord::get_db_block]
set tiles [plan::tiles $block $::env(UNIT_TILE_MASTER) 8]

# Apply the layout tool's own settings
if {[info exists ::env(UNIT_LAYOUT_HOOK)]} {
  eval $::env(UNIT_LAYOUT_HOOK)
}

# Read the corners and the constraints against the tree
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $::env(UNIT_TILE_LIB)
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_liberty -corner fast $::env(UNIT_TILE_FAST_LIB)
set ::clock_tree_built 1
read_sdc $::env(UNIT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(UNIT_SIGNAL_LAYERS) -clock $::env(UNIT_CLOCK_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)

# Route on the grid
# Signals stay on M7 and below, so M8 and M9 carry the supply mesh alone.
# An overflow stops the flow here, before detailed routing.
global_route -congestion_report_file $out/congestion.rpt -verbose

# Hold the lane crossings
if {$::env(UNIT_HOLD_CROSSINGS)} {
  puts "global_route: [plan::hold_crossings $block $::env(UNIT_TILE_MASTER) $::env(UNIT_LANE_PORTS)] cells between lane pins and tile pins newly held"
}

# Size the load data crossings' drivers on the global routes
# A driver only grows here, since the crossings' hold was repaired at its
# placement's size. A crossing that stays over its bound is left to the
# tile pin slew check on this checkpoint.
estimate_parasitics -global_routing
if {[llength $::env(UNIT_LOAD_DRIVERS)] > 0} {
  source $::env(FLOW_DIR)/unit/drivers.tcl
  set load_crossings [drivers::crossings $block $::env(UNIT_TILE_MASTER) $::env(UNIT_LOAD_DRIVER_PORTS)]
  if {[drivers::hold $load_crossings] > 0} {
    error "global_route: load data crossings were not held from repair"
  }
  lassign [drivers::size $load_crossings [drivers::read_slews $::env(UNIT_LOAD_DRIVER_SLEWS)] \
    $::env(UNIT_LOAD_DRIVER_MARGIN) $::env(UNIT_LOAD_DRIVERS) 0 "global route"] changed over
  puts "global_route: $changed load data port buffers resized, $over crossings over their bound"
}

# Repair on the global routes
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
plan::repair_design_test_free
repair_timing -setup -setup_margin $::env(UNIT_GRT_SETUP_MARGIN)
puts "global_route: [plan::size_crossings $block $::env(UNIT_TILE_MASTER) $::env(UNIT_GRADE_FILE) $::env(UNIT_CROSSING_MARGIN)] crossing buffers sized for the tile budgets"
repair_timing -hold -hold_margin $::env(UNIT_GRT_HOLD_MARGIN) {*}$::env(UNIT_HOLD_REPAIR_OPTIONS)

# Legalize the repairs and route them
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
plan::check_tiles $block $tiles $::env(UNIT_CHANNEL_LIMIT)

# Check antennas on the routes
check_antennas -report_file $out/antenna_global.rpt

# Report timing, area and the clock windows
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/global_route_electrical.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out/global_route_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out/global_route_hold_paths.rpt
report::figures $block global_route $out/global_route.figures

# Refuse a moved or changed spare
spare::check $block $out/spares.tsv global_route 1

# Write the checkpoint
write_db $out/8_global_route.odb
write_def $out/8_global_route.def
