// Ingress stream FIFO
module acm_ingress_fifo
  import acm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 running,

  // ingress port
  input  logic                 ing_valid,
  output logic                 ing_ready,
  input  logic [BEAT_BITS-1:0] ing_data,
  input  logic [JOB_W-1:0]     ing_job,
  input  logic [CHUNK_W-1:0]   ing_chunk,
  input  logic [PORT_W-1:0]    ing_src,
  input  logic [BEAT_W-1:0]    ing_beat,

  // lookup request
  output logic                 request_valid,
  input  logic                 request_grant,
  output logic [JOB_W-1:0]     request_job,
  output logic [CHUNK_W-1:0]   request_chunk,
  output logic [PORT_W-1:0]    request_src,
  output logic [CTX_W-1:0]     request_set,

  // lookup result
  input  logic                 result_valid,
  input  logic                 result_retry,
  input  logic                 result_consume,
  input  logic [1:0]           result_slice,
  input  logic [CTX_W-1:0]     result_ctx,
  input  logic [GEN_W-1:0]     result_gen,
  input  logic [PORT_W-1:0]    result_parent,
  input  logic [N_PORTS-1:0]   result_live,
  input  logic                 result_partial,

  // head beat towards the crossbar
  output logic                 head_valid,
  output logic [1:0]           head_slice,
  input  logic                 head_pop,
  output logic [BEAT_BITS-1:0] head_data,
  output logic [JOB_W-1:0]     head_job,
  output logic [CHUNK_W-1:0]   head_chunk,
  output logic [PORT_W-1:0]    head_src,
  output logic [BEAT_W-1:0]    head_beat,
  output logic [CTX_W-1:0]     head_ctx,
  output logic [GEN_W-1:0]     head_gen,
  output logic [PORT_W-1:0]    head_parent,
  output logic [N_PORTS-1:0]   head_live,
  output logic                 head_partial
);

  // Five beats cover the next packet's lookup behind the tail of the current
  // one. A deeper FIFO only adds to the final beat's wait, because a slice
  // takes a beat every two cycles.
  localparam int DEPTH = 5;

  // Beat storage; the packet's job, chunk and source are kept once per packet
  logic [BEAT_BITS-1:0] data_mem  [DEPTH];
  logic [BEAT_W-1:0]    beat_mem  [DEPTH];
  logic [DEPTH-1:0]     write_slot;

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] read_pointer_next;
  logic [BEAT_W-1:0] head_beat_copy;
  logic [2:0] count;
  logic       push;
  logic       pop;
  logic [2:0] count_next;
  logic [2:0] write_pointer_next;

  // Lookup request of the packet whose beat 0 is stored
  logic request_pending;
  logic request_busy;

  // Route of the packet at the head and of the next looked-up packet
  typedef struct packed {
    logic               consume;
    logic [1:0]         slice;
    logic [CTX_W-1:0]   ctx;
    logic [GEN_W-1:0]   gen;
    logic [PORT_W-1:0]  parent;
    logic [N_PORTS-1:0] live;
    logic               partial;
  } route_t;

  route_t               current_route;
  logic                 current_valid;
  logic [JOB_W-1:0]     current_job;
  logic [CHUNK_W-1:0]   current_chunk;
  logic [PORT_W-1:0]    current_src;
  route_t               next_route;
  logic                 next_valid;
  route_t               head_route;
  logic                 head_route_valid;
  logic                 head_is_first;
  logic                 head_is_last;
  logic                 fifo_empty;

  // Gate the ready port with the reset
  // The reset synchronizer asserts at once, but the ready register clears only at the next edge,
  // which would take a beat at the edge that resets the FIFO. Inside, the reset overrides a push
  // at that edge, so the FIFO takes the register and keeps the gate off its input paths.
  logic ready_reg;

  assign ing_ready = rst_n & ready_reg;
  assign push = ing_valid & ready_reg;
  assign fifo_empty = (count == 3'd0);

  // Head beat
  // The request registers still hold the head packet's key while its beat 0
  // is at the head, because they load again only after its beat 15 is stored.
  // The head's beat number comes from its own register, which follows the slot
  // at the read pointer, so that the crossbar's arbitration does not wait for
  // the storage multiplexer.
  assign head_data  = data_mem[read_pointer];
  assign head_beat  = head_beat_copy;
  assign head_is_first = (head_beat == '0);
  assign head_is_last  = (head_beat == '1);
  assign head_job   = head_is_first ? request_job : current_job;
  assign head_chunk = head_is_first ? request_chunk : current_chunk;
  assign head_src   = head_is_first ? request_src : current_src;

  // Beat 0 takes the fresh lookup result, later beats the held one
  assign head_route       = head_is_first ? next_route : current_route;
  assign head_route_valid = head_is_first ? next_valid : current_valid;

  assign head_valid   = ~fifo_empty & head_route_valid & ~head_route.consume;
  assign head_slice   = head_route.slice;
  assign head_ctx     = head_route.ctx;
  assign head_gen     = head_route.gen;
  assign head_parent  = head_route.parent;
  assign head_live    = head_route.live;
  assign head_partial = head_route.partial;

  // Drop consumed packets here, one beat a cycle
  assign pop = ~fifo_empty & head_route_valid & (head_route.consume | head_pop);

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 3'd1;
    end
    if (pop & ~push) begin
      count_next = count - 3'd1;
    end
    write_pointer_next = write_pointer;
    if (push) begin
      write_pointer_next = (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
    end
    read_pointer_next = read_pointer;
    if (pop) begin
      read_pointer_next = (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
    end
  end

  // Store beats
  // The slot that a beat would take is enabled a cycle ahead from registers,
  // and the pins are written into it every cycle that ing_ready is high. A
  // slot written without ing_valid stays free, so ing_valid only moves the pointers.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_slot[i]) begin
        data_mem[i] <= ing_data;
        beat_mem[i] <= ing_beat;
      end
    end
  end

  // Copy the beat number of the next head slot
  // The copy takes the pins when that slot is written in the same cycle.
  always_ff @(posedge clk) begin
    if (write_slot[read_pointer_next]) begin
      head_beat_copy <= ing_beat;
    end else begin
      head_beat_copy <= beat_mem[read_pointer_next];
    end
  end

  // Pointers and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      ready_reg     <= 1'b0;
      write_slot    <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      count     <= count_next;
      ready_reg <= running & (count_next < 3'(DEPTH));
      for (int i = 0; i < DEPTH; i++) begin
        write_slot[i] <= running & (count_next < 3'(DEPTH)) & (write_pointer_next == 3'(i));
      end
    end
  end

  // Track the start of the next packet
  // Beat 0 is the beat after a beat 15, so its key registers can be loaded from
  // the pins every cycle until it arrives, with no ing_valid in their enable.
  logic expect_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
    end else if (push) begin
      expect_first <= (ing_beat == '1);
    end
  end

  // Raise the lookup request when beat 0 is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_busy    <= 1'b0;
    end else begin
      if (push & expect_first) begin
        request_pending <= 1'b1;
      end else if (request_grant) begin
        request_pending <= 1'b0;
      end else if (result_valid & result_retry) begin
        request_pending <= 1'b1;
      end
      if (request_grant) begin
        request_busy <= 1'b1;
      end else if (result_valid) begin
        request_busy <= 1'b0;
      end

      // ask again for a lookup lost when the pipeline was flushed
      if (~running & request_busy) begin
        request_busy    <= 1'b0;
        request_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (expect_first & ready_reg) begin
      request_job   <= ing_job;
      request_chunk <= ing_chunk;
      request_src   <= ing_src;
      request_set   <= ing_job[CTX_W-1:0] ^ ing_chunk[CTX_W-1:0];
    end
  end

  assign request_valid = request_pending & ~request_busy;

  // Hold routes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid    <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (result_valid & ~result_retry) begin
        next_valid <= 1'b1;
      end else if (pop & head_is_first) begin
        next_valid <= 1'b0;
      end
      if (pop & head_is_first & ~head_is_last) begin
        current_valid <= 1'b1;
      end else if (pop & head_is_last) begin
        current_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid & ~result_retry) begin
      next_route.consume <= result_consume;
      next_route.slice   <= result_slice;
      next_route.ctx     <= result_ctx;
      next_route.gen     <= result_gen;
      next_route.parent  <= result_parent;
      next_route.live    <= result_live;
      next_route.partial <= result_partial;
    end
    if (pop & head_is_first) begin
      current_route <= next_route;
      current_job   <= request_job;
      current_chunk <= request_chunk;
      current_src   <= request_src;
    end
  end

endmodule
