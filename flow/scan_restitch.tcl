# Scan chain restitch

source [file join [file dirname [info script]] scan_clock.tcl]

set block [ord::get_db_block]

# Find an instance's centre in um
proc restitch_place {inst} {
    set box [$inst getBBox]
    set scale [expr {2.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    return [list [expr {([$box xMin] + [$box xMax]) / $scale}] [expr {([$box yMin] + [$box yMax]) / $scale}]]
}

# Find the pin that takes the shift from a net
# Walks forward through buffers, which placement repair put on some chain nets, to a scan flop's
# SI, a lockup latch's D or the chain's output buffer. Returns that pin, the net out of the first
# buffer on the way (the start net where there is none) and the buffers after the first.
proc restitch_successor {net chain} {
    set front [list [list $net $net {}]]
    set found {}
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry current first later
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {($pin eq "SI" && [string match SDF* $master])
                    || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
                    || ($pin eq "A" && [$inst getName] eq "scan_out_buffer_$chain")} {
                    lappend found [list $iterm $first $later]
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out eq "NULL"} continue
                    if {$current eq $net} {
                        lappend next [list $out $out {}]
                    } else {
                        lappend next [list $out $first [concat $later [list $inst]]]
                    }
                }
            }
        }
        set front $next
    }
    if {[llength $found] != 1} {
        error "scan_restitch: chain $chain has [llength $found] shift loads behind net [$net getName]"
    }
    return [lindex $found 0]
}

# Read the mean of a clock pin's early and late arrival
proc restitch_arrival {inst corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins [$inst getName]/CLK]}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "scan_restitch: no rising clock arrival at [$inst getName]/CLK"
    }
    return [expr {($early + $late) / 2}]
}

# Order points in a band as a serpentine
# Strips run along the band's longer side. Their count is even, so that the path starts and
# ends at the side nearest the spot.
proc restitch_serpentine {points spot pitch} {
    if {[llength $points] < 2} { return $points }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set low_x [tcl::mathfunc::min {*}$xs]
    set low_y [tcl::mathfunc::min {*}$ys]
    set high_x [tcl::mathfunc::max {*}$xs]
    set high_y [tcl::mathfunc::max {*}$ys]
    if {$high_x - $low_x >= $high_y - $low_y} {
        lassign {0 1} along across
        lassign [list $low_y [expr {$high_y - $low_y}] $low_x $high_x] low width along_low along_high
    } else {
        lassign {1 0} along across
        lassign [list $low_x [expr {$high_x - $low_x}] $low_y $high_y] low width along_low along_high
    }
    set strips [expr {2 * max(1, round($width / (2.0 * $pitch)))}]
    set start_low [expr {abs([lindex $spot $along] - $along_low) <= abs([lindex $spot $along] - $along_high)}]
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

# Order one clock domain's stretch of a chain
# Flops are kept together by the leaf net that clocks them, as a shift inside a leaf needs no
# hold delay. The leaves follow a serpentine of their centres from the spot. Of the next few
# leaves on it, the one that costs the least wire is taken, where a leaf clocked later than the
# one left behind costs extra wire for each ps. Inside a leaf the nearest flop comes next.
proc restitch_order {flops spot} {
    global scan_restitch_pitch scan_restitch_window scan_restitch_rise_cost scan_restitch_rise_step
    set leaves [dict create]
    foreach flop $flops {
        dict lappend leaves [lindex $flop 3] $flop
    }
    set centres {}
    dict for {leaf members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        set sum_arrival 0.0
        foreach flop $members {
            set sum_x [expr {$sum_x + [lindex $flop 0]}]
            set sum_y [expr {$sum_y + [lindex $flop 1]}]
            set sum_arrival [expr {$sum_arrival + [lindex $flop 4]}]
        }
        set count [llength $members]
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf [expr {$sum_arrival / $count}]]
    }
    set pending [restitch_serpentine $centres $spot $scan_restitch_pitch]

    set ordered {}
    lassign $spot here_x here_y
    set here_arrival ""
    while {[llength $pending]} {
        # Pick the next leaf
        set best ""
        set last [expr {min([llength $pending], $scan_restitch_window) - 1}]
        for {set index 0} {$index <= $last} {incr index} {
            set centre [lindex $pending $index]
            set distance ""
            foreach flop [dict get $leaves [lindex $centre 2]] {
                set gap [expr {abs([lindex $flop 0] - $here_x) + abs([lindex $flop 1] - $here_y)}]
                if {$distance eq "" || $gap < $distance} { set distance $gap }
            }
            set cost $distance
            if {$here_arrival ne "" && [lindex $centre 3] > $here_arrival} {
                set cost [expr {$cost + $scan_restitch_rise_step + $scan_restitch_rise_cost * ([lindex $centre 3] - $here_arrival)}]
            }
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index] }
        }
        set index [lindex $best 1]
        set leaf [lindex $pending $index 2]
        set pending [lreplace $pending $index $index]

        # Walk the leaf's flops
        set members [dict get $leaves $leaf]
        set sum_arrival 0.0
        while {[llength $members]} {
            set nearest 0
            set distance ""
            set index 0
            foreach flop $members {
                set gap [expr {abs([lindex $flop 0] - $here_x) + abs([lindex $flop 1] - $here_y)}]
                if {$distance eq "" || $gap < $distance} {
                    set distance $gap
                    set nearest $index
                }
                incr index
            }
            set flop [lindex $members $nearest]
            set members [lreplace $members $nearest $nearest]
            lappend ordered $flop
            lassign $flop here_x here_y
            set sum_arrival [expr {$sum_arrival + [lindex $flop 4]}]
        }
        set here_arrival [expr {$sum_arrival / [llength [dict get $leaves $leaf]]}]
    }
    return $ordered
}

# Count a sequence's shifts
# Returns the wire in um, the shifts between leaves and those of them that capture more than
# 1 ps later than they launch.
proc restitch_measure {flops} {
    set wire 0.0
    set crossings 0
    set later 0
    set previous ""
    foreach flop $flops {
        if {$previous ne ""} {
            set wire [expr {$wire + abs([lindex $flop 0] - [lindex $previous 0]) + abs([lindex $flop 1] - [lindex $previous 1])}]
            if {[lindex $flop 3] ne [lindex $previous 3]} {
                incr crossings
                if {[lindex $flop 4] - [lindex $previous 4] > 1.0} { incr later }
            }
        }
        set previous $flop
    }
    return [list $wire $crossings $later]
}

# Read the chains
# The level's own chains are those that the stitch ended on an output buffer; the others run
# through the slices. Each chain is followed from its input port. An element is kept as its
# centre, instance, leaf net, arrival and kind, and each link by the instance that sends it.
set chains {}
set links [dict create]
for {set chain 0} {[$block findInst scan_out_buffer_$chain] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    set source ""
    while 1 {
        lassign [restitch_successor $net $chain] iterm first later
        set inst [$iterm getInst]
        if {$source ne ""} {
            dict set links [$source getName] [list $inst $iterm $first $later]
        }
        set source $inst
        if {[$inst getName] eq "scan_out_buffer_$chain"} break
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            lappend elements [list {*}[restitch_place $inst] $inst $leaf [restitch_arrival $inst $scan_restitch_corner] flop]
            set net [[$inst findITerm QN] getNet]
        } else {
            lappend elements [list {*}[restitch_place $inst] $inst {} {} lockup]
            set net [[$inst findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            error "scan_restitch: [$inst getName] on chain $chain drives no net"
        }
    }
    lappend chains $chain $elements
}
if {![llength $chains]} {
    error "scan_restitch: no chain ends on scan_out_buffer_0"
}

# Order each chain
# The stretches between lockup latches keep their flops, so each chain keeps its length and
# clock domains. The first and last flop of each stretch stay in place, since the nets from the
# input port, to the output buffer and through a lockup latch are long and buffered for their
# own route.
set totals [dict create old_wire 0.0 old_crossings 0 old_later 0 new_wire 0.0 new_crossings 0 new_later 0]
set orders [dict create]
dict for {chain elements} $chains {
    set stretches {{}}
    foreach element $elements {
        if {[lindex $element 5] eq "lockup"} {
            lappend stretches $element {}
        } else {
            lset stretches end [concat [lindex $stretches end] [list $element]]
        }
    }
    set sequence {}
    foreach stretch $stretches {
        if {![llength $stretch]} continue
        if {[lindex $stretch 5] eq "lockup"} {
            lappend sequence [lindex $stretch 2]
            continue
        }
        if {[llength $stretch] > 2} {
            set first [lindex $stretch 0]
            set ordered [list $first {*}[restitch_order [lrange $stretch 1 end-1] [lrange $first 0 1]] [lindex $stretch end]]
        } else {
            set ordered $stretch
        }
        foreach {phase flops} [list old $stretch new $ordered] {
            lassign [restitch_measure $flops] wire crossings later
            dict set totals ${phase}_wire [expr {[dict get $totals ${phase}_wire] + $wire}]
            dict incr totals ${phase}_crossings $crossings
            dict incr totals ${phase}_later $later
        }
        foreach flop $ordered { lappend sequence [lindex $flop 2] }
    }
    dict set orders $chain [concat $sequence [list [$block findInst scan_out_buffer_$chain]]]
}

# Connect the new order
# A link whose ends stay keeps its net and buffers. Otherwise the new successor is joined where
# the old link left the sender, at its output or after the first buffer, which may serve other
# loads too. Every pin to move is taken off its net before any is joined.
set inputs [dict create]
dict for {name link} $links {
    dict set inputs [[lindex $link 0] getName] [lindex $link 1]
}
set report_lines {}
set joined {}
set dropped {}
dict for {chain sequence} $orders {
    set order {}
    set flop_count 0
    for {set index 0} {$index < [llength $sequence] - 1} {incr index} {
        set inst [lindex $sequence $index]
        set target [lindex $sequence [expr {$index + 1}]]
        lassign [dict get $links [$inst getName]] successor pin first later
        if {$successor ne $target} {
            lappend joined [list [dict get $inputs [$target getName]] $first]
            lappend dropped {*}$later
        }
        if {[string match scan_lockup_* [$inst getName]]} {
            lappend order "[$inst getName] lockup"
        } else {
            regexp {^SDF(H|L)x} [[$inst getMaster] getName] -> edge
            lappend order "[$inst getName] [scan_clock_root [$inst findITerm CLK]] $edge"
            incr flop_count
        }
    }
    puts "scan_restitch: chain $chain has $flop_count flops"
    lappend report_lines "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flop_count"
    foreach line $order { lappend report_lines "  $line" }
}
foreach entry $joined {
    [lindex $entry 0] disconnect
}
foreach entry $joined {
    lassign $entry pin net
    $pin connect $net
}
puts [format "scan_restitch: shifts between leaves %d before, %d after; %d and %d of them captured over 1 ps later at %s" \
    [dict get $totals old_crossings] [dict get $totals new_crossings] [dict get $totals old_later] [dict get $totals new_later] \
    $scan_restitch_corner]
puts [format "scan_restitch: flop to flop wire %.0f um before, %.0f um after; %d shift inputs joined anew" \
    [dict get $totals old_wire] [dict get $totals new_wire] [llength $joined]]

# Remove the old links' buffers that drive nothing now
set removed 0
set pending [lsort -unique $dropped]
while {[llength $pending]} {
    set next {}
    foreach inst $pending {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getBTerms]] || [llength [$out getITerms]] > 1)} continue
        set in [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
        incr removed
        if {$in eq "NULL"} continue
        foreach iterm [$in getITerms] {
            if {[$iterm isOutputSignal] && [lsearch -exact $dropped [$iterm getInst]] >= 0} {
                lappend next [$iterm getInst]
            }
        }
    }
    set pending [lsort -unique $next]
}
puts "scan_restitch: $removed buffers of old links removed"

# Buffer the long new links
# A new link longer than scan_restitch_reach gets buffers spread along it, so that no flop or
# buffer drives more than that length of it.
set added 0
foreach entry $joined {
    set iterm [lindex $entry 0]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} {
        error "scan_restitch: net [[$iterm getNet] getName] has no driver"
    }
    lassign [restitch_place $driver] from_x from_y
    lassign [restitch_place [$iterm getInst]] to_x to_y
    set count [expr {int((abs($to_x - $from_x) + abs($to_y - $from_y)) / $scan_restitch_reach)}]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    for {set step $count} {$step >= 1} {incr step -1} {
        set share [expr {double($step) / ($count + 1)}]
        set location [list [expr {$from_x + $share * ($to_x - $from_x)}] [expr {$from_y + $share * ($to_y - $from_y)}]]
        set buffer [insert_buffer -buffer_cell $scan_restitch_buffer -load_pins $pin -location $location \
            -buffer_name scan_restitch -net_name scan_restitch_net]
        set pin [get_pins [get_full_name $buffer]/A]
        incr added
    }
}
puts "scan_restitch: $added buffers on new links over $scan_restitch_reach um"

# Write the chain order
if {[info exists ::env(RESULTS_DIR)]} {
    set chain_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
    set chain_file scan_chains.txt
}
set stream [open $chain_file w]
puts $stream [join $report_lines \n]
close $stream
puts "scan_restitch: chain order in $chain_file"
