# Hand-off constraints

if {$::env(SDC_SCAN_FREE) || !$::env(SDC_PORT_DRIVERS)} {
  error "handoff sdc: the constraints are written as sign-off reads them, with SDC_SCAN_FREE=0 and SDC_PORT_DRIVERS=1"
}
read_db $::env(VIEW_ODB)

# Read both sign-off corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lib $::env(VIEW_SLOW_BLOCK_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(VIEW_FAST_BLOCK_LIBS) {
  read_liberty -corner fast $lib
}

# Read the wires ahead of the constraints
# The port budgets name the register nearest the mean clock arrival at both
# corners, which the SDC finds on the routed tree.
read_spef -corner slow $::env(VIEW_SPEF)
read_spef -corner fast $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Write them as the timer holds them
write_sdc -digits 4 $::env(VIEW_OUT)
puts "handoff sdc: [llength [all_clocks]] clocks written to $::env(VIEW_OUT)"
