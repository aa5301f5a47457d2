# Placement

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $routing_layers
set_dont_use $dont_use
set_max_transition $layout_max_slew [current_design]

# Buffer the ports
# Several pin registers take a reset or enable gate ahead of their D pin, and some output
# registers also feed logic inside. Sign-off wants a buffer between each switching port and
# the logic behind it.
set earlier_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set earlier_cells [$inst getName] 1
}
# Outputs take the level's own port buffer where it names one: the default, the smallest
# buffer, is held against resizing below and can't drive the wire to the pin and the load
# beyond it within the slew limit.
buffer_ports -inputs
if {$output_port_buffer ne ""} {
    buffer_ports -outputs -buffer_cell $output_port_buffer
} else {
    buffer_ports -outputs
}
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $earlier_cells [$inst getName]]} {
        lappend port_buffers [$inst getName]
    }
}

# Place for the scan order
global_placement -density $place_density
if {$::env(SCAN_STITCH) ne ""} {
    source $::env(SCAN_STITCH)
} else {
    puts "place: no scan stitch script yet, chains stay open"
}

# Add the spare cells
# They go in after the first placement, which gives the units' places, and are fixed before
# the timing-driven placement packs the logic around them.
source $::env(FLOW_DIR)/spares.tcl

# Hold the port buffers
# Setup repair takes out buffers that it finds useless, a port buffer among them, which then
# leaves the port driving logic directly.
set held [get_cells -quiet $port_buffers]
set_dont_touch $held
puts "place: [llength $held] of [llength $port_buffers] port buffers held"

# Place for timing
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# Put the output port buffers at their pins
# The timing-driven placement leaves an output's buffer halfway to its register, and the
# buffer's wire to the pin is then the port's own: with the buffer held, no repair can split
# it. At 1 GHz such wires of 90 um on the slice's egress outputs reached 407 ps at the pin,
# and 330 ps at the top's egress registers behind it (run r34). Moved to the core's edge
# beside its pin, the buffer drives the pin at once, and the long wire from the register
# becomes an inner net that repair can buffer. Detailed placement legalizes them below.
if {$output_buffers_at_pins} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || [lsearch -exact $port_buffers [$inst getName]] < 0} {
                continue
            }
            set box [$bterm getBBox]
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
            set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
            set y [expr {max([$core yMin], min([$core yMax] - $height, $y))}]
            $inst setLocation $x $y
            incr moved
        }
    }
    puts "place: $moved output port buffers moved to their pins"
    estimate_parasitics -placement
}

# Repair slews and loads
# The timer gives no slew to a net that set_case_analysis holds, while sign-off's timer reports
# the real one, and the scan enable tree is held in every mode. The test controls are freed
# for the repair and the constraints read again after it: with them held, a BUFx2 of the
# slice's tree drove 27 loads at 334 ps, over the 320 ps limit (run r34).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(SDC)
detailed_placement
improve_placement
check_placement -verbose

# Connect the new cells' supplies
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > 4_place_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> 4_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > 4_place_limits.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]

# Count cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 physical 0 flops 0 spares 0 R 0 L 0 SL 0 macros 0]
set cell_area 0.0
set used_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] in $partition_masters} {
        set partition_area [expr {$partition_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
        dict incr counts physical
        continue
    }
    dict incr counts cells
    if {[string match "${spare_prefix}_g*" [$inst getName]]} {
        dict incr counts spares
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        dict incr counts flops
    }
}

# Report the placement
# Utilization counts cells, taps and macros over the core, as sign-off does. At the top it is
# also given over the area that the slices leave.
report_design_area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open 4_place_summary.txt w]
foreach line [list \
    [format "core_area_um2 %.1f" $core_area] \
    [format "utilization_pct %.1f" [expr {100 * $used_area / $core_area}]] \
    [format "utilization_outside_partitions_pct %.1f" [expr {100 * ($used_area - $partition_area) / ($core_area - $partition_area)}]] \
    [format "wns_ps %.1f" $wns] \
    [format "tns_ps %.1f" $tns] \
    "cells [dict get $counts cells]" \
    "flops [dict get $counts flops]" \
    "spare_cells [dict get $counts spares]" \
    "taps_and_endcaps [dict get $counts physical]" \
    "macros [dict get $counts macros]" \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]] \
    [format "lvt_share_pct %.1f" [expr {100.0 * [dict get $counts L] / max(1, [dict get $counts cells])}]]] {
    puts "place: $line"
    puts $summary $line
}
close $summary

# Report failing paths and congestion
# PLACE_HOOK names a script of the layout tool that writes both with commands of its own.
if {[info exists ::env(PLACE_HOOK)] && $::env(PLACE_HOOK) ne ""} {
    source $::env(PLACE_HOOK)
}

# Check constraints and supplies
# An untimed endpoint, an unclocked register or a cell off the supply nets fails the stage, after
# its files are written for a look. The spare flops are unclocked by design, their clock pins
# tied low: a warning that lists spare pins only is counted apart.
check_setup -verbose -unconstrained_endpoints -no_clock -loops > 4_place_checks.rpt
set report [open 4_place_checks.rpt]
set warnings {}
foreach line [split [read $report] "\n"] {
    if {[string match Warning* $line]} {
        lappend warnings [list $line]
    } elseif {[string trim $line] ne "" && [llength $warnings]} {
        lset warnings end [concat [lindex $warnings end] [list [string trim $line]]]
    }
}
close $report
set gaps 0
set spare_pins 0
foreach warning $warnings {
    set pins [lrange $warning 1 end]
    set spares [lsearch -all -regexp $pins "^${spare_prefix}_g\[0-9\]+_"]
    if {[llength $pins] && [llength $spares] == [llength $pins]} {
        incr spare_pins [llength $pins]
    } else {
        incr gaps
    }
}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}_g*" [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        incr spare_flops
    }
}
puts "place: $spare_pins unclocked pins, all of spare flops ($spare_flops spare flops placed)"
if {$spare_pins != $spare_flops} {
    puts "place: the unclocked spare pins do not match the spare flops"
    incr gaps
}
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
puts "place: $gaps constraint gaps in 4_place_checks.rpt, $floating supply pins unconnected"

write_db 4_place.odb
write_def 4_place.def
write_verilog 4_place.v
puts "place: wrote 4_place.odb, 4_place.def and 4_place.v"
if {$gaps || $floating} {
    error "place: the placed design has constraint gaps or unconnected supply pins"
}
