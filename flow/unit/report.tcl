# Stage figures

namespace eval report {}

# Record a stage's timing and cell figures
# Slack is read from the timer's own reports, and a report that cannot be
# read stops the stage. Tiles, taps and fill are left out of the counts.
proc report::figures {block stage path} {
  with_output_to_variable slack_report {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_tns -min -digits 1
  }
  foreach {key pattern} {setup_wns_ps {worst slack max (\S+)} hold_wns_ps {worst slack min (\S+)}
      setup_tns_ps {tns max (\S+)} hold_tns_ps {tns min (\S+)}} {
    if {![regexp $pattern $slack_report -> value] || ![string is double -strict $value]} {
      error "$stage: cannot read $key in the slack report: $slack_report"
    }
    set figure($key) $value
  }
  set cells 0
  set buffers 0
  set slvt 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match "BUF*" [$master getName]]} {
      incr buffers
    }
    if {[string match "*_SL" [$master getName]]} {
      incr slvt
    }
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  set figure(cells) $cells
  set figure(buffers) $buffers
  set figure(slvt_pct) [format %.1f [expr {100.0 * $slvt / $cells}]]
  set figure(cell_area_um2) [format %.1f [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]]
  set file [open $path w]
  foreach key {cells buffers slvt_pct cell_area_um2 setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} {
    puts $file "$key\t$figure($key)"
  }
  close $file
  puts [format "%s: %d cells, %d of them buffers, %.1f um2, SLVT %s%%" $stage $cells $buffers \
    $figure(cell_area_um2) $figure(slvt_pct)]
  puts [format "%s: setup %s ps worst, %s ps total, hold %s ps worst, %s ps total" $stage \
    $figure(setup_wns_ps) $figure(setup_tns_ps) $figure(hold_wns_ps) $figure(hold_tns_ps)]
  if {$figure(slvt_pct) > $::env(SLVT_LIMIT_PCT)} {
    error "$stage: SLVT share $figure(slvt_pct)% is over $::env(SLVT_LIMIT_PCT)%"
  }
}
