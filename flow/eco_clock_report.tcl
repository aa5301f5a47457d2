# Clock arrival and slack at the changed top's new flops and their leaves

# Read a routed top and its parasitics at one corner
set corner $::env(CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LIBS_$corner) {
    read_liberty $library
}
read_db $::env(DB_IN)
set clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Read the flops of the change and their leaves
# Each line of the change's spare list after "# flop" names a role, its spare and its leaf.
set block [ord::get_db_block]
set stream [open $::env(SPARES)]
set flops {}
set section ""
foreach line [split [read $stream] "\n"] {
    if {[string match "# *" $line]} { set section [lindex $line 1] ; continue }
    if {$section eq "flop" && [llength $line] == 4} { lappend flops $line }
}
close $stream
if {![llength $flops]} { error "eco_clock_report: no flops in $::env(SPARES)" }

# Report each leaf's sinks and each new flop
# In the base the new flops' spares are unclocked and print as such. Times are in ps.
set report [open $::env(REPORT) w]
puts $report [format "# %s corner %s, arrival of the clock pin and slack at D (setup, hold)" $::env(DB_IN) $corner]
set leaves [lsort -unique [lmap flop $flops { lindex $flop 2 }]]
foreach leaf $leaves {
    set net [$block findNet $leaf]
    if {$net eq "NULL"} { error "eco_clock_report: no net $leaf" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [[$iterm getInst] getName]
        set clock_pin [get_pins "$inst/[[$iterm getMTerm] getName]"]
        set data [get_pins -quiet "$inst/D"]
        set setup [expr {[llength $data] ? [format %.1f [get_property $data slack_max]] : "-"}]
        set hold [expr {[llength $data] ? [format %.1f [get_property $data slack_min]] : "-"}]
        puts $report [format "%-24s %-48s %8.1f %8.1f %10s %8s" $leaf $inst \
            [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise] $setup $hold]
    }
}
close $report
puts "eco_clock_report: wrote $::env(REPORT)"
