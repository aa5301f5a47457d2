# Glauconite-ACM top level
include = ["signoff/acm_top.limits.toml", "signoff/acm_top.bumps.toml", "signoff/acm_top.common.toml"]
design = "design.json"

# Build folder, which -D build=FOLDER moves
[vars]
build = "build"

[files]
synth = "$build/acm_top/1_synth.v"
def = "$build/acm_top/6_final.def"
gds = "$build/acm_top/6_final.gds"


# Release 2.0 goals
# Setup at SS of +20 ps and hold at FF of +5 ps at sign-off, the clock's insertion delay at SS
# (the mean arrival at the top's own registers) as in release 1.2, and power at the TT workload.
# Flat timing, the flow's hold against sign-off's, the tree to the slice pins and the hold
# buffers by source are held by the project's target check.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "clock_latency_ns"
max = 0.390

[[goal]]
figure = "power_mw"
max = 192.5
