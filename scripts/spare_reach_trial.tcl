# Slack cost of a spare gate at a distance

set name $::env(TRIAL_NAME)
set mode $::env(TRIAL_MODE)
set threshold $::env(TRIAL_VT)
set axis $::env(TRIAL_AXIS)
set distance $::env(TRIAL_DISTANCE)
set work $::env(TRIAL_WORK)
set tag "spare reach trial $name"
puts "$tag: $mode in the $::env(TRIAL_LEVEL), $threshold gate $distance um along $axis, on the worst path to $::env(TRIAL_TO)"
if {$mode ni {insert replace} || $axis ni {x y} || $threshold ni {R SL}} {
  error "$tag: mode $mode, axis $axis or threshold $threshold is unknown"
}

# Read the routed level at SS
foreach lib [concat $::env(TRIAL_LIBS) $::env(TRIAL_BLOCK_LIBS)] {
  read_liberty $lib
}
read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Give the vias the platform's resistance
# The technology view carries none, and extraction takes the cut layers'
# resistance from it.
source $::env(PLATFORM_DIR)/setRC.tcl
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $rc_file
if {!$vias} {
  error "$tag: setRC.tcl gives no via resistance"
}
set_routing_layers -signal $::env(TRIAL_SIGNAL_LAYERS) -clock $::env(TRIAL_CLOCK_LAYERS)

# Read the constraints as sign-off does
set ::clock_tree_built 1
foreach sdc $::env(TRIAL_SDCS) {
  source $sdc
}
set_propagated_clock [all_clocks]
eval $::env(SIGNOFF_TIMER_HOOK)
if {$::env(TRIAL_LAYOUT_HOOK) ne ""} {
  eval $::env(TRIAL_LAYOUT_HOOK)
}

# Extract the wires and time them
# Both sides of the trial take the same extraction, so that the cost holds
# no difference between extractors.
proc extract {label} {
  set spef $::work/$::name.$label.spef
  extract_parasitics -ext_model_file $::env(TRIAL_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
}
extract before

# Find the worst path of the class
set ends {}
foreach pattern $::env(TRIAL_TO) {
  lappend ends {*}[get_pins -quiet $pattern/D]
}
if {![llength $ends]} {
  error "$tag: $::env(TRIAL_TO) matches no register D pin"
}
set path [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1 -sort_by_slack] 0]
set points {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {![$pin is_top_level_port]} {
    lappend points $pin
  }
}
set start_at [expr {int($::env(TRIAL_FRACTION) * [llength $points])}]
puts [format "%s: worst path %s to %s, %+.1f ps, %d pins" $tag [get_full_name [get_property $path startpoint]] \
  [get_full_name [get_property $path endpoint]] [get_property $path slack] [llength $points]]

# Read the worst slack through a pin
proc slack_through {pin} {
  set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "$::tag: no path through [get_full_name $pin]"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    error "$::tag: cannot read the slack through [get_full_name $pin]: '$slack'"
  }
  return $slack
}

# Find the centre of an instance, in DBU
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pick the pin or gate of the trial
# An inserted gate goes in series before the first cell input at or past
# the fraction of the path. A replaced gate is the first cell there whose
# kind the spare clusters hold, and its spare takes the same kind.
set spare_kinds {NAND2x1 NOR2x1 INVx1 BUFx2 AOI22x1 OAI22x1 XOR2x2 XNOR2x2}
set target ""
foreach pin [lrange $points $start_at end] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set old [$iterm getInst]
  if {[[$old getMaster] isSequential]} {
    continue
  }
  if {$mode eq "insert"} {
    set target $pin
    set kind BUFx2
    break
  }
  if {[regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} [[$old getMaster] getName] -> kind] && $kind in $spare_kinds} {
    set target $pin
    break
  }
}
if {$target eq ""} {
  error "$tag: no [expr {$mode eq "insert" ? "cell input" : "gate of a spare kind"}] past the fraction $::env(TRIAL_FRACTION)"
}
set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$threshold]
if {$master eq "NULL"} {
  error "$tag: no master ${kind}_ASAP7_75t_$threshold"
}
set iterm [sta::sta_to_db_pin $target]
set old [$iterm getInst]
if {$mode eq "insert"} {
  lassign [$iterm getAvgXY] found anchor_x anchor_y
  if {!$found} {
    error "$tag: [get_full_name $target] has no pin shape"
  }
  set through $target
  set subject "[get_full_name $target] on net [[$iterm getNet] getName]"
} else {
  lassign [centre $old] anchor_x anchor_y
  foreach term [$old getITerms] {
    if {[$term isOutputSignal]} {
      set through [get_pins [$old getName]/[[$term getMTerm] getName]]
    }
  }
  set subject "[$old getName] ([[$old getMaster] getName])"
}
set before [slack_through $through]
puts [format "%s: %s, %+.1f ps through it" $tag $subject $before]

# Clear the rows and hold every cell
# The fill goes, so that the gate can take any free site, and every other
# cell is locked, so that legalization moves the new gate alone.
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}

# Add the gate and wire it
set gate [odb::dbInst_create $block $master spare_trial]
set changed {}
if {$mode eq "insert"} {
  set net [$iterm getNet]
  set out [odb::dbNet_create $block spare_trial_out]
  $iterm disconnect
  [$gate findITerm A] connect $net
  [$gate findITerm Y] connect $out
  $iterm connect $out
  lappend changed $net $out
} else {
  foreach term [$old getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_name [[$term getMTerm] getName]
    $term disconnect
    [$gate findITerm $pin_name] connect $net
    lappend changed $net
  }
}

# Place the gate the distance away, towards the die's middle
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set step [expr {round($distance * $dbu)}]
if {$axis eq "x"} {
  set sign [expr {$anchor_x < ([$die xMin] + [$die xMax]) / 2 ? 1 : -1}]
  set want_x [expr {$anchor_x + $sign * $step}]
  set want_y $anchor_y
} else {
  set sign [expr {$anchor_y < ([$die yMin] + [$die yMax]) / 2 ? 1 : -1}]
  set want_x $anchor_x
  set want_y [expr {$anchor_y + $sign * $step}]
}
$gate setLocation [expr {$want_x - [$master getWidth] / 2}] [expr {$want_y - [$master getHeight] / 2}]
$gate setPlacementStatus PLACED
detailed_placement
check_placement
global_connect
lassign [centre $gate] gate_x gate_y
set placed [expr {double(abs($gate_x - $anchor_x) + abs($gate_y - $anchor_y)) / $dbu}]
puts [format "%s: gate at %.3f %.3f um, %.2f um from the anchor" $tag \
  [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] $placed]

# Route the changed nets between the wires that stay
global_route -start_incremental
set wire_before 0.0
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    set wire_before [expr {$wire_before + double([[$net getWire] getLength]) / $dbu}]
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
lassign [split $::env(TRIAL_SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $work/$name.drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $::env(TRIAL_ROUTE_ITERATIONS)
set wire 0.0
foreach net $changed {
  if {[$net getWire] eq "NULL"} {
    error "$tag: [$net getName] has no wire after routing"
  }
  set wire [expr {$wire + double([[$net getWire] getLength]) / $dbu}]
}
set report [open $work/$name.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts [format "%s: %d nets routed, %.1f um of wire against %.1f um, %d violations" $tag [llength $changed] \
  $wire $wire_before $violations]

# Time the change
extract after
if {$mode eq "insert"} {
  set after [slack_through $target]
} else {
  set after [slack_through [get_pins spare_trial/[get_property $through lib_pin_name]]]
}
set gate_arc [lindex [find_timing_paths -through [get_pins spare_trial/Y] -path_delay max -group_path_count 1] 0]
set gate_delay ""
foreach point [get_property $gate_arc points] {
  if {[get_full_name [get_property $point pin]] eq "spare_trial/Y"} {
    set gate_delay [format %.1f [expr {[get_property $point arrival] - $arrival_in}]]
  }
  set arrival_in [get_property $point arrival]
}
set cost [expr {$before - $after}]
puts [format "%s: %+.1f ps before, %+.1f ps after, cost %.1f ps, gate %s ps" $tag $before $after $cost $gate_delay]

# Write the result
set file [open $::env(TRIAL_OUT) w]
puts $file [join {trial level mode class subject master axis distance_um placed_um wire_before_um wire_um violations
  before_ps after_ps cost_ps gate_ps} "\t"]
puts $file [join [list $name $::env(TRIAL_LEVEL) $mode $::env(TRIAL_CLASS) $subject [$master getName] $axis $distance \
  [format %.2f $placed] [format %.1f $wire_before] [format %.1f $wire] $violations [format %.1f $before] [format %.1f $after] \
  [format %.1f $cost] $gate_delay] "\t"]
close $file
