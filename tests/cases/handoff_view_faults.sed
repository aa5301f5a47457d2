# Hand-off view faults

# Time egr_data[300] from the falling edge of clk
/^    pin("egr_data\[300\]") {$/,/^    }$/s/timing_type : rising_edge;/timing_type : falling_edge;/

# Check egr_ready[3] against the falling edge of clk
/^    pin("egr_ready\[3\]") {$/,/^    }$/s/timing_type : \(setup\|hold\)_rising;/timing_type : \1_falling;/
