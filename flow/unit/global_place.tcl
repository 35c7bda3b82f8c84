# Unit global placement

source $::env(FLOW_DIR)/unit/plan.tcl
set out $::env(UNIT_BUILD)
read_db $out/3_scan_swap.odb
set block [ord::get_db_block]
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(UNIT_TILE_LIB)
set tiles [plan::tiles $block $::env(UNIT_TILE_MASTER) 8]

# Apply the layout tool's own settings
if {[info exists ::env(UNIT_LAYOUT_HOOK)]} {
  eval $::env(UNIT_LAYOUT_HOOK)
}

# Read the constraints
# A constraint that names nothing is an error here, not a warning.
with_output_to_variable sdc_messages {
  read_sdc $::env(UNIT_SDC)
}
puts -nonewline $sdc_messages
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  error "global placement: the constraints name objects that do not exist"
}

# Set wires, layers and cells
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(UNIT_SIGNAL_LAYERS) -clock $::env(UNIT_CLOCK_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)

# Buffer every port
# Input buffers drive the lane nets across a tile into its heavy pins, so
# they are a size larger than the output buffers, which drive only the pins.
buffer_ports -inputs -buffer_cell $::env(UNIT_INPUT_BUFFER)
buffer_ports -outputs -buffer_cell $::env(UNIT_OUTPUT_BUFFER)

# Buffer the inputs that buffer_ports left bare
# It passes over a port under case analysis, such as test_mode, and one
# that reaches a dont-touch pin, such as reg_rst_n at its reset bypass
# gate. Clock ports are left to the clock tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach name [plan::bare_ports $block $clock_ports] {
  if {[[$block findBTerm $name] getIoType] ne "INPUT"} {
    continue
  }
  set stem [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -buffer_cell $::env(UNIT_INPUT_BUFFER) -net $name \
    -buffer_name ${stem}_input -net_name ${stem}_buffered
  incr added
}
puts "global placement: $added inputs buffered after buffer_ports"

# Refuse a port that meets logic with no buffer
set bare [plan::bare_ports $block $clock_ports]
if {[llength $bare] > 0} {
  error "global placement: [llength $bare] ports meet logic with no buffer: $bare"
}

# Place the lane ports' buffers at their pins
# Each buffer goes straight under its pin, in the strip along that edge,
# with pins in order of place taking the strip's rows in turn from the edge
# inwards. They stay fixed through global placement.
set figures [plan::figures $out/floorplan.figures]
set die_width [dict get $figures die_width_um]
set die_height [dict get $figures die_height_um]
set strip [dict get $figures strip_um]
set site_width [dict get $figures site_width_um]
set row_height [dict get $figures row_height_um]
set strip_rows [expr {int(round($strip / $row_height)) - 1}]
set strip_buffers [dict create top {} bottom {}]
foreach bterm [$block getBTerms] {
  if {![regexp $::env(UNIT_LANE_PORTS) [$bterm getName]]} {
    continue
  }
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "global placement: port [$bterm getName] has [llength $buffers] cells on its net, not one buffer"
  }
  set pin_box [$bterm getBBox]
  set edge [expr {[$pin_box yMin] > [ord::microns_to_dbu [expr {$die_height / 2}]] ? "top" : "bottom"}]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  dict lappend strip_buffers $edge [list $pin_x [lindex $buffers 0]]
}
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
dict for {edge entries} $strip_buffers {
  set index 0
  foreach entry [lsort -real -index 0 $entries] {
    lassign $entry pin_x inst
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set x [expr {$site_width * round(($pin_x - $width / 2) / $site_width)}]
    set row [expr {$index % $strip_rows}]
    if {$edge eq "top"} {
      set y [expr {$die_height - ($row + 1) * $row_height}]
    } else {
      set y [expr {$row * $row_height}]
    }
    set y [ord::microns_to_dbu $y]
    if {![dict exists $row_orients $y]} {
      error "global placement: no row at [ord::dbu_to_microns $y] um in the $edge strip"
    }
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation [ord::microns_to_dbu $x] $y
    $inst setPlacementStatus FIRM
    incr index
  }
}
dict for {edge entries} $strip_buffers {
  puts "global placement: [llength $entries] port buffers placed under their pins in the $edge strip"
}

# Keep other cells out of the strips
set strip_boxes [dict create \
  top [list 0 [expr {$die_height - $strip}] $die_width $die_height] \
  bottom [list 0 0 $die_width $strip]]
set blockages {}
dict for {edge box} $strip_boxes {
  lappend blockages [odb::dbBlockage_create $block {*}[lmap value $box {ord::microns_to_dbu $value}]]
}

# Group the top's logic by its registers
# Registers are found by their module's name. The logic between them joins
# the group of most of the registers and cells that it touches.
set labels [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $::env(UNIT_LANE_CELLS) $name -> lane]} {
    dict set labels [$inst getName] lane_$lane
  } elseif {[regexp $::env(UNIT_CONTROL_CELLS) $name]} {
    dict set labels [$inst getName] control
  }
}
set labels [plan::label_logic $block $labels $::env(UNIT_LABEL_MAX_PINS)]
set members [dict create]
set control_area 0
dict for {name label} $labels {
  set inst [$block findInst $name]
  dict lappend members $label $inst
  if {$label eq "control"} {
    set master [$inst getMaster]
    set control_area [expr {$control_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

# Put each lane's cells in a band of the spine along its tile's pins
# This region and the next guide global placement only.
set spine_low [expr {[dict get $figures spine_bottom_um] + $row_height}]
set spine_high [expr {[dict get $figures spine_bottom_um] + [dict get $figures spine_um] - $row_height}]
set band $::env(UNIT_LANE_BAND)
foreach tile $tiles lane {0 1 2 3 4 5 6 7} {
  set box [$tile getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  if {$lane < 4} {
    set lane_box [list $x0 [expr {$spine_high - $band}] $x1 $spine_high]
  } else {
    set lane_box [list $x0 $spine_low $x1 [expr {$spine_low + $band}]]
  }
  if {![dict exists $members lane_$lane]} {
    error "global placement: no registers of lane $lane"
  }
  set count [plan::fence $block lane_$lane INCLUSIVE $lane_box [dict get $members lane_$lane]]
  puts "global placement: $count cells of lane $lane beside [$tile getName]"
}

# Put the controller, register block and searchers at the left end
# The region spans the spine between the lane bands and is as long as its
# cells need at the planned density. The searchers share it with the
# controller, and the placer slices them by bit there, which keeps the
# probe arbiter's and the controller's buses short. Fenced one by one, the
# searchers' buses crossed the whole left end and overflowed the spine.
set control_height [expr {$spine_high - $spine_low - 2 * $band}]
set control_length [expr {$control_area / ($control_height * $::env(UNIT_CONTROL_DENSITY))}]
set control_length [expr {min($die_width, $site_width * ceil($control_length / $site_width))}]
set count [plan::fence $block control INCLUSIVE \
  [list 0 [expr {$spine_low + $band}] $control_length [expr {$spine_high - $band}]] [dict get $members control]]
puts [format "global placement: %d control cells, %.0f um2, in the left %.1f um of the spine" $count $control_area $control_length]

# Place timing driven
# The placer's own repairs are left out. At its early, crowded stages they
# buffered thousands of nets that are short once the cells spread, so the
# repair runs once on the finished placement instead.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(UNIT_PLACE_DENSITY)

# Lift the spine regions
# They only guide global placement. Repair buffers join no group, and
# legalization would push them out of a region, far from the cells that
# they serve, so the groups go once the cells stand. The strips stay.
foreach name [list control lane_0 lane_1 lane_2 lane_3 lane_4 lane_5 lane_6 lane_7] {
  set region [$block findRegion $name]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Hand the strips to the port buffers
# The blockages go, and each strip becomes an exclusive region of its
# buffers, which legalization may then move a little along their rows.
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
dict for {edge box} $strip_boxes {
  set buffers [lmap entry [dict get $strip_buffers $edge] {lindex $entry 1}]
  foreach inst $buffers {
    $inst setPlacementStatus PLACED
  }
  plan::fence $block ${edge}_strip EXCLUSIVE $box $buffers
}

# Size and hold the load data crossings' drivers
# Each crossing stays one net from its port buffer to the tile pin, and
# the port buffer takes the smallest size that keeps the tile pin's slew
# within the table on the wires that placement estimates
# (flow/unit/drivers.tcl). Global route sizes them again on its own wires.
estimate_parasitics -placement
if {[llength $::env(UNIT_LOAD_DRIVERS)] > 0} {
  source $::env(FLOW_DIR)/unit/drivers.tcl
  set load_crossings [drivers::crossings $block $::env(UNIT_TILE_MASTER) $::env(UNIT_LOAD_DRIVER_PORTS)]
  puts "global placement: [drivers::hold $load_crossings] load data crossings held from repair"
  lassign [drivers::size $load_crossings [drivers::read_slews $::env(UNIT_LOAD_DRIVER_SLEWS)] \
    $::env(UNIT_LOAD_DRIVER_MARGIN) $::env(UNIT_LOAD_DRIVERS) 1 "global placement"] changed over
  puts "global placement: $changed load data port buffers resized, $over crossings over their bound"
}

# Repair slew, load and fanout
# This also gives scan_en, which the scan swap joined to every flop, its
# buffer tree.
repair_design

# Refuse tiles moved, turned or spread apart
set channels [plan::check_tiles $block $tiles $::env(UNIT_CHANNEL_LIMIT)]
puts "global placement: channels [join [lmap gap $channels {format %.3f $gap}] { }] um"

# Refuse unconstrained endpoints and other gaps
with_output_to_variable setup_messages {
  check_setup -verbose
}
puts -nonewline $setup_messages
if {[regexp {Warning|WARNING} $setup_messages]} {
  error "global placement: the constraints leave gaps"
}

# Refuse an unconnected supply
# Cells are not yet on their rows, so the grid is checked as laid and
# every supply pin for a net of its own.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "global placement: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "global placement: $open_supplies supply pins are unconnected"
}

# Report
report_design_area
report_worst_slack -max
report_tns

# Write the checkpoint
write_db $out/4_global_place.odb
write_def $out/4_global_place.def
