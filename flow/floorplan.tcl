# Floorplan

source $::env(FLOW_DIR)/load.tcl

# Shape the level
source $::env(FLOW_DIR)/floorplan_$::env(DESIGN).tcl

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $sram_halo 0] -halo_width_y [lindex $sram_halo 1]

# Swap flops for scan flops
if {$::env(SCAN_SWAP) ne ""} {
    source $::env(SCAN_SWAP)
} else {
    puts "floorplan: no scan swap script yet, flops stay as synthesized"
}

# Report the floorplan
report_design_area
write_db 2_floorplan.odb
puts "floorplan: wrote 2_floorplan.odb"
