# Bad change for the self-test: a spare moved by one site

set spare [metal::spare $::env(METAL_SPARE)]
lassign [$spare getLocation] x y
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + [[lindex [$block getRows] 0] getSpacing]}] $y
puts "metal selftest: [$spare getName] moved by one site"
