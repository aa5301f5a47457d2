# Slice constraints

# Select mode
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift mbist}} {
    error "acm_slice.sdc: unknown mode $mode"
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

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Test controls
set test_value [expr {$mode eq "shift" ? 1 : 0}]
# Shift holds scan_en and test_mode at 1, the functional and MBIST modes hold both at 0.
set_case_analysis $test_value [get_ports {scan_en test_mode}]

# Drive inputs from the spine
# Every input, clocks included, is driven by a buffer of the top. Set SDC_FOR_VIEWS to leave the
# drivers out when the block's timing views are written, since the view would carry them in every arc.
if {!([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Load outputs
# A far slice's outputs drive an unbuffered M6 wire over the near slice to the spine (about 130 um
# at 0.18 fF/um), plus the input of the first buffer there.
set_load 25 [all_outputs]

# Port budgets
# Every pin is registered inside the slice, and the top meets it with one register stage in the
# spine. The top's share is the spine register's clock-to-output (about 100 ps at SS), two spine
# buffers and up to 130 um of M6 to a far slice, about 250 ps in all, plus the skew between the
# top's and the slice's clock trees. Inputs therefore arrive 40% of the period (400 ps) after the
# clock and outputs are due 40% before it, which leaves the slice 60% for its pin and register.
source /opt/signoff/sdc.tcl
set port_share 0.4

# Core clock ports
set outside [at_mean_arrival clk]
set clk_budget [expr {round($port_share * $clk_period)}]

# Accumulate stream
set accumulate_inputs [get_ports {acc_valid acc_data* acc_ctx* acc_gen* acc_src* acc_beat* acc_job* acc_chunk* acc_parent* acc_live* acc_partial}]
set_input_delay {*}$outside -max $clk_budget $accumulate_inputs
set_input_delay {*}$outside -min 0 $accumulate_inputs
set_output_delay {*}$outside -max $clk_budget [get_ports acc_ready]
set_output_delay {*}$outside -min 0 [get_ports acc_ready]

# Egress
set egress_outputs [get_ports {egr_valid egr_data* egr_parent* egr_job* egr_chunk* egr_beat* egr_partial}]
set_output_delay {*}$outside -max $clk_budget $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max $clk_budget [get_ports egr_ready]
set_input_delay {*}$outside -min 0 [get_ports egr_ready]

# Prunes
set prune_inputs [get_ports {port_down* tmo_valid tmo_ctx* tmo_gen*}]
set_input_delay {*}$outside -max $clk_budget $prune_inputs
set_input_delay {*}$outside -min 0 $prune_inputs

# Frees
set free_outputs [get_ports {free_valid free_ctx* free_gen* free_job* free_chunk*}]
set_output_delay {*}$outside -max $clk_budget $free_outputs
set_output_delay {*}$outside -min 0 $free_outputs
set_input_delay {*}$outside -max $clk_budget [get_ports free_ready]
set_input_delay {*}$outside -min 0 [get_ports free_ready]

# Memory test
set_input_delay {*}$outside -max $clk_budget [get_ports bist_start]
set_input_delay {*}$outside -min 0 [get_ports bist_start]
set_output_delay {*}$outside -max $clk_budget [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail}]

# Scan
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max $clk_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $clk_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Ring clock ports
set outside [at_mean_arrival ring_clk]
set ring_budget [expr {round($port_share * $ring_period)}]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$outside -max $ring_budget $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max $ring_budget $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Resets
# The raw resets are asserted asynchronously and enter only the reset synchronizers (and their
# bypass in test mode). Bound each to one period of its clock and drop its hold check, since
# release is synchronized inside.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]

# Ring station crossings
# Requests and answers cross by a four-phase handshake through two-flop synchronizers, with the
# address and data held until the other side acknowledges. Bound every path between the clocks to
# one core period, which is shorter than the synchronizer's latency, and drop the hold checks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
