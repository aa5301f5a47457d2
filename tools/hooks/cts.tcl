# Tree builder options of laypnr

# Bound the skew
# laypnr's tree builder spends skew on setup unless a limit is given, and the port registers
# must stay near the mean clock arrival that the port budgets count from.
lappend clock_tree_options -max_skew $clock_skew
