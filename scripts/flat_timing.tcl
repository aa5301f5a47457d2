# Flat timing across the hierarchy

# Read the settings
proc flat_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat_timing: FAIL no setting $name"
        exit 1
    }
    return $::env($name)
}
proc flat_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "flat_timing: FAIL no file $path"
        exit 1
    }
    return $path
}
set corner [flat_setting CORNER]
set top [flat_setting TOP]
set block [flat_setting BLOCK]
set report [flat_setting REPORT]
if {$corner ni {SS FF}} {
    puts "flat_timing: FAIL corner $corner is neither SS nor FF"
    exit 1
}
set check [expr {$corner eq "SS" ? "max" : "min"}]
set check_name [expr {$corner eq "SS" ? "setup" : "hold"}]

# Read the libraries
foreach library [flat_setting LIBS] {
    read_liberty [flat_file $library]
}
puts "flat_timing: $corner libraries read"

# Read and link the netlists
read_verilog [flat_file [flat_setting BLOCK_NETLIST]]
read_verilog [flat_file [flat_setting TOP_NETLIST]]
link_design $top
set copies [get_cells * -filter "ref_name == $block"]
if {![llength $copies]} {
    puts "flat_timing: FAIL $top holds no $block"
    exit 1
}
set copy_names [lsort [lmap copy $copies { get_full_name $copy }]]
puts "flat_timing: $top linked with [llength $copies] copies of $block: $copy_names"

# Read the parasitics
# The placed top has no parasitics of its own, and TOP_SPEF=none says so explicitly, so that
# a missing file of a routed top still fails.
set top_spef [flat_setting TOP_SPEF]
if {$top_spef eq "none"} {
    puts "flat_timing: no parasitics for the nets of $top"
} else {
    read_spef [flat_file $top_spef]
}
set block_spef [flat_file [flat_setting BLOCK_SPEF]]
foreach name $copy_names {
    read_spef -path $name $block_spef
    puts "flat_timing: parasitics of $name read"
}

# Read the functional constraints
# The port budgets count from the registers' mean clock arrival, which the constraints measure
# only with the tree marked as built, so a routed top sets the mark before they are read.
set ::SIGNOFF_MODE func
if {$top_spef ne "none"} {
    set ::clock_tree_built 1
}
read_sdc [flat_file [flat_setting SDC]]

# Propagate the clocks
# A placed top has no clock tree yet, and its clock nets would carry every sink unbuffered, so
# its clocks stay ideal, the slices' trees included.
if {$top_spef eq "none"} {
    puts "flat_timing: clocks ideal, since $top has no clock tree"
} else {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(EXTRA_TCL)] && $::env(EXTRA_TCL) ne ""} {
    source [flat_file $::env(EXTRA_TCL)]
    puts "flat_timing: extra constraints from $::env(EXTRA_TCL)"
}
puts "flat_timing: functional constraints read"

# Report the clock balance across the hierarchy
# Each slice copy's registers are set against the top's own, by the mean of each register's
# early and late rising clock arrival.
proc flat_latency {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}
if {$top_spef ne "none"} {
    set stream [open $report.clocks w]
    foreach clock_name {clk ring_clk} {
        set groups [dict create]
        foreach pin [get_pins -quiet [all_registers -clock $clock_name -clock_pins]] {
            set name [get_full_name $pin]
            if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set latency [flat_latency $pin]
            if {$latency eq ""} continue
            set group $top
            foreach copy $copy_names {
                if {[string match $copy/* $name]} { set group $copy }
            }
            dict lappend groups $group $latency
        }
        if {![dict exists $groups $top]} {
            puts "flat_timing: FAIL no register of $top on $clock_name"
            exit 1
        }
        set top_values [dict get $groups $top]
        set top_mean [expr {[tcl::mathop::+ {*}$top_values] / [llength $top_values]}]
        foreach group [lsort [dict keys $groups]] {
            set values [lsort -real [dict get $groups $group]]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set line [format "%s %s %s registers %d mean %.1f min %.1f max %.1f ps, %+.1f ps against %s" \
                $corner $clock_name $group [llength $values] $mean [lindex $values 0] [lindex $values end] \
                [expr {$mean - $top_mean}] $top]
            puts $stream $line
            puts "flat_timing: $line"
        }
    }
    close $stream
}

# Collect the block pins
set inputs {}
set outputs {}
foreach copy $copies {
    foreach pin [get_pins -of_objects $copy] {
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            lappend inputs $pin
        } elseif {$direction eq "output"} {
            lappend outputs $pin
        }
    }
}
puts "flat_timing: [llength $inputs] input and [llength $outputs] output pins on the block copies"

# Collect the register paths
# The port budgets count from the registers' mean clock arrival, and in the flat netlist the
# slices' registers join that mean, which moves every port's budget. Paths from and to the top's
# ports are therefore left to the top's own sign-off and reported here for information, and
# only paths between registers and SRAMs are judged.
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
set starts [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $srams -filter "name == clk"]]
set ends [concat [all_registers -data_pins] \
    [get_pins -quiet -of_objects $srams -filter "direction == input && name != clk"]]
if {![llength $srams] || ![llength $starts] || ![llength $ends]} {
    puts "flat_timing: FAIL no registers or SRAMs found"
    exit 1
}
puts "flat_timing: [llength $starts] start and [llength $ends] end pins of registers and [llength $srams] SRAMs"

# Report the worst paths
set stream [open $report w]
proc flat_write {stream text} {
    puts $stream $text
    flush $stream
}
flat_write $stream "Flat $check_name timing of $top at $corner"
flat_write $stream "Netlists: $::env(TOP_NETLIST) and $::env(BLOCK_NETLIST) for $copy_names"
flat_write $stream "Top parasitics: $top_spef"
flat_write $stream "Judged: paths between registers and SRAMs. Ports: for information, judged by the top's sign-off."
flat_write $stream ""
close $stream

set internal [list -from $starts -to $ends]
set paths_options [list -path_delay $check -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1]
report_checks {*}$paths_options -group_path_count 5 -endpoint_path_count 1 {*}$internal > $report.all
report_checks {*}$paths_options -group_path_count 5 -endpoint_path_count 1 -through $inputs {*}$internal > $report.into
report_checks {*}$paths_options -group_path_count 5 -endpoint_path_count 1 -through $outputs {*}$internal > $report.out_of

# Find the worst slacks
proc path_slack {check args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $check -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
set worst [path_slack $check {*}$internal]
set into [path_slack $check -through $inputs {*}$internal]
set out_of [path_slack $check -through $outputs {*}$internal]
set from_ports [path_slack $check -from [all_inputs]]
set to_ports [path_slack $check -to [all_outputs]]
if {$worst eq "" || $into eq "" || $out_of eq ""} {
    puts "flat_timing: FAIL no timed register path crosses the $block boundary"
    exit 1
}
set total [total_negative_slack -$check]

# Write the summary
set stream [open $report a]
flat_write $stream [format "%-34s %10.1f ps" "worst $check_name slack" $worst]
flat_write $stream [format "%-34s %10.1f ps" "worst path into $block" $into]
flat_write $stream [format "%-34s %10.1f ps" "worst path out of $block" $out_of]
flat_write $stream [format "%-34s %10s ps" "worst path from ports" [expr {$from_ports eq "" ? "none" : [format %.1f $from_ports]}]]
flat_write $stream [format "%-34s %10s ps" "worst path to ports" [expr {$to_ports eq "" ? "none" : [format %.1f $to_ports]}]]
flat_write $stream [format "%-34s %10.1f ps" "total negative slack, ports too" $total]
foreach part {all into out_of} {
    flat_write $stream ""
    set source [open $report.$part]
    flat_write $stream [read $source]
    close $source
    file delete $report.$part
}
close $stream
puts [format "flat_timing: %s %s worst %.1f ps between registers, into %s %.1f ps, out of %s %.1f ps" \
    $corner $check_name $worst $block $into $block $out_of]
puts "flat_timing: $corner $check_name from ports [expr {$from_ports eq "" ? "none" : [format %.1f $from_ports]}] ps,\
 to ports [expr {$to_ports eq "" ? "none" : [format %.1f $to_ports]}] ps, for information"
puts "flat_timing: paths in $report"

# Judge the slack
if {$worst < 0} {
    puts [format "flat_timing: FAIL %s %s slack %.1f ps" $corner $check_name $worst]
    exit 1
}
puts "flat_timing: $corner $check_name met"
