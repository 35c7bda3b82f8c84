# Threshold swaps that hold covers

# Take the worst slack of the paths through a cell's outputs
# Returns a large value where no path is timed.
proc slack_through {cell delay scene} {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set worst 1e9
  foreach path [find_timing_paths -through $outputs -path_delay $delay -scene $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Note each cell's threshold and the worst hold through it
# Only RVT and LVT cells can be made faster. A flop's outputs carry its scan
# hop too.
proc note_thresholds {} {
  set notes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![regexp {_(R|L)$} $master]} {
      continue
    }
    dict set notes [$inst getName] [list $master [slack_through [get_cells [$inst getName]] min fast]]
  }
  return $notes
}

# Take back the faster thresholds that hold does not cover
# A cell that setup repair moved to a faster threshold keeps it where its
# worst hold slack at the fast corner before the repair, less the delay
# that the swap removed, still keeps the hold margin. The delay is measured
# on the cell at its new size with its former threshold. Elsewhere the cell
# goes back to that threshold. Returns the count taken back.
proc hold_safe_thresholds {stage notes hold_margin} {
  set rank {R 0 L 1 SL 2}
  set faster 0
  set taken_back 0
  set restored 0.0
  dict for {name note} $notes {
    lassign $note former_master hold_before
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    regexp {_(R|L)$} $former_master -> former
    if {![regexp {^(.*)_(R|L|SL)$} $master -> base threshold] || [dict get $rank $threshold] <= [dict get $rank $former]} {
      continue
    }
    incr faster
    set cell [get_cells $name]
    set hold_after [slack_through $cell min fast]
    if {[catch {replace_cell $name ${base}_$former}]} {
      continue
    }
    set removed [expr {[slack_through $cell min fast] - $hold_after}]
    if {$hold_before - $removed >= $hold_margin} {
      replace_cell $name $master
    } else {
      incr taken_back
      set restored [expr {$restored + $removed}]
    }
  }
  puts [format "%s: %d cells made faster by setup repair, %d kept, %d taken back for hold (%.1f ps of delay)" \
    $stage $faster [expr {$faster - $taken_back}] $taken_back $restored]
  return $taken_back
}
