# Layout picture

# Read the layout
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Clear the view
# The supply straps and the M6 corridor blockages would cover the cells, so this session
# drops them before drawing. The layout files are not touched.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

# Draw the placement
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
