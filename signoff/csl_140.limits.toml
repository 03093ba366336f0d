# Moonbow-CSL curler segment linker, 140 MHz speed grade, one flat level.
# The same block, ports, modes and limits as the 127.2 MHz grade (signoff/csl.limits.toml),
# with the core clock at 140 MHz and the die within the die plan's cap.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the estimated 114,000 placed instances.
cells = 228000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock 140 MHz (7.142 ns), fabric clock 50 MHz, both 25 MHz in scan shift.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# Segment receiver, west edge.
[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 3.5]

# Track serializer, east edge.
[[timing.port]]
name = "trk_ready"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "trk_*"
modes = ["func"]
output_ns = [0.0, 3.1]

# AHB-Lite bridge, south edge, fabric clock.
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Sustained workload: tracks delivered against the reference model's, in percent.
[[goal]]
figure = "bench_throughput_pct"
min = 100

# The die plan's cap on the outline.
[[goal]]
figure = "die_area_um2"
max = 7000000
