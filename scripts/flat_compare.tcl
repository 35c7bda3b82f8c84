# Flat timing against timing through the tile's view

# Read the figures of one run
proc read_figures {path} {
  if {![file exists $path]} {
    error "flat compare: $path is missing"
  }
  set file [open $path]
  set header [gets $file]
  if {$header ne "figure\tvalue"} {
    error "flat compare: $path does not start with the figure header"
  }
  set figures [dict create]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 2} {
      error "flat compare: cannot read '$line' in $path"
    }
    dict set figures {*}$fields
  }
  close $file
  return $figures
}

# Compare each mode and corner class by class
# A positive difference means flat timing reads more slack than the top's
# timing through the tile's view.
lassign $argv folder output
set modes $::env(FLAT_MODES)
set corners $::env(FLAT_CORNERS)
set keys {setup_wns_ps hold_wns_ps top_to_top_setup_ps top_to_top_hold_ps top_to_tile_setup_ps
  top_to_tile_hold_ps tile_to_top_setup_ps tile_to_top_hold_ps tile_to_tile_setup_ps tile_to_tile_hold_ps
  within_tile_setup_ps within_tile_hold_ps}
for {set tile 0} {$tile < $::env(FLAT_TILE_COUNT)} {incr tile} {
  lappend keys instance_u_tile_${tile}_setup_ps instance_u_tile_${tile}_hold_ps
}
set table [open $output w]
puts $table "mode\tcorner\tfigure\tflat_ps\tliberty_ps\tdifference_ps"
foreach mode $modes {
  foreach corner $corners {
    set flat [read_figures $folder/flat_${mode}_${corner}.tsv]
    set liberty [read_figures $folder/liberty_${mode}_${corner}.tsv]
    puts "flat compare: $mode mode at $corner"
    foreach key $keys {
      foreach figures [list $flat $liberty] name {flat liberty} {
        if {![dict exists $figures $key]} {
          error "flat compare: the $name run of $mode at $corner has no $key"
        }
      }
      set flat_value [dict get $flat $key]
      set liberty_value [dict get $liberty $key]
      set difference none
      if {[string is double -strict $flat_value] && [string is double -strict $liberty_value]} {
        set difference [format %.1f [expr {$flat_value - $liberty_value}]]
      }
      puts $table "$mode\t$corner\t$key\t$flat_value\t$liberty_value\t$difference"
      puts [format "  %-24s flat %10s  liberty %10s  difference %8s" $key $flat_value $liberty_value $difference]
    }
  }
}
close $table
