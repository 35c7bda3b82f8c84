# Tile clock tree

source $::env(FLOW_DIR)/common/repair_figures.tcl
source $::env(FLOW_DIR)/common/thresholds.tcl
set out $::env(TILE_BUILD)
read_db $out/6_place.odb

# Read the slow and fast corners
# Setup binds at the slow corner, and hold is repaired at both.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(TILE_SDC)
read_sdc $::env(TILE_SLEWS_SDC)
read_sdc $::env(TILE_CONTEXT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)

# Price clock wires as M5
# The platform's clock wire value is over twice the resistance of M5, the
# middle of the clock layers, and would make the tree deeper than it needs.
set_wire_rc -clock -layer M5

# Build the tree from clk
# Every register and clock gate hangs on one tree, built to the SDC's clock
# slew limit at SS. The skew bound is well inside the tile's limit, because
# the routed tree spreads further and the limit holds at every corner.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
report_clock_skew
report_clock_latency

# Read the constraints against the tree
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
read_sdc $::env(TILE_SLEWS_SDC)
read_sdc $::env(TILE_CONTEXT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew, setup and hold
# The constraints are the repair copy, whose port budgets carry the hold
# margin of each port class above the repair's own. A cell that setup
# repair makes faster keeps its new threshold only where hold covers the
# delay that the swap removed, and setup is repaired again without
# threshold swaps once any goes back.
repair_design
repair_figures cts "before repair"
set thresholds [note_thresholds]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_figures cts "setup repair"
if {[hold_safe_thresholds cts $thresholds $::env(CTS_HOLD_MARGIN)] > 0} {
  repair_figures cts "thresholds taken back"
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_vt_swap
  repair_figures cts "setup mended"
}
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) {*}$::env(TILE_HOLD_REPAIR_OPTIONS)
repair_figures cts "hold repair"

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
repair_figures cts "legalized"

# Report timing and area
report_design_area
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $out/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 > $out/cts_hold.rpt

# Write the checkpoint
write_db $out/7_cts.odb
write_def $out/7_cts.def
