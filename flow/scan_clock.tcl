# Scan clock domains

# Only flops on these clocks join the chains. The test clock and its TAP stay off them.
if {![info exists ::scan_clocks]} {
    set ::scan_clocks {clk ring_clk}
}

# Find the clock port behind a clock pin
# Walks back through buffers, inverters and clock gates. Returns {} for a clock made by logic.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other; break }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}
