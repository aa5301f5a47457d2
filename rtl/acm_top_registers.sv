// Top register map
module acm_top_registers
  import acm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // station interface
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  // status
  input  logic                       init_done,
  input  logic                       bist_done,
  input  logic                       bist_fail,
  input  logic [1:0]                 bist_engine_fail,
  input  logic [N_PORTS-1:0]         port_down,
  input  logic [N_PORTS-1:0][7:0]    credit,

  // counter events
  input  logic                       count_drop,
  input  logic                       count_stale,
  input  logic                       count_proto,
  input  logic                       count_overflow,
  input  logic [2:0]                 count_discard,
  input  logic [2:0]                 count_timeout,

  // settings
  output logic [15:0]                tick_period,

  // job table access
  output logic                       job_request,
  output logic                       job_write,
  output logic [JOB_W-1:0]           job_index,
  output logic [63:0]                job_entry_a,
  output logic [CHUNK_W-1:0]         job_base,
  input  logic                       job_ack,
  input  logic [52:0]                job_rdata_a,
  input  logic [47:0]                job_rdata_b
);

  localparam logic [31:0] ID_VALUE = 32'h41434D54;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0001;
  localparam logic [15:0] ADDR_TICK_PERIOD = 16'h0002;
  localparam logic [15:0] ADDR_DROP        = 16'h0003;
  localparam logic [15:0] ADDR_STALE       = 16'h0004;
  localparam logic [15:0] ADDR_PROTO_ERR   = 16'h0005;
  localparam logic [15:0] ADDR_DISCARD     = 16'h0006;
  localparam logic [15:0] ADDR_TIMEOUT     = 16'h0007;
  localparam logic [15:0] ADDR_PORT_DOWN   = 16'h0008;
  localparam logic [15:0] ADDR_OVERFLOW    = 16'h0009;

  logic [31:0] drop_count;
  logic [31:0] stale_count;
  logic [31:0] proto_count;
  logic [31:0] discard_count;
  logic [31:0] timeout_count;
  logic [31:0] overflow_count;

  // Staged words of a job load
  logic [N_PORTS-1:0]   stage_child_mask;
  logic                 stage_enable;
  logic [TIMEOUT_W-1:0] stage_timeout;
  logic [PORT_W-1:0]    stage_parent;

  logic       job_space;
  logic       credit_space;
  logic [1:0] job_word;
  logic       write_clear;

  assign job_space    = (reg_addr[15:10] == 6'b000100);
  assign credit_space = (reg_addr[15:5] == 11'h008);
  assign write_clear  = reg_req & reg_write;

  // Counters, a write clears
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count     <= '0;
      stale_count    <= '0;
      proto_count    <= '0;
      discard_count  <= '0;
      timeout_count  <= '0;
      overflow_count <= '0;
    end else begin
      if (write_clear && reg_addr == ADDR_DROP) begin
        drop_count <= '0;
      end else begin
        drop_count <= drop_count + 32'(count_drop);
      end
      if (write_clear && reg_addr == ADDR_STALE) begin
        stale_count <= '0;
      end else begin
        stale_count <= stale_count + 32'(count_stale);
      end
      if (write_clear && reg_addr == ADDR_PROTO_ERR) begin
        proto_count <= '0;
      end else begin
        proto_count <= proto_count + 32'(count_proto);
      end
      if (write_clear && reg_addr == ADDR_DISCARD) begin
        discard_count <= '0;
      end else begin
        discard_count <= discard_count + 32'(count_discard);
      end
      if (write_clear && reg_addr == ADDR_TIMEOUT) begin
        timeout_count <= '0;
      end else begin
        timeout_count <= timeout_count + 32'(count_timeout);
      end
      if (write_clear && reg_addr == ADDR_OVERFLOW) begin
        overflow_count <= '0;
      end else begin
        overflow_count <= overflow_count + 32'(count_overflow);
      end
    end
  end

  // Settings and staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_period      <= 16'd1024;
      stage_child_mask <= '0;
      stage_enable     <= 1'b0;
      stage_timeout    <= '0;
      stage_parent     <= '0;
    end else if (write_clear) begin
      if (reg_addr == ADDR_TICK_PERIOD) begin
        tick_period <= reg_wdata[15:0];
      end
      if (job_space && reg_addr[1:0] == 2'd0) begin
        stage_child_mask <= reg_wdata;
      end
      if (job_space && reg_addr[1:0] == 2'd1) begin
        stage_enable  <= reg_wdata[31];
        stage_timeout <= reg_wdata[19:5];
        stage_parent  <= reg_wdata[4:0];
      end
    end
  end

  // Job table reads and commits go through the table access unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_request <= 1'b0;
      job_write   <= 1'b0;
    end else if (job_ack) begin
      job_request <= 1'b0;
    end else if (reg_req && job_space && !(reg_write && reg_addr[1] == 1'b0)) begin
      job_request <= ~(reg_write && reg_addr[1:0] == 2'd3);
      job_write   <= reg_write;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req && job_space) begin
      job_index <= reg_addr[9:2];
      job_word  <= reg_addr[1:0];
      job_base  <= reg_wdata[15:0];
    end
  end

  always_comb begin
    job_entry_a = '0;
    job_entry_a[31:0]  = stage_child_mask;
    job_entry_a[36:32] = stage_parent;
    job_entry_a[51:37] = stage_timeout;
    job_entry_a[52]    = stage_enable;
  end

  // Answer
  logic [31:0] read_value;
  logic        answer_now;

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_STATUS:      read_value = {27'd0, bist_engine_fail, bist_fail, bist_done, init_done};
      ADDR_TICK_PERIOD: read_value = {16'd0, tick_period};
      ADDR_DROP:        read_value = drop_count;
      ADDR_STALE:       read_value = stale_count;
      ADDR_PROTO_ERR:   read_value = proto_count;
      ADDR_DISCARD:     read_value = discard_count;
      ADDR_TIMEOUT:     read_value = timeout_count;
      ADDR_PORT_DOWN:   read_value = port_down;
      ADDR_OVERFLOW:    read_value = overflow_count;
      default: begin
        if (credit_space) begin
          read_value = {24'd0, credit[reg_addr[4:0]]};
        end
      end
    endcase
    if (reg_write) begin
      read_value = reg_wdata;
    end
  end

  // Job loads of w0, w1 and writes of w3 answer at once
  assign answer_now = reg_req & ~(job_space & ~(reg_write & reg_addr[1] == 1'b0)
                                  & ~(reg_write & reg_addr[1:0] == 2'd3));

  logic [31:0] job_value;
  logic [31:0] write_value;

  always_comb begin
    case (job_word)
      2'd0:    job_value = job_rdata_a[31:0];
      2'd1:    job_value = {job_rdata_a[52], 11'd0, job_rdata_a[51:37], job_rdata_a[36:32]};
      2'd2:    job_value = {16'd0, job_rdata_b[15:0]};
      default: job_value = job_rdata_b[47:16];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= answer_now | job_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_now) begin
      reg_rdata <= read_value;
    end else if (reg_req) begin
      write_value <= reg_wdata;
    end
    if (job_ack) begin
      reg_rdata <= job_write ? write_value : job_value;
    end
  end

endmodule
