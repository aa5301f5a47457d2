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

  // Three skid entries: the pin beat of the cycle egr_ready is seen low plus the
  // two beats the slice's ready latency still delivers behind it. The output
  // register holds the fourth.
  localparam int SKID_DEPTH = 3;

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic [PORT_W-1:0]    parent;
    logic [JOB_W-1:0]     job;
    logic [CHUNK_W-1:0]   chunk;
    logic [BEAT_W-1:0]    beat;
    logic                 partial;
  } beat_t;

  beat_t [N_SLICES-1:0]                 pin_beat;
  beat_t [N_SLICES-1:0][SKID_DEPTH-1:0] skid_beat;
  beat_t [N_SLICES-1:0]                 front_beat;
  beat_t [N_SLICES-1:0]                 out_beat;
  logic  [N_SLICES-1:0][1:0]            skid_count;
  logic  [N_SLICES-1:0][1:0]            skid_count_next;
  logic  [N_SLICES-1:0][1:0]            skid_write_index;
  logic  [N_SLICES-1:0]                 skid_empty;
  logic  [N_SLICES-1:0]                 skid_push;
  logic  [N_SLICES-1:0]                 skid_pop;
  logic  [N_SLICES-1:0]                 ready_delayed;
  logic  [N_SLICES-1:0][2:0]            ready_load;
  logic  [N_SLICES-1:0]                 front_valid;
  logic  [N_SLICES-1:0]                 front_first;
  logic  [N_SLICES-1:0]                 forwarding;
  logic  [N_SLICES-1:0]                 discarding;
  logic  [N_SLICES-1:0]                 take_credit;
  logic  [N_SLICES-1:0]                 start_forward;
  logic  [N_SLICES-1:0]                 start_discard;
  logic  [N_SLICES-1:0]                 front_forward;
  logic  [N_SLICES-1:0]                 front_drop;
  logic  [N_SLICES-1:0]                 out_free;
  logic  [N_SLICES-1:0]                 load_out;
  logic  [N_SLICES-1:0]                 front_done;
  logic  [N_PORTS-1:0]                  has_credit;
  logic  [N_PORTS-1:0]                  credit_taken;
  logic                                 credit_return;

  always_comb begin
    for (int s = 0; s < N_SLICES; s++) begin
      pin_beat[s].data    = slice_data[s];
      pin_beat[s].parent  = slice_parent[s];
      pin_beat[s].job     = slice_job[s];
      pin_beat[s].chunk   = slice_chunk[s];
      pin_beat[s].beat    = slice_beat[s];
      pin_beat[s].partial = slice_partial[s];
    end
  end

  // Front beat: the oldest held one, else the one on the slice pins
  always_comb begin
    for (int s = 0; s < N_SLICES; s++) begin
      skid_empty[s]  = (skid_count[s] == 2'd0);
      front_beat[s]  = skid_empty[s] ? pin_beat[s] : skid_beat[s][0];
      front_valid[s] = ~skid_empty[s] | slice_valid[s];
      front_first[s] = (front_beat[s].beat == '0);
      out_free[s]    = ~egr_valid[s] | egr_ready[s];
    end
  end

  always_comb begin
    for (int p = 0; p < N_PORTS; p++) begin
      has_credit[p] = (credit[p] != 8'd0);
    end
  end

  // Decide at beat 0: discard for a down parent, else wait for a credit
  always_comb begin
    credit_taken = '0;
    for (int s = 0; s < N_SLICES; s++) begin
      start_discard[s] = front_valid[s] & front_first[s] & port_down[front_beat[s].parent];
      take_credit[s]   = front_valid[s] & front_first[s] & ~port_down[front_beat[s].parent]
                       & has_credit[front_beat[s].parent] & out_free[s]
                       & ~credit_taken[front_beat[s].parent];
      if (take_credit[s]) begin
        credit_taken[front_beat[s].parent] = 1'b1;
      end
      start_forward[s] = take_credit[s];
      front_forward[s] = start_forward[s] | (front_valid[s] & ~front_first[s] & forwarding[s] & out_free[s]);
      front_drop[s]    = start_discard[s] | (front_valid[s] & ~front_first[s] & discarding[s]);
      front_done[s]    = front_forward[s] | front_drop[s];
      load_out[s]      = front_forward[s];
      discard[s]       = start_discard[s];
    end
  end

  // Skid occupancy
  // Every beat on the slice pins is a transfer, so it is stored whenever it is
  // not passed straight on.
  always_comb begin
    for (int s = 0; s < N_SLICES; s++) begin
      skid_pop[s]         = front_done[s] & ~skid_empty[s];
      skid_push[s]        = slice_valid[s] & ~(front_done[s] & skid_empty[s]);
      skid_write_index[s] = skid_count[s] - 2'(skid_pop[s]);
      skid_count_next[s]  = skid_write_index[s] + 2'(skid_push[s]);
      ready_load[s]       = 3'(skid_count_next[s]) + 3'(slice_ready[s]) + 3'(ready_delayed[s]);
    end
  end

  // Skid and output control
  // Raise slice_ready only if the skid still has room for every beat already
  // allowed and one more, assuming the west edge stalls from now on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count    <= '0;
      slice_ready   <= '0;
      ready_delayed <= '0;
      egr_valid     <= '0;
      forwarding    <= '0;
      discarding    <= '0;
    end else begin
      for (int s = 0; s < N_SLICES; s++) begin
        skid_count[s]    <= skid_count_next[s];
        slice_ready[s]   <= running & (ready_load[s] < 3'(SKID_DEPTH));
        ready_delayed[s] <= slice_ready[s];

        if (load_out[s]) begin
          egr_valid[s] <= 1'b1;
        end else if (egr_ready[s]) begin
          egr_valid[s] <= 1'b0;
        end

        if (start_forward[s]) begin
          forwarding[s] <= 1'b1;
        end else if (front_forward[s] & (front_beat[s].beat == '1)) begin
          forwarding[s] <= 1'b0;
        end
        if (start_discard[s]) begin
          discarding[s] <= 1'b1;
        end
        if (front_drop[s] & (front_beat[s].beat == '1)) begin
          discarding[s] <= 1'b0;
        end
      end
    end
  end

  // Skid entries, oldest first
  always_ff @(posedge clk) begin
    for (int s = 0; s < N_SLICES; s++) begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        if (skid_push[s] & (skid_write_index[s] == 2'(i))) begin
          skid_beat[s][i] <= pin_beat[s];
        end else if (skid_pop[s] & (i < SKID_DEPTH - 1)) begin
          skid_beat[s][i] <= skid_beat[s][(i + 1) % SKID_DEPTH];
        end
      end
      if (load_out[s]) begin
        out_beat[s] <= front_beat[s];
      end
    end
  end

  // No beat arrives at a full skid
  for (genvar s = 0; s < N_SLICES; s++) begin : g_skid_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(skid_push[s] & (skid_write_index[s] == 2'(SKID_DEPTH))))
      else $error("egress skid of slice %0d overflowed", s);
  end

  always_comb begin
    for (int s = 0; s < N_SLICES; s++) begin
      egr_data[s]    = out_beat[s].data;
      egr_parent[s]  = out_beat[s].parent;
      egr_job[s]     = out_beat[s].job;
      egr_chunk[s]   = out_beat[s].chunk;
      egr_beat[s]    = out_beat[s].beat;
      egr_partial[s] = out_beat[s].partial;
    end
  end

  // Credit counters, saturating at 255
  assign credit_return = crd_valid & crd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit    <= '0;
      crd_ready <= 1'b0;
    end else begin
      crd_ready <= running;
      for (int p = 0; p < N_PORTS; p++) begin
        if (credit_return & (crd_port == PORT_W'(p)) & ~credit_taken[p]) begin
          if (credit[p] != 8'hff) begin
            credit[p] <= credit[p] + 8'd1;
          end
        end else if (credit_taken[p] & ~(credit_return & (crd_port == PORT_W'(p)))) begin
          credit[p] <= credit[p] - 8'd1;
        end
      end
    end
  end

endmodule
