# Slice abstract

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}]
set die_height [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]

# Write the timing view
if {$::env(VIEW) ne "lef"} {
    set view_file $::env(DESIGN)_$::env(VIEW).lib
    write_timing_model -library_name acm_slice_$::env(VIEW) -cell_name $::env(DESIGN) $view_file

    # Turn the reset checks into recovery and removal
    # The model writes every check at an input as setup and hold. A raw reset reaches only the
    # synchronizers' asynchronous clears, and the top's timer leaves a setup check behind an
    # unclocked port unconstrained, so these pins take the clears' own check types.
    set stream [open $view_file]
    set text [read $stream]
    close $stream
    foreach port $async_reset_ports {
        set start [string first "    pin(\"$port\") \{" $text]
        if {$start < 0} {
            error "abstract: no pin $port in $view_file"
        }
        set end [string first "\n    \}\n" $text $start]
        if {$end < 0} {
            error "abstract: pin $port has no end in $view_file"
        }
        set block [string range $text $start [expr {$end - 1}]]
        if {![regexp {timing_type : setup_(rising|falling)} $block]} {
            error "abstract: $port has no check against its clock in $view_file"
        }
        set block [string map {setup_rising recovery_rising setup_falling recovery_falling \
            hold_rising removal_rising hold_falling removal_falling} $block]
        set text [string replace $text $start [expr {$end - 1}] $block]
        puts "abstract: $port checked as recovery and removal"
    }
    set stream [open $view_file w]
    puts -nonewline $stream $text
    close $stream
    puts "abstract: wrote $view_file"
    exit
}

# Find the corridors
set corridors {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $corridor_layer} {
        lappend corridors [list [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}] \
            [expr {[$box yMax] / double([$block getDbUnitsPerMicron])}]]
        odb::dbObstruction_destroy $obstruction
    }
}
set corridors [lsort -real -index 0 $corridors]
if {![llength $corridors]} {
    error "abstract: no $corridor_layer corridor in the placed slice"
}

# Close the slice's own layers
# The slice is routed later, so the abstract blocks every layer up to its top routing layer,
# all but a strip at the west edge where the top reaches the pins, and on the corridor layer
# all but the corridors.
set top_layer [lindex [split $routing_layers -] 1]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    set name [$layer getName]
    set left [expr {$name eq $pin_layer ? $pin_reach : 0}]
    if {$name eq $corridor_layer} {
        set low 0
        foreach corridor $corridors {
            create_obstruction -region [list 0 $low $die_width [lindex $corridor 0]] -layer $name
            set low [lindex $corridor 1]
        }
        create_obstruction -region [list 0 $low $die_width $die_height] -layer $name
    } else {
        create_obstruction -region [list $left 0 $die_width $die_height] -layer $name
    }
}

# Write the physical view
write_abstract_lef $::env(DESIGN).lef
foreach corridor $corridors {
    puts [format "abstract: %s open from %.3f to %.3f um" $corridor_layer {*}$corridor]
}
puts "abstract: wrote $::env(DESIGN).lef"
