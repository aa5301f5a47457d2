// Frees and ring job accesses
module acm_table_access
  import acm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              running,

  // slice frees
  input  logic [N_SLICES-1:0]               free_valid,
  output logic [N_SLICES-1:0]               free_ready,
  input  logic [N_SLICES-1:0][CTX_W-1:0]    free_ctx,
  input  logic [N_SLICES-1:0][GEN_W-1:0]    free_gen,
  input  logic [N_SLICES-1:0][JOB_W-1:0]    free_job,
  input  logic [N_SLICES-1:0][CHUNK_W-1:0]  free_chunk,

  // ring job access
  input  logic                              job_request,
  input  logic                              job_write,
  input  logic [JOB_W-1:0]                  job_index,
  input  logic [63:0]                       job_entry_a,
  input  logic [CHUNK_W-1:0]                job_base,
  output logic                              job_ack,
  output logic [52:0]                       job_rdata_a,
  output logic [47:0]                       job_rdata_b,

  // lookup port
  output logic                              access_request,
  output logic [1:0]                        access_op,
  output logic [JOB_W-1:0]                  access_job,
  output logic [CHUNK_W-1:0]                access_chunk,
  output logic [63:0]                       access_entry_a,
  output logic [63:0]                       access_entry_b,
  output logic [1:0]                        access_way,
  output logic [CTX_W-1:0]                  access_set,
  output logic [GEN_W-1:0]                  access_gen,
  input  logic                              access_grant,
  input  logic                              job_read_valid,
  input  logic [52:0]                       job_read_a,
  input  logic [47:0]                       job_read_b
);

  localparam logic [1:0] ACCESS_READ_JOB     = 2'd0;
  localparam logic [1:0] ACCESS_WRITE_WINDOW = 2'd1;
  localparam logic [1:0] ACCESS_WRITE_JOB    = 2'd2;
  localparam logic [1:0] ACCESS_CLEAR_DIR    = 2'd3;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_FREE_READ,
    STATE_FREE_WAIT,
    STATE_FREE_MARK,
    STATE_FREE_ADVANCE,
    STATE_FREE_WRITE,
    STATE_FREE_CLEAR,
    STATE_RING_READ,
    STATE_RING_WAIT,
    STATE_COMMIT_READ,
    STATE_COMMIT_WAIT,
    STATE_COMMIT_KEEP,
    STATE_RING_WRITE
  } state_t;

  state_t state;

  // Spine registers of the slice's free outputs
  // A free offered in cycle c is seen here in c+1, with the free_ready that
  // met it. free_ready rises only while the holding register is free, and a
  // free taken unseen in c cannot be followed by another in c+1, because the
  // slice offers at most every other cycle (checked below).
  logic [N_SLICES-1:0]               offer_valid;
  logic [N_SLICES-1:0]               offer_ready;
  logic [N_SLICES-1:0][CTX_W-1:0]    offer_ctx;
  logic [N_SLICES-1:0][GEN_W-1:0]    offer_gen;
  logic [N_SLICES-1:0][JOB_W-1:0]    offer_job;
  logic [N_SLICES-1:0][CHUNK_W-1:0]  offer_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= '0;
      offer_ready <= '0;
    end else begin
      offer_valid <= free_valid;
      offer_ready <= free_ready;
    end
  end

  always_ff @(posedge clk) begin
    offer_ctx   <= free_ctx;
    offer_gen   <= free_gen;
    offer_job   <= free_job;
    offer_chunk <= free_chunk;
  end

  for (genvar s = 0; s < N_SLICES; s++) begin : g_offer_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(offer_valid[s] & $past(offer_valid[s])))
      else $error("slice %0d offered frees in consecutive cycles", s);
  end

  // Hold one free per slice
  logic [N_SLICES-1:0]               held;
  logic [N_SLICES-1:0]               held_next;
  logic [N_SLICES-1:0][CTX_W-1:0]    held_ctx;
  logic [N_SLICES-1:0][GEN_W-1:0]    held_gen;
  logic [N_SLICES-1:0][JOB_W-1:0]    held_job;
  logic [N_SLICES-1:0][CHUNK_W-1:0]  held_chunk;
  logic [N_SLICES-1:0]               free_take;
  logic [N_SLICES-1:0]               free_done;

  assign free_take = offer_valid & offer_ready;

  always_comb begin
    for (int s = 0; s < N_SLICES; s++) begin
      held_next[s] = running & (free_take[s] | (held[s] & ~free_done[s]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held       <= '0;
      free_ready <= '0;
    end else begin
      held       <= held_next;
      free_ready <= {N_SLICES{running}} & ~held_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < N_SLICES; s++) begin
      if (free_take[s]) begin
        held_ctx[s]   <= offer_ctx[s];
        held_gen[s]   <= offer_gen[s];
        held_job[s]   <= offer_job[s];
        held_chunk[s] <= offer_chunk[s];
      end
    end
  end

  // Pick the next free round-robin
  logic [1:0] free_priority;
  logic [1:0] free_pick;
  logic       free_found;

  always_comb begin
    logic [1:0] candidate;
    free_found = 1'b0;
    free_pick  = free_priority;
    for (int k = 1; k <= N_SLICES; k++) begin
      candidate = 2'(free_priority + 2'(k));
      if (!free_found && held[candidate]) begin
        free_found = 1'b1;
        free_pick  = candidate;
      end
    end
  end

  // Operation registers
  logic [1:0]          op_slice;
  logic [CHUNK_W-1:0]  window_base;
  logic [31:0]         window_done;
  logic [CHUNK_W-1:0]  window_offset;
  logic [5:0]          done_run;

  logic [CHUNK_W-1:0]  advanced_base;
  logic [31:0]         advanced_done;

  logic                job_enabled;
  logic                commit_keeps;

  assign window_offset = access_chunk - window_base;
  assign advanced_base = window_base + CHUNK_W'(done_run);
  assign advanced_done = (done_run == 6'd32) ? 32'd0 : (window_done >> done_run[4:0]);

  // Commit of a running job
  // A commit that leaves an enabled job enabled keeps the job's base and done map, whatever base it
  // writes: the base read over the ring may lie any number of chunks behind the job's by the time
  // the write lands. A commit that enables a disabled job, or disables a job, sets the written
  // base with a clear done map.
  assign commit_keeps = job_enabled & access_entry_a[52];

  // Count the done chunks at the bottom of the window
  always_comb begin
    logic stop;
    stop     = 1'b0;
    done_run = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (!stop && window_done[i]) begin
        done_run = done_run + 6'd1;
      end else begin
        stop = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      state         <= STATE_IDLE;
      free_priority <= '0;
      job_ack       <= 1'b0;
    end else begin
      job_ack <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (free_found) begin
            state         <= STATE_FREE_READ;
            free_priority <= free_pick;
          end else if (job_request & ~job_ack) begin
            state <= job_write ? STATE_COMMIT_READ : STATE_RING_READ;
          end
        end

        STATE_FREE_READ: begin
          if (access_grant) begin
            state <= STATE_FREE_WAIT;
          end
        end

        STATE_FREE_WAIT: begin
          if (job_read_valid) begin
            state <= STATE_FREE_MARK;
          end
        end

        STATE_FREE_MARK: begin
          state <= STATE_FREE_ADVANCE;
        end

        STATE_FREE_ADVANCE: begin
          state <= STATE_FREE_WRITE;
        end

        STATE_FREE_WRITE: begin
          if (access_grant) begin
            state <= STATE_FREE_CLEAR;
          end
        end

        STATE_FREE_CLEAR: begin
          if (access_grant) begin
            state <= STATE_IDLE;
          end
        end

        STATE_RING_READ: begin
          if (access_grant) begin
            state <= STATE_RING_WAIT;
          end
        end

        STATE_RING_WAIT: begin
          if (job_read_valid) begin
            state   <= STATE_IDLE;
            job_ack <= 1'b1;
          end
        end

        STATE_COMMIT_READ: begin
          if (access_grant) begin
            state <= STATE_COMMIT_WAIT;
          end
        end

        STATE_COMMIT_WAIT: begin
          if (job_read_valid) begin
            state <= STATE_COMMIT_KEEP;
          end
        end

        STATE_COMMIT_KEEP: begin
          state <= STATE_RING_WRITE;
        end

        STATE_RING_WRITE: begin
          if (access_grant) begin
            state   <= STATE_IDLE;
            job_ack <= 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Operation data
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        if (free_found) begin
          op_slice     <= free_pick;
          access_job   <= held_job[free_pick];
          access_chunk <= held_chunk[free_pick];
          access_set   <= held_ctx[free_pick];
          access_gen   <= held_gen[free_pick];
        end else begin
          access_job     <= job_index;
          access_chunk   <= '0;
          access_entry_a <= job_entry_a;
          access_entry_b <= {32'd0, 16'd0, job_base};
        end
      end

      STATE_FREE_WAIT, STATE_COMMIT_WAIT: begin
        window_base <= job_read_b[15:0];
        window_done <= job_read_b[47:16];
        job_enabled <= job_read_a[52];
      end

      // keep the window of a running job
      STATE_COMMIT_KEEP: begin
        if (commit_keeps) begin
          access_entry_b <= {16'd0, window_done, window_base};
        end
      end

      // mark the chunk done in the window
      STATE_FREE_MARK: begin
        if (window_offset[CHUNK_W-1:5] == '0) begin
          window_done[window_offset[4:0]] <= 1'b1;
        end
      end

      // advance the base over the leading done chunks
      STATE_FREE_ADVANCE: begin
        access_entry_b <= {16'd0, advanced_done, advanced_base};
      end

      STATE_RING_WAIT: begin
        job_rdata_a <= job_read_a;
        job_rdata_b <= job_read_b;
      end

      default: begin
      end
    endcase
  end

  assign access_way = op_slice;

  always_comb begin
    access_request = 1'b0;
    access_op      = ACCESS_READ_JOB;
    case (state)
      STATE_FREE_READ: begin
        access_request = 1'b1;
        access_op      = ACCESS_READ_JOB;
      end
      STATE_FREE_WRITE: begin
        access_request = 1'b1;
        access_op      = ACCESS_WRITE_WINDOW;
      end
      STATE_FREE_CLEAR: begin
        access_request = 1'b1;
        access_op      = ACCESS_CLEAR_DIR;
      end
      STATE_RING_READ, STATE_COMMIT_READ: begin
        access_request = 1'b1;
        access_op      = ACCESS_READ_JOB;
      end
      STATE_RING_WRITE: begin
        access_request = 1'b1;
        access_op      = ACCESS_WRITE_JOB;
      end
      default: begin
      end
    endcase
  end

  // Release the slice once its directory slot is clear
  always_comb begin
    free_done = '0;
    if (state == STATE_FREE_CLEAR && access_grant) begin
      free_done[op_slice] = 1'b1;
    end
  end

endmodule
