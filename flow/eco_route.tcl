# Routing of the changed nets

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def 7_eco_netlist.def
set block [ord::get_db_block]
source $::env(SETTINGS)
source $::env(ECO_SETTINGS)

# Read the nets to route
set stream [open 7_eco_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
    if {[$block findNet $name] eq "NULL"} { error "eco_route: no net $name" }
    dict set changed $name 1
}
close $stream

# Hold every other net
# The router moves neighbouring wires, clock trunks included, whatever their wire type. Each
# routed net that is not to change is therefore made special, its wire shapes turned into
# special wires, so that the router sees them only as obstructions.
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $changed [$net getName]]} { error "eco_route: changed net [$net getName] still has wires" }
    set special [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} { set via [odb::dbShape_getVia $shape] }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[odb::dbShape_xMin $shape] - [$box xMin]}] \
                [expr {[odb::dbShape_yMin $shape] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
                [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held with $held_shapes shapes, [dict size $changed] nets to route"

# Route the changed nets
# Signal nets stay low and clock leaves on the clock layers, as settings_eco.tcl gives.
set_routing_layers -signal $eco_signal_layers -clock $eco_clock_layers
global_route -congestion_report_file 7_eco_congestion.rpt
set_thread_count $eco_route_threads
detailed_route -output_drc 7_eco_drc.rpt -droute_end_iter 64 -verbose 1
set report [open 7_eco_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} {
    error "eco_route: 7_eco_drc.rpt lists violations in a form this script does not read"
}
puts "eco_route: $violations router violations in 7_eco_drc.rpt"
write_def 7_eco_routed.def
if {$violations} {
    error "eco_route: $violations router violations left"
}
