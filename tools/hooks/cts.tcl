# Tree builder options of laypnr

# Bound the skew
# laypnr's tree builder spends skew on setup unless a limit is given, and the port registers
# must stay near the mean clock arrival that the port budgets count from.
lappend clock_tree_options -max_skew $clock_skew

# Build pin latencies as skew
# The flow asks each block's clock pin to come later by a set_clock_latency on the pin. laypnr's
# builder turns that into real delay and then takes the latency off the pin.
if {[llength $block_clocks]} {
    lappend clock_tree_options -latency_as_skew
}
