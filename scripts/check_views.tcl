# Hand-off view check

# Read the settings
proc check_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_views: FAIL no setting $name"
        exit 1
    }
    return $::env($name)
}
proc check_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "check_views: FAIL no file $path"
        exit 1
    }
    return $path
}
proc check_fail {message} {
    puts "check_views: FAIL $message"
    exit 1
}
set side [check_setting CHECK_SIDE]
if {$side ni {full model constraints}} {
    check_fail "side $side is none of full, model and constraints"
}

# Find the port timing
# An input gives its setup and hold check against each clock edge as seen at the port: the delay
# to the register that needs most, less that register's clock arrival, plus its own check. An
# output gives its clock-to-output time from each launching edge. A maximum delay that ignores
# clock latency leaves the launching register's clock arrival out, so it is added back, as a view
# has no other place for it. Maximum delays that end inside the level have nothing to compare with
# in a view and are passed by. A port without a timed path is listed with no value.
proc launch_latency {first clock edge min_max} {
    if {[get_property [$first pin] is_port]} {
        return 0.0
    }
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects [$first pin]] -filter "direction == input"] {
        if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
        return [expr {[get_property $pin arrival_${min_max}_$edge] * 1e-12 - [[sta::find_clock $clock] time $edge]}]
    }
    check_fail "no clock pin of $clock found ahead of [get_full_name [$first pin]]"
}
proc capture_edge {clock time} {
    set found [sta::find_clock $clock]
    set period [get_property [get_clocks $clock] period]
    set offset [expr {fmod($time * 1e12 - [$found time rise] * 1e12, $period)}]
    return [expr {abs($offset) < 0.01 || abs($offset - $period) < 0.01 ? "rise" : "fall"}]
}
proc keep_figure {figures_name key value larger} {
    upvar $figures_name figures
    if {![dict exists $figures $key] || ($larger ? $value > [dict get $figures $key] : $value < [dict get $figures $key])} {
        dict set figures $key $value
    }
}
proc port_timing {} {
    set figures {}
    set listed {}
    foreach port [get_ports * -filter "direction == input"] {
        set name [get_full_name $port]
        foreach min_max {max min} check {setup hold} {
            dict set listed $name,$check 1
            set ends [find_timing_paths -from $port -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1]
            if {![llength $ends]} continue
            set start [[lindex [[lindex $ends 0] points] 0] arrival]
            foreach end $ends {
                if {[$end is_unconstrained]} continue
                set clock [$end target_clk]
                set clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
                set to_port [get_property [$end pin] is_port]
                if {$clock eq "-" && !$to_port} continue
                set kind [expr {$to_port ? "${check}_through" : $check}]
                set latency 0.0
                if {$clock ne "-"} {
                    set latency [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
                    set clock $clock/[capture_edge $clock [$end target_clk_time]]
                }
                set delay [expr {[$end data_arrival_time] - $start}]
                set value [expr {$min_max eq "max" ? $delay - $latency + [$end margin] : $latency + [$end margin] - $delay}]
                keep_figure figures [list $name $kind $clock] $value 1
            }
        }
    }
    foreach port [get_ports * -filter "direction == output"] {
        set name [get_full_name $port]
        foreach min_max {max min} check {output_max output_min} {
            dict set listed $name,$check 1
            # Read up to 200 paths, enough for every launching clock and edge to show
            foreach end [find_timing_paths -to $port -path_delay $min_max -group_path_count 200 -endpoint_path_count 200] {
                if {[$end is_unconstrained]} continue
                set first [lindex [$end points] 0]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$first tag] -> clock mark]} continue
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set value [expr {[$end data_arrival_time] - [[sta::find_clock $clock] time $edge]}]
                if {[$end is_path_delay]} {
                    set value [expr {$value + [launch_latency $first $clock $edge $min_max]}]
                }
                keep_figure figures [list $name $check $clock/$edge] $value [expr {$min_max eq "max"}]
            }
        }
    }

    # List the figures
    set rows {}
    dict for {key value} $figures {
        lassign $key name check clock
        dict unset listed $name,[regsub {_through$} $check ""]
        lappend rows [list $name $check $clock [format %.2f [expr {$value * 1e12}]]]
    }
    foreach key [dict keys $listed] {
        lassign [split $key ,] name check
        lappend rows [list $name $check - -]
    }
    return [lsort -index 0 [lsort -index 1 $rows]]
}

# Keep the constraints that a one-cell view can take
# Commands on the level's own cells, pins and nets and the derates of its macros have nothing to
# name in the view and are left out, and so is the design's name. The level's own derates stay,
# because a view's delay arcs carry none while its checks carry them already.
proc port_constraints {sdc_file} {
    set stream [open $sdc_file]
    set text [string map [list "\\\n" " "] [read $stream]]
    close $stream
    set kept {}
    foreach line [split $text "\n"] {
        set command [lindex [regexp -inline {^\S+} $line] 0]
        if {$command ni {create_clock set_clock_uncertainty set_propagated_clock set_input_delay
            set_output_delay set_load set_case_analysis set_false_path set_max_delay set_min_delay
            set_multicycle_path set_timing_derate}} continue
        if {[regexp {get_(pins|cells|nets|lib_cells)} $line]} continue
        lappend kept $line
    }
    return $kept
}

# Time the routed level
# The level is loaded with the libraries, parasitics and constraints that its views were written
# from. The constraints are read before the tree is marked as built, so that port delays count
# from the clock edge alone, and clock uncertainty is set to 0, since a view carries none.
if {$side eq "full"} {
    set corner [check_setting CORNER]
    source $::env(FLOW_DIR)/load.tcl
    set_propagated_clock [all_clocks]
    read_spef [check_file [check_setting SPEF]]
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]

    # Write the port constraints for the view
    set written [check_setting PORT_SDC].full
    write_sdc -digits 4 $written
    set lines [port_constraints $written]
    foreach line $lines {
        if {[regexp {^set_(max|min)_delay } $line] && ![string match "* -ignore_clock_latency *" $line]} {
            check_fail "a path delay keeps clock latency, which this check does not time: $line"
        }
    }
    set stream [open [check_setting PORT_SDC] w]
    puts $stream [join $lines "\n"]
    close $stream
    puts "check_views: [llength $lines] port constraints written to [check_setting PORT_SDC]"

    # Write the port timing
    set rows [port_timing]
    set stream [open [check_setting TABLE] w]
    foreach row $rows {
        puts $stream [join $row "\t"]
    }
    close $stream
    puts "check_views: $corner timing of [llength $rows] port checks of $::env(DESIGN) written to [check_setting TABLE]"
    exit
}

# Read a level's constraints alone
# The level's netlist is read with its cells and macros, and the constraints of one mode are read
# and written back. Every command must come back, or some object was not found.
proc sdc_commands {sdc_file} {
    set stream [open $sdc_file]
    set text [string map [list "\\\n" " "] [read $stream]]
    close $stream
    set commands {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        regsub {^(set_driving_cell) -library \S+} $line {\1} line
        lappend commands [regsub -all {\s+} $line " "]
    }
    return [lsort $commands]
}
if {$side eq "constraints"} {
    set design [check_setting DESIGN]
    set sdc_file [check_file [check_setting SDC_FILE]]
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach library [check_setting LIBS_[check_setting CORNER]] {
        read_liberty [check_file $library]
    }
    read_verilog [check_file [check_setting NETLIST]]
    link_design $design
    if {[catch {read_sdc $sdc_file} error]} {
        check_fail "$sdc_file does not read on its own: $error"
    }
    set written [check_setting WRITTEN_SDC]
    write_sdc -digits 4 $written
    set given [sdc_commands $sdc_file]
    set read_back [sdc_commands $written]
    set lost {}
    foreach command $given {
        set at [lsearch -exact -sorted $read_back $command]
        if {$at < 0} {
            lappend lost $command
        } else {
            set read_back [lreplace $read_back $at $at]
        }
    }
    if {[llength $lost] || [llength $read_back]} {
        foreach command [lrange $lost 0 4] {
            puts "check_views: not read back: [string range $command 0 200]"
        }
        foreach command [lrange $read_back 0 4] {
            puts "check_views: read back but not given: [string range $command 0 200]"
        }
        check_fail "[file tail $sdc_file] lost [llength $lost] of [llength $given] commands when read alone"
    }
    puts "check_views: [file tail $sdc_file] reads alone on [file tail [check_setting NETLIST]], all [llength $given] commands read back"
    exit
}

# Read the views as the chip does
set corner [check_setting CORNER]
set design [check_setting DESIGN]
set view_lef [check_setting VIEW_LEF]
set view_lib [check_setting VIEW_LIB]
foreach lef [concat [check_setting TECH_LEF] [check_setting CELL_LEFS] $view_lef] {
    if {[catch {read_lef [check_file $lef]} error]} {
        check_fail "read_lef $lef: $error"
    }
}
if {[catch {read_liberty [check_file $view_lib]} error]} {
    check_fail "read_liberty $view_lib: $error"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    check_fail "[file tail $view_lef] holds no macro $design"
}
set cell [get_lib_cells -quiet */$design]
if {![llength $cell]} {
    check_fail "[file tail $view_lib] holds no cell $design"
}
puts "check_views: read [file tail $view_lef] and [file tail $view_lib] without error"

# Compare the pins of both views
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $mterm
        continue
    }
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
}
set unmatched {}
foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins]]] {
    set lef_direction [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : "none"}]
    set lib_direction [expr {[dict exists $lib_pins $name] ? [dict get $lib_pins $name] : "none"}]
    if {$lef_direction ne $lib_direction} {
        lappend unmatched "$name (LEF $lef_direction, Liberty $lib_direction)"
    }
}
if {[llength $unmatched]} {
    check_fail "[llength $unmatched] pins differ between the views: [lrange $unmatched 0 4]"
}
puts "check_views: [dict size $lef_pins] signal pins alike in both views"

# Check the supply pins
foreach net {VDD VSS} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        check_fail "[file tail $view_lef] has no pin $net"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr shapes [[$box getTechLayer] getName]
        }
    }
    foreach layer [check_setting SUPPLY_LAYERS] {
        if {![dict exists $shapes $layer]} {
            check_fail "$net has no pin shape on $layer in [file tail $view_lef]"
        }
    }
    puts "check_views: $net pin shapes by layer: $shapes"
}

# Wrap the view in a chip
set buses {}
set directions {}
set scalars {}
dict for {name direction} $lef_pins {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        dict lappend buses $base $index
        dict set directions $base $direction
    } else {
        lappend scalars $name
        dict set directions $name $direction
    }
}
set ports {}
set declarations {}
set connections {}
foreach name $scalars {
    lappend ports $name
    lappend declarations "  [dict get $directions $name] $name;"
    lappend connections ".$name\($name\)"
}
dict for {name indices} $buses {
    lappend ports $name
    lappend declarations "  [dict get $directions $name] \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
    lappend connections ".$name\($name\)"
}
set wrapper [check_setting WRAPPER]
set stream [open $wrapper w]
puts $stream "module ${design}_chip ([join $ports {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  $design u_view ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
if {[catch {read_verilog $wrapper; link_design ${design}_chip} error]} {
    check_fail "the one-cell chip does not link: $error"
}
if {[catch {read_sdc [check_file [check_setting PORT_SDC]]} error]} {
    check_fail "the port constraints do not read on the view: $error"
}
set_propagated_clock [all_clocks]
puts "check_views: [file tail $wrapper] linked with one $design and the port constraints of the routed level"

# Compare the port timing
# A figure passes within 1% of the routed level's or 5 ps, whichever is larger.
set routed {}
set stream [open [check_file [check_setting TABLE]]]
foreach line [split [string trim [read $stream]] "\n"] {
    lassign [split $line "\t"] name check clock value
    dict set routed [list $name $check $clock] $value
}
close $stream
set view {}
foreach row [port_timing] {
    lassign $row name check clock value
    dict set view [list $name $check $clock] $value
}
set worst {}
set counts {}
set failures {}
set untimed 0
set table [open [check_setting COMPARISON] w]
puts $table "port\tcheck\tclock\trouted_ps\tview_ps\tdifference_ps\tlimit_ps\tverdict"
foreach key [lsort -unique [concat [dict keys $routed] [dict keys $view]]] {
    lassign $key name check clock
    set routed_value [expr {[dict exists $routed $key] ? [dict get $routed $key] : "-"}]
    set value [expr {[dict exists $view $key] ? [dict get $view $key] : "-"}]
    if {$clock eq "-" && $value eq "-" && $routed_value eq "-"} {
        incr untimed
        continue
    }
    dict incr counts $check
    if {$value eq "-" || $routed_value eq "-"} {
        lappend failures "$name $check against $clock: $routed_value ps in the routed level, $value ps in the view"
        puts $table "$name\t$check\t$clock\t$routed_value\t$value\t-\t-\tFAIL"
        continue
    }
    set difference [expr {$value - $routed_value}]
    set limit [expr {max(5.0, 0.01 * abs($routed_value))}]
    set verdict [expr {abs($difference) > $limit ? "FAIL" : "pass"}]
    puts $table [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%s" $name $check $clock $routed_value $value $difference $limit $verdict]
    if {$verdict eq "FAIL"} {
        lappend failures [format "%s %s against %s: view %.2f ps, routed %.2f ps, difference %+.2f ps over %.2f" \
            $name $check $clock $value $routed_value $difference $limit]
    }
    if {![dict exists $worst $check] || abs($difference) > abs([lindex [dict get $worst $check] 1])} {
        dict set worst $check [list $name $difference $value $routed_value $clock]
    }
}
close $table

# Report the comparison
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
foreach check {setup hold output_max output_min} {
    if {![dict exists $worst $check]} {
        incr total
        lappend failures "no $check figure compared"
    }
}
foreach check [lsort [dict keys $worst]] {
    lassign [dict get $worst $check] name difference value routed_value clock
    puts [format "check_views: %s %-13s %4d figures, worst difference %+.2f ps at %s against %s (view %.2f, routed %.2f ps)" \
        $corner $check [dict get $counts $check] $difference $name $clock $value $routed_value]
}
puts "check_views: $untimed ports untimed in both, the clocks and the ports held by case analysis among them"
foreach failure $failures {
    puts "check_views: FAIL $failure"
}
puts "check_views: $corner [expr {$total - [llength $failures]}] passed, [llength $failures] failed"
exit [expr {[llength $failures] > 0}]
