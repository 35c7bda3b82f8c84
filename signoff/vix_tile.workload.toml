# vix_tile workload power limits

# These limits serve power measurement of a chosen workload only. The
# configuration that includes them is written by make workload-power from
# signoff/vix_tile.toml, which alone is signed off.

kind = "block"
kit = "asap7"

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# signal and supply layers
[routing]
top_layer = "M6"
top_supply_layer = "M6"
