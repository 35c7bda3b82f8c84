# Speed grade 1 GHz: the core clock and every bound that follows it
#
# Every SDC of both levels reads this file, as VIX_GRADE names it, and make
# reads the core period from it for the bench. Times are in ps.

# Core clock, 1 GHz
set grade_clk_period 1000

# Bounds of one core period
# The crossings between clk and reg_clk, and rst_n from the unit's pin to
# the tiles' reset synchronizers.
set grade_core_bound $grade_clk_period

# Tile port budgets against the tile's mean clock arrival
# Each is the unit's budget plus the top's buffer and wire delay between
# the unit's pin and the tile's pin, measured at SS on release 3.0's routed
# top, plus the derate on the top's tree ahead of the tiles (5% early and
# late on 197 ps), rounded up to 5 ps (scripts/tile_pin_arrivals.tcl;
# doc/plan.rst gives the measurement). The load valid and data inputs take
# budgets of their own, since the top's hold buffers sit on data inputs
# alone. make check-tile-pin-arrivals holds a routed top to these, and the
# flat paths across the tiles' pins are the check of the split. The first
# top laid out at 1.0 ns took 60.7 ps on load_*_ready, 5.2 ps more than
# release 3.0's, which needs 580.2 ps, and the tile has over 150 ps to spare
# on those outputs, so they get 585 (grade-signoff-1000-2); with 590 the
# synthesis took its effort 2 build, 22.6 um2 larger, and the tile overfilled.
set grade_tile_load_valid_input 585
set grade_tile_load_data_input 680
set grade_tile_load_output 585
set grade_tile_store_input 595
set grade_tile_store_output 585

# Segment bus and lane status, between the tile and the top's registers
# The top's segment registers reach the tiles' pins 220 ps after the mean
# clock arrival (235 ps with the derate), and the tile gets 300. The lane
# status goes to the lanes' port registers in the top, which at 1.0 ns had
# 729 ps to spare on release 3.0's routed top behind the tile's 160 ps, so
# the tile gets 400 ps of the period and the top keeps 600.
set grade_tile_seg_input 300
set grade_tile_lane_output 600

# Scan ports in the functional mode, where the layout flow leaves scan_en
# free: scan_en reaches every register through its own tree; scan_in and
# scan_out leave each tile 280 ps of the period for its side of the hop
# from one tile to the next, as at 900 MHz, and the hop keeps 440 ps. With
# 250 ps a side the plain 1.0 ns tile kept only 8.6 ps on scan_out.
set grade_tile_scan_en_input 600
set grade_tile_scan_input 720
set grade_tile_scan_output 720

# rst_n inside the tile
# The unit bounds rst_n from its pin to one core period in func and one
# shift period in shift. The top's buffers and wires take 398 ps to the
# farthest tile's pin, so the tile keeps 600 ps in func and 9,600 ps in
# shift.
set grade_tile_reset_bound 600
set grade_tile_shift_reset_bound 9600
