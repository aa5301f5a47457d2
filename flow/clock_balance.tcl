# Clock balance

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Read a block's clock insertion from its Liberty
# The view states the latency from its clock pin to its latest register as
# max_clock_tree_path; the value at the sharpest input slew is taken.
proc block_insertion {master pin_name corner} {
    foreach library $::env(LIBS_$corner) {
        if {[file extension $library] eq ".gz"} continue
        set stream [open $library]
        set text [read $stream]
        close $stream
        if {![regexp -indices "cell *\\(\"?$master\"?\\)" $text cell]} continue
        if {![regexp -indices -start [lindex $cell 1] "pin *\\(\"?$pin_name\"?\\)" $text found]} {
            error "clock_balance: $master has no pin $pin_name in $library"
        }
        set pin_text [string range $text [lindex $found 0] [string first "\n    \}\n" $text [lindex $found 0]]]
        if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.e]+)} $pin_text -> value]} {
            error "clock_balance: $master/$pin_name states no insertion delay in $library"
        }
        return $value
    }
    error "clock_balance: no Liberty of $master at $corner"
}

# Read the mean latency of a block's flops from its pin
# The block's own report gives the mean and latest latency of its flops, counted through the
# driver that its constraints put on the clock port. The view's latest, counted from the pin,
# less that spread gives the mean from the pin. The block's SRAMs are clocked early on purpose
# and are left out.
proc block_mean {report master clock_name corner} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    if {![regexp -line "^$clock_name flops \\d+ mean (\\S+) min \\S+ max (\\S+) ps\$" $text -> mean latest]} {
        error "clock_balance: no flops of $clock_name in $report"
    }
    return [expr {[block_insertion $master $clock_name $corner] - ($latest - $mean)}]
}

# Tell whether a flop's clock passes a clock gate
proc behind_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![regexp {^(BUF|INV)} $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Read the mean of a pin's early and late rising clock arrival
proc pin_latency {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_balance: no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Measure the registers of each clock
# The top's own flops and the SRAMs are counted apart. Each slice's registers see the latency
# at its pin plus the insertion delay of its view.
set report [open clock_balance_$corner.txt w]
proc say {report line} {
    puts $line
    puts $report $line
}
say $report "corner $corner"
foreach clock_name {clk ring_clk} {
    set flops {}
    set gated {}
    set named {}
    set srams {}
    set slices {}
    foreach pin [get_pins -quiet [all_registers -clock $clock_name -clock_pins]] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] isBlock]} {
            if {[get_property $pin lib_pin_name] ne $clock_name} continue
            if {[string match fakeram* $master]} {
                lappend srams [pin_latency $pin]
            } else {
                lappend slices [list [get_full_name $pin] [pin_latency $pin] [block_mean $::env(BLOCK_CLOCKS) $master $clock_name $corner]]
            }
            continue
        }
        set latency [pin_latency $pin]
        lappend flops $latency
        if {[behind_gate $inst]} {
            lappend gated $latency
        }
        lappend named [list [get_full_name $pin] $latency]
    }
    if {![llength $flops]} {
        error "clock_balance: no flop of $::env(DESIGN) on $clock_name"
    }
    set flops [lsort -real $flops]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    say $report [format "%s flops %d mean %.1f min %.1f max %.1f ps" $clock_name [llength $flops] \
        $mean [lindex $flops 0] [lindex $flops end]]
    foreach entry [concat [lrange [lsort -real -index 1 $named] 0 2] [lrange [lsort -real -index 1 $named] end-4 end]] {
        say $report [format "%s flop %s %.1f ps" $clock_name {*}$entry]
    }
    if {[llength $srams]} {
        set srams [lsort -real $srams]
        say $report [format "%s srams %d mean %.1f min %.1f max %.1f ps" $clock_name [llength $srams] \
            [expr {[tcl::mathop::+ {*}$srams] / [llength $srams]}] [lindex $srams 0] [lindex $srams end]]
    }
    say $report [format "%s insertion %.1f ps, skew %.1f ps between flops" $clock_name $mean \
        [expr {[lindex $flops end] - [lindex $flops 0]}]]
    if {[llength $gated] && [llength $gated] < [llength $flops]} {
        set ungated [expr {([tcl::mathop::+ {*}$flops] - [tcl::mathop::+ {*}$gated]) / ([llength $flops] - [llength $gated])}]
        say $report [format "%s gated flops %d mean %.1f ps, ungated flops %d mean %.1f ps" $clock_name \
            [llength $gated] [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}] \
            [expr {[llength $flops] - [llength $gated]}] $ungated]
    }
    foreach entry [lsort -index 0 $slices] {
        lassign $entry name latency inside
        say $report [format "%s slice %s pin %.1f inside %.1f, flops %.1f against the top's %+.1f ps" \
            $clock_name $name $latency $inside [expr {$latency + $inside}] [expr {$latency + $inside - $mean}]]
    }
}
close $report
