# Glauconite-ACM top level after the metal-only change of release 1.1
include = ["signoff/acm_top.limits.toml", "signoff/acm_top.bumps.toml", "signoff/acm_top.common.toml"]
design = "$build/eco/acm_top_eco.json"

# Build folder, which -D build=FOLDER moves
[vars]
build = "build"

# The patched RTL synthesized, and the base's routed top changed on its spare cells
[files]
synth = "$build/acm_top_eco/1_synth.v"
def = "$build/acm_top_eco/6_final.def"
gds = "$build/acm_top_eco/6_final.gds"

# Only metal may change: the cells of the routed base stay as they are. The change routes on
# M2 to M5 and takes out the old wires of the nets that it joins, the highest of which reach M6,
# so every layer from V6 up must stay as built.
[frozen]
start = "$build/acm_top/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The engines' fail flags, registered on spare flops in the clk domain, into the TAP's
# two-flop synchronizer on spare flops
[[crossing]]
scheme = "synchroniser"
from = ["eco_job_flag_n", "eco_directory_flag_n"]
reason = "per-engine MBIST fail flags of the metal-only change into their two-flop synchronizers in the TAP"
