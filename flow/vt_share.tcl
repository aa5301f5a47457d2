# Threshold flavours by unit

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

# Name a cell's flavour by its master's suffix
proc flavour {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        return [dict get {SL SLVT L LVT R RVT} $suffix]
    }
    return ""
}

# Name the unit of a named register or gate
# Instances keep their module path up to the last dot; indices fold so that copies share a unit.
proc named_unit {name} {
    set name [string map {\\ ""} $name]
    if {![regexp {^(.*)\.[^.]+$} $name -> path]} {
        return ""
    }
    set unit [lindex [split $path .] 0]
    return [regsub -all {\[[0-9]+\]} $unit {[*]}]
}

# Find the unit that an unnamed cell feeds
# The search follows outputs forward, breadth first, to the first instance with a module path.
proc fanout_unit {inst} {
    set seen [dict create [$inst getName] 1]
    set front [list $inst]
    for {set depth 0} {$depth < 40 && [llength $front]} {incr depth} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set target [$load getInst]
                    set name [$target getName]
                    if {[dict exists $seen $name]} continue
                    dict set seen $name 1
                    set unit [named_unit $name]
                    if {$unit ne ""} {
                        return $unit
                    }
                    lappend next $target
                }
                if {[llength [$net getBTerms]]} {
                    return "ports"
                }
            }
        }
        set front $next
    }
    return "unreached"
}

# Count cells by unit and flavour
# Taps, fill, spares and macros carry no logic and are left out. The clock tree's buffers and
# gates count as a unit of their own.
set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set kind [flavour $master]
    if {$kind eq ""} continue
    set name [$inst getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [string match spare_* $name]} continue
    if {[regexp {^(clkbuf|clkload|sram_clock|cts)} $name] || [string match ICG* $master]} {
        set unit "clock tree"
    } else {
        set unit [named_unit $name]
        if {$unit eq ""} {
            set unit [fanout_unit $inst]
        }
    }
    dict incr counts "$unit,$kind"
    dict incr counts "$unit,all"
    dict incr counts "level,$kind"
    dict incr counts "level,all"
}

# Write the table
set units [lsort -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]]
set units [concat [lsearch -all -inline -not $units level] level]
set report [open $::env(REPORT) w]
puts $report "# Cells of $::env(DESIGN) by unit and threshold flavour, from $::env(DEF_IN)"
puts $report [format "%-28s %7s %7s %7s %7s %7s" unit cells RVT LVT SLVT SLVT_pct]
foreach unit $units {
    set row {}
    foreach kind {all RVT LVT SLVT} {
        lappend row [expr {[dict exists $counts "$unit,$kind"] ? [dict get $counts "$unit,$kind"] : 0}]
    }
    set share [expr {100.0 * [lindex $row 3] / [lindex $row 0]}]
    puts $report [format "%-28s %7d %7d %7d %7d %7.1f" $unit {*}$row $share]
}
close $report
puts "vt_share: [dict get $counts level,all] cells of $::env(DESIGN) in $::env(REPORT)"
