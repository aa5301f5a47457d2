# Spare share faults

# Delete every odd-numbered spare group, which halves the spare count
/^    - spare_g[0-9]*[13579]_low /,/;$/d
/^    - spare_g[0-9]*[13579]_/d
s/ ( spare_g[0-9]*[13579]_[^ ]* [^ ]* )//g
