# Slice floorplan

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl
set block [ord::get_db_block]

# Measure the netlist
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        if {[$master getName] eq $sram_master} {
            lappend srams $inst
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Derive the outline
# The core holds cells and SRAMs at the target utilization, at 3:2 with the long edge west.
# Its width is kept to whole sites on the M5 track pitch (0.432 um) and its height to pairs
# of rows (0.54 um).
foreach library [[ord::get_db] getLibs] {
    set site_object [$library findSite $site]
    if {$site_object ne "NULL"} break
}
set core_needed [expr {($cell_area + $sram_area) / $outline_utilization}]
set core_width [expr {0.432 * ceil(sqrt($core_needed / $outline_aspect) / 0.432)}]
set core_height [expr {0.54 * ceil($core_width * $outline_aspect / 0.54)}]
if {[llength $outline_frozen] == 2} {
    lassign $outline_frozen die_width die_height
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    puts "floorplan: outline frozen at $die_width x $die_height um"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2 + SRAMs %.1f um2 = %.1f um2" $cell_area $sram_area [expr {$cell_area + $sram_area}]]
puts [format "floorplan: core needed %.1f um2 at %.0f%% utilization, height over width %.2f" $core_needed \
    [expr {100 * $outline_utilization}] $outline_aspect]
puts [format "floorplan: core %.3f x %.3f um = %.1f um2 (%.1f%% utilization), die %.3f x %.3f um" \
    $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}] $die_width $die_height]

# Make the rows and tracks
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Sort the SRAMs by bank and way
if {[llength $srams] != $sram_banks * $sram_ways} {
    error "floorplan: found [llength $srams] $sram_master instances, expected [expr {$sram_banks * $sram_ways}]"
}
set sram_at [dict create]
foreach inst $srams {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $sram_bank_pattern $name -> bank] || ![regexp $sram_way_pattern $name -> way]} {
        error "floorplan: no bank and way in the SRAM name $name"
    }
    if {[dict exists $sram_at $bank,$way]} {
        error "floorplan: two SRAMs for bank $bank way $way"
    }
    dict set sram_at $bank,$way $inst
}

# Place the banks
# Columns are counted from the east edge. A row's y is the nearest row boundary, towards the
# middle of the slice, at which the macro pins meet the M4 tracks.
set sram_master_object [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master_object getWidth]]
set sram_height [microns [$sram_master_object getHeight]]
set row_height [microns [$site_object getHeight]]
set site_width [microns [$site_object getWidth]]
for {set bank 0} {$bank < $sram_banks} {incr bank} {
    set orientation [lindex $sram_orientation $bank]
    if {$bank == 0} {
        set y [expr {$row_height * floor(($core_top - $sram_height) / $row_height)}]
        set step [expr {-$row_height}]
    } else {
        set y [expr {$row_height * ceil($core_bottom / $row_height)}]
        set step $row_height
    }
    set bank_y($bank) [macro_row_y $sram_master_object $orientation $y $step $pin_layer]
    for {set way 0} {$way < $sram_ways} {incr way} {
        set from_east [expr {$sram_ways - $way}]
        set x [expr {$core_right - $from_east * $sram_width - ($from_east - 1) * $sram_channel}]
        set x [expr {$site_width * floor($x / $site_width + 1e-9)}]
        place_fixed_macro [dict get $sram_at $bank,$way] $x $bank_y($bank) $orientation
    }
}

# Block the M6 corridors
# The corridors are centred on the slice, with the supply band between them.
set corridor_height [expr {$die_height * $corridor_share / $corridor_count}]
set middle [expr {$die_height / 2}]
set corridors {}
if {$corridor_count == 2} {
    lappend corridors [list [expr {$middle - $corridor_band / 2 - $corridor_height}] [expr {$middle - $corridor_band / 2}]]
    lappend corridors [list [expr {$middle + $corridor_band / 2}] [expr {$middle + $corridor_band / 2 + $corridor_height}]]
} else {
    lappend corridors [list [expr {$middle - $corridor_height / 2}] [expr {$middle + $corridor_height / 2}]]
}
foreach corridor $corridors {
    lassign $corridor low high
    if {$low < $bank_y(1) + $sram_height || $high > $bank_y(0)} {
        error "floorplan: corridor $low..$high overlaps a bank row"
    }
    create_obstruction -region [list 0 $low $die_width $high] -layer $corridor_layer
    puts [format "floorplan: %s corridor %.3f..%.3f um (%.0f tracks)" $corridor_layer $low $high \
        [expr {floor(($high - $low) / [microns [[[ord::get_db_tech] findLayer $corridor_layer] getPitch]])}]]
}

# Place the pins
# The pins run over both corridors and the supply band between them.
set span [list [lindex $corridors 0 0] [lindex $corridors end 1]]
check_pin_groups [place_pin_groups $pin_edge $pin_layer $pin_groups [list $span] $pin_group_gap]
