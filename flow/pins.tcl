# Pin placement by groups

# Expand group items into port names
# An item is a port pattern, whose bits are taken in ascending order, or a bit range
# such as ing_data[0:127].
proc group_ports {group items} {
    set names {}
    foreach item $items {
        if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $item -> base low high]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                set name "$base\[$bit\]"
                if {![llength [get_ports -quiet $name]]} {
                    error "pins: group $group: no port $name"
                }
                lappend names $name
            }
        } else {
            set found [lsort -dictionary [lmap port [get_ports -quiet $item] { get_name $port }]]
            if {![llength $found]} {
                error "pins: group $group: no port matches $item"
            }
            lappend names {*}$found
        }
    }
    return $names
}

# Place pin groups along one edge
# Groups are laid in order, north to south on a west or east edge and west to east on a
# north or south edge, over the spans given in microns along that edge. Each pin takes a
# track, the stride is the same for all, and gap empty slots part the groups.
proc place_pin_groups {edge layer groups spans gap} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set vertical_edge [expr {$edge in {west east}}]
    set coordinates [expr {$vertical_edge ? [$grid getGridY] : [$grid getGridX]}]
    set die [$block getDieArea]

    # Order the ports
    set ordered {}
    set breaks {}
    foreach {group items} $groups {
        if {[llength $ordered]} {
            lappend breaks [llength $ordered]
        }
        lappend ordered {*}[group_ports $group $items]
    }

    # Collect the free tracks
    set tracks {}
    foreach span $spans {
        lassign $span low high
        foreach coordinate $coordinates {
            set micron [expr {double($coordinate) / $dbu}]
            if {$micron >= $low && $micron <= $high} {
                lappend tracks $micron
            }
        }
    }
    set tracks [lsort -real -unique $tracks]
    if {$vertical_edge} {
        set tracks [lreverse $tracks]
    }
    set slots [expr {[llength $ordered] + $gap * [llength $breaks]}]
    set stride [expr {[llength $tracks] / $slots}]
    if {$stride < 2} {
        error "pins: $edge edge: [llength $ordered] pins and their gaps need $slots slots at every second track, [llength $tracks] tracks free"
    }

    # Place the pins
    set first [expr {([llength $tracks] - $stride * $slots) / 2}]
    set used {}
    set slot 0
    set index 0
    foreach name $ordered {
        if {$index in $breaks} {
            incr slot $gap
        }
        set along [lindex $tracks [expr {$first + $slot * $stride}]]
        switch $edge {
            west { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
            east { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
            north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
            south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend used $along
        incr slot
        incr index
    }
    puts [format "pins: %d on the %s edge on %s, every %d tracks, %.3f to %.3f um" [llength $ordered] $edge $layer \
        $stride [lindex $used 0] [lindex $used end]]
    return $ordered
}

# Check that every port has one pin
proc check_pin_groups {placed} {
    if {[llength [lsort -unique $placed]] != [llength $placed]} {
        error "pins: a port is in two pin groups"
    }
    set missing {}
    foreach port [get_ports *] {
        if {[get_name $port] ni $placed} {
            lappend missing [get_name $port]
        }
    }
    if {[llength $missing]} {
        error "pins: ports in no pin group: $missing"
    }
}
