// Directory and job table lookup
module acm_lookup
  import acm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // mode
  input  logic                                bist_start,
  input  logic                                bist_complete,
  output logic                                init_done,
  output logic                                running,

  // stream requests
  input  logic [N_STREAMS-1:0]                request_valid,
  output logic [N_STREAMS-1:0]                request_grant,
  input  logic [N_STREAMS-1:0][JOB_W-1:0]     request_job,
  input  logic [N_STREAMS-1:0][CHUNK_W-1:0]   request_chunk,
  input  logic [N_STREAMS-1:0][PORT_W-1:0]    request_src,
  input  logic [N_STREAMS-1:0][CTX_W-1:0]     request_set,

  // stream results
  output logic [N_STREAMS-1:0]                result_valid,
  output logic                                result_retry,
  output logic                                result_consume,
  output logic [1:0]                          result_slice,
  output logic [CTX_W-1:0]                    result_ctx,
  output logic [GEN_W-1:0]                    result_gen,
  output logic [PORT_W-1:0]                   result_parent,
  output logic [N_PORTS-1:0]                  result_live,
  output logic                                result_partial,

  // live state
  input  logic [N_PORTS-1:0]                  port_down,
  input  logic [DEADLINE_W-1:0]               now,

  // timeout scan
  input  logic                                scan_request,
  input  logic [CTX_W-1:0]                    scan_set,
  output logic                                scan_grant,
  output logic                                scan_valid,
  output logic [CTX_W-1:0]                    scan_result_set,
  output logic [3:0]                          scan_way_valid,
  output logic [3:0][DEADLINE_W-1:0]          scan_way_deadline,
  output logic [3:0][GEN_W-1:0]               scan_way_gen,

  // table access unit
  input  logic                                access_request,
  input  logic [1:0]                          access_op,
  input  logic [JOB_W-1:0]                    access_job,
  input  logic [CHUNK_W-1:0]                  access_chunk,
  input  logic [63:0]                         access_entry_a,
  input  logic [63:0]                         access_entry_b,
  input  logic [1:0]                          access_way,
  input  logic [CTX_W-1:0]                    access_set,
  input  logic [GEN_W-1:0]                    access_gen,
  output logic                                access_grant,
  output logic                                job_read_valid,
  output logic [52:0]                         job_read_a,
  output logic [47:0]                         job_read_b,

  // counter events
  output logic                                count_drop,
  output logic                                count_stale,
  output logic                                count_proto,
  output logic                                count_overflow,

  // memory test
  input  logic                                job_bist_sel,
  input  logic                                job_bist_ce,
  input  logic                                job_bist_we,
  input  logic [7:0]                          job_bist_addr,
  input  logic [63:0]                         job_bist_wdata,
  output logic [2*64-1:0]                     job_bist_rdata,
  input  logic                                dir_bist_sel,
  input  logic                                dir_bist_ce,
  input  logic                                dir_bist_we,
  input  logic [4:0]                          dir_bist_addr,
  input  logic [45:0]                         dir_bist_wdata,
  output logic [4*46-1:0]                     dir_bist_rdata
);

  // Directory word
  typedef struct packed {
    logic                  valid;
    logic [KEY_W-1:0]      key;
    logic [DEADLINE_W-1:0] deadline;
    logic [GEN_W-1:0]      gen;
    logic                  overflow;
  } dir_word_t;

  // Job entry, first word
  typedef struct packed {
    logic                  enable;
    logic [TIMEOUT_W-1:0]  timeout;
    logic [PORT_W-1:0]     parent;
    logic [N_PORTS-1:0]    child_mask;
  } job_a_t;

  // Job entry, window word
  typedef struct packed {
    logic [31:0]           done;
    logic [CHUNK_W-1:0]    base;
  } job_b_t;

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_SCAN   = 2'd1;
  localparam logic [1:0] OP_ACCESS = 2'd2;

  localparam logic [1:0] ACCESS_READ_JOB     = 2'd0;
  localparam logic [1:0] ACCESS_WRITE_WINDOW = 2'd1;
  localparam logic [1:0] ACCESS_WRITE_JOB    = 2'd2;
  localparam logic [1:0] ACCESS_CLEAR_DIR    = 2'd3;

  localparam logic [1:0] CLASS_ACCEPT = 2'd0;
  localparam logic [1:0] CLASS_DROP   = 2'd1;
  localparam logic [1:0] CLASS_STALE  = 2'd2;
  localparam logic [1:0] CLASS_PROTO  = 2'd3;

  localparam int OVERFLOW_ENTRIES = 8;

  // Mode: INIT after reset and after memory test, then RUN
  typedef enum logic [1:0] {
    MODE_INIT,
    MODE_RUN,
    MODE_BIST
  } mode_t;

  mode_t      mode;
  logic [8:0] init_count;
  logic [3:0] bist_wait;
  logic       init_last;

  assign init_last = (init_count == 9'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode       <= MODE_INIT;
      init_count <= '0;
      bist_wait  <= '0;
      init_done  <= 1'b0;
    end else begin
      case (mode)
        MODE_INIT: begin
          init_count <= init_count + 9'd1;
          if (bist_start) begin
            mode      <= MODE_BIST;
            bist_wait <= '0;
          end else if (init_last) begin
            mode      <= MODE_RUN;
            init_done <= 1'b1;
          end
        end
        MODE_RUN: begin
          if (bist_start) begin
            mode      <= MODE_BIST;
            init_done <= 1'b0;
            bist_wait <= '0;
          end
        end
        default: begin
          // ignore the done levels of the previous run for a few cycles
          // A new start restarts the engines, and so the wait.
          if (bist_start) begin
            bist_wait <= '0;
          end else if (bist_wait != '1) begin
            bist_wait <= bist_wait + 4'd1;
          end else if (bist_complete) begin
            mode       <= MODE_INIT;
            init_count <= '0;
          end
        end
      endcase
    end
  end

  assign running = (mode == MODE_RUN);

  logic init_active;
  logic flush;
  assign init_active = (mode == MODE_INIT);
  assign flush = ~running;

  // Pipeline registers
  logic                   l1_valid;
  logic [1:0]             l1_op;
  logic [1:0]             l1_stream;
  logic [JOB_W-1:0]       l1_job;
  logic [CHUNK_W-1:0]     l1_chunk;
  logic [PORT_W-1:0]      l1_src;
  logic [CTX_W-1:0]       l1_set;

  logic                   l2_valid;
  logic [1:0]             l2_op;
  logic [1:0]             l2_stream;
  logic [JOB_W-1:0]       l2_job;
  logic [CHUNK_W-1:0]     l2_chunk;
  logic [PORT_W-1:0]      l2_src;
  logic [CTX_W-1:0]       l2_set;
  dir_word_t [3:0]        l2_dir;
  job_a_t                 l2_job_a;
  job_b_t                 l2_job_b;

  logic                   l3_valid;
  logic [1:0]             l3_op;
  logic [1:0]             l3_stream;
  logic [JOB_W-1:0]       l3_job;
  logic [CHUNK_W-1:0]     l3_chunk;
  logic [CTX_W-1:0]       l3_set;
  logic [3:0]             l3_way_valid;
  logic [3:0]             l3_way_match;
  logic [3:0][GEN_W-1:0]  l3_way_gen;
  logic [3:0][DEADLINE_W-1:0] l3_way_deadline;
  logic [1:0]             l3_class;
  logic [PORT_W-1:0]      l3_parent;
  logic [DEADLINE_W-1:0]  l3_deadline;
  logic [N_PORTS-1:0]     l3_live;
  logic                   l3_partial;
  logic [OVERFLOW_ENTRIES-1:0] l3_overflow_hit;
  logic                   l3_same_as_previous;
  logic                   l3_same_as_free;
  logic                   l3_same_job_as_access;
  logic                   l3_reserve;

  // Write record: what the port wrote in the previous cycle
  logic                   record_dir_we;
  logic [1:0]             record_dir_way;
  logic [CTX_W-1:0]       record_dir_set;
  dir_word_t              record_dir_word;
  logic                   record_job_we_a;
  logic                   record_job_we_b;
  logic [JOB_W-1:0]       record_job;
  job_a_t                 record_job_a;
  job_b_t                 record_job_b;
  logic                   record_free_window;
  logic                   record_commit;
  logic [OVERFLOW_ENTRIES-1:0] record_overflow_insert;
  logic [OVERFLOW_ENTRIES-1:0] record_overflow_remove;

  // Spare context for overflow allocation
  logic                   spare_valid;
  logic [1:0]             spare_way;
  logic [CTX_W-1:0]       spare_set;
  logic [GEN_W-1:0]       spare_gen;

  // Port arbitration
  logic                   stage3_port;
  logic                   issue_lookup;
  logic [1:0]             lookup_stream;
  logic [1:0]             lookup_priority;

  // Give the port to stage 3 when it reserved it, then to table access,
  // the timeout scan and the streams
  assign stage3_port  = l3_valid & l3_reserve;
  assign access_grant = running & ~stage3_port & access_request;
  assign scan_grant   = running & ~stage3_port & ~access_request & scan_request;

  always_comb begin
    logic [1:0] candidate;
    issue_lookup  = 1'b0;
    lookup_stream = lookup_priority;
    for (int k = 1; k <= N_STREAMS; k++) begin
      candidate = 2'(lookup_priority + 2'(k));
      if (!issue_lookup && request_valid[candidate]) begin
        issue_lookup  = 1'b1;
        lookup_stream = candidate;
      end
    end
    issue_lookup = issue_lookup & running & ~stage3_port & ~access_request & ~scan_request;
    request_grant = '0;
    if (issue_lookup) begin
      request_grant[lookup_stream] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_priority <= '0;
    end else if (issue_lookup) begin
      lookup_priority <= lookup_stream;
    end
  end

  // Stage 3 decision
  logic                   decide_lookup;
  logic                   decide_retry;
  logic                   decide_consume;
  logic                   decide_hit;
  logic                   decide_overflow_hit;
  logic                   decide_allocate;
  logic                   decide_allocate_overflow;
  logic [1:0]             decide_class;
  logic [1:0]             decide_slice;
  logic [CTX_W-1:0]       decide_ctx;
  logic [GEN_W-1:0]       decide_gen;
  logic [1:0]             allocate_way;
  dir_word_t              allocate_word;
  logic                   allocate_dir_we;
  logic [1:0]             allocate_dir_way;
  logic [CTX_W-1:0]       allocate_dir_set;
  logic [3:0]             c3_valid;
  logic [3:0]             c3_match;
  logic [3:0][GEN_W-1:0]  c3_gen;
  logic [3:0][DEADLINE_W-1:0] c3_deadline;
  logic [OVERFLOW_ENTRIES-1:0] c3_overflow_hit;

  // Memories
  logic [3:0]             dir_ce;
  logic [3:0]             dir_we;
  logic [3:0][CTX_W-1:0]  dir_addr;
  dir_word_t [3:0]        dir_wdata;
  dir_word_t [3:0]        dir_rdata;
  logic                   job_ce_a;
  logic                   job_we_a;
  logic                   job_ce_b;
  logic                   job_we_b;
  logic [JOB_W-1:0]       job_addr;
  logic [63:0]            job_wdata_a;
  logic [63:0]            job_wdata_b;
  logic [63:0]            job_rdata_a;
  logic [63:0]            job_rdata_b;

  logic                   access_dir_clear;
  logic                   access_job_read;
  logic                   access_window_write;
  logic                   access_job_write;
  dir_word_t              clear_word;

  assign access_dir_clear    = access_grant & (access_op == ACCESS_CLEAR_DIR);
  assign access_job_read     = access_grant & (access_op == ACCESS_READ_JOB);
  assign access_window_write = access_grant & (access_op == ACCESS_WRITE_WINDOW);
  assign access_job_write    = access_grant & (access_op == ACCESS_WRITE_JOB);

  // Clear a freed slot but keep its generation
  always_comb begin
    clear_word     = '0;
    clear_word.gen = access_gen;
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      dir_ce[w]    = 1'b0;
      dir_we[w]    = 1'b0;
      dir_addr[w]  = l3_set;
      dir_wdata[w] = allocate_word;
      if (init_active) begin
        dir_ce[w]    = (init_count[7:5] == 3'd0);
        dir_we[w]    = 1'b1;
        dir_addr[w]  = init_count[4:0];
        dir_wdata[w] = '0;
      end else if (allocate_dir_we) begin
        dir_ce[w]    = (allocate_dir_way == 2'(w));
        dir_we[w]    = 1'b1;
        dir_addr[w]  = allocate_dir_set;
      end else if (access_dir_clear) begin
        dir_ce[w]    = (access_way == 2'(w));
        dir_we[w]    = 1'b1;
        dir_addr[w]  = access_set;
        dir_wdata[w] = clear_word;
      end else if (scan_grant) begin
        dir_ce[w]    = 1'b1;
        dir_addr[w]  = scan_set;
      end else if (issue_lookup) begin
        dir_ce[w]    = 1'b1;
        dir_addr[w]  = request_set[lookup_stream];
      end
    end
  end

  always_comb begin
    job_ce_a    = 1'b0;
    job_we_a    = 1'b0;
    job_ce_b    = 1'b0;
    job_we_b    = 1'b0;
    job_addr    = request_job[lookup_stream];
    job_wdata_a = access_entry_a;
    job_wdata_b = access_entry_b;
    if (init_active) begin
      job_ce_a    = 1'b1;
      job_we_a    = 1'b1;
      job_ce_b    = 1'b1;
      job_we_b    = 1'b1;
      job_addr    = init_count[7:0];
      job_wdata_a = '0;
      job_wdata_b = '0;
    end else if (access_job_read | access_job_write) begin
      job_ce_a = 1'b1;
      job_we_a = access_job_write;
      job_ce_b = 1'b1;
      job_we_b = access_job_write;
      job_addr = access_job;
    end else if (access_window_write) begin
      job_ce_b = 1'b1;
      job_we_b = 1'b1;
      job_addr = access_job;
    end else if (issue_lookup) begin
      job_ce_a = 1'b1;
      job_ce_b = 1'b1;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_directory
    acm_sram_32x46 u_directory (
      .clk        (clk),
      .ce         (dir_ce[w]),
      .we         (dir_we[w]),
      .addr       (dir_addr[w]),
      .wdata      (dir_wdata[w]),
      .rdata      (dir_rdata[w]),
      .bist_sel   (dir_bist_sel),
      .bist_ce    (dir_bist_ce),
      .bist_we    (dir_bist_we),
      .bist_addr  (dir_bist_addr),
      .bist_wdata (dir_bist_wdata)
    );
    assign dir_bist_rdata[46*w +: 46] = dir_rdata[w];
  end

  acm_sram_256x64 u_job_table_a (
    .clk        (clk),
    .ce         (job_ce_a),
    .we         (job_we_a),
    .addr       (job_addr),
    .wdata      (job_wdata_a),
    .rdata      (job_rdata_a),
    .bist_sel   (job_bist_sel),
    .bist_ce    (job_bist_ce),
    .bist_we    (job_bist_we),
    .bist_addr  (job_bist_addr),
    .bist_wdata (job_bist_wdata)
  );

  acm_sram_256x64 u_job_table_b (
    .clk        (clk),
    .ce         (job_ce_b),
    .we         (job_we_b),
    .addr       (job_addr),
    .wdata      (job_wdata_b),
    .rdata      (job_rdata_b),
    .bist_sel   (job_bist_sel),
    .bist_ce    (job_bist_ce),
    .bist_we    (job_bist_we),
    .bist_addr  (job_bist_addr),
    .bist_wdata (job_bist_wdata)
  );

  assign job_bist_rdata = {job_rdata_b, job_rdata_a};

  // Stage 1: read issued, then the macro outputs are registered
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= issue_lookup | scan_grant | access_job_read;
    end
  end

  always_ff @(posedge clk) begin
    if (access_job_read) begin
      l1_op  <= OP_ACCESS;
      l1_job <= access_job;
    end else if (scan_grant) begin
      l1_op  <= OP_SCAN;
      l1_set <= scan_set;
    end else begin
      l1_op     <= OP_LOOKUP;
      l1_stream <= lookup_stream;
      l1_job    <= request_job[lookup_stream];
      l1_chunk  <= request_chunk[lookup_stream];
      l1_src    <= request_src[lookup_stream];
      l1_set    <= request_set[lookup_stream];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  // Register the macro outputs with nothing in front of the flops
  always_ff @(posedge clk) begin
    l2_op     <= l1_op;
    l2_stream <= l1_stream;
    l2_job    <= l1_job;
    l2_chunk  <= l1_chunk;
    l2_src    <= l1_src;
    l2_set    <= l1_set;
    if (l1_valid) begin
      l2_dir   <= dir_rdata;
      l2_job_a <= job_a_t'(job_rdata_a[52:0]);
      l2_job_b <= job_b_t'(job_rdata_b[47:0]);
    end
  end

  // Stage 2: forward the previous cycle's writes, compare, classify
  dir_word_t [3:0]             c2_dir;
  job_a_t                      c2_job_a;
  job_b_t                      c2_job_b;
  logic [KEY_W-1:0]            c2_key;
  logic [3:0]                  c2_match;
  logic [OVERFLOW_ENTRIES-1:0] c2_overflow_hit;
  logic [N_PORTS-1:0]          c2_live;
  logic [CHUNK_W-1:0]          c2_offset;
  logic [1:0]                  c2_class;
  logic [DEADLINE_W-1:0]       c2_timeout;
  logic                        c2_may_allocate;

  assign c2_key = {l2_job, l2_chunk};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      c2_dir[w] = l2_dir[w];
      if (record_dir_we && record_dir_set == l2_set && record_dir_way == 2'(w)) begin
        c2_dir[w] = record_dir_word;
      end
      c2_match[w] = c2_dir[w].valid & ~c2_dir[w].overflow & (c2_dir[w].key == c2_key);
    end

    c2_job_a = l2_job_a;
    c2_job_b = l2_job_b;
    if (record_job_we_a && record_job == l2_job) begin
      c2_job_a = record_job_a;
    end
    if (record_job_we_b && record_job == l2_job) begin
      c2_job_b = record_job_b;
    end
  end

  logic [OVERFLOW_ENTRIES-1:0][1:0]       overflow_way;
  logic [OVERFLOW_ENTRIES-1:0][CTX_W-1:0] overflow_set;
  logic [OVERFLOW_ENTRIES-1:0][GEN_W-1:0] overflow_gen;
  logic                                   overflow_full;
  logic [OVERFLOW_ENTRIES-1:0]            overflow_slot;
  logic [OVERFLOW_ENTRIES-1:0]            overflow_remove;

  acm_overflow_table #(
    .ENTRIES (OVERFLOW_ENTRIES)
  ) u_overflow_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .search_key   (c2_key),
    .search_hit   (c2_overflow_hit),
    .entry_way    (overflow_way),
    .entry_set    (overflow_set),
    .entry_gen    (overflow_gen),
    .full         (overflow_full),
    .insert_slot  (overflow_slot),
    .insert       (decide_allocate_overflow),
    .insert_key   ({l3_job, l3_chunk}),
    .insert_way   (spare_way),
    .insert_set   (spare_set),
    .insert_gen   (spare_gen + 4'd1),
    .remove       (access_dir_clear),
    .remove_way   (access_way),
    .remove_set   (access_set),
    .remove_hit   (overflow_remove)
  );

  // Classify against the live mask and the window
  always_comb begin
    c2_live   = c2_job_a.child_mask & ~port_down;
    c2_offset = l2_chunk - c2_job_b.base;
    if (!c2_job_a.enable || !c2_live[l2_src]) begin
      c2_class = CLASS_DROP;
    end else if (c2_offset[CHUNK_W-1]) begin
      c2_class = CLASS_STALE;
    end else if (c2_offset[CHUNK_W-2:5] != '0) begin
      c2_class = CLASS_PROTO;
    end else if (c2_job_b.done[c2_offset[4:0]]) begin
      c2_class = CLASS_STALE;
    end else begin
      c2_class = CLASS_ACCEPT;
    end

    // a timeout of 0 stands for the longest one
    c2_timeout = (c2_job_a.timeout == '0) ? 16'h7fff : {1'b0, c2_job_a.timeout};

    c2_may_allocate = (l2_op == OP_LOOKUP) & (c2_class == CLASS_ACCEPT)
                    & ~(|c2_match) & ~(|c2_overflow_hit);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge clk) begin
    l3_op     <= l2_op;
    l3_stream <= l2_stream;
    l3_job    <= l2_job;
    l3_chunk  <= l2_chunk;
    l3_set    <= l2_set;
    for (int w = 0; w < 4; w++) begin
      l3_way_valid[w]    <= c2_dir[w].valid;
      l3_way_match[w]    <= c2_match[w];
      l3_way_gen[w]      <= c2_dir[w].gen;
      l3_way_deadline[w] <= c2_dir[w].deadline;
    end
    l3_class        <= c2_class;
    l3_parent       <= c2_job_a.parent;
    l3_deadline     <= now + c2_timeout;
    l3_live         <= c2_live;
    l3_partial      <= (c2_live != c2_job_a.child_mask);
    l3_overflow_hit <= c2_overflow_hit;
    // Reserve the port from the stage 2 miss, because the stage 3 decision
    // comes too late to steer the macro inputs. A miss that turns into a hit
    // leaves the port idle for that cycle.
    l3_reserve      <= l2_valid & c2_may_allocate;

    // precompute key equalities for the writes of the next cycle
    l3_same_as_previous   <= l3_valid & (l3_op == OP_LOOKUP) & ({l3_job, l3_chunk} == c2_key);
    l3_same_as_free       <= (c2_key == {access_job, access_chunk});
    l3_same_job_as_access <= (l2_job == access_job);
  end

  // The job entry of an access read goes to the table access unit
  assign job_read_valid = l2_valid & (l2_op == OP_ACCESS);
  assign job_read_a     = c2_job_a;
  assign job_read_b     = c2_job_b;

  // Stage 3: forward the previous cycle's writes and decide
  logic                   c3_any_free;
  logic [1:0]             preferred_way;
  logic                   retry_commit;
  logic                   stale_free;
  logic [1:0]             hit_way;
  logic [GEN_W-1:0]       hit_gen;
  logic [1:0]             overflow_hit_way;
  logic [CTX_W-1:0]       overflow_hit_set;
  logic [GEN_W-1:0]       overflow_hit_gen;
  logic                   spare_usable;

  always_comb begin
    logic select;
    for (int w = 0; w < 4; w++) begin
      select = record_dir_we & (record_dir_set == l3_set) & (record_dir_way == 2'(w));
      c3_valid[w]    = select ? record_dir_word.valid    : l3_way_valid[w];
      c3_gen[w]      = select ? record_dir_word.gen      : l3_way_gen[w];
      c3_deadline[w] = select ? record_dir_word.deadline : l3_way_deadline[w];
      // a write one cycle back with a valid key came from the previous lookup's allocation
      c3_match[w]    = select ? (l3_same_as_previous & record_dir_word.valid & ~record_dir_word.overflow)
                              : l3_way_match[w];
    end
    c3_overflow_hit = (l3_overflow_hit & ~record_overflow_remove)
                    | (record_overflow_insert & {OVERFLOW_ENTRIES{l3_same_as_previous}});
  end

  // Pick the hit way and the hit overflow entry
  always_comb begin
    hit_way = '0;
    hit_gen = c3_gen[0];
    for (int w = 3; w >= 0; w--) begin
      if (c3_match[w]) begin
        hit_way = 2'(w);
        hit_gen = c3_gen[w];
      end
    end
    overflow_hit_way = overflow_way[0];
    overflow_hit_set = overflow_set[0];
    overflow_hit_gen = overflow_gen[0];
    for (int i = OVERFLOW_ENTRIES - 1; i >= 0; i--) begin
      if (c3_overflow_hit[i]) begin
        overflow_hit_way = overflow_way[i];
        overflow_hit_set = overflow_set[i];
        overflow_hit_gen = overflow_gen[i];
      end
    end
  end

  // Free way in the order pref, pref+1, pref+2, pref+3
  always_comb begin
    logic [1:0] candidate;
    preferred_way = l3_job[1:0] + l3_chunk[1:0];
    c3_any_free   = 1'b0;
    allocate_way  = preferred_way;
    for (int k = 0; k < 4; k++) begin
      candidate = 2'(preferred_way + 2'(k));
      if (!c3_any_free && !c3_valid[candidate]) begin
        c3_any_free  = 1'b1;
        allocate_way = candidate;
      end
    end
  end

  assign retry_commit = record_commit & l3_same_job_as_access;
  assign stale_free   = record_free_window & l3_same_as_free;
  assign spare_usable = spare_valid & ~overflow_full;

  always_comb begin
    decide_lookup            = l3_valid & (l3_op == OP_LOOKUP);
    decide_retry             = 1'b0;
    decide_consume           = 1'b0;
    decide_hit               = 1'b0;
    decide_overflow_hit      = 1'b0;
    decide_allocate          = 1'b0;
    decide_allocate_overflow = 1'b0;
    decide_class             = l3_class;
    decide_slice             = hit_way;
    decide_ctx               = l3_set;
    decide_gen               = hit_gen;

    if (retry_commit) begin
      // the job entry changed since the read
      decide_retry = 1'b1;
    end else if (l3_class != CLASS_ACCEPT) begin
      decide_consume = 1'b1;
    end else if (stale_free) begin
      decide_consume = 1'b1;
      decide_class   = CLASS_STALE;
    end else if (|c3_match) begin
      decide_hit = 1'b1;
    end else if (|c3_overflow_hit) begin
      decide_overflow_hit = 1'b1;
      decide_slice        = overflow_hit_way;
      decide_ctx          = overflow_hit_set;
      decide_gen          = overflow_hit_gen;
    end else if (c3_any_free & l3_reserve) begin
      decide_allocate = 1'b1;
      decide_slice    = allocate_way;
      decide_gen      = c3_gen[allocate_way] + 4'd1;
    end else if (~c3_any_free & spare_usable & l3_reserve) begin
      decide_allocate_overflow = 1'b1;
      decide_slice             = spare_way;
      decide_ctx               = spare_set;
      decide_gen               = spare_gen + 4'd1;
    end else begin
      decide_retry = 1'b1;
    end

    if (!decide_lookup) begin
      decide_retry             = 1'b0;
      decide_consume           = 1'b0;
      decide_hit               = 1'b0;
      decide_overflow_hit      = 1'b0;
      decide_allocate          = 1'b0;
      decide_allocate_overflow = 1'b0;
    end
  end

  // Allocation write
  always_comb begin
    allocate_word.valid    = 1'b1;
    allocate_word.key      = {l3_job, l3_chunk};
    allocate_word.deadline = l3_deadline;
    allocate_word.gen      = decide_gen;
    allocate_word.overflow = decide_allocate_overflow;
    allocate_dir_we        = decide_allocate | decide_allocate_overflow;
    allocate_dir_way       = decide_slice;
    allocate_dir_set       = decide_ctx;
  end

  // Result to the stream, registered in its FIFO
  always_comb begin
    result_valid = '0;
    if (decide_retry | decide_consume | decide_hit | decide_overflow_hit
        | decide_allocate | decide_allocate_overflow) begin
      result_valid[l3_stream] = 1'b1;
    end
    result_retry   = decide_retry;
    result_consume = decide_consume;
    result_slice   = decide_slice;
    result_ctx     = decide_ctx;
    result_gen     = decide_gen;
    result_parent  = l3_parent;
    result_live    = l3_live;
    result_partial = l3_partial;
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_drop     <= 1'b0;
      count_stale    <= 1'b0;
      count_proto    <= 1'b0;
      count_overflow <= 1'b0;
    end else begin
      count_drop     <= decide_consume & (decide_class == CLASS_DROP);
      count_stale    <= decide_consume & (decide_class == CLASS_STALE);
      count_proto    <= decide_consume & (decide_class == CLASS_PROTO);
      count_overflow <= decide_allocate_overflow;
    end
  end

  // Timeout scan result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= l3_valid & (l3_op == OP_SCAN);
    end
  end

  always_ff @(posedge clk) begin
    scan_result_set   <= l3_set;
    scan_way_valid    <= c3_valid;
    scan_way_deadline <= c3_deadline;
    scan_way_gen      <= c3_gen;
  end

  // Write record and spare context
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      record_dir_we          <= 1'b0;
      record_job_we_a        <= 1'b0;
      record_job_we_b        <= 1'b0;
      record_free_window     <= 1'b0;
      record_commit          <= 1'b0;
      record_overflow_insert <= '0;
      record_overflow_remove <= '0;
    end else begin
      record_dir_we          <= allocate_dir_we | access_dir_clear;
      record_job_we_a        <= access_job_write;
      record_job_we_b        <= access_job_write | access_window_write;
      record_free_window     <= access_window_write;
      record_commit          <= access_job_write;
      record_overflow_insert <= decide_allocate_overflow ? overflow_slot : '0;
      record_overflow_remove <= overflow_remove;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_dir_we) begin
      record_dir_way  <= allocate_dir_way;
      record_dir_set  <= allocate_dir_set;
      record_dir_word <= allocate_word;
    end else begin
      record_dir_way  <= access_way;
      record_dir_set  <= access_set;
      record_dir_word <= clear_word;
    end
    record_job   <= access_job;
    record_job_a <= job_a_t'(access_entry_a[52:0]);
    record_job_b <= job_b_t'(access_entry_b[47:0]);
  end

  logic       spare_found;
  logic [1:0] spare_candidate;

  // A set seen with a free way gives a spare when none is held
  always_comb begin
    spare_found     = 1'b0;
    spare_candidate = '0;
    for (int w = 3; w >= 0; w--) begin
      if (!c3_valid[w]) begin
        spare_found     = 1'b1;
        spare_candidate = 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_way   <= '0;
      spare_set   <= '0;
      spare_gen   <= '0;
    end else if (init_active) begin
      spare_valid <= init_last;
      spare_way   <= 2'd3;
      spare_set   <= 5'd31;
      spare_gen   <= '0;
    end else if (access_dir_clear) begin
      spare_valid <= 1'b1;
      spare_way   <= access_way;
      spare_set   <= access_set;
      spare_gen   <= access_gen;
    end else if (decide_allocate_overflow) begin
      spare_valid <= 1'b0;
    end else if (decide_allocate) begin
      if (allocate_dir_way == spare_way && allocate_dir_set == spare_set) begin
        spare_valid <= 1'b0;
      end
    end else if (l3_valid & (l3_op != OP_ACCESS) & ~spare_valid & spare_found) begin
      spare_valid <= 1'b1;
      spare_way   <= spare_candidate;
      spare_set   <= l3_set;
      spare_gen   <= c3_gen[spare_candidate];
    end
  end

  // Checks
  // No two valid slots of a set hold one key
  for (genvar a = 0; a < 4; a++) begin : g_unique_a
    for (genvar b = a + 1; b < 4; b++) begin : g_unique_b
      assert property (@(posedge clk) disable iff (!rst_n)
        !(l2_valid && l2_op != OP_ACCESS
          && c2_dir[a].valid && !c2_dir[a].overflow
          && c2_dir[b].valid && !c2_dir[b].overflow
          && c2_dir[a].key == c2_dir[b].key))
        else $error("two directory ways of set %0d hold key %h", l2_set, c2_dir[a].key);
    end
  end

  // A key is found in one place only, and never allocated a second time
  assert property (@(posedge clk) disable iff (!rst_n)
    !(decide_lookup && (|c3_match) && (|c3_overflow_hit)))
    else $error("key %h hit both the directory and the overflow table", {l3_job, l3_chunk});

  assert property (@(posedge clk) disable iff (!rst_n)
    !(decide_lookup && $countones(c3_match) > 1))
    else $error("key %h hit two ways", {l3_job, l3_chunk});

  assert property (@(posedge clk) disable iff (!rst_n)
    !(decide_lookup && $countones(c3_overflow_hit) > 1))
    else $error("key %h hit two overflow entries", {l3_job, l3_chunk});

endmodule
