// Control outputs after reset
`timescale 1ns/1ps
module control_outputs_tb;
  import acm_pkg::*;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  always #0.5555 clk = ~clk;
  always #5 ring_clk = ~ring_clk;
  always #10 tck = ~tck;

  // Inputs
  logic                            rst_n = 1'b0;
  logic                            ring_rst_n = 1'b0;
  logic                            trst_n = 1'b0;
  logic [N_STREAMS-1:0]            ing_valid = '0;
  logic [N_STREAMS*BEAT_BITS-1:0]  ing_data = '0;
  logic [N_STREAMS*JOB_W-1:0]      ing_job = '0;
  logic [N_STREAMS*CHUNK_W-1:0]    ing_chunk = '0;
  logic [N_STREAMS*PORT_W-1:0]     ing_src = '0;
  logic [N_STREAMS*BEAT_W-1:0]     ing_beat = '0;
  logic [N_SLICES-1:0]             egr_ready = '0;
  logic                            crd_valid = 1'b0;
  logic [PORT_W-1:0]               crd_port = '0;
  logic [N_PORTS-1:0]              port_down = '0;

  // Control outputs
  wire [N_STREAMS-1:0] ing_ready;
  wire [N_SLICES-1:0]  egr_valid;
  wire [N_SLICES-1:0]  egr_partial;
  wire                 crd_ready;
  wire                 ring_in_ready;
  wire                 ring_out_valid;
  wire                 tdo;

  acm_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .ing_job        (ing_job),
    .ing_chunk      (ing_chunk),
    .ing_src        (ing_src),
    .ing_beat       (ing_beat),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_data       (),
    .egr_parent     (),
    .egr_job        (),
    .egr_chunk      (),
    .egr_beat       (),
    .egr_partial    (egr_partial),
    .crd_valid      (crd_valid),
    .crd_ready      (crd_ready),
    .crd_port       (crd_port),
    .port_down      (port_down),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (1'b0),
    .tdi            (1'b0),
    .tdo            (tdo),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       ()
  );

  // Watch the control outputs
  // Checking starts when the first reset is released and never stops, so that a reset applied
  // later must also leave every output known while it is held and after it ends.
  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"ing_ready", "egr_valid", "egr_partial", "crd_ready", "ring_in_ready",
                             "ring_out_valid", "tdo"};
  int unknown [OUTPUTS];
  logic watching = 1'b0;
  string phase = "reset";

  always @(negedge clk) begin
    if (watching) begin
      logic [OUTPUTS-1:0] seen;
      seen = {$isunknown(tdo), $isunknown(ring_out_valid), $isunknown(ring_in_ready),
              $isunknown(crd_ready), $isunknown(egr_partial), $isunknown(egr_valid),
              $isunknown(ing_ready)};
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if (seen[output_index]) begin
          if (unknown[output_index] == 0) begin
            $display("control_outputs: %s unknown at time %0t in %s", names[output_index], $time, phase);
          end
          unknown[output_index]++;
        end
      end
    end
  end

  // Drive a little traffic
  // Random beats on every stream, random egress readiness, credits and a port going down. The
  // job table is empty, so the beats only exercise the ingress and lookup control.
  logic traffic = 1'b0;
  always @(posedge clk) begin
    if (traffic) begin
      ing_valid <= $urandom;
      for (int stream = 0; stream < N_STREAMS; stream++) begin
        ing_data[stream*BEAT_BITS +: BEAT_BITS] <= {4{$urandom}};
        ing_job[stream*JOB_W +: JOB_W] <= $urandom;
        ing_chunk[stream*CHUNK_W +: CHUNK_W] <= $urandom;
        ing_src[stream*PORT_W +: PORT_W] <= $urandom;
        ing_beat[stream*BEAT_W +: BEAT_W] <= $urandom;
      end
      egr_ready <= $urandom;
      crd_valid <= $urandom;
      crd_port <= $urandom;
      port_down <= ($urandom % 16 == 0) ? 32'h1 << ($urandom % 32) : port_down;
    end else begin
      ing_valid <= '0;
      crd_valid <= 1'b0;
      egr_ready <= '1;
    end
  end

  task automatic run(string name, int cycles, bit with_traffic);
    phase = name;
    traffic = with_traffic;
    repeat (cycles) @(posedge clk);
    $display("control_outputs: %s, %0d core cycles", name, cycles);
  endtask

  // Apply one reset alone in mid-traffic
  task automatic reset_alone(string name);
    phase = {name, " held"};
    traffic = 1'b1;
    @(negedge clk);
    case (name)
      "rst_n":      rst_n = 1'b0;
      "ring_rst_n": ring_rst_n = 1'b0;
      "trst_n":     trst_n = 1'b0;
    endcase
    repeat (60) @(negedge clk);
    case (name)
      "rst_n":      rst_n = 1'b1;
      "ring_rst_n": ring_rst_n = 1'b1;
      "trst_n":     trst_n = 1'b1;
    endcase
    $display("control_outputs: %s applied and released in traffic", name);
    run({"traffic after ", name}, 100, 1'b1);
    run({"idle after ", name}, 300, 1'b0);
  endtask

  initial begin
    for (int output_index = 0; output_index < OUTPUTS; output_index++) unknown[output_index] = 0;

    // Apply every reset
    repeat (60) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    watching = 1'b1;
    $display("control_outputs: every reset released at time %0t", $time);

    // Idle, then traffic
    run("idle after the first reset", 400, 1'b0);
    run("traffic", 200, 1'b1);

    // Each reset alone
    reset_alone("rst_n");
    reset_alone("ring_rst_n");
    reset_alone("trst_n");

    // Report each output
    begin
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if (unknown[output_index] == 0) begin
          passed++;
          $display("control_outputs: %s always known", names[output_index]);
        end else begin
          failed++;
          $error("control_outputs: %s unknown in %0d core cycles", names[output_index], unknown[output_index]);
        end
      end
      $display("%0d passed, %0d failed", passed, failed);
    end
    $finish;
  end

endmodule
