# Unit constraints, scan shift mode

# Speed grade
# The grade's file gives the core period, the bounds that follow it and the
# tile's port budgets. VIX_GRADE names it, and make sets it.
if {![info exists ::env(VIX_GRADE)]} {
  error "VIX_GRADE names no speed grade"
}
source constraints/grade_$::env(VIX_GRADE).tcl

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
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
# Shift holds scan_en and test_mode high for the whole mode, so every flop
# takes its scan input and the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Scan data
# Chain 34 runs through the register clock's flops and is timed on reg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_outside -max 3000 [get_ports {scan_in[34]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$register_outside -max 3000 [get_ports {scan_out[34]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[34]}]

# Reset pins
# With test_mode high the pins reach the registers directly, and the tester
# holds them released while shifting. Keep each bounded to one shift period
# as an asynchronous input, so that its paths stay timed. Hold has no
# meaning on an asynchronous input.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Functional ports
# They keep their functional budgets on the shift clocks, since the flops
# still check their data inputs while they shift.
set_input_delay {*}$core_outside -max 500 [get_ports {load_a_valid[*] load_a_data[*] load_b_valid[*] load_b_data[*] store_ready[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {load_a_valid[*] load_a_data[*] load_b_valid[*] load_b_data[*] store_ready[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {load_a_ready[*] load_b_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {load_a_ready[*] load_b_ready[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {store_valid[*] store_data[*] store_mask[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {store_valid[*] store_data[*] store_mask[*]}]
set_input_delay {*}$core_outside -max 500 [get_ports {probe_req_ready probe_rsp_valid probe_rsp_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {probe_req_ready probe_rsp_valid probe_rsp_data[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {probe_req_valid probe_req_list probe_req_index[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {probe_req_valid probe_req_list probe_req_index[*]}]
set_input_delay {*}$register_outside -max 2500 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register_outside -min 0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$register_outside -max 2500 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register_outside -min 0 [get_ports {csr_ack csr_rdata[*]}]

# Crossings between clk and reg_clk
# The two clocks stay asynchronous in this mode. Every path between them
# ends on a synchronizer's first stage or on a read register qualified by a
# synchronized flag, so bound each to one shift period. Hold across
# asynchronous clocks has no meaning.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
