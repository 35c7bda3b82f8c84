# Hold buffers of the top by path class

# Read the layout and both corners
# Classes are taken at the fast corner, where hold repair works, and power
# at the typical corner, where sign-off measures it.
read_db $::env(HOLD_ODB)
define_corners fast typical
foreach lib $::env(HOLD_FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lib $::env(HOLD_TYPICAL_LIBS) {
  read_liberty -corner typical $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the hold buffers
# Hold repair names its buffers holdN, and no other step does.
set buffers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set master [$inst getMaster]
    dict set buffers [$inst getName] [list [$master getName] \
      [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
  }
}
if {[dict size $buffers] == 0} {
  error "hold buffers: $::env(HOLD_ODB) has no hold buffer"
}
puts "hold buffers: [dict size $buffers] in $::env(HOLD_ODB)"

# Name the kind of a path's start or end
# Ports go by their interface, pins of a tile instance count as the tile,
# and a register end by its pin, so that scan paths stand apart.
proc port_group {name} {
  foreach {pattern group} {probe_* probe scan_in* scan_in scan_en scan_en scan_out* scan_out load_* load
      store_* store csr_* register_port rst_n reset reg_rst_n reset test_mode test_mode} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  error "hold buffers: port $name is in no group"
}
proc pin_kind {pin side} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return "port [port_group $name]"
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $::env(HOLD_TILE_MASTER)} {
    return tile
  }
  if {$side eq "start"} {
    return register
  }
  set port [lindex [split $name /] end]
  return [expr {$port in {SI SE} ? "register $port" : "register"}]
}

# Class each buffer by the worst path through it
# The worst path of every end is walked first, and a buffer on none of them
# is timed on its own.
set classes [dict create]
proc note_path {path} {
  upvar classes classes buffers buffers
  set start [pin_kind [get_property $path startpoint] start]
  set end [pin_kind [get_property $path endpoint] end]
  set slack [get_property $path slack]
  foreach point [get_property $path points] {
    set inst [lindex [split [get_full_name [get_property $point pin]] /] 0]
    if {[dict exists $buffers $inst] && ![dict exists $classes $inst]} {
      dict set classes $inst [list $start $end $slack]
    }
  }
}
foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 100000 -endpoint_path_count 1] {
  note_path $path
}
set walked [dict size $classes]
dict for {name cell} $buffers {
  if {![dict exists $classes $name]} {
    set paths [find_timing_paths -through [get_pins $name/A] -path_delay min -scene fast -group_path_count 1]
    if {[llength $paths] == 0} {
      error "hold buffers: no timed path through $name"
    }
    note_path [lindex $paths 0]
  }
}
puts "hold buffers: $walked classed on the worst paths of the ends, [expr {[dict size $classes] - $walked}] on their own"

# Annotate the workload's activity
# The sign-off activity file gives each pin's density per second and duty.
# Only the outputs of other cells and the inputs are annotated, by name.
# Buffers and inverters take their input's activity, because the repair
# stages name them afresh in every build, while other cells keep the names
# that synthesis and placement gave them.
set power_known 0
if {[info exists ::env(HOLD_ACTIVITY)] && $::env(HOLD_ACTIVITY) ne ""} {
  set period [expr {[get_property [get_clocks clk] period] * 1e-12}]
  set file [open $::env(HOLD_ACTIVITY)]
  set activity [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
      dict set activity [string map {\\ {}} $key] [list $density $duty]
    }
  }
  close $file
  if {[dict size $activity] == 0} {
    error "hold buffers: $::env(HOLD_ACTIVITY) gives no activity"
  }
  set annotated 0
  set missing 0
  proc activity_of {name} {
    upvar activity activity period period
    set key [string map {\\ {} / .} $name]
    if {![dict exists $activity $key]} {
      return {}
    }
    lassign [dict get $activity $key] density duty
    return [list -activity [expr {$density * $period}] -duty $duty -clock clk]
  }
  foreach port [all_inputs] {
    set values [activity_of [get_full_name $port]]
    if {$values eq ""} {
      incr missing
      continue
    }
    set_power_activity -input_ports $port {*}$values
    incr annotated
  }
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output"
        || [regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set values [activity_of [get_full_name $pin]]
    if {$values eq ""} {
      incr missing
      continue
    }
    set_power_activity -pins $pin {*}$values
    incr annotated
  }
  puts "hold buffers: $annotated drivers annotated, $missing without activity"
  set power_known 1
}

# Measure the power of each buffer
set power [dict create]
if {$power_known} {
  with_output_to_variable report {
    report_power -scene typical -instances [get_cells [dict keys $buffers]] -digits 6 -format json
  }
  foreach {-> name total} [regexp -all -inline {"name":\s*"([^"]+)"[^\}]*?"total":\s*([-0-9.eE+]+)} $report] {
    dict set power $name $total
  }
  if {[dict size $power] != [dict size $buffers]} {
    error "hold buffers: the power report gives [dict size $power] of [dict size $buffers] buffers"
  }
}

# Write the table and the sums by class
set out [open $::env(HOLD_OUT) w]
puts $out "instance\tcell\tarea_um2\tstart\tend\tslack_ps\tpower_w"
set sums [dict create]
dict for {name cell} $buffers {
  lassign $cell master area
  lassign [dict get $classes $name] start end slack
  set watts [expr {$power_known ? [dict get $power $name] : "none"}]
  puts $out [join [list $name $master [format %.4f $area] $start $end [format %.1f $slack] $watts] \t]
  set key "$start -> $end"
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0.0 0.0}
  }
  lassign [dict get $sums $key] count total_area total_power
  dict set sums $key [list [incr count] [expr {$total_area + $area}] \
    [expr {$total_power + ($power_known ? $watts : 0)}]]
}
close $out
set all {0 0.0 0.0}
foreach key [lsort [dict keys $sums]] {
  lassign [dict get $sums $key] count area watts
  puts [format "hold buffers: %-36s %5d cells %7.2f um2 %s" $key $count $area \
    [expr {$power_known ? [format "%.4f mW" [expr {$watts * 1e3}]] : ""}]]
  set all [lmap total $all value [dict get $sums $key] {expr {$total + $value}}]
}
lassign $all count area watts
puts [format "hold buffers: %-36s %5d cells %7.2f um2 %s" all $count $area \
  [expr {$power_known ? [format "%.4f mW" [expr {$watts * 1e3}]] : ""}]]
