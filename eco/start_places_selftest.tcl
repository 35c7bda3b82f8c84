# ECO start-cell check, self-test

source eco/session.tcl
set out $::env(ECO_SELFTEST_BUILD)
set moved_def $out/moved.def
set name u_job_control.acknowledge_q\$_SDFF_PP0_

# Read the routed top, or its copy with one cell moved
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(UNIT_TILE_LEF)] {
  read_lef $lef
}
set step $::env(ECO_SELFTEST_STEP)
read_def [expr {$step eq "start" ? $::env(ECO_START_DEF) : $moved_def}]
set block [ord::get_db_block]

if {$step eq "start"} {
  # Note the start cells and pass the start layout itself
  set names [eco::write_start_places $block $out/start_cells.tsv]
  puts "selftest: [llength $names] start cells of $::env(ECO_START_DEF) noted"
  eco::check_start_places $block $out/start_cells.tsv

  # Move one start cell by one site and write the copy
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "selftest: no cell $name"
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [[lindex [$block getRows] 0] getSpacing]}] $y
  write_def $moved_def
  puts "selftest: $name moved by one site in $moved_def"
} else {
  # Require the check to fail on the moved cell alone
  if {![catch {eco::check_start_places $block $out/start_cells.tsv} message]} {
    error "selftest: the check passed a start cell moved by one site"
  }
  if {![string match "eco: 1 start cells changed*$name moved*" $message]} {
    error "selftest: the check failed for another cause: $message"
  }
  puts "selftest: the start-cell check fails on the moved copy as expected: $message"
}
