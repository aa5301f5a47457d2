# Macro placement on the track grid

# Convert database units to microns
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find a macro row on the grid
# Returns the first row boundary from y, stepping by step, at which the macro's first pin
# lies on a track of the pin layer.
proc macro_row_y {master orientation y step pin_layer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ys [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridY]
    set offset [expr {double([lindex $ys 0]) / $dbu}]
    set pitch [expr {double([lindex $ys 1] - [lindex $ys 0]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set box [lindex [[lindex [[lindex [$master getMTerms] 0] getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set tries 0} {$tries < 16} {incr tries} {
        set pin_at [expr {$orientation in {MX R180} ? $y + $height - $pin_y : $y + $pin_y}]
        set steps [expr {($pin_at - $offset) / $pitch}]
        if {abs($steps - round($steps)) < 1e-6} {
            return $y
        }
        set y [expr {$y + $step}]
    }
    error "macros: no row boundary near $y puts the pins of [$master getName] on $pin_layer tracks"
}

# Place one macro and hold it
proc place_fixed_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}
