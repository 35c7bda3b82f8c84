# Tile final layout and parasitics

set out $::env(TILE_BUILD)
read_db $out/$::env(FINAL_SOURCE).odb

# Write the layout
# The database and DEF are written ahead of extraction, which drops the
# router's patches from the wires in the session.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $out/final.v

# Read the corners and the constraints against the tree
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
read_sdc $::env(TILE_SLEWS_SDC)
read_sdc $::env(TILE_CONTEXT_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires
# The timer reads the SPEF back, as the views and the clock checks do.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef

# Report timing and area
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $out/final_paths.rpt
report_checks -path_delay min -group_path_count 10 > $out/final_hold.rpt
report_cell_usage -verbose > $out/final_cells.rpt
