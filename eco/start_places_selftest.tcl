# ECO start-cell check, self-test

source eco/session.tcl
set out $::env(ECO_BUILD)
read_db $out/$::env(ECO_FINAL_SOURCE).odb
set block [ord::get_db_block]

# Pass the real layout
eco::check_start_places $block $out/start_cells.tsv

# Move one start cell by one site and require the check to fail on it
set name u_job_control.acknowledge_q\$_SDFF_PP0_
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  error "selftest: no cell $name"
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [[lindex [$block getRows] 0] getSpacing]}] $y
if {![catch {eco::check_start_places $block $out/start_cells.tsv} message]} {
  error "selftest: the check passed a start cell moved by one site"
}
if {![string match "*$name moved*" $message]} {
  error "selftest: the check failed for another cause: $message"
}
puts "selftest: the start-cell check fails on a moved cell as expected: $message"
