# Stage reports

# Report a stage's timing and size
# Setup paths are printed at the first corner of the session and hold paths at the last. The
# summary gives both at every corner.
proc report_stage {stage} {
    global corners
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Print paths and limits
    report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > ${stage}_paths.rpt
    report_checks -path_delay min -scenes [lindex $corners end] -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> ${stage}_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stage}_limits.rpt
    report_clock_skew -digits 1 > ${stage}_clocks.rpt
    report_clock_skew -hold -digits 1 >> ${stage}_clocks.rpt
    report_clock_latency -digits 1 >> ${stage}_clocks.rpt

    # Collect slack at every corner
    set lines {}
    foreach corner $corners {
        lappend lines [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
        lappend lines [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
        lappend lines [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
        lappend lines [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
    }

    # Count cells
    # Cells leave out taps, end caps, fill and macros. Utilization counts cells, taps and
    # macros over the core, as sign-off does.
    set cells 0
    set buffers 0
    set cell_area 0.0
    set used_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match FILLER* $name] || [string match DECAP* $name]} continue
        set used_area [expr {$used_area + $area}]
        if {[$master isBlock] || [string match TAPCELL* $name]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(BUF|HB)} $name]} {
            incr buffers
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    lappend lines "cells $cells" "buffers $buffers" [format "cell_area_um2 %.1f" $cell_area] \
        [format "utilization_pct %.1f" [expr {100 * $used_area / $core_area}]]

    # Write the summary
    set summary [open ${stage}_summary.txt w]
    foreach line $lines {
        puts "$stage: $line"
        puts $summary $line
    }
    close $summary
}
