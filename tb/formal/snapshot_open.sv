// Context sums property for the mutant proofs

// Hold sums_valid only on an open context
// The free input is left unconstrained, so the proof fails on a free that
// meets a member beat of its context. The slice gives such a free only after
// a packet whose beats name different contexts, which the packet rules forbid.
module snapshot_open_props
  import acm_pkg::*;
(
  input logic                                   clk,
  input logic                                   rst_n,
  input logic [CTX_PER_SLICE-1:0]               context_open,
  input logic [CTX_PER_SLICE-1:0][N_PORTS-1:0]  context_remaining,
  input logic [CTX_PER_SLICE-1:0]               context_sums_valid
);
  logic                     started = 1'b0;
  logic [CTX_PER_SLICE-1:0] closing;
  logic [CTX_PER_SLICE-1:0] remaining_zero;
  logic [CTX_PER_SLICE-1:0] remaining_clear;

  always_ff @(posedge clk)
    started <= 1'b1;

  // Tap the per-context flags
  for (genvar index = 0; index < CTX_PER_SLICE; index++) begin : g_tap
    assign closing[index] = acm_slice_context.g_context[index].closing;
    assign remaining_zero[index] = acm_slice_context.g_context[index].remaining_zero;
    assign remaining_clear[index] = context_remaining[index] == '0;
  end

  // Tap the issue stage
  logic             stage_valid;
  logic             stage_first;
  logic             stage_member;
  logic             stage_adds;
  logic [CTX_W-1:0] stage_ctx;

  assign stage_valid = snapshot_open_top.u_issue.stage_valid;
  assign stage_first = snapshot_open_top.u_issue.first;
  assign stage_member = !snapshot_open_top.u_issue.snapshot_drop
                        && !snapshot_open_top.u_issue.snapshot_opens;
  assign stage_adds = snapshot_open_top.u_issue.snapshot_write
                      || snapshot_open_top.u_issue.snapshot_egress;
  assign stage_ctx = snapshot_open_top.u_issue.beat_ctx;

  // Start in reset
  always_comb
    if (!started)
      assume (!rst_n);

  always_comb
    if (started) begin
      assert ((context_sums_valid & ~context_open) == '0);

      // Track an empty remaining vector
      assert (remaining_zero == remaining_clear);

      // Empty a closing context
      assert ((closing & ~remaining_clear) == '0);

      // Add only from a member
      assert (!stage_valid || (stage_adds == !snapshot_open_top.u_issue.snapshot_drop));

      // Keep a waiting member's context open and not closing
      assert (!(stage_valid && stage_first && stage_member)
              || (context_open[stage_ctx] && !closing[stage_ctx]));
    end
endmodule

bind acm_slice_context snapshot_open_props u_snapshot_props (.*);
