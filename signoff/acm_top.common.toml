# Glauconite-ACM top level: modes, macros, ports and crossings of every top configuration

[[mode]]
name = "func"
sdc = ["constraints/acm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acm_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/acm_top.sdc"]

# The SRAMs are timed from copies of their Liberty without power groups, which make sram-views
# writes, so that the specification's power per macro is counted once
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
lib = { typical = "$build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]
lib = { typical = "$build/views/fakeram_32x46.lib" }

[[macro]]
name = "acm_slice"
lef = "$build/acm_slice/acm_slice.lef"
gds = "$build/acm_slice/6_final.gds"
report = "$build/signoff/acm_slice/report.json"
lib = { slow = "$build/acm_slice/acm_slice_SS.lib", typical = "$build/acm_slice/acm_slice_TT.lib", fast = "$build/acm_slice/acm_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Switch handshakes: registered at the switch like the data they qualify
[[timing.port]]
name = ["egr_ready*", "crd_valid", "crd_port*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["ing_ready*", "crd_ready"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.50]

# Shift mode keeps the functional budgets
[[timing.port]]
name = ["ing_*", "egr_ready*", "crd_valid", "crd_port*"]
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["port_down*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["egr_*", "ing_ready*", "crd_ready"]
modes = ["shift"]
output_ns = [0.0, 0.50]

# Test ports: 40% of the shift period for the tester's wiring; 10% in the other modes, where
# the tester holds them still
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "mbist"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
reason = "core reset port into the top's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage"]
modes = ["func", "mbist"]
reason = "ring reset port into the top's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap.u_reset_sync.stage"]
modes = ["func", "mbist"]
reason = "TAP reset port into the TAP's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice*.rst_n", "u_slice*.ring_rst_n"]
modes = ["func", "mbist"]
reason = "raw resets passed to the slices' reset pins, each into the slice's own two-flop reset synchronizer, which the slice's own crossings check verifies"

[[crossing]]
scheme = "static"
from = ["u_station.*", "u_slice*.scan_out"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "ring-clock flops that end scan chains, in the top and inside the slices, drive scan_out, which carries data only in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_control.done_delay[1]", "u_mbist_control.engine_flags", "u_mbist_control.fail_flags", "u_station.access_req", "u_station.clear_low_seen", "u_station.core_ack", "u_station.core_busy", "u_station.core_restarted", "u_station.restart_clear", "u_tap.mbist_start_tck"]
reason = "MBIST start from the TAP and MBIST status (done, fail and the per-engine fail flags) back to it, and the ring station's request, acknowledge and restart levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_station.access_addr", "u_station.access_write", "u_station.access_wdata", "u_station.core_rdata"]
reason = "ring access address, data and answer, held stable while the synchronized request or acknowledge that qualifies them is up"
