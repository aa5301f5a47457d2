// Slice drain and egress staging
module acm_slice_drain
  import acm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // Completion queue
  input  logic [CTX_PER_SLICE-1:0] drain_request,
  input  logic [CTX_PER_SLICE-1:0] context_sums_valid,
  output logic                     drain_start,

  // Bank arbitration
  input  logic [1:0]          write_claim,
  input  logic                pass_hold,
  output logic                drain_read,
  output logic [CTX_W-1:0]    drain_ctx,
  output logic [BEAT_W-1:0]   drain_beat,

  // Completing packet
  input  logic                waiting_egress,
  input  logic                complete_go,
  input  logic                complete_first,
  input  logic                complete_last,
  output logic                egress_idle,
  output logic                egress_credit,

  // Sums to round
  input  logic [ELEMENTS_PER_BEAT*32-1:0] read_data,
  input  logic                            result_valid,
  input  logic [CTX_W-1:0]                result_ctx,
  input  logic [BEAT_W-1:0]               result_beat,
  input  logic [ELEMENTS_PER_BEAT*32-1:0] result,

  // Egress head
  output logic                 head_valid,
  output logic [BEAT_BITS-1:0] head_data,
  output logic [CTX_W-1:0]     head_ctx,
  output logic [BEAT_W-1:0]    head_beat,
  input  logic                 head_pop,

  // Frees
  input  logic                 sent_last,
  input  logic [CTX_W-1:0]     sent_ctx,
  output logic                 free_pending,
  output logic [CTX_W-1:0]     free_pending_ctx,
  input  logic                 free_take
);

  // Egress sizes
  // A completing packet's sums come out one beat every PASSES cycles, so its
  // beat 0 waits until HOLD_BEATS beats are stored and the rest can follow one a
  // cycle. The skid holds the stored beats, the beats still in the adders and
  // the beat being issued, so issue never waits on skid space while egr_ready is
  // high. SUM_LATENCY, from a beat's first pass at issue to its skid write, must
  // follow the accumulate pipeline.
  localparam int SUM_LATENCY = PASSES + 5;
  localparam int HOLD_MINIMUM = BEATS_PER_CHUNK - BEATS_PER_CHUNK / PASSES;
  localparam int HOLD_BEATS = HOLD_MINIMUM > 1 ? HOLD_MINIMUM : 1;
  localparam int SKID_DEPTH = HOLD_BEATS + SUM_LATENCY / PASSES + 1;
  localparam int COUNT_W = $clog2(SKID_DEPTH) + 1;
  localparam int SKID_W = 1 + BEAT_BITS + CTX_W + BEAT_W;

  // Pending drains
  logic [CTX_PER_SLICE-1:0] pending;
  logic [CTX_W-1:0]         pointer;
  logic [CTX_PER_SLICE-1:0] upper;
  logic [CTX_PER_SLICE-1:0] candidates;
  logic [CTX_W-1:0]         chosen;

  // Pick round-robin from the pointer up
  assign upper = pending & ~((CTX_PER_SLICE'(1) << pointer) - 1'b1);
  assign candidates = (upper != '0) ? upper : pending;

  always_comb begin
    chosen = '0;
    for (int index = CTX_PER_SLICE - 1; index >= 0; index--) begin
      if (candidates[index]) begin
        chosen = CTX_W'(index);
      end
    end
  end

  // Drain sequencer
  logic drain_active;
  logic drain_zero;
  logic drain_go;
  logic complete_active;
  logic [COUNT_W-1:0] inflight;
  logic [COUNT_W-1:0] skid_count;

  assign drain_start = !drain_active && (pending != '0) && egress_idle && !waiting_egress;
  assign drain_go = drain_active && egress_credit
                    && (drain_zero || (!write_claim[drain_beat[0]] && !pass_hold));
  assign drain_read = drain_go && !drain_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      pointer <= '0;
      drain_active <= 1'b0;
      drain_zero <= 1'b0;
      drain_ctx <= '0;
      drain_beat <= '0;
    end else begin
      pending <= (pending | drain_request)
                 & ~((drain_start ? CTX_PER_SLICE'(1) : '0) << chosen);
      if (drain_start) begin
        pointer <= chosen + 1'b1;
        drain_active <= 1'b1;
        drain_zero <= !context_sums_valid[chosen];
        drain_ctx <= chosen;
        drain_beat <= '0;
      end else if (drain_go) begin
        drain_beat <= drain_beat + 1'b1;
        if (drain_beat == 4'd15) begin
          drain_active <= 1'b0;
        end
      end
    end
  end

  // Egress ownership and skid space
  // A beat is issued only with room reserved for it, so the pipeline never stalls
  // towards the skid buffer.
  logic skid_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_active <= 1'b0;
      inflight <= '0;
    end else begin
      if (complete_go && complete_first) begin
        complete_active <= 1'b1;
      end else if (complete_go && complete_last) begin
        complete_active <= 1'b0;
      end
      inflight <= inflight + COUNT_W'(drain_go || complete_go) - COUNT_W'(skid_write);
    end
  end

  assign egress_idle = !drain_active && !complete_active && (inflight == '0);
  assign egress_credit = (skid_count + inflight) < COUNT_W'(SKID_DEPTH);

  // Drain beat tags, aligned with the read data register
  logic [3:1]              drain_tag_valid;
  logic [3:1]              drain_tag_zero;
  logic [3:1][CTX_W-1:0]   drain_tag_ctx;
  logic [3:1][BEAT_W-1:0]  drain_tag_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_tag_valid <= '0;
    end else begin
      drain_tag_valid <= {drain_tag_valid[2:1], drain_go};
    end
  end

  always_ff @(posedge clk) begin
    drain_tag_zero <= {drain_tag_zero[2:1], drain_zero};
    drain_tag_ctx <= {drain_tag_ctx[2:1], drain_ctx};
    drain_tag_beat <= {drain_tag_beat[2:1], drain_beat};
  end

  // Round to BF16
  logic [ELEMENTS_PER_BEAT*32-1:0] sums;
  logic [BEAT_BITS-1:0]            rounded;
  logic [CTX_W-1:0]                write_ctx;
  logic [BEAT_W-1:0]               write_beat;

  logic write_hold;

  assign skid_write = drain_tag_valid[3] || result_valid;
  assign write_hold = !drain_tag_valid[3] && (result_beat == '0);
  assign sums = drain_tag_valid[3] ? (drain_tag_zero[3] ? '0 : read_data) : result;
  assign write_ctx = drain_tag_valid[3] ? drain_tag_ctx[3] : result_ctx;
  assign write_beat = drain_tag_valid[3] ? drain_tag_beat[3] : result_beat;

  for (genvar element = 0; element < ELEMENTS_PER_BEAT; element++) begin : g_round
    acm_bf16_round u_round (
      .fp32(sums[32*element +: 32]),
      .bf16(rounded[16*element +: 16])
    );
  end

  // Skid buffer
  logic [SKID_W-1:0] head;
  logic              skid_head_valid;
  logic              head_hold;

  acm_skid_buffer #(
    .WIDTH(SKID_W),
    .DEPTH(SKID_DEPTH)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write_valid(skid_write),
    .write_data({write_hold, rounded, write_ctx, write_beat}),
    .head_valid(skid_head_valid),
    .head_data(head),
    .pop(head_pop),
    .count(skid_count)
  );

  assign {head_hold, head_data, head_ctx, head_beat} = head;

  // Release a completing chunk once enough beats are stored
  assign head_valid = skid_head_valid && (!head_hold || (skid_count >= COUNT_W'(HOLD_BEATS)));

  // Contexts waiting for their free
  logic [CTX_PER_SLICE-1:0] free_vector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_vector <= '0;
    end else begin
      free_vector <= (free_vector | (sent_last ? (CTX_PER_SLICE'(1) << sent_ctx) : '0))
                     & ~(free_take ? (CTX_PER_SLICE'(1) << free_pending_ctx) : '0);
    end
  end

  assign free_pending = free_vector != '0;

  always_comb begin
    free_pending_ctx = '0;
    for (int index = CTX_PER_SLICE - 1; index >= 0; index--) begin
      if (free_vector[index]) begin
        free_pending_ctx = CTX_W'(index);
      end
    end
  end

endmodule
