# Final views of the changed top

# Read the libraries and the changed layout
set corners $::env(CORNERS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def 6_final.def
set clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SETTINGS)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/report.tcl

# Save the changed layout
write_db 6_route.odb
write_verilog -remove_cells $fill_masters 6_final.v

# Give the vias their resistance
# As at routing, the cuts take the platform's figures, which the technology LEF leaves out.
set rc_settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set via_figures [regexp -all -inline -line {^set_layer_rc -via (V[0-9]+) -resistance ([-0-9.eE+]+)} [read $rc_settings]]
close $rc_settings
if {![llength $via_figures]} {
    error "eco_final: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
foreach {line via kilohms} $via_figures {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}

# Time the extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef 6_final.spef
read_spef 6_final.spef
report_stage 7_eco
