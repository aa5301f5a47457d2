# Mutant proof faults

# Let the adder pass a tiny result through unflushed
s/end else if (exp_final <= 10'sd0) begin/end else if (1'b0) begin/

# Round every word up
s/^  assign round_up = fp32\[15\] .*/  assign round_up = 1'b1;/

# Leave bank 0 disabled for the issue stage and for writes
s/bank_ce\[bank\] <= write_claim\[bank\] || issue_read_bank || drain_read_bank;/bank_ce[bank] <= (bank == 0 ? 1'b0 : write_claim[bank] || issue_read_bank) || drain_read_bank;/

# Let a dropped beat 0 mark the sums of its context valid
s/assign accumulating = issue_go \& issue_first \& (issue_write | issue_complete);/assign accumulating = issue_go \& issue_first;/
