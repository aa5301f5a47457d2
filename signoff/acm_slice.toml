# Glauconite-ACM slice partition
include = "signoff/acm_slice.limits.toml"
design = "designs/acm_slice.json"

# Build folder, which -D build=FOLDER moves
[vars]
build = "build"

[files]
synth = "$build/acm_slice/1_synth.v"
def = "$build/acm_slice/6_final.def"
gds = "$build/acm_slice/6_final.gds"

# Release 2.0 goals
# Setup at SS of +20 ps and hold at FF of +5 ps at sign-off, the clock's insertion delay at SS
# (the mean arrival at the registers) and the skew between registers as in release 1.2, and
# power at the TT workload.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "clock_latency_ns"
max = 0.185

[[goal]]
figure = "clock_skew_ns"
max = 0.030

[[goal]]
figure = "power_mw"
max = 37.96

[[mode]]
name = "func"
sdc = ["constraints/acm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acm_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/acm_slice.sdc"]

# The SRAMs are timed from copies of their Liberty without power groups, which make sram-views
# writes, so that the specification's power per macro is counted once
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
lib = { typical = "$build/views/fakeram_256x64.lib" }

# The slice is tested where it stands, so its bench also builds the top's directory SRAMs
[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]
lib = { typical = "$build/views/fakeram_32x46.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Slice pins: the top's spine register, buffers and wire take 40% of the period
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to ring_clk flops"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func", "mbist"]
reason = "core reset port into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage"]
modes = ["func", "mbist"]
reason = "ring reset port into its two-flop reset synchronizer"

[[crossing]]
scheme = "static"
from = ["u_station.*"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "the last ring-clock flop of a scan chain drives scan_out, which carries data only in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_station.access_req", "u_station.clear_low_seen", "u_station.core_ack", "u_station.core_busy", "u_station.core_restarted", "u_station.restart_clear"]
reason = "ring station request, acknowledge and restart levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_station.access_addr", "u_station.access_write", "u_station.access_wdata", "u_station.core_rdata"]
reason = "ring access address, data and answer, held stable while the synchronized request or acknowledge that qualifies them is up"
