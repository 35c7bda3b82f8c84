# Tile synthesis

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# Read slow-corner libraries
# The first library sets the units, and every threshold given is mixed.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Bar cells without a scan twin
# Only DFFHQN flops remain, which the scan swap turns into SDFH. The small
# xp cells are barred as in the kit's own flow, to keep pins routable.
set_dont_use $::env(SYNTH_DONT_USE)

# Read the design
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_RTL)

# Keep registers as written
# Sign-off's RTL check pairs registers by name, and eqcheck compares stored
# values, so no register is merged, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates
# Each is the cell u_icg inside a vix_clock_gate wrapper.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates] == 0} {
  error "no clock gate instance found"
}
set_dont_touch $clock_gates

# Build the netlist
# SYNTH_FIGURES replaces figures of the layout estimate, such as the share
# of the period to aim at, and SYNTH_EFFORT sets the effort.
if {[info exists ::env(SYNTH_FIGURES)] && [llength $::env(SYNTH_FIGURES)] > 0} {
  set_layout_estimate -figures $::env(SYNTH_FIGURES)
}
set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort $::env(SYNTH_EFFORT)
}
# Weigh power by a workload
# SYNTH_ACTIVITY names a VCD of a simulation, with the top's ports in the
# scope SYNTH_ACTIVITY_SCOPE, and SYNTH_POWER the worth of 1% of power in %
# of area. The activity is read only with a weight. A weight of power also
# turns on clock gating, which is turned off, so that the clock gates are the
# RTL's alone.
set power_options {}
if {[info exists ::env(SYNTH_ACTIVITY)] && $::env(SYNTH_ACTIVITY) ne ""} {
  if {![file exists $::env(SYNTH_ACTIVITY)]} {
    error "no activity file $::env(SYNTH_ACTIVITY)"
  }
  if {![info exists ::env(SYNTH_POWER)] || ![string is double -strict $::env(SYNTH_POWER)] || $::env(SYNTH_POWER) <= 0} {
    error "SYNTH_ACTIVITY is given without a power weight SYNTH_POWER above 0"
  }
  read_activity -scope $::env(SYNTH_ACTIVITY_SCOPE) $::env(SYNTH_ACTIVITY)
  set_clock_gating -off
  set power_options [list -power $::env(SYNTH_POWER)]
}
synthesize -effort $effort {*}$power_options -stages $out_dir/$top.stages

# Write results
write_netlist $out_dir/$top.v
report_results > $out_dir/$top.results.rpt
if {[llength $power_options]} {
  report_power > $out_dir/$top.power.rpt
}
report_cell_usage > $out_dir/$top.cells.rpt
report_checks -path_count 20 > $out_dir/$top.timing.rpt
report_estimate -path_count 4 > $out_dir/$top.estimate.rpt

# Count cells, flops, area and the SLVT share
set cell_count 0
set flop_count 0
set slvt_count 0
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr cell_count
  if {[string match "DFF*" $master]} {
    incr flop_count
  }
  if {[string match "*_SL" $master]} {
    incr slvt_count
  }
  set area [expr {$area + [get_property [get_lib_cells */$master] area]}]
}
set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
set counts [open $out_dir/$top.counts w]
puts $counts "cells\t$cell_count"
puts $counts "flops\t$flop_count"
puts $counts "clock_gates\t[llength $clock_gates]"
puts $counts "area_um2\t[format %.1f $area]"
puts $counts "slvt_cells\t$slvt_count"
puts $counts "slvt_pct\t[format %.1f $slvt_pct]"
close $counts
puts "synthesis: $cell_count cells, $flop_count flops, [format %.1f $area] um2, SLVT [format %.1f $slvt_pct]%"
if {$slvt_pct > $::env(SLVT_LIMIT_PCT)} {
  error "synthesis: SLVT share [format %.1f $slvt_pct]% is over $::env(SLVT_LIMIT_PCT)%"
}
