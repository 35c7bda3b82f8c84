# Tile global placement

set out $::env(TILE_BUILD)
read_db $out/3_scan_swap.odb
set block [ord::get_db_block]
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# Read the constraints
# A constraint that names nothing is an error here, not a warning.
with_output_to_variable sdc_messages {
  read_sdc $::env(TILE_SDC)
  read_sdc $::env(TILE_SLEWS_SDC)
  read_sdc $::env(TILE_CONTEXT_SDC)
}
puts -nonewline $sdc_messages
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  error "global placement: the constraints name objects that do not exist"
}

# Set wires, layers and cells
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)

# Place timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# Refuse unconstrained endpoints and other gaps
with_output_to_variable setup_messages {
  check_setup -verbose
}
puts -nonewline $setup_messages
if {[regexp {Warning|WARNING} $setup_messages]} {
  error "global placement: the constraints leave gaps"
}

# Refuse an unconnected supply
# Cells reach the rails only once they are legal, so the grid's shapes are
# checked here and every cell's supply pins by net.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "global placement: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "global placement: $open_supplies supply pins are unconnected"
}

# Report
report_design_area
report_worst_slack -max
report_tns

# Write the checkpoint
write_db $out/4_global_place.odb
write_def $out/4_global_place.def
