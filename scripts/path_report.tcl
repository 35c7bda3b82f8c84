# Report of one tile path

set level $::env(TRACE_LEVEL)
set mode $::env(TRACE_MODE)
set corner $::env(TRACE_CORNER)
if {$level ni {tile flat}} {
  error "path report: no level $level, only tile or flat"
}
if {$::env(SDC_SCAN_FREE) || !$::env(SDC_PORT_DRIVERS)} {
  error "path report: sign-off's constraints need SDC_SCAN_FREE=0 and SDC_PORT_DRIVERS=1"
}
puts "path report: $level view, $mode mode at $corner"

# Read one corner
foreach lib $::env(TRACE_LIBS) {
  read_liberty $lib
}

# Read the design
# The flat design takes the tile's routed netlist in every instance, and the
# path is looked up in one of them.
set tiles {}
set prefix ""
if {$level eq "flat"} {
  read_verilog $::env(TRACE_TILE_NETLIST)
  read_verilog $::env(TRACE_NETLIST)
  link_design $::env(TRACE_TOP)
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(TRACE_TILE_MASTER)} {
      lappend tiles [get_full_name $cell]
    }
  }
  if {$::env(TRACE_INSTANCE) ni $tiles} {
    error "path report: no instance $::env(TRACE_INSTANCE) of $::env(TRACE_TILE_MASTER)"
  }
  set prefix $::env(TRACE_INSTANCE)/
} else {
  read_db $::env(TRACE_ODB)
}

proc read_wires {tiles} {
  read_spef $::env(TRACE_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(TRACE_TILE_SPEF)
  }
}

# Read the wires, the constraints and the wires again
# As in the timing reports, the port budgets need the routed tree and the
# SDC's loads count only once the SPEF is read after them.
read_wires $tiles
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]
read_wires $tiles

# Find the path
set ends {}
foreach {side name} [list from $::env(TRACE_FROM) to $::env(TRACE_TO)] {
  set pin [get_pins -quiet $prefix$name]
  if {[llength $pin] != 1} {
    error "path report: no pin $prefix$name"
  }
  lappend ends $pin
}
lassign $ends from to
set paths [find_timing_paths -from $from -to $to -path_delay max]
if {[llength $paths] == 0} {
  error "path report: no path from $prefix$::env(TRACE_FROM) to $prefix$::env(TRACE_TO)"
}
puts [format "path report: slack %.2f ps from %s to %s" [get_property [lindex $paths 0] slack] \
  $prefix$::env(TRACE_FROM) $prefix$::env(TRACE_TO)]

# Write the path with each pin's slew and load
report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
  -fields {input_pin slew cap fanout} -digits 2 > $::env(TRACE_OUT)
puts "path report: wrote $::env(TRACE_OUT)"
