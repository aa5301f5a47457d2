// Simulation model of the 32x46 SRAM macro
module fakeram_32x46 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [45:0] rd_out;
  input      [4:0]  addr_in;
  input             we_in;
  input      [45:0] wd_in;
  input             clk;
  input             ce_in;

  reg [45:0] mem [0:31];

  // Read the old word, write the new one
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {46{1'bx}};
    end
  end

endmodule
