// Glauconite-ACM top level
module acm_top
  import acm_pkg::*;
(
  // core
  input  logic                          clk,
  input  logic                          rst_n,

  // ingress
  input  logic [N_STREAMS-1:0]          ing_valid,
  output logic [N_STREAMS-1:0]          ing_ready,
  input  logic [N_STREAMS*BEAT_BITS-1:0] ing_data,
  input  logic [N_STREAMS*JOB_W-1:0]    ing_job,
  input  logic [N_STREAMS*CHUNK_W-1:0]  ing_chunk,
  input  logic [N_STREAMS*PORT_W-1:0]   ing_src,
  input  logic [N_STREAMS*BEAT_W-1:0]   ing_beat,

  // egress
  output logic [N_SLICES-1:0]           egr_valid,
  input  logic [N_SLICES-1:0]           egr_ready,
  output logic [N_SLICES*BEAT_BITS-1:0] egr_data,
  output logic [N_SLICES*PORT_W-1:0]    egr_parent,
  output logic [N_SLICES*JOB_W-1:0]     egr_job,
  output logic [N_SLICES*CHUNK_W-1:0]   egr_chunk,
  output logic [N_SLICES*BEAT_W-1:0]    egr_beat,
  output logic [N_SLICES-1:0]           egr_partial,

  // credits
  input  logic                          crd_valid,
  output logic                          crd_ready,
  input  logic [PORT_W-1:0]             crd_port,

  // port down
  input  logic [N_PORTS-1:0]            port_down,

  // ring
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          ring_in_valid,
  output logic                          ring_in_ready,
  input  logic [31:0]                   ring_in_data,
  output logic                          ring_out_valid,
  input  logic                          ring_out_ready,
  output logic [31:0]                   ring_out_data,

  // TAP
  input  logic                          tck,
  input  logic                          trst_n,
  input  logic                          tms,
  input  logic                          tdi,
  output logic                          tdo,

  // test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [19:0]                   scan_in,
  output logic [19:0]                   scan_out
);

  // Reset synchronizers
  logic core_reset_n;
  logic ring_reset_n;

  acm_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_reset_n)
  );

  acm_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ring_reset_n)
  );

  // Mode and shared state
  logic                            running;
  logic                            init_done;
  logic                            bist_start;
  logic                            bist_all_done;
  logic                            bist_any_fail;
  logic [1:0]                      bist_engine_fail;
  logic [N_PORTS-1:0]              port_down_sampled;
  logic [N_PORTS-1:0]              port_down_slice;
  logic [DEADLINE_W-1:0]           now;
  logic [15:0]                     tick_period;

  // Ingress FIFOs
  logic [N_STREAMS-1:0]                request_valid;
  logic [N_STREAMS-1:0]                request_grant;
  logic [N_STREAMS-1:0][JOB_W-1:0]     request_job;
  logic [N_STREAMS-1:0][CHUNK_W-1:0]   request_chunk;
  logic [N_STREAMS-1:0][PORT_W-1:0]    request_src;
  logic [N_STREAMS-1:0][CTX_W-1:0]     request_set;

  logic [N_STREAMS-1:0]                result_valid;
  logic                                result_retry;
  logic                                result_consume;
  logic [1:0]                          result_slice;
  logic [CTX_W-1:0]                    result_ctx;
  logic [GEN_W-1:0]                    result_gen;
  logic [PORT_W-1:0]                   result_parent;
  logic [N_PORTS-1:0]                  result_live;
  logic                                result_partial;

  logic [N_STREAMS-1:0]                head_valid;
  logic [N_STREAMS-1:0][1:0]           head_slice;
  logic [N_STREAMS-1:0]                head_pop;
  logic [N_STREAMS-1:0][BEAT_BITS-1:0] head_data;
  logic [N_STREAMS-1:0][JOB_W-1:0]     head_job;
  logic [N_STREAMS-1:0][CHUNK_W-1:0]   head_chunk;
  logic [N_STREAMS-1:0][PORT_W-1:0]    head_src;
  logic [N_STREAMS-1:0][BEAT_W-1:0]    head_beat;
  logic [N_STREAMS-1:0][CTX_W-1:0]     head_ctx;
  logic [N_STREAMS-1:0][GEN_W-1:0]     head_gen;
  logic [N_STREAMS-1:0][PORT_W-1:0]    head_parent;
  logic [N_STREAMS-1:0][N_PORTS-1:0]   head_live;
  logic [N_STREAMS-1:0]                head_partial;

  for (genvar i = 0; i < N_STREAMS; i++) begin : g_ingress
    acm_ingress_fifo u_fifo (
      .clk            (clk),
      .rst_n          (core_reset_n),
      .running        (running),
      .ing_valid      (ing_valid[i]),
      .ing_ready      (ing_ready[i]),
      .ing_data       (ing_data[i*BEAT_BITS +: BEAT_BITS]),
      .ing_job        (ing_job[i*JOB_W +: JOB_W]),
      .ing_chunk      (ing_chunk[i*CHUNK_W +: CHUNK_W]),
      .ing_src        (ing_src[i*PORT_W +: PORT_W]),
      .ing_beat       (ing_beat[i*BEAT_W +: BEAT_W]),
      .request_valid  (request_valid[i]),
      .request_grant  (request_grant[i]),
      .request_job    (request_job[i]),
      .request_chunk  (request_chunk[i]),
      .request_src    (request_src[i]),
      .request_set    (request_set[i]),
      .result_valid   (result_valid[i]),
      .result_retry   (result_retry),
      .result_consume (result_consume),
      .result_slice   (result_slice),
      .result_ctx     (result_ctx),
      .result_gen     (result_gen),
      .result_parent  (result_parent),
      .result_live    (result_live),
      .result_partial (result_partial),
      .head_valid     (head_valid[i]),
      .head_slice     (head_slice[i]),
      .head_pop       (head_pop[i]),
      .head_data      (head_data[i]),
      .head_job       (head_job[i]),
      .head_chunk     (head_chunk[i]),
      .head_src       (head_src[i]),
      .head_beat      (head_beat[i]),
      .head_ctx       (head_ctx[i]),
      .head_gen       (head_gen[i]),
      .head_parent    (head_parent[i]),
      .head_live      (head_live[i]),
      .head_partial   (head_partial[i])
    );
  end

  // Lookup, table access, prune and timeout
  logic                            scan_request;
  logic [CTX_W-1:0]                scan_set;
  logic                            scan_grant;
  logic                            scan_valid;
  logic [CTX_W-1:0]                scan_result_set;
  logic [3:0]                      scan_way_valid;
  logic [3:0][DEADLINE_W-1:0]      scan_way_deadline;
  logic [3:0][GEN_W-1:0]           scan_way_gen;

  logic                            access_request;
  logic [1:0]                      access_op;
  logic [JOB_W-1:0]                access_job;
  logic [CHUNK_W-1:0]              access_chunk;
  logic [63:0]                     access_entry_a;
  logic [63:0]                     access_entry_b;
  logic [1:0]                      access_way;
  logic [CTX_W-1:0]                access_set;
  logic [GEN_W-1:0]                access_gen;
  logic                            access_grant;
  logic                            job_read_valid;
  logic [52:0]                     job_read_a;
  logic [47:0]                     job_read_b;

  logic                            count_drop;
  logic                            count_stale;
  logic                            count_proto;
  logic                            count_overflow;
  logic [2:0]                      count_discard;
  logic [2:0]                      count_timeout;

  logic                            job_bist_sel;
  logic                            job_bist_ce;
  logic                            job_bist_we;
  logic [7:0]                      job_bist_addr;
  logic [63:0]                     job_bist_wdata;
  logic [2*64-1:0]                 job_bist_rdata;
  logic                            dir_bist_sel;
  logic                            dir_bist_ce;
  logic                            dir_bist_we;
  logic [4:0]                      dir_bist_addr;
  logic [45:0]                     dir_bist_wdata;
  logic [4*46-1:0]                 dir_bist_rdata;

  acm_lookup u_lookup (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .bist_start        (bist_start),
    .bist_complete     (bist_all_done),
    .init_done         (init_done),
    .running           (running),
    .request_valid     (request_valid),
    .request_grant     (request_grant),
    .request_job       (request_job),
    .request_chunk     (request_chunk),
    .request_src       (request_src),
    .request_set       (request_set),
    .result_valid      (result_valid),
    .result_retry      (result_retry),
    .result_consume    (result_consume),
    .result_slice      (result_slice),
    .result_ctx        (result_ctx),
    .result_gen        (result_gen),
    .result_parent     (result_parent),
    .result_live       (result_live),
    .result_partial    (result_partial),
    .port_down         (port_down_sampled),
    .now               (now),
    .scan_request      (scan_request),
    .scan_set          (scan_set),
    .scan_grant        (scan_grant),
    .scan_valid        (scan_valid),
    .scan_result_set   (scan_result_set),
    .scan_way_valid    (scan_way_valid),
    .scan_way_deadline (scan_way_deadline),
    .scan_way_gen      (scan_way_gen),
    .access_request    (access_request),
    .access_op         (access_op),
    .access_job        (access_job),
    .access_chunk      (access_chunk),
    .access_entry_a    (access_entry_a),
    .access_entry_b    (access_entry_b),
    .access_way        (access_way),
    .access_set        (access_set),
    .access_gen        (access_gen),
    .access_grant      (access_grant),
    .job_read_valid    (job_read_valid),
    .job_read_a        (job_read_a),
    .job_read_b        (job_read_b),
    .count_drop        (count_drop),
    .count_stale       (count_stale),
    .count_proto       (count_proto),
    .count_overflow    (count_overflow),
    .job_bist_sel      (job_bist_sel),
    .job_bist_ce       (job_bist_ce),
    .job_bist_we       (job_bist_we),
    .job_bist_addr     (job_bist_addr),
    .job_bist_wdata    (job_bist_wdata),
    .job_bist_rdata    (job_bist_rdata),
    .dir_bist_sel      (dir_bist_sel),
    .dir_bist_ce       (dir_bist_ce),
    .dir_bist_we       (dir_bist_we),
    .dir_bist_addr     (dir_bist_addr),
    .dir_bist_wdata    (dir_bist_wdata),
    .dir_bist_rdata    (dir_bist_rdata)
  );

  logic [N_SLICES-1:0]               free_valid;
  logic [N_SLICES-1:0]               free_ready;
  logic [N_SLICES-1:0][CTX_W-1:0]    free_ctx;
  logic [N_SLICES-1:0][GEN_W-1:0]    free_gen;
  logic [N_SLICES-1:0][JOB_W-1:0]    free_job;
  logic [N_SLICES-1:0][CHUNK_W-1:0]  free_chunk;

  logic                              job_request;
  logic                              job_write;
  logic [JOB_W-1:0]                  job_index;
  logic [63:0]                       job_entry_a;
  logic [CHUNK_W-1:0]                job_base;
  logic                              job_ack;
  logic [52:0]                       job_rdata_a;
  logic [47:0]                       job_rdata_b;

  acm_table_access u_table_access (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .running        (running),
    .free_valid     (free_valid),
    .free_ready     (free_ready),
    .free_ctx       (free_ctx),
    .free_gen       (free_gen),
    .free_job       (free_job),
    .free_chunk     (free_chunk),
    .job_request    (job_request),
    .job_write      (job_write),
    .job_index      (job_index),
    .job_entry_a    (job_entry_a),
    .job_base       (job_base),
    .job_ack        (job_ack),
    .job_rdata_a    (job_rdata_a),
    .job_rdata_b    (job_rdata_b),
    .access_request (access_request),
    .access_op      (access_op),
    .access_job     (access_job),
    .access_chunk   (access_chunk),
    .access_entry_a (access_entry_a),
    .access_entry_b (access_entry_b),
    .access_way     (access_way),
    .access_set     (access_set),
    .access_gen     (access_gen),
    .access_grant   (access_grant),
    .job_read_valid (job_read_valid),
    .job_read_a     (job_read_a),
    .job_read_b     (job_read_b)
  );

  logic [N_SLICES-1:0]               tmo_valid;
  logic [N_SLICES-1:0][CTX_W-1:0]    tmo_ctx;
  logic [N_SLICES-1:0][GEN_W-1:0]    tmo_gen;

  acm_prune_timeout u_prune_timeout (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .running           (running),
    .port_down         (port_down),
    .port_down_sampled (port_down_sampled),
    .port_down_slice   (port_down_slice),
    .tick_period       (tick_period),
    .now               (now),
    .scan_request      (scan_request),
    .scan_set          (scan_set),
    .scan_grant        (scan_grant),
    .scan_valid        (scan_valid),
    .scan_result_set   (scan_result_set),
    .scan_way_valid    (scan_way_valid),
    .scan_way_deadline (scan_way_deadline),
    .scan_way_gen      (scan_way_gen),
    .tmo_valid         (tmo_valid),
    .tmo_ctx           (tmo_ctx),
    .tmo_gen           (tmo_gen),
    .timeout_sends     (count_timeout)
  );

  // Crossbar and egress
  logic [N_SLICES-1:0]                 acc_valid;
  logic [N_SLICES-1:0]                 acc_ready;
  logic [N_SLICES-1:0][BEAT_BITS-1:0]  acc_data;
  logic [N_SLICES-1:0][CTX_W-1:0]      acc_ctx;
  logic [N_SLICES-1:0][GEN_W-1:0]      acc_gen;
  logic [N_SLICES-1:0][PORT_W-1:0]     acc_src;
  logic [N_SLICES-1:0][BEAT_W-1:0]     acc_beat;
  logic [N_SLICES-1:0][JOB_W-1:0]      acc_job;
  logic [N_SLICES-1:0][CHUNK_W-1:0]    acc_chunk;
  logic [N_SLICES-1:0][PORT_W-1:0]     acc_parent;
  logic [N_SLICES-1:0][N_PORTS-1:0]    acc_live;
  logic [N_SLICES-1:0]                 acc_partial;

  acm_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .head_valid   (head_valid),
    .head_slice   (head_slice),
    .head_pop     (head_pop),
    .head_data    (head_data),
    .head_job     (head_job),
    .head_chunk   (head_chunk),
    .head_src     (head_src),
    .head_beat    (head_beat),
    .head_ctx     (head_ctx),
    .head_gen     (head_gen),
    .head_parent  (head_parent),
    .head_live    (head_live),
    .head_partial (head_partial),
    .acc_valid    (acc_valid),
    .acc_ready    (acc_ready),
    .acc_data     (acc_data),
    .acc_ctx      (acc_ctx),
    .acc_gen      (acc_gen),
    .acc_src      (acc_src),
    .acc_beat     (acc_beat),
    .acc_job      (acc_job),
    .acc_chunk    (acc_chunk),
    .acc_parent   (acc_parent),
    .acc_live     (acc_live),
    .acc_partial  (acc_partial)
  );

  logic [N_SLICES-1:0]                 slice_egr_valid;
  logic [N_SLICES-1:0]                 slice_egr_ready;
  logic [N_SLICES-1:0][BEAT_BITS-1:0]  slice_egr_data;
  logic [N_SLICES-1:0][PORT_W-1:0]     slice_egr_parent;
  logic [N_SLICES-1:0][JOB_W-1:0]      slice_egr_job;
  logic [N_SLICES-1:0][CHUNK_W-1:0]    slice_egr_chunk;
  logic [N_SLICES-1:0][BEAT_W-1:0]     slice_egr_beat;
  logic [N_SLICES-1:0]                 slice_egr_partial;
  logic [N_PORTS-1:0][7:0]             credit;
  logic [N_SLICES-1:0]                 discard;

  acm_egress u_egress (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .running       (running),
    .port_down     (port_down_sampled),
    .crd_valid     (crd_valid),
    .crd_ready     (crd_ready),
    .crd_port      (crd_port),
    .slice_valid   (slice_egr_valid),
    .slice_ready   (slice_egr_ready),
    .slice_data    (slice_egr_data),
    .slice_parent  (slice_egr_parent),
    .slice_job     (slice_egr_job),
    .slice_chunk   (slice_egr_chunk),
    .slice_beat    (slice_egr_beat),
    .slice_partial (slice_egr_partial),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .egr_parent    (egr_parent),
    .egr_job       (egr_job),
    .egr_chunk     (egr_chunk),
    .egr_beat      (egr_beat),
    .egr_partial   (egr_partial),
    .credit        (credit),
    .discard       (discard)
  );

  // Register the discard events before the count
  logic [N_SLICES-1:0] discard_event;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      discard_event <= '0;
    end else begin
      discard_event <= discard;
    end
  end

  assign count_discard = 3'(discard_event[0]) + 3'(discard_event[1]) + 3'(discard_event[2])
                       + 3'(discard_event[3]);

  // Ring station and registers
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [N_SLICES:0]        ring_valid;
  logic [N_SLICES:0]        ring_ready;
  logic [N_SLICES:0][31:0]  ring_data;

  acm_ring_station #(
    .SLICE (1'b0)
  ) u_station (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_ready (ring_ready[0]),
    .ring_out_data  (ring_data[0]),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  acm_top_registers u_registers (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .init_done      (init_done),
    .bist_done      (bist_all_done),
    .bist_fail      (bist_any_fail),
    .bist_engine_fail (bist_engine_fail),
    .port_down      (port_down_sampled),
    .credit         (credit),
    .count_drop     (count_drop),
    .count_stale    (count_stale),
    .count_proto    (count_proto),
    .count_overflow (count_overflow),
    .count_discard  (count_discard),
    .count_timeout  (count_timeout),
    .tick_period    (tick_period),
    .job_request    (job_request),
    .job_write      (job_write),
    .job_index      (job_index),
    .job_entry_a    (job_entry_a),
    .job_base       (job_base),
    .job_ack        (job_ack),
    .job_rdata_a    (job_rdata_a),
    .job_rdata_b    (job_rdata_b)
  );

  assign ring_out_valid            = ring_valid[N_SLICES];
  assign ring_ready[N_SLICES]      = ring_out_ready;
  assign ring_out_data             = ring_data[N_SLICES];

  // Memory test
  logic                 tap_start;
  logic [7:0]           tap_status;
  logic [1:0]           top_bist_done;
  logic [1:0]           top_bist_fail;
  logic [N_SLICES-1:0]  slice_bist_done;
  logic [N_SLICES-1:0]  slice_bist_fail;
  logic [N_SLICES-1:0]  slice_bist_done_pin;
  logic [N_SLICES-1:0]  slice_bist_fail_pin;

  // Register the slices' test results in the spine
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      slice_bist_done <= '0;
      slice_bist_fail <= '0;
    end else begin
      slice_bist_done <= slice_bist_done_pin;
      slice_bist_fail <= slice_bist_fail_pin;
    end
  end

  acm_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .status          (tap_status),
    .mbist_start_tck (tap_start)
  );

  acm_mbist_control u_mbist_control (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .tap_start  (tap_start),
    .tap_status (tap_status),
    .bist_start (bist_start),
    .top_done   (top_bist_done),
    .top_fail   (top_bist_fail),
    .slice_done (slice_bist_done),
    .slice_fail (slice_bist_fail),
    .all_done   (bist_all_done),
    .any_fail   (bist_any_fail),
    .engine_fail (bist_engine_fail)
  );

  acm_mbist #(
    .ADDR_W (8),
    .DATA_W (64),
    .N_MEMS (2)
  ) u_job_mbist (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .start      (bist_start),
    .done       (top_bist_done[0]),
    .fail       (top_bist_fail[0]),
    .bist_sel   (job_bist_sel),
    .bist_ce    (job_bist_ce),
    .bist_we    (job_bist_we),
    .bist_addr  (job_bist_addr),
    .bist_wdata (job_bist_wdata),
    .rdata      (job_bist_rdata)
  );

  acm_mbist #(
    .ADDR_W (5),
    .DATA_W (46),
    .N_MEMS (4)
  ) u_directory_mbist (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .start      (bist_start),
    .done       (top_bist_done[1]),
    .fail       (top_bist_fail[1]),
    .bist_sel   (dir_bist_sel),
    .bist_ce    (dir_bist_ce),
    .bist_we    (dir_bist_we),
    .bist_addr  (dir_bist_addr),
    .bist_wdata (dir_bist_wdata),
    .rdata      (dir_bist_rdata)
  );

  // Slices
  assign scan_out[3:0] = '0;

  acm_slice u_slice0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .acc_valid      (acc_valid[0]),
    .acc_ready      (acc_ready[0]),
    .acc_data       (acc_data[0]),
    .acc_ctx        (acc_ctx[0]),
    .acc_gen        (acc_gen[0]),
    .acc_src        (acc_src[0]),
    .acc_beat       (acc_beat[0]),
    .acc_job        (acc_job[0]),
    .acc_chunk      (acc_chunk[0]),
    .acc_parent     (acc_parent[0]),
    .acc_live       (acc_live[0]),
    .acc_partial    (acc_partial[0]),
    .egr_valid      (slice_egr_valid[0]),
    .egr_ready      (slice_egr_ready[0]),
    .egr_data       (slice_egr_data[0]),
    .egr_parent     (slice_egr_parent[0]),
    .egr_job        (slice_egr_job[0]),
    .egr_chunk      (slice_egr_chunk[0]),
    .egr_beat       (slice_egr_beat[0]),
    .egr_partial    (slice_egr_partial[0]),
    .port_down      (port_down_slice),
    .tmo_valid      (tmo_valid[0]),
    .tmo_ctx        (tmo_ctx[0]),
    .tmo_gen        (tmo_gen[0]),
    .free_valid     (free_valid[0]),
    .free_ready     (free_ready[0]),
    .free_ctx       (free_ctx[0]),
    .free_gen       (free_gen[0]),
    .free_job       (free_job[0]),
    .free_chunk     (free_chunk[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_ready  (ring_ready[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_ready (ring_ready[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .bist_start     (bist_start),
    .bist_done      (slice_bist_done_pin[0]),
    .bist_fail      (slice_bist_fail_pin[0])
  );

  acm_slice u_slice1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .acc_valid      (acc_valid[1]),
    .acc_ready      (acc_ready[1]),
    .acc_data       (acc_data[1]),
    .acc_ctx        (acc_ctx[1]),
    .acc_gen        (acc_gen[1]),
    .acc_src        (acc_src[1]),
    .acc_beat       (acc_beat[1]),
    .acc_job        (acc_job[1]),
    .acc_chunk      (acc_chunk[1]),
    .acc_parent     (acc_parent[1]),
    .acc_live       (acc_live[1]),
    .acc_partial    (acc_partial[1]),
    .egr_valid      (slice_egr_valid[1]),
    .egr_ready      (slice_egr_ready[1]),
    .egr_data       (slice_egr_data[1]),
    .egr_parent     (slice_egr_parent[1]),
    .egr_job        (slice_egr_job[1]),
    .egr_chunk      (slice_egr_chunk[1]),
    .egr_beat       (slice_egr_beat[1]),
    .egr_partial    (slice_egr_partial[1]),
    .port_down      (port_down_slice),
    .tmo_valid      (tmo_valid[1]),
    .tmo_ctx        (tmo_ctx[1]),
    .tmo_gen        (tmo_gen[1]),
    .free_valid     (free_valid[1]),
    .free_ready     (free_ready[1]),
    .free_ctx       (free_ctx[1]),
    .free_gen       (free_gen[1]),
    .free_job       (free_job[1]),
    .free_chunk     (free_chunk[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_ready  (ring_ready[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_ready (ring_ready[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .bist_start     (bist_start),
    .bist_done      (slice_bist_done_pin[1]),
    .bist_fail      (slice_bist_fail_pin[1])
  );

  acm_slice u_slice2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .acc_valid      (acc_valid[2]),
    .acc_ready      (acc_ready[2]),
    .acc_data       (acc_data[2]),
    .acc_ctx        (acc_ctx[2]),
    .acc_gen        (acc_gen[2]),
    .acc_src        (acc_src[2]),
    .acc_beat       (acc_beat[2]),
    .acc_job        (acc_job[2]),
    .acc_chunk      (acc_chunk[2]),
    .acc_parent     (acc_parent[2]),
    .acc_live       (acc_live[2]),
    .acc_partial    (acc_partial[2]),
    .egr_valid      (slice_egr_valid[2]),
    .egr_ready      (slice_egr_ready[2]),
    .egr_data       (slice_egr_data[2]),
    .egr_parent     (slice_egr_parent[2]),
    .egr_job        (slice_egr_job[2]),
    .egr_chunk      (slice_egr_chunk[2]),
    .egr_beat       (slice_egr_beat[2]),
    .egr_partial    (slice_egr_partial[2]),
    .port_down      (port_down_slice),
    .tmo_valid      (tmo_valid[2]),
    .tmo_ctx        (tmo_ctx[2]),
    .tmo_gen        (tmo_gen[2]),
    .free_valid     (free_valid[2]),
    .free_ready     (free_ready[2]),
    .free_ctx       (free_ctx[2]),
    .free_gen       (free_gen[2]),
    .free_job       (free_job[2]),
    .free_chunk     (free_chunk[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_ready  (ring_ready[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_ready (ring_ready[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .bist_start     (bist_start),
    .bist_done      (slice_bist_done_pin[2]),
    .bist_fail      (slice_bist_fail_pin[2])
  );

  acm_slice u_slice3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .acc_valid      (acc_valid[3]),
    .acc_ready      (acc_ready[3]),
    .acc_data       (acc_data[3]),
    .acc_ctx        (acc_ctx[3]),
    .acc_gen        (acc_gen[3]),
    .acc_src        (acc_src[3]),
    .acc_beat       (acc_beat[3]),
    .acc_job        (acc_job[3]),
    .acc_chunk      (acc_chunk[3]),
    .acc_parent     (acc_parent[3]),
    .acc_live       (acc_live[3]),
    .acc_partial    (acc_partial[3]),
    .egr_valid      (slice_egr_valid[3]),
    .egr_ready      (slice_egr_ready[3]),
    .egr_data       (slice_egr_data[3]),
    .egr_parent     (slice_egr_parent[3]),
    .egr_job        (slice_egr_job[3]),
    .egr_chunk      (slice_egr_chunk[3]),
    .egr_beat       (slice_egr_beat[3]),
    .egr_partial    (slice_egr_partial[3]),
    .port_down      (port_down_slice),
    .tmo_valid      (tmo_valid[3]),
    .tmo_ctx        (tmo_ctx[3]),
    .tmo_gen        (tmo_gen[3]),
    .free_valid     (free_valid[3]),
    .free_ready     (free_ready[3]),
    .free_ctx       (free_ctx[3]),
    .free_gen       (free_gen[3]),
    .free_job       (free_job[3]),
    .free_chunk     (free_chunk[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_ready  (ring_ready[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_ready (ring_ready[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .bist_start     (bist_start),
    .bist_done      (slice_bist_done_pin[3]),
    .bist_fail      (slice_bist_fail_pin[3])
  );

endmodule
