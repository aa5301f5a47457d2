// Slice accumulate pipeline and partial-sum banks
module acm_slice_accumulate
  import acm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // Issued beat
  input  logic                 issue_go,
  input  logic [PASS_W-1:0]    issue_pass,
  input  logic                 issue_read,
  input  logic                 issue_write,
  input  logic                 issue_egress,
  input  logic                 issue_drop,
  input  logic [BEAT_BITS-1:0] issue_data,
  input  logic [CTX_W-1:0]     issue_ctx,
  input  logic [BEAT_W-1:0]    issue_beat,

  // Drain reads
  input  logic                 drain_read,
  input  logic [CTX_W-1:0]     drain_ctx,
  input  logic [BEAT_W-1:0]    drain_beat,

  // Bank use and results
  output logic [1:0]                      write_claim,
  output logic [ELEMENTS_PER_BEAT*32-1:0] read_data,
  output logic                            result_valid,
  output logic [CTX_W-1:0]                result_ctx,
  output logic [BEAT_W-1:0]               result_beat,
  output logic [ELEMENTS_PER_BEAT*32-1:0] result,
  output logic [CTX_PER_SLICE-1:0]        busy,

  // Memory test
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [8*64-1:0] bist_rdata
);

  localparam int WORD_W = ELEMENTS_PER_BEAT * 32;
  localparam int GROUP_W = LANES * 32;
  localparam int STAGES = 6;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // Beat tags, one entry per cycle after issue
  // Stage 1 is the bank read cycle, stage 2 the macro output, stages 3 to 5 the
  // adder, and stage 6 the bank write cycle of the beat.
  logic [STAGES:1]                 tag_valid;
  logic [STAGES:1][CTX_W-1:0]      tag_ctx;
  logic [STAGES:1][BEAT_W-1:0]     tag_beat;
  logic [STAGES:1][PASS_W-1:0]     tag_pass;
  logic [STAGES:1]                 tag_read;
  logic [STAGES:1]                 tag_write;
  logic [STAGES:1]                 tag_egress;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid[1] <= issue_go && !issue_drop;
      for (int stage = 2; stage <= STAGES; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_ctx[1] <= issue_ctx;
    tag_beat[1] <= issue_beat;
    tag_pass[1] <= issue_pass;
    tag_read[1] <= issue_read;
    tag_write[1] <= issue_write;
    tag_egress[1] <= issue_egress;
    for (int stage = 2; stage <= STAGES; stage++) begin
      tag_ctx[stage] <= tag_ctx[stage-1];
      tag_beat[stage] <= tag_beat[stage-1];
      tag_pass[stage] <= tag_pass[stage-1];
      tag_read[stage] <= tag_read[stage-1];
      tag_write[stage] <= tag_write[stage-1];
      tag_egress[stage] <= tag_egress[stage-1];
    end
  end

  // Carry the input beat to the adders
  logic [3:1][BEAT_BITS-1:0] beat_data;
  logic [3:1]                data_enable;

  assign data_enable[1] = issue_go && !issue_drop;
  assign data_enable[2] = tag_valid[1];
  assign data_enable[3] = tag_valid[2];

  for (genvar stage = 1; stage <= 3; stage++) begin : g_data
    logic                 data_clk;
    logic [BEAT_BITS-1:0] data;

    acm_clock_gate u_gate (
      .clk(clk),
      .enable(data_enable[stage]),
      .test_enable(test_mode),
      .gated_clk(data_clk)
    );

    if (stage == 1) begin : g_first
      always_ff @(posedge data_clk) begin
        data <= issue_data;
      end
    end else begin : g_next
      always_ff @(posedge data_clk) begin
        data <= beat_data[stage-1];
      end
    end

    assign beat_data[stage] = data;
  end

  // Drain read tags
  logic [2:1] drain_tag_valid;
  logic [2:1] drain_tag_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_tag_valid <= '0;
    end else begin
      drain_tag_valid <= {drain_tag_valid[1], drain_read};
    end
  end

  always_ff @(posedge clk) begin
    drain_tag_bank <= {drain_tag_bank[1], drain_beat[0]};
  end

  // Bank access registers
  // A write comes a fixed five cycles after its read and is never delayed. The
  // issue stage and the drain only read a bank that no write claims.
  logic [1:0]             bank_ce;
  logic [1:0]             bank_we;
  logic [1:0][7:0]        bank_addr;
  logic [1:0][WORD_W-1:0] bank_wdata;
  logic [1:0][WORD_W-1:0] bank_rdata;
  logic                   last_pass_5;

  assign last_pass_5 = tag_pass[5] == PASS_W'(PASSES - 1);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic issue_read_bank;
    logic drain_read_bank;

    assign write_claim[bank] = tag_valid[5] && tag_write[5] && last_pass_5 && (tag_beat[5][0] == bank[0]);
    assign issue_read_bank = issue_go && issue_read && (issue_pass == '0) && (issue_beat[0] == bank[0]);
    assign drain_read_bank = drain_read && (drain_beat[0] == bank[0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce[bank] <= 1'b0;
        bank_we[bank] <= 1'b0;
      end else begin
        bank_ce[bank] <= write_claim[bank] || issue_read_bank || drain_read_bank;
        bank_we[bank] <= write_claim[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (write_claim[bank]) begin
        bank_addr[bank] <= {tag_ctx[5], tag_beat[5][3:1]};
      end else if (drain_read_bank) begin
        bank_addr[bank] <= {drain_ctx, drain_beat[3:1]};
      end else begin
        bank_addr[bank] <= {issue_ctx, issue_beat[3:1]};
      end
    end

    // Four macros per bank, two sums each
    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
      acm_sram_256x64 u_sram (
        .clk(clk),
        .ce(bank_ce[bank]),
        .we(bank_we[bank]),
        .addr(bank_addr[bank]),
        .wdata(bank_wdata[bank][64*macro +: 64]),
        .rdata(bank_rdata[bank][64*macro +: 64]),
        .bist_sel(bist_sel),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata)
      );
    end

    assign bist_rdata[256*bank +: 256] = bank_rdata[bank];

    // Check the bank schedule
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(write_claim[bank] && (issue_read_bank || drain_read_bank)))
          else $error("bank %0d read and written in one cycle", bank);
        assert (!(issue_read_bank && drain_read_bank))
          else $error("bank %0d read twice in one cycle", bank);
      end
    end
  end

  // Register the read data
  logic      read_return;
  logic      return_bank;
  logic      read_clk;

  assign read_return = (tag_valid[2] && tag_read[2] && (tag_pass[2] == '0)) || drain_tag_valid[2];
  assign return_bank = drain_tag_valid[2] ? drain_tag_bank[2] : tag_beat[2][0];

  acm_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_return),
    .test_enable(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_rdata[return_bank];
  end

  // Adders
  logic adder_stage1_clk;
  logic adder_stage2_clk;

  acm_clock_gate u_adder_stage1_gate (
    .clk(clk),
    .enable(tag_valid[3]),
    .test_enable(test_mode),
    .gated_clk(adder_stage1_clk)
  );

  acm_clock_gate u_adder_stage2_gate (
    .clk(clk),
    .enable(tag_valid[4]),
    .test_enable(test_mode),
    .gated_clk(adder_stage2_clk)
  );

  logic [GROUP_W-1:0] lane_sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] partial_sum;
    logic [31:0] addend;
    logic [15:0] element;
    logic [2:0]  element_index;

    // Select the element of this pass
    assign element_index = 3'(32'(tag_pass[3]) * LANES + lane);
    assign element = beat_data[3][16*element_index[2:0] +: 16];
    assign partial_sum = tag_read[3] ? read_data[32*element_index[2:0] +: 32] : NEGATIVE_ZERO;

    acm_bf16_widen u_widen (
      .bf16(element),
      .fp32(addend)
    );

    acm_fp32_add u_add (
      .stage1_clk(adder_stage1_clk),
      .stage2_clk(adder_stage2_clk),
      .operand_a(partial_sum),
      .operand_b(addend),
      .sum(lane_sum[32*lane +: 32])
    );
  end

  // Write data registers, loaded one pass group at a time
  for (genvar bank = 0; bank < 2; bank++) begin : g_write_data
    for (genvar group = 0; group < PASSES; group++) begin : g_group
      logic               group_clk;
      logic               group_enable;
      logic [GROUP_W-1:0] group_data;

      assign group_enable = tag_valid[5] && (tag_write[5] || tag_egress[5])
                            && (tag_beat[5][0] == bank[0]) && (tag_pass[5] == PASS_W'(group));

      acm_clock_gate u_gate (
        .clk(clk),
        .enable(group_enable),
        .test_enable(test_mode),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk) begin
        group_data <= lane_sum;
      end

      assign bank_wdata[bank][GROUP_W*group +: GROUP_W] = group_data;
    end
  end

  // Completing sums leave from the write data registers
  assign result_valid = tag_valid[6] && tag_egress[6] && (tag_pass[6] == PASS_W'(PASSES - 1));
  assign result_ctx = tag_ctx[6];
  assign result_beat = tag_beat[6];
  assign result = bank_wdata[tag_beat[6][0]];

  // Contexts with a write still in the pipeline
  always_comb begin
    busy = '0;
    for (int stage = 1; stage <= 5; stage++) begin
      if (tag_valid[stage] && tag_write[stage]) begin
        busy = busy | (CTX_PER_SLICE'(1) << tag_ctx[stage]);
      end
    end
  end

endmodule
