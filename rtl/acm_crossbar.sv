// Ingress to slice crossbar
module acm_crossbar
  import acm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // stream heads
  input  logic [N_STREAMS-1:0]                 head_valid,
  input  logic [N_STREAMS-1:0][1:0]            head_slice,
  output logic [N_STREAMS-1:0]                 head_pop,
  input  logic [N_STREAMS-1:0][BEAT_BITS-1:0]  head_data,
  input  logic [N_STREAMS-1:0][JOB_W-1:0]      head_job,
  input  logic [N_STREAMS-1:0][CHUNK_W-1:0]    head_chunk,
  input  logic [N_STREAMS-1:0][PORT_W-1:0]     head_src,
  input  logic [N_STREAMS-1:0][BEAT_W-1:0]     head_beat,
  input  logic [N_STREAMS-1:0][CTX_W-1:0]      head_ctx,
  input  logic [N_STREAMS-1:0][GEN_W-1:0]      head_gen,
  input  logic [N_STREAMS-1:0][PORT_W-1:0]     head_parent,
  input  logic [N_STREAMS-1:0][N_PORTS-1:0]    head_live,
  input  logic [N_STREAMS-1:0]                 head_partial,

  // slice accumulate ports
  output logic [N_SLICES-1:0]                  acc_valid,
  input  logic [N_SLICES-1:0]                  acc_ready,
  output logic [N_SLICES-1:0][BEAT_BITS-1:0]   acc_data,
  output logic [N_SLICES-1:0][CTX_W-1:0]       acc_ctx,
  output logic [N_SLICES-1:0][GEN_W-1:0]       acc_gen,
  output logic [N_SLICES-1:0][PORT_W-1:0]      acc_src,
  output logic [N_SLICES-1:0][BEAT_W-1:0]      acc_beat,
  output logic [N_SLICES-1:0][JOB_W-1:0]       acc_job,
  output logic [N_SLICES-1:0][CHUNK_W-1:0]     acc_chunk,
  output logic [N_SLICES-1:0][PORT_W-1:0]      acc_parent,
  output logic [N_SLICES-1:0][N_PORTS-1:0]     acc_live,
  output logic [N_SLICES-1:0]                  acc_partial
);

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic [CTX_W-1:0]     ctx;
    logic [GEN_W-1:0]     gen;
    logic [PORT_W-1:0]    src;
    logic [BEAT_W-1:0]    beat;
    logic [JOB_W-1:0]     job;
    logic [CHUNK_W-1:0]   chunk;
    logic [PORT_W-1:0]    parent;
    logic [N_PORTS-1:0]   live;
    logic                 partial;
  } beat_t;

  beat_t [N_STREAMS-1:0] stream_beat;

  always_comb begin
    for (int i = 0; i < N_STREAMS; i++) begin
      stream_beat[i].data    = head_data[i];
      stream_beat[i].ctx     = head_ctx[i];
      stream_beat[i].gen     = head_gen[i];
      stream_beat[i].src     = head_src[i];
      stream_beat[i].beat    = head_beat[i];
      stream_beat[i].job     = head_job[i];
      stream_beat[i].chunk   = head_chunk[i];
      stream_beat[i].parent  = head_parent[i];
      stream_beat[i].live    = head_live[i];
      stream_beat[i].partial = head_partial[i];
    end
  end

  // Per slice lock, arbiter and output register with skid
  logic [N_SLICES-1:0]                 locked;
  logic [N_SLICES-1:0][1:0]            lock_stream;
  logic [N_SLICES-1:0][1:0]            priority_stream;
  logic [N_SLICES-1:0]                 push;
  logic [N_SLICES-1:0][1:0]            select;
  beat_t [N_SLICES-1:0]                out_beat;
  beat_t [N_SLICES-1:0]                skid_beat;
  logic [N_SLICES-1:0]                 skid_valid;

  always_comb begin
    logic [N_STREAMS-1:0] start_request;
    logic                 found;
    logic [1:0]           candidate;

    head_pop = '0;
    for (int s = 0; s < N_SLICES; s++) begin
      // pick the next packet round-robin, starting after the last winner
      for (int i = 0; i < N_STREAMS; i++) begin
        start_request[i] = head_valid[i] & (head_slice[i] == 2'(s)) & (head_beat[i] == '0);
      end
      found = 1'b0;
      select[s] = lock_stream[s];
      for (int k = 1; k <= N_STREAMS; k++) begin
        candidate = 2'(priority_stream[s] + 2'(k));
        if (!found && start_request[candidate]) begin
          found = 1'b1;
          select[s] = candidate;
        end
      end

      if (locked[s]) begin
        select[s] = lock_stream[s];
        push[s] = head_valid[lock_stream[s]] & ~skid_valid[s];
      end else begin
        push[s] = found & ~skid_valid[s];
      end

      if (push[s]) begin
        head_pop[select[s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked          <= '0;
      lock_stream     <= '0;
      priority_stream <= '0;
      acc_valid       <= '0;
      skid_valid      <= '0;
    end else begin
      for (int s = 0; s < N_SLICES; s++) begin
        // hold the slice until beat 15 has passed
        if (push[s]) begin
          locked[s]      <= (stream_beat[select[s]].beat != '1);
          lock_stream[s] <= select[s];
          if (!locked[s]) begin
            priority_stream[s] <= select[s];
          end
        end

        if (acc_ready[s] | ~acc_valid[s]) begin
          acc_valid[s]  <= skid_valid[s] | push[s];
          skid_valid[s] <= 1'b0;
        end else if (push[s]) begin
          skid_valid[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < N_SLICES; s++) begin
      if (acc_ready[s] | ~acc_valid[s]) begin
        out_beat[s] <= skid_valid[s] ? skid_beat[s] : stream_beat[select[s]];
      end else if (push[s]) begin
        skid_beat[s] <= stream_beat[select[s]];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < N_SLICES; s++) begin
      acc_data[s]    = out_beat[s].data;
      acc_ctx[s]     = out_beat[s].ctx;
      acc_gen[s]     = out_beat[s].gen;
      acc_src[s]     = out_beat[s].src;
      acc_beat[s]    = out_beat[s].beat;
      acc_job[s]     = out_beat[s].job;
      acc_chunk[s]   = out_beat[s].chunk;
      acc_parent[s]  = out_beat[s].parent;
      acc_live[s]    = out_beat[s].live;
      acc_partial[s] = out_beat[s].partial;
    end
  end

endmodule
