# Top floorplan

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl
set block [ord::get_db_block]
proc snap_up {value grid} {
    return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

# Find the slices and SRAMs
set slices [dict create]
set job_tables [dict create]
set directories [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    if {$master eq $slice_master && [regexp $slice_pattern $name -> index]} {
        dict set slices $index $inst
    } elseif {$master eq $job_master && [regexp $job_pattern $name -> index]} {
        dict set job_tables $index $inst
    } elseif {$master eq $directory_master && [regexp $directory_pattern $name -> index]} {
        dict set directories $index $inst
    }
}
if {[dict size $slices] != 4 || [dict size $job_tables] != 2 || [dict size $directories] != 4} {
    error "floorplan: found [dict size $slices] slices, [dict size $job_tables] job tables and [dict size $directories] directories"
}
set slice_object [[dict get $slices 0] getMaster]
set slice_width [microns [$slice_object getWidth]]
set slice_height [microns [$slice_object getHeight]]
set job_object [[dict get $job_tables a] getMaster]
set directory_object [[dict get $directories 0] getMaster]

# Measure the top's own logic
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    } elseif {[$master getName] ne $slice_master} {
        set sram_area [expr {$sram_area + $area}]
    }
}

# Derive the die
# The spine holds the top's cells and SRAMs at the spine utilization, over the height of
# two slices and their channel, and at least the directory column, the pin channel and the
# job tables side by side. The slices follow at 0.432 um steps, the common grid of sites
# and M4 and M5 tracks.
set spine_height [expr {2 * $slice_height + $slice_channel_y}]
set spine_for_area [expr {$core_margin + ($cell_area + $sram_area) / $spine_utilization / $spine_height}]
set spine_for_srams [expr {$core_margin + [microns [$directory_object getWidth]] + $spine_channel \
    + [microns [$job_object getWidth]] + $spine_gap}]
set spine_width [snap_up [expr {max($spine_for_area, $spine_for_srams)}] 0.432]
puts [format "floorplan: top cells %.1f um2 + SRAMs %.1f um2 at %.0f%% over %.3f um need a spine of %.3f um, the SRAM column %.3f um" \
    $cell_area $sram_area [expr {100 * $spine_utilization}] $spine_height $spine_for_area $spine_for_srams]
set near_x $spine_width
set far_x [snap_up [expr {$near_x + $slice_width + $slice_channel_x}] 0.432]
set south_y [snap_up $core_margin 0.432]
set north_y [snap_up [expr {$south_y + $slice_height + $slice_channel_y}] 0.432]
set die_width [snap_up [expr {$far_x + $slice_width + $core_margin}] 0.432]
set die_height [snap_up [expr {$north_y + $slice_height + $core_margin}] 0.54]
puts [format "floorplan: slice %.3f x %.3f um, spine %.3f um, channels %.3f and %.3f um" \
    $slice_width $slice_height $spine_width [expr {$far_x - $near_x - $slice_width}] [expr {$north_y - $south_y - $slice_height}]]
puts [format "floorplan: die %.3f x %.3f um = %.4f mm2" $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

# Make the rows and tracks
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the slices
dict for {index inst} $slices {
    set x [expr {$index % 2 ? $far_x : $near_x}]
    set y [expr {$index / 2 ? $south_y : $north_y}]
    place_fixed_macro $inst $x $y R0
}

# Keep the top's logic out of the slice channels
# Cells that the placer spreads into the channels pull their wires through them, and the row
# channel then overflows. Soft blockages keep global placement out and leave room for the
# repeaters that repair puts there.
set channel_x [expr {$near_x + $slice_width}]
set channel_y [expr {$south_y + $slice_height}]
create_blockage -soft -region [list $channel_x $south_y $far_x [expr {$north_y + $slice_height}]]
create_blockage -soft -region [list $near_x $channel_y [expr {$far_x + $slice_width}] $north_y]

# Place the spine SRAMs
# The job tables and directories are centred on the die's height, between the slices'
# pin bands, where the lookup sits. The directories face the job tables across one pin
# channel, and the lookup logic takes the spine on both sides.
set middle [expr {$die_height / 2}]
set job_width [microns [$job_object getWidth]]
set job_height [microns [$job_object getHeight]]
set job_x [expr {0.054 * floor(($near_x - $spine_gap - $job_width) / 0.054)}]
set job_a_y [macro_row_y $job_object R0 [expr {0.27 * ceil(($middle + $sram_gap / 2) / 0.27)}] 0.27 $west_layer]
set job_b_y [macro_row_y $job_object R0 [expr {0.27 * floor(($middle - $sram_gap / 2 - $job_height) / 0.27)}] -0.27 $west_layer]
place_fixed_macro [dict get $job_tables a] $job_x $job_a_y R0
place_fixed_macro [dict get $job_tables b] $job_x $job_b_y R0
set directory_height [microns [$directory_object getHeight]]
set directory_x [expr {0.054 * floor(($job_x - $spine_channel - [microns [$directory_object getWidth]]) / 0.054)}]
set stack [expr {4 * $directory_height + 3 * $sram_gap}]
set y [expr {$middle + $stack / 2 - $directory_height}]
foreach index {0 1 2 3} {
    set y [macro_row_y $directory_object MY [expr {0.27 * floor($y / 0.27)}] -0.27 $west_layer]
    place_fixed_macro [dict get $directories $index] $directory_x $y MY
    set y [expr {$y - $sram_gap - $directory_height}]
}
set spine_low [expr {min($job_b_y, $y + $sram_gap + $directory_height)}]
set spine_high [expr {$job_a_y + $job_height}]
puts [format "floorplan: spine SRAMs from %.3f to %.3f um, pin channel %.3f um" $spine_low $spine_high \
    [expr {$job_x - $directory_x - [microns [$directory_object getWidth]]}]]

# Place the pins
# West pins keep off the SRAM column, whose M4 blockage would close their way in.
set placed [place_pin_groups west $west_layer $west_groups [list \
    [list [expr {$spine_high + $corner_clearance}] [expr {$die_height - $corner_clearance}]] \
    [list $corner_clearance [expr {$spine_low - $corner_clearance}]]] $pin_group_gap]
lappend placed {*}[place_pin_groups north $north_layer $north_groups \
    [list [list $corner_clearance [expr {$near_x - $corner_clearance}]]] $pin_group_gap]
check_pin_groups $placed
