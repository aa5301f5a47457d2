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

# Route in detail
set_thread_count $route_threads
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
# The router's patches go with extraction, so the layout is written first.
write_db 6_route.odb
write_def 6_final.def
write_verilog -remove_cells $fill_masters 6_final.v
puts "route: wrote 6_route.odb, 6_final.def and 6_final.v"

# Give the vias their resistance
# The technology LEF gives the cuts no resistance, so extraction would leave every via at
# 0 ohm while the estimates before it count the platform's figures. The cuts take those
# figures, which the RC settings give in kilohms.
set rc_settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set via_figures [regexp -all -inline -line {^set_layer_rc -via (V[0-9]+) -resistance ([-0-9.eE+]+)} [read $rc_settings]]
close $rc_settings
if {![llength $via_figures]} {
    error "route: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
foreach {line via kilohms} $via_figures {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}
puts "route: [expr {[llength $via_figures] / 3}] via layers given their resistance for extraction"

# Time the extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef 6_final.spef
read_spef 6_final.spef

# Read the constraints again
# The port delays count from a register at the mean clock arrival, which the constraints pick
# when they are read. The pick made at the start of this session, before any wire had
# parasitics, left release 1.1's top inputs 9 ps later at FF than sign-off's pick on the
# extracted layout, and the final hold 5 ps better than sign-off's. The repair on the global
# routes keeps that pick: read again before it, the constraints left the slice 3.7 ps of hold
# after extraction and the top's repair overflowed beside the slice pins (run r29).
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_stage 6_route
set summary [open 6_route_summary.txt a]
puts $summary "router_violations $violations"
close $summary
if {$violations} {
    error "route: $violations router violations left"
}
