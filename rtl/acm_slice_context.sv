// Slice context state
module acm_slice_context
  import acm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // Issued beat
  input  logic                 issue_go,
  input  logic                 issue_first,
  input  logic                 issue_last,
  input  logic                 issue_opens,
  input  logic                 issue_write,
  input  logic                 issue_complete,
  input  logic [CTX_W-1:0]     issue_ctx,
  input  logic [PORT_W-1:0]    issue_src,
  input  logic [GEN_W-1:0]     issue_gen,
  input  logic [N_PORTS-1:0]   issue_live,
  input  logic                 issue_partial,
  input  logic [JOB_W-1:0]     issue_job,
  input  logic [CHUNK_W-1:0]   issue_chunk,
  input  logic [PORT_W-1:0]    issue_parent,

  // Prunes
  input  logic [N_PORTS-1:0]   port_down,
  input  logic                 tmo_valid,
  input  logic [CTX_W-1:0]     tmo_ctx,
  input  logic [GEN_W-1:0]     tmo_gen,

  // Completion and free
  input  logic [CTX_PER_SLICE-1:0] busy,
  output logic [CTX_PER_SLICE-1:0] drain_request,
  input  logic                     free_load,
  input  logic [CTX_W-1:0]         free_ctx,

  // State
  output logic [CTX_PER_SLICE-1:0]               context_open,
  output logic [CTX_PER_SLICE-1:0][GEN_W-1:0]    context_gen,
  output logic [CTX_PER_SLICE-1:0][N_PORTS-1:0]  context_remaining,
  output logic [CTX_PER_SLICE-1:0]               context_partial,
  output logic [CTX_PER_SLICE-1:0]               context_sums_valid,
  output logic [CTX_PER_SLICE-1:0][JOB_W-1:0]    context_job,
  output logic [CTX_PER_SLICE-1:0][CHUNK_W-1:0]  context_chunk,
  output logic [CTX_PER_SLICE-1:0][PORT_W-1:0]   context_parent
);

  // Decode shared inputs
  logic [N_PORTS-1:0] source_mask;
  logic [N_PORTS-1:0] live_now;
  logic               live_pruned;
  logic               opening;
  logic               completing;
  logic               arriving;
  logic               accumulating;

  assign source_mask = N_PORTS'(1) << issue_src;
  assign live_now = issue_live & ~port_down;
  assign live_pruned = |(issue_live & port_down);
  assign opening = issue_go & issue_first & issue_opens;
  assign completing = issue_go & issue_first & issue_complete;
  assign arriving = issue_go & issue_last & issue_write;
  // A completing packet sums into the egress without a bank write, and it
  // still makes the sums valid, so that its chunk does not leave as partial.
  assign accumulating = issue_go & issue_first & (issue_write | issue_complete);

  for (genvar index = 0; index < CTX_PER_SLICE; index++) begin : g_context
    logic               selected;
    logic               open_load;
    logic               complete_start;
    logic               arrival;
    logic               accumulated;
    logic               timeout_hit;
    logic               freed;
    logic [N_PORTS-1:0] arrival_mask;
    logic [N_PORTS-1:0] remaining_next;
    logic               prune_hit;
    logic               closing;
    logic               remaining_zero;

    // Events for this context
    assign selected = issue_ctx == CTX_W'(index);
    assign open_load = opening & selected;
    assign complete_start = completing & selected;
    assign arrival = arriving & selected;
    assign accumulated = accumulating & selected;
    assign timeout_hit = tmo_valid && (tmo_ctx == CTX_W'(index)) && context_open[index]
                         && (tmo_gen == context_gen[index]);
    assign freed = free_load && (free_ctx == CTX_W'(index));

    // Merge arrival, prune and timeout
    assign arrival_mask = arrival ? source_mask : '0;
    assign prune_hit = |(context_remaining[index] & port_down & ~arrival_mask);

    always_comb begin
      if (open_load) begin
        remaining_next = complete_start ? '0 : live_now;
      end else if (timeout_hit || complete_start) begin
        remaining_next = '0;
      end else begin
        remaining_next = context_remaining[index] & ~port_down & ~arrival_mask;
      end
    end

    // Update state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        context_open[index] <= 1'b0;
        context_gen[index] <= '0;
        context_remaining[index] <= '0;
        context_partial[index] <= 1'b0;
        context_sums_valid[index] <= 1'b0;
        closing <= 1'b0;
        remaining_zero <= 1'b1;
      end else if (freed) begin
        context_open[index] <= 1'b0;
        context_remaining[index] <= '0;
        context_partial[index] <= 1'b0;
        context_sums_valid[index] <= 1'b0;
        closing <= 1'b0;
        remaining_zero <= 1'b1;
      end else if (open_load) begin
        context_open[index] <= 1'b1;
        context_gen[index] <= issue_gen;
        context_remaining[index] <= remaining_next;
        context_partial[index] <= issue_partial | live_pruned;
        context_sums_valid[index] <= accumulated;
        closing <= complete_start;
        remaining_zero <= remaining_next == '0;
      end else begin
        context_remaining[index] <= remaining_next;
        context_partial[index] <= context_partial[index] | prune_hit
                                  | (timeout_hit & (|context_remaining[index]));
        context_sums_valid[index] <= context_sums_valid[index] | accumulated;
        closing <= closing | complete_start | drain_request[index];
        remaining_zero <= remaining_next == '0;
      end
    end

    // Request a drain once the context is empty and idle
    assign drain_request[index] = context_open[index] & ~closing & remaining_zero & ~busy[index];

    // Hold job, chunk and parent
    logic               payload_clk;
    logic [JOB_W-1:0]   job;
    logic [CHUNK_W-1:0] chunk;
    logic [PORT_W-1:0]  parent;

    acm_clock_gate u_payload_gate (
      .clk(clk),
      .enable(open_load),
      .test_enable(test_mode),
      .gated_clk(payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      job <= issue_job;
      chunk <= issue_chunk;
      parent <= issue_parent;
    end

    assign context_job[index] = job;
    assign context_chunk[index] = chunk;
    assign context_parent[index] = parent;
  end

endmodule
