# Power grid

source $::env(FLOW_DIR)/load.tcl

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
source $::env(FLOW_DIR)/pdn_$::env(DESIGN).tcl

# Check the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db 3_pdn.odb
puts "pdn: wrote 3_pdn.odb"
