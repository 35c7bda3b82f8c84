# Trial change: a spare buffer in series on a net

# Find the spare and its tie
set spare [metal::spare $::env(METAL_SPARE)]
set spare_input [$spare findITerm A]
set spare_output [$spare findITerm Y]
set tie [$spare_input getNet]
if {$tie eq "NULL" || ![string match spare_*_tie [$tie getName]]} {
  error "metal trial: the input of [$spare getName] is not on a spare tie net"
}
if {[$spare_output getNet] ne "NULL"} {
  error "metal trial: the output of [$spare getName] is in use"
}
set spare_box [$spare getBBox]
set spare_x [expr {([$spare_box xMin] + [$spare_box xMax]) / 2}]
set spare_y [expr {([$spare_box yMin] + [$spare_box yMax]) / 2}]

# Find a pin's slack in ps, or none
proc metal::slack {iterm kind} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "metal trial: the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set slack [get_property $pin slack_$kind]
  return [expr {[string is double -strict $slack] ? $slack : "none"}]
}

# Choose the net
# A signal net between cells is taken, with a load within reach of the
# spare and two loads at least, so that the net keeps its driver and one
# branch moves. Its driver must have the setup slack to pay for the buffer.
# Scan pins are left alone, because equivalence compares functional mode
# only and would not see the change.
set reach [expr {$::env(METAL_REACH_UM) * $units}]
set best {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0
      || [string match spare_* [$net getName]]} {
    continue
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SI SE}} {
      set loads {}
      break
    }
    if {[$iterm isOutputSignal]} {
      lappend driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $driver] != 1 || [llength $loads] < 2} {
    continue
  }
  foreach load $loads {
    set box [[$load getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $spare_x) + abs(([$box yMin] + [$box yMax]) / 2 - $spare_y)}]
    if {$distance > $reach || ([llength $best] > 0 && $distance >= [lindex $best 0])} {
      continue
    }
    set setup [metal::slack $driver max]
    set hold [metal::slack $load min]
    if {$setup eq "none" || $hold eq "none" || $setup < $::env(METAL_MIN_SETUP_PS) || $hold < 0} {
      continue
    }
    set best [list $distance $net $driver $load $setup $hold]
  }
}
if {[llength $best] == 0} {
  error "metal trial: no net within $::env(METAL_REACH_UM) um of [$spare getName] has $::env(METAL_MIN_SETUP_PS) ps of setup slack"
}
lassign $best distance net driver load setup hold
proc metal::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
puts [format "metal trial: net %s from %s, %d loads, load %s at %.2f um from %s" [$net getName] \
  [metal::pin_name $driver] [expr {[llength [$net getITerms]] - 1}] [metal::pin_name $load] \
  [expr {double($distance) / $units}] [$spare getName]]
puts [format "metal trial: before the change, setup slack %.1f ps at the driver, hold slack %.1f ps at the load" \
  $setup $hold]

# Put the buffer in series on the load's branch
metal::disconnect $spare_input
metal::connect $spare_input $net
set new_net [metal::new_net metal_trial_0]
metal::connect $load $new_net
metal::connect $spare_output $new_net

# Note the pins for the slack report
set file [open $out/change.tsv w]
puts $file "role\tpin"
foreach {role iterm} [list driver $driver spare_input $spare_input spare_output $spare_output load $load] {
  puts $file "$role\t[metal::pin_name $iterm]"
}
close $file
