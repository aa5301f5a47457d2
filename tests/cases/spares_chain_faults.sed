# Spare chain faults
# The script edits a level's DEF and its chain report alike, as each command matches one of them.

# Move the SI pin of spare_g03_dff2 from its tie net onto the scan_in[1] net
s/ ( spare_g03_dff2 SI )//
/^    - scan_in\[1\] ( PIN scan_in\[1\] )/s/( PIN scan_in\[1\] )/& ( spare_g03_dff2 SI )/

# List spare_g03_dff2 on chain 2 in place of the chain's first flop
/^chain 2 /{n;s/^  [^ ]* /  spare_g03_dff2 /;}
