# Extraction of a routed DEF

set def $::env(EXTRACT_DEF)
set out $::env(EXTRACT_SPEF)
puts "extraction: [file tail $def]"

# Read the layout
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $def

# Give the cuts their resistance
foreach {name ohms} $::env(EXTRACT_CUT_OHMS) {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || $layer eq "" || [$layer getType] ne "CUT"} {
    error "extraction: $name is not a cut layer of the technology"
  }
  $layer setResistance $ohms
}

# Extract the routed nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
file delete $out.new
write_spef $out.new

# Refuse an extraction without nets
if {![file exists $out.new]} {
  error "extraction: nothing was extracted from [file tail $def]"
}
set file [open $out.new]
set nets [regexp -all -line {^\*D_NET } [read $file]]
close $file
if {$nets == 0} {
  error "extraction: [file tail $out] holds no routed net"
}
file rename -force $out.new $out
puts "extraction: $nets nets into $out"
