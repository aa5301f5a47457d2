# Failing paths of a flat timing run

# Write every failing endpoint's worst path
# Flat timing sources this after its constraints, at the corner of its session.
set check [expr {$corner eq "FF" ? "min" : "max"}]
report_checks -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -format json > $corner.json
puts "flat_timing: failing paths at $corner in $corner.json"
