# Unit sizes by synthesis

# Level, folders and hierarchy
# The settings follow synth.tcl, so that the flat build gives the production netlist's counts
# and the kept build differs from it only by the unit borders.
proc setting {index name fallback} {
    global argv env
    if {[llength $argv] > $index} { return [lindex $argv $index] }
    if {[info exists env($name)] && $env($name) ne ""} { return $env($name) }
    return $fallback
}
set top [setting 0 UNIT_TOP acm_slice]
set out [setting 1 UNIT_OUT build/unit_sizes/$top]
set rtl_folder [setting 2 UNIT_RTL rtl]
set sdc_file [setting 3 UNIT_SDC constraints/$top.sdc]
set hierarchy [setting 4 UNIT_HIERARCHY kept]
if {$hierarchy ni {kept flat}} { error "unit_sizes: hierarchy must be kept or flat, not $hierarchy" }
file mkdir $out
puts "unit_sizes: $top from $rtl_folder into $out, hierarchy $hierarchy"

set_thread_count [setting 6 UNIT_THREADS 2]

# Platform
if {[info exists env(PLATFORM_DIR)]} {
    set platform $env(PLATFORM_DIR)
} elseif {[info exists env(FLOW_HOME)]} {
    set platform $env(FLOW_HOME)/platforms/asap7
} else {
    set platform /opt/orfs/flow/platforms/asap7
}

# Slow corner cells
set flavours [setting 7 UNIT_FLAVOURS {R L}]
set libraries {}
foreach flavour $flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]
        if {[llength $found] != 1} { error "unit_sizes: no single $group ${flavour}VT SS library in $platform" }
        lappend libraries [lindex $found 0]
    }
}

# Memories
set memories {fakeram_256x64 fakeram_32x46}
foreach memory $memories {
    lappend libraries $platform/lib/NLDM/$memory.lib
}

# Hardened slice
# The top needs the slice's slow timing view, as in the production build. A black box would
# change what synthesis may fold at the slice pins.
if {$top ne "acm_slice"} {
    set slice_view [setting 5 UNIT_SLICE_LIB build/acm_slice/acm_slice_SS.lib]
    if {![file exists $slice_view]} { error "unit_sizes: no slice timing view $slice_view" }
    lappend libraries $slice_view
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
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use ICGx1_ASAP7_75t_R

# Margin and register rules
set_layout_estimate -figures {derate 0.05}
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

# Keep every module
# Constants still pass into the modules and unread outputs go, as in the flat build, but no
# logic is shared across a border, so each cell belongs to one unit.
if {$hierarchy eq "kept"} {
    set_keep_hierarchy -all
}

# Sources
set package $rtl_folder/acm_pkg.sv
set sources [list $package]
foreach source [lsort [glob $rtl_folder/*.sv]] {
    if {$source ne $package} { lappend sources $source }
}
read_rtl -top $top -unit_per_file {*}$sources

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file
set_false_path -from [get_ports $resets]

# Build
synthesize -effort high
report_results > $out/results.txt

# Netlist with unit paths
# Every cell name begins with the path of its kept module, so a script can count by unit.
write_netlist -flat -paths $out/netlist.v
puts "unit_sizes: wrote $out/netlist.v"

# Reports
report_cell_usage > $out/cells_by_module.txt
write_register_record -flat -stored $out/registers.tsv
puts "unit_sizes: wrote $out/cells_by_module.txt and $out/registers.tsv"
