# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the free stretches of each row
# Fixed cells (taps, macros and their halos) and placement blockages take sites away. A row
# is kept as its y, height, orientation, site width and free stretches in database units.
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set halo_x 0
    set halo_y 0
    if {[[$inst getMaster] isBlock]} {
        lassign $spare_macro_halo halo_x halo_y
        set halo_x [expr {round($halo_x * $dbu)}]
        set halo_y [expr {round($halo_y * $dbu)}]
    }
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows [dict create]
set row_height 0
set row_base {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set taken {}
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
            lappend taken [list $x0 $x1]
        }
    }
    set free {}
    set start [$box xMin]
    foreach interval [lsort -integer -index 0 $taken] {
        lassign $interval x0 x1
        if {$x0 > $start} { lappend free [list $start $x0 [$box xMin] $site_width] }
        set start [expr {max($start, $x1)}]
    }
    if {$start < [$box xMax]} { lappend free [list $start [$box xMax] [$box xMin] $site_width] }
    set row_y [$box yMin]
    set row_height [$box dy]
    if {$row_base eq "" || $row_y < $row_base} { set row_base $row_y }
    if {[dict exists $rows $row_y]} {
        dict set rows $row_y free [lsort -integer -index 0 [concat [dict get $rows $row_y free] $free]]
    } else {
        dict set rows $row_y [dict create orient [$row getOrient] free $free]
    }
}
set spare_taken {}

# Fit a group's cells into rows from a point upward
# Cells go left to right from the point's site, up to the group's width in each row, skip
# taken sites and stay inside the region. Returns a list of {master x y orientation}, or {}
# where the group does not fit.
proc spare_fit {x y masters} {
    global rows row_height row_base dbu spare_row_width spare_region_box spare_taken
    lassign $spare_region_box region_x0 region_y0 region_x1 region_y1
    set row_y [expr {$row_base + (($y - $row_base) / $row_height) * $row_height}]
    set limit [expr {round($spare_row_width * $dbu)}]
    set placed {}
    set pending $masters
    while {[llength $pending]} {
        if {![dict exists $rows $row_y] || $row_y < $region_y0 || $row_y + $row_height > $region_y1} { return {} }
        set orient [dict get $rows $row_y orient]
        set free [dict get $rows $row_y free]
        set cursor $x
        set start $x
        while {[llength $pending]} {
            set master [lindex $pending 0]
            set width [$master getWidth]
            set fits 0
            foreach stretch $free {
                lassign $stretch free_x0 free_x1 origin site_width
                if {$cursor < $free_x0} { set cursor $free_x0 }
                set cursor [expr {$origin + (($cursor - $origin + $site_width - 1) / $site_width) * $site_width}]
                if {$cursor + $width <= $free_x1} { set fits 1; break }
            }
            foreach box $spare_taken {
                lassign $box taken_x0 taken_y taken_x1
                if {$taken_y == $row_y && $cursor < $taken_x1 && $cursor + $width > $taken_x0} { return {} }
            }
            if {!$fits || $cursor + $width - $start > $limit} break
            if {$cursor < $region_x0 || $cursor + $width > $region_x1} { return {} }
            lappend placed [list $master $cursor $row_y $orient]
            set cursor [expr {$cursor + $width}]
            set pending [lrange $pending 1 end]
        }
        if {[llength $pending] && ![llength $placed]} { return {} }
        incr row_y $row_height
        if {[llength $pending] && $row_y - [lindex $placed 0 2] >= round($::spare_group_height * $dbu)} { return {} }
    }
    return $placed
}

# Build the list of masters of one group
set group_masters {}
set group_kinds {}
foreach {kind master_name count} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    for {set k 0} {$k < $count} {incr k} {
        lappend group_masters $master
        lappend group_kinds "$kind$k"
    }
}
if {[lsearch -exact $group_kinds tielo0] < 0} { error "spares: the group holds no tielo cell" }

# Set the region and the grid
# The grid, of spare_pitch in x and y (one value for both), starts half a pitch inside the
# region. A point whose group does not fit is moved by whole search steps around it, nearest
# first, up to half a pitch.
if {[llength $spare_region]} {
    lassign $spare_region region_x0 region_y0 region_x1 region_y1
    set spare_region_box [list [expr {round($region_x0 * $dbu)}] [expr {round($region_y0 * $dbu)}] \
        [expr {round($region_x1 * $dbu)}] [expr {round($region_y1 * $dbu)}]]
} else {
    set spare_region_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}
lassign $spare_region_box region_x0 region_y0 region_x1 region_y1
lassign [concat $spare_pitch $spare_pitch] pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $dbu)}]
set pitch_y [expr {round($pitch_y * $dbu)}]
set points {}
for {set y [expr {$region_y0 + $pitch_y / 2}]} {$y < $region_y1} {incr y $pitch_y} {
    for {set x [expr {$region_x0 + $pitch_x / 2}]} {$x < $region_x1} {incr x $pitch_x} {
        lappend points [list $x $y grid]
    }
}

# Add a group beside each named unit
# The unit's place is the mean of its placed cells.
foreach unit $spare_units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string first "$unit." [$inst getName]] != 0 || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {!$count} { error "spares: no placed cell of unit $unit" }
    lappend points [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $unit]
}

# Order the search offsets by distance
set step [expr {round($spare_search_step * $dbu)}]
set offsets {}
for {set dy [expr {-$pitch_y / 2}]} {$dy <= $pitch_y / 2} {incr dy $step} {
    for {set dx [expr {-$pitch_x / 2}]} {$dx <= $pitch_x / 2} {incr dx $step} {
        lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
    }
}
set offsets [lsort -real -index 0 $offsets]

# Place each group
set groups {}
foreach point $points {
    lassign $point x y origin
    set best {}
    foreach offset $offsets {
        lassign $offset distance dx dy
        set best [spare_fit [expr {$x + $dx}] [expr {$y + $dy}] $group_masters]
        if {[llength $best]} break
    }
    if {![llength $best]} {
        puts [format "spares: no room for a group at %.1f %.1f um (%s)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $origin]
        continue
    }
    foreach cell $best {
        lassign $cell master cell_x cell_y
        lappend spare_taken [list $cell_x $cell_y [expr {$cell_x + [$master getWidth]}]]
    }
    lappend groups [list $origin $best]
}

# Create, tie and fix the cells
# Every input, clock pins included, joins the group's tie-low net, so that the router wires
# it on M2 or above and a metal-only change can take it over. Outputs stay open. The gates are
# held against repair; the flops are not, since the tree builder stops at a held flop.
set number 0
set created 0
foreach group $groups {
    lassign $group origin cells
    set name [format "%s_g%02d" $spare_prefix $number]
    set low_net [odb::dbNet_create $block "${name}_low"]
    set insts {}
    foreach kind $group_kinds cell $cells {
        lassign $cell master x y orient
        set inst [odb::dbInst_create $block $master "${name}_$kind"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { $iterm connect $low_net }
        }
        lappend insts $inst
        incr created
    }
    [[$block findInst "${name}_tielo0"] findITerm L] connect $low_net
    set_dont_touch [get_nets "${name}_low"]
    foreach inst $insts {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    puts [format "spares: %s at %.2f %.2f um (%s), %d cells" $name \
        [expr {double([lindex $cells 0 1]) / $dbu}] [expr {double([lindex $cells 0 2]) / $dbu}] $origin [llength $insts]]
    incr number
}
puts "spares: $number groups, $created cells"
