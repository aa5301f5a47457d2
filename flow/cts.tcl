# Clock tree

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set_routing_layers -signal $routing_layers
set_dont_use $dont_use
set_max_transition $layout_max_slew [current_design]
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

# Read a block's own clock report
# The block's report gives the mean and latest latency of its flops for each clock. Its SRAMs
# are clocked early on purpose and are left out, though its view counts them in its earliest
# register.
proc block_flops {report clock_name} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    if {![regexp -line "^$clock_name flops \\d+ mean (\\S+) min \\S+ max (\\S+) ps\$" $text -> mean latest]} {
        error "cts: no flops of $clock_name in $report"
    }
    return [list $mean $latest]
}

# Clock each block at the mean of its flops
# A block's view gives the latency of its latest register as its insertion delay, and the
# builder balances that against the mean of the top's registers, so the block's flops would be
# clocked early by the distance from their mean to their latest. Each block pin is asked to
# come that much later, as skew that the builder builds and then takes off the pin. The top's
# register tree also comes out later once routed than the builder's estimate, by more than the
# trunks to the block pins do, and block_clock_allowance asks each clock's block pins that much
# later again.
foreach entry $block_clocks {
    lassign $entry inst pin_name net_name insertion earliest
    lassign [block_flops $::env(BLOCK_CLOCKS) $pin_name] mean latest
    set allowance [dict get $block_clock_allowance $pin_name]
    set delay [expr {$latest - $mean + $allowance}]
    set_clock_latency $delay [get_pins [$inst getName]/$pin_name]
    puts [format "cts: %s/%s asked %.1f ps later, from its flops' mean %.1f ps to their latest %.1f ps and %.1f ps for routing" \
        [$inst getName] $pin_name $delay $mean $latest $allowance]
}

# Swap the clock gates
# Synthesis gives every gate the smallest RVT master, which takes about 40 ps at SS to drive
# the root buffer of its branch. The gates take the tree's flavour and twice the drive.
if {[info exists clock_gate_master]} {
    set gate_master [[ord::get_db] findMaster $clock_gate_master]
    set gates 0
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            $inst swapMaster $gate_master
            incr gates
        }
    }
    puts "cts: $gates clock gates swapped to $clock_gate_master"
}

# Build the trees
# The tree's own cells are the only ones of their flavour, so they are freed for the builder
# alone. CTS_HOOK names a script of the layout tool that adds options of its own.
set clock_tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr $clock_ndr]
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
    source $::env(CTS_HOOK)
}
unset_dont_use [lsort -unique [concat $clock_root_buffer $clock_buffers]]
clock_tree_synthesis {*}$clock_tree_options
set_dont_use $dont_use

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
# macro closest to sram_clock_advance before the mean register latency at the main corner is
# kept. The SRAMs' 50 ps hold time on every input then costs fewer hold buffers, and their
# 218 ps clock-to-output gains the same time. The means are taken before any macro is hung.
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
    set target [expr {[dict get $means $net_name] - $sram_clock_advance}]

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
# A block's flops see its pin's latency plus their own mean latency inside.
estimate_parasitics -placement
foreach entry $block_clocks {
    lassign $entry inst pin_name net_name insertion earliest
    lassign [block_flops $::env(BLOCK_CLOCKS) $pin_name] inside latest
    set latency [clock_arrival [get_pins [$inst getName]/$pin_name] $corner]
    set mean [expr {[dict exists $means $net_name] ? [dict get $means $net_name] : [mean_clock_arrival $net_name $corner]}]
    puts [format "cts: %s/%s latency %.1f ps + %.1f ps inside = %.1f ps against a mean of %.1f ps" \
        [$inst getName] $pin_name $latency $inside [expr {$latency + $inside}] $mean]
}
detailed_placement

# Time the ports against the built tree
# The port delays count from the mean clock arrival at the registers, which exists only now.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stitch the chains again by clock leaf
# The chains were stitched by place before the tree existed. Where a shift crosses to a leaf
# clocked later, hold repair delays it.
if {[info exists scan_restitch] && $scan_restitch} {
    source $::env(FLOW_DIR)/scan_restitch.tcl
    estimate_parasitics -placement
}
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
