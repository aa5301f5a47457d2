// Bank read property for the mutant proofs

// Load read data only from a bank that the last edge enabled
// While MBIST holds the macros, their pins come from the test port, which bank_ce cannot reach.
module accumulate_read_props (
  input logic       clk,
  input logic       rst_n,
  input logic       bist_sel,
  input logic [1:0] bank_ce,
  input logic       read_return,
  input logic       return_bank
);
  logic       started = 1'b0;
  logic       bist_sel_last;
  logic [1:0] bank_ce_last;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    bist_sel_last <= bist_sel;
    bank_ce_last <= bank_ce;
  end

  // Start in reset
  always_comb
    if (!started)
      assume (!rst_n);

  always_comb
    if (started)
      assert (!read_return || bist_sel_last || bank_ce_last[return_bank]);
endmodule

bind acm_slice_accumulate accumulate_read_props u_read_props (.*);
