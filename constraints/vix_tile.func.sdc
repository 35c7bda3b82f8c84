# Tile constraints, functional mode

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

# Keep clock edges sharp
# Sign-off holds register clock pins to 60 ps at the typical corner. This
# limit holds at every corner, so the tree is built to it at SS.
set_max_transition 60 -clock_path [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold test_mode low in every case. It joins rst_n to the port gating in a
# path that no pair of port budgets could meet, and it is static in test.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low for sign-off. The layout flow sets SDC_SCAN_FREE to leave
# it free, so that its hold repair also covers the shift paths.
if {![info exists ::env(SDC_SCAN_FREE)] || !$::env(SDC_SCAN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# Timing views for the parent are written with SDC_PORT_DRIVERS at 0, because
# the parent times its own drivers into the tile's pins.
if {![info exists ::env(SDC_PORT_DRIVERS)] || $::env(SDC_PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Load ports
set_input_delay {*}$outside -max $grade_tile_load_valid_input [get_ports {load_a_valid load_b_valid}]
set_input_delay {*}$outside -max $grade_tile_load_data_input [get_ports {load_a_data[*] load_b_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {load_a_valid load_a_data[*] load_b_valid load_b_data[*]}]
set_output_delay {*}$outside -max $grade_tile_load_output [get_ports {load_a_ready load_b_ready}]
set_output_delay {*}$outside -min 0 [get_ports {load_a_ready load_b_ready}]

# Store port
set_input_delay {*}$outside -max $grade_tile_store_input [get_ports store_ready]
set_input_delay {*}$outside -min 0 [get_ports store_ready]
set_output_delay {*}$outside -max $grade_tile_store_output [get_ports {store_valid store_data[*] store_mask[*]}]
set_output_delay {*}$outside -min 0 [get_ports {store_valid store_data[*] store_mask[*]}]

# Segment bus
set_input_delay {*}$outside -max $grade_tile_seg_input [get_ports {seg_valid seg_field[*] seg_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {seg_valid seg_field[*] seg_data[*]}]

# Lane status
set_output_delay {*}$outside -max $grade_tile_lane_output [get_ports {lane_done lane_count[*]}]
set_output_delay {*}$outside -min 0 [get_ports {lane_done lane_count[*]}]

# Scan ports
# They carry no function in this mode, and the layout flow leaves scan_en
# free so that these budgets bound the shift paths. scan_en keeps the
# spine's budget, because its tree reaches every register. scan_in and
# scan_out leave the parent most of a period for the hop from one tile's
# scan_out to the next tile's scan_in. The grade's file gives each.
set_input_delay {*}$outside -max $grade_tile_scan_en_input [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $grade_tile_scan_input [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $grade_tile_scan_output [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset pin
# rst_n is asynchronous at the pin and is resolved by the reset synchronizer.
# The unit bounds it to one core period from its own pin, and the tile
# keeps that less the top's wire to the farthest tile (the grade's file).
# Hold is not checked on an asynchronous input.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay $grade_tile_reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
