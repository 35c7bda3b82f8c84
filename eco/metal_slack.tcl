# Slack of a change in metal, before and after

source eco/metal_session.tcl
set out $::env(METAL_OUT)
set step $::env(METAL_SLACK_STEP)
read_db $out/$step.odb
metal::read_corners

# Read the extracted wires for each corner
read_spef -corner slow $out/$step.spef
read_spef -corner fast $out/$step.spef

# Find the worst slack in ps through a pin at one corner, or none
proc metal::path_slack {name delay corner} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "metal slack: the timer has no pin $name"
  }
  set worst none
  foreach path [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "none" ? "none" : [format %.1f $worst]}]
}

# Time each pin that the change named
# Setup is read at the slow corner and hold at the fast one.
set file [open $out/change.tsv]
set lines [lrange [split [string trim [read $file]] "\n"] 1 end]
close $file
set table [open $out/slack_$step.tsv w]
puts $table "role\tpin\tsetup_ps\thold_ps"
foreach line $lines {
  lassign [split $line "\t"] role name
  set setup [metal::path_slack $name max slow]
  set hold [metal::path_slack $name min fast]
  puts $table "$role\t$name\t$setup\t$hold"
  puts "metal slack: $step $role $name setup $setup ps at SS, hold $hold ps at FF"
}
close $table
with_output_to_variable worst {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
puts "metal slack: $step whole level [string map {"\n" ", "} [string trim $worst]]"
