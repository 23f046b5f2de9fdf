# Mollymawk-2SB back end, compact outline: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned size of about 29,000 placed instances
cells = 58000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 10

# Corners
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_fmt"]
modes = ["func"]
period_ns = 25
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 100
uncertainty_ns = [0.05, 2.0]

# Scan shift: one 25 MHz tester clock on all three pins
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_fmt"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = ["clk_ring"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 2.0]

# Channelizer, north
[[timing.port]]
name = ["chan_*"]
modes = ["func", "shift"]
input_ns = [0.8, 4.5]
against = "pin"

# Pass-through, west in and east out
[[timing.port]]
name = ["pt_in_*"]
modes = ["func", "shift"]
input_ns = [1.0, 12.0]
against = "pin"

[[timing.port]]
name = ["pt_out_*"]
modes = ["func", "shift"]
output_ns = [-1.0, 12.0]
against = "pin"

# Dump stream to the formatter, east
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "shift"]
input_ns = [1.0, 11.0]
output_ns = [-1.0, 11.0]
against = "pin"

# Controller ring, south
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [5.0, 45.0]
output_ns = [5.0, 45.0]
against = "pin"

# The ring in shift takes the south tester budget, 5% and 45% of the period as in func
[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [2.0, 18.0]
output_ns = [2.0, 18.0]
against = "pin"

# Scan, south
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [2.0, 18.0]
output_ns = [2.0, 18.0]
against = "pin"

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: a two-sideband spectrum every 1,024 core cycles
[[goal]]
figure = "bench_cycles_per_spectrum"
max = 1024

# Compact outline: the die at most 3.0 mm2 (20% below the frozen outline), 1.8:1 kept
[[goal]]
figure = "die_area_um2"
max = 3000000
