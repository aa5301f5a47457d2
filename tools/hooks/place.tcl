# Placement reports of laypnr

# List the failing paths
report_failing_paths -max_count 200 -file 4_place_failing.json

# Estimate routing
if {![check_routability -report_file 4_place_congestion.rpt]} {
    puts "place: the global route estimate overflows, see 4_place_congestion.rpt"
}
