# Threshold check self-test

source $::env(FLOW_DIR)/common/thresholds.tcl

# Read the global route checkpoint as its repair does
read_db $::env(SELFTEST_ODB)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
foreach sdc $::env(SELFTEST_SDCS) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -global_routing
set margin $::env(SELFTEST_HOLD_MARGIN)

# Choose two RVT flops
# The first has the least hold through its outputs, its scan hop, and the
# second the most, far beyond what any swap removes. Spares stay out.
set notes [note_thresholds]
set tight ""
set loose ""
dict for {name note} $notes {
  lassign $note master hold
  if {![string match "SDF*_R" $master] || [string match "spare_*" $name] || $hold >= 1e8} {
    continue
  }
  if {$tight eq "" || $hold < [lindex [dict get $notes $tight] 1]} {
    set tight $name
  }
  if {$loose eq "" || $hold > [lindex [dict get $notes $loose] 1]} {
    set loose $name
  }
}
if {$tight eq "" || $tight eq $loose} {
  error "thresholds self-test: no two RVT flops to swap"
}
puts [format "thresholds self-test: %s keeps %.1f ps of hold, %s %.1f ps, margin %s ps" \
  $tight [lindex [dict get $notes $tight] 1] $loose [lindex [dict get $notes $loose] 1] $margin]

# Swap both to SLVT as a setup repair might
foreach name [list $tight $loose] {
  regexp {^(.*)_R$} [lindex [dict get $notes $name] 0] -> base
  replace_cell $name ${base}_SL
}

# Expect the tight flop back at RVT and the loose one kept
set taken_back [hold_safe_thresholds "thresholds self-test" $notes $margin]
set block [ord::get_db_block]
set tight_master [[[$block findInst $tight] getMaster] getName]
set loose_master [[[$block findInst $loose] getMaster] getName]
if {$taken_back != 1 || ![string match "*_R" $tight_master] || ![string match "*_SL" $loose_master]} {
  error "thresholds self-test: $taken_back taken back, $tight at $tight_master and $loose at $loose_master"
}
puts "thresholds self-test: the check takes back $tight and keeps $loose as expected"
