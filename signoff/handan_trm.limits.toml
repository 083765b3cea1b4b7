# Handan-TRM sign-off limits, from the specification.
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.4               # 3 % at 1.25 times peak draw

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry the grid from the bumps

[power]
macro_mw.fakeram7_2048x39 = 0.1 # with the Liberty's 2.42 mW at 850 MHz, 2.5 mW a macro

# clocks: core 850 MHz, ring 250 MHz, TCK 50 MHz; scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist", "tap"]
period_ns = 1.176

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "bist", "tap"]
period_ns = 4.0

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist", "tap"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# ports
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["verdict_*"]
modes = ["func", "capture", "bist", "tap"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en", "scan_*"]
modes = ["func", "shift", "capture", "bist", "tap"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# throughput: 8 bytes a cycle a lane; six lanes since the first synthesis set the lane count
[[goal]]
figure = "bench_bytes_per_cycle"
min = 47.0

[[goal]]
figure = "bench_verdict_latency"
max = 12

# outline, fixed at RTL freeze: standard cells and macros fill 54% of the core
# (47,582 um2 at freeze, so a core of about 88,100 um2), in a rectangle about
# 1.5 times as wide as it is tall
[[goal]]
figure = "die_area_um2"
min = 88500
max = 90000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.45
max = 1.55
