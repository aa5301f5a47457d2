// Slice packet issue
module acm_slice_issue
  import acm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // Beats from the pin registers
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
  output logic                  ready_next,

  // Context view
  input  logic [CTX_PER_SLICE-1:0]              context_open,
  input  logic [CTX_PER_SLICE-1:0][GEN_W-1:0]   context_gen,
  input  logic [CTX_PER_SLICE-1:0][N_PORTS-1:0] context_remaining,
  input  logic [CTX_PER_SLICE-1:0]              context_sums_valid,
  input  logic [N_PORTS-1:0]                    port_down,
  input  logic                                  tmo_valid,
  input  logic [CTX_W-1:0]                      tmo_ctx,
  input  logic [GEN_W-1:0]                      tmo_gen,

  // Bank and egress state
  input  logic [1:0] read_blocked,
  input  logic       egress_idle,
  input  logic       egress_credit,

  // Issued beat
  output logic                  go,
  output logic                  first,
  output logic                  last,
  output logic [PASS_W-1:0]     pass,
  output logic                  beat_read,
  output logic                  beat_write,
  output logic                  beat_egress,
  output logic                  beat_drop,
  output logic                  beat_opens,
  output logic [BEAT_BITS-1:0]  beat_data,
  output logic [CTX_W-1:0]      beat_ctx,
  output logic [GEN_W-1:0]      beat_gen,
  output logic [PORT_W-1:0]     beat_src,
  output logic [BEAT_W-1:0]     beat_index,
  output logic [JOB_W-1:0]      beat_job,
  output logic [CHUNK_W-1:0]    beat_chunk,
  output logic [PORT_W-1:0]     beat_parent,
  output logic [N_PORTS-1:0]    beat_live,
  output logic                  beat_partial,

  // Egress and drain coordination
  output logic                     waiting_egress,
  output logic                     pass_hold,
  output logic [CTX_PER_SLICE-1:0] busy
);

  localparam int DEPTH = 4;
  localparam int ENTRY_W = BEAT_BITS + CTX_W + GEN_W + PORT_W + BEAT_W + JOB_W + CHUNK_W
                           + PORT_W + N_PORTS + 1;

  // Input buffer
  // The ready output is registered and the top sees it a cycle late, so ready
  // drops while the buffer, the pin register and two more beats would not fit.
  logic [ENTRY_W-1:0] in_entry;
  logic [DEPTH-1:0][ENTRY_W-1:0] entries;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] count;
  logic       buffer_empty;
  logic       stage_load;
  logic       push;
  logic       pop;

  assign in_entry = {in_data, in_ctx, in_gen, in_src, in_beat, in_job, in_chunk, in_parent,
                     in_live, in_partial};
  assign buffer_empty = count == 3'd0;
  assign push = in_valid && !(buffer_empty && stage_load);
  assign pop = stage_load && !buffer_empty;
  assign ready_next = ({1'b0, count} + {3'd0, in_valid} + {3'd0, ready_now}) <= 4'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Check for overflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && (count == 3'(DEPTH))))
        else $error("input buffer overflow");
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry;

    acm_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_pointer == 2'(index))),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_entry;
    end

    assign entries[index] = entry;
  end

  // Candidate for the issue stage
  logic                 candidate_valid;
  logic [ENTRY_W-1:0]   candidate;
  logic [BEAT_BITS-1:0] candidate_data;
  logic [CTX_W-1:0]     candidate_ctx;
  logic [GEN_W-1:0]     candidate_gen;
  logic [PORT_W-1:0]    candidate_src;
  logic [BEAT_W-1:0]    candidate_beat;
  logic [JOB_W-1:0]     candidate_job;
  logic [CHUNK_W-1:0]   candidate_chunk;
  logic [PORT_W-1:0]    candidate_parent;
  logic [N_PORTS-1:0]   candidate_live;
  logic                 candidate_partial;

  assign candidate_valid = !buffer_empty || in_valid;
  assign candidate = buffer_empty ? in_entry : entries[read_pointer];
  assign {candidate_data, candidate_ctx, candidate_gen, candidate_src, candidate_beat,
          candidate_job, candidate_chunk, candidate_parent, candidate_live,
          candidate_partial} = candidate;

  // Issue stage registers
  logic                 stage_valid;
  logic [PASS_W-1:0]    stage_pass;
  logic                 snapshot_read;
  logic                 snapshot_write;
  logic                 snapshot_egress;
  logic                 snapshot_drop;
  logic                 snapshot_opens;
  logic                 packet_active;
  logic                 packet_read;
  logic                 packet_write;
  logic                 packet_egress;
  logic                 packet_drop;
  logic [CTX_W-1:0]     packet_ctx;
  logic                 last_pass;
  logic                 current_read;
  logic                 current_write;
  logic                 current_egress;
  logic                 current_drop;

  assign first = (beat_index == 4'd0) && (stage_pass == '0);
  assign last_pass = stage_pass == PASS_W'(PASSES - 1);
  assign last = (beat_index == 4'd15) && last_pass;
  assign current_read = first ? snapshot_read : packet_read;
  assign current_write = first ? snapshot_write : packet_write;
  assign current_egress = first ? snapshot_egress : packet_egress;
  assign current_drop = first ? snapshot_drop : packet_drop;

  // Classify the candidate against the context as it will be next cycle
  // The arrival of the beat now in the issue stage is folded in, so a completing
  // packet right behind its sibling is recognized without a bubble.
  logic [N_PORTS-1:0] row;
  logic               row_open;
  logic [GEN_W-1:0]   row_gen;
  logic               row_sums_valid;
  logic [N_PORTS-1:0] arrival_mask;
  logic               timeout_clear;
  logic [N_PORTS-1:0] row_now;
  logic               match_open;
  logic               opens;
  logic [N_PORTS-1:0] vector;
  logic [N_PORTS-1:0] source_mask;
  logic               source_bit;
  logic               others;
  logic               member;

  assign row = context_remaining[candidate_ctx];
  assign row_open = context_open[candidate_ctx];
  assign row_gen = context_gen[candidate_ctx];
  assign row_sums_valid = context_sums_valid[candidate_ctx];
  assign arrival_mask = (stage_valid && last && packet_write && (beat_ctx == candidate_ctx))
                        ? (N_PORTS'(1) << beat_src) : '0;
  assign timeout_clear = tmo_valid && (tmo_ctx == candidate_ctx) && (tmo_gen == row_gen);
  assign row_now = timeout_clear ? '0 : (row & ~port_down & ~arrival_mask);
  assign match_open = row_open && (candidate_gen == row_gen);
  assign opens = !row_open && (candidate_gen == row_gen + 1'b1);
  assign vector = opens ? (candidate_live & ~port_down) : row_now;
  assign source_mask = N_PORTS'(1) << candidate_src;
  assign source_bit = |(vector & source_mask);
  assign others = |(vector & ~source_mask);
  assign member = (match_open || opens) && source_bit;

  // Decide whether the stage issues this cycle
  logic need_read;
  logic read_ok;
  logic egress_ok;

  assign need_read = current_read && (stage_pass == '0);
  assign read_ok = !need_read || !read_blocked[beat_index[0]];
  assign egress_ok = !current_egress || (stage_pass != '0)
                     || (egress_credit && (!first || egress_idle));
  assign go = stage_valid && read_ok && egress_ok;
  assign stage_load = !stage_valid || (go && last_pass);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_pass <= '0;
    end else if (stage_load) begin
      stage_valid <= candidate_valid;
      stage_pass <= '0;
    end else if (go) begin
      stage_pass <= stage_pass + 1'b1;
    end
  end

  // Load beat fields and the classification
  logic stage_clk;

  acm_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load && candidate_valid),
    .test_enable(test_mode),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    beat_data <= candidate_data;
    beat_ctx <= candidate_ctx;
    beat_gen <= candidate_gen;
    beat_src <= candidate_src;
    beat_index <= candidate_beat;
    beat_job <= candidate_job;
    beat_chunk <= candidate_chunk;
    beat_parent <= candidate_parent;
    beat_live <= candidate_live;
    beat_partial <= candidate_partial;
    snapshot_read <= member && row_sums_valid && !opens;
    snapshot_write <= member && others;
    snapshot_egress <= member && !others;
    snapshot_drop <= !member;
    snapshot_opens <= opens;
  end

  // Hold the class for the rest of the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      packet_read <= 1'b0;
      packet_write <= 1'b0;
      packet_egress <= 1'b0;
      packet_drop <= 1'b1;
      packet_ctx <= '0;
    end else if (go && first) begin
      packet_active <= !last;
      packet_read <= snapshot_read;
      packet_write <= snapshot_write;
      packet_egress <= snapshot_egress;
      packet_drop <= snapshot_drop;
      packet_ctx <= beat_ctx;
    end else if (go && last) begin
      packet_active <= 1'b0;
    end
  end

  // Issued beat class
  assign pass = stage_pass;
  assign beat_read = current_read;
  assign beat_write = current_write;
  assign beat_egress = current_egress;
  assign beat_drop = current_drop;
  assign beat_opens = snapshot_opens;

  // Coordination with the drain
  assign waiting_egress = stage_valid && first && snapshot_egress;
  assign pass_hold = stage_valid && (stage_pass != '0) && current_read;

  // Contexts with a packet in the issue stage
  logic [CTX_PER_SLICE-1:0] waiting_mask;
  logic [CTX_PER_SLICE-1:0] packet_mask;

  assign waiting_mask = (stage_valid && first && !snapshot_drop)
                        ? (CTX_PER_SLICE'(1) << beat_ctx) : '0;
  assign packet_mask = (packet_active && packet_write) ? (CTX_PER_SLICE'(1) << packet_ctx) : '0;
  assign busy = waiting_mask | packet_mask;

endmodule
