# The unit's crossings between its pins and the tiles' pins
#
# Reads the layout, extraction and activity of a sign-off run of the unit,
# as its power check does, and writes one row for each cell and net on the
# way between a die pin and a tile pin. With ACCOUNT_CORNER=TT a row gives
# the cell's power and the net's capacitances; with ACCOUNT_CORNER=SS it
# gives the total load on each tile output net. An input crossing is walked
# back from the tile pin to the port buffer, an output crossing forward to
# the cells that the tile pin drives.

foreach name {ACCOUNT_RUN ACCOUNT_CORNER ACCOUNT_LIBS ACCOUNT_OUT} {
  if {![info exists ::env($name)]} {
    error "power crossings: $name is not set"
  }
}
set run [file normalize $::env(ACCOUNT_RUN)]
set corner $::env(ACCOUNT_CORNER)
set spef $run/parasitics/$corner.spef
foreach file [list $run/layout/final.odb $spef] {
  if {![file exists $file]} {
    error "power crossings: $file is missing"
  }
}
suppress_message STA 1212
foreach lib $::env(ACCOUNT_LIBS) {
  read_liberty $lib
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {$corner eq "TT"} {
  # The activity file sets its own namespace's array, then the pins'
  namespace eval ::so {}
  set here [pwd]
  cd $run/power
  source ports.sdc
  source $run/activity/activity.tcl
  cd $here
}

# Capacitances of a net: pins, wire, and the tile pins among the pins
proc net_caps {net} {
  sta::redirect_string_begin
  report_net -digits 6 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Pin capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> pin_low - pin_high]
    || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
    error "power crossings: cannot read the capacitance of [get_full_name $net]"
  }
  if {$pin_high eq ""} {
    set pin_high $pin_low
  }
  set tile 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*u_tile_\S+ input \(\S+\) ([0-9.]+)(-([0-9.]+))?} $line -> low - high]} {
      if {$high eq ""} {
        set high $low
      }
      set tile [expr {$tile + ($low + $high) / 2.0}]
    }
  }
  return [list [expr {($pin_low + $pin_high) / 2.0 * 1e3}] [expr {$wire * 1e3}] [expr {$tile * 1e3}] \
    [expr {$pin_high * 1e3 + $wire * 1e3}]]
}

proc density {pin} {
  set activity [get_property $pin activity]
  return [lindex $activity 0]
}

set out [open $::env(ACCOUNT_OUT) w]
if {$corner eq "TT"} {
  puts $out [join {tile pin direction step cell master internal_w switching_w net pin_ff wire_ff tile_pin_ff density} \t]
} else {
  puts $out [join {tile pin direction net total_ff} \t]
}
set tiles [get_cells -quiet u_tile_*]
if {![llength $tiles]} {
  error "power crossings: no tile instance in $run"
}
set rows 0
foreach tile $tiles {
  set tile_name [get_full_name $tile]
  foreach pin [get_pins -of_objects $tile] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set direction [get_property $pin direction]
    set pin_name [get_name $pin]
    # The clock reaches the tiles through the tree, which is its own kind
    if {$pin_name eq "clk"} {
      continue
    }
    if {$corner ne "TT"} {
      if {$direction eq "output"} {
        puts $out [join [list $tile_name $pin_name $direction [get_full_name $net] [format %.4f [lindex [net_caps $net] 3]]] \t]
        incr rows
      }
      continue
    }
    if {$direction eq "input"} {
      # Walk back through buffers to the port buffer or another driver
      set step 0
      while {$step < 20} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        lassign [net_caps $net] pins wire tile_pins
        if {[llength $drivers] != 1} {
          puts $out [join [list $tile_name $pin_name $direction $step - - 0 0 [get_full_name $net] $pins $wire $tile_pins 0] \t]
          break
        }
        set cell [get_cells -of_objects $drivers]
        set cell_name [get_full_name $cell]
        set master [get_name [get_lib_cells -of_objects $cell]]
        lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching
        puts $out [join [list $tile_name $pin_name $direction $step $cell_name $master $internal $switching \
          [get_full_name $net] $pins $wire $tile_pins [density $drivers]] \t]
        incr rows
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[string match u_tile_* $cell_name] || [llength $inputs] != 1 \
          || ![regexp {^(BUF|HB)} $master] || [string match input* $cell_name]} {
          break
        }
        set net [get_nets -of_objects $inputs]
        incr step
      }
    } else {
      # The tile drives the net; its loads are the top's cells
      lassign [net_caps $net] pins wire tile_pins
      puts $out [join [list $tile_name $pin_name $direction 0 $tile_name vix_tile 0 0 [get_full_name $net] \
        $pins $wire $tile_pins [density $pin]] \t]
      incr rows
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set cell_name [get_full_name $cell]
        if {[string match u_tile_* $cell_name]} {
          continue
        }
        set master [get_name [get_lib_cells -of_objects $cell]]
        lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching
        puts $out [join [list $tile_name $pin_name $direction 1 $cell_name $master $internal $switching - 0 0 0 0] \t]
        incr rows
      }
    }
  }
}
close $out
puts "power crossings: $rows rows at $corner in $::env(ACCOUNT_OUT)"
