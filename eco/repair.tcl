# ECO repair

source eco/session.tcl
set out $::env(ECO_BUILD)
read_db $out/$::env(ECO_REPAIR_SOURCE).odb
set block [ord::get_db_block]
eco::read_corners

# Take the fill out, which a round before this one laid
# A hold buffer needs a free site, and fill takes them all.
remove_fillers

# Time the design
# A first round estimates the wires from the placement. A later round
# extracts the routed wires of the round before it, and the nets that its
# repair adds are timed without wire until they are extracted in turn.
# Each corner reads the extracted file by its own read, as the final stage
# does, since one extraction for all corners leaves the fast one without.
if {$::env(ECO_REPAIR_EXTRACT)} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/$::env(ECO_REPAIR_SOURCE).spef
  read_spef -corner slow $out/$::env(ECO_REPAIR_SOURCE).spef
  read_spef -corner fast $out/$::env(ECO_REPAIR_SOURCE).spef
} else {
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold the start design
# Start cells and the start nets that the edit left alone are kept from
# repair, so that only the new cells and the nets they touch change.
set start_names {}
set start_file [open $out/start_cells.tsv]
foreach line [split [string trim [read $start_file]] "\n"] {
  lappend start_names [lindex [split $line "\t"] 0]
}
close $start_file
set held [eco::lock $block $start_names]
set nets_file [open $out/changed_nets.txt]
set changed [split [string trim [read $nets_file]] "\n"]
close $nets_file
set changed_set {}
foreach name $changed {
  dict set changed_set $name 1
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed_set [$net getName]]} {
    continue
  }
  set touches_new 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getPlacementStatus] ne "LOCKED"} {
      set touches_new 1
      break
    }
  }
  if {!$touches_new} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "eco: [llength $start_names] start cells and [llength $kept_nets] start nets held"

# Repair slew, setup and hold on what the edit changed
# Hold is padded on every new end under the margin. Since the start nets are
# held, that can only add buffers on the nets that the ECO made.
set before [llength [$block getInsts]]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -skip_placing_again
detailed_placement
check_placement -verbose
foreach net $kept_nets {
  $net setDoNotTouch 0
}
eco::unlock $held
eco::check_start_places $block $out/start_cells.tsv

# Note the cells and nets that the repair added
set start_set {}
foreach name $start_names {
  dict set start_set $name 1
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_set [$inst getName]]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend changed [$net getName]
      }
    }
  }
}
set changed [lsort -unique [lmap name $changed {
  expr {[$block findNet $name] eq "NULL" ? [continue] : $name}
}]]
set nets_file [open $out/changed_nets.txt w]
puts $nets_file [join $changed "\n"]
close $nets_file
puts "eco: repair added [expr {[llength [$block getInsts]] - $before}] cells, [llength $added] new in all, [llength $changed] nets to route"

# Report the timing and write the checkpoint
if {!$::env(ECO_REPAIR_EXTRACT)} {
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $out/$::env(ECO_REPAIR_RESULT).odb
write_def $out/$::env(ECO_REPAIR_RESULT).def
