# Glauconite-ACM slice partition: limits from the specification
kind = "block"
kit = "asap7"

# planned 26,000 cells; synthesis settings alone move the count by half
cells = 52000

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

# 3% at 1.25 times the peak workload is 2.4% at the workload; the slice's share
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 3 mW at the 900 MHz peak workload; the same accesses at 1 GHz
[power]
macro_mw.fakeram_256x64 = 3.333

# Outline frozen with the RTL: 113.184 x 169.02 um, 54% of the frozen netlist's cells and SRAMs
[[goal]]
figure = "die_area_um2"
min = 19129.0
max = 19131.0
