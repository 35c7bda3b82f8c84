# Merge of a change in metal

source eco/metal_session.tcl
set out $::env(METAL_OUT)

# Lay the scratch route's wires on the edited layout
# Only the changed nets take new wires. A layout read back from its DEF
# would lose the pins that the router marked in every wire, and extraction
# then gives other parasitics to nets that did not change.
read_db $out/1_edit.odb
set block [ord::get_db_block]
set names [metal::read_wires $block $out/scratch/wires.tcl]
puts "metal merge: wires of [llength $names] changed nets laid"
metal::check_places $block $out/start_cells.tsv
check_placement -verbose

# Check the whole layout's wiring
# The router's own check covers the held wires and the spliced ones
# together, which the scratch route saw only as special shapes.
detailed_route -check_only -output_drc $out/merge_check.rpt
set violations [metal::count_violations $out/merge_check.rpt]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set antenna_count [check_antennas -report_file $out/merge_antenna.rpt]
puts "metal merge: $violations routing violations, [llength $unrouted] nets without wire, $antenna_count antenna violations"
if {$violations > 0 || [llength $unrouted] > 0 || $antenna_count > 0} {
  error "metal merge: the merged layout is not clean"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the checkpoint
write_db $out/2_route.odb
write_def $out/2_route.def
