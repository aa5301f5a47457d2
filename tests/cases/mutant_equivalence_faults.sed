# Mutant equivalence faults

# Keep acc_ready high while MBIST runs
s/acc_ready_q <= ready_next \&\& !bist_busy;/acc_ready_q <= ready_next;/
