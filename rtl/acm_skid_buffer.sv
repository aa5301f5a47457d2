// Egress skid buffer
module acm_skid_buffer #(
  parameter int WIDTH = 138,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam logic [POINTER_W-1:0] LAST_INDEX = POINTER_W'(DEPTH - 1);

  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic empty;
  logic store;
  logic take;

  // Fall through when empty
  assign empty = count == '0;
  assign head_valid = !empty || write_valid;
  assign head_data = empty ? write_data : entries[read_pointer];
  assign store = write_valid && !(empty && pop);
  assign take = pop && !empty;

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == LAST_INDEX) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == LAST_INDEX) ? '0 : read_pointer + 1'b1;
      end
      count <= count + {{POINTER_W{1'b0}}, store} - {{POINTER_W{1'b0}}, take};
    end
  end

  // Check for overflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store && !take && (count == ($clog2(DEPTH)+1)'(DEPTH))))
        else $error("skid buffer overflow");
    end
  end

  // Entry storage, one clock gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic             entry_enable;
    logic [WIDTH-1:0] entry;

    assign entry_enable = store && (write_pointer == POINTER_W'(index));

    acm_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entries[index] = entry;
  end

endmodule
