# Top delays between the unit's ports and the tile pins
#
# For each port group, the worst delay of the top's buffers and wires at SS
# between the unit's pin and a tile's pin: the arrival at the tile's input
# pin less the arrival at the unit's input, or the arrival at the unit's
# output less the arrival at the tile's output pin that drives it. The
# tile's budget for the group must cover the unit's budget, that delay and
# the derate on the top's clock tree ahead of the tiles (5% early and late
# on the latest arrival of the rising clock edge at a tile's clock pin).
# The load valid and data inputs are separate groups, since the top's hold
# buffers sit on data inputs alone. Each group is checked
# against the tile budget of the grade's file, ARRIVALS_GRADE_FILE, and
# the table is written to ARRIVALS_OUT.

set out $::env(ARRIVALS_OUT)
set spef $::env(ARRIVALS_SPEF)
puts "tile pin arrivals: [file tail $::env(ARRIVALS_ODB)] with [file tail $spef] at SS"

foreach lib $::env(ARRIVALS_LIBS) {
  read_liberty $lib
}
read_liberty $::env(ARRIVALS_TILE_LIB)
read_db $::env(ARRIVALS_ODB)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(ARRIVALS_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
if {[info exists ::env(SIGNOFF_TIMER_HOOK)]} {
  eval $::env(SIGNOFF_TIMER_HOOK)
}
source $::env(ARRIVALS_GRADE_FILE)

# Tile instances
set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(ARRIVALS_TILE_MASTER)} {
    lappend tiles [get_full_name $cell]
  }
}
if {[llength $tiles] != $::env(ARRIVALS_TILE_COUNT)} {
  error "tile pin arrivals: [llength $tiles] instances of $::env(ARRIVALS_TILE_MASTER), $::env(ARRIVALS_TILE_COUNT) expected"
}

proc arrival {object} {
  set worst ""
  foreach edge {rise fall} {
    set value [get_property $object arrival_max_$edge]
    if {![string is double -strict $value]} {
      error "tile pin arrivals: no $edge arrival at [get_full_name $object]: '$value'"
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Derate on the top's tree ahead of the tiles
set latest 0.0
foreach tile $tiles {
  set value [get_property [get_pins $tile/clk] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "tile pin arrivals: no clock arrival at $tile/clk: '$value'"
  }
  set latest [expr {max($latest, $value)}]
}
set derate [expr {0.1 * $latest}]
puts [format "tile pin arrivals: latest clock at a tile pin %.1f ps, derate %.1f ps" $latest $derate]

# Groups: name, direction, unit ports, tile pins, unit budget, tile budget
set groups [list \
  [list load_valid in  {load_a_valid[*] load_b_valid[*]} {load_a_valid load_b_valid} 500 $grade_tile_load_valid_input] \
  [list load_data  in  {load_a_data[*] load_b_data[*]} {load_a_data[*] load_b_data[*]} 500 $grade_tile_load_data_input] \
  [list store_in   in  {store_ready[*]} {store_ready} 500 $grade_tile_store_input] \
  [list load_out   out {load_a_ready[*] load_b_ready[*]} {load_a_ready load_b_ready} 500 $grade_tile_load_output] \
  [list store_out  out {store_valid[*] store_data[*] store_mask[*]} {store_valid store_data[*] store_mask[*]} 450 $grade_tile_store_output]]

set table [open $out.new w]
puts $table "group\tpins\ttop_delay_ps\tunit_budget_ps\tderate_ps\tneeded_ps\ttile_budget_ps\tworst"
set failed 0
foreach group $groups {
  lassign $group name direction port_patterns pin_patterns unit_budget tile_budget
  set worst -1e9
  set worst_name ""
  set count 0
  if {$direction eq "in"} {
    set start ""
    foreach port [get_ports $port_patterns] {
      set value [arrival $port]
      if {$start eq "" || $value < $start} {
        set start $value
      }
    }
    foreach tile $tiles {
      foreach pattern $pin_patterns {
        foreach pin [get_pins $tile/$pattern] {
          incr count
          set delay [expr {[arrival $pin] - $start}]
          if {$delay > $worst} {
            set worst $delay
            set worst_name [get_full_name $pin]
          }
        }
      }
    }
  } else {
    foreach port [get_ports $port_patterns] {
      incr count
      set driver ""
      foreach pin [get_fanin -to $port -flat] {
        if {[get_property $pin is_port]} {
          continue
        }
        if {[get_property $pin direction] eq "output"
            && [lsearch -exact $tiles [get_full_name [get_property $pin instance]]] >= 0} {
          set driver $pin
        }
      }
      if {$driver eq ""} {
        error "tile pin arrivals: no tile pin drives [get_full_name $port]"
      }
      set delay [expr {[arrival $port] - [arrival $driver]}]
      if {$delay > $worst} {
        set worst $delay
        set worst_name "[get_full_name $driver] to [get_full_name $port]"
      }
    }
  }
  if {$count == 0} {
    error "tile pin arrivals: group $name has no pins"
  }
  set needed [expr {$unit_budget + $worst + $derate}]
  set verdict PASS
  if {$needed > $tile_budget} {
    set verdict FAIL
    set failed 1
  }
  puts $table [format "%s\t%d\t%.1f\t%d\t%.1f\t%.1f\t%d\t%s" $name $count $worst $unit_budget $derate $needed $tile_budget $worst_name]
  puts [format "%s tile pin arrivals: %-10s top %.1f ps, needs %.1f of the tile's %d ps (%s)" \
    $verdict $name $worst $needed $tile_budget $worst_name]
}
close $table
file rename -force $out.new $out
if {$failed} {
  error "tile pin arrivals: a group's tile budget does not cover the unit's budget and the top's delay"
}
puts "tile pin arrivals: every group within the tile's budget"
