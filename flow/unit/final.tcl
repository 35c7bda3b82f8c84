# Unit final layout and parasitics

source $::env(FLOW_DIR)/unit/report.tcl
source $::env(FLOW_DIR)/unit/spare.tcl
set out $::env(UNIT_BUILD)
read_db $out/$::env(UNIT_FINAL_SOURCE).odb
set block [ord::get_db_block]

# Refuse a moved or changed spare
spare::check $block $out/spares.tsv final 1

# Write the layout
# The database and DEF are written ahead of extraction, which drops the
# router's patches from the wires in the session.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd -remove_cells $::env(UNIT_FILL_CELLS) $out/final_power.v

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

# Extract the routed wires
# The kit has one set of rules, so both corners read the same file, each
# by its own read, as one read for all corners left the fast corner off.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef

# Report timing, area and limits
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out/final_hold_paths.rpt
report_cell_usage -verbose > $out/final_cells.rpt
report::figures $block final $out/final.figures
