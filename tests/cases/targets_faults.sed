# Target faults

# Move u_slice1 east, so that its channel to u_slice0 is over 12 um wide
s/^\( *- u_slice1 acm_slice + [A-Z]* ( \)[0-9]* \([0-9]* ) [A-Z]* ;\)$/\1176000 \2/

# Mirror u_slice2, so that its pins face east
s/^\( *- u_slice2 acm_slice + [A-Z]* ( [0-9]* [0-9]* )\) N ;$/\1 FN ;/
