# Scan chain stitch

source [file join [file dirname [info script]] scan_clock.tcl]

# Chain settings
set chain_count 4
set strip_pitch 10.0
set tree_fanout 20
set tree_buffer BUFx4_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find an instance's centre in um
proc stitch_place {inst} {
    set box [$inst getBBox]
    set scale [expr {2.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    return [list [expr {([$box xMin] + [$box xMax]) / $scale}] [expr {([$box yMin] + [$box yMax]) / $scale}]]
}

# Find a port's place in um
# Takes the centre of its first pin shape, or of the die where it has none.
proc stitch_port_place {bterm} {
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
        }
    }
    set die [[ord::get_db_block] getDieArea]
    return [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $scale}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $scale}]]
}

# Get a port's net, made where it has none
proc stitch_port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

# Get an output pin's net, made where it has none
proc stitch_output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Remove a tie cell or buffer and the constant logic behind it that nothing else reads
proc stitch_remove_constant {inst} {
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
        error "scan_stitch: [$inst getName] drives a scan output and is no tie or buffer"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { stitch_remove_constant [$iterm getInst] }
        }
        odb::dbNet_destroy $net
    }
}

# Cut points into groups of neighbours
# Halves the set at the median of its wider spread until each group holds at most size points.
proc stitch_groups {points size} {
    if {[llength $points] <= $size} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [stitch_groups [lrange $sorted 0 $half-1] $size] [stitch_groups [lrange $sorted $half end] $size]]
}

# Order points in a band as a serpentine
# Strips run along the band's longer side. Their count is even, so that the path starts and
# ends at the side nearest the spot.
proc stitch_serpentine {points spot pitch} {
    if {![llength $points]} { return {} }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set low_x [tcl::mathfunc::min {*}$xs]
    set low_y [tcl::mathfunc::min {*}$ys]
    set high_x [tcl::mathfunc::max {*}$xs]
    set high_y [tcl::mathfunc::max {*}$ys]
    if {$high_x - $low_x >= $high_y - $low_y} {
        set along 0
        set across 1
    } else {
        set along 1
        set across 0
    }
    set low [expr {$across ? $low_y : $low_x}]
    set width [expr {$across ? $high_y - $low_y : $high_x - $low_x}]
    set strips [expr {2 * max(1, round($width / (2.0 * $pitch)))}]
    set start_low [expr {abs([lindex $spot $along] - ($along ? $low_y : $low_x)) <= abs([lindex $spot $along] - ($along ? $high_y : $high_x))}]
    set near_low [expr {abs([lindex $spot $across] - $low) <= abs([lindex $spot $across] - ($low + $width))}]
    for {set strip 0} {$strip < $strips} {incr strip} { set members($strip) {} }
    foreach point $points {
        set share [expr {$width > 0 ? ([lindex $point $across] - $low) / $width : 0.0}]
        set strip [expr {min($strips - 1, int($share * $strips))}]
        if {!$near_low} { set strip [expr {$strips - 1 - $strip}] }
        lappend members($strip) $point
    }
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set run [lsort -real -index $along $members($strip)]
        if {($strip % 2 == 0) != $start_low} { set run [lreverse $run] }
        lappend ordered {*}$run
    }
    return $ordered
}

# Collect scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF(H|L)x} $master -> edge]} continue
    set root [scan_clock_root [$inst findITerm CLK]]
    set rank [lsearch $::scan_clocks $root]
    if {$rank < 0} continue
    lappend flops [list {*}[stitch_place $inst] $inst "$rank$edge" $root $edge]
}
if {![llength $flops]} {
    error "scan_stitch: no scan flops found"
}
puts "scan_stitch: [llength $flops] scan flops"

# Cut the flops into bands
# Bands are stacked along the longer side of the flops' spread, one for each chain, with equal
# counts. Each band goes to the chain whose input pin lies nearest along that side.
set xs [lmap flop $flops { lindex $flop 0 }]
set ys [lmap flop $flops { lindex $flop 1 }]
set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
set sorted [lsort -real -index $axis $flops]
set per_chain [expr {int(ceil([llength $sorted] / double($chain_count)))}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL"} { error "scan_stitch: no port scan_in\[$chain\]" }
    lappend chains [list $chain [lindex [stitch_port_place $term] $axis]]
}
set chains [lsort -real -index 1 $chains]

set tree_count 0
set lockup_count 0
set report_lines {}
for {set band 0} {$band < $chain_count} {incr band} {
    set chain [lindex $chains $band 0]
    set members [lrange $sorted [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$out_term eq "NULL"} { error "scan_stitch: no port scan_out\[$chain\]" }
    set spot [stitch_port_place $in_term]

    # Order each clock domain's segment, main clock first
    set segments {}
    foreach key [lsort -unique [lmap flop $members { lindex $flop 3 }]] {
        set segment [lsearch -all -inline -index 3 $members $key]
        lappend segments [stitch_serpentine $segment $spot $strip_pitch]
    }

    # Link the flops from the input port
    set previous_net [stitch_port_net $in_term]
    set previous {}
    set order {}
    foreach segment $segments {
        set first [lindex $segment 0]
        # Insert a lockup latch where the clock changes
        # The latch holds the last bit of the launching domain for half a cycle of its own
        # clock, so that a skew between the two shift clocks can't break hold.
        if {$previous ne "" && [lindex $previous 4] ne [lindex $first 4]} {
            set latch_master [expr {[lindex $previous 5] eq "H" ? "DLLx1_ASAP7_75t_R" : "DHLx1_ASAP7_75t_R"}]
            set latch [odb::dbInst_create $block [$db findMaster $latch_master] "scan_lockup_${chain}_$lockup_count"]
            set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockup_count}_q"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[[lindex $previous 2] findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            $latch setLocation [expr {round([lindex $first 0] * $dbu)}] [expr {round([lindex $first 1] * $dbu)}]
            $latch setPlacementStatus PLACED
            lappend order "[$latch getName] lockup"
            set previous_net $latch_net
            incr lockup_count
        }
        foreach flop $segment {
            set inst [lindex $flop 2]
            [$inst findITerm SI] connect $previous_net
            set previous_net [stitch_output_net [$inst findITerm QN] "scan_chain_${chain}_[llength $order]"]
            set previous $flop
            lappend order "[$inst getName] [lindex $flop 4] [lindex $flop 5]"
        }
    }

    # Drive the output port through a buffer
    # The port was tied low in the netlist. Its tie and port buffer go, and the port keeps its net.
    set out_net [stitch_port_net $out_term]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            stitch_remove_constant [$iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    lassign [stitch_port_place $out_term] port_x port_y
    $buffer setLocation [expr {round($port_x * $dbu)}] [expr {round($port_y * $dbu)}]
    $buffer setPlacementStatus PLACED

    puts "scan_stitch: chain $chain has [llength $members] flops"
    lappend report_lines "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    foreach line $order { lappend report_lines "  $line" }
}
puts "scan_stitch: $lockup_count lockup latches"

# Buffer scan enable as a tree
# Loads are grouped by place, tree_fanout to a buffer at each group's centre, level by level
# until the port drives no more than tree_fanout.
set enable_term [$block findBTerm scan_en]
set enable_net [$enable_term getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [list {*}[stitch_place [$iterm getInst]] $iterm]
    }
}
puts "scan_stitch: scan_en has [llength $loads] loads"
set level 0
while {[llength $loads] > $tree_fanout} {
    set next {}
    set index 0
    foreach group [stitch_groups $loads $tree_fanout] {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            set sum_x [expr {$sum_x + [lindex $load 0]}]
            set sum_y [expr {$sum_y + [lindex $load 1]}]
        }
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        set name "scan_enable_${level}_$index"
        set buffer [odb::dbInst_create $block [$db findMaster $tree_buffer] $name]
        set net [odb::dbNet_create $block "${name}_y"]
        [$buffer findITerm Y] connect $net
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $enable_net
        $buffer setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend next [list $centre_x $centre_y [$buffer findITerm A]]
        incr index
        incr tree_count
    }
    set loads $next
    incr level
}
puts "scan_stitch: scan_en tree of $tree_count buffers in $level levels"

# Write the chain order
if {[info exists ::env(RESULTS_DIR)]} {
    set chain_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
    set chain_file scan_chains.txt
}
set stream [open $chain_file w]
puts $stream [join $report_lines \n]
close $stream
puts "scan_stitch: chain order in $chain_file"
