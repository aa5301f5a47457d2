// Issue stage and context state for the snapshot proof
module snapshot_open_top
  import acm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // Beats into the issue stage
  input  logic                  in_valid,
  input  logic [BEAT_BITS-1:0]  in_data,
  input  logic [CTX_W-1:0]      in_ctx,
  input  logic [GEN_W-1:0]      in_gen,
  input  logic [PORT_W-1:0]     in_src,
  input  logic [BEAT_W-1:0]     in_beat,
  input  logic [JOB_W-1:0]      in_job,
  input  logic [CHUNK_W-1:0]    in_chunk,
  input  logic [PORT_W-1:0]     in_parent,
  input  logic [N_PORTS-1:0]    in_live,
  input  logic                  in_partial,
  input  logic                  ready_now,

  // Prunes
  input  logic [N_PORTS-1:0]    port_down,
  input  logic                  tmo_valid,
  input  logic [CTX_W-1:0]      tmo_ctx,
  input  logic [GEN_W-1:0]      tmo_gen,

  // Rest of the slice
  input  logic [1:0]               read_blocked,
  input  logic                     egress_idle,
  input  logic                     egress_credit,
  input  logic [CTX_PER_SLICE-1:0] pipeline_busy,
  input  logic                     free_load,
  input  logic [CTX_W-1:0]         free_ctx
);

  // Context view
  logic [CTX_PER_SLICE-1:0]               context_open;
  logic [CTX_PER_SLICE-1:0][GEN_W-1:0]    context_gen;
  logic [CTX_PER_SLICE-1:0][N_PORTS-1:0]  context_remaining;
  logic [CTX_PER_SLICE-1:0]               context_partial;
  logic [CTX_PER_SLICE-1:0]               context_sums_valid;
  logic [CTX_PER_SLICE-1:0][JOB_W-1:0]    context_job;
  logic [CTX_PER_SLICE-1:0][CHUNK_W-1:0]  context_chunk;
  logic [CTX_PER_SLICE-1:0][PORT_W-1:0]   context_parent;

  // Issued beat
  logic                     issue_go;
  logic                     issue_first;
  logic                     issue_last;
  logic [PASS_W-1:0]        issue_pass;
  logic                     issue_read;
  logic                     issue_write;
  logic                     issue_egress;
  logic                     issue_drop;
  logic                     issue_opens;
  logic [BEAT_BITS-1:0]     issue_data;
  logic [CTX_W-1:0]         issue_ctx;
  logic [GEN_W-1:0]         issue_gen;
  logic [PORT_W-1:0]        issue_src;
  logic [BEAT_W-1:0]        issue_beat;
  logic [JOB_W-1:0]         issue_job;
  logic [CHUNK_W-1:0]       issue_chunk;
  logic [PORT_W-1:0]        issue_parent;
  logic [N_PORTS-1:0]       issue_live;
  logic                     issue_partial;
  logic                     ready_next;
  logic                     waiting_egress;
  logic                     pass_hold;
  logic [CTX_PER_SLICE-1:0] issue_busy;
  logic [CTX_PER_SLICE-1:0] drain_request;

  acm_slice_issue u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ctx(in_ctx),
    .in_gen(in_gen),
    .in_src(in_src),
    .in_beat(in_beat),
    .in_job(in_job),
    .in_chunk(in_chunk),
    .in_parent(in_parent),
    .in_live(in_live),
    .in_partial(in_partial),
    .ready_now(ready_now),
    .ready_next(ready_next),
    .context_open(context_open),
    .context_gen(context_gen),
    .context_remaining(context_remaining),
    .context_sums_valid(context_sums_valid),
    .port_down(port_down),
    .tmo_valid(tmo_valid),
    .tmo_ctx(tmo_ctx),
    .tmo_gen(tmo_gen),
    .read_blocked(read_blocked),
    .egress_idle(egress_idle),
    .egress_credit(egress_credit),
    .go(issue_go),
    .first(issue_first),
    .last(issue_last),
    .pass(issue_pass),
    .beat_read(issue_read),
    .beat_write(issue_write),
    .beat_egress(issue_egress),
    .beat_drop(issue_drop),
    .beat_opens(issue_opens),
    .beat_data(issue_data),
    .beat_ctx(issue_ctx),
    .beat_gen(issue_gen),
    .beat_src(issue_src),
    .beat_index(issue_beat),
    .beat_job(issue_job),
    .beat_chunk(issue_chunk),
    .beat_parent(issue_parent),
    .beat_live(issue_live),
    .beat_partial(issue_partial),
    .waiting_egress(waiting_egress),
    .pass_hold(pass_hold),
    .busy(issue_busy)
  );

  acm_slice_context u_context (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .issue_go(issue_go),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_opens(issue_opens),
    .issue_write(issue_write),
    .issue_complete(issue_egress),
    .issue_ctx(issue_ctx),
    .issue_src(issue_src),
    .issue_gen(issue_gen),
    .issue_live(issue_live),
    .issue_partial(issue_partial),
    .issue_job(issue_job),
    .issue_chunk(issue_chunk),
    .issue_parent(issue_parent),
    .port_down(port_down),
    .tmo_valid(tmo_valid),
    .tmo_ctx(tmo_ctx),
    .tmo_gen(tmo_gen),
    .busy(issue_busy | pipeline_busy),
    .drain_request(drain_request),
    .free_load(free_load),
    .free_ctx(free_ctx),
    .context_open(context_open),
    .context_gen(context_gen),
    .context_remaining(context_remaining),
    .context_partial(context_partial),
    .context_sums_valid(context_sums_valid),
    .context_job(context_job),
    .context_chunk(context_chunk),
    .context_parent(context_parent)
  );

endmodule
