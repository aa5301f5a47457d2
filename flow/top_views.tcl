# Top abstract and timing views

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Find the asynchronous resets
# An input is taken as a reset where a pin that it reaches is checked by recovery against a
# clock, as at a synchronizer's clear or at a slice's own reset pin.
proc checked_by_recovery {pin} {
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    set found 0
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "recovery"} {
            set found 1
            break
        }
    }
    $edges finish
    return $found
}

# Write the timing view
if {$::env(VIEW) ne "lef"} {
    read_spef $::env(SPEF)
    set async_reset_ports {}
    foreach port [get_ports * -filter "direction == input"] {
        foreach pin [get_fanout -from $port -endpoints_only] {
            if {![get_property $pin is_port] && [checked_by_recovery $pin]} {
                lappend async_reset_ports [get_full_name $port]
                break
            }
        }
    }
    if {![llength $async_reset_ports]} {
        error "top_views: no input of $::env(DESIGN) reaches a recovery check"
    }
    puts "top_views: asynchronous resets $async_reset_ports"
    set view_file $::env(DESIGN)_$::env(VIEW).lib
    write_timing_model -library_name $::env(DESIGN)_$::env(VIEW) -cell_name $::env(DESIGN) $view_file

    # Turn the reset checks into recovery and removal
    # The model writes every check at an input as setup and hold, and the chip's timer leaves a
    # setup check behind an unclocked port unconstrained, so the resets take the clears' own
    # check types, as in the slice's views.
    set stream [open $view_file]
    set text [read $stream]
    close $stream
    foreach port $async_reset_ports {
        set start [string first "    pin(\"$port\") \{" $text]
        if {$start < 0} {
            error "top_views: no pin $port in $view_file"
        }
        set end [string first "\n    \}\n" $text $start]
        if {$end < 0} {
            error "top_views: pin $port has no end in $view_file"
        }
        set group [string range $text $start [expr {$end - 1}]]
        if {![regexp {timing_type : setup_(rising|falling)} $group]} {
            error "top_views: $port has no check against its clock in $view_file"
        }
        set group [string map {setup_rising recovery_rising setup_falling recovery_falling \
            hold_rising removal_rising hold_falling removal_falling} $group]
        set text [string replace $text $start [expr {$end - 1}] $group]
        puts "top_views: $port checked as recovery and removal"
    }
    set stream [open $view_file w]
    puts -nonewline $stream $text
    close $stream
    puts "top_views: wrote $view_file"
    exit
}

# Add the upper straps to the supply pins
# The grid makes its M9 straps the supply pins. The M8 straps under them become pins of the same
# nets too, so that the chip can join the top's grid on either layer.
set pin_layers $::env(SUPPLY_LAYERS)
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
        error "top_views: $net_name has [llength $bterms] block terminals, not one"
    }
    set bterm [lindex $bterms 0]
    set present {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend present [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia] || [$layer getName] ni $pin_layers} continue
            set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$shape in $present} continue
            odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }

    # Check the pin layers
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict incr shapes [[$box getTechLayer] getName]
        }
    }
    foreach layer $pin_layers {
        if {![dict exists $shapes $layer]} {
            error "top_views: $net_name has no pin shape on $layer"
        }
    }
    puts "top_views: $net_name pin shapes by layer: $shapes"
}

# Write the physical view
write_abstract_lef $::env(DESIGN).lef
puts "top_views: wrote $::env(DESIGN).lef"
