# Every endpoint's slack, at the start or after a change in metal

source eco/metal_session.tcl
set out $::env(METAL_OUT)
set step $::env(METAL_ENDPOINTS_STEP)
set mode $::env(METAL_ENDPOINTS_MODE)
read_db $out/$step.odb
metal::read_corners

# Read the extracted wires for each corner
read_spef -corner slow $out/$step.spef
read_spef -corner fast $out/$step.spef

# Write the worst setup and hold slack of each endpoint
# Setup is the worse of both corners, which is the slow one, and hold the
# fast one. An endpoint that no path reaches has no figure.
set endpoints [sta::endpoints]
if {[llength $endpoints] == 0} {
  error "metal endpoints: the timer has no endpoints"
}
set table [open $out/endpoints_${mode}_$step.tsv w]
puts $table "endpoint\tsetup_ps\thold_ps"
set timed 0
foreach pin $endpoints {
  set row [string map {\\ {}} [get_full_name $pin]]
  foreach kind {max min} {
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      append row [format "\t%.2f" $slack]
      incr timed
    } else {
      append row "\tnone"
    }
  }
  puts $table $row
}
close $table
puts "metal endpoints: $mode $step [llength $endpoints] endpoints, $timed slacks written to endpoints_${mode}_$step.tsv"

# List the endpoints that a changed net reaches
# Their paths run through the change, and the comparison reports them on
# their own. The other endpoints can move only through coupling or the clock.
if {$step ne "start"} {
  set endpoint_set {}
  foreach pin $endpoints {
    dict set endpoint_set [string map {\\ {}} [get_full_name $pin]] 1
  }
  set block [ord::get_db_block]
  set queue [lmap name [metal::read_list $out/changed_nets.txt] {$block findNet $name}]
  set seen {}
  set reached {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $endpoint_set $name]} {
        dict set reached $name 1
        continue
      }
      # Go on through combinational cells only
      set sequential 0
      foreach other [$inst getITerms] {
        if {[dict exists $endpoint_set [string map {\\ {}} "[$inst getName]/[[$other getMTerm] getName]"]]} {
          set sequential 1
          break
        }
      }
      if {$sequential} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend queue [$other getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [dict exists $endpoint_set [$bterm getName]]} {
        dict set reached [$bterm getName] 1
      }
    }
  }
  set file [open $out/endpoints_${mode}_reached.txt w]
  foreach name [dict keys $reached] {
    puts $file $name
  }
  close $file
  puts "metal endpoints: $mode [dict size $reached] endpoints reached from the changed nets through [dict size $seen] nets"
}

# Report the paths to endpoints that a list names
if {[info exists ::env(METAL_ENDPOINTS_REPORT)] && $::env(METAL_ENDPOINTS_REPORT) ne ""} {
  set file [open $::env(METAL_ENDPOINTS_REPORT)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  with_output_to_variable paths {
    foreach name $names {
      report_checks -to [get_pins $name] -path_delay max -format full_clock_expanded -fields {cap slew input_pins nets} -digits 2
      report_checks -to [get_pins $name] -path_delay min -format full_clock_expanded -fields {cap slew input_pins nets} -digits 2
    }
  }
  set report [open $out/endpoints_${mode}_$step.rpt w]
  puts $report $paths
  close $report
  puts "metal endpoints: paths to [llength $names] endpoints in endpoints_${mode}_$step.rpt"
}
