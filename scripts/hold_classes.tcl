# Hold slack by path class

source [file join [file dirname [info script]] hold_class_table.tcl]

set view $::env(CLASSES_VIEW)
set mode $::env(CLASSES_MODE)
if {$view ni {stage own}} {
  error "hold classes: no view $view, only stage or own"
}
set classes [hold_class::read_list $::env(CLASSES_LIST)]
puts "hold classes: $view view, $mode mode, [file tail $::env(CLASSES_ODB)] against [join [lmap sdc $::env(CLASSES_SDC) {file tail $sdc}] {, }]"

# Read a layout stage as its repair sees it
# Global route reads both corners and its constraints before the wires,
# so the port budgets pick their reference register on the same timing as
# in the stage. The stage's routes are kept in the checkpoint as guides.
if {$view eq "stage"} {
  read_db $::env(CLASSES_ODB)
  define_corners slow fast
  foreach lib $::env(CLASSES_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(CLASSES_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  set ::clock_tree_built 1
  foreach sdc $::env(CLASSES_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(CLASSES_SIGNAL_LAYERS) -clock $::env(CLASSES_CLOCK_LAYERS)
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set wires "global route"
  } else {
    estimate_parasitics -placement
    set wires placement
  }
  puts "hold classes: wires estimated from $wires"
  set scene {-scene fast}
}

# Read the routed layout as sign-off times it
# Sign-off reads its extraction ahead of the constraints, at one corner.
if {$view eq "own"} {
  foreach lib $::env(CLASSES_FAST_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CLASSES_ODB)
  read_spef $::env(CLASSES_SPEF)
  set ::clock_tree_built 1
  foreach sdc $::env(CLASSES_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  eval $::env(SIGNOFF_TIMER_HOOK)
  set scene {}
}

# Report the worst hold slack
with_output_to_variable report {
  report_worst_slack -min -digits 1
}
if {![regexp {worst slack min (\S+)} $report -> worst] || ![string is double -strict $worst]} {
  error "hold classes: cannot read the worst hold slack: $report"
}
puts "hold classes: worst hold $worst ps"

# Sort the cells
# A tile has no instances of a block, and CLASSES_TILE_COUNT is then 0.
set tiles {}
set registers {}
foreach cell [all_registers -edge_triggered] {
  if {[get_property $cell ref_name] eq $::env(CLASSES_TILE_MASTER)} {
    lappend tiles $cell
  } else {
    lappend registers $cell
  }
}
if {[llength $tiles] != $::env(CLASSES_TILE_COUNT)} {
  error "hold classes: [llength $tiles] instances of $::env(CLASSES_TILE_MASTER), $::env(CLASSES_TILE_COUNT) expected"
}
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
puts "hold classes: [llength $registers] registers, [llength $gates] clock gates, [llength $tiles] tiles"

# Write the table and check its reach
hold_class::table $classes $view $mode $registers $gates $tiles $scene $::env(CLASSES_OUT)
hold_class::cover $classes $view $registers $gates $tiles $scene
