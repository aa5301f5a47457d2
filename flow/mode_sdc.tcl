# Constraints of one mode

# Read the libraries
# Every corner is loaded, so that the port budgets count from the register whose clock arrival
# stands nearest the mean at all three.
set corners {SS TT FF}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}

# Read the routed level
read_db $::env(DB_IN)
read_spef $::env(SPEF)

# Read the constraints
# The mode comes from SIGNOFF_MODE, as in sign-off. The tree is built, so the budgets are set
# against the routed clock arrivals.
set mode $::env(SIGNOFF_MODE)
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write the constraints
set sdc_file $::env(DESIGN).$mode.sdc
write_sdc -digits 4 $sdc_file

# Make the file stand alone
# A driving cell is written with the slow corner's library, which a session at another corner
# lacks, so the library name is dropped. The derates of a macro come once for each corner's
# copy of its library and are kept once.
set stream [open $sdc_file]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set seen {}
foreach line $lines {
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    if {[string match set_* $line] && ![string match {*\\} $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
    }
    lappend kept $line
}
set stream [open $sdc_file w]
puts -nonewline $stream [join $kept "\n"]
close $stream

# Check the written constraints
# The file must stand alone, with each clock, every port delay as a number and the exceptions.
set text [join $kept "\n"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[string first "\ncreate_clock -name $name " $text] < 0} {
        error "mode_sdc: no clock $name in $sdc_file"
    }
}
foreach kind {input output} {
    set delays [regexp -all -line "^set_${kind}_delay " $text]
    set numbers [regexp -all -line "^set_${kind}_delay -?\[0-9.\]+ " $text]
    if {!$delays || $numbers != $delays} {
        error "mode_sdc: $delays ${kind} delays in $sdc_file, $numbers of them as numbers"
    }
}
set exceptions [regexp -all -line {^set_(false_path|max_delay|min_delay|multicycle_path)} $text]
if {!$exceptions} {
    error "mode_sdc: no exceptions in $sdc_file"
}
if {[regexp -line {^\s*source\s|at_mean_arrival|mean_clock_arrival} $text]} {
    error "mode_sdc: $sdc_file still sources or calls the constraints helper"
}
puts [format "mode_sdc: wrote %s, %d clocks, %d input and %d output delays, %d exceptions" \
    $sdc_file [llength [all_clocks]] [regexp -all -line {^set_input_delay } $text] \
    [regexp -all -line {^set_output_delay } $text] $exceptions]
