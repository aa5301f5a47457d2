// Egress stages and parent credits
module acm_egress
  import acm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 running,
  input  logic [N_PORTS-1:0]                   port_down,

  // credit return
  input  logic                                 crd_valid,
  output logic                                 crd_ready,
  input  logic [PORT_W-1:0]                    crd_port,

  // slice egress
  input  logic [N_SLICES-1:0]                  slice_valid,
  output logic [N_SLICES-1:0]                  slice_ready,
  input  logic [N_SLICES-1:0][BEAT_BITS-1:0]   slice_data,
  input  logic [N_SLICES-1:0][PORT_W-1:0]      slice_parent,
  input  logic [N_SLICES-1:0][JOB_W-1:0]       slice_job,
  input  logic [N_SLICES-1:0][CHUNK_W-1:0]     slice_chunk,
  input  logic [N_SLICES-1:0][BEAT_W-1:0]      slice_beat,
  input  logic [N_SLICES-1:0]                  slice_partial,

  // west edge egress
  output logic [N_SLICES-1:0]                  egr_valid,
  input  logic [N_SLICES-1:0]                  egr_ready,
  output logic [N_SLICES-1:0][BEAT_BITS-1:0]   egr_data,
  output logic [N_SLICES-1:0][PORT_W-1:0]      egr_parent,
  output logic [N_SLICES-1:0][JOB_W-1:0]       egr_job,
  output logic [N_SLICES-1:0][CHUNK_W-1:0]     egr_chunk,
  output logic [N_SLICES-1:0][BEAT_W-1:0]      egr_beat,
  output logic [N_SLICES-1:0]                  egr_partial,

  // credit readback and discard events
  output logic [N_PORTS-1:0][7:0]              credit,
  output logic [N_SLICES-1:0]                  discard
);

  // A slice_ready decided in cycle d reaches the slice pin in d+1, the slice's
  // pin register in d+2, its egr_valid in d+3 and the spine register in d+4.
  // The beat store must take the three beats already allowed plus the one
  // being allowed, and four entries also keep one beat per cycle flowing.
  localparam int DEPTH = 4;

  typedef struct packed {
    logic [PORT_W-1:0]  parent;
    logic [JOB_W-1:0]   job;
    logic [CHUNK_W-1:0] chunk;
    logic               partial;
  } header_t;

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic [BEAT_W-1:0]    beat;
  } body_t;

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic [PORT_W-1:0]    parent;
    logic [JOB_W-1:0]     job;
    logic [CHUNK_W-1:0]   chunk;
    logic [BEAT_W-1:0]    beat;
    logic                 partial;
  } beat_t;

  // Spine registers of the slice outputs
  logic    [N_SLICES-1:0] arrive_valid;
  body_t   [N_SLICES-1:0] arrive_body;
  header_t [N_SLICES-1:0] arrive_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= '0;
    end else begin
      arrive_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < N_SLICES; s++) begin
      arrive_body[s].data      <= slice_data[s];
      arrive_body[s].beat      <= slice_beat[s];
      arrive_header[s].parent  <= slice_parent[s];
      arrive_header[s].job     <= slice_job[s];
      arrive_header[s].chunk   <= slice_chunk[s];
      arrive_header[s].partial <= slice_partial[s];
    end
  end

  // Beat store per slice, data per beat and the header once per chunk
  body_t   [N_SLICES-1:0][DEPTH-1:0] body_store;
  header_t [N_SLICES-1:0][1:0]       header_store;
  logic    [N_SLICES-1:0][1:0]       write_index;
  logic    [N_SLICES-1:0][1:0]       read_index;
  logic    [N_SLICES-1:0][2:0]       skid_count;
  logic    [N_SLICES-1:0][2:0]       skid_count_next;
  logic    [N_SLICES-1:0]            header_write;
  logic    [N_SLICES-1:0]            header_read;
  logic    [N_SLICES-1:0][1:0]       header_count;

  body_t   [N_SLICES-1:0] front_body;
  header_t [N_SLICES-1:0] front_header;
  beat_t   [N_SLICES-1:0] front_beat;
  beat_t   [N_SLICES-1:0] out_beat;
  logic    [N_SLICES-1:0] skid_empty;
  logic    [N_SLICES-1:0] front_valid;
  logic    [N_SLICES-1:0] front_first;
  logic    [N_SLICES-1:0] front_last;
  logic    [N_SLICES-1:0] out_free;
  logic    [N_SLICES-1:0] forwarding;
  logic    [N_SLICES-1:0] discarding;
  logic    [N_SLICES-1:0] take_credit;
  logic    [N_SLICES-1:0] start_discard;
  logic    [N_SLICES-1:0] front_forward;
  logic    [N_SLICES-1:0] front_drop;
  logic    [N_SLICES-1:0] front_done;
  logic    [N_SLICES-1:0] ready_delayed;
  logic    [N_SLICES-1:0] ready_delayed_twice;
  logic    [N_SLICES-1:0][3:0] ready_load;
  logic    [N_SLICES-1:0] ready_if_read;
  logic    [N_SLICES-1:0] ready_if_kept;
  logic    [N_PORTS-1:0]  has_credit;
  logic    [N_PORTS-1:0]  credit_taken;
  logic                   credit_return;

  // Front beat: the oldest stored one, else the one in the spine register
  always_comb begin
    for (int s = 0; s < N_SLICES; s++) begin
      skid_empty[s]   = (skid_count[s] == 3'd0);
      front_valid[s]  = ~skid_empty[s] | arrive_valid[s];
      front_body[s]   = skid_empty[s] ? arrive_body[s] : body_store[s][read_index[s]];
      front_header[s] = (header_count[s] == 2'd0) ? arrive_header[s] : header_store[s][header_read[s]];
      front_first[s]  = (front_body[s].beat == '0);
      front_last[s]   = (front_body[s].beat == '1);
      out_free[s]     = ~egr_valid[s] | egr_ready[s];

      front_beat[s].data    = front_body[s].data;
      front_beat[s].beat    = front_body[s].beat;
      front_beat[s].parent  = front_header[s].parent;
      front_beat[s].job     = front_header[s].job;
      front_beat[s].chunk   = front_header[s].chunk;
      front_beat[s].partial = front_header[s].partial;
    end
  end

  always_comb begin
    for (int p = 0; p < N_PORTS; p++) begin
      has_credit[p] = (credit[p] != 8'd0);
    end
  end

  // Decide at beat 0: discard for a down parent, else wait for a credit
  // The credit is taken as soon as beat 0 is at the front, even while the west
  // edge stalls, so that egr_ready does not reach the credit counters. Of two
  // slices asking one parent in a cycle the lower one goes first, and the
  // other asks again in the next cycle.
  logic [N_SLICES-1:0] credit_wanted;

  always_comb begin
    for (int s = 0; s < N_SLICES; s++) begin
      start_discard[s] = front_valid[s] & front_first[s] & ~forwarding[s] & ~discarding[s]
                       & port_down[front_header[s].parent];
      credit_wanted[s] = front_valid[s] & front_first[s] & ~forwarding[s] & ~discarding[s]
                       & ~port_down[front_header[s].parent]
                       & has_credit[front_header[s].parent];
    end
    for (int s = 0; s < N_SLICES; s++) begin
      take_credit[s] = credit_wanted[s];
      for (int j = 0; j < s; j++) begin
        if (credit_wanted[j] & (front_header[j].parent == front_header[s].parent)) begin
          take_credit[s] = 1'b0;
        end
      end
    end
    credit_taken = '0;
    for (int s = 0; s < N_SLICES; s++) begin
      if (take_credit[s]) begin
        credit_taken[front_header[s].parent] = 1'b1;
      end
    end
    for (int s = 0; s < N_SLICES; s++) begin
      front_forward[s] = front_valid[s] & (forwarding[s] | take_credit[s]) & out_free[s];
      front_drop[s]    = start_discard[s] | (front_valid[s] & discarding[s]);
      front_done[s]    = front_forward[s] | front_drop[s];
      discard[s]       = start_discard[s];
    end
  end

  // Store occupancy
  // Every beat in the spine register is written to the store, and one that
  // passes straight on is read out in the same cycle. The ready is worked out
  // for both outcomes of the read, and the read picks one last.
  always_comb begin
    for (int s = 0; s < N_SLICES; s++) begin
      skid_count_next[s] = skid_count[s] + 3'(arrive_valid[s]) - 3'(front_done[s]);
      ready_load[s]      = 4'(skid_count[s]) + 4'(arrive_valid[s]) + 4'(slice_ready[s])
                         + 4'(ready_delayed[s]) + 4'(ready_delayed_twice[s]);
      ready_if_read[s]   = running & (ready_load[s] <= 4'(DEPTH));
      ready_if_kept[s]   = running & (ready_load[s] < 4'(DEPTH));
    end
  end

  // Store control and slice ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count          <= '0;
      write_index         <= '0;
      read_index          <= '0;
      header_count        <= '0;
      header_write        <= '0;
      header_read         <= '0;
      slice_ready         <= '0;
      ready_delayed       <= '0;
      ready_delayed_twice <= '0;
      egr_valid           <= '0;
      forwarding          <= '0;
      discarding          <= '0;
    end else begin
      for (int s = 0; s < N_SLICES; s++) begin
        skid_count[s]          <= skid_count_next[s];
        slice_ready[s]         <= front_done[s] ? ready_if_read[s] : ready_if_kept[s];
        ready_delayed[s]       <= slice_ready[s];
        ready_delayed_twice[s] <= ready_delayed[s];

        if (arrive_valid[s]) begin
          write_index[s] <= write_index[s] + 2'd1;
        end
        if (front_done[s]) begin
          read_index[s] <= read_index[s] + 2'd1;
        end

        // advance the header ring at a chunk's first arrival and last departure
        if (arrive_valid[s] & (arrive_body[s].beat == '0)) begin
          header_write[s] <= ~header_write[s];
        end
        if (front_done[s] & front_last[s]) begin
          header_read[s] <= ~header_read[s];
        end
        header_count[s] <= header_count[s] + 2'(arrive_valid[s] & (arrive_body[s].beat == '0))
                         - 2'(front_done[s] & front_last[s]);

        if (front_forward[s]) begin
          egr_valid[s] <= 1'b1;
        end else if (egr_ready[s]) begin
          egr_valid[s] <= 1'b0;
        end

        if (take_credit[s]) begin
          forwarding[s] <= 1'b1;
        end else if (front_forward[s] & front_last[s]) begin
          forwarding[s] <= 1'b0;
        end
        if (start_discard[s]) begin
          discarding[s] <= 1'b1;
        end
        if (front_drop[s] & front_last[s]) begin
          discarding[s] <= 1'b0;
        end
      end
    end
  end

  // Output partial flag
  // The flag is reset and loads only with a forwarded beat, unlike the rest of the output
  // register, so that egr_partial is never unknown after a reset, whether or not a beat has left.
  logic [N_SLICES-1:0] out_partial;

  always_ff @(posedge clk) begin
    for (int s = 0; s < N_SLICES; s++) begin
      if (!rst_n) begin
        out_partial[s] <= 1'b0;
      end else if (front_forward[s]) begin
        out_partial[s] <= front_beat[s].partial;
      end
    end
  end

  // Store entries and output register
  // The output register loads whenever it is free, because egr_valid only
  // rises with a forwarded beat; this keeps the load enable one gate from egr_ready.
  always_ff @(posedge clk) begin
    for (int s = 0; s < N_SLICES; s++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (arrive_valid[s] & (write_index[s] == 2'(i))) begin
          body_store[s][i] <= arrive_body[s];
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (arrive_valid[s] & (arrive_body[s].beat == '0) & (header_write[s] == 1'(i))) begin
          header_store[s][i] <= arrive_header[s];
        end
      end
      if (out_free[s]) begin
        out_beat[s] <= front_beat[s];
      end
    end
  end

  // No beat arrives at a full store
  for (genvar s = 0; s < N_SLICES; s++) begin : g_store_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(arrive_valid[s] & ~front_done[s] & (skid_count[s] == 3'(DEPTH))))
      else $error("egress store of slice %0d overflowed", s);
    assert property (@(posedge clk) disable iff (!rst_n)
      !(arrive_valid[s] & (arrive_body[s].beat == '0) & ~(front_done[s] & front_last[s])
        & (header_count[s] == 2'd2)))
      else $error("egress header ring of slice %0d overflowed", s);
  end

  always_comb begin
    for (int s = 0; s < N_SLICES; s++) begin
      egr_data[s]    = out_beat[s].data;
      egr_parent[s]  = out_beat[s].parent;
      egr_job[s]     = out_beat[s].job;
      egr_chunk[s]   = out_beat[s].chunk;
      egr_beat[s]    = out_beat[s].beat;
      egr_partial[s] = out_partial[s];
    end
  end

  // Gate the credit ready port with the reset
  // As at ingress, so that no credit is taken at the edge that resets the counters.
  logic crd_ready_reg;

  assign crd_ready = rst_n & crd_ready_reg;

  // Credit counters, saturating at 255
  // Register the returned credit first, to keep the counters off the port.
  logic              return_valid;
  logic [PORT_W-1:0] return_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= crd_valid & crd_ready_reg;
    end
  end

  always_ff @(posedge clk) begin
    return_port <= crd_port;
  end

  assign credit_return = return_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit        <= '0;
      crd_ready_reg <= 1'b0;
    end else begin
      crd_ready_reg <= running;
      for (int p = 0; p < N_PORTS; p++) begin
        if (credit_return & (return_port == PORT_W'(p)) & ~credit_taken[p]) begin
          if (credit[p] != 8'hff) begin
            credit[p] <= credit[p] + 8'd1;
          end
        end else if (credit_taken[p] & ~(credit_return & (return_port == PORT_W'(p)))) begin
          credit[p] <= credit[p] - 8'd1;
        end
      end
    end
  end

endmodule
