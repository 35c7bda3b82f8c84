# Unit constraints, functional mode

# Speed grade
# The grade's file gives the core period, the bounds that follow it and the
# tile's port budgets. VIX_GRADE names it, and make sets it.
if {![info exists ::env(VIX_GRADE)]} {
  error "VIX_GRADE names no speed grade"
}
source constraints/grade_$::env(VIX_GRADE).tcl

# Core clock
create_clock -name clk -period $grade_clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Keep clock edges sharp
# The tiles hold clk to 60 ps at every corner, and the top's trees of both
# clocks are held to the same, so they are built to it at SS. Sign-off
# checks register clock pins only at the typical corner.
set_max_transition 60 -clock_path [get_clocks clk]
set_max_transition 60 -clock_path [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold test_mode low in every case. It passes the reset pins straight to the
# registers and to the port gating, in paths that no pair of port budgets
# could meet, and it is static in test.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low for sign-off. The layout flow sets SDC_SCAN_FREE to leave
# it free, so that its hold repair also covers the shift paths.
if {![info exists ::env(SDC_SCAN_FREE)] || !$::env(SDC_SCAN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Load ports
set_input_delay {*}$core_outside -max 500 [get_ports {load_a_valid[*] load_a_data[*] load_b_valid[*] load_b_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {load_a_valid[*] load_a_data[*] load_b_valid[*] load_b_data[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {load_a_ready[*] load_b_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {load_a_ready[*] load_b_ready[*]}]

# Store ports
set_input_delay {*}$core_outside -max 500 [get_ports {store_ready[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {store_ready[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {store_valid[*] store_data[*] store_mask[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {store_valid[*] store_data[*] store_mask[*]}]

# Probe port
set_input_delay {*}$core_outside -max 500 [get_ports {probe_req_ready probe_rsp_valid probe_rsp_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {probe_req_ready probe_rsp_valid probe_rsp_data[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {probe_req_valid probe_req_list probe_req_index[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {probe_req_valid probe_req_list probe_req_index[*]}]

# Register port
set_input_delay {*}$register_outside -max 2500 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register_outside -min 0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$register_outside -max 2500 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register_outside -min 0 [get_ports {csr_ack csr_rdata[*]}]

# Scan ports
# They carry no function in this mode. Chains 0 to 33 get 250 ps outside,
# which leaves about 350 ps of the tiles' own budgets for the wire between
# the left edge and the far column. Chain 34 runs through the register
# clock's flops and gets the register port's 2.5 ns. This also bounds the
# shift paths while the layout flow leaves scan_en free.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 250 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 250 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_outside -max 2500 [get_ports {scan_in[34]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$register_outside -max 2500 [get_ports {scan_out[34]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[34]}]

# Scan enable left free
# Left free, scan_en reaches the flops and clock gates of both domains, with
# the scan inputs' 250 ps. It changes only between tests, so each domain
# times it on its own clock and never across.
if {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)} {
  set_input_delay {*}$core_outside -max 250 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  set_input_delay {*}$register_outside -max 250 -add_delay [get_ports scan_en]
  set_input_delay {*}$register_outside -min 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
  set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

# Reset pins
# Both resets are asynchronous at the pins and are resolved by the reset
# synchronizers of the top and, for rst_n, of every tile. Each is referred
# to its own clock only so that its paths are timed, and its setup check is
# replaced by a bound of one period, so that the synchronizers of a domain
# see a change within one cycle of each other. Hold has no meaning on an
# asynchronous input.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]
set_max_delay $grade_core_bound -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Crossings between clk and reg_clk
# Every such path ends on a synchronizer's first stage or on a register-side
# read register whose source the core holds stable behind a synchronized
# flag. Bound them to one core period, the faster clock, so that a change is
# seen within one cycle of either side. Hold across asynchronous clocks has
# no meaning.
set_max_delay $grade_core_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $grade_core_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
