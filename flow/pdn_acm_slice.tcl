# Slice power grid

# Core grid
# The M6 straps are the slice's supply pins. pdngen keeps them out of the corridor blockages.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
    -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
    -spacing [expr {$m6_pitch / 2 - $m6_width}] -offset [expr {$m6_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grids
# M5 straps over each SRAM reach its M4 supply pins, and the core's M6 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch \
    -spacing [expr {$sram_m5_pitch / 2 - $sram_m5_width}] -offset [expr {$sram_m5_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Build the grid
pdngen
