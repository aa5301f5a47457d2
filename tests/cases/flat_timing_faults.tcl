# Flat timing faults

# Load the net into u_slice2's acc_valid with 2 pF
set_load 2000 [get_nets -of_objects [get_pins u_slice2/acc_valid]]
