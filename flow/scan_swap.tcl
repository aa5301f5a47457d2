# Scan flop swap

source [file join [file dirname [info script]] scan_clock.tcl]
set scan_enable_port scan_en

set block [ord::get_db_block]
set db [ord::get_db]

# Find the flops that drive a pin within a few cells
proc scan_flops_behind {iterm depth} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set inst [$other getInst]
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        } elseif {$depth > 1} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend found {*}[scan_flops_behind $input [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# Strip escapes from a name
proc scan_plain_name {name} {
    return [string map {\\ {}} $name]
}

# Scan enable net
set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL"} {
    error "scan_swap: no port $scan_enable_port"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_term connect $enable_net
}

# Collect the flops to swap
# A synchronizer's first stage stays a plain flop and off the chains, so that nothing but the
# foreign signal reaches its data pin. It is recognised as a flop of a synchronizer whose data
# comes from no flop of the same synchronizer within two cells.
set swaps {}
set kept_first_stages 0
set kept_other_clocks 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge size flavour]} continue
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root ni $::scan_clocks} {
        incr kept_other_clocks
        continue
    }
    set name [scan_plain_name [$inst getName]]
    if {[regexp {^(.*sync)\.stage\[} $name -> owner]} {
        set first 1
        foreach source [scan_flops_behind [$inst findITerm D] 2] {
            if {[string first "$owner.stage\[" [scan_plain_name $source]] == 0} { set first 0 }
        }
        if {$first} {
            incr kept_first_stages
            continue
        }
    }
    lappend swaps [list $inst SDF${edge}x${size}_ASAP7_75t_${flavour}]
}

# Swap each flop for its scan twin
# The twin has the same D, CLK and QN pins and adds SE and SI. The new cell takes the old one's
# name, place and connections; SI stays open until the chains are stitched.
set swapped 0
foreach swap $swaps {
    lassign $swap inst twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: no master $twin_name"
    }
    set name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} {
        lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    $scan_flop setLocation {*}$location
    if {$status ne "NONE"} {
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}

puts "scan_swap: $swapped flops swapped for scan flops"
puts "scan_swap: $kept_first_stages synchronizer first stages kept plain"
puts "scan_swap: $kept_other_clocks flops on other clocks kept plain"
