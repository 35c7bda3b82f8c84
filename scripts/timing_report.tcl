# Timing report of one level, mode and corner

set level $::env(REPORT_LEVEL)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set out $::env(REPORT_OUT)
if {$::env(SDC_SCAN_FREE) || !$::env(SDC_PORT_DRIVERS)} {
  error "timing report: sign-off's constraints need SDC_SCAN_FREE=0 and SDC_PORT_DRIVERS=1"
}
puts "timing report: $level, $mode mode at $corner"

# Read one corner
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}

# Read the design
# The flat design takes the tile's routed netlist in every tile instance,
# and each instance takes the tile's own parasitics under its path. A level
# is read from its final layout, the top with the tile's view of this
# corner.
set tiles {}
if {$level eq "flat"} {
  read_verilog $::env(REPORT_TILE_NETLIST)
  read_verilog $::env(REPORT_NETLIST)
  link_design $::env(REPORT_TOP)
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(REPORT_TILE_MASTER)} {
      lappend tiles [get_full_name $cell]
    }
  }
  if {[llength $tiles] != $::env(REPORT_TILE_COUNT)} {
    error "timing report: [llength $tiles] instances of $::env(REPORT_TILE_MASTER), $::env(REPORT_TILE_COUNT) expected"
  }
} else {
  foreach lib $::env(REPORT_BLOCK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(REPORT_ODB)
}

proc read_wires {tiles} {
  read_spef $::env(REPORT_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(REPORT_TILE_SPEF)
  }
}

# Read the wires, the constraints and the wires again
# The port budgets name the register nearest the mean clock arrival on the
# routed tree, and the SDC's loads count only once the SPEF is read after
# them.
read_wires $tiles
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_wires $tiles

# Read the totals
with_output_to_variable slack_report {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_tns -min -digits 1
}
foreach {key pattern} {setup_wns_ps {worst slack max (\S+)} hold_wns_ps {worst slack min (\S+)}
    setup_tns_ps {tns max (\S+)} hold_tns_ps {tns min (\S+)}} {
  if {![regexp $pattern $slack_report -> value] || ![string is double -strict $value]} {
    error "timing report: cannot read $key in the slack report: $slack_report"
  }
  set total($key) $value
}

# Sum the failing endpoints of a path group
# Returns {worst total count}, the worst being none where the group has no
# path.
proc group_slack {group delay} {
  set worst none
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1] {
    set worst [format %.1f [get_property $path slack]]
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $worst [format %.1f $total] $count]
}

# Summarize by path group
# Each clock is a group of its own, beside the exceptions' groups.
set rows {}
set endpoints(max) 0
set endpoints(min) 0
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set label [string map {" " _} $group]
  foreach {delay check} {max setup min hold} {
    lassign [group_slack $group $delay] worst sum count
    lappend rows [list ${check}_wns_ps $label $worst] [list ${check}_tns_ps $label $sum] \
      [list ${check}_endpoints $label $count]
    incr endpoints($delay) $count
    puts [format "timing report: %-12s %-5s worst %s ps, total %s ps, %d failing endpoints" $label $check $worst $sum $count]
  }
}

# Count the electrical limits missed
set limits [list max_slew_violations [sta::max_slew_violation_count] \
  max_capacitance_violations [sta::max_capacitance_violation_count] \
  max_fanout_violations [sta::max_fanout_violation_count]]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out.limits.rpt

# Write the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out.hold.rpt

# Write the summary last, so that it stands only beside a whole set
set summary [open $out.summary.tsv.new w]
puts $summary "figure\tgroup\tvalue"
puts $summary "setup_wns_ps\tall\t$total(setup_wns_ps)"
puts $summary "setup_tns_ps\tall\t$total(setup_tns_ps)"
puts $summary "setup_endpoints\tall\t$endpoints(max)"
puts $summary "hold_wns_ps\tall\t$total(hold_wns_ps)"
puts $summary "hold_tns_ps\tall\t$total(hold_tns_ps)"
puts $summary "hold_endpoints\tall\t$endpoints(min)"
foreach row $rows {
  puts $summary [join $row \t]
}
foreach {key count} $limits {
  puts $summary "$key\tall\t$count"
}
close $summary
file rename -force $out.summary.tsv.new $out.summary.tsv
puts [format "timing report: setup %s ps worst, %s ps total, hold %s ps worst, %s ps total" \
  $total(setup_wns_ps) $total(setup_tns_ps) $total(hold_wns_ps) $total(hold_tns_ps)]
puts [format "timing report: max slew %d, max capacitance %d, max fanout %d violations" {*}[dict values $limits]]
