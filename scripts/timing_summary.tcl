# Timing summary table

lassign $argv folder table
set runs [lrange $argv 2 end]
if {[llength $runs] == 0} {
  puts stderr "usage: timing_summary.tcl FOLDER TABLE RUN..."
  exit 2
}
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc is_number {value} {
  return [string is double -strict $value]
}

# Read a run's summary
# Returns a dict keyed by figure,group, or nothing where a line is bad.
proc read_summary {path name} {
  if {![file exists $path]} {
    fail "$name: missing"
    return {}
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines 0] ne "figure\tgroup\tvalue"} {
    fail "$name line 1: not the summary's header"
    return {}
  }
  set figures [dict create]
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    lassign $fields figure group value
    if {[llength $fields] != 3 || ![regexp {^[a-z_]+$} $figure] || $group eq ""
        || !([is_number $value] || ($value eq "none" && [string match *_wns_ps $figure]))} {
      fail "$name line $number: cannot read '$line'"
      continue
    }
    dict set figures $figure,$group $value
  }
  return $figures
}

# Read the worst slack of a path report
proc report_worst {path name} {
  if {![file exists $path]} {
    fail "$name: missing"
    return ""
  }
  set file [open $path]
  set text [read $file]
  close $file
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+slack \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {![is_number $slack]} {
        fail "$name: cannot read '$line'"
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq "" && ![string match "*No paths found.*" $text]} {
    fail "$name: no slack line and no 'No paths found.'"
  }
  return $worst
}

set columns {setup_wns_ps setup_tns_ps setup_endpoints hold_wns_ps hold_tns_ps hold_endpoints
  max_slew_violations max_capacitance_violations max_fanout_violations}
set rows {}
foreach run $runs {
  lassign [split $run _] level mode corner
  set figures [read_summary [file join $folder $run.summary.tsv] $run.summary.tsv]
  if {[dict size $figures] == 0} {
    continue
  }
  set row [list $level $mode $corner]
  foreach column $columns {
    if {![dict exists $figures $column,all]} {
      fail "$run.summary.tsv: no $column"
      lappend row ?
    } else {
      lappend row [dict get $figures $column,all]
    }
  }
  lappend rows $row

  # Hold the path reports to the summary's worst slack
  foreach {check rpt} {setup setup.rpt hold hold.rpt} {
    set worst [report_worst [file join $folder $run.$rpt] $run.$rpt]
    if {$worst ne "" && [dict exists $figures ${check}_wns_ps,all]
        && abs($worst - [dict get $figures ${check}_wns_ps,all]) > 0.15} {
      fail "$run.$rpt: worst slack $worst ps, the summary has [dict get $figures ${check}_wns_ps,all] ps"
    }
  }
  if {![file exists [file join $folder $run.limits.rpt]]} {
    fail "$run.limits.rpt: missing"
  }
}

if {$failures > 0} {
  puts "timing summary: $failures reports missing or unreadable"
  exit 1
}

# Write the table
set header [list level mode corner setup_wns_ps setup_tns_ps setup_endpoints hold_wns_ps hold_tns_ps \
  hold_endpoints max_slew max_capacitance max_fanout]
set file [open $table.new w]
puts $file [join $header \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
file rename -force $table.new $table

# Print it aligned
set widths {}
foreach name $header {
  lappend widths [string length $name]
}
foreach row $rows {
  set index 0
  foreach value $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
    incr index
  }
}
set text ""
foreach row [linsert $rows 0 $header] {
  set cells {}
  foreach value $row width $widths {
    lappend cells [format %-${width}s $value]
  }
  append text [string trimright [join $cells "  "]] \n
}
set file [open [file rootname $table].txt w]
puts -nonewline $file $text
close $file
puts -nonewline $text
