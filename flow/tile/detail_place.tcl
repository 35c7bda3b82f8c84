# Tile detailed placement

set out $::env(TILE_BUILD)
read_db $out/5_scan_stitch.odb
set block [ord::get_db_block]
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(TILE_SDC)
read_sdc $::env(TILE_SLEWS_SDC)
read_sdc $::env(TILE_CONTEXT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)

# Buffer the ports
# Outputs get a strong buffer because the parent's nets to them cross the
# tile on M7 and must need no buffer of their own. buffer_ports skips inputs
# under case analysis and inputs that placement already buffered, so those
# get their buffer by hand. The buffers are kept as placed so that no later
# repair takes them out.
buffer_ports -inputs -buffer_cell $::env(PORT_INPUT_BUFFER)
buffer_ports -outputs -buffer_cell $::env(PORT_OUTPUT_BUFFER)
set port_buffers {}
set port_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  set cells [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  if {[llength $cells] != 1 && [$bterm getIoType] eq "INPUT"} {
    set cells [list [insert_buffer -buffer_cell $::env(PORT_INPUT_BUFFER) -net $name \
      -buffer_name ${name}_buffer -net_name ${name}_buffered]]
  }
  set masters [lmap inst $cells {[$inst getMaster] getName}]
  if {[llength $cells] != 1 || ![string match "BUF*" [lindex $masters 0]]} {
    error "detailed placement: port $name meets $masters, not one buffer"
  }
  lappend port_buffers [lindex $cells 0]
  lappend port_names $name
}

# Slow the buffers of the data inputs
# Their hold budget is zero at the mean clock arrival, and the staging
# registers that each data bit reaches four times sit up to 30 ps behind the
# mean at SS. One delay cell at the pin serves all four instead of a hold
# buffer at each register.
set delay_master [[ord::get_db] findMaster $::env(PORT_DELAY_BUFFER)]
set delayed 0
foreach inst $port_buffers port $port_names {
  foreach pattern $::env(PORT_DELAY_INPUTS) {
    if {[string match $pattern $port]} {
      $inst swapMaster $delay_master
      incr delayed
      break
    }
  }
}
puts "detailed placement: $delayed data inputs behind $::env(PORT_DELAY_BUFFER)"
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
puts "detailed placement: [llength $port_buffers] port buffers"

# Stand each input's buffer at its pin and keep the pin's net as it is
# A buffer that placement put on an input's net serves as its port buffer
# and can stand far inside the tile. All wire between the pin and the first
# cell counts in the pin's load in the tile's timing view, and the parent
# buffers its crossing for that load, so each input buffer moves to the core
# point nearest its pin (legalization below gives it a site). The pin's net
# is then kept from every later repair: a hold or repair buffer put between
# the pin and its buffer stands where the repair chose and brings that wire
# back.
set core [$block getCoreArea]
set moved 0
foreach inst $port_buffers name $port_names {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {min(max([$pin xCenter] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yCenter] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$inst getLocation] x0 y0
  if {abs($x - $x0) + abs($y - $y0) > 2 * [$master getHeight]} {
    incr moved
  }
  $inst setLocation $x $y
  [$bterm getNet] setDoNotTouch 1
}
puts "detailed placement: $moved input buffers moved to their pins"

# Mend slew and load
# The stitch added the chain wires and the scan output buffers.
estimate_parasitics -placement
repair_design

# Legalize
# The input buffers then stay where they stand, since the legalization
# after each later repair would push them from their pins to make room.
detailed_placement
check_placement -verbose
foreach inst $port_buffers name $port_names {
  if {[[$block findBTerm $name] getIoType] eq "INPUT"} {
    $inst setPlacementStatus FIRM
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Refuse unconstrained endpoints once the chains are in
estimate_parasitics -placement
with_output_to_variable setup_messages {
  check_setup -verbose
}
puts -nonewline $setup_messages
if {[regexp {Warning|WARNING} $setup_messages]} {
  error "detailed placement: the constraints leave gaps"
}

# Report timing and area
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $out/place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $out/place_paths.rpt
report_checks -path_delay min -group_path_count 10 > $out/place_hold.rpt
report_cell_usage -verbose > $out/place_cells.rpt

# Write the checkpoint
write_db $out/6_place.odb
write_def $out/6_place.def
write_verilog $out/6_place.v
