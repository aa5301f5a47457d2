// Aggregation slice
module acm_slice
  import acm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,

  // Accumulate stream
  input  logic                 acc_valid,
  output logic                 acc_ready,
  input  logic [BEAT_BITS-1:0] acc_data,
  input  logic [CTX_W-1:0]     acc_ctx,
  input  logic [GEN_W-1:0]     acc_gen,
  input  logic [PORT_W-1:0]    acc_src,
  input  logic [BEAT_W-1:0]    acc_beat,
  input  logic [JOB_W-1:0]     acc_job,
  input  logic [CHUNK_W-1:0]   acc_chunk,
  input  logic [PORT_W-1:0]    acc_parent,
  input  logic [N_PORTS-1:0]   acc_live,
  input  logic                 acc_partial,

  // Egress
  output logic                 egr_valid,
  input  logic                 egr_ready,
  output logic [BEAT_BITS-1:0] egr_data,
  output logic [PORT_W-1:0]    egr_parent,
  output logic [JOB_W-1:0]     egr_job,
  output logic [CHUNK_W-1:0]   egr_chunk,
  output logic [BEAT_W-1:0]    egr_beat,
  output logic                 egr_partial,

  // Prunes
  input  logic [N_PORTS-1:0]   port_down,
  input  logic                 tmo_valid,
  input  logic [CTX_W-1:0]     tmo_ctx,
  input  logic [GEN_W-1:0]     tmo_gen,

  // Frees
  output logic                 free_valid,
  input  logic                 free_ready,
  output logic [CTX_W-1:0]     free_ctx,
  output logic [GEN_W-1:0]     free_gen,
  output logic [JOB_W-1:0]     free_job,
  output logic [CHUNK_W-1:0]   free_chunk,

  // Register ring
  input  logic                 ring_in_valid,
  output logic                 ring_in_ready,
  input  logic [31:0]          ring_in_data,
  output logic                 ring_out_valid,
  input  logic                 ring_out_ready,
  output logic [31:0]          ring_out_data,

  // Test
  // verilator lint_off UNUSEDSIGNAL
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]           scan_out,
  input  logic                 bist_start,
  output logic                 bist_done,
  output logic                 bist_fail
);

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Reset synchronizers
  logic core_reset_n;
  logic ring_reset_n;

  acm_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_reset_n)
  );

  acm_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_async_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(ring_reset_n)
  );

  // Input pin registers
  logic                 acc_valid_q;
  logic [BEAT_BITS-1:0] acc_data_q;
  logic [CTX_W-1:0]     acc_ctx_q;
  logic [GEN_W-1:0]     acc_gen_q;
  logic [PORT_W-1:0]    acc_src_q;
  logic [BEAT_W-1:0]    acc_beat_q;
  logic [JOB_W-1:0]     acc_job_q;
  logic [CHUNK_W-1:0]   acc_chunk_q;
  logic [PORT_W-1:0]    acc_parent_q;
  logic [N_PORTS-1:0]   acc_live_q;
  logic                 acc_partial_q;
  logic                 egr_ready_q;
  logic                 free_ready_q;
  logic [N_PORTS-1:0]   port_down_q;
  logic                 tmo_valid_q;
  logic [CTX_W-1:0]     tmo_ctx_q;
  logic [GEN_W-1:0]     tmo_gen_q;
  logic                 bist_start_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      acc_valid_q <= 1'b0;
      egr_ready_q <= 1'b0;
      free_ready_q <= 1'b0;
      port_down_q <= '0;
      tmo_valid_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      acc_valid_q <= acc_valid;
      egr_ready_q <= egr_ready;
      free_ready_q <= free_ready;
      port_down_q <= port_down;
      tmo_valid_q <= tmo_valid;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    acc_data_q <= acc_data;
    acc_ctx_q <= acc_ctx;
    acc_gen_q <= acc_gen;
    acc_src_q <= acc_src;
    acc_beat_q <= acc_beat;
    acc_job_q <= acc_job;
    acc_chunk_q <= acc_chunk;
    acc_parent_q <= acc_parent;
    acc_live_q <= acc_live;
    acc_partial_q <= acc_partial;
    tmo_ctx_q <= tmo_ctx;
    tmo_gen_q <= tmo_gen;
  end

  // Clear the datapath at reset and at the start of MBIST
  logic func_reset_n;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      func_reset_n <= 1'b0;
    end else begin
      func_reset_n <= !bist_start_q;
    end
  end

  // Accept beats presented with ready high
  logic acc_ready_q;
  logic ready_presented;
  logic ready_next;
  logic beat_in;
  logic bist_busy;

  assign beat_in = acc_valid_q && ready_presented;

  always_ff @(posedge clk) begin
    if (!func_reset_n) begin
      acc_ready_q <= 1'b0;
      ready_presented <= 1'b0;
    end else begin
      acc_ready_q <= ready_next && !bist_busy;
      ready_presented <= acc_ready_q;
    end
  end

  assign acc_ready = acc_ready_q;

  // Context view
  logic [CTX_PER_SLICE-1:0]               context_open;
  logic [CTX_PER_SLICE-1:0][GEN_W-1:0]    context_gen;
  logic [CTX_PER_SLICE-1:0][N_PORTS-1:0]  context_remaining;
  logic [CTX_PER_SLICE-1:0]               context_partial;
  logic [CTX_PER_SLICE-1:0]               context_sums_valid;
  logic [CTX_PER_SLICE-1:0][JOB_W-1:0]    context_job;
  logic [CTX_PER_SLICE-1:0][CHUNK_W-1:0]  context_chunk;
  logic [CTX_PER_SLICE-1:0][PORT_W-1:0]   context_parent;

  // Issue
  logic                 issue_go;
  logic                 issue_first;
  logic                 issue_last;
  logic [PASS_W-1:0]    issue_pass;
  logic                 issue_read;
  logic                 issue_write;
  logic                 issue_egress;
  logic                 issue_drop;
  logic                 issue_opens;
  logic [BEAT_BITS-1:0] issue_data;
  logic [CTX_W-1:0]     issue_ctx;
  logic [GEN_W-1:0]     issue_gen;
  logic [PORT_W-1:0]    issue_src;
  logic [BEAT_W-1:0]    issue_beat;
  logic [JOB_W-1:0]     issue_job;
  logic [CHUNK_W-1:0]   issue_chunk;
  logic [PORT_W-1:0]    issue_parent;
  logic [N_PORTS-1:0]   issue_live;
  logic                 issue_partial;
  logic                 waiting_egress;
  logic                 pass_hold;
  logic [CTX_PER_SLICE-1:0] issue_busy;
  logic [1:0]           write_claim;
  logic [1:0]           read_blocked;
  logic                 egress_idle;
  logic                 egress_credit;
  logic                 drain_read;
  logic [CTX_W-1:0]     drain_ctx;
  logic [BEAT_W-1:0]    drain_beat;

  // Reads yield to writes, and accumulate reads to drain reads
  assign read_blocked = write_claim | {2{drain_read}};

  acm_slice_issue u_issue (
    .clk(clk),
    .rst_n(func_reset_n),
    .test_mode(test_mode),
    .in_valid(beat_in),
    .in_data(acc_data_q),
    .in_ctx(acc_ctx_q),
    .in_gen(acc_gen_q),
    .in_src(acc_src_q),
    .in_beat(acc_beat_q),
    .in_job(acc_job_q),
    .in_chunk(acc_chunk_q),
    .in_parent(acc_parent_q),
    .in_live(acc_live_q),
    .in_partial(acc_partial_q),
    .ready_now(acc_ready_q),
    .ready_next(ready_next),
    .context_open(context_open),
    .context_gen(context_gen),
    .context_remaining(context_remaining),
    .context_sums_valid(context_sums_valid),
    .port_down(port_down_q),
    .tmo_valid(tmo_valid_q),
    .tmo_ctx(tmo_ctx_q),
    .tmo_gen(tmo_gen_q),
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

  // Context state
  logic [CTX_PER_SLICE-1:0] pipeline_busy;
  logic [CTX_PER_SLICE-1:0] drain_request;
  logic                     free_take;
  logic                     free_pending;
  logic [CTX_W-1:0]         free_pending_ctx;

  acm_slice_context u_context (
    .clk(clk),
    .rst_n(func_reset_n),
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
    .port_down(port_down_q),
    .tmo_valid(tmo_valid_q),
    .tmo_ctx(tmo_ctx_q),
    .tmo_gen(tmo_gen_q),
    .busy(issue_busy | pipeline_busy),
    .drain_request(drain_request),
    .free_load(free_take),
    .free_ctx(free_pending_ctx),
    .context_open(context_open),
    .context_gen(context_gen),
    .context_remaining(context_remaining),
    .context_partial(context_partial),
    .context_sums_valid(context_sums_valid),
    .context_job(context_job),
    .context_chunk(context_chunk),
    .context_parent(context_parent)
  );

  // Accumulate pipeline and banks
  logic [ELEMENTS_PER_BEAT*32-1:0] read_data;
  logic                            result_valid;
  logic [CTX_W-1:0]                result_ctx;
  logic [BEAT_W-1:0]               result_beat;
  logic [ELEMENTS_PER_BEAT*32-1:0] result;
  logic                            bist_sel;
  logic                            bist_ce;
  logic                            bist_we;
  logic [7:0]                      bist_addr;
  logic [63:0]                     bist_wdata;
  logic [8*64-1:0]                 bist_rdata;

  acm_slice_accumulate u_accumulate (
    .clk(clk),
    .rst_n(func_reset_n),
    .test_mode(test_mode),
    .issue_go(issue_go),
    .issue_pass(issue_pass),
    .issue_read(issue_read),
    .issue_write(issue_write),
    .issue_egress(issue_egress),
    .issue_drop(issue_drop),
    .issue_data(issue_data),
    .issue_ctx(issue_ctx),
    .issue_beat(issue_beat),
    .drain_read(drain_read),
    .drain_ctx(drain_ctx),
    .drain_beat(drain_beat),
    .write_claim(write_claim),
    .read_data(read_data),
    .result_valid(result_valid),
    .result_ctx(result_ctx),
    .result_beat(result_beat),
    .result(result),
    .busy(pipeline_busy),
    .bist_sel(bist_sel),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata)
  );

  // Drain and egress staging
  logic                 drain_start;
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_data;
  logic [CTX_W-1:0]     head_ctx;
  logic [BEAT_W-1:0]    head_beat;
  logic                 head_pop;
  logic                 sent_last;
  logic [CTX_W-1:0]     sent_ctx;

  acm_slice_drain u_drain (
    .clk(clk),
    .rst_n(func_reset_n),
    .test_mode(test_mode),
    .drain_request(drain_request),
    .context_sums_valid(context_sums_valid),
    .drain_start(drain_start),
    .write_claim(write_claim),
    .pass_hold(pass_hold),
    .drain_read(drain_read),
    .drain_ctx(drain_ctx),
    .drain_beat(drain_beat),
    .waiting_egress(waiting_egress),
    .complete_go(issue_go && issue_egress && (issue_pass == '0)),
    .complete_first(issue_first),
    .complete_last(issue_beat == 4'd15),
    .egress_idle(egress_idle),
    .egress_credit(egress_credit),
    .read_data(read_data),
    .result_valid(result_valid),
    .result_ctx(result_ctx),
    .result_beat(result_beat),
    .result(result),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_ctx(head_ctx),
    .head_beat(head_beat),
    .head_pop(head_pop),
    .sent_last(sent_last),
    .sent_ctx(sent_ctx),
    .free_pending(free_pending),
    .free_pending_ctx(free_pending_ctx),
    .free_take(free_take)
  );

  // Egress pin registers
  // egr_ready is seen only through its pin register, so a beat goes out two
  // cycles after the egr_ready that allows it, and every cycle with egr_valid
  // high is a transfer.
  logic             egress_clk;
  logic [CTX_W-1:0] egr_ctx_q;

  assign head_pop = egr_ready_q && head_valid;

  always_ff @(posedge clk) begin
    if (!func_reset_n) begin
      egr_valid <= 1'b0;
    end else begin
      egr_valid <= head_pop;
    end
  end

  acm_clock_gate u_egress_gate (
    .clk(clk),
    .enable(head_pop),
    .test_enable(test_mode),
    .gated_clk(egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    egr_data <= head_data;
    egr_beat <= head_beat;
    egr_ctx_q <= head_ctx;
    egr_job <= context_job[head_ctx];
    egr_chunk <= context_chunk[head_ctx];
    egr_parent <= context_parent[head_ctx];
    egr_partial <= context_partial[head_ctx] | ~context_sums_valid[head_ctx];
  end

  // Detect the transfer of a chunk's last beat
  assign sent_last = egr_valid && (egr_beat == 4'd15);
  assign sent_ctx = egr_ctx_q;

  // Free pin registers
  // A free is offered for one cycle and offered again if free_ready was low in
  // that cycle, because the slice learns of the transfer only a cycle later.
  logic free_offered;
  logic free_held;
  logic free_taken;

  assign free_taken = free_offered && free_ready_q;
  assign free_take = free_pending && (!free_held || free_taken);

  always_ff @(posedge clk) begin
    if (!func_reset_n) begin
      free_offered <= 1'b0;
      free_held <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      free_offered <= free_valid;
      free_held <= free_take || (free_held && !free_taken);
      free_valid <= free_take || (free_offered && !free_ready_q);
    end
  end

  always_ff @(posedge clk) begin
    if (free_take) begin
      free_ctx <= free_pending_ctx;
      free_gen <= context_gen[free_pending_ctx];
      free_job <= context_job[free_pending_ctx];
      free_chunk <= context_chunk[free_pending_ctx];
    end
  end

  // Memory test
  logic mbist_done;
  logic mbist_fail;

  acm_mbist #(
    .ADDR_W(8),
    .DATA_W(64),
    .N_MEMS(8)
  ) u_mbist (
    .clk(clk),
    .rst_n(core_reset_n),
    .start(bist_start_q),
    .done(mbist_done),
    .fail(mbist_fail),
    .bist_sel(bist_sel),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .rdata(bist_rdata)
  );

  assign bist_busy = bist_sel || bist_start_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= mbist_done;
      bist_fail <= mbist_fail;
    end
  end

  // Registers behind the ring station
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  acm_ring_station #(
    .SLICE(1)
  ) u_station (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .clk(clk),
    .core_reset_n(core_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  acm_slice_registers u_registers (
    .clk(clk),
    .rst_n(core_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .count_packet(issue_go && issue_first && !issue_drop),
    .count_drop(issue_go && issue_first && issue_drop),
    .count_chunk(issue_go && issue_first && issue_egress),
    .count_drain(drain_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .context_open(context_open),
    .context_gen(context_gen),
    .context_partial(context_partial),
    .context_sums_valid(context_sums_valid),
    .context_remaining(context_remaining)
  );

endmodule
