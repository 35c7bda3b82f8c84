# vix_unit sign-off limits, 1 GHz grade, narrow outline

kind = "block"
kit = "asap7"

# ceiling, twice the planned 18,000 cells of the top's own logic
cells = 36000

# core clock, functional, 1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# register port clock, functional
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# load ports
[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# store ports
[[timing.port]]
name = "store_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# probe port
[[timing.port]]
name = "probe_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# register port on reg_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# scan data in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 5.0

# every other port and clock
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# signal and supply layers
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# top share of the static drop at virus power
[limits]
ir_drop_pct = 1.6

# power-virus window
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# throughput, eight merged positions a cycle per unit of merge width
[[goal]]
figure = "positions_per_cycle_per_width"
value = "bench_positions_per_cycle / bench_merge_width"
min = 8.0

# merge width fixed at the planned 8
[[goal]]
figure = "bench_merge_width"
min = 8
max = 8

# load beat to store beat
[[goal]]
figure = "bench_match_latency_cycles"
max = 8

# the slot of the processor's second floorplan, tiles in two rows of four
[[goal]]
figure = "die_width_um"
max = 260.0

# the same silicon area as the 344.682 x 132.840 um die
[[goal]]
figure = "die_area_um2"
max = 45788.0

# virus power of the unit, the tiles at their own runs' power
[[goal]]
figure = "power_mw"
max = 44.9
