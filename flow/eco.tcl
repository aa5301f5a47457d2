# Metal-only change on spare cells

# A change script names the gates of the change by their role, and each role takes the free
# spare of its kind nearest to the cells that it connects. Nets of the change are named
# eco_ROLE (a flop's output eco_ROLE_n, since a scan-type flop has only QN); other nets are
# the base's. Every net whose pins change loses its wires, so that the routing session routes
# exactly those.

# Read the routed base
proc eco_read_base {} {
    global block dbu spare_prefix spare_group eco_free eco_masters eco_changed eco_roles eco_places
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(BASE_DEF)
    source $::env(SETTINGS)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set eco_changed [dict create]
    set eco_roles {}
    set eco_places [dict create]
    set ::eco_clocks {}
    set ::eco_copies {}
    uplevel #0 [list source $::env(ECO_SETTINGS)]
    set ::eco_top_level [[[ord::get_db_tech] findLayer [lindex [split $::eco_signal_layers -] end]] getRoutingLevel]

    # Collect the free spares by kind
    set eco_free [dict create]
    set eco_masters [dict create]
    foreach {kind master count} $spare_group {
        dict set eco_masters $kind $master
        dict set eco_free $kind {}
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp "^${spare_prefix}_g\[0-9\]+_(.*\[^0-9\])\[0-9\]+\$" [$inst getName] -> kind]} continue
        if {![dict exists $eco_free $kind]} { error "eco: spare [$inst getName] of no kind in spare_group" }
        if {[[$inst getMaster] getName] ne [dict get $eco_masters $kind]} {
            error "eco: spare [$inst getName] is a [[$inst getMaster] getName], not a [dict get $eco_masters $kind]"
        }
        dict lappend eco_free $kind $inst
        incr count
    }
    puts "eco: $count spare cells in $::env(BASE_DEF)"
}

# Find a base net by name
proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name in the base" }
    return $net
}

# Find the net on an instance's pin
proc eco_pin_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name in the base" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on $inst_name/$pin" }
    return [$iterm getNet]
}

# Find the instance that drives a net
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    error "eco: net [$net getName] has no driving cell"
}

# Find the highest routing layer of a net's wires
# Returns the layer's routing level, 0 for a net without wires.
proc eco_top_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    set top 0
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} { set via [odb::dbShape_getVia $shape] }
            set layer [$via getTopLayer]
        } else {
            set layer [odb::dbShape_getTechLayer $shape]
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}

# Find a copy of a net that stays low
# A net whose wires climb above the change's layers would lose those wires when it is routed
# again. Where a buffer tree carries the same signal, the copy nearest the place whose wires
# stay within the change's layers is taken instead.
proc eco_low_copy {net place} {
    if {[eco_top_level $net] <= $::eco_top_level} { return $net }

    # Walk up to the root of the buffer tree
    set root $net
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
        set root [[$driver findITerm A] getNet]
    }

    # Collect the tree and take the nearest low copy
    set pending [list $root]
    set best $net
    set best_distance ""
    lassign $place x y
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [eco_top_level $current] <= $::eco_top_level} {
                lassign [eco_centre $inst] driver_x driver_y
                set distance [expr {hypot($driver_x - $x, $driver_y - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $current
                    set best_distance $distance
                }
            }
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    if {$best ne $net} {
        lappend ::eco_copies [list [$net getName] [$best getName]]
    }
    return $best
}

# Mark a net as changed
proc eco_touch {net} {
    dict set ::eco_changed [$net getName] 1
}

# Get an instance's centre in database units
proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Resolve a pin's net: a base net object, or the role of an earlier gate or flop
proc eco_resolve {value} {
    if {[string match _*_p_odb__dbNet $value]} { return $value }
    set net [$::block findNet "eco_$value"]
    if {$net eq "NULL"} { error "eco: no net eco_$value yet" }
    return $net
}

# Take the free spare of a kind nearest a place
proc eco_take {kind place role} {
    global eco_free
    if {![dict exists $eco_free $kind]} { error "eco: no spare kind $kind" }
    set best ""
    set best_distance 0
    lassign $place x y
    foreach inst [dict get $eco_free $kind] {
        lassign [eco_centre $inst] spare_x spare_y
        set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no free $kind spare left for $role" }
    dict set eco_free $kind [lsearch -all -inline -not -exact [dict get $eco_free $kind] $best]
    lappend ::eco_roles [list $role [$best getName] [[$best getMaster] getName] \
        [format %.1f [expr {$best_distance / double($::dbu)}]]]
    dict set ::eco_places $role [eco_centre $best]
    return $best
}

# Find the place that a gate's inputs point to
# The mean of the cells that drive its inputs, leaving out nets of more than 20 loads, such
# as the resets, whose drivers say nothing of where the gate belongs.
proc eco_anchor {nets} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net $nets {
        if {[llength [$net getITerms]] > 21} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [eco_centre [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {!$count} { error "eco: no placed driver among [lmap net $nets { $net getName }]" }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Move a pin of a cell onto another net
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
}

# Make a gate of the change on a spare
# Arguments: role, spare kind, pins and their nets (a base net or the role of an earlier gate),
# and optionally a base instance to place it near in place of its inputs' drivers.
proc eco_gate {role kind pins {near ""}} {
    set pins [uplevel 1 [list subst $pins]]
    set inputs {}
    foreach {pin value} $pins {
        lappend inputs $pin [eco_resolve $value]
    }
    if {$near ne ""} {
        set anchor [$::block findInst $near]
        if {$anchor eq "NULL"} { error "eco: no instance $near in the base" }
        set place [eco_centre $anchor]
    } else {
        set place [eco_anchor [dict values $inputs]]
    }
    set inst [eco_take $kind $place $role]
    set output [odb::dbNet_create $::block "eco_$role"]
    foreach {pin net} $inputs {
        eco_connect $inst $pin [eco_low_copy $net [eco_centre $inst]]
    }
    eco_connect $inst Y $output
    $inst setDoNotTouch 0
    return $inst
}

# Make a flop of the change on a spare
# The flop takes its clock from the leaf net of the named clock whose buffer lies nearest,
# among the leaves whose wires stay within the change's layers.
# SE and SI stay on the tie net, so the flop is off the chains and captures in every mode.
proc eco_flop {role clock data} {
    set data_net [eco_resolve $data]
    set inst [eco_take dff [dict get $::eco_places $data] $role]
    lassign [eco_centre $inst] x y
    set leaf ""
    set leaf_distance 0
    foreach net [$::block getNets] {
        if {![string match "clknet_leaf_*_$clock" [$net getName]]} continue
        if {[eco_top_level $net] > $::eco_top_level} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [eco_centre [$iterm getInst]] leaf_x leaf_y
            set distance [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
            if {$leaf eq "" || $distance < $leaf_distance} {
                set leaf $net
                set leaf_distance $distance
            }
        }
    }
    if {$leaf eq ""} { error "eco: no leaf net of clock $clock" }
    set output [odb::dbNet_create $::block "eco_${role}_n"]
    eco_connect $inst D $data_net
    eco_connect $inst CLK $leaf
    eco_connect $inst QN $output
    lappend ::eco_clocks [list $role [$inst getName] [$leaf getName] [format %.1f [expr {$leaf_distance / double($::dbu)}]]]
    return $inst
}

# Move one input of the cell that drives a flop's D pin onto a net of the change
proc eco_rewire {flop pin input value} {
    set driver [$::block findInst [eco_driver [eco_pin_net $flop $pin]]]
    eco_connect $driver $input [eco_resolve $value]
}

# OR terms of the change into a flop's next state
# Each term takes an OR2 spare near the flop: the first ORs the old D net with the term, the
# next ORs the result with the following term.
proc eco_merge {flop args} {
    set inst [$::block findInst $flop]
    set current [eco_pin_net $flop D]
    set place [eco_centre $inst]
    set index 0
    foreach term $args {
        set role "[regsub -all {[^A-Za-z0-9]+} [lindex [split $flop $] 0] _]merge$index"
        set gate [eco_take or $place $role]
        set output [odb::dbNet_create $::block "eco_$role"]
        eco_connect $gate A $current
        eco_connect $gate B [eco_resolve $term]
        eco_connect $gate Y $output
        $gate setDoNotTouch 0
        set current $output
        incr index
    }
    eco_connect $inst D $current
}

# Write the changed layout without the wires of the changed nets
proc eco_write {} {
    set names [lsort [dict keys $::eco_changed]]
    foreach name $names {
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    write_def 7_eco_netlist.def
    set stream [open 7_eco_nets.txt w]
    puts $stream [join $names "\n"]
    close $stream
    set stream [open 7_eco_spares.txt w]
    puts $stream "# role spare master distance_um"
    foreach role $::eco_roles { puts $stream [join $role " "] }
    puts $stream "# flop spare leaf leaf_buffer_distance_um"
    foreach clock $::eco_clocks { puts $stream [join $clock " "] }
    puts $stream "# net low_copy"
    foreach copy $::eco_copies { puts $stream [join $copy " "] }
    close $stream
    puts "eco: [llength $::eco_roles] spares used, [llength $names] nets to route, wrote 7_eco_netlist.def"
}
