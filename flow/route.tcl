# Routing

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use
set_max_transition $layout_max_slew [current_design]
set_wire_rc -clock -layer $clock_wire_layer

# Route globally
# The router stops with an error on any overflow, which ends the stage here.
global_route -congestion_report_file 6_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_global

# Repair timing on the global routes
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file 6_route_congestion.rpt

# Route globally again
# The incremental pass keeps the routes around the repair buffers and can leave overflow
# beside them, at the top where the spine's wires turn into the slices' pins. It may end with
# overflow, and a whole pass spreads it; this pass must end clean.
global_route -congestion_report_file 6_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_repaired

# Check antennas
# The technology LEF states no antenna rules, so this finds nothing unless the kit changes.
set antennas [check_antennas -report_file 6_route_antennas.rpt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas} {
    repair_antennas -jumper_only -ratio_margin 30
}

# Route in detail, fill, save and extract
# The router's patches go with extraction, so the layout is written first. The port delays count
# from a register at the mean clock arrival, which the constraints pick when they are read. The
# pick made at the start of this session, before any wire had parasitics, left release 1.1's top
# inputs 9 ps later at FF than sign-off's pick on the extracted layout, and the final hold 5 ps
# better than sign-off's. The repair on the global routes keeps that pick: read again before it,
# the constraints left the slice 3.7 ps of hold after extraction and the top's repair overflowed
# beside the slice pins (run r29). They are read again after each extraction.
set_thread_count $route_threads
set rc_settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set via_figures [regexp -all -inline -line {^set_layer_rc -via (V[0-9]+) -resistance ([-0-9.eE+]+)} [read $rc_settings]]
close $rc_settings
if {![llength $via_figures]} {
    error "route: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
proc route_and_extract {} {
    global fill_masters via_figures violations
    detailed_route -output_drc 6_route_drc.rpt -droute_end_iter 64 -verbose 1
    set report [open 6_route_drc.rpt]
    set text [read $report]
    close $report
    set violations [regexp -all -line {^\s*violation type} $text]
    if {!$violations && [string trim $text] ne ""} {
        error "route: 6_route_drc.rpt lists violations in a form this script does not read"
    }
    puts "route: $violations router violations in 6_route_drc.rpt"
    set antennas [check_antennas -report_file 6_route_antennas.rpt]
    puts "route: $antennas antenna violations on the detailed routes"

    # Fill the rows
    # Plain fillers only: decap cells placed after routing can break spacing to the wires.
    filler_placement $fill_masters
    global_connect
    check_placement -verbose

    # Save the routed layout
    write_db 6_route.odb
    write_def 6_final.def
    write_verilog -remove_cells $fill_masters 6_final.v
    puts "route: wrote 6_route.odb, 6_final.def and 6_final.v"

    # Give the vias their resistance
    # The technology LEF gives the cuts no resistance, so extraction would leave every via at
    # 0 ohm while the estimates before it count the platform's figures. The cuts take those
    # figures, which the RC settings give in kilohms.
    foreach {line via kilohms} $via_figures {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
    puts "route: [expr {[llength $via_figures] / 3}] via layers given their resistance for extraction"

    # Time the extracted wires
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef 6_final.spef
    read_spef 6_final.spef
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}
route_and_extract

# Repair the last hold misses and slews on the extracted layout
# Detailed routing moves hold slack at FF a few ps from the global routes' estimate that the
# repair above aims at: the top ended at +4.5 ps against its margin of 5 ps, on tdi into the TAP's
# data register (run r34i). Where the extracted layout misses eco_hold_margin, each such endpoint
# gets a buffer of eco_hold_cell before its pin, one at a time and timed on the extracted wires,
# and a buffer that takes the endpoint's setup slack below eco_setup_margin is taken out again.
# Hold repair by repair_timing on the extracted layout put 617 buffers on 2 endpoints (run r35b).
# Routed wires can also be longer than the global routes: the top's detour of 85 um from a BUFx3
# beside the slices' pins read 331 ps of slew at sign-off against 320 (run r40). With
# eco_slew_repair set, the driver of each pin over the layout's slew limit takes the smallest
# larger size of its cell, up to four times its drive, that brings the pin under the limit, else
# the largest of them. The new cells alone are placed, every other cell held where it stands; the
# nets of the cells that changed lose their wires, and detailed routing joins them again.
proc eco_endpoint_slack {pin min_max} {
    set paths [find_timing_paths -to $pin -path_delay $min_max -group_path_count 1]
    if {![llength $paths]} {
        error "route: no timed path to [get_full_name $pin]"
    }
    return [get_property [lindex $paths 0] slack]
}
proc eco_pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Find the pins over the slew limit
proc eco_slew_pins {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            error "route: slew report line not read: $line"
        }
    }
    return $pins
}

# List the larger sizes of a cell, up to four times its drive
proc eco_larger_cells {master} {
    global dont_use
    if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive fast flavour]} {
        return {}
    }
    set found {}
    foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$flavour] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $base]x(\[0-9\]+)(f?)_ASAP7_75t_$flavour\$" $name -> other other_fast]} continue
        set key [expr {2 * $other + ($other_fast eq "f")}]
        if {$key <= 2 * $drive + ($fast eq "f") || $other > 4 * $drive} continue
        set barred 0
        foreach pattern $dont_use {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {!$barred} {
            lappend found [list $key $name]
        }
    }
    return [lmap entry [lsort -unique -integer -index 0 $found] {lindex $entry 1}]
}
set eco_worst [worst_slack -min]
set eco_hold [expr {$eco_hold_margin ne "" && $eco_worst < $eco_hold_margin}]
set eco_slews {}
if {[info exists eco_slew_repair] && $eco_slew_repair} {
    set eco_slews [eco_slew_pins]
}
if {$eco_hold || [llength $eco_slews]} {
    set block [ord::get_db_block]
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental

    # Size up the drivers of pins over the slew limit
    foreach name $eco_slews {
        set pin [get_pins $name]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            puts "route: $name has no single sized driver, left as it is"
            continue
        }
        set cell [get_cells -of_objects $driver]
        set original [get_name [get_property $cell liberty_cell]]
        set slew [eco_pin_slew $pin]
        set best $original
        set best_slew $slew
        foreach size [eco_larger_cells $original] {
            replace_cell $cell [lindex [get_lib_cells */$size] 0]
            set best $size
            set best_slew [eco_pin_slew $pin]
            if {$best_slew <= $layout_max_slew} break
        }
        if {$best eq $original} {
            puts "route: $name over the slew limit, its driver [get_full_name $cell] ($original) has no larger size"
            continue
        }
        puts [format "route: %s %s to %s, slew at %s %.1f to %.1f ps" [get_full_name $cell] $original $best \
            $name $slew $best_slew]
    }

    # Buffer the endpoints under the hold margin
    if {$eco_hold} {
        puts [format "route: hold %.1f ps on the extracted layout, under %.1f ps: repair" $eco_worst $eco_hold_margin]
        set eco_paths [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 1000 \
            -endpoint_path_count 1]
    } else {
        set eco_paths {}
    }
    foreach path $eco_paths {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[get_property $pin is_port]} {
            puts "route: $name is a port, left as it is"
            continue
        }
        for {set count 0} {$count < $eco_hold_buffers} {incr count} {
            set hold [eco_endpoint_slack $pin min]
            if {$hold >= $eco_hold_margin} break
            set setup [eco_endpoint_slack $pin max]
            insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name hold -net_name hold_net
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set added [get_full_name [get_cells -of_objects $driver]]
            if {![regexp {^hold[0-9]+$} $added]} {
                error "route: the buffer before $name is named '$added', not hold<N>"
            }
            set after [eco_endpoint_slack $pin max]
            if {$after < $eco_setup_margin} {
                remove_buffers [get_cells $added]
                puts [format "route: %s before %s left %.1f ps of setup, taken out" $added $name $after]
                break
            }
            puts [format "route: %s before %s: hold %.1f to %.1f ps, setup %.1f to %.1f ps" $added $name \
                $hold [eco_endpoint_slack $pin min] $setup $after]
        }
    }
    set changed {}
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]
            && [lsearch -exact $changed $inst] < 0} {
            lappend changed $inst
            incr moved
        }
    }
    set nets 0
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr nets
            }
        }
    }
    puts "route: [llength $changed] cells new, resized or moved ($moved moved), $nets nets unrouted"
    global_route -end_incremental -congestion_report_file 6_route_congestion.rpt
    route_and_extract
}
report_stage 6_route
set summary [open 6_route_summary.txt a]
puts $summary "router_violations $violations"
close $summary
if {$violations} {
    error "route: $violations router violations left"
}
