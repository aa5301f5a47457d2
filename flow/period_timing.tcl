# Routed timing at the constraints' period

set clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Report the summary
set clock_period [get_property [get_clocks clk] period]
set check [expr {$corner eq "FF" ? "min" : "max"}]
set summary [open $::env(REPORT).txt w]
foreach line [list \
    "design $::env(DESIGN)" \
    "constraints $::env(SDC)" \
    [format "clk_period_ps %.1f" $clock_period] \
    "corner $corner" \
    [format "%s_wns_ps %.1f" $check [worst_slack -$check]] \
    [format "%s_tns_ps %.1f" $check [total_negative_slack -$check]]] {
    puts "period_timing: $line"
    puts $summary $line
}
close $summary

# Write every failing endpoint's worst path
# The endpoint classes are sorted from this file by scripts/endpoint_classes.py.
report_checks -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -format json > $::env(REPORT).json
report_checks -path_delay $check -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORT)_paths.rpt
puts "period_timing: wrote $::env(REPORT).txt, $::env(REPORT).json and $::env(REPORT)_paths.rpt"
