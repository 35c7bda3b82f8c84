# Worst paths by class

# Read the layout and one corner
read_db $::env(PATHS_ODB)
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(PATHS_BLOCK_LIB)] && $::env(PATHS_BLOCK_LIB) ne ""} {
  read_liberty $::env(PATHS_BLOCK_LIB)
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Take extracted wires where the stage has them, else estimate from placement
# The constraints follow the tree once it is built.
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(PATHS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
  read_sdc $::env(PATHS_SDC)
  estimate_parasitics -placement
}

# Find the ends of a class
# A pattern names register instances, or ports after "port:".
proc class_ends {pattern} {
  if {[string match "port:*" $pattern]} {
    return [get_ports -quiet [string range $pattern 5 end]]
  }
  return [get_cells -quiet $pattern]
}

# Report each class
# A class is a name with a start and an end pattern; one that matches
# nothing stops the report.
set out [open $::env(PATHS_OUT) w]
puts $out "class\tsetup_ps\tstart\tend\tstages"
foreach {name from to} $::env(PATHS_CLASSES) {
  set starts [class_ends $from]
  set ends [class_ends $to]
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    error "path classes: $name matches [llength $starts] starts and [llength $ends] ends"
  }
  set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "path classes: no timed path in $name"
  }
  set path [lindex $paths 0]
  set slack [format %.1f [get_property $path slack]]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set stages [expr {[llength [get_property $path points]] / 2}]
  puts $out "$name\t$slack\t$start\t$end\t$stages"
  puts [format "path classes: %-22s %8s ps  %s -> %s" $name $slack $start $end]
  report_checks -from $starts -to $ends -path_delay max -fields {fanout capacitance slew} -digits 1 \
    > $::env(PATHS_OUT).$name.rpt
}
close $out
