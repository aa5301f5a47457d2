// Engine top-level testbench
`timescale 1ns/1ps
module acm_tb;

  import acm_model::*;

  // Lanes per slice, as specified: a slice accumulates LANES elements a cycle
  localparam int LANES = 4;

  // Clocks and resets
  logic clk;
  logic ring_clk;
  logic tck;
  logic rst_n;
  logic ring_rst_n;
  logic trst_n;

  // Ingress
  logic [3:0] ing_valid;
  logic [3:0] ing_ready;
  logic [511:0] ing_data;
  logic [31:0] ing_job;
  logic [63:0] ing_chunk;
  logic [19:0] ing_src;
  logic [15:0] ing_beat;

  // Egress
  logic [3:0] egr_valid;
  logic [3:0] egr_ready;
  logic [511:0] egr_data;
  logic [19:0] egr_parent;
  logic [31:0] egr_job;
  logic [63:0] egr_chunk;
  logic [15:0] egr_beat;
  logic [3:0] egr_partial;

  // Credits and port down
  logic crd_valid;
  logic crd_ready;
  logic [4:0] crd_port;
  logic [31:0] port_down;

  // Ring
  logic ring_in_valid;
  logic ring_in_ready;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [31:0] ring_out_data;

  // TAP and test
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Delay the inputs past the clock edge
  // Inputs change a hold time after the edge that launched them, as from a register.
  // Without it, a flop on a gated clock inside the design could see the new value.
  localparam real HOLD_NS = 0.1;
  wire dut_rst_n;
  wire [3:0] dut_ing_valid;
  wire [511:0] dut_ing_data;
  wire [31:0] dut_ing_job;
  wire [63:0] dut_ing_chunk;
  wire [19:0] dut_ing_src;
  wire [15:0] dut_ing_beat;
  wire [3:0] dut_egr_ready;
  wire dut_crd_valid;
  wire [4:0] dut_crd_port;
  wire [31:0] dut_port_down;
  wire dut_ring_rst_n;
  wire dut_ring_in_valid;
  wire [31:0] dut_ring_in_data;
  wire dut_ring_out_ready;
  assign #(HOLD_NS) dut_rst_n = rst_n;
  assign #(HOLD_NS) dut_ing_valid = ing_valid;
  assign #(HOLD_NS) dut_ing_data = ing_data;
  assign #(HOLD_NS) dut_ing_job = ing_job;
  assign #(HOLD_NS) dut_ing_chunk = ing_chunk;
  assign #(HOLD_NS) dut_ing_src = ing_src;
  assign #(HOLD_NS) dut_ing_beat = ing_beat;
  assign #(HOLD_NS) dut_egr_ready = egr_ready;
  assign #(HOLD_NS) dut_crd_valid = crd_valid;
  assign #(HOLD_NS) dut_crd_port = crd_port;
  assign #(HOLD_NS) dut_port_down = port_down;
  assign #(HOLD_NS) dut_ring_rst_n = ring_rst_n;
  assign #(HOLD_NS) dut_ring_in_valid = ring_in_valid;
  assign #(HOLD_NS) dut_ring_in_data = ring_in_data;
  assign #(HOLD_NS) dut_ring_out_ready = ring_out_ready;

  acm_top dut (
    .clk            (clk),
    .rst_n          (dut_rst_n),
    .ing_valid      (dut_ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (dut_ing_data),
    .ing_job        (dut_ing_job),
    .ing_chunk      (dut_ing_chunk),
    .ing_src        (dut_ing_src),
    .ing_beat       (dut_ing_beat),
    .egr_valid      (egr_valid),
    .egr_ready      (dut_egr_ready),
    .egr_data       (egr_data),
    .egr_parent     (egr_parent),
    .egr_job        (egr_job),
    .egr_chunk      (egr_chunk),
    .egr_beat       (egr_beat),
    .egr_partial    (egr_partial),
    .crd_valid      (dut_crd_valid),
    .crd_ready      (crd_ready),
    .crd_port       (dut_crd_port),
    .port_down      (dut_port_down),
    .ring_clk       (ring_clk),
    .ring_rst_n     (dut_ring_rst_n),
    .ring_in_valid  (dut_ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (dut_ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (dut_ring_out_ready),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Register map
  localparam bit [15:0] TOP_ID = 16'h0000;
  localparam bit [15:0] TOP_STATUS = 16'h0001;
  localparam bit [15:0] TICK_PERIOD = 16'h0002;
  localparam bit [15:0] DROP_COUNT = 16'h0003;
  localparam bit [15:0] STALE_COUNT = 16'h0004;
  localparam bit [15:0] PROTO_ERR_COUNT = 16'h0005;
  localparam bit [15:0] DISCARD_COUNT = 16'h0006;
  localparam bit [15:0] TIMEOUT_COUNT = 16'h0007;
  localparam bit [15:0] PORT_DOWN_REG = 16'h0008;
  localparam bit [15:0] OVERFLOW_COUNT = 16'h0009;
  localparam bit [15:0] CREDIT_BASE = 16'h0100;
  localparam bit [15:0] JOB_BASE = 16'h1000;
  localparam bit [15:0] SLICE_ID = 16'h0000;
  localparam bit [15:0] SLICE_STATUS = 16'h0001;
  localparam bit [15:0] PACKET_COUNT = 16'h0002;
  localparam bit [15:0] SLICE_DROP_COUNT = 16'h0003;
  localparam bit [15:0] CHUNK_COUNT = 16'h0004;
  localparam bit [15:0] DRAIN_COUNT = 16'h0005;
  localparam bit [15:0] CONTEXT_BASE = 16'h0100;
  localparam bit [15:0] REMAINING_BASE = 16'h0200;

  // March C- on a 256-word macro, ten operations per address, and INIT
  localparam longint MARCH_CYCLES = 10 * 256;
  localparam longint INIT_CYCLES = 256;

  // TAP instructions
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  // Stream sources
  localparam int SOURCE_QUEUE = 0;
  localparam int SOURCE_WORKLOAD = 1;
  localparam int SOURCE_TRAFFIC = 2;

  typedef struct {
    int stream;
    bit [4:0] parent;
    bit partial;
    longint t_first;
    longint t_last;
  } egress_event_t;

  // Bench state
  AcmModel model;
  AcmRandom random;
  AcmWorkload workload;
  AcmTraffic traffic;
  string test_name;
  int seed;
  real period_ns;
  longint cycle;
  longint watchdog_cycles;
  int next_packet_id;
  int checks_passed;
  bit failed;
  bit trace;

  // Stream drivers
  int source_mode;
  AcmPacket stream_queue[4][$];
  AcmPacket stream_current[4];
  bit drivers_paused;
  longint core_reset_count;
  logic stream_valid[4];
  logic [127:0] stream_data[4];
  logic [7:0] stream_job[4];
  logic [15:0] stream_chunk[4];
  logic [4:0] stream_src[4];
  logic [3:0] stream_beat[4];

  // Throughput measurement
  bit measuring;
  longint measured_beats;
  longint ingress_beats;
  longint measure_start;
  longint last_beat_of_port[32];

  // Egress capture
  int egress_count[4];
  bit [7:0] egress_job_seen[4];
  bit [15:0] egress_chunk_seen[4];
  bit [4:0] egress_parent_seen[4];
  bit egress_partial_first[4];
  bit egress_partial_any[4];
  longint egress_start[4];
  bf16_t egress_elements[4 * ELEMENTS];
  egress_event_t egress_log[int];
  int egress_ready_percent;
  bit egress_auto_credit;
  logic [3:0] previous_valid;
  logic [3:0] previous_ready;
  logic [511:0] previous_data;
  logic [19:0] previous_parent;
  logic [31:0] previous_job;
  logic [63:0] previous_chunk;
  logic [15:0] previous_beat;
  logic [3:0] previous_partial;

  // Credit driver
  int credit_queue[$];
  int credits_returned;

  // Ring driver
  AcmRingAccess ring_send_queue[$];
  AcmRingAccess ring_wait_queue[$];
  int ring_out_ready_percent;
  int ring_word_count;
  bit [31:0] ring_header_seen;
  bit ring_sending;

  // Report a failure and stop
  function automatic void fail(string reason);
    failed = 1'b1;
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void pass(string text);
    checks_passed++;
    $display("%s ... ok", text);
  endfunction

  // Drive the packed buses from the stream drivers
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ing_valid[s] = stream_valid[s];
      ing_data[128 * s +: 128] = stream_data[s];
      ing_job[8 * s +: 8] = stream_job[s];
      ing_chunk[16 * s +: 16] = stream_chunk[s];
      ing_src[5 * s +: 5] = stream_src[s];
      ing_beat[4 * s +: 4] = stream_beat[s];
    end
  end

  // Core clock from the period plusarg
  initial begin : core_clock
    real high;
    real low;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    clk = 1'b0;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // Ring clock, 100 MHz
  initial begin : ring_clock
    ring_clk = 1'b0;
    #1.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // TAP clock, 50 MHz
  initial begin : tap_clock
    tck = 1'b0;
    #3.7;
    forever #10.0 tck = ~tck;
  end

  // Count cycles and run the watchdog
  initial cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (model != null)
      model.now = cycle;
    if (watchdog_cycles > 0 && cycle > watchdog_cycles)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
  end

  // Ingress stream drivers

  function automatic AcmPacket next_packet(int stream);
    AcmPacket packet;
    packet = null;
    if (stream_queue[stream].size() > 0)
      packet = stream_queue[stream].pop_front();
    else if (source_mode == SOURCE_WORKLOAD && workload != null)
      packet = workload.next(stream);
    else if (source_mode == SOURCE_TRAFFIC && traffic != null)
      packet = traffic.next(stream);
    return packet;
  endfunction

  // Scramble a stream's data and sideband while its valid is low
  function automatic void scramble_stream(int stream);
    stream_data[stream] <= {$urandom, $urandom, $urandom, $urandom};
    stream_job[stream] <= 8'($urandom);
    stream_chunk[stream] <= 16'($urandom);
    stream_src[stream] <= 5'($urandom);
    stream_beat[stream] <= 4'($urandom);
  endfunction

  task automatic drive_packet(int stream, AcmPacket packet);
    longint epoch;
    epoch = core_reset_count;
    packet.stream = stream;
    packet.sent = 1'b1;
    stream_current[stream] = packet;
    for (int beat = 0; beat < 16; beat++) begin
      // Insert valid gaps
      while (packet.gap_percent > 0 && random.chance(packet.gap_percent)) begin
        stream_valid[stream] <= 1'b0;
        scramble_stream(stream);
        @(posedge clk);
      end

      // Hold the packet where the test asks
      if (beat == packet.hold_beat) begin
        stream_valid[stream] <= 1'b0;
        scramble_stream(stream);
        @(posedge clk);
        while (!packet.release_hold)
          @(posedge clk);
      end

      stream_valid[stream] <= 1'b1;
      stream_data[stream] <= packet.beat_data(beat);
      stream_job[stream] <= packet.job;
      stream_chunk[stream] <= packet.chunk;
      stream_src[stream] <= packet.src;
      stream_beat[stream] <= 4'(beat);
      @(posedge clk);
      while (ing_ready[stream] !== 1'b1 && !(core_reset_count != epoch && (beat > 0 || rst_n !== 1'b1)))
        @(posedge clk);

      // Abandon a packet cut by a core reset
      if (core_reset_count != epoch && (beat > 0 || rst_n !== 1'b1)) begin
        stream_valid[stream] <= 1'b0;
        packet.done = 1'b1;
        stream_current[stream] = null;
        return;
      end

      if (trace)
        $display("cycle %0d ingress %0d %s beat %0d data %032h", cycle, stream, packet.name(), beat, packet.beat_data(beat));
      if (beat == 0) begin
        model.packet_start(packet, cycle);
        packet.counted = !(packet.outcome inside {OUT_TOP_DROP, OUT_STALE, OUT_PROTO}) && !model.port_level(packet.src);
      end
      if (measuring && packet.counted)
        measured_beats++;
      ingress_beats++;
      last_beat_of_port[packet.src] = cycle;
      if (beat == 15)
        model.packet_end(packet, cycle);
    end
    packet.done = 1'b1;
    stream_current[stream] = null;
  endtask

  task automatic stream_driver(int stream);
    AcmPacket packet;
    stream_valid[stream] <= 1'b0;
    forever begin
      packet = null;
      if (!drivers_paused)
        packet = next_packet(stream);
      if (packet == null) begin
        stream_valid[stream] <= 1'b0;
        if (rst_n === 1'b1)
          scramble_stream(stream);
        @(posedge clk);
      end else begin
        drive_packet(stream, packet);
      end
    end
  endtask

  // Credit driver: one credit per transfer, held until taken
  task automatic credit_driver();
    longint epoch;
    crd_valid <= 1'b0;
    crd_port <= 5'd0;
    forever begin
      if (credit_queue.size() == 0) begin
        crd_valid <= 1'b0;
        @(posedge clk);
        continue;
      end
      epoch = core_reset_count;
      crd_valid <= 1'b1;
      crd_port <= 5'(credit_queue[0]);
      @(posedge clk);
      while (crd_ready !== 1'b1 && epoch == core_reset_count)
        @(posedge clk);
      if (epoch != core_reset_count)
        continue;
      model.credit_returned(credit_queue[0]);
      credits_returned++;
      void'(credit_queue.pop_front());
    end
  endtask

  // Egress monitor and scoreboard

  function automatic void egress_reset();
    foreach (egress_count[s])
      egress_count[s] = 0;
  endfunction

  function automatic void egress_beat(int stream);
    bit [7:0] job;
    bit [15:0] chunk;
    bit [4:0] parent;
    bit [3:0] beat;
    bit partial;
    string error;
    job = egr_job[8 * stream +: 8];
    chunk = egr_chunk[16 * stream +: 16];
    parent = egr_parent[5 * stream +: 5];
    beat = egr_beat[4 * stream +: 4];
    partial = egr_partial[stream];
    if (trace)
      $display("cycle %0d egress %0d job %0d chunk %0d beat %0d partial %0d parent %0d data %032h", cycle, stream, job,
               chunk, beat, partial, parent, egr_data[128 * stream +: 128]);
    if (egress_count[stream] == 0) begin
      if (beat != 4'd0)
        fail($sformatf("egress stream %0d began job %0d chunk %0d at beat %0d", stream, job, chunk, beat));
      egress_job_seen[stream] = job;
      egress_chunk_seen[stream] = chunk;
      egress_parent_seen[stream] = parent;
      egress_partial_first[stream] = partial;
      egress_partial_any[stream] = partial;
      egress_start[stream] = cycle;
      error = model.credit_taken(parent);
      if (error != "")
        fail($sformatf("egress stream %0d job %0d chunk %0d: %s", stream, job, chunk, error));
      if (egress_auto_credit)
        credit_queue.push_back(int'(parent));
    end else begin
      if (beat != 4'(egress_count[stream]))
        fail($sformatf("egress stream %0d job %0d chunk %0d: beat %0d after beat %0d", stream,
                       egress_job_seen[stream], egress_chunk_seen[stream], beat, egress_count[stream] - 1));
      if (job != egress_job_seen[stream] || chunk != egress_chunk_seen[stream] || parent != egress_parent_seen[stream])
        fail($sformatf("egress stream %0d changed job/chunk/parent within a chunk (%0d/%0d/%0d after %0d/%0d/%0d)",
                       stream, job, chunk, parent, egress_job_seen[stream], egress_chunk_seen[stream],
                       egress_parent_seen[stream]));
      if (egress_partial_any[stream] && !partial)
        fail($sformatf("egress stream %0d job %0d chunk %0d: partial flag fell within the chunk", stream, job, chunk));
      egress_partial_any[stream] |= partial;
    end
    for (int e = 0; e < 8; e++)
      egress_elements[ELEMENTS * stream + 8 * int'(beat) + e] = egr_data[128 * stream + 16 * e +: 16];
    egress_count[stream]++;
    if (egress_count[stream] == 16) begin
      egress_event_t event_record;
      bf16_t seen[ELEMENTS];
      for (int e = 0; e < ELEMENTS; e++)
        seen[e] = egress_elements[ELEMENTS * stream + e];
      egress_count[stream] = 0;
      error = model.check_chunk(stream, egress_job_seen[stream], egress_chunk_seen[stream],
                                egress_parent_seen[stream], egress_partial_first[stream],
                                egress_partial_any[stream], egress_start[stream], seen);
      if (error != "")
        fail($sformatf("egress stream %0d at cycle %0d: %s", stream, cycle, error));
      event_record.stream = stream;
      event_record.parent = egress_parent_seen[stream];
      event_record.partial = egress_partial_any[stream];
      event_record.t_first = egress_start[stream];
      event_record.t_last = cycle;
      egress_log[{egress_job_seen[stream], egress_chunk_seen[stream]}] = event_record;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      egress_reset();
      previous_valid <= 4'd0;
    end else if (model != null) begin
      if ($isunknown(egr_valid) || $isunknown(ing_ready) || $isunknown(crd_ready))
        fail($sformatf("unknown value on egr_valid %b, ing_ready %b or crd_ready %b at cycle %0d",
                       egr_valid, ing_ready, crd_ready, cycle));
      for (int s = 0; s < 4; s++) begin
        // Hold rule of a waiting beat
        if (previous_valid[s] && !previous_ready[s]) begin
          if (egr_valid[s] !== 1'b1)
            fail($sformatf("egress stream %0d dropped valid before ready at cycle %0d", s, cycle));
          if (egr_data[128 * s +: 128] !== previous_data[128 * s +: 128] || egr_job[8 * s +: 8] !== previous_job[8 * s +: 8]
              || egr_chunk[16 * s +: 16] !== previous_chunk[16 * s +: 16] || egr_beat[4 * s +: 4] !== previous_beat[4 * s +: 4]
              || egr_parent[5 * s +: 5] !== previous_parent[5 * s +: 5] || egr_partial[s] !== previous_partial[s])
            fail($sformatf("egress stream %0d changed a beat while waiting for ready at cycle %0d", s, cycle));
        end
        if (egr_valid[s] && egr_ready[s])
          egress_beat(s);
      end
      previous_valid <= egr_valid;
      previous_ready <= egr_ready;
      previous_data <= egr_data;
      previous_job <= egr_job;
      previous_chunk <= egr_chunk;
      previous_beat <= egr_beat;
      previous_parent <= egr_parent;
      previous_partial <= egr_partial;
    end
  end

  // Random egress back-pressure
  always @(posedge clk) begin
    for (int s = 0; s < 4; s++)
      egr_ready[s] <= (egress_ready_percent >= 100 || random == null) ? 1'b1 : random.chance(egress_ready_percent);
  end

  // Ring driver

  task automatic ring_sender();
    AcmRingAccess access;
    ring_in_valid <= 1'b0;
    ring_in_data <= 32'd0;
    forever begin
      @(posedge ring_clk);
      if (ring_send_queue.size() == 0) begin
        ring_in_valid <= 1'b0;
        continue;
      end
      access = ring_send_queue.pop_front();
      ring_sending = 1'b1;
      ring_wait_queue.push_back(access);
      ring_in_valid <= 1'b1;
      ring_in_data <= access.header;
      if (trace)
        $display("%0t ring in %08h %08h", $time, access.header, access.data);
      @(posedge ring_clk);
      while (ring_in_ready !== 1'b1 && !access.lost)
        @(posedge ring_clk);
      if (access.lost) begin
        ring_in_valid <= 1'b0;
        ring_sending = 1'b0;
        continue;
      end
      if (access.data_gap > 0) begin
        ring_in_valid <= 1'b0;
        repeat (access.data_gap)
          @(posedge ring_clk);
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= access.data;
      @(posedge ring_clk);
      while (ring_in_ready !== 1'b1 && !access.lost)
        @(posedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_sending = 1'b0;
    end
  endtask

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_word_count = 0;
    end else if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
      if (trace)
        $display("%0t ring out %08h", $time, ring_out_data);
      if (ring_word_count == 0) begin
        ring_header_seen = ring_out_data;
        ring_word_count = 1;
      end else begin
        AcmRingAccess access;
        ring_word_count = 0;
        if (ring_wait_queue.size() == 0)
          fail($sformatf("ring frame %08h %08h left the ring with no request outstanding", ring_header_seen, ring_out_data));
        access = ring_wait_queue.pop_front();
        if (ring_header_seen !== access.expect_header)
          fail($sformatf("ring request %08h came back with header %08h, expected %08h", access.header,
                         ring_header_seen, access.expect_header));
        if (access.check_data && ring_out_data !== access.expect_data)
          fail($sformatf("ring request %08h data %08h came back with data %08h, expected %08h", access.header,
                         access.data, ring_out_data, access.expect_data));
        access.result = ring_out_data;
        access.done = 1'b1;
      end
    end else if (ring_out_valid === 1'bx) begin
      fail("unknown value on ring_out_valid");
    end
    ring_out_ready <= (ring_out_ready_percent >= 100 || random == null) ? 1'b1 : random.chance(ring_out_ready_percent);
  end

  task automatic ring_wait(AcmRingAccess access);
    int waited;
    waited = 0;
    while (!access.done) begin
      @(posedge ring_clk);
      waited++;
      if (access.lost)
        return;
      if (waited > 4000)
        fail($sformatf("ring request %08h had no answer after %0d ring cycles", access.header, waited));
    end
  endtask

  task automatic ring_read(int station, bit [15:0] address, output bit [31:0] data);
    AcmRingAccess access;
    access = new(2'b10, station, address, 32'd0);
    ring_send_queue.push_back(access);
    ring_wait(access);
    data = access.result;
  endtask

  task automatic ring_write(int station, bit [15:0] address, bit [31:0] data);
    AcmRingAccess access;
    access = new(2'b01, station, address, data);
    ring_send_queue.push_back(access);
  endtask

  task automatic ring_flush();
    int waited;
    waited = 0;
    while (ring_send_queue.size() > 0 || ring_wait_queue.size() > 0 || ring_sending) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 20000)
        fail($sformatf("ring still has %0d frames to send and %0d answers outstanding", ring_send_queue.size(),
                       ring_wait_queue.size()));
    end
  endtask

  task automatic expect_register(int station, bit [15:0] address, bit [31:0] expected, bit [31:0] mask, string name);
    bit [31:0] value;
    ring_read(station, address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (station %0d address %04h) reads %08h, expected %08h under mask %08h", name, station,
                     address, value, expected, mask));
  endtask

  // TAP driver

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int count);
    bit unused;
    repeat (count)
      tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    repeat (6)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift_ir(bit [3:0] instruction, output bit [3:0] captured);
    bit out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_shift_dr(int length, bit [63:0] value, output bit [63:0] captured);
    bit out;
    captured = 64'd0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_check_idcode(string label);
    bit [63:0] captured;
    tap_shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== 32'h0ace0001)
      fail($sformatf("%s: IDCODE reads %08h, expected 0ace0001", label, captured[31:0]));
  endtask

  // Engine set-up helpers

  function automatic AcmPacket make_packet(int job, int chunk, int src);
    AcmPacket packet;
    packet = new(next_packet_id++, 8'(job), 16'(chunk), 5'(src));
    packet.fill(random);
    return packet;
  endfunction

  function automatic void send(int stream, AcmPacket packet);
    stream_queue[stream].push_back(packet);
  endfunction

  task automatic load_job(int job, bit [31:0] child_mask, int parent, int timeout, bit enable, int base);
    bit [15:0] address;
    address = JOB_BASE + 16'(4 * job);
    ring_write(0, address, child_mask);
    ring_write(0, address + 16'd1, {enable, 11'd0, 15'(timeout), 5'(parent)});
    ring_write(0, address + 16'd2, {16'd0, 16'(base)});
    model.load_job(job, child_mask, 5'(parent), 15'(timeout), enable, 16'(base));
    model.jobs[job].children.delete();
    for (int p = 0; p < 32; p++)
      if (child_mask[p])
        model.jobs[job].children.push_back(p);
  endtask

  task automatic give_credits(int port, int count);
    repeat (count)
      credit_queue.push_back(port);
  endtask

  task automatic wait_credits();
    int waited;
    waited = 0;
    while (credit_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000)
        fail("credits not taken");
    end
  endtask

  task automatic set_port(int port, bit down);
    @(posedge clk);
    port_down[port] <= down;
    model.port_change(port, down, cycle + 1);
  endtask

  task automatic set_tick_period(int value);
    ring_write(0, TICK_PERIOD, 32'(value));
    ring_flush();
    model.tick_period = value;
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  function automatic bit streams_idle();
    for (int s = 0; s < 4; s++)
      if (stream_queue[s].size() > 0 || stream_current[s] != null)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_streams(int limit);
    int waited;
    waited = 0;
    while (!streams_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("ingress streams still busy after %0d cycles (queued %0d %0d %0d %0d)", limit,
                       stream_queue[0].size(), stream_queue[1].size(), stream_queue[2].size(), stream_queue[3].size()));
    end
  endtask

  task automatic wait_packet(AcmPacket packet, int limit);
    int waited;
    waited = 0;
    while (packet.t_last < 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s not taken by ingress after %0d cycles", packet.name(), limit));
    end
  endtask

  task automatic wait_packet_start(AcmPacket packet, int limit);
    int waited;
    waited = 0;
    while (packet.t_first < 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("beat 0 of %s not taken by ingress after %0d cycles", packet.name(), limit));
    end
  endtask

  // Wait until every chunk that can leave has left
  task automatic wait_idle(int limit, string label);
    int waited;
    int quiet;
    string name;
    waited = 0;
    quiet = 0;
    while (quiet < 48) begin
      @(posedge clk);
      waited++;
      if (streams_idle() && credit_queue.size() == 0 && model.overdue(cycle, name) == 0
          && egress_count[0] == 0 && egress_count[1] == 0 && egress_count[2] == 0 && egress_count[3] == 0)
        quiet++;
      else
        quiet = 0;
      if (waited > limit) begin
        int count;
        count = model.overdue(cycle, name);
        fail($sformatf("%s: %0d chunks still due after %0d cycles (first %s)", label, count, limit, name));
      end
    end
  endtask

  task automatic wait_egress(int job, int chunk, int limit, output egress_event_t record);
    int waited;
    int key;
    key = {8'(job), 16'(chunk)};
    waited = 0;
    while (!egress_log.exists(key)) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("job %0d chunk %0d did not leave within %0d cycles", job, chunk, limit));
    end
    record = egress_log[key];
  endtask

  function automatic int pick_port(ref bit [31:0] used, input int low, input int high);
    int port;
    for (int tries = 0; tries < 200; tries++) begin
      port = random.range(low, high);
      if (!used[port]) begin
        used[port] = 1'b1;
        return port;
      end
    end
    for (port = low; port <= high; port++)
      if (!used[port]) begin
        used[port] = 1'b1;
        return port;
      end
    return low;
  endfunction

  // Counters against the model

  task automatic check_range(int station, bit [15:0] address, AcmRange expected, string name);
    bit [31:0] value;
    ring_read(station, address, value);
    if (!expected.holds(longint'(value)))
      fail($sformatf("%s reads %0d, expected %s", name, value, expected.text()));
  endtask

  task automatic check_counters(string label, bit clear);
    AcmRange expected;
    bit [31:0] chunks;
    bit [31:0] drains;
    check_range(0, DROP_COUNT, model.top_range(OUT_TOP_DROP), "DROP_COUNT");
    check_range(0, STALE_COUNT, model.top_range(OUT_STALE), "STALE_COUNT");
    check_range(0, PROTO_ERR_COUNT, model.top_range(OUT_PROTO), "PROTO_ERR_COUNT");
    expected = new();
    expected.low = model.discards;
    expected.high = model.discards;
    check_range(0, DISCARD_COUNT, expected, "DISCARD_COUNT");
    for (int s = 0; s < 4; s++) begin
      check_range(s + 1, PACKET_COUNT, model.slice_range(OUT_ACC, s), $sformatf("slice %0d PACKET_COUNT", s));
      check_range(s + 1, SLICE_DROP_COUNT, model.slice_range(OUT_SLICE_DROP, s), $sformatf("slice %0d DROP_COUNT", s));
      ring_read(s + 1, CHUNK_COUNT, chunks);
      ring_read(s + 1, DRAIN_COUNT, drains);
      if (chunks + drains != 32'(model.chunks_on_slice[s] + model.discards_on_slice[s]))
        fail($sformatf("slice %0d CHUNK_COUNT %0d + DRAIN_COUNT %0d, expected %0d chunks", s, chunks, drains,
                       model.chunks_on_slice[s] + model.discards_on_slice[s]));
      if (drains < 32'(model.zero_drains_on_slice[s])
          || drains > 32'(model.racy_on_slice[s] + model.discards_on_slice[s]))
        fail($sformatf("slice %0d DRAIN_COUNT %0d, expected %0d..%0d", s, drains, model.zero_drains_on_slice[s],
                       model.racy_on_slice[s] + model.discards_on_slice[s]));
    end
    pass($sformatf("%s: counters match the model (%0d chunks checked)", label, model.chunks_checked));
    if (clear) begin
      foreach (model.packets[i])
        if (model.packets[i].t_last < 0)
          fail("counters cleared with packets in flight");
      ring_write(0, DROP_COUNT, 0);
      ring_write(0, STALE_COUNT, 0);
      ring_write(0, PROTO_ERR_COUNT, 0);
      ring_write(0, DISCARD_COUNT, 0);
      for (int s = 0; s < 4; s++) begin
        ring_write(s + 1, PACKET_COUNT, 0);
        ring_write(s + 1, SLICE_DROP_COUNT, 0);
        ring_write(s + 1, CHUNK_COUNT, 0);
        ring_write(s + 1, DRAIN_COUNT, 0);
      end
      ring_flush();
      model.clear_counts();
    end
  endtask

  // Context flags of every slice
  // A context holds sums only while it is open, because the issue stage reads the sums of a
  // context that it opens as if none were held. The reads are queued together, so that the sweep
  // takes a few thousand cycles while the traffic goes on.
  task automatic check_context_flags(string label);
    AcmRingAccess reads[$];
    int open_count;
    int sums_count;

    // Queue a read of every context
    for (int s = 0; s < 4; s++)
      for (int c = 0; c < 32; c++) begin
        AcmRingAccess access;
        access = new(2'b10, s + 1, CONTEXT_BASE + 16'(c), 32'd0);
        ring_send_queue.push_back(access);
        reads.push_back(access);
      end

    // Check each answer
    open_count = 0;
    sums_count = 0;
    foreach (reads[i]) begin
      ring_wait(reads[i]);
      if (reads[i].result[6] && !reads[i].result[0])
        fail($sformatf("%s: slice %0d CONTEXT[%0d] %08h has sums_valid without open", label, i / 32, i % 32,
                       reads[i].result));
      open_count += int'(reads[i].result[0]);
      sums_count += int'(reads[i].result[6]);
    end
    pass($sformatf("%s: no closed context holds sums (%0d reads, %0d open, %0d with sums)", label, reads.size(),
                   open_count, sums_count));
  endtask

  // Reset sequences

  task automatic check_known(string label);
    if ($isunknown(ing_ready) || $isunknown(egr_valid) || $isunknown(crd_ready) || $isunknown(ring_in_ready)
        || $isunknown(ring_out_valid))
      fail($sformatf("%s: unknown ready or valid (ing_ready %b egr_valid %b crd_ready %b ring_in_ready %b ring_out_valid %b)",
                     label, ing_ready, egr_valid, crd_ready, ring_in_ready, ring_out_valid));
  endtask

  task automatic wait_engine_ready(string label);
    int waited;
    waited = 0;
    while (ing_ready !== 4'hf || crd_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("%s: ing_ready %b crd_ready %b, engine not ready %0d cycles after reset", label, ing_ready,
                       crd_ready, waited));
    end
    $display("%s: engine ready %0d cycles after reset", label, waited);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    for (int s = 0; s < 4; s++) begin
      stream_valid[s] = 1'b0;
      stream_data[s] = 128'd0;
      stream_job[s] = 8'd0;
      stream_chunk[s] = 16'd0;
      stream_src[s] = 5'd0;
      stream_beat[s] = 4'd0;
    end
    port_down = 32'd0;
    crd_valid = 1'b0;
    crd_port = 5'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    ring_out_ready = 1'b1;
    egr_ready = 4'hf;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'd0;
    #100;
    check_known("power-on reset");
    if (ing_ready !== 4'h0 || crd_ready !== 1'b0 || ring_in_ready !== 1'b0)
      fail($sformatf("ready high in reset: ing_ready %b crd_ready %b ring_in_ready %b", ing_ready, crd_ready, ring_in_ready));
    @(negedge tck);
    trst_n = 1'b1;
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (4)
      @(posedge clk);
    check_known("after reset release");
    wait_engine_ready("power-on");
    pass("reset: ready and valid outputs known, readies low in reset");
  endtask

  // Start the background processes
  task automatic start_bench();
    for (int s = 0; s < 4; s++) begin
      automatic int stream = s;
      fork
        stream_driver(stream);
      join_none
    end
    fork
      credit_driver();
      ring_sender();
    join_none
  endtask

  // Common job sets

  task automatic load_random_jobs(ref int job_ids[$], input int count, input int child_low, input int child_high,
                                  input int parent_low, input int parent_high, input int timeout, input int counts[$]);
    for (int i = 0; i < count; i++) begin
      int job;
      bit [31:0] used;
      bit [31:0] mask;
      bit taken;
      do begin
        job = random.range(0, 255);
        taken = 1'b0;
        foreach (job_ids[k])
          if (job_ids[k] == job)
            taken = 1'b1;
      end while (taken);
      job_ids.push_back(job);
      used = 0;
      mask = 0;
      for (int c = 0; c < counts[i % counts.size()]; c++)
        mask[pick_port(used, child_low, child_high)] = 1'b1;
      load_job(job, mask, random.range(parent_low, parent_high), timeout, 1'b1, random.range(0, 65535));
    end
    ring_flush();
  endtask

  task automatic credits_for_jobs(int job_ids[$], int count);
    bit [31:0] parents;
    parents = 0;
    foreach (job_ids[i])
      parents[model.jobs[job_ids[i]].parent] = 1'b1;
    for (int p = 0; p < 32; p++)
      if (parents[p])
        give_credits(p, count);
    wait_credits();
  endtask

  // Sustained workload

  task automatic test_workload();
    int job_ids[$];
    int counts[$];
    int prune_ports[$];
    longint window;
    real rate;
    real single_rate;
    bit stop_prunes;
    int prunes_done;

    counts = '{2, 3, 4, 1, 2, 3, 4, 2, 3, 4, 2, 3, 4, 2, 3, 4};
    load_random_jobs(job_ids, 16, 0, 23, 24, 31, 3, counts);
    credits_for_jobs(job_ids, 16);
    pass("workload: 16 jobs of 1 to 4 children loaded, credits returned");

    // Pick two child ports of multi-child jobs to prune
    foreach (job_ids[i]) begin
      AcmJob entry;
      entry = model.jobs[job_ids[i]];
      if (entry.children.size() >= 3 && prune_ports.size() < 2)
        prune_ports.push_back(entry.children[0]);
    end

    workload = new(model, random, next_packet_id + 1000000);
    workload.job_ids = job_ids;
    egress_auto_credit = 1'b1;
    source_mode = SOURCE_WORKLOAD;

    // Prune now and then, only while the port has no packet on its way
    stop_prunes = 1'b0;
    prunes_done = 0;
    fork
      begin
        while (!stop_prunes) begin
          int port;
          bit busy;
          wait_cycles(random.range(1500, 2500));
          if (stop_prunes)
            break;
          port = prune_ports[random.range(0, prune_ports.size() - 1)];
          do begin
            busy = cycle - last_beat_of_port[port] < 32;
            for (int s = 0; s < 4; s++)
              if (stream_current[s] != null && stream_current[s].src == port)
                busy = 1'b1;
            if (busy)
              @(posedge clk);
          end while (busy && !stop_prunes);
          set_port(port, 1'b1);
          wait_cycles(random.range(60, 200));
          set_port(port, 1'b0);
          prunes_done++;
        end
      end
    join_none

    // Measure over the steady state
    wait_cycles(800);
    measured_beats = 0;
    measure_start = cycle;
    measuring = 1'b1;
    for (int part = 0; part < 4; part++) begin
      wait_cycles(4000);
      $display("workload: %0d cycles measured, %0d chunks checked, %0.2f elements per cycle so far", cycle - measure_start,
               model.chunks_checked, 8.0 * measured_beats / (cycle - measure_start));
    end
    measuring = 1'b0;
    window = cycle - measure_start;
    rate = 8.0 * measured_beats / window;
    stop_prunes = 1'b1;
    $display("FIGURE workload_start_ns %0.1f", measure_start * period_ns);
    $display("FIGURE workload_end_ns %0.1f", cycle * period_ns);

    // Single job across all slices
    begin
      int single[$];
      foreach (job_ids[i])
        if (model.jobs[job_ids[i]].children.size() == 4 && single.size() == 0)
          single.push_back(job_ids[i]);
      workload.job_ids = single;
      wait_cycles(600);
      measured_beats = 0;
      measure_start = cycle;
      measuring = 1'b1;
      wait_cycles(3000);
      measuring = 1'b0;
      single_rate = 8.0 * measured_beats / (cycle - measure_start);
    end

    // Finish every chunk already started
    workload.stop = 1'b1;
    while (!workload.drained())
      @(posedge clk);
    source_mode = SOURCE_QUEUE;
    wait_idle(20000, "workload");
    $display("workload: %0d prunes, %0d chunks checked, %0d partial, %0d chunks in a set just used", prunes_done,
             model.chunks_checked, model.partial_chunks, workload.fallbacks);
    check_counters("workload", 1'b0);
    $display("FIGURE elements_per_cycle %0.3f", rate);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE single_job_elements_per_cycle %0.3f", single_rate);
    if (rate < 0.9 * 4 * LANES)
      fail($sformatf("workload: %0.3f elements per cycle, below %0.1f (90%% of 4 x %0d)", rate, 0.9 * 4 * LANES, LANES));
    pass($sformatf("workload: %0.2f elements per cycle over %0d cycles, single job %0.2f", rate, window, single_rate));
  endtask

  // Uniform random traffic

  task automatic start_traffic(ref int job_ids[$], input int target, input int gap_percent);
    traffic = new(model, random, next_packet_id + 2000000 + 100000 * int'(core_reset_count));
    traffic.job_ids = job_ids;
    traffic.target_open = target;
    traffic.gap_percent = gap_percent;
    egress_auto_credit = 1'b1;
    source_mode = SOURCE_TRAFFIC;
  endtask

  // Resend the traffic chunks that the lookup consumed whole
  // A chunk whose every packet met its port down at the lookup never opens, so its job's window
  // stays at that chunk. The traffic counts open chunks by window and would run dry behind it.
  // Where the lookup may have passed a packet, wait until such a context would have timed out
  // and left.
  task automatic resend_lost_chunks();
    int lost_keys[$];
    foreach (model.open[key]) begin
      AcmChunk record;
      bit [31:0] sources;
      bit ours;
      bit lost;
      bit certain;
      longint latest;
      record = model.open[key];
      ours = 1'b0;
      foreach (traffic.job_ids[j])
        if (traffic.job_ids[j] == int'(record.job))
          ours = 1'b1;
      if (!ours)
        continue;

      // Test every packet of the chunk against its port at the lookup
      sources = 0;
      lost = 1'b1;
      certain = 1'b1;
      latest = 0;
      foreach (record.packets[i]) begin
        AcmPacket packet;
        packet = record.packets[i];
        sources[packet.src] = 1'b1;
        if (packet.t_first > latest)
          latest = packet.t_first;
        if (packet.forced || !model.ports[packet.src].down_within(packet.t_first - LOOKUP_BEFORE, packet.t_first + LOOKUP_AFTER))
          lost = 1'b0;
        if (!model.ports[packet.src].down_throughout(packet.t_first - LOOKUP_BEFORE, packet.t_first + LOOKUP_AFTER))
          certain = 1'b0;
      end
      if (!certain)
        latest += model.timeout_cycles(record.job) + model.tick_period + 1024;
      if (lost && sources == record.child_mask && cycle > latest + LOOKUP_AFTER)
        lost_keys.push_back(key);
    end

    // Queue copies and drop the model's record, so the copies open a new one
    foreach (lost_keys[k]) begin
      AcmChunk record;
      record = model.open[lost_keys[k]];
      model.open.delete(lost_keys[k]);
      foreach (record.packets[i]) begin
        AcmPacket copy;
        record.packets[i].outcome = OUT_TOP_DROP;
        copy = new(next_packet_id++, record.job, record.chunk, record.packets[i].src);
        copy.data = record.packets[i].data;
        copy.wide = record.packets[i].wide;
        copy.gap_percent = record.packets[i].gap_percent;
        traffic.pending.push_back(copy);
      end
      $display("cycle %0d: resend %s, consumed at the lookup while its port was down", cycle, record.name());
    end
  endtask

  task automatic stop_traffic();
    traffic.stop = 1'b1;
    while (traffic.pending.size() > 0)
      @(posedge clk);
    source_mode = SOURCE_QUEUE;
  endtask

  task automatic test_random();
    int job_ids[$];
    int counts[$];
    real rate;
    longint window;
    counts = '{2, 3, 4, 1, 2, 3, 4, 2};
    load_random_jobs(job_ids, 16, 0, 23, 24, 31, 0, counts);
    credits_for_jobs(job_ids, 16);
    start_traffic(job_ids, 24, 0);
    wait_cycles(600);
    measured_beats = 0;
    measure_start = cycle;
    measuring = 1'b1;
    wait_cycles(8000);
    measuring = 1'b0;
    window = cycle - measure_start;
    rate = 8.0 * measured_beats / window;
    check_context_flags("random traffic");
    stop_traffic();
    wait_idle(20000, "random");
    check_counters("random", 1'b0);
    $display("FIGURE random_elements_per_cycle %0.3f", rate);
    pass($sformatf("random: %0.2f elements per cycle (%0.0f%% of peak), %0d chunks checked", rate, 100.0 * rate / (4.0 * LANES),
                   model.chunks_checked));
  endtask

  // Lookup: new chunks meeting in the lookup pipeline

  task automatic send_first_packets(int jobs[$], int chunks[$], int src, int stagger, ref AcmPacket packets[$]);
    foreach (jobs[i]) begin
      AcmPacket packet;
      packet = make_packet(jobs[i], chunks[i], src);
      packets.push_back(packet);
      send(i, packet);
      if (stagger > 0)
        wait_cycles(stagger);
    end
  endtask

  task automatic check_ways(string label, int jobs[$], int chunks[$], int ways[$]);
    int seen[$];
    egress_event_t record;
    foreach (jobs[i]) begin
      wait_egress(jobs[i], chunks[i], 2000, record);
      if (record.partial)
        fail($sformatf("%s: job %0d chunk %0d left partial", label, jobs[i], chunks[i]));
      seen.push_back(record.stream);
    end
    seen.sort();
    ways.sort();
    if (seen != ways)
      fail($sformatf("%s: chunks left on slices %p, expected the ways %p", label, seen, ways));
  endtask

  task automatic test_lookup();
    int job;
    AcmPacket packets[$];
    egress_event_t record;
    int jobs[$];
    int chunks[$];
    int ways[$];

    // Four children of one chunk on all four streams
    job = 20;
    load_job(job, 32'h0000000f, 28, 0, 1'b1, 0);
    for (int set = 8; set <= 18; set++)
      load_job(set, 32'h00000030, 29, 0, 1'b1, 0);
    ring_flush();
    give_credits(28, 20);
    give_credits(29, 20);
    wait_credits();
    for (int chunk = 0; chunk < 4; chunk++) begin
      packets.delete();
      for (int s = 0; s < 4; s++)
        packets.push_back(make_packet(job, chunk, (s + chunk) % 4));
      for (int s = 0; s < 4; s++)
        send(s, packets[s]);
      wait_egress(job, chunk, 2000, record);
      if (packets[0].t_first != packets[3].t_first || packets[1].t_first != packets[2].t_first
          || packets[0].t_first != packets[1].t_first)
        fail($sformatf("lookup: the four packets of chunk %0d did not start in one cycle", chunk));
      if (record.partial)
        fail($sformatf("lookup: four-child chunk %0d left partial", chunk));
      if (record.stream != (job + chunk) % 4)
        fail($sformatf("lookup: chunk %0d left slice %0d, preferred way is %0d", chunk, record.stream, (job + chunk) % 4));
    end
    pass("lookup: four children of one new chunk on four streams in one cycle, one context, preferred way");

    // Two new keys of one set, same preferred way, in one cycle
    jobs = '{8, 10};
    chunks = '{0, 2};
    packets.delete();
    send_first_packets(jobs, chunks, 4, 0, packets);
    wait_cycles(60);
    foreach (jobs[i])
      send(i + 2, make_packet(jobs[i], chunks[i], 5));
    ways = '{0, 1};
    check_ways("lookup: two new keys of set 8", jobs, chunks, ways);
    wait_idle(2000, "lookup two keys");
    pass("lookup: two new keys of one set in consecutive lookups take ways 0 and 1");

    // Three new keys of one set, one cycle apart
    jobs = '{9, 11, 13};
    chunks = '{1, 3, 5};
    packets.delete();
    send_first_packets(jobs, chunks, 4, 1, packets);
    wait_cycles(60);
    foreach (jobs[i])
      send(3, make_packet(jobs[i], chunks[i], 5));
    ways = '{2, 3, 0};
    check_ways("lookup: three new keys of set 8", jobs, chunks, ways);
    wait_idle(2000, "lookup three keys");
    pass("lookup: three new keys of one set in consecutive lookups take ways 2, 3 and 0");

    // Four new keys of one set in one cycle
    jobs = '{12, 14, 16, 18};
    chunks = '{4, 6, 24, 26};
    packets.delete();
    send_first_packets(jobs, chunks, 4, 0, packets);
    wait_cycles(60);
    foreach (jobs[i])
      send(i, make_packet(jobs[i], chunks[i], 5));
    ways = '{0, 1, 2, 3};
    check_ways("lookup: four new keys of set 8", jobs, chunks, ways);
    pass("lookup: four new keys of one set in one cycle take all four ways");

    wait_idle(4000, "lookup");
    check_counters("lookup", 1'b0);
  endtask

  // Overflow: more chunks of one set than ways

  task automatic test_overflow();
    AcmPacket firsts[$];
    bit [31:0] value;
    int open_total;

    for (int job = 64; job <= 94; job++)
      load_job(job, 32'h000000c0, 30, job >= 82 ? 64 : 0, 1'b1, 0);
    ring_flush();
    give_credits(30, 40);
    wait_credits();

    // Five chunks of set 8 ahead of their siblings
    for (int job = 64; job <= 68; job++) begin
      AcmPacket packet;
      packet = make_packet(job, (job ^ 8) & 31, 6);
      firsts.push_back(packet);
      send(0, packet);
    end
    wait_streams(2000);
    wait_cycles(60);
    expect_register(0, OVERFLOW_COUNT, 1, 32'hffffffff, "OVERFLOW_COUNT after five chunks of one set");
    open_total = 0;
    for (int s = 0; s < 4; s++) begin
      ring_read(s + 1, SLICE_STATUS, value);
      open_total += int'(value[13:8]);
    end
    if (open_total != 5)
      fail($sformatf("overflow: %0d contexts open after five chunks, expected 5", open_total));
    for (int job = 64; job <= 68; job++)
      send(1 + job % 3, make_packet(job, (job ^ 8) & 31, 7));
    wait_idle(4000, "overflow five");
    pass("overflow: five chunks of one set on one stream ahead of their siblings, one through the overflow table");

    // Thirteen chunks: twelve contexts, then the stream stalls
    firsts.delete();
    for (int job = 69; job <= 81; job++) begin
      AcmPacket packet;
      packet = make_packet(job, (job ^ 8) & 31, 6);
      firsts.push_back(packet);
      send(0, packet);
    end
    for (int i = 0; i < 12; i++)
      wait_packet(firsts[i], 2000);
    wait_packet_start(firsts[12], 2000);
    wait_cycles(150);
    if (firsts[12].t_last >= 0)
      fail("overflow: the thirteenth chunk of one set did not stall its stream with twelve contexts taken");
    expect_register(0, OVERFLOW_COUNT, 9, 32'hffffffff, "OVERFLOW_COUNT after thirteen chunks of one set");
    for (int job = 69; job <= 81; job++)
      send(1 + job % 3, make_packet(job, (job ^ 8) & 31, 7));
    wait_idle(6000, "overflow thirteen");
    ring_read(0, OVERFLOW_COUNT, value);
    if (value < 9 || value > 10)
      fail($sformatf("overflow: OVERFLOW_COUNT %0d after thirteen chunks, expected 9 or 10", value));
    pass("overflow: thirteen chunks of one set stall the stream at the thirteenth until a sibling frees a context");
    check_counters("overflow", 1'b1);

    // Thirteen chunks with the siblings behind them on the same stream
    set_tick_period(4);
    for (int job = 82; job <= 94; job++)
      send(0, make_packet(job, (job ^ 8) & 31, 6));
    for (int job = 82; job <= 94; job++)
      send(0, make_packet(job, (job ^ 8) & 31, 7));
    wait_streams(6000);
    wait_idle(6000, "overflow stall");
    ring_read(0, TIMEOUT_COUNT, value);
    if (value == 0)
      fail("overflow: the stalled stream was released without a timeout");
    pass($sformatf("overflow: a stall behind thirteen chunks of one set ends by timeout (%0d timeouts)", value));
    check_counters("overflow stall", 1'b0);
    set_tick_period(1024);

    // Spares in ways 2 and 3 from frees, one per overflow entry
    for (int job = 64; job <= 75; job++)
      load_job(job, 32'h000000c0, 30, 0, 1'b1, 32);
    load_job(95, 32'h00000020, 30, 0, 1'b1, 0);
    ring_flush();
    give_credits(30, 40);
    wait_credits();
    ring_read(0, OVERFLOW_COUNT, value);
    firsts.delete();
    for (int job = 64; job <= 75; job++)
      firsts.push_back(make_packet(job, 32 + ((job ^ 8) & 31), 6));
    for (int i = 0; i < 4; i++)
      send(0, firsts[i]);
    wait_streams(2000);
    wait_cycles(60);
    for (int i = 0; i < 8; i++) begin
      egress_event_t record;
      int chunk;
      chunk = (i / 2) * 4 + (i % 2 == 0 ? 0 : 3);
      send(1, make_packet(95, chunk, 5));
      wait_egress(95, chunk, 400, record);
      wait_cycles(60);
      send(0, firsts[4 + i]);
      wait_packet(firsts[4 + i], 400);
      wait_cycles(40);
    end
    expect_register(0, OVERFLOW_COUNT, value + 8, 32'hffffffff, "OVERFLOW_COUNT after eight chunks on spares from ways 2 and 3");
    for (int i = 0; i < 12; i++)
      send(1 + i % 3, make_packet(64 + i, 32 + (((64 + i) ^ 8) & 31), 7));
    wait_idle(6000, "overflow spares");
    check_counters("overflow spares", 1'b0);
    pass("overflow: siblings join chunks allocated on spares in ways 2 and 3");
  endtask

  // Window: duplicates, late packets, chunks beyond the window

  task automatic test_window();
    int job;
    int late_job;
    AcmPacket firsts[$];
    egress_event_t record;
    AcmPacket packet;
    bit [31:0] value;

    job = 40;
    late_job = 41;
    load_job(job, 32'h00003000, 31, 0, 1'b1, 0);
    load_job(late_job, 32'h0000c000, 31, 40, 1'b1, 0);
    ring_flush();
    give_credits(31, 60);
    wait_credits();

    // Sixteen open chunks, then the next one as soon as the oldest leaves
    for (int chunk = 0; chunk < 16; chunk++)
      send(chunk % 4, make_packet(job, chunk, 12));
    wait_streams(3000);
    send(0, make_packet(job, 0, 13));
    wait_egress(job, 0, 2000, record);
    packet = make_packet(job, 16, 12);
    send(1, packet);
    wait_packet(packet, 200);
    wait_cycles(40);
    expect_register(0, PROTO_ERR_COUNT, 0, 32'hffffffff, "PROTO_ERR_COUNT after chunk 16");
    send(2, make_packet(job, 16, 13));
    wait_egress(job, 16, 2000, record);
    pass("window: chunk 16 sent as the oldest of sixteen open chunks leaves is accepted");

    // Edge of the window: base is 1, so chunk 32 is in and chunk 33 is out
    send(0, make_packet(job, 32, 12));
    send(1, make_packet(job, 33, 12));
    wait_streams(1000);
    wait_cycles(40);
    expect_register(0, PROTO_ERR_COUNT, 1, 32'hffffffff, "PROTO_ERR_COUNT after chunk 33");
    for (int chunk = 1; chunk < 16; chunk++)
      send(chunk % 4, make_packet(job, chunk, 13));
    send(0, make_packet(job, 32, 13));
    wait_idle(4000, "window edge");
    expect_register(0, JOB_BASE + 16'(4 * job + 2), 17, 32'h0000ffff, "JOB base after chunks 0 to 16");
    expect_register(0, JOB_BASE + 16'(4 * job + 3), 32'h00008000, 32'hffffffff, "JOB done map with chunk 32 done");
    pass("window: chunk base+31 accepted, base+32 counted as a protocol error, base and done map advance");

    // Duplicates of completed chunks, below the base and done above it
    wait_cycles(60);
    send(0, make_packet(job, 5, 12));
    send(1, make_packet(job, 32, 13));
    send(2, make_packet(job, 49, 12));
    wait_streams(1000);
    wait_cycles(60);
    expect_register(0, STALE_COUNT, 2, 32'hffffffff, "STALE_COUNT after two duplicates");
    expect_register(0, PROTO_ERR_COUNT, 2, 32'hffffffff, "PROTO_ERR_COUNT after chunk base+32");
    pass("window: duplicates of completed chunks are stale, a packet beyond the window is a protocol error");

    // Late packet after a timeout
    set_tick_period(2);
    packet = make_packet(late_job, 0, 14);
    send(0, packet);
    wait_packet(packet, 200);
    model.expect_chunk(8'(late_job), 16'd0, 32'h00004000, 1'b1);
    wait_egress(late_job, 0, 3000, record);
    $display("window: timed-out chunk left %0d cycles after its first packet", record.t_first - packet.t_last);
    wait_cycles(60);
    send(1, make_packet(late_job, 0, 15));
    wait_idle(2000, "window late");
    ring_read(0, TIMEOUT_COUNT, value);
    if (value == 0)
      fail("window: TIMEOUT_COUNT is 0 after a timeout");
    expect_register(0, STALE_COUNT, 3, 32'hffffffff, "STALE_COUNT after the late packet");
    set_tick_period(1024);
    pass("window: a chunk times out partial and the late packet after it is stale");

    // TICK_PERIOD 0 ticks every cycle
    set_tick_period(0);
    load_job(43, 32'h00030000, 31, 3, 1'b1, 0);
    ring_flush();
    packet = make_packet(43, 0, 16);
    send(0, packet);
    wait_packet(packet, 200);
    model.expect_chunk(8'd43, 16'd0, 32'h00010000, 1'b1);
    wait_egress(43, 0, 2000, record);
    $display("window: with TICK_PERIOD 0 a 3-tick timeout left %0d cycles after the first beat", record.t_first - packet.t_first);
    if (record.t_first - packet.t_first > 3 + 512 + 100)
      fail($sformatf("window: 3-tick timeout with TICK_PERIOD 0 left after %0d cycles", record.t_first - packet.t_first));
    wait_idle(2000, "window tick 0");
    set_tick_period(1024);
    pass("window: TICK_PERIOD 0 acts as 1");
    check_counters("window", 1'b0);
  endtask

  // Prunes against packets held at the crossbar

  // Lock a slice with a packet that stops after beat 0
  task automatic lock_slice(int job, int chunk, int src, int stream, output AcmPacket lock);
    lock = make_packet(job, chunk, src);
    lock.hold_beat = 1;
    send(stream, lock);
    wait_packet_start(lock, 200);
    wait_cycles(30);
  endtask

  task automatic test_prune();
    AcmPacket victims[12];
    longint latency;
    longint worst;
    int job;
    int lock_job;
    int chunk;
    int slice;
    int set;
    int lock_chunk;
    AcmPacket lock;
    AcmPacket held;
    AcmPacket packet;
    egress_event_t record;
    int job_ids[$];
    int counts[$];
    int port;
    int chunks;
    longint fewest_beats;
    int fewest_chunks;

    job = 33;
    lock_job = 50;
    load_job(job, 32'h00030000, 24, 0, 1'b1, 0);
    load_job(lock_job, 32'h000c0000, 24, 0, 1'b1, 0);
    load_job(34, 32'h00300000, 25, 0, 1'b1, 0);
    load_job(35, 32'h04c00000, 27, 0, 1'b1, 0);
    ring_flush();
    give_credits(24, 20);
    give_credits(25, 20);
    give_credits(27, 20);
    wait_credits();

    // R2: held packet, its context drains and is reused
    chunk = 0;
    slice = (job + chunk) % 4;
    set = (job ^ chunk) & 31;
    lock_chunk = (slice - lock_job % 4 + 4) % 4;
    packet = make_packet(job, chunk, 17);
    send(2, packet);
    wait_packet(packet, 200);
    wait_cycles(30);
    lock_slice(lock_job, lock_chunk, 18, 1, lock);
    held = make_packet(job, chunk, 16);
    send(0, held);
    wait_packet_start(held, 200);
    wait_cycles(30);
    model.expect_chunk(8'(job), 16'(chunk), 32'h00020000, 1'b1);
    held.forced = 1'b1;
    held.outcome = OUT_SLICE_DROP;
    held.slice = slice;
    set_port(16, 1'b1);
    wait_egress(job, chunk, 400, record);
    if (lock.release_hold)
      fail("prune: lock released early");
    if (record.stream != slice)
      fail($sformatf("prune: chunk left slice %0d, expected %0d", record.stream, slice));
    lock.release_hold = 1'b1;
    wait_packet(held, 400);
    send(3, make_packet(lock_job, lock_chunk, 19));
    wait_idle(2000, "prune held");
    set_port(16, 1'b0);
    wait_cycles(20);
    send(0, make_packet(job, chunk + 32, 16));
    send(1, make_packet(job, chunk + 32, 17));
    wait_egress(job, chunk + 32, 2000, record);
    if (record.partial || record.stream != slice)
      fail($sformatf("prune: reused context gave partial %0d on slice %0d", record.partial, record.stream));
    wait_cycles(40);
    expect_register(slice + 1, CONTEXT_BASE + 16'(set), {25'd0, 1'b0, 1'b0, 4'd3, 1'b0}, 32'h0000001f,
                    "CONTEXT after two chunks and a dropped late packet");
    expect_register(slice + 1, SLICE_DROP_COUNT, 1, 32'hffffffff, "slice DROP_COUNT after the late packet");
    pass("prune: a child pruned while its packet waits at the crossbar drains partial, the late packet is dropped, the context is reused");

    // C2: first packet pruned after lookup
    job = 34;
    chunk = 2;
    slice = (job + chunk) % 4;
    lock_chunk = (slice - lock_job % 4 + 4) % 4 + 4;
    lock_slice(lock_job, lock_chunk, 18, 1, lock);
    held = make_packet(job, chunk, 20);
    send(0, held);
    wait_packet_start(held, 200);
    wait_cycles(30);
    held.forced = 1'b1;
    held.outcome = OUT_SLICE_DROP;
    held.slice = slice;
    set_port(20, 1'b1);
    wait_cycles(20);
    lock.release_hold = 1'b1;
    wait_packet(held, 400);
    wait_cycles(30);
    send(2, make_packet(job, chunk, 21));
    model.expect_chunk(8'(job), 16'(chunk), 32'h00200000, 1'b1);
    send(3, make_packet(lock_job, lock_chunk, 19));
    wait_egress(job, chunk, 2000, record);
    wait_idle(2000, "prune first packet");
    set_port(20, 1'b0);
    pass("prune: first packet pruned after lookup opens the context, the chunk leaves partial with the other child");

    // C2 with every child gone: zeros leave
    chunk = 6;
    lock_chunk = lock_chunk + 4;
    lock_slice(lock_job, lock_chunk, 18, 1, lock);
    held = make_packet(job, chunk, 20);
    send(0, held);
    wait_packet_start(held, 200);
    wait_cycles(30);
    held.forced = 1'b1;
    held.outcome = OUT_SLICE_DROP;
    held.slice = slice;
    model.expect_chunk(8'(job), 16'(chunk), 32'h00000000, 1'b1);
    set_port(20, 1'b1);
    set_port(21, 1'b1);
    wait_cycles(20);
    lock.release_hold = 1'b1;
    wait_egress(job, chunk, 2000, record);
    send(3, make_packet(lock_job, lock_chunk, 19));
    wait_idle(2000, "prune zeros");
    set_port(20, 1'b0);
    set_port(21, 1'b0);
    wait_cycles(20);
    send(1, make_packet(job, chunk, 21));
    wait_idle(2000, "prune zeros late");
    pass("prune: a context opened with no child left drains zeros marked partial");

    // C4: chunk opened while a child's port is down
    job = 35;
    chunk = 0;
    set_port(22, 1'b1);
    wait_cycles(10);
    packet = make_packet(job, chunk, 23);
    send(0, packet);
    wait_packet(packet, 200);
    wait_cycles(20);
    set_port(22, 1'b0);
    wait_cycles(10);
    packet = make_packet(job, chunk, 22);
    packet.forced = 1'b1;
    packet.outcome = OUT_SLICE_DROP;
    packet.slice = (job + chunk) % 4;
    send(1, packet);
    wait_packet(packet, 200);
    wait_cycles(20);
    model.expect_chunk(8'(job), 16'(chunk), 32'h04800000, 1'b1);
    send(2, make_packet(job, chunk, 26));
    wait_idle(2000, "prune open");
    pass("prune: a chunk opened after a child's port went down leaves partial without that child");
    check_counters("prune directed", 1'b1);

    // Random traffic with port toggles and timeouts
    set_tick_period(4);
    counts = '{2, 3, 4, 2, 3, 4, 1, 3};
    load_random_jobs(job_ids, 8, 0, 15, 28, 31, 60, counts);
    credits_for_jobs(job_ids, 16);
    start_traffic(job_ids, 8, 10);
    fewest_beats = -1;
    fewest_chunks = -1;
    for (int round = 0; round < 12; round++) begin
      longint beats;
      wait_cycles(random.range(100, 400));
      resend_lost_chunks();

      // Check that chunks left after the previous toggle
      if (round > 0) begin
        chunks = model.chunks_checked - chunks;
        if (chunks == 0)
          fail($sformatf("prune: no chunk left the engine after round %0d toggled port %0d", round - 1, port));
        if (fewest_chunks < 0 || chunks < fewest_chunks)
          fewest_chunks = chunks;
      end

      port = random.range(0, 15);
      set_port(port, 1'b1);
      beats = ingress_beats;
      chunks = model.chunks_checked;
      wait_cycles(random.range(20, 300));
      set_port(port, 1'b0);

      // Check that the toggle met traffic
      beats = ingress_beats - beats;
      if (beats == 0)
        fail($sformatf("prune: no ingress beat taken while port %0d was down (round %0d)", port, round));
      if (fewest_beats < 0 || beats < fewest_beats)
        fewest_beats = beats;
    end

    // Resend what the last toggle lost
    wait_cycles(2 * LOOKUP_AFTER);
    resend_lost_chunks();
    stop_traffic();
    wait_idle(8000, "prune traffic");
    chunks = model.chunks_checked - chunks;
    if (chunks == 0)
      fail($sformatf("prune: no chunk left the engine after round 11 toggled port %0d", port));
    if (chunks < fewest_chunks)
      fewest_chunks = chunks;
    pass($sformatf("prune: traffic flowed through every toggle (at least %0d ingress beats while down, %0d chunks after it)",
                   fewest_beats, fewest_chunks));
    $display("prune: %0d chunks checked, %0d partial", model.chunks_checked, model.partial_chunks);
    check_counters("prune traffic", 1'b0);
    set_tick_period(1024);
    pass("prune: random traffic with port toggles and timeouts matches the model");

    // Timeouts while frees keep the table port busy
    set_tick_period(1);
    load_job(90, 32'h00030000, 29, 200, 1'b1, 0);
    load_job(91, 32'h00040000, 29, 0, 1'b1, 0);
    ring_flush();
    give_credits(29, 64);
    wait_credits();
    egress_auto_credit = 1'b1;
    for (int chunk = 0; chunk < 160; chunk++)
      send(2 + chunk % 2, make_packet(91, chunk, 18));
    wait_cycles(100);
    for (int chunk = 0; chunk < 12; chunk++) begin
      victims[chunk] = make_packet(90, chunk, 16);
      send(chunk % 2, victims[chunk]);
    end
    foreach (victims[i]) begin
      wait_packet(victims[i], 400);
      model.expect_chunk(8'd90, 16'(i), 32'h00010000, 1'b1);
    end
    worst = 0;
    foreach (victims[i]) begin
      wait_egress(90, i, 3000, record);
      latency = record.t_first - victims[i].t_first;
      if (latency > worst)
        worst = latency;
      if (latency > 200 + 512 + 150)
        fail($sformatf("prune: chunk %0d with a 200-tick timeout left %0d cycles after its first beat", i, latency));
    end
    $display("prune: 200-tick timeouts beside frees left at most %0d cycles after the first beat", worst);
    wait_idle(8000, "prune timeouts beside frees");
    egress_auto_credit = 1'b0;
    check_counters("prune timeouts beside frees", 1'b0);
    set_tick_period(1024);
    pass("prune: timeouts expire within T * TICK_PERIOD + 512 cycles while frees use the table");
  endtask

  // Contexts: every set of slice 0

  // Fill a packet with values near the bottom of the exponent range
  function automatic void fill_tiny(AcmPacket packet);
    foreach (packet.data[e]) begin
      packet.data[e] = {random.next() % 2 == 1, 8'(random.range(1, 2)), 7'(random.next())};
      packet.wide[e] = bf16_to_fp32(packet.data[e]);
    end
  endfunction

  // Fill a packet so that its sums meet the single-bit exponents 4 to 128 in every element position
  // Position e of beat b takes exponent 2^(2 + (e + b) mod 6) - 2 with the sign that the chunk gives
  // the element, so three children sum to that exponent in five cases of six.
  function automatic void fill_exponents(AcmPacket packet, bit [ELEMENTS-1:0] signs);
    foreach (packet.data[i]) begin
      packet.data[i] = {signs[i], 8'((1 << (2 + (i % 8 + i / 8) % 6)) - 2), 7'(random.next())};
      packet.wide[i] = bf16_to_fp32(packet.data[i]);
    end
  endfunction

  // Open a chunk in every set of slice 0 and let it time out
  task automatic context_round(int round, ref int worst);
    AcmPacket targets[32];
    AcmPacket fillers[$];
    int target_jobs[32];
    int missing[32];
    egress_event_t record;
    longint latency;

    // Load one target job per set
    for (int set = 0; set < 32; set++) begin
      int low;
      int present;
      low = (set % 4 == 0) ? 0 : (set % 4 == 2) ? 1 : set % 4;
      target_jobs[set] = 128 + 4 * set + low;
      missing[set] = (set + 7 + round) % 32;
      present = (missing[set] + 1 + set % 5) % 32;
      load_job(target_jobs[set], (32'd1 << missing[set]) | (32'd1 << present), 30, 300, 1'b1, 0);
    end
    for (int filler = 0; filler < 3; filler++)
      load_job(96 + filler, 32'h00000003, 30, 300, 1'b1, 0);
    ring_flush();

    // Fill the ways ahead of way 0, then send the target
    for (int set = 0; set < 32; set++) begin
      int stream;
      int ways_ahead;
      int job;
      stream = (set / 4) % 4;
      ways_ahead = (set % 4 == 1) ? 3 : (set % 4 == 3) ? 1 : 0;
      for (int filler = 0; filler < ways_ahead; filler++) begin
        AcmPacket packet;
        packet = make_packet(96 + filler, (96 + filler) % 32 ^ set, 0);
        fillers.push_back(packet);
        send(stream, packet);
      end
      job = target_jobs[set];
      targets[set] = make_packet(job, (job % 32) ^ set, (missing[set] + 1 + set % 5) % 32);
      if (set % 2 == 0)
        fill_tiny(targets[set]);
      send(stream, targets[set]);
    end

    // Expect partial chunks from the one child sent
    foreach (fillers[i]) begin
      wait_packet(fillers[i], 2000);
      model.expect_chunk(fillers[i].job, fillers[i].chunk, 32'h00000001, 1'b1);
    end
    foreach (targets[set]) begin
      wait_packet(targets[set], 2000);
      model.expect_chunk(targets[set].job, targets[set].chunk, 32'd1 << targets[set].src, 1'b1);
    end

    // Check each target left slice 0 by timeout
    foreach (targets[set]) begin
      wait_egress(targets[set].job, targets[set].chunk, 3000, record);
      latency = record.t_first - targets[set].t_first;
      if (latency > worst)
        worst = latency;
      if (record.stream != 0)
        fail($sformatf("contexts: set %0d target left slice %0d, expected 0", set, record.stream));
      if (!record.partial)
        fail($sformatf("contexts: set %0d target without child %0d left complete", set, missing[set]));
      if (latency > 300 + 512 + 150)
        fail($sformatf("contexts: set %0d with a 300-tick timeout left %0d cycles after its first beat", set, latency));
    end
    wait_idle(4000, $sformatf("contexts round %0d", round));
  endtask

  task automatic test_contexts();
    int worst;
    int rounds;
    AcmPacket packet;
    int exponent_hits[4][8][8];
    int exponent_jobs[2] = '{102, 118};

    // Time out every context of slice 0
    rounds = 4;
    void'($value$plusargs("rounds=%d", rounds));
    set_tick_period(1);
    give_credits(30, 200);
    wait_credits();
    egress_auto_credit = 1'b1;
    worst = 0;
    for (int round = 0; round < rounds; round++)
      context_round(round, worst);
    $display("contexts: %0d rounds, timeouts left at most %0d cycles after the first beat", rounds, worst);
    check_counters("contexts timeouts", 1'b1);
    pass("contexts: every context of slice 0 times out, each with a different missing child");

    // Sum tiny values of both signs
    set_tick_period(1024);
    load_job(100, 32'h0000000c, 30, 0, 1'b1, 0);
    load_job(101, 32'h00000070, 30, 0, 1'b1, 0);
    ring_flush();
    for (int chunk = 0; chunk < 32; chunk++) begin
      for (int child = 2; child < 4; child++) begin
        packet = make_packet(100, chunk, child);
        fill_tiny(packet);
        send((chunk + child) % 4, packet);
      end
      for (int child = 4; child < 7; child++) begin
        packet = make_packet(101, chunk, child);
        fill_tiny(packet);
        send((chunk + child) % 4, packet);
      end
    end
    wait_idle(8000, "contexts tiny");
    check_counters("contexts tiny", 1'b0);
    pass("contexts: sums of values near the smallest normal match the model bit for bit");

    // Sum values at the single-bit exponents on every slice
    load_job(102, 32'h00000380, 30, 0, 1'b1, 0);
    load_job(118, 32'h00000380, 30, 0, 1'b1, 0);
    ring_flush();
    foreach (exponent_hits[s, e, k])
      exponent_hits[s][e][k] = 0;
    foreach (exponent_jobs[j])
      for (int chunk = 0; chunk < 16; chunk++) begin
        AcmPacket children[3];
        bit [ELEMENTS-1:0] signs;
        int slice;
        signs = {random.next(), random.next(), random.next(), random.next()};
        for (int child = 0; child < 3; child++) begin
          children[child] = make_packet(exponent_jobs[j], chunk, 7 + child);
          fill_exponents(children[child], signs);
          send((chunk + child) % 4, children[child]);
        end
        slice = (exponent_jobs[j] + chunk) % 4;
        for (int i = 0; i < ELEMENTS; i++) begin
          fp32_t sum;
          sum = fp32_add(fp32_add(children[0].wide[i], children[1].wide[i]), children[2].wide[i]);
          for (int k = 2; k < 8; k++)
            if (sum[30:23] == 8'(1 << k))
              exponent_hits[slice][i % 8][k]++;
        end
      end
    foreach (exponent_hits[s, e, k])
      if (k >= 2 && exponent_hits[s][e][k] == 0)
        fail($sformatf("contexts: no sum of element %0d on slice %0d has exponent %0d", e, s, 1 << k));
    wait_idle(8000, "contexts exponents");
    egress_auto_credit = 1'b0;
    check_counters("contexts exponents", 1'b0);
    pass("contexts: sums at the exponents 4 to 128 in every element position of every slice match the model");
  endtask

  // Egress: latency, credits, back-pressure, down parents

  task automatic test_egress();
    AcmPacket packet;
    egress_event_t record;
    longint latency;
    longint worst;
    longint drain_latency;
    longint prune_time;
    int job_ids[$];
    int counts[$];

    load_job(60, 32'h00000003, 28, 0, 1'b1, 0);
    load_job(61, 32'h00000004, 28, 0, 1'b1, 0);
    load_job(62, 32'h00000018, 28, 0, 1'b1, 0);
    load_job(63, 32'h00000060, 29, 0, 1'b1, 0);
    load_job(59, 32'h00000180, 30, 0, 1'b1, 0);
    ring_flush();
    give_credits(28, 30);
    wait_credits();

    // Completion latency, idle slice with credit
    worst = -100;
    for (int chunk = 0; chunk < 4; chunk++) begin
      send(0, make_packet(60, chunk, 0));
      wait_streams(200);
      wait_cycles(40);
      packet = make_packet(60, chunk, 1);
      send(1, packet);
      wait_egress(60, chunk, 400, record);
      latency = record.t_first - packet.t_last;
      if (latency > 16)
        fail($sformatf("latency: chunk %0d first beat left %0d cycles after the last child's final beat", chunk, latency));
      if (record.t_last - record.t_first != 15)
        fail($sformatf("latency: chunk %0d took %0d cycles for 16 beats", chunk, record.t_last - record.t_first + 1));
      if (latency > worst)
        worst = latency;
      wait_cycles(20);
    end
    packet = make_packet(61, 0, 2);
    send(2, packet);
    wait_egress(61, 0, 400, record);
    latency = record.t_first - packet.t_last;
    if (latency > 16 || record.t_last - record.t_first != 15)
      fail($sformatf("latency: single-child chunk left %0d cycles after its final beat over %0d cycles", latency,
                     record.t_last - record.t_first + 1));
    if (latency > worst)
      worst = latency;
    $display("FIGURE completion_latency_cycles %0d", worst);
    pass($sformatf("latency: first egress beat at most %0d cycles after the last final beat, one beat per cycle", worst));

    // Drain after a prune
    packet = make_packet(62, 0, 3);
    send(0, packet);
    wait_packet(packet, 200);
    wait_cycles(40);
    model.expect_chunk(8'd62, 16'd0, 32'h00000008, 1'b1);
    set_port(4, 1'b1);
    prune_time = cycle;
    wait_egress(62, 0, 400, record);
    drain_latency = record.t_first - prune_time;
    if (record.t_last - record.t_first != 15)
      fail($sformatf("drain: 16 beats took %0d cycles with egress free", record.t_last - record.t_first + 1));
    set_port(4, 1'b0);
    $display("FIGURE drain_latency_cycles %0d", drain_latency);
    pass($sformatf("drain: pruned chunk leaves %0d cycles after the port went down", drain_latency));

    // Parent without credit waits
    send(0, make_packet(63, 0, 5));
    send(1, make_packet(63, 0, 6));
    wait_streams(200);
    wait_cycles(300);
    if (egress_log.exists({8'd63, 16'd0}))
      fail("credits: a chunk left for a parent with no credit");
    expect_register(0, CREDIT_BASE + 16'd29, 0, 32'h000000ff, "CREDIT[29] before the credit");
    give_credits(29, 1);
    wait_egress(63, 0, 400, record);
    wait_cycles(20);
    expect_register(0, CREDIT_BASE + 16'd29, 0, 32'h000000ff, "CREDIT[29] after the chunk");
    pass("credits: a chunk waits for its parent's credit and takes it");

    // Down parent: discarded without a credit
    give_credits(30, 2);
    wait_credits();
    set_port(30, 1'b1);
    send(0, make_packet(59, 0, 7));
    send(1, make_packet(59, 0, 8));
    wait_streams(200);
    model.open[{8'd59, 16'd0}].discard_expected = 1'b1;
    wait_cycles(300);
    if (egress_log.exists({8'd59, 16'd0}))
      fail("credits: a chunk left for a down parent port");
    begin
      string error;
      error = model.retire(8'd59, 16'd0, (59 + 0) % 4);
      if (error != "")
        fail(error);
    end
    expect_register(0, DISCARD_COUNT, 1, 32'hffffffff, "DISCARD_COUNT after a down parent");
    expect_register(0, CREDIT_BASE + 16'd30, 2, 32'h000000ff, "CREDIT[30] after the discard");

    // Discard four chunks in the same cycle
    load_job(58, 32'h00000c00, 30, 0, 1'b1, 100);
    ring_flush();
    for (int chunk = 0; chunk < 4; chunk++)
      send(chunk, make_packet(58, 100 + chunk, 10));
    wait_streams(200);
    wait_cycles(60);
    for (int chunk = 0; chunk < 4; chunk++)
      model.open[{8'd58, 16'(100 + chunk)}].discard_expected = 1'b1;
    set_port(11, 1'b1);
    wait_cycles(300);
    for (int chunk = 0; chunk < 4; chunk++) begin
      string error;
      if (egress_log.exists({8'd58, 16'(100 + chunk)}))
        fail($sformatf("credits: chunk %0d left for a down parent port", 100 + chunk));
      error = model.retire(8'd58, 16'(100 + chunk), (58 + 100 + chunk) % 4);
      if (error != "")
        fail(error);
    end
    set_port(11, 1'b0);
    expect_register(0, DISCARD_COUNT, 5, 32'hffffffff, "DISCARD_COUNT after four discards in one cycle");
    expect_register(0, JOB_BASE + 16'(4 * 58 + 2), 104, 32'h0000ffff, "JOB[58] base after four frees in one cycle");
    expect_register(0, JOB_BASE + 16'(4 * 58 + 3), 0, 32'hffffffff, "JOB[58] done map after four frees in one cycle");
    for (int s = 1; s <= 4; s++)
      expect_register(s, SLICE_STATUS, 0, 32'h00003f00, $sformatf("slice %0d open contexts after the discards", s - 1));
    pass("credits: four chunks drained at once for a down parent are all discarded, counted and freed");
    set_port(30, 1'b0);
    wait_cycles(10);
    send(0, make_packet(59, 1, 7));
    send(1, make_packet(59, 1, 8));
    wait_egress(59, 1, 400, record);
    wait_cycles(20);
    expect_register(0, CREDIT_BASE + 16'd30, 1, 32'h000000ff, "CREDIT[30] after the next chunk");
    pass("credits: a chunk for a down parent is discarded without a credit, the next one takes one");

    // Drain three chunks on every slice at once
    // Twelve frees come faster than the top takes them, so the later frees of
    // each slice are refused and offered again.
    load_job(57, 32'h00003000, 27, 0, 1'b1, 200);
    ring_flush();
    give_credits(27, 12);
    wait_credits();
    for (int chunk = 200; chunk < 212; chunk++)
      send(chunk % 4, make_packet(57, chunk, 12));
    wait_streams(2000);
    wait_cycles(60);
    for (int chunk = 200; chunk < 212; chunk++)
      model.expect_chunk(8'd57, 16'(chunk), 32'h00001000, 1'b1);
    set_port(13, 1'b1);
    for (int chunk = 200; chunk < 212; chunk++) begin
      wait_egress(57, chunk, 2000, record);
      if (record.stream != (57 + chunk) % 4)
        fail($sformatf("frees: job 57 chunk %0d left slice %0d, expected %0d", chunk, record.stream, (57 + chunk) % 4));
    end
    set_port(13, 1'b0);
    expect_register(0, JOB_BASE + 16'(4 * 57 + 2), 212, 32'h0000ffff, "JOB[57] base after twelve frees in a burst");
    expect_register(0, JOB_BASE + 16'(4 * 57 + 3), 0, 32'hffffffff, "JOB[57] done map after twelve frees in a burst");

    // Reuse every freed directory slot
    for (int chunk = 232; chunk < 244; chunk++) begin
      send(chunk % 4, make_packet(57, chunk, 12));
      send((chunk + 1) % 4, make_packet(57, chunk, 13));
    end
    give_credits(27, 12);
    for (int chunk = 232; chunk < 244; chunk++) begin
      wait_egress(57, chunk, 3000, record);
      if (record.partial || record.stream != (57 + chunk) % 4)
        fail($sformatf("frees: job 57 chunk %0d in a reused slot left slice %0d partial %0d, expected slice %0d complete",
                       chunk, record.stream, record.partial, (57 + chunk) % 4));
    end
    wait_idle(2000, "egress free burst");
    for (int s = 1; s <= 4; s++)
      expect_register(s, SLICE_STATUS, 0, 32'h00003f00, $sformatf("slice %0d open contexts after the free burst", s - 1));
    pass("frees: twelve drains at once free every context, the window advances and each slot is reused in its own way");

    // Saturation
    give_credits(31, 260);
    wait_credits();
    wait_cycles(10);
    expect_register(0, CREDIT_BASE + 16'd31, 255, 32'h000000ff, "CREDIT[31] after 260 credits");
    pass("credits: counter saturates at 255");
    check_counters("egress directed", 1'b1);

    // Random back-pressure under random traffic
    counts = '{2, 3, 1, 4};
    load_random_jobs(job_ids, 8, 0, 23, 24, 27, 0, counts);
    credits_for_jobs(job_ids, 4);
    egress_ready_percent = 60;
    start_traffic(job_ids, 12, 0);
    wait_cycles(4000);
    stop_traffic();
    wait_idle(8000, "egress back-pressure");
    egress_ready_percent = 100;
    check_counters("egress back-pressure", 1'b0);
    pass($sformatf("egress: random back-pressure, beats held while waiting, %0d chunks checked", model.chunks_checked));

    // Fill every credit counter past 128, then to saturation
    for (int p = 0; p < 32; p++)
      if (model.credits[p] < 200)
        give_credits(p, 200 - model.credits[p]);
    wait_credits();
    wait_cycles(10);
    for (int p = 0; p < 32; p++)
      expect_register(0, CREDIT_BASE + 16'(p), 32'(model.credits[p]), 32'h000000ff, $sformatf("CREDIT[%0d] after filling to 200", p));
    for (int p = 0; p < 32; p++)
      give_credits(p, 60);
    wait_credits();
    wait_cycles(10);
    for (int p = 0; p < 32; p++)
      expect_register(0, CREDIT_BASE + 16'(p), 255, 32'h000000ff, $sformatf("CREDIT[%0d] after 60 more", p));
    pass("credits: every port counts past 128 and saturates at 255");
  endtask

  // Ring stations and register maps

  task automatic test_ring();
    bit [31:0] value;
    egress_event_t record;
    AcmRingAccess access;
    int credit_count[32];
    bit [31:0] pattern;
    bit [31:0] pattern_words[4];
    AcmPacket packet;
    int job;
    int slice;
    int set;

    pattern_words = '{32'hffffffff, 32'h00000000, 32'haaaaaaaa, 32'h55555555};

    // Identification
    expect_register(0, TOP_ID, 32'h41434d54, 32'hffffffff, "top ID");
    for (int s = 1; s <= 4; s++)
      expect_register(s, SLICE_ID, 32'h41435300, 32'hffffffff, $sformatf("slice %0d ID", s - 1));
    expect_register(0, TOP_STATUS, 32'h1, 32'h1, "STATUS init_done");
    pass("ring: ID of the top and of the four slices, init done");

    // Frames that pass
    for (int station = 5; station <= 7; station++) begin
      access = new(2'b10, station, 16'h0001, 32'h12345678);
      ring_send_queue.push_back(access);
      ring_wait(access);
      access = new(2'b01, station, 16'h0002, 32'hcafe0000 + 32'(station));
      ring_send_queue.push_back(access);
      ring_wait(access);
    end
    access = new(2'b00, 0, 16'h0003, 32'h5a5a5a5a);
    ring_send_queue.push_back(access);
    ring_wait(access);
    access = new(2'b11, 2, 16'h0004, 32'ha5a5a5a5);
    ring_send_queue.push_back(access);
    ring_wait(access);
    pass("ring: frames to absent stations, ignored frames and responses pass through");

    // Back-pressure and gaps
    ring_out_ready_percent = 40;
    for (int i = 0; i < 20; i++) begin
      int station;
      station = random.range(0, 4);
      access = new(2'b10, station, 16'h0000, 32'd0);
      access.data_gap = random.range(0, 3);
      access.check_data = 1'b1;
      access.expect_data = station == 0 ? 32'h41434d54 : 32'h41435300;
      ring_send_queue.push_back(access);
    end
    ring_flush();
    ring_out_ready_percent = 100;
    pass("ring: twenty reads in flight with output back-pressure and gaps between words");

    // Writes that change nothing, reads of unused addresses
    ring_write(0, TOP_ID, 32'h12345678);
    ring_write(0, 16'h00ff, 32'h0badcafe);
    ring_write(2, SLICE_ID, 32'h87654321);
    ring_write(3, 16'h0300, 32'h0badcafe);
    ring_flush();
    expect_register(0, TOP_ID, 32'h41434d54, 32'hffffffff, "top ID after a write");
    expect_register(0, 16'h00ff, 0, 32'hffffffff, "unused top address");
    expect_register(0, 16'h0120, 0, 32'hffffffff, "address after the credit registers");
    expect_register(2, SLICE_ID, 32'h41435300, 32'hffffffff, "slice 1 ID after a write");
    expect_register(3, 16'h0300, 0, 32'hffffffff, "unused slice 2 address");
    pass("ring: writes to read-only and unused registers are answered and change nothing, unused reads give 0");

    // Tick period
    expect_register(0, TICK_PERIOD, 1024, 32'h0000ffff, "TICK_PERIOD reset value");
    ring_write(0, TICK_PERIOD, 32'h00001234);
    ring_flush();
    expect_register(0, TICK_PERIOD, 32'h1234, 32'h0000ffff, "TICK_PERIOD after write");
    set_tick_period(1024);
    pass("ring: TICK_PERIOD reset value, write and read back");

    // Job table with staging
    load_job(200, 32'h00000600, 28, 100, 1'b1, 16);
    ring_flush();
    expect_register(0, JOB_BASE + 16'd800, 32'h00000600, 32'hffffffff, "JOB[200] word 0");
    expect_register(0, JOB_BASE + 16'd801, {1'b1, 11'd0, 15'd100, 5'd28}, 32'h800fffff, "JOB[200] word 1");
    expect_register(0, JOB_BASE + 16'd802, 16, 32'h0000ffff, "JOB[200] word 2");
    expect_register(0, JOB_BASE + 16'd803, 0, 32'hffffffff, "JOB[200] word 3");
    ring_write(0, JOB_BASE + 16'd800, 32'h00001800);
    ring_write(0, JOB_BASE + 16'd801, {1'b1, 11'd0, 15'd0, 5'd29});
    ring_flush();
    expect_register(0, JOB_BASE + 16'd800, 32'h00000600, 32'hffffffff, "JOB[200] word 0 while staged");
    expect_register(0, JOB_BASE + 16'd801, {1'b1, 11'd0, 15'd100, 5'd28}, 32'h800fffff, "JOB[200] word 1 while staged");
    ring_write(0, JOB_BASE + 16'd802, 32'd16);
    ring_flush();
    model.load_job(200, 32'h00001800, 5'd29, 15'd0, 1'b1, 16'd16);
    model.jobs[200].children = '{11, 12};
    expect_register(0, JOB_BASE + 16'd800, 32'h00001800, 32'hffffffff, "JOB[200] word 0 after commit");
    expect_register(0, JOB_BASE + 16'd801, {1'b1, 11'd0, 15'd0, 5'd29}, 32'h800fffff, "JOB[200] word 1 after commit");
    load_job(255, 32'h80000001, 30, 7, 1'b0, 65535);
    ring_flush();
    expect_register(0, JOB_BASE + 16'd1020, 32'h80000001, 32'hffffffff, "JOB[255] word 0");
    expect_register(0, JOB_BASE + 16'd1021, {1'b0, 11'd0, 15'd7, 5'd30}, 32'h800fffff, "JOB[255] word 1");
    expect_register(0, JOB_BASE + 16'd1022, 65535, 32'h0000ffff, "JOB[255] word 2");
    ring_write(0, JOB_BASE + 16'd1023, 32'hffffffff);
    ring_flush();
    expect_register(0, JOB_BASE + 16'd1023, 0, 32'hffffffff, "JOB[255] done map after a write");

    // Walk every field bit through the staging registers
    foreach (pattern_words[i]) begin
      bit [31:0] word0;
      bit [31:0] word1;
      word0 = pattern_words[i];
      word1 = {word0[31], 11'd0, word0[19:0]};
      load_job(199, word0, int'(word1[4:0]), int'(word1[19:5]), word1[31], int'(word0[15:0]));
      ring_flush();
      expect_register(0, JOB_BASE + 16'd796, word0, 32'hffffffff, $sformatf("JOB[199] word 0 after loading %08h", word0));
      expect_register(0, JOB_BASE + 16'd797, word1, 32'h800fffff, $sformatf("JOB[199] word 1 after loading %08h", word1));
      expect_register(0, JOB_BASE + 16'd798, word0[15:0], 32'h0000ffff, $sformatf("JOB[199] word 2 after loading %04h", word0[15:0]));
    end
    load_job(199, 32'd0, 0, 0, 1'b0, 0);
    ring_flush();
    pass("ring: job load, staged words 0 and 1 commit only with word 2, job 255, every field bit set and cleared");

    // Credit registers
    for (int p = 0; p < 32; p++) begin
      credit_count[p] = random.range(0, 3);
      give_credits(p, credit_count[p]);
    end
    wait_credits();
    wait_cycles(10);
    for (int p = 0; p < 32; p++)
      expect_register(0, CREDIT_BASE + 16'(p), 32'(model.credits[p]), 32'h000000ff, $sformatf("CREDIT[%0d]", p));
    pass("ring: CREDIT registers of all 32 ports");

    // Port-down register
    pattern = random.next();
    for (int p = 0; p < 32; p++)
      if (pattern[p])
        set_port(p, 1'b1);
    wait_cycles(10);
    expect_register(0, PORT_DOWN_REG, pattern, 32'hffffffff, "PORT_DOWN");
    for (int p = 0; p < 32; p++)
      if (pattern[p])
        set_port(p, 1'b0);
    wait_cycles(10);
    expect_register(0, PORT_DOWN_REG, 0, 32'hffffffff, "PORT_DOWN after release");
    pass("ring: PORT_DOWN follows the port-down inputs");

    // Context and remaining registers of an open chunk
    job = 200;
    slice = (job + 16) % 4;
    set = (job ^ 16) & 31;
    give_credits(29, 4);
    wait_credits();
    packet = make_packet(job, 16, 11);
    send(0, packet);
    wait_packet(packet, 200);
    wait_cycles(40);
    expect_register(slice + 1, CONTEXT_BASE + 16'(set), {25'd0, 1'b1, 1'b0, 4'd1, 1'b1}, 32'h0000007f,
                    "CONTEXT of an open chunk");
    expect_register(slice + 1, REMAINING_BASE + 16'(set), 32'h00001000, 32'hffffffff, "REMAINING of an open chunk");
    ring_read(slice + 1, SLICE_STATUS, value);
    if (value[13:8] != 6'd1)
      fail($sformatf("slice %0d STATUS counts %0d open contexts, expected 1", slice, value[13:8]));
    send(1, make_packet(job, 16, 12));
    wait_egress(job, 16, 400, record);
    wait_cycles(40);
    expect_register(slice + 1, CONTEXT_BASE + 16'(set), {25'd0, 1'b0, 1'b0, 4'd2, 1'b0}, 32'h0000001f,
                    "CONTEXT after the chunk left");
    expect_register(slice + 1, REMAINING_BASE + 16'(set), 0, 32'hffffffff, "REMAINING after the chunk left");
    pass("ring: CONTEXT, REMAINING and open-context count of a slice");

    // Counters for each kind of consumed packet
    load_job(201, 32'h00000003, 29, 0, 1'b1, 0);
    load_job(202, 32'h00000003, 29, 0, 1'b0, 0);
    ring_flush();
    send(0, make_packet(201, 0, 5));
    send(1, make_packet(202, 0, 0));
    send(2, make_packet(job, 3, 11));
    send(3, make_packet(job, 60, 11));
    send(0, make_packet(201, 0, 0));
    send(1, make_packet(201, 0, 1));
    wait_idle(2000, "ring counters");
    wait_cycles(60);
    send(2, make_packet(201, 0, 1));
    wait_idle(2000, "ring counters stale");

    // Drop a duplicate in every slice
    // The three packets of a chunk share a stream, so the duplicate reaches the
    // slice after the first packet's arrival and before the completing packet.
    give_credits(29, 4);
    for (int chunk = 1; chunk <= 4; chunk++) begin
      send(chunk % 4, make_packet(201, chunk, 0));
      send(chunk % 4, make_packet(201, chunk, 0));
      send(chunk % 4, make_packet(201, chunk, 1));
    end
    wait_idle(2000, "ring duplicates");
    for (int s = 0; s < 4; s++) begin
      AcmRange drops;
      drops = model.slice_range(OUT_SLICE_DROP, s);
      if (drops.low < 1)
        fail($sformatf("ring: the model expects no certain drop in slice %0d after a duplicate", s));
    end
    check_counters("ring", 1'b1);
    expect_register(0, DROP_COUNT, 0, 32'hffffffff, "DROP_COUNT after clear");
    for (int s = 1; s <= 4; s++)
      expect_register(s, PACKET_COUNT, 0, 32'hffffffff, $sformatf("slice %0d PACKET_COUNT after clear", s - 1));
    pass("ring: counters count each kind of packet, a duplicate is dropped in every slice, counters clear on write");
  endtask

  // Each reset alone in mid-traffic

  task automatic test_resets();
    int job_ids[$];
    int counts[$];
    AcmRingAccess access;
    AcmRingAccess first;
    AcmPacket firsts[$];
    int unloaded;
    bit [31:0] saved_masks[$];
    int saved_parents[$];

    counts = '{2, 3, 4, 1};
    load_random_jobs(job_ids, 8, 0, 23, 24, 31, 0, counts);
    credits_for_jobs(job_ids, 8);
    start_traffic(job_ids, 12, 5);
    wait_cycles(1500);

    // TAP reset, then IDCODE in its first cycle
    @(negedge tck);
    trst_n = 1'b0;
    repeat (3)
      @(negedge tck);
    trst_n = 1'b1;
    give_credits(2, 1);
    tap_reset_by_tms();
    tap_check_idcode("TAP reset");
    wait_credits();
    wait_cycles(4);
    expect_register(0, CREDIT_BASE + 16'd2, model.credits[2], 32'h000000ff, "CREDIT[2] after a credit as the TAP reset ended");
    wait_cycles(500);
    pass("resets: TAP reset in mid-traffic, IDCODE read right after the five TMS-high cycles it asks for");

    // Ring reset with reads in flight, then a read in its first cycle
    for (int i = 0; i < 6; i++) begin
      access = new(2'b10, i % 5, 16'h0000, 32'd0);
      ring_send_queue.push_back(access);
    end
    repeat (7)
      @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    @(posedge ring_clk);
    foreach (ring_wait_queue[i])
      ring_wait_queue[i].lost = 1'b1;
    foreach (ring_send_queue[i])
      ring_send_queue[i].lost = 1'b1;
    ring_wait_queue.delete();
    ring_send_queue.delete();
    repeat (3)
      @(posedge ring_clk);
    if (ring_in_ready !== 1'b0)
      fail("resets: ring_in_ready high during ring reset");
    first = new(2'b10, 0, TOP_ID, 32'd0);
    first.check_data = 1'b1;
    first.expect_data = 32'h41434d54;
    ring_send_queue.push_back(first);
    repeat (2)
      @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge clk);
    give_credits(3, 1);
    ring_wait(first);
    check_known("after ring reset");
    expect_register(2, SLICE_ID, 32'h41435300, 32'hffffffff, "slice 1 ID after ring reset");
    expect_register(0, TICK_PERIOD, 1024, 32'h0000ffff, "TICK_PERIOD after ring reset");
    wait_credits();
    wait_cycles(4);
    expect_register(0, CREDIT_BASE + 16'd3, model.credits[3], 32'h000000ff, "CREDIT[3] after a credit as the ring reset ended");
    wait_cycles(500);
    pass("resets: ring reset in mid-traffic, a frame offered across its end is answered");

    // Core reset in mid-traffic, with every interface offered a transfer as it ends
    foreach (job_ids[i]) begin
      saved_masks.push_back(model.jobs[job_ids[i]].child_mask);
      saved_parents.push_back(int'(model.jobs[job_ids[i]].parent));
    end
    unloaded = 2;
    @(posedge clk);
    rst_n <= 1'b0;
    drivers_paused = 1'b1;
    core_reset_count++;
    @(posedge clk);
    credit_queue.delete();
    traffic.stop = 1'b1;
    traffic.pending.delete();
    source_mode = SOURCE_QUEUE;
    egress_auto_credit = 1'b0;
    model.core_reset();
    foreach (stream_queue[s])
      stream_queue[s].delete();
    wait_cycles(4);
    if (ing_ready !== 4'h0 || crd_ready !== 1'b0)
      fail($sformatf("resets: ing_ready %b crd_ready %b during core reset", ing_ready, crd_ready));
    check_known("during core reset");
    while (!streams_idle())
      @(posedge clk);
    for (int s = 0; s < 4; s++) begin
      AcmPacket packet;
      packet = make_packet(unloaded, 0, s);
      firsts.push_back(packet);
      send(s, packet);
    end
    give_credits(5, 1);
    ring_write(0, JOB_BASE + 16'd4, 32'h00000030);
    ring_write(0, JOB_BASE + 16'd5, {1'b1, 11'd0, 15'd0, 5'd9});
    ring_write(0, JOB_BASE + 16'd6, 32'd77);
    access = new(2'b10, 0, JOB_BASE + 16'd4, 32'd0);
    ring_send_queue.push_back(access);
    wait_cycles(6);
    drivers_paused = 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    wait_cycles(2);
    check_known("after core reset");
    wait_engine_ready("core reset");
    ring_wait(access);
    if (access.result !== 32'h00000030)
      fail($sformatf("resets: job 1 loaded over the core reset reads back child mask %08h, expected 00000030",
                     access.result));
    expect_register(0, JOB_BASE + 16'd6, 77, 32'h0000ffff, "job 1 base loaded over the core reset");
    expect_register(0, TOP_STATUS, 32'h1, 32'h1, "STATUS init_done after core reset");
    foreach (firsts[i])
      wait_packet(firsts[i], 2000);
    wait_credits();
    wait_cycles(40);
    expect_register(0, CREDIT_BASE + 16'd5, 1, 32'h000000ff, "CREDIT[5] after core reset");
    expect_register(0, DROP_COUNT, 4, 32'hffffffff, "DROP_COUNT for packets offered as core reset ended");
    for (int s = 1; s <= 4; s++)
      expect_register(s, SLICE_STATUS, 0, 32'h00003f00, $sformatf("slice %0d open contexts after core reset", s - 1));
    pass("resets: core reset in mid-traffic, packets, a credit and a job load offered as it ends are taken once");

    // Reload and run again
    model.clear_counts();
    ring_write(0, DROP_COUNT, 0);
    ring_flush();
    foreach (job_ids[i])
      load_job(job_ids[i], saved_masks[i], saved_parents[i], 0, 1'b1, random.range(0, 65535));
    ring_flush();
    credits_for_jobs(job_ids, 8);
    start_traffic(job_ids, 12, 5);
    wait_cycles(2000);
    stop_traffic();
    wait_idle(8000, "resets");
    check_counters("resets", 1'b0);
    pass("resets: traffic after a core reset matches the model");
  endtask

  // TAP and memory BIST

  task automatic test_tap();
    bit [3:0] captured_ir;
    bit [63:0] captured;
    int polls;
    int job_ids[$];
    int counts[$];
    bit low_seen;
    longint start_cycle;
    bit [3:0] slice_done;
    bit [31:0] value;
    longint ready_cycle;

    tap_idle(2);
    tap_check_idcode("TAP after power-on");
    tap_shift_ir(IR_BYPASS, captured_ir);
    if (captured_ir !== 4'b0001)
      fail($sformatf("tap: IR captured %b, expected 0001", captured_ir));
    tap_shift_dr(8, 64'h00000000000000b5, captured);
    if (captured[7:0] !== 8'h6a)
      fail($sformatf("tap: BYPASS returned %02h for b5, expected 6a", captured[7:0]));
    tap_shift_ir(4'b0110, captured_ir);
    tap_shift_dr(4, 64'h000000000000000f, captured);
    if (captured[3:0] !== 4'he)
      fail($sformatf("tap: unused instruction is not BYPASS (%01h)", captured[3:0]));
    tap_shift_ir(IR_IDCODE, captured_ir);
    tap_check_idcode("TAP IDCODE instruction");
    tap_reset_by_tms();
    tap_check_idcode("TAP after TMS reset");
    pass("tap: IDCODE, IR capture 0001, BYPASS for 1111 and unused codes, TMS reset");

    // Traffic before the memory test
    counts = '{2, 3, 4, 1};
    load_random_jobs(job_ids, 4, 0, 23, 24, 31, 0, counts);
    credits_for_jobs(job_ids, 8);
    start_traffic(job_ids, 8, 0);
    wait_cycles(1000);
    stop_traffic();
    wait_idle(4000, "tap traffic");
    check_counters("tap before MBIST", 1'b1);

    // Start MBIST and poll its status
    tap_shift_ir(IR_MBIST_CTRL, captured_ir);
    tap_shift_dr(1, 64'd1, captured);
    low_seen = 1'b0;
    for (int i = 0; i < 200 && !low_seen; i++) begin
      @(posedge clk);
      if (ing_ready == 4'h0)
        low_seen = 1'b1;
    end
    if (!low_seen)
      fail("mbist: ing_ready stayed high after MBIST start");
    tap_shift_ir(IR_MBIST_STATUS, captured_ir);
    polls = 0;
    do begin
      tap_shift_dr(6, 64'd0, captured);
      polls++;
      if (polls == 3) begin
        @(negedge tck);
        trst_n = 1'b0;
        repeat (2)
          @(negedge tck);
        trst_n = 1'b1;
        tap_reset_by_tms();
        tap_shift_ir(IR_MBIST_STATUS, captured_ir);
      end
      if (polls > 400)
        fail("mbist: not done after 400 status polls");
    end while (!captured[0]);
    if (captured[5:1] !== 5'd0)
      fail($sformatf("mbist: status %06b, a memory failed", captured[5:0]));
    $display("mbist: done after %0d status polls, TAP reset during the run", polls);
    expect_register(0, TOP_STATUS, 32'h2, 32'h6, "STATUS bist_done and no bist_fail");
    for (int s = 1; s <= 4; s++)
      expect_register(s, SLICE_STATUS, 32'h1, 32'h3, $sformatf("slice %0d STATUS bist_done", s - 1));
    pass("mbist: March C- on all 38 SRAMs passes, a TAP reset does not stop it");

    // Engine comes back after INIT
    wait_engine_ready("after MBIST");
    expect_register(0, JOB_BASE + 16'(4 * job_ids[0]), 0, 32'hffffffff, "job entry cleared after MBIST");
    model.core_reset();
    job_ids.delete();
    load_random_jobs(job_ids, 4, 0, 23, 24, 31, 0, counts);
    credits_for_jobs(job_ids, 8);
    start_traffic(job_ids, 8, 0);
    wait_cycles(1000);
    stop_traffic();
    wait_idle(4000, "tap after mbist");
    check_counters("tap", 1'b0);
    pass("mbist: traffic after MBIST matches the model");

    // Run MBIST again and time each slice
    tap_shift_ir(IR_MBIST_CTRL, captured_ir);
    tap_shift_dr(1, 64'd1, captured);
    while (ing_ready != 4'h0)
      @(posedge clk);
    start_cycle = cycle;
    ready_cycle = -1;
    fork
      begin
        while (ing_ready !== 4'hf)
          @(posedge clk);
        ready_cycle = cycle;
      end
    join_none
    slice_done = 4'h0;
    while (slice_done != 4'hf) begin
      for (int s = 0; s < 4; s++)
        if (!slice_done[s]) begin
          ring_read(s + 1, SLICE_STATUS, value);
          if (value[0]) begin
            slice_done[s] = 1'b1;
            $display("mbist: slice %0d done %0d cycles after the second start", s, cycle - start_cycle);
            if (cycle - start_cycle < 2500)
              fail($sformatf("mbist: slice %0d done after %0d cycles, March C- needs at least 2563", s,
                             cycle - start_cycle));
            if (value[1])
              fail($sformatf("mbist: slice %0d failed in the second run", s));
          end
        end
      if (cycle - start_cycle > 20000)
        fail($sformatf("mbist: slices done %b 20000 cycles after the second start", slice_done));
    end
    tap_shift_ir(IR_MBIST_STATUS, captured_ir);
    polls = 0;
    do begin
      tap_shift_dr(6, 64'd0, captured);
      polls++;
      if (polls > 400)
        fail("mbist: second run not done after 400 status polls");
    end while (!captured[0]);
    if (captured[5:1] !== 5'd0)
      fail($sformatf("mbist: status %06b after the second run", captured[5:0]));
    wait_engine_ready("after second MBIST");
    wait_cycles(2);
    if (ready_cycle < 0)
      fail("mbist: the rise of ing_ready after the second run was not seen");
    $display("mbist: ingress ready again %0d cycles after the second start", ready_cycle - start_cycle);
    if (ready_cycle - start_cycle > MARCH_CYCLES + INIT_CYCLES + 64)
      fail($sformatf("mbist: ingress ready again %0d cycles after the second start, expected at most %0d for March C- and INIT",
                     ready_cycle - start_cycle, MARCH_CYCLES + INIT_CYCLES + 64));
    model.core_reset();
    pass("mbist: a second run takes the full March C- time on every slice and no more");

    // Core reset clears bist_done
    @(posedge clk);
    rst_n <= 1'b0;
    core_reset_count++;
    model.core_reset();
    wait_cycles(8);
    rst_n <= 1'b1;
    wait_engine_ready("core reset after MBIST");
    expect_register(0, TOP_STATUS, 32'h1, 32'h7, "STATUS bist_done and bist_fail cleared by core reset");
    for (int s = 1; s <= 4; s++)
      expect_register(s, SLICE_STATUS, 0, 32'h3, $sformatf("slice %0d STATUS bist_done cleared by core reset", s - 1));
    pass("mbist: a core reset clears bist_done on the top and every slice");
  endtask

  // MBIST with stuck bits planted in the SRAM models

  task automatic run_mbist(string label, output bit [5:0] status);
    bit [3:0] captured_ir;
    bit [63:0] captured;
    int polls;
    bit low_seen;

    // Start through the TAP and wait for the engine to stop
    tap_shift_ir(IR_MBIST_CTRL, captured_ir);
    tap_shift_dr(1, 64'd1, captured);
    low_seen = 1'b0;
    for (int i = 0; i < 200 && !low_seen; i++) begin
      @(posedge clk);
      if (ing_ready == 4'h0)
        low_seen = 1'b1;
    end
    if (!low_seen)
      fail($sformatf("%s: ing_ready stayed high after MBIST start", label));

    // Poll the status register until done
    tap_shift_ir(IR_MBIST_STATUS, captured_ir);
    polls = 0;
    do begin
      tap_shift_dr(6, 64'd0, captured);
      polls++;
      if (polls > 400)
        fail($sformatf("%s: MBIST not done after 400 status polls", label));
    end while (!captured[0]);
    status = captured[5:0];
    $display("%s: MBIST done after %0d status polls, status %06b", label, polls, status);
  endtask

  task automatic test_mbist_fault();
    bit [5:0] status;
    bit [5:0] expected;
    bit [31:0] value;

    // The run's +sram_fault holds a bit of one SRAM of slice 2 and one of the top's directory
    expected = {4'b0100, 1'b1, 1'b1};
    if (!$test$plusargs("sram_fault="))
      $display("mbist_fault: no +sram_fault given, every SRAM model is whole");

    // Run March C- and read the status through the TAP
    tap_reset_by_tms();
    run_mbist("mbist_fault", status);
    if (status[1] !== expected[1])
      fail($sformatf("mbist_fault: top fail %0d, expected %0d", status[1], expected[1]));
    for (int s = 0; s < 4; s++)
      if (status[2 + s] !== expected[2 + s])
        fail($sformatf("mbist_fault: slice %0d fail %0d, expected %0d", s, status[2 + s], expected[2 + s]));
    pass("mbist_fault: MBIST_STATUS names the top and slice 2 as failed and the other slices as passed");

    // Read the same result from the registers
    ring_read(0, TOP_STATUS, value);
    if (value[2:1] !== 2'b11)
      fail($sformatf("mbist_fault: top STATUS %08h, expected bist_done and bist_fail", value));
    for (int s = 0; s < 4; s++) begin
      ring_read(s + 1, SLICE_STATUS, value);
      if (value[1:0] !== {expected[2 + s], 1'b1})
        fail($sformatf("mbist_fault: slice %0d STATUS %08h, expected bist_done with bist_fail %0d", s, value,
                       expected[2 + s]));
    end
    pass("mbist_fault: the top and slice STATUS registers give the same result");

    // Wait for INIT after the failed run
    wait_engine_ready("after MBIST with faults");
    pass("mbist_fault: the engine is ready again after a failed MBIST");
  endtask

  // Test processes
  // Each test has a process of its own that starts once main has powered on the engine. With
  // every test called from main, the simulator's compiler got one function of 5 MB and took
  // 13 minutes over it.
  bit test_started = 1'b0;
  bit test_ended = 1'b0;

  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_ended = 1'b1;
    end
  end

  initial begin : run_random
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_ended = 1'b1;
    end
  end

  initial begin : run_lookup
    wait (test_started);
    if (test_name == "lookup") begin
      test_lookup();
      test_ended = 1'b1;
    end
  end

  initial begin : run_overflow
    wait (test_started);
    if (test_name == "overflow") begin
      test_overflow();
      test_ended = 1'b1;
    end
  end

  initial begin : run_window
    wait (test_started);
    if (test_name == "window") begin
      test_window();
      test_ended = 1'b1;
    end
  end

  initial begin : run_prune
    wait (test_started);
    if (test_name == "prune") begin
      test_prune();
      test_ended = 1'b1;
    end
  end

  initial begin : run_contexts
    wait (test_started);
    if (test_name == "contexts") begin
      test_contexts();
      test_ended = 1'b1;
    end
  end

  initial begin : run_egress
    wait (test_started);
    if (test_name == "egress") begin
      test_egress();
      test_ended = 1'b1;
    end
  end

  initial begin : run_ring
    wait (test_started);
    if (test_name == "ring") begin
      test_ring();
      test_ended = 1'b1;
    end
  end

  initial begin : run_resets
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_ended = 1'b1;
    end
  end

  initial begin : run_tap
    wait (test_started);
    if (test_name == "tap") begin
      test_tap();
      test_ended = 1'b1;
    end
  end

  initial begin : run_mbist_fault
    wait (test_started);
    if (test_name == "mbist_fault") begin
      test_mbist_fault();
      test_ended = 1'b1;
    end
  end

  // Test selection
  initial begin : main
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random = new(64'(seed) * 64'd1000003 + 64'd17);
    model = new();
    failed = 1'b0;
    checks_passed = 0;
    measuring = 1'b0;
    measured_beats = 0;
    ingress_beats = 0;
    egress_auto_credit = 1'b0;
    ring_sending = 1'b0;
    credits_returned = 0;
    next_packet_id = 0;
    core_reset_count = 0;
    egress_ready_percent = 100;
    ring_out_ready_percent = 100;
    drivers_paused = 1'b0;
    source_mode = SOURCE_QUEUE;
    for (int p = 0; p < 32; p++)
      last_beat_of_port[p] = -1000;
    case (test_name)
      "workload": watchdog_cycles = 200000;
      "random": watchdog_cycles = 150000;
      default: watchdog_cycles = 120000;
    endcase
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    start_bench();
    power_on();
    case (test_name)
      "workload", "random", "lookup", "overflow", "window", "prune", "contexts", "egress", "ring", "resets",
        "tap", "mbist_fault": begin
        test_started = 1'b1;
        wait (test_ended);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d checks passed, %0d chunks checked, %0d cycles", test_name, checks_passed,
             model.chunks_checked, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
