# Top level constraints

# Select mode
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift mbist}} {
    error "acm_top.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]

# Ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Test clock
set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they take 10% in place of 5%.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Test controls
set test_value [expr {$mode eq "shift" ? 1 : 0}]
# Shift holds scan_en and test_mode at 1, the functional and MBIST modes hold both at 0.
set_case_analysis $test_value [get_ports {scan_en test_mode}]

# Drive inputs
# Set SDC_FOR_VIEWS to leave the drivers out when timing views are written.
if {!([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Load outputs
# Each output drives about 50 um of wire (0.18 fF/um) to the switch and one cell input there.
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Core clock ports
set outside [at_mean_arrival clk]

# Switch inputs
# Ingress, credits and egress ready all come from the switch's own registers, so they share the
# ingress budget.
set switch_inputs [get_ports {ing_valid* ing_data* ing_job* ing_chunk* ing_src* ing_beat* egr_ready* crd_valid crd_port*}]
set_input_delay {*}$outside -max 550 $switch_inputs
set_input_delay {*}$outside -min 0 $switch_inputs

# Switch outputs
# The readies that go back to the switch are due as early as the egress data.
set switch_outputs [get_ports {ing_ready* crd_ready egr_valid* egr_data* egr_parent* egr_job* egr_chunk* egr_beat* egr_partial*}]
set_output_delay {*}$outside -max 500 $switch_outputs
set_output_delay {*}$outside -min 0 $switch_outputs

# Port down
set_input_delay {*}$outside -max 450 [get_ports port_down*]
set_input_delay {*}$outside -min 0 [get_ports port_down*]

# Scan
# Scan data moves only in shift mode, where the tester takes 40% of the 10 ns period. In the
# functional and MBIST modes scan_en holds every chain off and the tester holds the scan ports
# still, so they take only 10% of the core period, which leaves the wire from the north edge
# to the far slices' chains its share.
set scan_budget [expr {round(($mode eq "shift" ? 0.4 : 0.1) * $clk_period)}]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Ring clock ports
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$outside -max 4000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Test access port
# TDO is launched on the falling edge of tck and sampled on the next rising edge.
set outside [at_mean_arrival tck]
set tap_inputs [get_ports {tms tdi}]
set_input_delay {*}$outside -max 8000 $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs
set_output_delay {*}$outside -max 8000 [get_ports tdo]
set_output_delay {*}$outside -min 0 [get_ports tdo]

# Resets
# The raw resets are asserted asynchronously and enter only reset synchronizers (and their bypass
# in test mode), here and in each slice. Bound each to one period of its clock and drop its hold
# check, since release is synchronized inside.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $tck_period
set_false_path -hold -from [get_ports trst_n]
# The slices take the raw resets into their own synchronizers, so the same bounds end at their pins.
set_max_delay -ignore_clock_latency -to [get_pins u_slice*/rst_n] $clk_period
set_max_delay -ignore_clock_latency -to [get_pins u_slice*/ring_rst_n] $ring_period

# Ring station crossings
# Requests and answers cross by a four-phase handshake through two-flop synchronizers, with the
# address and data held until the other side acknowledges. Bound every path between the clocks to
# one core period, which is shorter than the synchronizer's latency, and drop the hold checks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# MBIST crossings
# The MBIST start pulse and the done and fail levels cross between tck and clk through two-flop
# synchronizers, with the status held stable while it is read. The start is bound as the ring's.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Bound the status to half a core period
# The fail flags are registered one clk period ahead of done, so that a tck edge that sees done
# also sees every fail bit. That holds while the slowest flag path less the fastest done path,
# plus the launch skew between their registers, stays under one period. Half a period for every
# path leaves the other half for the skew, which is below the tree's insertion delay.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] [expr {$clk_period / 2}]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
