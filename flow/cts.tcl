# Clock tree

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set_routing_layers -signal $routing_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# Estimate clock wires on the trunk layer
# The platform's clock wire figure is about 2.7 times the resistance of the M5 that the trunks
# take, which would make the tree deeper than it needs to be.
set_wire_rc -clock -layer $clock_wire_layer

# Read a macro's own clock insertion from its Liberty
# A hardened block's view states the latency from its clock pin to its latest and earliest
# registers as max_clock_tree_path and min_clock_tree_path. The value at the sharpest input
# slew is taken, and 0 where the view has none, as for the SRAMs.
proc clock_insertion {master pin_name corner {bound max}} {
    foreach library $::env(LIBS_$corner) {
        if {[file extension $library] eq ".gz"} continue
        set stream [open $library]
        set text [read $stream]
        close $stream
        if {![regexp -indices "cell *\\(\"?$master\"?\\)" $text cell]} continue
        if {![regexp -indices -start [lindex $cell 1] "pin *\\(\"?$pin_name\"?\\)" $text found]} {
            error "cts: $master has no pin $pin_name in $library"
        }
        set start [lindex $found 0]
        set end [string first "\n    \}\n" $text $start]
        set pin_text [string range $text $start $end]
        set pattern [format {%s_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.e]+)} $bound]
        if {![regexp $pattern $pin_text -> value]} {
            return 0.0
        }
        return $value
    }
    error "cts: no Liberty of $master at $corner"
}

# Take the SRAM clock pins off their nets
# The tree builder would give the SRAMs a tree of their own, clocked apart from the flops
# that feed them, which costs hold buffers on every macro input. A slice stays on the tree:
# its view states its own insertion delay, and the builder makes the registers' tree that much
# deeper than the slice's branch, so that the slice's flops are clocked with the top's.
set macro_clocks {}
set block_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach pin_name $macro_clock_pins {
        set pin [$inst findITerm $pin_name]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set insertion [clock_insertion [$master getName] $pin_name $corner]
        if {$insertion > 0} {
            set earliest [clock_insertion [$master getName] $pin_name $corner min]
            lappend block_clocks [list $inst $pin_name [[$pin getNet] getName] $insertion $earliest]
            continue
        }
        lappend macro_clocks [list $inst $pin_name [[$pin getNet] getName]]
        $pin disconnect
    }
}
puts "cts: [llength $macro_clocks] SRAM clock pins taken off the clock nets, [llength $block_clocks] block clock pins left on"

# Clock each block at the middle of its registers
# A block's view gives the latency of its latest register as its insertion delay, and the
# builder balances that against the mean of the top's registers, so the block's registers would
# be clocked early by half their spread. Each block pin is asked to come that much later, as
# skew that the builder builds and then takes off the pin.
foreach entry $block_clocks {
    lassign $entry inst pin_name net_name insertion earliest
    set delay [expr {($insertion - $earliest) / 2}]
    set_clock_latency $delay [get_pins [$inst getName]/$pin_name]
    puts [format "cts: %s/%s asked %.1f ps later, half of its registers' spread from %.1f to %.1f ps" \
        [$inst getName] $pin_name $delay $earliest $insertion]
}

# Build the trees
# CTS_HOOK names a script of the layout tool that adds options of its own to the tree builder.
set clock_tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr $clock_ndr]
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
    source $::env(CTS_HOOK)
}
clock_tree_synthesis {*}$clock_tree_options

# Find the tree buffers of each clock net
# The walk stops at clock gates, so only buffers that run whenever the clock runs are found.
set tree_buffers [dict create]
foreach net_name [lsort -unique [lmap entry $macro_clocks {lindex $entry 2}]] {
    set front [list [$block findNet $net_name]]
    set found {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
                set out [[$inst findITerm Y] getNet]
                if {$out eq "NULL"} continue
                lappend found $inst
                lappend next $out
            }
        }
        set front $next
    }
    if {![llength $found]} {
        error "cts: no tree buffer on $net_name"
    }
    dict set tree_buffers $net_name $found
}

# Read the mean of a pin's early and late clock arrival
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Clock a macro pin from a copy of a tree buffer
# The copy stands just outside the macro beside the pin and is fed from the same net as the
# buffer. Returns the copy and its net.
proc hang_on_copy {pin buffer name} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$buffer getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $net
    $pin connect $net
    set box [$pin getBBox]
    set macro [[$pin getInst] getBBox]
    set gap [$block getDbUnitsPerMicron]
    if {[$box xMin] + [$box xMax] > [$macro xMin] + [$macro xMax]} {
        set x [expr {[$macro xMax] + $gap}]
    } else {
        set x [expr {[$macro xMin] - [[$copy getMaster] getWidth] - $gap}]
    }
    $copy setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
    $copy setPlacementStatus PLACED
    return [list $copy $net]
}

# Hang each SRAM on the register tree
# The SRAM clock pins lie 40 um and more from the nearest leaf. Each macro gets a copy of a
# tree buffer placed at its pin. Of the buffers nearest the pin, the one whose copy brings the
# macro closest to the mean register latency at the main corner is kept. The means are taken
# before any macro is hung.
set clock_tree_built 1
estimate_parasitics -placement
set means [dict create]
foreach net_name [dict keys $tree_buffers] {
    dict set means $net_name [mean_clock_arrival $net_name $corner]
}
set index 0
foreach entry $macro_clocks {
    lassign $entry inst pin_name net_name
    set pin [$inst findITerm $pin_name]
    set sta_pin [get_pins [$inst getName]/$pin_name]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set target [dict get $means $net_name]

    # Rank the buffers by distance
    set ranked {}
    foreach buffer [dict get $tree_buffers $net_name] {
        set place [$buffer getLocation]
        lappend ranked [list [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}] $buffer]
    }

    # Try the nearest ones
    set best ""
    foreach candidate [lrange [lsort -integer -index 0 $ranked] 0 [expr {$macro_clock_candidates - 1}]] {
        set buffer [lindex $candidate 1]
        lassign [hang_on_copy $pin $buffer sram_clock_$index] copy net
        estimate_parasitics -placement
        set latency [clock_arrival $sta_pin $corner]
        if {$best eq "" || abs($latency - $target) < abs([lindex $best 1] - $target)} {
            set best [list $buffer $latency]
        }
        $pin disconnect
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $net
    }

    # Keep the best
    lassign $best buffer latency
    hang_on_copy $pin $buffer sram_clock_$index
    puts [format "cts: %s on a copy of %s, latency %.1f ps against a mean of %.1f ps" \
        [$inst getName] [$buffer getName] $latency $target]
    incr index
}

# Report the slices' clocks
# A block's registers see its pin's latency plus its own insertion delay.
estimate_parasitics -placement
foreach entry $block_clocks {
    lassign $entry inst pin_name net_name insertion earliest
    set latency [clock_arrival [get_pins [$inst getName]/$pin_name] $corner]
    set mean [expr {[dict exists $means $net_name] ? [dict get $means $net_name] : [mean_clock_arrival $net_name $corner]}]
    set middle [expr {($insertion + $earliest) / 2}]
    puts [format "cts: %s/%s latency %.1f ps + %.1f ps inside (middle of %.1f to %.1f) = %.1f ps against a mean of %.1f ps" \
        [$inst getName] $pin_name $latency $middle $earliest $insertion [expr {$latency + $middle}] $mean]
}
detailed_placement

# Time the ports against the built tree
# The port delays count from the mean clock arrival at the registers, which exists only now.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_cts_tree

# Repair setup, then hold, at every corner
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Report the stage
estimate_parasitics -placement
report_stage 5_cts
report_cts -out_file 5_cts_tree.rpt
write_db 5_cts.odb
puts "cts: wrote 5_cts.odb"
