// Slice register block
module acm_slice_registers
  import acm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Station side
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Events
  input  logic count_packet,
  input  logic count_drop,
  input  logic count_chunk,
  input  logic count_drain,

  // Status
  input  logic bist_done,
  input  logic bist_fail,
  input  logic [CTX_PER_SLICE-1:0]              context_open,
  input  logic [CTX_PER_SLICE-1:0][GEN_W-1:0]   context_gen,
  input  logic [CTX_PER_SLICE-1:0]              context_partial,
  input  logic [CTX_PER_SLICE-1:0]              context_sums_valid,
  input  logic [CTX_PER_SLICE-1:0][N_PORTS-1:0] context_remaining
);

  localparam logic [31:0] SLICE_ID = 32'h4143_5300;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_PACKET_COUNT = 16'h0002;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0003;
  localparam logic [15:0] ADDR_CHUNK_COUNT = 16'h0004;
  localparam logic [15:0] ADDR_DRAIN_COUNT = 16'h0005;
  localparam logic [7:0]  PAGE_CONTEXT = 8'h01;
  localparam logic [7:0]  PAGE_REMAINING = 8'h02;

  // Register the events
  logic [3:0] event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {count_drain, count_chunk, count_drop, count_packet};
    end
  end

  // Counters, cleared by a write
  // A write and an event in one cycle clear the counter and the event is lost.
  logic [3:0][31:0] counter;
  logic [3:0]       counter_clear;

  for (genvar index = 0; index < 4; index++) begin : g_counter
    assign counter_clear[index] = reg_req && reg_write
                                  && (reg_addr == ADDR_PACKET_COUNT + 16'(index));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (counter_clear[index]) begin
        counter[index] <= '0;
      end else if (event_q[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // Count open contexts
  logic [CTX_PER_SLICE-1:0] open_q;
  logic [5:0]               open_count;
  logic [5:0]               open_sum;

  always_comb begin
    open_sum = '0;
    for (int index = 0; index < CTX_PER_SLICE; index++) begin
      open_sum = open_sum + {5'd0, open_q[index]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '0;
      open_count <= '0;
    end else begin
      open_q <= context_open;
      open_count <= open_sum;
    end
  end

  // Decode the address
  logic              page_context;
  logic              page_remaining;
  logic [CTX_W-1:0]  index_ctx;

  assign page_context = (reg_addr[15:8] == PAGE_CONTEXT) && (reg_addr[7:5] == 3'd0);
  assign page_remaining = (reg_addr[15:8] == PAGE_REMAINING) && (reg_addr[7:5] == 3'd0);
  assign index_ctx = reg_addr[CTX_W-1:0];

  // Select read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (reg_write) begin
      read_value = reg_wdata;
    end else if (page_context) begin
      read_value = {25'd0, context_sums_valid[index_ctx], context_partial[index_ctx],
                    context_open[index_ctx] ? context_gen[index_ctx]
                                            : context_gen[index_ctx] + 1'b1,
                    context_open[index_ctx]};
    end else if (page_remaining) begin
      read_value = context_remaining[index_ctx];
    end else begin
      case (reg_addr)
        ADDR_ID: read_value = SLICE_ID;
        ADDR_STATUS: read_value = {18'd0, open_count, 6'd0, bist_fail, bist_done};
        ADDR_PACKET_COUNT: read_value = counter[0];
        ADDR_DROP_COUNT: read_value = counter[1];
        ADDR_CHUNK_COUNT: read_value = counter[2];
        ADDR_DRAIN_COUNT: read_value = counter[3];
        default: read_value = '0;
      endcase
    end
  end

  // Answer one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req;
      if (reg_req) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
