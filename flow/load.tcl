# Design loading

# Read libraries
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LIBS_$corner) {
    read_liberty $library
}

# Read the design
if {[info exists ::env(DB_IN)]} {
    read_db $::env(DB_IN)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}

# Read constraints
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SETTINGS)
puts "load: $::env(DESIGN) at the $corner corner, [llength [get_cells *]] cells"
