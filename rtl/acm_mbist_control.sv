// Memory test start and status crossing
module acm_mbist_control
  import acm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // TAP side
  input  logic                  tap_start,
  output logic [7:0]            tap_status,

  // engines
  output logic                  bist_start,
  input  logic [1:0]            top_done,
  input  logic [1:0]            top_fail,
  input  logic [N_SLICES-1:0]   slice_done,
  input  logic [N_SLICES-1:0]   slice_fail,
  output logic                  all_done,
  output logic                  any_fail,
  output logic [1:0]            engine_fail
);

  // The TAP start pulse lasts one TCK period, many clk periods, so a
  // level synchronizer catches it and an edge detector makes the pulse
  logic start_clk;
  logic start_clk_last;

  // Follow the start level through core resets
  // The synchronizer and the edge detector take no reset, so that a start level left high (tck
  // stopped right after Update-DR) gives no new start when a core reset ends. A start is only
  // ever the level's rising edge.
  acm_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (tap_start),
    .q     (start_clk)
  );

  always_ff @(posedge clk) begin
    start_clk_last <= start_clk;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= start_clk & ~start_clk_last;
    end
  end

  // Register the fail bits one cycle ahead of done, so that a TCK
  // sample that sees done also sees the final fail bits
  logic       done_now;
  logic [1:0] done_delay;
  logic [4:0] fail_flags;
  logic [1:0] engine_flags;

  assign done_now = (&top_done) & (&slice_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_delay <= '0;
      fail_flags <= '0;
      engine_flags <= '0;
    end else begin
      done_delay <= {done_delay[0], done_now};
      fail_flags <= {slice_fail, |top_fail};
      engine_flags <= top_fail;
    end
  end

  assign all_done = done_delay[1];
  assign any_fail = |fail_flags;
  assign engine_fail = engine_flags;
  assign tap_status = {engine_flags, fail_flags, done_delay[1]};

endmodule
