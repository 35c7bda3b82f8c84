# ECO 1 edit: the job cycle counter

source $::env(FLOW_DIR)/common/scan.tcl
source eco/session.tcl
set out $::env(ECO_BUILD)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
eco::read_corners

# Take the fill out
remove_fillers

# Note the start cells with their places
set start_file [open $out/start_cells.tsv w]
set start_names {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $start_file [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] "\t"]
  lappend start_names [$inst getName]
}
close $start_file

# Find a net by reference
# A reference is {new NAME}, {inst NAME PIN} for the net on a start cell's
# pin, or {port NAME} for the net behind a port's input buffer.
set changed_nets {}
proc net_of {reference} {
  global block changed_nets
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    inst {
      set inst [start_cell [lindex [split [string map {\\ ""} $name] "\$"] 0]]
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin has no net"
      }
      lappend changed_nets $net
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set behind [[[$iterm getInst] findITerm Y] getNet]
          lappend changed_nets $behind
          return $behind
        }
      }
      error "eco: no input buffer on port $name"
    }
  }
  error "eco: bad reference $reference"
}

# Make a cell and wire its pins
proc add_cell {name master_name connections} {
  global block db
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [net_of $reference]
  }
  return $inst
}

# Find a start cell by its name without escapes or synthesis's suffix
set by_plain {}
foreach inst [$block getInsts] {
  set plain [lindex [split [string map {\\ ""} [$inst getName]] "\$"] 0]
  dict lappend by_plain $plain $inst
}
proc start_cell {plain} {
  global by_plain
  if {![dict exists $by_plain $plain] || [llength [dict get $by_plain $plain]] != 1} {
    error "eco: no single start cell named $plain"
  }
  return [lindex [dict get $by_plain $plain] 0]
}

# Add the counter's registers and gates from the patched netlist
# Registers go in as their scan twins, as the scan swap did for the rest,
# with the bit index escaped as the database keeps every other register's
# name, so that the DEF and the netlist name them alike.
source $::env(ECO_CELLS)
set new_cells {}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master connections
  set twin [scan::twin_name $master]
  if {$twin eq ""} {
    error "eco: $master of $name has no scan twin"
  }
  set inst [add_cell [string map {[ \\[ ] \\]} $name] $twin $connections]
  lappend new_cells $inst
  lappend new_registers $inst
}
foreach entry $eco_gates {
  lassign $entry name master connections
  lappend new_cells [add_cell $name $master $connections]
}
puts "eco: [llength $new_registers] registers and [llength $eco_gates] gates from the patched netlist"

# Find the count in true polarity
# The scan flops give QN, and the cone inverts it where it needs the count.
set count_bits {}
foreach inst $new_registers {
  regexp {cycles_q\\?\[([0-9]+)\\?\]} [$inst getName] -> bit
  set qn_net [[$inst findITerm QN] getNet]
  set true_net ""
  foreach iterm [$qn_net getITerms] {
    set load [$iterm getInst]
    if {[string match "INVx*" [[$load getMaster] getName]] && [lsearch -exact $new_cells $load] >= 0} {
      set true_net [[$load findITerm Y] getNet]
      break
    }
  }
  if {$true_net eq ""} {
    set inverter [add_cell "eco1_count_$bit" INVx1_ASAP7_75t_R [list A [list new [$qn_net getName]] Y [list new "eco1_count_${bit}_net"]]]
    lappend new_cells $inverter
    set true_net [[$inverter findITerm Y] getNet]
  }
  dict set count_bits $bit [$true_net getName]
}
if {[dict size $count_bits] != 32} {
  error "eco: [dict size $count_bits] count bits found"
}

# Decode a read of word 6 while DONE is seen
# The term repeats the register block's own qualification of a read: the
# register reset released, a request not yet acknowledged and no write,
# with address bits 7 to 2 at 000110, the core seen alive, no forced status
# after a start, and the synchronized DONE. Flops give QN, so the
# acknowledge, the held start, the core's liveness and DONE come inverted.
set ack_qn [list inst [[start_cell u_register_block.csr_ack_q] getName] QN]
set hold_qn [list inst [[start_cell u_register_block.start_hold_q] getName] QN]
set alive_qn [list inst [[start_cell u_register_block.u_core_alive_sync.stage_q\[1\]] getName] QN]
set done_qn [list inst [[start_cell u_register_block.u_status_sync.stage_q\[1\]\[2\]] getName] QN]
set register_reset [list inst u_register_reset_sync.u_bypass Y]
lappend new_cells [add_cell eco1_read_seen NOR2x1_ASAP7_75t_R [list A $alive_qn B $done_qn Y {new eco1_read_seen_net}]]
lappend new_cells [add_cell eco1_read_high NOR3x1_ASAP7_75t_R [list A {port csr_addr[7]} B {port csr_addr[6]} C {port csr_addr[5]} Y {new eco1_read_high_net}]]
lappend new_cells [add_cell eco1_read_low NOR2x1_ASAP7_75t_R [list A {port csr_write} B {port csr_addr[2]} Y {new eco1_read_low_net}]]
lappend new_cells [add_cell eco1_read_request AND4x1_ASAP7_75t_R [list A $register_reset B {port csr_req} C $ack_qn D $hold_qn Y {new eco1_read_request_net}]]
lappend new_cells [add_cell eco1_read_word AND5x1_ASAP7_75t_R [list A {new eco1_read_seen_net} B {new eco1_read_high_net} C {new eco1_read_low_net} D {port csr_addr[4]} E {port csr_addr[3]} Y {new eco1_read_word_net}]]
lappend new_cells [add_cell eco1_read_select AND2x2_ASAP7_75t_R [list A {new eco1_read_request_net} B {new eco1_read_word_net} Y {new eco1_read_select_net}]]

# OR the count into each read data input
# The old multiplexer stays, since word 6 already reads 0 through it. Each
# OR gate is placed beside its register, where the multiplexer ends.
set beside {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [start_cell "u_register_block.csr_rdata_q\[$bit\]"]
  set d_pin [$flop findITerm D]
  set old_net [$d_pin getNet]
  $d_pin disconnect
  lappend changed_nets $old_net
  set name "eco1_read_data_$bit"
  set gate [add_cell $name AO21x1_ASAP7_75t_R [list A1 {new eco1_read_select_net} A2 [list new [dict get $count_bits $bit]] \
    B [list new [$old_net getName]] Y [list new ${name}_net]]]
  $d_pin connect [$block findNet ${name}_net]
  lappend new_cells $gate
  dict set beside $gate $flop
}
puts "eco: the count is ORed into 32 read data inputs"

# Give the new registers their own clock leaf
# The leaf hangs from the net that feeds the job controller's own leaf
# buffer, with a buffer of the same master, so its latency matches.
set neighbour [start_cell u_job_control.state_q\[0\]]
set leaf_net [[$neighbour findITerm CLK] getNet]
set leaf_driver ""
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf_driver [$iterm getInst]
  }
}
if {$leaf_driver eq ""} {
  error "eco: no driver on the clock net [$leaf_net getName]"
}
set parent_net [[$leaf_driver findITerm A] getNet]
set leaf_buffer [add_cell eco1_clock_leaf [[$leaf_driver getMaster] getName] [list A [list new [$parent_net getName]] Y {new eco1_clock_leaf_net}]]
lappend new_cells $leaf_buffer
[$block findNet eco1_clock_leaf_net] setSigType CLOCK
foreach inst $new_registers {
  [$inst findITerm CLK] connect [$block findNet eco1_clock_leaf_net]
}
puts "eco: clock leaf from [$parent_net getName], beside [$leaf_driver getName] ([[$leaf_driver getMaster] getName])"

# Stitch the new registers into the job controller's clk chain
# They follow the neighbour register, in bit order, and the register that
# followed it now follows the last new one. The hold buffers of the old hop
# stay in front of that register, whose clock comes through a clock gate
# later than the new leaf's.
set enable_net [[$neighbour findITerm SE] getNet]
set neighbour_net [[$neighbour findITerm QN] getNet]
set next_si {}
set hop_head {}
set nets [list [list $neighbour_net ""]]
while {[llength $nets] > 0} {
  set nets [lassign $nets entry]
  lassign $entry net head
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set this_head [expr {$head eq "" ? $iterm : $head}]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next_si $iterm
      lappend hop_head $this_head
    } elseif {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
      lappend nets [list [[$load findITerm Y] getNet] $this_head]
    }
  }
}
if {[llength $next_si] != 1} {
  error "eco: [$neighbour getName] feeds [llength $next_si] scan inputs"
}
set follower [[$next_si getInst] getName]
set hop_head [lindex $hop_head 0]
set ordered [lsort -command {apply {{a b} {
  regexp {cycles_q\\?\[([0-9]+)\\?\]} [$a getName] -> bit_a
  regexp {cycles_q\\?\[([0-9]+)\\?\]} [$b getName] -> bit_b
  expr {$bit_a - $bit_b}
}}} $new_registers]
set previous $neighbour_net
foreach inst $ordered {
  [$inst findITerm SE] connect $enable_net
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
$hop_head disconnect
$hop_head connect $previous
lappend changed_nets $enable_net $neighbour_net
puts "eco: the hop into the follower keeps its [expr {[$hop_head getInst] eq [$next_si getInst] ? 0 : 1}] buffer chain"

# Write the chain list with the new registers after the neighbour
set chains [open $::env(ECO_START_CHAINS)]
set lines [split [string trim [read $chains]] "\n"]
close $chains
set chain_out [open $out/scan_chains.tsv w]
puts $chain_out [lindex $lines 0]
set neighbour_plain [scan::plain_name $neighbour]
set inserted 0
set shift 0
foreach line [lrange $lines 1 end] {
  lassign [split $line "\t"] chain position name
  if {$inserted && $chain == $inserted_chain} {
    set position [expr {$position + $shift}]
  }
  puts $chain_out [join [list $chain $position $name] "\t"]
  if {$name eq $neighbour_plain} {
    set inserted 1
    set inserted_chain $chain
    foreach inst $ordered {
      incr position
      puts $chain_out [join [list $chain $position [scan::plain_name $inst]] "\t"]
    }
    set shift [llength $ordered]
  }
}
close $chain_out
if {!$inserted} {
  error "eco: $neighbour_plain is not in $::env(ECO_START_CHAINS)"
}
puts "eco: [llength $ordered] registers in chain $inserted_chain after $neighbour_plain, before $follower"

# Place the new cells
# Each starts at the mean place of the cells it is wired to, starting from
# the neighbour register, but for the OR gates, which start at their
# registers. Legalization moves only the new cells, since every start cell
# is locked.
set held [eco::lock $block $start_names]
puts "eco: [llength $start_names] start cells locked"
lassign [$neighbour getLocation] anchor_x anchor_y
foreach inst $new_cells {
  $inst setLocation $anchor_x $anchor_y
  $inst setPlacementStatus PLACED
}
dict for {gate flop} $beside {
  $gate setLocation {*}[$flop getLocation]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $beside $inst]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} {
          continue
        }
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
$leaf_buffer setLocation {*}[[lindex $ordered 16] getLocation]
detailed_placement
check_placement -verbose
eco::unlock $held
eco::check_start_places $block $out/start_cells.tsv

# Note the nets that the edit changed
# Start nets that gained or lost a pin get new routes along with the new nets.
set net_file [open $out/changed_nets.txt w]
set names {}
foreach net $changed_nets {
  lappend names [$net getName]
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
}
set names [lsort -unique $names]
puts $net_file [join $names "\n"]
close $net_file
set new_file [open $out/new_cells.txt w]
puts $new_file [join [lmap inst $new_cells {$inst getName}] "\n"]
close $new_file
puts "eco: [llength $new_cells] cells added, [llength $names] nets to route"

# Connect the supplies and write the checkpoint
global_connect
write_db $out/1_edit.odb
write_def $out/1_edit.def
