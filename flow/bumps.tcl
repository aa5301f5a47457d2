# Bump sources

# Lay out the bumps
# Bumps stand at the bump pitch, centred on the die, VDD and VSS alternating in both
# directions. Each pad feeds the M9 straps of its net that it covers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# Collect the M9 straps
foreach net {VDD VSS} {
    set straps($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps($net) [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}

# Find the points under each pad
set points(VDD) {}
set points(VSS) {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        set found 0
        foreach strap $straps($net) {
            lassign $strap left right bottom top
            set centre [expr {($left + $right) / 2}]
            if {abs($centre - $x) > $bump_pad / 2} continue
            for {set point 0} {$point < $bump_points} {incr point} {
                set at [expr {$y - $bump_pad / 2 + $bump_pad * ($point + 0.5) / $bump_points}]
                if {$at < $bottom || $at > $top} continue
                lappend points($net) [format {["M9", %.3f, %.3f]} $centre $at]
                incr found
            }
        }
        if {!$found} {
            error "bumps: no $net strap on M9 under the bump at $x $y"
        }
    }
}

# Write the sources
set file [open bumps.toml w]
puts $file "# Bump sources of $::env(DESIGN), written by the power grid stage"
puts $file [format "# %d x %d bumps at %.1f um, pads of %.1f um, first at %.3f %.3f um" \
    $columns $rows $bump_pitch $bump_pad $first_x $first_y]
puts $file "\[power\]"
foreach net {VDD VSS} {
    puts $file "sources.$net = \["
    foreach point $points($net) {
        puts $file "    $point,"
    }
    puts $file "\]"
}
close $file
puts [format "bumps: %d x %d bumps, %d VDD and %d VSS source points in bumps.toml" \
    $columns $rows [llength $points(VDD)] [llength $points(VSS)]]
