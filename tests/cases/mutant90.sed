# Mutant 90 of the slice's mutant check

# Read the sums of a context that the packet opens
s/snapshot_read <= member \&\& row_sums_valid \&\& !opens;/snapshot_read <= member \&\& row_sums_valid;/
