# Workload power of one level

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "workload power: $name is not set"
  }
  return $::env($name)
}

proc require_files {paths} {
  foreach path $paths {
    if {![file isfile $path] || [file size $path] == 0} {
      error "workload power: missing or empty file $path"
    }
  }
}

# Read one row of a power report in watts
proc report_row {text row} {
  set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
  if {![regexp -line "^$row\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s" $text -> internal switching leakage total]} {
    error "workload power: no $row row in the power report"
  }
  return [list $internal $switching $leakage $total]
}

proc milliwatts {watts} {
  return [format %.4f [expr {$watts * 1000.0}]]
}

set test [setting POWER_TEST]
set level [setting POWER_LEVEL]
set vcd [setting POWER_VCD]
set out [setting POWER_OUT]
set design [setting POWER_DESIGN]
lassign [setting POWER_WINDOW] window_start window_end
set window_ns [format %.3f [expr {$window_end - $window_start}]]
set macro_lefs [expr {[info exists ::env(POWER_MACRO_LEFS)] ? $::env(POWER_MACRO_LEFS) : ""}]
set macro_libs [expr {[info exists ::env(POWER_MACRO_LIBS)] ? $::env(POWER_MACRO_LIBS) : ""}]
require_files [concat [setting POWER_LEFS] [setting POWER_LIBS] $macro_lefs $macro_libs \
  [setting POWER_DEF] [setting POWER_SPEF] [setting POWER_SDC] $vcd]
puts "workload power: $design at TT, test=$test, window $window_start to $window_end ns"

# Read the routed level
foreach lef [concat [setting POWER_LEFS] $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [setting POWER_LIBS] $macro_libs] {
  read_liberty $lib
}
read_def [setting POWER_DEF]
read_sdc [setting POWER_SDC]
read_spef [setting POWER_SPEF]

# Check the bench's clock against the constraints
set period_ps [expr {[setting POWER_PERIOD_NS] * 1000.0}]
set sdc_period [get_property [get_clocks clk] period]
if {abs($sdc_period - $period_ps) > 0.01 * $period_ps} {
  error "workload power: clk is $sdc_period ps in the constraints and $period_ps ps in the bench"
}

# Give inputs that the trace cannot name a default
# Every port of both levels is traced, so this only covers a port that the
# trace has lost, and the annotation count below shows whether it did.
set_power_activity -input -activity 0.1 -duty 0.5

set table [open $out.tsv.new w]
puts $table "test\tlevel\tinstance\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\twindow_ns"
foreach scope [setting POWER_SCOPES] {
  set instance [lindex [split $scope /] end]
  set name [string map {/ .} $scope]
  puts "workload power: activity of $name"

  # Annotate the pins that the trace names
  read_vcd -scope $scope $vcd
  report_activity_annotation > $out.$instance.annotation.rpt
  set annotation [read [set file [open $out.$instance.annotation.rpt]]]
  close $file
  if {![regexp -line {^\s*vcd\s+([0-9]+)} $annotation -> traced] || $traced == 0} {
    error "workload power: the trace annotates no pin under $name (see $out.$instance.annotation.rpt)"
  }
  puts "workload power: $traced pins annotated from the trace under $name"

  # Report and read back the power
  report_power -digits 5 > $out.$instance.power.rpt
  set report [read [set file [open $out.$instance.power.rpt]]]
  close $file
  lassign [report_row $report Total] internal switching leakage total
  if {$total <= 0.0} {
    error "workload power: total power of $name is not positive"
  }
  if {$macro_libs ne ""} {
    # Take the tiles' views out, leaving the top's own cells
    lassign [report_row $report Macro] macro_internal macro_switching macro_leakage macro_total
    set internal [expr {$internal - $macro_internal}]
    set switching [expr {$switching - $macro_switching}]
    set leakage [expr {$leakage - $macro_leakage}]
    set total [expr {$total - $macro_total}]
    puts "workload power: tile views in the report [milliwatts $macro_total] mW, left out"
    set instance top
  }
  set row [list $test $level $instance [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] \
    [milliwatts $total] $window_ns]
  puts $table [join $row \t]
  puts "workload power: $name [milliwatts $total] mW"
}
close $table
file rename -force $out.tsv.new $out.tsv
