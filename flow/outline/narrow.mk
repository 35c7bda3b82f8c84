# Narrow outline of release 5.0

# Part
# The processor's second floorplan gives the unit a slot at most 260 um
# wide. Budgets, sign-off configurations and tables of this part carry its
# name.
PART := narrow_$(GRADE)
PART_SUFFIX := _narrow

# Tile outline
# Four tiles, three 5 um channels and two 5 um side margins fit 260 um with
# a tile 58.32 um wide on the 1.08 um grid, and a core no smaller than the
# wide tile's 3,401.2 um2 then needs 63.18 um (doc/plan.rst).
TILE_DIE_WIDTH := 58.32
TILE_DIE_HEIGHT := 63.18

# Tile spares
# The narrow plans are written by scripts/spare_plan_narrow.py from the
# wide ones.
TILE_SPARE_PLAN := flow/tile/spare_plan_narrow.tsv
TILE_SPARE_DENSE := 20.52,22.14,46.44,57.24

# Tile synthesis
# Synthesis weighs the tile's power under the virus (flow/tile/settings.mk).
# The weight is the largest tried that keeps the scan netlist within the
# floorplan's sized utilization, 62 +/- 1% of the core at the 1.12 growth
# allowance: at 0.1, 0.18, 0.2 and 0.3 the netlist took 1755.0, 1756.9,
# 1761.1 and 1765.2 um2 against 1751.2 um2 without it, and 0.2 and 0.3 are
# over the 1759.1 um2 that the check allows.
TILE_SYNTH_POWER := 0.18

# Unit outline
# 164 rows, the most that keeps the die within 45,788 um2 (doc/plan.rst).
UNIT_SPINE_HEIGHT := 44.28

# Unit spares
UNIT_SPARE_PLAN := flow/unit/spare_plan_narrow.tsv
UNIT_SPARE_CONTROL := 0 69.39 124.2 107.73
UNIT_SPARE_SPINE := 0 66.42 258.282 110.70

# Unit repair
# Repair leaves the cells between the lane pins and the tile pins as
# placed and sized (flow/unit/plan.tcl). The top times those paths through
# the tile's view with slack to spare, and its first layout downsized the
# port buffers until the store outputs needed 607.3 ps of the tile's 600.
UNIT_HOLD_CROSSINGS := 1

# Load data crossing drivers
# Each load data crossing is one net from its port buffer to the tile pin,
# held from repair, and the port buffer is sized crossing by crossing to
# the smallest LVT buffer that keeps the tile pin within the global route
# slew table (TILE_INPUT_SLEWS_GRT) less 15 ps, the spread that estimate
# showed between layouts; at placement from the ladder's foot, on the global
# routes upwards only (flow/unit/drivers.tcl). Before, the repair put a
# BUFx12f beside the port buffer on about one crossing in eight.
UNIT_LOAD_DRIVERS := BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
UNIT_LOAD_DRIVER_MARGIN := 15

# Pin checks
# The narrow part's abstracts are new, so no release's abstract is theirs
# to compare with. The comparison's self-tests still run.
PINS_CHECKS := check-pins-selftest check-pins-stamp-selftest

# Hold margins
# Derived again on the narrow layouts (make hold-margins-tile and make
# hold-margins-unit). Each repair keeps the wide part's extras where they
# are larger, and a class whose narrow margin is above its repair's target
# gets the difference: the tile's scan outputs 13.3 ps against 6.8 + 2.7,
# and the top's probe outputs 12.7 ps against 12.5. The tile's margins are
# taken over release 5.0's layout and the head's first. On the latter the
# load data inputs lost 6.3 ps from global route to sign-off, so their
# margin is 11.3 ps, and their extra also carries the 1.6 ps by which that
# checkpoint read back under the repair's target (mend-hold-1).
TILE_HOLD_MARGIN_NAMES := release_5.0 head_1
TILE_PORT_HOLD_EXTRAS := in:*load_*=6.1 in:*seg_*=1.8 in:*scan_in*=4.1 out:*load_*=9.1 out:*store_*=4.2 \
  out:*lane_*=34.1 out:*scan_out*=6.5
HOLD_MARGIN_LAYOUTS := narrow_1=$(BUILD)/hold_classes/narrow_1/classes.tsv=$(BUILD)/hold_classes/narrow_1/signoff
HOLD_MARGIN_SKIPS :=
# The head's second top (flow/unit/hold_margins_narrow_mend.tsv, written by
# scripts/hold_margins.py from that layout's class table) lost 5.7 ps on the
# register port inputs from global route to the flat view, and kept 9.5 ps
# against their 10 ps floor: their margin there is 15.7 ps, so they carry
# 3.2 ps over the repair's 12.5 ps, and the probe outputs' 13.3 ps raise
# their extra to 0.8 ps. The registers to tiles needed 13.6 ps there, over
# the repair's own margin, but kept 58.1 ps flat against their 10 ps, so the
# repair's margin stays.
UNIT_PORT_HOLD_EXTRAS := in:*probe_*=8.5 in:*load_*=9 in:*store_ready*=10.2 in:*scan_in*=16 in:*csr_*=3.2 \
  out:*csr_*=2.4 out:*probe_*=0.8

# Clock input
# The wire from the clock pin down the middle channel to the root is 67 um
# long on the taller die, and the port's own driver gave the root a 73.7 ps
# edge, over the 60 ps clock slew limit. A trunk buffer under the pin drives
# it instead.
UNIT_CLOCK_INPUT_BUFFER := BUFx12_ASAP7_75t_L
