# Glauconite-ACM slice partition
include = "signoff/acm_slice.limits.toml"
design = "designs/acm_slice.json"

[files]
synth = "build/acm_slice/1_synth.v"
def = "build/acm_slice/6_final.def"
gds = "build/acm_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acm_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/acm_slice.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# The slice is tested where it stands, so its bench also builds the top's directory SRAMs
[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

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
