# Metal-only change settings

# Routing of the changed nets
# Every changed net, clock leaves included, is routed on M2 to M4, so that the masks above are
# touched only where a net that the change joins loses its old wires. The change takes clock
# leaves and buffered copies of a signal whose wires stay within these layers. The router's
# threads are pinned, so that the change repeats exactly.
set eco_signal_layers M2-M4
set eco_clock_layers M2-M4
set eco_route_threads 8
