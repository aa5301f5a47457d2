# Top power grid

# Give M8 and M9 their resistance
foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}

# Keep the corridors free
# The top's own M6 straps would fill the slices' open corridors, which carry the buses to the
# far slices. Blockages hold them off while the grid is built and are removed after it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $slice_master} continue
    set closed {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend closed [list [$box yMin] [$box yMax]]
        }
    }
    set low 0
    lassign [$inst getLocation] x y
    foreach span [lsort -integer -index 0 $closed] {
        if {[lindex $span 0] > $low} {
            lappend held [create_obstruction -layer M6 -region [list \
                [expr {double($x) / $dbu}] [expr {double($y + $low) / $dbu}] \
                [expr {double($x + [$master getWidth]) / $dbu}] [expr {double($y + [lindex $span 0]) / $dbu}]]]
        }
        set low [expr {max($low, [lindex $span 1])}]
    }
}
puts "pdn: [llength $held] corridor spans held free of the top's M6 straps"

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
    -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
    -spacing [expr {$m6_pitch / 2 - $m6_width}] -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
    -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
    -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias from M6 to M7 and from M8 to M9 take a wider cut pitch, as the default arrays break
# the via spacing rules of these layers.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM grids
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $job_master $directory_master] -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch \
    -spacing [expr {$sram_m5_pitch / 2 - $sram_m5_width}] -offset [expr {$sram_m5_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Slice grids
# The M7 straps land on the slices' M6 straps, which are the slices' supply pins. The halo
# takes the top's own M6 straps off the ground next to each slice, since one that runs along a
# slice edge can fall closer to the slice's M6 obstruction than the spacing rule allows.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo $slice_grid_halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Build the grid
pdngen
foreach obstruction $held {
    odb::dbObstruction_destroy $obstruction
}
source $::env(FLOW_DIR)/bumps.tcl
