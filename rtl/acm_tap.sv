// JTAG TAP controller
module acm_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  input  logic [7:0] status,
  output logic       mbist_start_tck
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h0ACE0001;

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic       tap_reset_n;
  logic [3:0] state;
  logic [3:0] state_next;
  logic [3:0] instruction;
  logic [3:0] ir_shift;
  logic [31:0] dr_shift;
  logic [7:0] status_sync;
  logic       tdo_next;

  // Synchronize the release of the TAP reset
  // The synchronizer asserts at once, and the TAP's own flops clear asynchronously from it, so
  // trst_n resets the TAP with tck stopped (IEEE 1149.1, TRST*). The TAP is off the scan chains,
  // so these flops need no scan twin.
  acm_reset_sync u_reset_sync (
    .clk         (tck),
    .rst_async_n (trst_n),
    .test_mode   (1'b0),
    .rst_sync_n  (tap_reset_n)
  );

  // Synchronize MBIST status
  acm_sync #(
    .WIDTH  (6),
    .STAGES (2)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (tap_reset_n),
    .d     (status[5:0]),
    .q     (status_sync[5:0])
  );

  // Synchronize the per-engine fail flags
  // They have a synchronizer of their own, so that the first six bits keep their registers.
  acm_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_engine_sync (
    .clk   (tck),
    .rst_n (tap_reset_n),
    .d     (status[7:6]),
    .q     (status_sync[7:6])
  );

  // Next state
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      ir_shift <= IR_IDCODE;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // Data registers share one shift register
  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE;
        IR_MBIST_STATUS: dr_shift <= {24'd0, status_sync};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {24'd0, tdi, dr_shift[7:1]};
        default:         dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // Start MBIST for one tck cycle
  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      mbist_start_tck <= 1'b0;
    end else begin
      mbist_start_tck <= (state == UPDATE_DR) && (instruction == IR_MBIST_CTRL) && dr_shift[0];
    end
  end

  // Drive tdo on the falling edge
  always_comb begin
    case (state)
      SHIFT_IR: tdo_next = ir_shift[0];
      SHIFT_DR: tdo_next = dr_shift[0];
      default:  tdo_next = 1'b0;
    endcase
  end

  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
