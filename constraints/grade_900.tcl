# Speed grade 900 MHz: the core clock and every bound that follows it
#
# Every SDC of both levels reads this file, as VIX_GRADE names it, and make
# reads the core period from it for the bench. Times are in ps.

# Core clock, 900 MHz
set grade_clk_period 1111

# Bounds of one core period
# The crossings between clk and reg_clk, and rst_n from the unit's pin to
# the tiles' reset synchronizers.
set grade_core_bound $grade_clk_period

# Tile port budgets against the tile's mean clock arrival
# Each is the unit's budget plus the top's buffer and wire delay between
# the unit's pin and the tile's pin, measured at SS on the routed top of
# release 1.0, plus the derate on the deeper clock that the tile's
# registers have inside the unit (5% early and late on 152 ps), rounded up
# to 5 ps. doc/plan.rst gives the measurement. The flat paths across the
# tiles' pins are the check of this split.
set grade_tile_load_input 630
set grade_tile_load_valid_input $grade_tile_load_input
set grade_tile_load_data_input $grade_tile_load_input
set grade_tile_load_output 580
set grade_tile_store_input 585
set grade_tile_store_output 570

# Segment bus and lane status, between the tile and the top's registers
# The top's segment registers reach the tiles' pins 220 ps after the mean
# clock arrival (235 ps with the derate), and the tile gets 300. The lane
# status goes to the top's count collector, the top's longest path, so the
# tile must deliver it within 240 ps of the clock.
set grade_tile_seg_input 300
set grade_tile_lane_output 840

# Scan ports in the functional mode, where the layout flow leaves scan_en
# free: scan_en reaches every register through its own tree; scan_in and
# scan_out leave each tile 250 ps of the period for its side of the hop
# from one tile to the next.
set grade_tile_scan_en_input 600
set grade_tile_scan_input 830
set grade_tile_scan_output 830

# rst_n inside the tile
# The unit bounds rst_n from its pin to one core period in func and one
# shift period in shift. The top's buffers and wires take 398 ps to the
# farthest tile's pin, so the tile keeps 710 ps in func and 9,600 ps in
# shift.
set grade_tile_reset_bound 710
set grade_tile_shift_reset_bound 9600
