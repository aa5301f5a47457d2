# Design loading

# Read libraries
# CORNERS loads several corners into one session, the first of them the main one, for the
# stages that repair setup and hold together.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
    set corner [lindex $corners 0]
    define_corners {*}$corners
    foreach session_corner $corners {
        foreach library $::env(LIBS_$session_corner) {
            read_liberty -corner $session_corner $library
        }
    }
} else {
    set corners $corner
    foreach library $::env(LIBS_$corner) {
        read_liberty $library
    }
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
puts "load: $::env(DESIGN) at $corners, [llength [get_cells *]] cells"
