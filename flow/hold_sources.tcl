# Hold buffer sources

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Name the source of a path's startpoint
# Ports go by the name before their first underscore or bracket, blocks by their output pin.
proc hold_source {point} {
    set name [get_full_name $point]
    if {[get_property $point is_port]} {
        regexp {^([a-z]+(_down)?)} $name -> base
        return "port $base"
    }
    set master [get_property [get_cells -of_objects $point] ref_name]
    if {[string match fakeram* $master]} {
        return sram
    }
    if {[[[ord::get_db] findMaster $master] isBlock]} {
        regexp {/([a-z]+)} $name -> base
        return "block $base"
    }
    return register
}

# Find the worst hold path through each hold buffer
# The repair names its buffers hold<N>. A buffer with no constrained path through it counts
# apart, and any such buffer fails the report.
set counts [dict create]
set buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr buffers
    set paths [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        dict incr counts unconstrained
        continue
    }
    dict incr counts [hold_source [get_property [lindex $paths 0] startpoint]]
}
if {!$buffers} {
    error "hold_sources: no hold buffer in $::env(DESIGN)"
}

# Write the table
set report [open $::env(REPORT) w]
puts $report "# Hold buffers of $::env(DESIGN) by the startpoint of the worst hold path through each, at $corner"
foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $report [format "%6d  %s" $count $source]
}
puts $report [format "%6d  all" $buffers]
close $report
puts "hold_sources: $buffers hold buffers of $::env(DESIGN) in $::env(REPORT)"
if {[dict exists $counts unconstrained]} {
    error "hold_sources: [dict get $counts unconstrained] hold buffers lie on no constrained path"
}
