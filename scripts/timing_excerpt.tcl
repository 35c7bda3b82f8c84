# Timing excerpt for a run record

lassign $argv folder excerpt
if {$excerpt eq ""} {
  puts stderr "usage: timing_excerpt.tcl FOLDER EXCERPT"
  exit 2
}
set launch_lines 12
set capture_lines 8

proc read_text {path} {
  if {![file exists $path]} {
    puts "FAIL $path: missing"
    exit 1
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Keep the first and last lines of a long section
proc trim {lines limit} {
  if {[llength $lines] <= $limit} {
    return $lines
  }
  set tail [expr {$limit - 3}]
  return [concat [lrange $lines 0 1] [list "                        ..."] [lrange $lines end-[expr {$tail - 1}] end]]
}

# Split a path report into its paths
# Returns a list of {slack lines}.
proc paths {text} {
  set found {}
  set lines {}
  foreach line [split $text \n] {
    if {[string match "Startpoint: *" $line]} {
      set lines {}
    }
    lappend lines $line
    if {[regexp {^\s*(\S+)\s+slack \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      lappend found [list $slack $lines]
      set lines {}
    }
  }
  return $found
}

# Trim a path to its header, launch and capture
proc trim_path {lines} {
  set arrival [lsearch -regexp $lines {data arrival time$}]
  set table [lsearch -regexp $lines {^-+$}]
  set totals [lsearch -regexp [lrange $lines [expr {$arrival + 1}] end] {^-+$}]
  if {$arrival < 0 || $table < 0 || $totals < 0} {
    puts "FAIL cannot find the sections of the path: [lindex $lines 0]"
    exit 1
  }
  set totals [expr {$arrival + 1 + $totals}]
  return [concat [lrange $lines 0 $table] [trim [lrange $lines [expr {$table + 1}] [expr {$arrival - 1}]] $::launch_lines] \
    [lrange $lines $arrival $arrival] [trim [lrange $lines [expr {$arrival + 1}] [expr {$totals - 1}]] $::capture_lines] \
    [lrange $lines $totals end]]
}

# Read the table
set table [read_text [file join $folder summary.txt]]
set rows [lrange [split [string trimright [read_text [file join $folder summary.tsv]] \n] \n] 1 end]
set output "Timing on the final layouts (make timing-reports)::\n\n"
foreach line [split [string trimright $table \n] \n] {
  append output "  $line\n"
}

# Find each level's worst setup and hold run
foreach level {tile unit flat} {
  foreach {check column} {setup 3 hold 6} {
    set worst ""
    foreach row $rows {
      set fields [split $row \t]
      if {[lindex $fields 0] ne $level} {
        continue
      }
      set slack [lindex $fields $column]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [join [lrange $fields 0 2] _]]
      }
    }
    if {$worst eq ""} {
      puts "FAIL summary.tsv: no run of $level"
      exit 1
    }
    lassign $worst slack run
    set found [lsort -real -index 0 [paths [read_text [file join $folder $run.$check.rpt]]]]
    if {[llength $found] == 0} {
      puts "FAIL $run.$check.rpt: no path"
      exit 1
    }
    lassign [split $run _] name mode corner
    append output "\nWorst $check path, $name, $mode mode at $corner ($run.$check.rpt)::\n\n"
    foreach line [trim_path [lindex $found 0 1]] {
      append output [string trimright "  $line"] \n
    }
  }
}

set file [open $excerpt w]
puts -nonewline $file $output
close $file
puts "timing excerpt: written to $excerpt"
