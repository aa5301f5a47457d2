// Port-down broadcast and timeout scanner
module acm_prune_timeout
  import acm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              running,

  // port down
  input  logic [N_PORTS-1:0]                port_down,
  output logic [N_PORTS-1:0]                port_down_sampled,
  output logic [N_PORTS-1:0]                port_down_slice,

  // tick timer
  input  logic [15:0]                       tick_period,
  output logic [DEADLINE_W-1:0]             now,

  // scan reads through the lookup port
  output logic                              scan_request,
  output logic [CTX_W-1:0]                  scan_set,
  input  logic                              scan_grant,
  input  logic                              scan_valid,
  input  logic [CTX_W-1:0]                  scan_result_set,
  input  logic [3:0]                        scan_way_valid,
  input  logic [3:0][DEADLINE_W-1:0]        scan_way_deadline,
  input  logic [3:0][GEN_W-1:0]             scan_way_gen,

  // timeout commands, one per slice
  output logic [N_SLICES-1:0]               tmo_valid,
  output logic [N_SLICES-1:0][CTX_W-1:0]    tmo_ctx,
  output logic [N_SLICES-1:0][GEN_W-1:0]    tmo_gen,
  output logic [2:0]                        timeout_sends
);

  // Two stages here, the third is the slice pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_down_sampled <= '0;
      port_down_slice   <= '0;
    end else begin
      port_down_sampled <= port_down;
      port_down_slice   <= port_down_sampled;
    end
  end

  // Tick timer
  logic [15:0] tick_count;
  logic [15:0] tick_last;

  assign tick_last = (tick_period == 16'd0) ? 16'd0 : tick_period - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      now        <= '0;
    end else if (tick_count >= tick_last) begin
      tick_count <= '0;
      now        <= now + 16'd1;
    end else begin
      tick_count <= tick_count + 16'd1;
    end
  end

  // Read one directory set every 16 cycles
  logic [3:0] scan_timer;

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      scan_timer   <= '0;
      scan_request <= 1'b0;
      scan_set     <= '0;
    end else begin
      scan_timer <= scan_timer + 4'd1;
      if (scan_grant) begin
        scan_request <= 1'b0;
        scan_set     <= scan_set + 5'd1;
      end else if (scan_timer == 4'd15) begin
        scan_request <= 1'b1;
      end
    end
  end

  // Send a timeout for every expired slot of the set
  logic [3:0] expired;

  always_comb begin
    logic [DEADLINE_W-1:0] elapsed;
    for (int w = 0; w < 4; w++) begin
      elapsed    = now - scan_way_deadline[w];
      expired[w] = scan_valid & scan_way_valid[w] & ~elapsed[DEADLINE_W-1];
    end
  end

  // Register the compare, then drive the slices from a plain register
  logic [3:0]             expired_q;
  logic [CTX_W-1:0]       expired_set;
  logic [3:0][GEN_W-1:0]  expired_gen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expired_q     <= '0;
      tmo_valid     <= '0;
      timeout_sends <= '0;
    end else begin
      expired_q     <= expired;
      tmo_valid     <= expired_q;
      timeout_sends <= 3'(expired_q[0]) + 3'(expired_q[1]) + 3'(expired_q[2]) + 3'(expired_q[3]);
    end
  end

  always_ff @(posedge clk) begin
    expired_set <= scan_result_set;
    expired_gen <= scan_way_gen;
    for (int w = 0; w < N_SLICES; w++) begin
      tmo_ctx[w] <= expired_set;
      tmo_gen[w] <= expired_gen[w];
    end
  end

endmodule
