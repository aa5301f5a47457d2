// Register ring station
module acm_ring_station #(
  parameter bit SLICE = 1'b0
) (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [31:0] ring_out_data,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  import acm_pkg::*;

  localparam logic [2:0] OWN_STATION = SLICE ? 3'd1 : 3'd0;

  typedef enum logic [1:0] {
    RING_PASS,
    RING_ACCESS,
    RING_REPLY_HEADER,
    RING_REPLY_DATA
  } ring_state_t;

  // Ring side
  ring_state_t ring_state;
  logic        data_phase;
  logic        local_frame;
  logic        in_take;
  logic [1:0]  in_op;
  logic [2:0]  in_station;
  logic        in_request;
  logic        in_local;
  logic [31:0] in_forward;
  logic        push;
  logic [31:0] push_data;
  logic        pop;
  logic        head_valid;
  logic [31:0] head_data;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        access_req;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] reply_data;
  logic        restart_armed;
  logic        restart_clear;
  logic        restart_busy;
  logic        ack_sync;
  logic        busy_sync;
  logic        restart_sync;
  logic        low_seen_sync;

  // Core side
  logic        req_sync;
  logic        clear_sync;
  logic        core_restarted;
  logic        clear_low_seen;
  logic        core_busy;
  logic        core_dropped;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_start;

  // Decode the incoming header
  assign in_op = ring_in_data[31:30];
  assign in_station = ring_in_data[29:27];
  assign in_request = (in_op == RING_OP_WRITE) || (in_op == RING_OP_READ);
  assign in_local = in_request && (in_station == OWN_STATION);

  // Renumber requests for the stations behind a slice
  always_comb begin
    in_forward = ring_in_data;
    if (SLICE && !data_phase && in_request && (in_station >= 3'd2)) begin
      in_forward[29:27] = in_station - 3'd1;
    end
  end

  assign ring_in_ready = ring_reset_n && (ring_state == RING_PASS) && !spare_valid;
  assign in_take = ring_in_valid && ring_in_ready;

  // Choose the word for the output buffer
  always_comb begin
    push = 1'b0;
    push_data = in_forward;
    case (ring_state)
      RING_PASS: begin
        push = in_take && !(data_phase ? local_frame : in_local);
      end
      RING_REPLY_HEADER: begin
        push = !spare_valid;
        push_data = {RING_OP_RESPONSE, OWN_STATION, 11'd0, access_addr};
      end
      RING_REPLY_DATA: begin
        push = !spare_valid;
        push_data = reply_data;
      end
      default: ;
    endcase
  end

  // Output buffer of two words
  assign pop = head_valid && ring_out_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= spare_valid || push;
        spare_valid <= 1'b0;
      end else if (push && !head_valid) begin
        head_valid <= 1'b1;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      head_data <= '0;
    end else if (pop) begin
      head_data <= spare_valid ? spare_data : push_data;
    end else if (push && !head_valid) begin
      head_data <= push_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (push && head_valid && !pop) begin
      spare_data <= push_data;
    end
  end

  assign ring_out_valid = ring_reset_n && head_valid;
  assign ring_out_data = head_data;

  // Release the core after its reset
  // The core resumes only on a rising edge of restart_clear that follows a
  // low level seen after its reset, and no acknowledge is taken while this
  // handshake runs. An edge or an answer from before the reset can then
  // neither release the core nor complete a later request, and an answered
  // access is never repeated. The edge comes two cycles after the flags are
  // seen so that it trails any request drop of the same period through the
  // synchronizers.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      restart_armed <= 1'b0;
      restart_clear <= 1'b0;
    end else begin
      restart_armed <= restart_sync && low_seen_sync;
      restart_clear <= restart_sync && low_seen_sync && restart_armed;
    end
  end

  assign restart_busy = restart_sync || restart_clear;

  // Frame sequencing
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_state <= RING_PASS;
      data_phase <= 1'b0;
      local_frame <= 1'b0;
      access_req <= 1'b0;
    end else begin
      case (ring_state)
        RING_PASS: begin
          if (in_take) begin
            data_phase <= !data_phase;
            if (!data_phase) begin
              local_frame <= in_local;
            end else if (local_frame) begin
              ring_state <= RING_ACCESS;
            end
          end
        end
        RING_ACCESS: begin
          // Wait for the core to finish an access cut off by a ring reset
          if (!access_req && !ack_sync && !busy_sync && !restart_busy) begin
            access_req <= 1'b1;
          end else if (access_req && ack_sync && !restart_busy) begin
            access_req <= 1'b0;
            ring_state <= RING_REPLY_HEADER;
          end
        end
        RING_REPLY_HEADER: begin
          if (!spare_valid) begin
            ring_state <= RING_REPLY_DATA;
          end
        end
        RING_REPLY_DATA: begin
          if (!spare_valid) begin
            ring_state <= RING_PASS;
          end
        end
        default: ring_state <= RING_PASS;
      endcase
    end
  end

  // Hold the access fields for the core
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_PASS && in_take && !data_phase && in_local) begin
      access_write <= (in_op == RING_OP_WRITE);
      access_addr <= ring_in_data[15:0];
    end
    if (ring_state == RING_PASS && in_take && data_phase && local_frame) begin
      access_wdata <= ring_in_data;
    end
    if (ring_state == RING_ACCESS && access_req && ack_sync && !restart_busy) begin
      reply_data <= access_write ? access_wdata : core_rdata;
    end
  end

  // Synchronizers keep running through a reset of their own domain, so that
  // the far side's level is seen at once when that reset ends.
  acm_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_ring_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     ({core_ack, core_busy, core_restarted, clear_low_seen}),
    .q     ({ack_sync, busy_sync, restart_sync, low_seen_sync})
  );

  acm_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({access_req, restart_clear}),
    .q     ({req_sync, clear_sync})
  );

  // Wait for the ring side after a core reset
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_restarted <= 1'b1;
      clear_low_seen <= 1'b0;
    end else begin
      if (!clear_sync) begin
        clear_low_seen <= 1'b1;
      end
      if (clear_sync && clear_low_seen) begin
        core_restarted <= 1'b0;
      end
    end
  end

  // Register access, core side
  assign core_start = req_sync && !core_busy && !core_ack && !core_restarted;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
      core_busy <= 1'b0;
      core_dropped <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      reg_req <= core_start;
      if (core_start) begin
        reg_write <= access_write;
        reg_addr <= access_addr;
        reg_wdata <= access_wdata;
        core_busy <= 1'b1;
        core_dropped <= 1'b0;
      end
      if (core_busy && !req_sync) begin
        core_dropped <= 1'b1;
      end
      if (core_busy && reg_ack) begin
        core_busy <= 1'b0;
        core_ack <= !core_dropped && req_sync;
      end
      if (core_ack && !req_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Keep the answer stable while the ring side samples it
  always_ff @(posedge clk) begin
    if (core_busy && reg_ack && !core_dropped && req_sync) begin
      core_rdata <= reg_rdata;
    end
  end

endmodule
