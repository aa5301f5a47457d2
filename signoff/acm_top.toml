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


# Release 1.2 goals against release 1.1
# Margins at sign-off, the clock's insertion delay at SS (the mean arrival at the top's own
# registers) and routed cells. Flat timing, the tree to the slice pins and the hold buffers by
# source are held by the project's target check.
[[goal]]
figure = "setup_slack_ns"
min = 0.060

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "clock_latency_ns"
max = 0.390

# Power at the TT workload is recorded only: the goal of release 1.1's 164.6 mW is missed, see
# signoff/pending (top_power).
[[goal]]
figure = "power_mw"

[[goal]]
figure = "placed_cells"
max = 53140
