# Synthesis of one level

# Level and folders
proc setting {index name fallback} {
    global argv env
    if {[llength $argv] > $index} { return [lindex $argv $index] }
    if {[info exists env($name)] && $env($name) ne ""} { return $env($name) }
    return $fallback
}
set top [setting 0 SYNTH_TOP acm_slice]
set out [setting 1 SYNTH_OUT build/$top]
set rtl_folder [setting 2 SYNTH_RTL rtl]
set sdc_file [setting 3 SYNTH_SDC constraints/$top.sdc]
file mkdir $out
puts "synth: $top from $rtl_folder into $out"

set_thread_count 4

# Platform
if {[info exists env(PLATFORM_DIR)]} {
    set platform $env(PLATFORM_DIR)
} elseif {[info exists env(FLOW_HOME)]} {
    set platform $env(FLOW_HOME)/platforms/asap7
} else {
    set platform /opt/orfs/flow/platforms/asap7
}

# Threshold flavours
# RVT and LVT by default. SLVT (SL) is added only where these miss the clock, and its
# share is checked below against the 35% limit.
set flavours [setting 4 SYNTH_FLAVOURS {R L}]

# Slow corner cells
set libraries {}
foreach flavour $flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]
        if {[llength $found] != 1} { error "synth: no single $group ${flavour}VT SS library in $platform" }
        lappend libraries [lindex $found 0]
    }
}

# Memories
set memories {fakeram_256x64 fakeram_32x46}
foreach memory $memories {
    lappend libraries $platform/lib/NLDM/$memory.lib
}

# Hardened slice
# The top takes the slice's slow timing view where one has been written, else a black box.
set slice_view [setting 5 SYNTH_SLICE_LIB build/acm_slice/acm_slice_SS.lib]
set slice_boxed 0
if {$top ne "acm_slice"} {
    if {[file exists $slice_view]} {
        lappend libraries $slice_view
        puts "synth: acm_slice from $slice_view"
    } else {
        set slice_boxed 1
        puts "synth: acm_slice as a black box (no $slice_view)"
    }
}
foreach library $libraries {
    read_liberty $library
}

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}
flow_source $platform/setRC.tcl

# Barred cells
# Every flop must have a scan twin for the swap after the floorplan, so DFFHQx4 and DFFLQx4
# are barred. Scan flops and clock gates come only from the swap and the wrappers. The small
# xp cells are barred as in the placer's list, because their pins are hard to reach.
set barred {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use $barred
unset_dont_use ICGx1_ASAP7_75t_R

# Synthesis margin
# Paths are built 5% longer than the layout's own derate, since that met more clocks after layout.
set_layout_estimate -figures {derate 0.05}

# Register rules
# Registers keep their names and stored values, so that the RTL check and the scan swap find them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Resets
if {$top eq "acm_top"} {
    set resets {rst_n ring_rst_n trst_n}
} else {
    set resets {rst_n ring_rst_n}
}
set_reset_inputs $resets

# Sources
set package $rtl_folder/acm_pkg.sv
set sources [list $package]
foreach source [lsort [glob $rtl_folder/*.sv]] {
    if {$source ne $package} { lappend sources $source }
}
if {$slice_boxed} {
    read_rtl -top $top -unit_per_file -blackbox acm_slice {*}$sources
} else {
    read_rtl -top $top -unit_per_file {*}$sources
}

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Leave the raw resets untimed here
# In the functional mode a raw reset reaches only synchronizer clears and the slices' pins, but
# synthesis also times it through the test-mode bypass that case analysis cuts in the timer,
# which makes the whole clock look out of reach. Layout times these paths with the real bounds.
set_false_path -from [get_ports $resets]

# Build
set stages $out/equiv/stages
file mkdir $out/equiv
synthesize -effort high -stages $stages
report_results

# Netlist
write_netlist $out/1_synth.v
write_netlist $out/equiv/netlist.v
puts "synth: wrote $out/1_synth.v"

# Reference
write_reference -findings $out/equiv/reference.findings $out/equiv/reference.v

# Reports
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 5 > $out/synth_paths.txt
report_check_types > $out/synth_limits.txt

# Count cells
set counts [dict create all 0 logic 0 buffers 0 ties 0 flops 0 macros 0 R 0 L 0 SL 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts all
    if {[string match fakeram* $master] || $master eq "acm_slice"} {
        dict incr counts macros
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    }
    if {[string match TIE* $master]} {
        dict incr counts ties
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
        dict incr counts buffers
    } else {
        dict incr counts logic
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr counts flops
    }
}
set standard [expr {[dict get $counts all] - [dict get $counts macros]}]
set slvt_share [expr {$standard ? 100.0 * [dict get $counts SL] / $standard : 0.0}]

# Report counts
set summary [open $out/synth_counts.txt w]
foreach line [list \
    "top $top" \
    "cells [dict get $counts all]" \
    "standard_cells $standard" \
    "logic_cells [dict get $counts logic]" \
    "buffers [dict get $counts buffers]" \
    "ties [dict get $counts ties]" \
    "flops [dict get $counts flops]" \
    "macros [dict get $counts macros]" \
    "rvt [dict get $counts R]" \
    "lvt [dict get $counts L]" \
    "slvt [dict get $counts SL]" \
    [format "slvt_share_pct %.1f" $slvt_share] \
    [format "unbuffered_worst_slack_ps %.1f" [worst_slack -max]]] {
    puts "synth: $line"
    puts $summary $line
}
close $summary
if {$slvt_share > 35.0} {
    flow_warning "SLVT is [format %.1f $slvt_share]% of the cells, over the 35% limit"
}

# Equivalence job
# The job runs in the real output folder with its inputs one folder below, as the checker asks.
# Where the reference holds x, an undriven net or a full or parallel case, any netlist value
# may stand for it.
set golden_x free
set findings [open $out/equiv/reference.findings r]
foreach line [split [read $findings] \n] {
    set kind [lindex [split $line] 0]
    if {$kind in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $findings
set clocks [lmap clock [all_clocks] { get_name $clock }]
set job [open $out/equiv/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['equiv/reference.v', 'equiv/reference.v.boxes'\]"
puts $job "  - \['equiv/netlist.v', 'equiv/reference.v.boxes'\]"
puts $job "verilog_design1_top: $top"
puts $job "verilog_design2_top: $top"
puts $job "liberty_files: \[[join [lmap library $libraries { format '%s' [file normalize $library] }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks { format '%s' $clock }] {, }]\]"
puts $job "reset: \{[join [lmap reset $resets { format "%s: 0" $reset }] {, }]\}"
puts $job "reset_cycles: 3"
puts $job "control_rule: off"
puts $job "hints: \['equiv/stages'\]"
puts $job "budget_wall_s: 3600"
puts $job "threads: 4"
close $job
puts "synth: equivalence job in $out/equiv/job.yaml"
