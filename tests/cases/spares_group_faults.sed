# Spare group faults

# Delete group spare_g00: its tie net, its cells and any pin of them left on a net
/^    - spare_g00_low /,/;$/d
/^    - spare_g00_/d
s/ ( spare_g00_[^ ]* [^ ]* )//g
