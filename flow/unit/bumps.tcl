# Bump array

lassign $argv figures_path bumps_path
set pitch $::env(UNIT_BUMP_PITCH)
set size $::env(UNIT_BUMP_SIZE)

# Read the die size of the floorplan
set figures [open $figures_path]
while {[gets $figures line] >= 0} {
  lassign [split $line "\t"] key value
  set figure($key) $value
}
close $figures
foreach key {die_width_um die_height_um} {
  if {![info exists figure($key)]} {
    error "bumps: $figures_path has no $key"
  }
}

# Centre the array on the die
# Every pad lies wholly on the die, and the array is centred so that the
# margins at opposite edges match.
set columns [expr {int(floor(($figure(die_width_um) - $size) / $pitch)) + 1}]
set rows [expr {int(floor(($figure(die_height_um) - $size) / $pitch)) + 1}]
if {$columns < 1 || $rows < 1} {
  error "bumps: the die holds no pad of $size um"
}
set first_x [expr {($figure(die_width_um) - ($columns - 1) * $pitch) / 2.0}]
set first_y [expr {($figure(die_height_um) - ($rows - 1) * $pitch) / 2.0}]

# Write the centres in a checkerboard of VDD and VSS
set bumps [open $bumps_path w]
puts $bumps "net\tx_um\ty_um\tsize_um"
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    puts $bumps [format "%s\t%.3f\t%.3f\t%.3f" $net $x $y $size]
  }
}
close $bumps
puts "bumps: $columns x $rows pads of $size um at a pitch of $pitch um, first at [format {%.3f %.3f} $first_x $first_y]"
