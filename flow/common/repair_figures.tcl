# Figures of a repair step

# Count the hold buffers
# Hold repair names its buffers holdN, and so does setup repair where it
# pads the hold ends that it breaks. No other step uses the name.
proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Take the share of the core that cells fill
# Cells, taps and spares count and fill does not, as in the spare check.
proc core_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core 0.0
  foreach row [$block getRows] {
    set site [$row getSite]
    set core [expr {$core + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {100.0 * $cells / $core}]
}

# Print the figures after a step
# STAGE: STEP: hold buffers, utilization, worst setup and hold slack. The
# count of each step is the difference from the line before.
proc repair_figures {stage step} {
  with_output_to_variable report {
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
  }
  if {![regexp {worst slack max (\S+)} $report -> setup] || ![regexp {worst slack min (\S+)} $report -> hold]} {
    error "$stage: cannot read the worst slack: $report"
  }
  puts [format "%s: %-22s %4d hold buffers, %.2f%% utilization, setup %s ps, hold %s ps" \
    $stage $step [hold_buffer_count] [core_utilization] $setup $hold]
}
