// Reset synchronizer
module acm_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Hand reset control to the tester in test mode
  // The bypass is one AND-OR cell, kept as placed here. Written as a multiplexer, synthesis
  // adds the consensus term of the raw and the synchronized reset, which lets the raw reset
  // reach the core's flops while test_mode is low.
  logic test_mode_n;
  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_async_n),
    .B1 (test_mode_n),
    .B2 (stage[1]),
    .Y  (rst_sync_n)
  );

endmodule
