// March C- memory test engine
module acm_mbist #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 64,
  parameter int N_MEMS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  output logic                     done,
  output logic                     fail,
  output logic                     bist_sel,
  output logic                     bist_ce,
  output logic                     bist_we,
  output logic [ADDR_W-1:0]        bist_addr,
  output logic [DATA_W-1:0]        bist_wdata,
  input  logic [N_MEMS*DATA_W-1:0] rdata
);

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic              running;
  logic [2:0]        element;
  logic [ADDR_W-1:0] count;
  logic              second_op;
  logic              descending;
  logic              last_address;
  logic              pair_element;
  logic              read_op;
  logic              read_background;
  logic              read_pending;
  logic              read_expected;
  logic [N_MEMS-1:0] mismatch;
  logic [1:0]        drain;

  // Decode the operation of this cycle
  assign pair_element = (element != 3'd0) && (element != LAST_ELEMENT);
  assign last_address = &count;
  assign read_op = running && (element != 3'd0) && !second_op;
  assign read_background = !element[0];

  // Drive the memories
  assign bist_sel = running;
  assign bist_ce = running;
  assign bist_we = running && (second_op || (element == 3'd0));
  assign bist_addr = descending ? ~count : count;
  assign bist_wdata = {DATA_W{element[0]}};

  // Step through the march
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      count <= '0;
      descending <= 1'b0;
      second_op <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      count <= '0;
      descending <= 1'b0;
      second_op <= 1'b0;
    end else if (running) begin
      if (pair_element && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        count <= count + 1'b1;
        if (last_address && (element == LAST_ELEMENT)) begin
          running <= 1'b0;
        end else if (last_address) begin
          element <= element + 3'd1;
          descending <= (element == 3'd2) || (element == 3'd3);
        end
      end
    end
  end

  // Compare read data one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_pending <= 1'b0;
      read_expected <= 1'b0;
      mismatch <= '0;
    end else begin
      read_pending <= read_op;
      read_expected <= read_background;
      for (int m = 0; m < N_MEMS; m++) begin
        if (read_expected) begin
          mismatch[m] <= read_pending && !(&rdata[m*DATA_W +: DATA_W]);
        end else begin
          mismatch[m] <= read_pending && (|rdata[m*DATA_W +: DATA_W]);
        end
      end
    end
  end

  // Collect the result after the last compare
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      drain <= 2'b00;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      drain <= {drain[0], running && last_address && (element == LAST_ELEMENT)};
      fail <= fail || (|mismatch);
      if (drain[1]) begin
        done <= 1'b1;
      end
    end
  end

endmodule
