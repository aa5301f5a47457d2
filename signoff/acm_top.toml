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

