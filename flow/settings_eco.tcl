# Metal-only change settings

# Routing of the changed nets
# Every changed net, clock leaves included, is routed on M2 to M5. Four of the nets that the
# change joins ran on M5 or M6 in the base, and on M2 to M4 alone the fail flags of the two
# top engines, driven by scan flops across the lookup, reached 464 ps of slew at SS. The
# change takes clock leaves and buffered copies of a signal whose wires stay within these
# layers, so that the masks above M5 are touched only where a joined net loses its old wires.
# The router's threads are pinned, so that the change repeats exactly.
set eco_signal_layers M2-M5
set eco_clock_layers M2-M5
set eco_route_threads 8
