# Floorplan faults

# Move clk off the west edge
/^    - clk + NET clk /,/;/s/+ \(FIXED\|PLACED\) ( [0-9]* [0-9]* ) N ;/+ \1 ( 56592 12 ) N ;/

# Turn the north-east SRAM so that its pins face east
s/\(- u_accumulate\.g_bank\\\[0\\\]\.g_macro\\\[3\\\]\.u_sram\.u_macro fakeram_256x64 + [A-Z]* ( [0-9]* [0-9]* )\) N ;/\1 S ;/
