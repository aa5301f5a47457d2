# Glauconite-ACM top level: limits from the specification
kind = "block"
kit = "asap7"

# the top's own 16,000 cells; synthesis settings alone move the count by half
cells = 32000

# 1 GHz grade from release 2.0; release 1.2 is the 900 MHz part
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tck"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["ing_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["port_down*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["egr_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# 3% at 1.25 times the peak workload is 2.4% at the workload; the top's share
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW and 0.8 mW at the 900 MHz peak workload; the same accesses at 1 GHz
[power]
macro_mw.fakeram_256x64 = 3.333
macro_mw.fakeram_32x46 = 0.889

# sustained workload: elements accumulated per cycle by the four slices, against 4 x LANES
[[goal]]
figure = "lane_efficiency"
value = "bench_elements_per_cycle / (4 * bench_lanes)"
min = 0.9
