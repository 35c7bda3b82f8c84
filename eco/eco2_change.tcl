# ECO 2: the dropped-start flag in spare cells

# Read the table of pins and nets
set file [open eco/eco2_map.tsv]
set rows {}
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "cell\t*" $line]} {
    continue
  }
  lappend rows [split $line "\t"]
}
close $file
puts "metal: eco2 table of [llength $rows] pins"

# Make the new nets
foreach row $rows {
  set name [lindex $row 2]
  if {[string match eco2_* $name] && [$block findNet $name] eq "NULL"} {
    metal::new_net $name
  }
}

# Rewire every pin that is not on its net yet
# Only spare cells and the read data register's input are rewired.
set change [open $out/change.tsv w]
puts $change "role\tpin"
set rewired 0
foreach row $rows {
  lassign $row cell pin name signal
  if {[string match spare_* $cell]} {
    set inst [metal::spare $cell]
  } elseif {$cell eq {u_register_block.csr_rdata_q[3]$_SDFF_PP0_} && $pin eq "D"} {
    set inst [$block findInst $cell]
  } else {
    error "metal: eco2 may not rewire $cell/$pin"
  }
  set iterm [metal::pin $cell $pin]
  set net [metal::net $name]
  if {[$iterm getNet] ne $net} {
    metal::connect $iterm $net
    incr rewired
  }
  puts $change "$name\t$cell/$pin"
}
close $change
puts "metal: eco2 rewired $rewired pins"
