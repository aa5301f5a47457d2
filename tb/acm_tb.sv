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
  longint test_start_cycle;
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

  // Core reset timing
  bit reset_monitor_on = 1'b0;
  bit tck_idle_at_power_on = 1'b0;
  longint reset_release_cycle = 0;
  longint ready_rise_cycle = 0;
  bit readies_high = 1'b0;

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
    $display("BENCH FAIL test %s: %s", test_name, reason);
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
  // A test can stop it low, as a JTAG master parks. The phase is kept while it stands.
  bit tck_running = 1'b1;

  initial begin : tap_clock
    tck = 1'b0;
    #3.7;
    forever begin
      #10.0;
      if (tck || tck_running)
        tck = ~tck;
    end
  end

  // Count cycles and run the watchdog
  initial cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (model != null)
      model.now = cycle;
    if (watchdog_cycles > 0 && cycle - test_start_cycle > watchdog_cycles)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle - test_start_cycle));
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

  // No ingress beat or credit taken at an edge in core reset
  // The engine's own rst_n is judged, so a fall between two edges counts from the next edge.
  always @(posedge clk) begin
    if (reset_monitor_on && dut_rst_n !== 1'b1
        && ((dut_ing_valid & ing_ready) != 4'h0 || (dut_crd_valid === 1'b1 && crd_ready === 1'b1)))
      fail($sformatf("transfer at cycle %0d with rst_n low: ingress beats on streams %b (ing_valid %b ing_ready %b), credit %0d (crd_valid %b crd_ready %b)",
                     cycle, dut_ing_valid & ing_ready, dut_ing_valid, ing_ready, dut_crd_valid & crd_ready, dut_crd_valid,
                     crd_ready));
  end

  // Record the last rise of every ready
  always @(posedge clk) begin
    if (ing_ready === 4'hf && crd_ready === 1'b1) begin
      if (!readies_high)
        ready_rise_cycle = cycle;
      readies_high = 1'b1;
    end else begin
      readies_high = 1'b0;
    end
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
    if (stream < 0 || stream > 3)
      fail($sformatf("%s sent to stream %0d, which does not exist", packet.name(), stream));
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
    wait_egress_after(job, chunk, -1, limit, record);
  endtask

  // Wait for a chunk whose first beat leaves after a given cycle
  task automatic wait_egress_after(int job, int chunk, longint after, int limit, output egress_event_t record);
    int waited;
    int key;
    bit found;
    key = {8'(job), 16'(chunk)};
    waited = 0;
    found = 1'b0;
    while (!found) begin
      // Read the record only once it exists, because Verilator adds a missing entry on a read
      if (egress_log.exists(key))
        found = egress_log[key].t_first > after;
      if (!found) begin
        @(posedge clk);
        waited++;
        if (waited > limit)
          fail($sformatf("job %0d chunk %0d did not leave within %0d cycles", job, chunk, limit));
      end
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
    reset_monitor_on = 1'b1;
    tck_running = !tck_idle_at_power_on;
    #100;
    check_known("power-on reset");
    if (ing_ready !== 4'h0 || crd_ready !== 1'b0 || ring_in_ready !== 1'b0)
      fail($sformatf("ready high in reset: ing_ready %b crd_ready %b ring_in_ready %b", ing_ready, crd_ready, ring_in_ready));

    // Keep the TAP in reset while tck stands
    if (tck_running) begin
      @(negedge tck);
      trst_n = 1'b1;
    end
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    reset_release_cycle = cycle;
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

      // Disable a job left enabled, which would keep its old window
      if (model.jobs[job].enable)
        load_job(job, 32'd0, 0, timeout, 1'b0, 0);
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
    // A commit that leaves a job enabled keeps its window, so jobs 64 to 75 are disabled before
    // they are given base 32.
    for (int job = 64; job <= 75; job++)
      load_job(job, 32'h000000c0, 30, 0, 1'b0, 0);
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

  // Timeouts of the contexts run
  // A timed-out chunk must start to leave within TIMEOUT_EGRESS_CYCLES of its prune bound or of
  // the last beat of the chunk ahead of it on its stream, whichever is later. The allowance adds
  // the 16-cycle completion latency, whose slice and top egress path a drain shares, the four
  // cycles from beat 0 to the lookup's allocation, and 12 cycles for lookups and drain reads that
  // wait for table and bank writes. It holds only while the parent has credit and egr_ready is high.
  localparam int CONTEXT_TICK_PERIOD = 1;
  localparam int CONTEXT_TIMEOUT = 300;
  localparam int TIMEOUT_EGRESS_CYCLES = 16 + 4 + 12;

  // Open a chunk in every set of slice 0 and let it time out
  task automatic context_round(int round, int timeout, ref longint worst, ref longint closest);
    AcmPacket targets[32];
    AcmPacket fillers[$];
    int target_jobs[32];
    int missing[32];
    egress_event_t records[32];
    int order[$];
    longint round_start;
    longint previous_end;
    longint shortest;
    longint longest;
    longint round_closest;

    // Disable the last round's jobs
    // A reload of an enabled job at its own base would keep its done map, and with it the chunks
    // of the last round.
    if (round > 0) begin
      for (int set = 0; set < 32; set++) begin
        int low;
        low = (set % 4 == 0) ? 0 : (set % 4 == 2) ? 1 : set % 4;
        load_job(128 + 4 * set + low, 32'd0, 30, timeout, 1'b0, 0);
      end
      for (int filler = 0; filler < 3; filler++)
        load_job(96 + filler, 32'd0, 30, timeout, 1'b0, 0);
    end

    // Load one target job per set
    for (int set = 0; set < 32; set++) begin
      int low;
      int present;
      low = (set % 4 == 0) ? 0 : (set % 4 == 2) ? 1 : set % 4;
      target_jobs[set] = 128 + 4 * set + low;
      missing[set] = (set + 7 + round) % 32;
      present = (missing[set] + 1 + set % 5) % 32;
      load_job(target_jobs[set], (32'd1 << missing[set]) | (32'd1 << present), 30, timeout, 1'b1, 0);
    end
    for (int filler = 0; filler < 3; filler++)
      load_job(96 + filler, 32'h00000003, 30, timeout, 1'b1, 0);
    ring_flush();

    // Fill the ways ahead of way 0, then send the target
    round_start = cycle;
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

    // Take this round's egress of each target
    // Every round reuses the jobs and chunks of round 0, so only a record that starts after the
    // round's traffic started counts.
    foreach (targets[set]) begin
      wait_egress_after(targets[set].job, targets[set].chunk, round_start, 3000, records[set]);
      if (records[set].stream != 0)
        fail($sformatf("contexts: set %0d target left slice %0d, expected 0", set, records[set].stream));
      if (!records[set].partial)
        fail($sformatf("contexts: set %0d target without child %0d left complete", set, missing[set]));
      order.push_back(set);
    end

    // Check the prune window of each target, in the order the targets left
    // A timed-out chunk is drained, and the drain of one chunk waits for the chunk ahead of it
    // on the stream, so a chunk may leave late by the queue but never by its own prune.
    order.sort with (records[item].t_first);
    previous_end = -1;
    shortest = 1 << 30;
    longest = 0;
    round_closest = 1 << 30;
    foreach (order[i]) begin
      int set;
      longint latency;
      longint earliest;
      longint prune_bound;
      longint start_bound;
      set = order[i];
      latency = records[set].t_first - targets[set].t_first;
      earliest = targets[set].t_first + (timeout - 1) * CONTEXT_TICK_PERIOD;
      prune_bound = targets[set].t_first + timeout * CONTEXT_TICK_PERIOD + 512;
      start_bound = (prune_bound > previous_end ? prune_bound : previous_end) + TIMEOUT_EGRESS_CYCLES;
      if (records[set].t_first < earliest)
        fail($sformatf("contexts: set %0d with a %0d-tick timeout left %0d cycles after its first beat, %s",
                       set, timeout, latency, $sformatf("before the %0d-tick minimum", timeout - 1)));
      if (records[set].t_first > start_bound)
        fail($sformatf("contexts: set %0d with a %0d-tick timeout left at cycle %0d, %0d cycles after its first beat %s",
                       set, timeout, records[set].t_first, latency,
                       $sformatf("and %0d after its bound (prune by %0d, chunk ahead ended %0d)",
                                 records[set].t_first - start_bound, prune_bound, previous_end)));
      if (latency < shortest)
        shortest = latency;
      if (latency > longest)
        longest = latency;
      if (start_bound - records[set].t_first < round_closest)
        round_closest = start_bound - records[set].t_first;
      previous_end = records[set].t_last;
    end
    $display("contexts: round %0d, timeouts left %0d to %0d cycles after the first beat, %0d or more inside the bound",
             round, shortest, longest, round_closest);
    if (longest > worst)
      worst = longest;
    if (round_closest < closest)
      closest = round_closest;
    wait_idle(4000, $sformatf("contexts round %0d", round));
  endtask

  task automatic test_contexts();
    longint worst;
    longint closest;
    int rounds;
    AcmPacket packet;
    int exponent_hits[4][8][8];
    int exponent_jobs[2] = '{102, 118};

    // Time out every context of slice 0
    rounds = 4;
    void'($value$plusargs("rounds=%d", rounds));
    set_tick_period(CONTEXT_TICK_PERIOD);
    give_credits(30, 200);
    wait_credits();
    egress_auto_credit = 1'b1;
    worst = 0;
    closest = 1 << 30;
    for (int round = 0; round < rounds; round++)
      context_round(round, CONTEXT_TIMEOUT, worst, closest);
    $display("contexts: %0d rounds, timeouts left at most %0d cycles after the first beat, %0d or more inside the bound",
             rounds, worst, closest);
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
    bit [5:0] status_short;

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

    // Read all 8 status bits after the 6-bit polls
    status_short = captured[5:0];
    tap_shift_dr(8, 64'd0, captured);
    $display("mbist: MBIST_STATUS %08b in 8 bits, %06b in 6", captured[7:0], status_short);
    if (captured[5:0] !== status_short)
      fail($sformatf("mbist: 8-bit MBIST_STATUS %08b differs in its low bits from the 6-bit read %06b",
                     captured[7:0], status_short));
    if (captured[7:6] !== 2'b00)
      fail($sformatf("mbist: MBIST_STATUS %08b, job-table or directory engine failed", captured[7:0]));

    // Check the register length with a pattern shifted through
    tap_shift_dr(16, 64'h00000000000000a6, captured);
    if (captured[15:8] !== 8'ha6)
      fail($sformatf("mbist: 16 bits through MBIST_STATUS return %04h, expected a6 after 8 status bits",
                     captured[15:0]));
    pass("mbist: MBIST_STATUS is 8 bits, the 6-bit read of release 1.0 gives the same low bits");
    expect_register(0, TOP_STATUS, 32'h2, 32'hfffffffe, "STATUS bist_done, no fail flag, bits 31..5 zero");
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
      tap_shift_dr(8, 64'd0, captured);
      polls++;
      if (polls > 400)
        fail("mbist: second run not done after 400 status polls");
    end while (!captured[0]);
    if (captured[7:1] !== 7'd0)
      fail($sformatf("mbist: status %08b after the second run", captured[7:0]));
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
    expect_register(0, TOP_STATUS, 32'h1, 32'hffffffff, "STATUS bist_done and fail flags cleared by core reset");
    for (int s = 1; s <= 4; s++)
      expect_register(s, SLICE_STATUS, 0, 32'h3, $sformatf("slice %0d STATUS bist_done cleared by core reset", s - 1));
    pass("mbist: a core reset clears bist_done on the top and every slice");
  endtask

  // MBIST with stuck bits planted in the SRAM models

  task automatic run_mbist(string label, output bit [7:0] status);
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
      tap_shift_dr(8, 64'd0, captured);
      polls++;
      if (polls > 400)
        fail($sformatf("%s: MBIST not done after 400 status polls", label));
    end while (!captured[0]);
    status = captured[7:0];
    $display("%s: MBIST done after %0d status polls, status %08b", label, polls, status);
  endtask

  function automatic string mbist_status_bit(int index);
    case (index)
      0: return "done";
      1: return "top fail";
      6: return "job-table fail";
      7: return "directory fail";
      default: return $sformatf("slice %0d fail", index - 2);
    endcase
  endfunction

  // Expected MBIST result of the +sram_fault list
  // Each entry is PATH:ADDR:BIT:VALUE, and PATH (relative to the top) decides which engine must fail.
  // A path that fits no engine, or a stuck bit outside its SRAM, stops the test, because the
  // expectation would then be a guess.
  function automatic void sram_fault_expectation(output bit [3:0] slice_fail, output bit job_fail,
                                                 output bit directory_fail);
    string list;
    string entry;
    string path;
    string values;
    string owner;
    int start;
    int colon;
    int word;
    int bit_index;
    int level;
    int depth;
    int width;
    byte digit;

    slice_fail = 4'h0;
    job_fail = 1'b0;
    directory_fail = 1'b0;
    if (!$value$plusargs("sram_fault=%s", list)) begin
      $display("mbist_fault: no +sram_fault given, every SRAM model is whole");
      return;
    end

    // Split the list at commas
    list = {list, ","};
    start = 0;
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] != ",")
        continue;
      entry = list.substr(start, i - 1);
      start = i + 1;

      // Read the path and the three numbers
      colon = -1;
      for (int k = 0; k < entry.len() && colon < 0; k++)
        if (entry[k] == ":")
          colon = k;
      if (colon <= 0) begin
        fail($sformatf("mbist_fault: +sram_fault entry \"%s\" is not PATH:ADDR:BIT:VALUE", entry));
        return;
      end
      path = entry.substr(0, colon - 1);
      values = entry.substr(colon + 1, entry.len() - 1);
      if ($sscanf(values, "%d:%d:%d", word, bit_index, level) != 3
          || values != $sformatf("%0d:%0d:%0d", word, bit_index, level)) begin
        fail($sformatf("mbist_fault: +sram_fault entry \"%s\" is not PATH:ADDR:BIT:VALUE", entry));
        return;
      end

      // Name the engine that tests the SRAM
      if (path.len() >= 9 && path.substr(0, 6) == "u_slice" && path[8] == ".") begin
        digit = path[7];
        if (digit < "0" || digit > "3") begin
          fail($sformatf("mbist_fault: +sram_fault path %s names no slice 0 to 3", path));
          return;
        end
        slice_fail[digit - "0"] = 1'b1;
        owner = $sformatf("slice %0d", digit - "0");
        depth = 256;
        width = 64;
      end else if (path.len() >= 21 && path.substr(0, 20) == "u_lookup.u_job_table_") begin
        job_fail = 1'b1;
        owner = "the job-table engine";
        depth = 256;
        width = 64;
      end else if (path.len() >= 20 && path.substr(0, 19) == "u_lookup.g_directory") begin
        directory_fail = 1'b1;
        owner = "the directory engine";
        depth = 32;
        width = 46;
      end else begin
        fail($sformatf("mbist_fault: cannot tell which MBIST engine tests +sram_fault path %s", path));
        return;
      end

      // Keep the stuck bit inside the SRAM
      if (word < 0 || word >= depth || bit_index < 0 || bit_index >= width || level < 0 || level > 1) begin
        fail($sformatf("mbist_fault: +sram_fault entry \"%s\" is outside a %0dx%0d SRAM or not stuck at 0 or 1",
                       entry, depth, width));
        return;
      end
      $display("mbist_fault: %s word %0d bit %0d stuck at %0d, expected to fail %s", path, word, bit_index, level,
               owner);
    end
  endfunction

  task automatic test_mbist_fault();
    bit [3:0] slice_fail;
    bit job_fail;
    bit directory_fail;
    bit any_fail;
    bit [7:0] status;
    bit [7:0] expected;
    bit [31:0] value;
    bit [31:0] expected_status;
    bit [3:0] captured_ir;
    bit [63:0] captured;
    string misses;

    // Derive the expected status from the fault list
    sram_fault_expectation(slice_fail, job_fail, directory_fail);
    any_fail = job_fail || directory_fail || (|slice_fail);
    expected = {directory_fail, job_fail, slice_fail, job_fail || directory_fail, 1'b1};
    expected_status = {27'd0, directory_fail, job_fail, any_fail, 1'b1, 1'b1};
    $display("mbist_fault: expecting MBIST_STATUS %08b and top STATUS %08h once INIT is done", expected,
             expected_status);

    // Run March C- and read the status through the TAP
    tap_reset_by_tms();
    run_mbist("mbist_fault", status);
    misses = "";
    for (int b = 0; b < 8; b++)
      if (status[b] !== expected[b])
        misses = {misses, $sformatf(", %s %0d (expected %0d)", mbist_status_bit(b), status[b], expected[b])};
    if (misses != "")
      fail($sformatf("mbist_fault: MBIST_STATUS %08b, expected %08b%s", status, expected, misses));
    pass($sformatf("mbist_fault: MBIST_STATUS %08b matches the fault list in all 8 bits", status));

    // Shift only the six bits of release 1.0
    tap_shift_dr(6, 64'd0, captured);
    if (captured[5:0] !== status[5:0])
      fail($sformatf("mbist_fault: a 6-bit MBIST_STATUS read gives %06b, the 8-bit read %06b in its low bits",
                     captured[5:0], status[5:0]));
    pass($sformatf("mbist_fault: a 6-bit MBIST_STATUS read gives the same %06b", captured[5:0]));

    // Wait for INIT after the run
    wait_engine_ready("after MBIST with faults");
    pass("mbist_fault: the engine is ready again after MBIST");

    // Read the same result from the registers
    ring_read(0, TOP_STATUS, value);
    $display("mbist_fault: top STATUS %08h", value);
    misses = "";
    if (value[0] !== 1'b1)
      misses = {misses, ", init_done 0"};
    if (value[1] !== 1'b1)
      misses = {misses, ", bist_done 0"};
    if (value[2] !== any_fail)
      misses = {misses, $sformatf(", bist_fail %0d", value[2])};
    if (value[3] !== job_fail)
      misses = {misses, $sformatf(", job-table fail %0d", value[3])};
    if (value[4] !== directory_fail)
      misses = {misses, $sformatf(", directory fail %0d", value[4])};
    if (value[31:5] !== 27'd0)
      misses = {misses, $sformatf(", bits 31..5 %07h", value[31:5])};
    if (misses != "")
      fail($sformatf("mbist_fault: top STATUS %08h, expected %08h%s", value, expected_status, misses));
    for (int s = 0; s < 4; s++) begin
      ring_read(s + 1, SLICE_STATUS, value);
      $display("mbist_fault: slice %0d STATUS %08h", s, value);
      if (value[1:0] !== {slice_fail[s], 1'b1})
        fail($sformatf("mbist_fault: slice %0d STATUS %08h, expected bist_done with bist_fail %0d", s, value,
                       slice_fail[s]));
    end
    pass("mbist_fault: the top and slice STATUS registers give the same result");
  endtask

  // Core resets that fall between two clock edges with every port offering

  task automatic test_reset_edge();
    int job;
    int parent;
    int resets;
    int offers;
    int waited;
    real delay;

    job = 20;
    parent = 24;
    resets = 20;
    void'($value$plusargs("resets=%d", resets));
    offers = 0;
    for (int n = 0; n < resets; n++) begin
      // Load the job, then offer credits and send on every stream
      // Stream s sends child s of chunk k + 3 - s in its k-th packet, so that the four streams
      // feed four slices and their FIFOs take a beat every cycle for a while. The chunks at either
      // end stay open without all their children until the reset clears them.
      load_job(job, 32'h0000000f, parent, 0, 1'b1, 0);
      ring_flush();
      give_credits(parent, 48);
      for (int k = 0; k < 6; k++)
        for (int s = 0; s < 4; s++)
          send(s, make_packet(job, k + 3 - s, s));
      wait_cycles(random.range(0, 8));

      // Find an edge that takes a beat on every stream and a credit
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        if (waited > 64)
          fail($sformatf("reset_edge: no edge took a beat on every stream and a credit before core reset %0d (ing_valid %b ing_ready %b crd_valid %b crd_ready %b)",
                         n + 1, dut_ing_valid, ing_ready, dut_crd_valid, crd_ready));
      end while (dut_ing_valid !== 4'hf || ing_ready !== 4'hf || dut_crd_valid !== 1'b1 || crd_ready !== 1'b1);

      // Drop rst_n between this edge and the next
      delay = period_ns * real'(random.range(10, 75)) / 100.0;
      #(delay);
      rst_n = 1'b0;
      drivers_paused = 1'b1;
      core_reset_count++;
      credit_queue.delete();
      foreach (stream_queue[s])
        stream_queue[s].delete();
      @(posedge clk);
      if (dut_rst_n !== 1'b0)
        fail($sformatf("reset_edge: rst_n fell %0.3f ns after an edge and had not reached the engine by the next", delay));
      if (dut_ing_valid === 4'hf && dut_crd_valid === 1'b1)
        offers++;

      // Hold the reset, then wait for INIT
      wait_cycles(7);
      model.core_reset();
      while (!streams_idle())
        @(posedge clk);
      drivers_paused = 1'b0;
      @(posedge clk);
      rst_n <= 1'b1;
      wait_engine_ready($sformatf("reset_edge: core reset %0d, %0.3f ns after an edge", n + 1, delay));
    end
    $display("reset_edge: every stream and a credit offered at the first edge of %0d of %0d core resets", offers, resets);
    if (offers < resets)
      fail($sformatf("reset_edge: every stream and a credit offered at the first edge of only %0d of %0d core resets",
                     offers, resets));
    pass($sformatf("reset_edge: no beat or credit taken at the first edge of %0d core resets with every port offering", resets));

    // Traffic after the last reset
    load_job(job, 32'h0000000f, parent, 0, 1'b1, 0);
    ring_flush();
    give_credits(parent, 8);
    for (int chunk = 0; chunk < 8; chunk++)
      for (int s = 0; s < 4; s++)
        send(s, make_packet(job, chunk, (s + chunk) % 4));
    wait_idle(4000, "reset_edge");
    wait_credits();
    wait_cycles(4);
    expect_register(0, CREDIT_BASE + 16'(parent), model.credits[parent], 32'h000000ff, "reset_edge: CREDIT after the traffic");
    check_counters("reset_edge", 1'b0);
    pass("reset_edge: traffic after the resets matches the model");
  endtask

  // Commits of running jobs

  // Write words 0 to 2 and follow the commit in the model once it is answered
  task automatic commit_job(int job, bit [31:0] child_mask, int parent, bit enable, bit [15:0] base);
    bit [15:0] address;
    address = JOB_BASE + 16'(4 * job);
    ring_write(0, address, child_mask);
    ring_write(0, address + 16'd1, {enable, 11'd0, 15'd0, 5'(parent)});
    ring_write(0, address + 16'd2, {16'd0, base});
    ring_flush();
    model.load_job(job, child_mask, 5'(parent), 15'd0, enable, base);
  endtask

  task automatic expect_window(int job, bit [15:0] base, bit [31:0] done, string label);
    if (model.jobs[job].base != base || model.jobs[job].done_map() != done)
      fail($sformatf("%s: the model holds base %0d and done map %08h for job %0d, the test expects %0d and %08h", label,
                     model.jobs[job].base, model.jobs[job].done_map(), job, base, done));
    expect_register(0, JOB_BASE + 16'(4 * job + 2), {16'd0, base}, 32'h0000ffff, $sformatf("%s: JOB[%0d].W2", label, job));
    expect_register(0, JOB_BASE + 16'(4 * job + 3), done, 32'hffffffff, $sformatf("%s: JOB[%0d].W3", label, job));
  endtask

  // Send a chunk from children 1 and 2 and wait until it leaves
  task automatic send_both_children(int job, bit [15:0] chunk);
    egress_event_t record;
    send(int'(chunk % 16'd4), make_packet(job, chunk, 1));
    send(int'((chunk + 16'd1) % 16'd4), make_packet(job, chunk, 2));
    wait_egress(job, chunk, 2000, record);
  endtask

  task automatic test_commit();
    int job;
    bit [15:0] base;
    bit [15:0] top;
    bit [15:0] read_base;
    bit [31:0] value;
    AcmPacket first;
    egress_event_t record;

    give_credits(6, 16);
    wait_credits();
    egress_auto_credit = 1'b1;

    // Chunk B open with child 1, chunks B+1 and B+2 done
    job = 12;
    base = 16'd1000;
    load_job(job, 32'h00000006, 6, 0, 1'b1, base);
    ring_flush();
    first = make_packet(job, base, 1);
    send(0, first);
    wait_packet(first, 500);
    send_both_children(job, base + 16'd1);
    send_both_children(job, base + 16'd2);
    expect_window(job, base, 32'h00000006, "commit: chunk B open, B+1 and B+2 done");

    // Commit with the base read from W2
    ring_read(0, JOB_BASE + 16'(4 * job + 2), value);
    read_base = value[15:0];
    commit_job(job, 32'h00000006, 6, 1'b1, read_base);
    expect_window(job, base, 32'h00000006, "commit: after a commit with the job's own base");

    // Chunk B, then B+3 to B+40 one at a time
    send(1, make_packet(job, base, 2));
    wait_egress(job, base, 2000, record);
    expect_window(job, base + 16'd3, 32'h00000000, "commit: after chunk B left");
    for (int offset = 3; offset <= 40; offset++)
      send_both_children(job, base + 16'(offset));
    expect_window(job, base + 16'd41, 32'h00000000, "commit: after chunk B+40");
    expect_register(0, PROTO_ERR_COUNT, 0, 32'hffffffff, "commit: PROTO_ERR_COUNT after chunks B to B+40");
    pass("commit: a running job committed with the base read from W2 keeps its done map, chunks B to B+40 all leave");

    // The base moves on between the read of W2 and the write, across chunk 0
    job = 13;
    base = 16'hfffe;
    load_job(job, 32'h00000006, 6, 0, 1'b1, base);
    ring_flush();
    first = make_packet(job, base, 1);
    send(0, first);
    wait_packet(first, 500);
    send_both_children(job, base + 16'd1);
    send_both_children(job, base + 16'd2);
    ring_read(0, JOB_BASE + 16'(4 * job + 2), value);
    read_base = value[15:0];
    if (read_base != base)
      fail($sformatf("commit: JOB[%0d].W2 reads %04h with chunk %04h open, expected %04h", job, read_base, base, base));
    send(1, make_packet(job, base, 2));
    wait_egress(job, base, 2000, record);
    first = make_packet(job, base + 16'd3, 1);
    send(0, first);
    wait_packet(first, 500);
    send_both_children(job, base + 16'd4);
    expect_window(job, base + 16'd3, 32'h00000002, "commit: base 3 chunks past the one read");
    commit_job(job, 32'h00000006, 6, 1'b1, read_base);
    expect_window(job, base + 16'd3, 32'h00000002, "commit: after a commit with a base 3 chunks below the job's, across chunk 0");
    send(1, make_packet(job, base + 16'd3, 2));
    wait_egress(job, base + 16'd3, 2000, record);
    for (int offset = 5; offset <= 40; offset++)
      send_both_children(job, base + 16'(offset));
    expect_window(job, base + 16'd41, 32'h00000000, "commit: after chunk B+40 of the moved base");
    expect_register(0, PROTO_ERR_COUNT, 0, 32'hffffffff, "commit: PROTO_ERR_COUNT after the moved base");
    pass("commit: a commit with a base that the window has moved past by 3 chunks keeps the base and done map");

    // Commits of the running job with other bases
    top = base + 16'd41;
    send_both_children(job, top + 16'd1);
    commit_job(job, 32'h00000006, 6, 1'b1, top - 16'd31);
    expect_window(job, top, 32'h00000002, "commit: after a commit with a base 31 chunks below the job's");
    commit_job(job, 32'h00000006, 6, 1'b1, top - 16'd32);
    expect_window(job, top, 32'h00000002, "commit: after a commit with a base 32 chunks below the job's");
    commit_job(job, 32'h00000006, 6, 1'b1, top + 16'd8);
    expect_window(job, top, 32'h00000002, "commit: after a commit with a base 8 chunks above the job's");
    commit_job(job, 32'h00000006, 6, 1'b1, top - 16'd20000);
    expect_window(job, top, 32'h00000002, "commit: after a commit with a base 20000 chunks below the job's");
    commit_job(job, 32'h00000006, 6, 1'b1, top ^ 16'h8000);
    expect_window(job, top, 32'h00000002, "commit: after a commit with a base half the chunk space away");
    send(1, make_packet(job, top, 1));
    send(2, make_packet(job, top, 2));
    wait_egress(job, top, 2000, record);
    expect_window(job, top + 16'd2, 32'h00000000, "commit: after chunk B left behind the kept done chunk B+1");
    expect_register(0, PROTO_ERR_COUNT, 0, 32'hffffffff, "commit: PROTO_ERR_COUNT after the kept commits");
    pass("commit: a running job committed enabled keeps its base and done map with a base 31 or 32 below, 8 above or far away");

    // Commits that disable, keep disabled and enable
    top = top + 16'd2;
    send_both_children(job, top + 16'd1);
    expect_window(job, top, 32'h00000002, "commit: chunk B+1 done before the disabling commit");
    commit_job(job, 32'h00000006, 6, 1'b0, top + 16'd100);
    expect_window(job, top + 16'd100, 32'h00000000, "commit: after a commit that disables the job");
    expect_register(0, JOB_BASE + 16'(4 * job + 1), 32'h0, 32'h80000000, "commit: JOB W1 enable after the disabling commit");
    commit_job(job, 32'h00000006, 6, 1'b0, top + 16'd200);
    expect_window(job, top + 16'd200, 32'h00000000, "commit: after a commit that leaves the job disabled");
    commit_job(job, 32'h00000006, 6, 1'b1, top + 16'd300);
    expect_window(job, top + 16'd300, 32'h00000000, "commit: after a commit that enables the job again");
    send_both_children(job, top + 16'd301);
    expect_window(job, top + 16'd300, 32'h00000002, "commit: chunk B+1 of the new base done");
    send_both_children(job, top + 16'd300);
    expect_window(job, top + 16'd302, 32'h00000000, "commit: chunks B and B+1 of the new base done");
    pass("commit: disabling, a commit of a disabled job and enabling set the written base with a clear done map");

    egress_auto_credit = 1'b0;
    check_counters("commit", 1'b0);
  endtask

  // Count the chunks from first on that have left in order, up to count
  function automatic int chunks_left(int job, bit [15:0] first, int count);
    int left;
    left = 0;
    while (left < count && egress_log.exists({8'(job), 16'(first + 16'(left))}))
      left++;
    return left;
  endfunction

  // Wait until a number of chunks from first on have left
  task automatic wait_chunks_left(int job, bit [15:0] first, int count, int limit, string label);
    int waited;
    int left;
    bit [31:0] base;
    bit [31:0] errors;
    waited = 0;
    left = chunks_left(job, first, count);
    while (left < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        ring_read(0, JOB_BASE + 16'(4 * job + 2), base);
        ring_read(0, PROTO_ERR_COUNT, errors);
        fail($sformatf("%s: chunk %0d of job %0d did not leave within %0d cycles, JOB[%0d].W2 reads base %0d, PROTO_ERR_COUNT %0d",
                       label, first + 16'(left), job, limit, job, base[15:0], errors));
      end
      left = chunks_left(job, first, count);
    end
  endtask

  // Length of the commit_traffic run
  localparam int TRAFFIC_CHUNKS = 200;

  task automatic test_commit_traffic();
    int job;
    bit [15:0] first;
    bit [31:0] word0;
    bit [31:0] word1;
    bit [31:0] word2;
    bit [15:0] read_base;
    bit [15:0] commit_base;
    longint read_cycle;
    longint commit_cycle;
    longint previous_left;

    // Load the job below chunk 0, so that its base wraps during the run
    job = 14;
    first = 16'hffc0;
    load_job(job, 32'h00000006, 6, 0, 1'b1, first);
    ring_flush();
    give_credits(6, 16);
    wait_credits();
    egress_auto_credit = 1'b1;

    fork
      // Send chunks in order under the switch contract
      begin
        for (int offset = 0; offset < TRAFFIC_CHUNKS; offset++) begin
          if (offset >= 16)
            wait_chunks_left(job, first, offset - 15, 4000, "commit_traffic");
          send(0, make_packet(job, first + 16'(offset), 1));
          send(1, make_packet(job, first + 16'(offset), 2));
        end
        $display("commit_traffic: %0d chunks sent from chunk %0d by cycle %0d", TRAFFIC_CHUNKS, first, cycle);
      end

      // Change the running job over the ring
      begin
        wait_chunks_left(job, first, 16, 4000, "commit_traffic");
        read_cycle = cycle;
        ring_read(0, JOB_BASE + 16'(4 * job), word0);
        ring_read(0, JOB_BASE + 16'(4 * job + 1), word1);
        ring_read(0, JOB_BASE + 16'(4 * job + 2), word2);
        read_base = word2[15:0];
        $display("commit_traffic: W2 read base %0d, %0d cycles after the read of W0", read_base, cycle - read_cycle);

        // Wait for the base to move more than 40 chunks past the one read
        while (16'(model.jobs[job].base - read_base) <= 16'd40)
          @(posedge clk);
        ring_write(0, JOB_BASE + 16'(4 * job), word0);
        ring_write(0, JOB_BASE + 16'(4 * job + 1), word1);
        ring_write(0, JOB_BASE + 16'(4 * job + 2), word2);
        commit_base = model.jobs[job].base;
        ring_flush();
        commit_cycle = cycle;
        model.load_job(job, word0, word1[4:0], word1[19:5], word1[31], read_base);
        $display("commit_traffic: W2 written with base %0d while the job's base was %0d to %0d, %0d cycles after the read",
                 read_base, commit_base, model.jobs[job].base, commit_cycle - read_cycle);
      end
    join

    // Check the order of egress and the job after the last chunk
    wait_chunks_left(job, first, TRAFFIC_CHUNKS, 4000, "commit_traffic");
    previous_left = -1;
    for (int offset = 0; offset < TRAFFIC_CHUNKS; offset++) begin
      egress_event_t record;
      record = egress_log[{8'(job), 16'(first + 16'(offset))}];
      if (record.t_first <= previous_left)
        fail($sformatf("commit_traffic: chunk %0d began egress at cycle %0d, not after the chunk before it (cycle %0d)",
                       first + 16'(offset), record.t_first, previous_left));
      previous_left = record.t_first;
    end
    wait_idle(4000, "commit_traffic");
    expect_window(job, first + 16'(TRAFFIC_CHUNKS), 32'h00000000, "commit_traffic: after the last chunk");
    expect_register(0, JOB_BASE + 16'(4 * job), word0, 32'hffffffff, "commit_traffic: JOB W0 after the commit");
    expect_register(0, JOB_BASE + 16'(4 * job + 1), word1, 32'h800fffff, "commit_traffic: JOB W1 after the commit");
    expect_register(0, PROTO_ERR_COUNT, 0, 32'hffffffff, "commit_traffic: PROTO_ERR_COUNT");
    egress_auto_credit = 1'b0;
    check_counters("commit_traffic", 1'b0);
    pass($sformatf("commit_traffic: all %0d chunks left in order through a commit with a base %0d or more chunks behind the job's",
                   TRAFFIC_CHUNKS, 16'(commit_base - read_base)));
  endtask

  // TAP reset and MBIST starts

  // Stop tck low, or let it run again
  task automatic tck_stop();
    tck_running = 1'b0;
    if (tck)
      @(negedge tck);
  endtask

  task automatic tck_start();
    tck_running = 1'b1;
  endtask

  task automatic wait_mbist_start(string label);
    int waited;
    waited = 0;
    while (ing_ready !== 4'h0) begin
      @(posedge clk);
      waited++;
      if (waited > 200)
        fail($sformatf("%s: ing_ready stayed high after the MBIST start", label));
    end
  endtask

  // Pulse rst_n with the streams idle
  task automatic pulse_core_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    core_reset_count++;
    model.core_reset();
    wait_cycles(8);
    rst_n <= 1'b1;
    reset_release_cycle = cycle;
  endtask

  // After a core reset with no MBIST start: INIT alone, then jobs that keep their entries and carry
  // traffic, and STATUS init_done alone once a whole MBIST run would have ended
  task automatic expect_init_only(string label);
    int job_ids[$];
    int counts[$];
    int unused_job;
    longint ready_after;

    // Ready after INIT alone
    while (ing_ready !== 4'hf || crd_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - reset_release_cycle > MARCH_CYCLES + INIT_CYCLES + 500)
        fail($sformatf("%s: engine not ready %0d cycles after the core reset", label, cycle - reset_release_cycle));
    end
    @(posedge clk);
    ready_after = ready_rise_cycle - reset_release_cycle;
    $display("%s: ing_ready and crd_ready rose %0d cycles after the core reset", label, ready_after);
    if (ready_after > INIT_CYCLES + 64)
      fail($sformatf("%s: ing_ready and crd_ready rose %0d cycles after the core reset, expected INIT alone (at most %0d), so MBIST ran without a start",
                     label, ready_after, INIT_CYCLES + 64));

    // Load jobs at once and read them back
    counts = '{2, 3};
    load_random_jobs(job_ids, 2, 0, 23, 24, 31, 0, counts);
    foreach (job_ids[i])
      expect_register(0, JOB_BASE + 16'(4 * job_ids[i]), model.jobs[job_ids[i]].child_mask, 32'hffffffff,
                      $sformatf("%s: JOB[%0d].W0 just after its load", label, job_ids[i]));

    // Traffic through them
    credits_for_jobs(job_ids, 8);
    start_traffic(job_ids, 6, 0);
    wait_cycles(800);
    stop_traffic();
    wait_idle(4000, label);

    // Status once a whole MBIST run would have ended
    while (cycle - reset_release_cycle < MARCH_CYCLES + INIT_CYCLES + 200)
      @(posedge clk);
    expect_register(0, TOP_STATUS, 32'h1, 32'hffffffff, $sformatf("%s: STATUS %0d cycles after the core reset", label,
                                                                  MARCH_CYCLES + INIT_CYCLES + 200));
    for (int s = 1; s <= 4; s++)
      expect_register(s, SLICE_STATUS, 0, 32'h3, $sformatf("%s: slice %0d STATUS bist_done and bist_fail", label, s - 1));
    foreach (job_ids[i])
      expect_register(0, JOB_BASE + 16'(4 * job_ids[i]), model.jobs[job_ids[i]].child_mask, 32'hffffffff,
                      $sformatf("%s: JOB[%0d].W0 after the traffic", label, job_ids[i]));
    unused_job = 0;
    while (unused_job == job_ids[0] || unused_job == job_ids[1])
      unused_job++;
    for (int word = 0; word < 4; word++)
      expect_register(0, JOB_BASE + 16'(4 * unused_job + word), 0, 32'hffffffff,
                      $sformatf("%s: JOB[%0d].W%0d, never loaded", label, unused_job, word));
    check_counters(label, 1'b0);
  endtask

  // A start held by a TAP parked with tck stopped
  task automatic test_tap_park();
    bit [3:0] captured_ir;
    bit [63:0] captured;
    int waited;

    // Start MBIST and park in Run-Test/Idle
    tap_idle(2);
    tap_shift_ir(IR_MBIST_CTRL, captured_ir);
    tap_shift_dr(1, 64'd1, captured);
    tck_stop();
    $display("tap_park: MBIST started, tck stopped in Run-Test/Idle at cycle %0d", cycle);
    wait_mbist_start("tap_park");
    wait_engine_ready("tap_park: MBIST and INIT");
    expect_register(0, TOP_STATUS, 32'h3, 32'hffffffff, "tap_park: STATUS after MBIST and INIT");

    // Core reset with the TAP parked
    pulse_core_reset();
    expect_init_only("tap_park: core reset with tck stopped after an MBIST start");
    pass("tap_park: a core reset after a start with tck stopped runs INIT alone, STATUS reads init_done only");

    // Let tck run again
    tck_start();
    tap_idle(4);
    tap_shift_ir(IR_MBIST_STATUS, captured_ir);
    tap_shift_dr(8, 64'd0, captured);
    if (captured[7:0] !== 8'h00)
      fail($sformatf("tap_park: MBIST_STATUS %08b after the core reset, expected 00000000", captured[7:0]));
    for (waited = 0; waited < 200; waited++) begin
      @(posedge clk);
      if (ing_ready !== 4'hf)
        fail($sformatf("tap_park: ing_ready %b after tck started again, an MBIST ran without a start", ing_ready));
    end
    tap_reset_by_tms();
    tap_check_idcode("tap_park: IDCODE at the end");
    pass("tap_park: tck running again starts nothing");
  endtask

  // trst_n with tck stopped
  task automatic test_tap_trst();
    bit [3:0] captured_ir;
    bit [63:0] captured;
    bit out;

    // Power-up with trst_n held low and tck stopped
    expect_init_only("tap_trst: power-up with trst_n low and tck stopped");
    pass("tap_trst: power-up with trst_n low and tck stopped runs INIT alone");
    tck_start();
    repeat (5)
      @(negedge tck);
    trst_n = 1'b1;
    tap_reset_by_tms();
    tap_check_idcode("tap_trst: IDCODE after the power-up");

    // Stop tck in Shift-DR of IDCODE, where tdo gives bit 0
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tck_stop();
    #1;
    if (tdo !== 1'b1)
      fail($sformatf("tap_trst: tdo %b in Shift-DR of IDCODE, expected bit 0 of 0ace0001", tdo));

    // Assert and release trst_n with tck standing
    trst_n = 1'b0;
    #40;
    if (tdo !== 1'b0)
      fail($sformatf("tap_trst: tdo %b 40 ns after trst_n fell with tck stopped in Shift-DR, expected 0 in Test-Logic-Reset",
                     tdo));
    trst_n = 1'b1;
    #40;
    tck_start();
    tap_reset_by_tms();
    tap_check_idcode("tap_trst: IDCODE after trst_n with tck stopped");
    pass("tap_trst: trst_n with tck stopped in Shift-DR drives tdo to 0 at once");

    // A start held by a stopped tck, then trst_n and a core reset
    tap_shift_ir(IR_MBIST_CTRL, captured_ir);
    tap_shift_dr(1, 64'd1, captured);
    tck_stop();
    wait_mbist_start("tap_trst");
    wait_engine_ready("tap_trst: MBIST and INIT");
    trst_n = 1'b0;
    #100;
    pulse_core_reset();
    expect_init_only("tap_trst: core reset with trst_n low after an MBIST start with tck stopped");
    tck_start();
    repeat (5)
      @(negedge tck);
    trst_n = 1'b1;
    tap_reset_by_tms();
    tap_check_idcode("tap_trst: IDCODE at the end");
    pass("tap_trst: trst_n with tck stopped clears a held MBIST start, a core reset then runs INIT alone");
  endtask

  // MBIST started during INIT
  task automatic test_mbist_init();
    bit [3:0] captured_ir;
    bit [63:0] captured;
    bit out;
    int delay;
    int lead;
    longint start_cycle;
    longint ready_after;
    int job_ids[$];
    int counts[$];
    int sample_jobs[3] = '{0, 100, 255};

    // Shift a 1 into MBIST_CTRL and wait in Pause-DR
    tap_idle(2);
    tap_shift_ir(IR_MBIST_CTRL, captured_ir);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b1, out);
    tap_step(1'b0, 1'b0, out);

    // Core reset, then Exit2-DR and Update-DR during INIT
    // The edge that leaves Update-DR comes three tck periods after the edge waited for.
    pulse_core_reset();
    delay = random.range(90, 120);
    lead = int'(60.0 / period_ns);
    do
      @(posedge tck);
    while (cycle - reset_release_cycle < delay - lead);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    start_cycle = cycle;
    $display("mbist_init: MBIST_CTRL updated with 1 %0d cycles after the core reset", start_cycle - reset_release_cycle);
    if (start_cycle - reset_release_cycle > INIT_CYCLES - 64)
      fail($sformatf("mbist_init: the start came %0d cycles after the core reset, too late for INIT",
                     start_cycle - reset_release_cycle));

    // Ready after March C- and INIT, not before
    while (ing_ready !== 4'hf || crd_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start_cycle > MARCH_CYCLES + INIT_CYCLES + 500)
        fail($sformatf("mbist_init: engine not ready %0d cycles after the start", cycle - start_cycle));
    end
    @(posedge clk);
    ready_after = ready_rise_cycle - start_cycle;
    $display("mbist_init: ing_ready and crd_ready rose %0d cycles after the start", ready_after);
    if (ready_after < MARCH_CYCLES)
      fail($sformatf("mbist_init: ing_ready and crd_ready rose %0d cycles after an MBIST start during INIT, expected after March C- and INIT (at least %0d)",
                     ready_after, MARCH_CYCLES));
    if (ready_after > MARCH_CYCLES + INIT_CYCLES + 64)
      fail($sformatf("mbist_init: ing_ready and crd_ready rose %0d cycles after the start, expected at most %0d",
                     ready_after, MARCH_CYCLES + INIT_CYCLES + 64));
    pass("mbist_init: ready stays low through March C- and INIT after a start during INIT");

    // Status of the run, and entries cleared by INIT
    tap_shift_ir(IR_MBIST_STATUS, captured_ir);
    tap_shift_dr(8, 64'd0, captured);
    if (captured[7:0] !== 8'h01)
      fail($sformatf("mbist_init: MBIST_STATUS %08b after the run, expected 00000001", captured[7:0]));
    expect_register(0, TOP_STATUS, 32'h3, 32'hffffffff, "mbist_init: STATUS after the run, init_done and bist_done");
    for (int s = 1; s <= 4; s++)
      expect_register(s, SLICE_STATUS, 32'h1, 32'h3, $sformatf("mbist_init: slice %0d STATUS bist_done", s - 1));
    foreach (sample_jobs[i])
      for (int word = 0; word < 4; word++)
        expect_register(0, JOB_BASE + 16'(4 * sample_jobs[i] + word), 0, 32'hffffffff,
                        $sformatf("mbist_init: JOB[%0d].W%0d after INIT", sample_jobs[i], word));
    pass("mbist_init: MBIST_STATUS and STATUS give bist_done, INIT cleared the job entries");

    // Jobs loaded afterwards
    counts = '{2, 3, 4};
    load_random_jobs(job_ids, 3, 0, 23, 24, 31, 0, counts);
    foreach (job_ids[i])
      expect_register(0, JOB_BASE + 16'(4 * job_ids[i]), model.jobs[job_ids[i]].child_mask, 32'hffffffff,
                      $sformatf("mbist_init: JOB[%0d].W0 after its load", job_ids[i]));
    credits_for_jobs(job_ids, 8);
    start_traffic(job_ids, 8, 0);
    wait_cycles(1000);
    stop_traffic();
    wait_idle(4000, "mbist_init");
    check_counters("mbist_init", 1'b0);
    pass("mbist_init: traffic through jobs loaded after the run matches the model");
  endtask

  // Test processes
  // Each test has a process of its own that starts once main has powered on the engine. With
  // every test called from main, the simulator's compiler got one function of 5 MB and took
  // 13 minutes over it.
  bit test_started = 1'b0;
  bit test_ended = 1'b0;

  initial begin : run_workload
    forever begin
      wait (test_started);
      if (test_name == "workload") begin
        test_workload();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  initial begin : run_random
    forever begin
      wait (test_started);
      if (test_name == "random") begin
        test_random();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  initial begin : run_lookup
    forever begin
      wait (test_started);
      if (test_name == "lookup") begin
        test_lookup();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  initial begin : run_overflow
    forever begin
      wait (test_started);
      if (test_name == "overflow") begin
        test_overflow();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  initial begin : run_window
    forever begin
      wait (test_started);
      if (test_name == "window") begin
        test_window();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  initial begin : run_prune
    forever begin
      wait (test_started);
      if (test_name == "prune") begin
        test_prune();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  initial begin : run_contexts
    forever begin
      wait (test_started);
      if (test_name == "contexts") begin
        test_contexts();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  initial begin : run_egress
    forever begin
      wait (test_started);
      if (test_name == "egress") begin
        test_egress();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  initial begin : run_ring
    forever begin
      wait (test_started);
      if (test_name == "ring") begin
        test_ring();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  initial begin : run_resets
    forever begin
      wait (test_started);
      if (test_name == "resets") begin
        test_resets();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  initial begin : run_tap
    forever begin
      wait (test_started);
      if (test_name == "tap") begin
        test_tap();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  initial begin : run_mbist_fault
    forever begin
      wait (test_started);
      if (test_name == "mbist_fault") begin
        test_mbist_fault();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  initial begin : run_reset_edge
    forever begin
      wait (test_started);
      if (test_name == "reset_edge") begin
        test_reset_edge();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  initial begin : run_commit
    forever begin
      wait (test_started);
      if (test_name == "commit") begin
        test_commit();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  initial begin : run_commit_traffic
    forever begin
      wait (test_started);
      if (test_name == "commit_traffic") begin
        test_commit_traffic();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  initial begin : run_tap_park
    forever begin
      wait (test_started);
      if (test_name == "tap_park") begin
        test_tap_park();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  initial begin : run_tap_trst
    forever begin
      wait (test_started);
      if (test_name == "tap_trst") begin
        test_tap_trst();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  initial begin : run_mbist_init
    forever begin
      wait (test_started);
      if (test_name == "mbist_init") begin
        test_mbist_init();
        test_ended = 1'b1;
      end
      wait (!test_started);
    end
  end

  // Test selection
  // +test= takes one test or a comma-separated list, run in order in one simulation.
  string test_list[$];

  function automatic void split_tests(string text);
    int start;
    text = {text, ","};
    start = 0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == ",") begin
        test_list.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Give the next test a fresh model and the bench's starting state
  // The random source is reseeded, so a test in a list draws the same stimulus as when it runs alone.
  function automatic void clear_bench_state();
    random = new(64'(seed) * 64'd1000003 + 64'd17);
    model = new();
    workload = null;
    traffic = null;
    checks_passed = 0;
    measuring = 1'b0;
    measured_beats = 0;
    ingress_beats = 0;
    egress_auto_credit = 1'b0;
    credits_returned = 0;
    next_packet_id = 0;
    core_reset_count = 0;
    egress_ready_percent = 100;
    ring_out_ready_percent = 100;
    drivers_paused = 1'b0;
    source_mode = SOURCE_QUEUE;
    egress_log.delete();
    for (int p = 0; p < 32; p++)
      last_beat_of_port[p] = -1000;
  endfunction

  // Wait for the test's packets, credits and ring frames
  // A test of a list must end idle. One that leaves work behind fails here, before the reset
  // for the next test could hide it.
  task automatic settle_bench();
    string label;
    label = $sformatf("end of test %s", test_name);
    $display("%s: waiting for idle streams, credits and ring", label);
    if (source_mode != SOURCE_QUEUE || drivers_paused)
      fail($sformatf("%s: stream drivers left on generated traffic or paused", label));
    wait_streams(4000);
    wait_credits();
    ring_flush();
    wait_cycles(16);
    if (egress_count[0] != 0 || egress_count[1] != 0 || egress_count[2] != 0 || egress_count[3] != 0)
      fail($sformatf("%s: a chunk is still leaving on egress", label));
    check_known(label);
  endtask

  initial begin : main
    string tests;
    tests = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    split_tests(tests);
    test_name = tests;
    failed = 1'b0;
    ring_sending = 1'b0;
    test_start_cycle = 0;
    watchdog_cycles = 0;
    clear_bench_state();

    // Check every name before the first test starts
    foreach (test_list[i])
      if (!(test_list[i] inside {"workload", "random", "lookup", "overflow", "window", "prune", "contexts", "egress",
                                 "ring", "resets", "tap", "mbist_fault", "reset_edge", "commit", "commit_traffic",
                                 "tap_park", "tap_trst", "mbist_init"}))
        fail($sformatf("unknown test \"%s\" in +test=%s", test_list[i], tests));
    start_bench();

    foreach (test_list[i]) begin
      if (i > 0)
        clear_bench_state();
      test_name = test_list[i];
      test_start_cycle = cycle;
      case (test_name)
        "workload": watchdog_cycles = 200000;
        "random": watchdog_cycles = 150000;
        default: watchdog_cycles = 120000;
      endcase
      $display("test %s starts (%0d of %0d) at cycle %0d, seed %0d, period %0.3f ns", test_name, i + 1,
               test_list.size(), cycle, seed, period_ns);

      // Reset the engine through every reset port
      // The trst_n test powers up with tck stopped and leaves trst_n low.
      tck_idle_at_power_on = test_name == "tap_trst";
      power_on();

      // Run the test
      test_ended = 1'b0;
      test_started = 1'b1;
      wait (test_ended);
      test_started = 1'b0;
      $display("test %s: %0d checks passed, %0d chunks checked, %0d cycles", test_name, checks_passed,
               model.chunks_checked, cycle - test_start_cycle);
      if (i < test_list.size() - 1)
        settle_bench();
      $display("test %s passed", test_name);
    end

    if (test_list.size() > 1)
      $display("tests %s: all %0d passed in %0d cycles", tests, test_list.size(), cycle);
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
