# Picture of the changed region

# Read the layout
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the changed nets and the spares that the change took
set stream [open $::env(NETS)]
set changed [dict create]
foreach name [split [string trim [read $stream]] "\n"] { dict set changed $name 1 }
close $stream
set stream [open $::env(SPARES)]
set spares {}
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\S+ (\S+) \S+ \S+$} $line -> name] && [$block findInst $name] ne "NULL"} {
        lappend spares [$block findInst $name]
    }
}
close $stream
if {![llength $spares]} { error "eco_picture: no spare of $::env(SPARES) in the layout" }

# Keep the wires of the changed nets only
# Supply straps, obstructions, fill, taps and every other net's wires are dropped in this
# session, so that the picture shows the cells and the change's routing.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    } elseif {![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} { odb::dbInst_destroy $inst }
}

# Frame the spares that the change took
set x0 ""
foreach inst $spares {
    set box [$inst getBBox]
    if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {5.0 * $dbu}]

# Show the change's layers over the cells' outlines
set options {}
foreach layer {M1 V6 M7 V7 M8 V8 M9} {
    lappend options [list "Layers/$layer" false]
}
set area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
    [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]
save_image -area $area -resolution 0.05 {*}[concat {*}[lmap option $options { list -display_option $option }]] $::env(IMAGE)
puts "picture: wrote $::env(IMAGE) of [format {%.1f %.1f %.1f %.1f} {*}$area] um, [llength $spares] spares"
