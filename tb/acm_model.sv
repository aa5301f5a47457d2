// Aggregation engine reference model
`timescale 1ns/1ps
package acm_model;

  localparam int BEATS = 16;
  localparam int ELEMENTS = 128;
  localparam int PORTS = 32;
  localparam int SLICES = 4;
  localparam int JOBS = 256;
  localparam int WINDOW = 32;

  // Timing slack of the model, in core clock cycles. A port-down level reaches the
  // lookup within LOOKUP_BEFORE cycles, and a lookup starts at most LOOKUP_AFTER cycles
  // after its beat 0 entered the ingress FIFO.
  localparam longint LOOKUP_BEFORE = 8;
  localparam longint LOOKUP_AFTER = 40;

  typedef bit [15:0] bf16_t;
  typedef bit [31:0] fp32_t;

  // Packet outcomes
  localparam int OUT_ACC = 1;
  localparam int OUT_TOP_DROP = 2;
  localparam int OUT_STALE = 4;
  localparam int OUT_PROTO = 8;
  localparam int OUT_SLICE_DROP = 16;

  // Number formats

  function automatic bit fp32_is_nan(fp32_t value);
    return value[30:23] == 8'hff && value[22:0] != 23'd0;
  endfunction

  function automatic fp32_t bf16_to_fp32(bf16_t value);
    if (value[14:7] == 8'd0)
      return {value[15], 31'd0};
    return {value, 16'd0};
  endfunction

  function automatic bf16_t fp32_to_bf16(fp32_t value);
    bit [15:0] upper;
    bit [15:0] lower;
    if (fp32_is_nan(value))
      return 16'h7fc0;
    if (value[30:23] == 8'd0)
      return {value[31], 15'd0};
    upper = value[31:16];
    lower = value[15:0];
    if (lower > 16'h8000 || (lower == 16'h8000 && upper[0]))
      upper = upper + 16'd1;
    return upper;
  endfunction

  // Add two FP32 values with round to nearest even and flush to zero. Operands that
  // differ in exponent by more than 30 leave the larger one unchanged, because the
  // smaller is below a quarter of its unit in the last place.
  function automatic fp32_t fp32_add(fp32_t a, fp32_t b);
    fp32_t swap;
    bit sign;
    int exp_a;
    int exp_b;
    int distance;
    longint unsigned larger;
    longint unsigned smaller;
    longint unsigned sum;
    longint unsigned mantissa;
    longint unsigned rest;
    longint unsigned half;
    int msb;
    int exponent;
    int shift;

    // Handle specials
    if (fp32_is_nan(a) || fp32_is_nan(b))
      return 32'h7fc00000;
    if (a[30:23] == 8'd0)
      a = {a[31], 31'd0};
    if (b[30:23] == 8'd0)
      b = {b[31], 31'd0};
    if (a[30:23] == 8'hff) begin
      if (b[30:23] == 8'hff && a[31] != b[31])
        return 32'h7fc00000;
      return a;
    end
    if (b[30:23] == 8'hff)
      return b;
    if (a[30:0] == 31'd0) begin
      if (b[30:0] == 31'd0)
        return {a[31] & b[31], 31'd0};
      return b;
    end
    if (b[30:0] == 31'd0)
      return a;

    // Order by magnitude
    if (b[30:0] > a[30:0]) begin
      swap = a;
      a = b;
      b = swap;
    end
    sign = a[31];
    exp_a = int'(a[30:23]);
    exp_b = int'(b[30:23]);
    distance = exp_a - exp_b;
    if (distance > 30)
      return a;

    // Sum exactly
    larger = {40'd1, a[22:0]} << 30;
    smaller = {40'd1, b[22:0]} << (30 - distance);
    if (a[31] == b[31])
      sum = larger + smaller;
    else
      sum = larger - smaller;
    if (sum == 0)
      return 32'd0;

    // Normalize and round
    msb = 55;
    while (!sum[msb])
      msb--;
    exponent = msb + exp_a - 53;
    if (exponent <= 0)
      return {sign, 31'd0};
    if (msb > 23) begin
      shift = msb - 23;
      mantissa = sum >> shift;
      rest = sum & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      if (rest > half || (rest == half && mantissa[0]))
        mantissa++;
      if (mantissa == (64'd1 << 24)) begin
        mantissa = mantissa >> 1;
        exponent++;
      end
    end else begin
      mantissa = sum << (23 - msb);
    end
    if (exponent >= 255)
      return {sign, 8'hff, 23'd0};
    return {sign, exponent[7:0], mantissa[22:0]};
  endfunction

  // Random numbers
  class AcmRandom;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e3779b97f4a7c15;
      if (state == 64'd0)
        state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // Mostly ordinary values, with zeros, subnormals, infinities, NaNs and values near
    // both ends of the exponent range mixed in
    function bf16_t element();
      int pick;
      bit [7:0] exponent;
      pick = range(0, 999);
      if (pick < 880)
        exponent = 8'(127 + range(-10, 10));
      else if (pick < 910)
        exponent = 8'(range(1, 3));
      else if (pick < 940)
        exponent = 8'(range(250, 254));
      else if (pick < 950)
        return {next() % 2 == 1, 15'd0};
      else if (pick < 960)
        return {next() % 2 == 1, 8'd0, 7'(range(1, 127))};
      else if (pick < 965)
        return {next() % 2 == 1, 15'h7f80};
      else if (pick < 970)
        return {next() % 2 == 1, 8'hff, 7'(range(1, 127))};
      else
        return next() & 32'hffff;
      return {next() % 2 == 1, exponent, 7'(next())};
    endfunction
  endclass

  // One packet: one chunk from one child
  class AcmPacket;
    int id;
    int stream;
    bit [7:0] job;
    bit [15:0] chunk;
    bit [4:0] src;
    bf16_t data[ELEMENTS];
    fp32_t wide[ELEMENTS];
    int gap_percent;
    int hold_beat;
    bit release_hold;
    bit counted;
    bit sent;
    bit done;
    longint t_first;
    longint t_last;
    int outcome;
    int slice;
    bit forced;

    function new(int id, bit [7:0] job, bit [15:0] chunk, bit [4:0] src);
      this.id = id;
      this.job = job;
      this.chunk = chunk;
      this.src = src;
      stream = -1;
      hold_beat = -1;
      t_first = -1;
      t_last = -1;
      outcome = OUT_ACC | OUT_TOP_DROP | OUT_SLICE_DROP | OUT_STALE | OUT_PROTO;
      slice = -1;
    endfunction

    function void fill(AcmRandom random);
      foreach (data[e]) begin
        data[e] = random.element();
        wide[e] = bf16_to_fp32(data[e]);
      end
    endfunction

    function void fill_value(bf16_t value);
      foreach (data[e]) begin
        data[e] = value;
        wide[e] = bf16_to_fp32(value);
      end
    endfunction

    function bit [127:0] beat_data(int beat);
      bit [127:0] word;
      for (int e = 0; e < 8; e++)
        word[16 * e +: 16] = data[8 * beat + e];
      return word;
    endfunction

    function string name();
      return $sformatf("packet %0d (job %0d chunk %0d src %0d)", id, job, chunk, src);
    endfunction
  endclass

  // Job table entry with its window
  class AcmJob;
    int id;
    bit [31:0] child_mask;
    bit [4:0] parent;
    bit [14:0] timeout;
    bit enable;
    bit [15:0] base;
    bit done[int];
    bit [15:0] next_chunk;
    int children[$];

    function new(int id);
      this.id = id;
    endfunction

    function bit [31:0] done_map();
      bit [31:0] map;
      for (int i = 0; i < WINDOW; i++)
        map[i] = done.exists(int'(base + 16'(i)));
      return map;
    endfunction

    function void mark_done(bit [15:0] chunk);
      done[int'(chunk)] = 1'b1;
      while (done.exists(int'(base))) begin
        done.delete(int'(base));
        base = base + 16'd1;
      end
    endfunction

    function int open_span();
      return int'(16'(next_chunk - base));
    endfunction
  endclass

  // One open chunk instance, from its first packet to its egress
  class AcmChunk;
    bit [7:0] job;
    bit [15:0] chunk;
    bit [4:0] parent;
    bit [31:0] child_mask;
    longint timeout_cycles;
    longint t_first;
    AcmPacket packets[$];
    bit expect_given;
    bit [31:0] expect_sources;
    bit expect_partial;
    bit discard_expected;
    bit emitted;
    int stream;
    longint t_egress;

    function new(bit [7:0] job, bit [15:0] chunk);
      this.job = job;
      this.chunk = chunk;
      stream = -1;
    endfunction

    function string name();
      return $sformatf("job %0d chunk %0d", job, chunk);
    endfunction
  endclass

  // Ring access, one frame out and the frame that comes back
  class AcmRingAccess;
    bit [31:0] header;
    bit [31:0] data;
    bit [31:0] expect_header;
    bit check_data;
    bit [31:0] expect_data;
    bit [31:0] result;
    bit done;
    bit lost;
    int data_gap;

    function new(bit [1:0] op, int station, bit [15:0] address, bit [31:0] data);
      header = {op, 3'(station), 11'd0, address};
      this.data = data;
      if (op == 2'b00 || op == 2'b11) begin
        expect_header = header;
        check_data = 1'b1;
        expect_data = data;
      end else if (station == 0) begin
        expect_header = {2'b11, 3'd0, 11'd0, address};
        check_data = op == 2'b01;
        expect_data = data;
      end else if (station <= 4) begin
        expect_header = {2'b11, 3'd1, 11'd0, address};
        check_data = op == 2'b01;
        expect_data = data;
      end else begin
        expect_header = {op, 3'(station - 4), 11'd0, address};
        check_data = 1'b1;
        expect_data = data;
      end
    endfunction
  endclass

  // Port-down history of one port
  class AcmPortHistory;
    longint down_start[$];
    longint down_end[$];
    bit level;

    function void change(bit down, longint t);
      if (down == level)
        return;
      level = down;
      if (down) begin
        down_start.push_back(t);
        down_end.push_back(-1);
      end else begin
        down_end[down_end.size() - 1] = t;
      end
    endfunction

    // Any down time inside [from, to]
    function bit down_within(longint from, longint to);
      for (int i = down_start.size() - 1; i >= 0; i--) begin
        longint stop;
        stop = down_end[i] < 0 ? 64'h7fffffffffffffff : down_end[i];
        if (down_start[i] <= to && stop > from)
          return 1'b1;
        if (stop <= from)
          return 1'b0;
      end
      return 1'b0;
    endfunction

    // Down over all of [from, to]
    function bit down_throughout(longint from, longint to);
      for (int i = down_start.size() - 1; i >= 0; i--) begin
        longint stop;
        stop = down_end[i] < 0 ? 64'h7fffffffffffffff : down_end[i];
        if (down_start[i] <= from && stop > to)
          return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

  // Expected counter value as a range
  class AcmRange;
    longint low;
    longint high;

    function bit holds(longint value);
      return value >= low && value <= high;
    endfunction

    function string text();
      if (low == high)
        return $sformatf("%0d", low);
      return $sformatf("%0d..%0d", low, high);
    endfunction
  endclass

  // The engine as the scoreboard sees it
  class AcmModel;
    AcmJob jobs[JOBS];
    AcmChunk open[int];
    AcmPortHistory ports[PORTS];
    AcmPacket packets[$];
    int credits[PORTS];
    int tick_period;
    longint now;
    int chunks_checked;
    int partial_chunks;
    int chunks_on_slice[SLICES];
    int racy_on_slice[SLICES];
    int zero_drains_on_slice[SLICES];
    int discards_on_slice[SLICES];
    int discards;
    longint emitted_at[int];
    int emitted_on[int];

    // Permutation tables for up to five packets
    int permutations[6][$];

    function new();
      for (int j = 0; j < JOBS; j++)
        jobs[j] = new(j);
      for (int p = 0; p < PORTS; p++)
        ports[p] = new();
      tick_period = 1024;
      for (int n = 1; n <= 5; n++)
        build_permutations(n);
    endfunction

    function void build_permutations(int n);
      int order[5];
      int total;
      total = 1;
      for (int i = 2; i <= n; i++)
        total *= i;
      for (int k = 0; k < total; k++) begin
        int code;
        int used[5];
        code = k;
        foreach (used[i])
          used[i] = 0;
        for (int position = 0; position < n; position++) begin
          int radix;
          int pick;
          int seen;
          radix = n - position;
          pick = code % radix;
          code = code / radix;
          seen = 0;
          for (int i = 0; i < n; i++) begin
            if (!used[i]) begin
              if (seen == pick) begin
                order[position] = i;
                used[i] = 1;
                break;
              end
              seen++;
            end
          end
        end
        for (int position = 0; position < n; position++)
          permutations[n].push_back(order[position]);
      end
    endfunction

    // Core reset: everything in the clock domain is cleared
    function void core_reset();
      for (int j = 0; j < JOBS; j++) begin
        jobs[j].child_mask = 0;
        jobs[j].parent = 0;
        jobs[j].timeout = 0;
        jobs[j].enable = 0;
        jobs[j].base = 0;
        jobs[j].done.delete();
      end
      open.delete();
      packets.delete();
      emitted_at.delete();
      emitted_on.delete();
      foreach (credits[p])
        credits[p] = 0;
      tick_period = 1024;
      clear_counts();
    endfunction

    function void clear_counts();
      packets.delete();
      foreach (chunks_on_slice[s]) begin
        chunks_on_slice[s] = 0;
        racy_on_slice[s] = 0;
        zero_drains_on_slice[s] = 0;
        discards_on_slice[s] = 0;
      end
      discards = 0;
    endfunction

    // A commit that leaves an enabled job enabled keeps its window, whatever base it writes
    function bit commit_keeps_window(int job, bit enable);
      return jobs[job].enable && enable;
    endfunction

    // Job load, as committed by the write of word 2
    function void load_job(int job, bit [31:0] child_mask, bit [4:0] parent, bit [14:0] timeout,
                           bit enable, bit [15:0] base);
      bit keep;
      keep = commit_keeps_window(job, enable);
      jobs[job].child_mask = child_mask;
      jobs[job].parent = parent;
      jobs[job].timeout = timeout;
      jobs[job].enable = enable;
      if (!keep) begin
        jobs[job].base = base;
        jobs[job].done.delete();
        jobs[job].next_chunk = base;
      end
    endfunction

    function longint timeout_cycles(int job);
      longint ticks;
      longint period;
      ticks = jobs[job].timeout == 0 ? 32767 : jobs[job].timeout;
      period = tick_period == 0 ? 1 : tick_period;
      return (ticks - 1) * period;
    endfunction

    function void port_change(int port, bit down, longint t);
      ports[port].change(down, t);
    endfunction

    function bit port_level(int port);
      return ports[port].level;
    endfunction

    // Credits
    function void credit_returned(int port);
      if (credits[port] < 255)
        credits[port]++;
    endfunction

    function string credit_taken(int port);
      if (credits[port] == 0)
        return $sformatf("egress to parent port %0d with no credit", port);
      credits[port]--;
      return "";
    endfunction

    // Classify a packet at its beat 0 acceptance
    function void packet_start(AcmPacket packet, longint t);
      AcmJob entry;
      bit [15:0] offset;
      int key;
      AcmChunk record;
      packet.t_first = t;
      packets.push_back(packet);
      entry = jobs[packet.job];
      if (packet.forced) begin
        key = {packet.job, packet.chunk};
        if (open.exists(key))
          open[key].packets.push_back(packet);
        return;
      end
      if (!entry.enable || !entry.child_mask[packet.src]) begin
        packet.outcome = OUT_TOP_DROP;
        return;
      end
      offset = packet.chunk - entry.base;
      key = {packet.job, packet.chunk};
      if (offset >= 16'h8000 || entry.done.exists(int'(packet.chunk))) begin
        packet.outcome = OUT_STALE;
        if (emitted_at.exists(key) && t < emitted_at[key] + 96) begin
          packet.outcome = OUT_STALE | OUT_SLICE_DROP;
          packet.slice = emitted_on[key];
        end
        return;
      end
      if (offset >= WINDOW) begin
        packet.outcome = OUT_PROTO;
        return;
      end

      // Join the open instance of the chunk
      if (!open.exists(key)) begin
        record = new(packet.job, packet.chunk);
        record.parent = entry.parent;
        record.child_mask = entry.child_mask;
        record.timeout_cycles = timeout_cycles(packet.job);
        record.t_first = t;
        open[key] = record;
      end
      record = open[key];
      record.packets.push_back(packet);
      packet.outcome = OUT_ACC | OUT_TOP_DROP | OUT_SLICE_DROP;
    endfunction

    function void packet_end(AcmPacket packet, longint t);
      packet.t_last = t;
    endfunction

    // Directed expectation for one chunk
    function void expect_chunk(bit [7:0] job, bit [15:0] chunk, bit [31:0] sources, bit partial);
      int key;
      key = {job, chunk};
      if (!open.exists(key))
        return;
      open[key].expect_given = 1'b1;
      open[key].expect_sources = sources;
      open[key].expect_partial = partial;
    endfunction

    // The engine discarded a chunk for a down parent
    function string retire(bit [7:0] job, bit [15:0] chunk, int slice);
      int key;
      AcmChunk record;
      key = {job, chunk};
      if (!open.exists(key))
        return $sformatf("no open chunk job %0d chunk %0d to discard", job, chunk);
      record = open[key];
      foreach (record.packets[i]) begin
        if (record.packets[i].outcome & OUT_ACC) begin
          record.packets[i].outcome = OUT_ACC;
          record.packets[i].slice = slice;
        end
      end
      open.delete(key);
      jobs[job].mark_done(chunk);
      emitted_at[key] = now;
      emitted_on[key] = slice;
      discards++;
      discards_on_slice[slice]++;
      return "";
    endfunction

    // Sum packets in the given order and round
    function void sum_packets(AcmPacket order[$], ref bf16_t result[ELEMENTS]);
      for (int e = 0; e < ELEMENTS; e++) begin
        fp32_t sum;
        if (order.size() == 0) begin
          result[e] = 16'h0000;
          continue;
        end
        sum = order[0].wide[e];
        for (int i = 1; i < order.size(); i++)
          sum = fp32_add(sum, order[i].wide[e]);
        result[e] = fp32_to_bf16(sum);
      end
    endfunction

    function bit order_matches(AcmPacket order[$], ref bf16_t seen[ELEMENTS]);
      for (int e = 0; e < ELEMENTS; e++) begin
        fp32_t sum;
        if (order.size() == 0) begin
          if (seen[e] != 16'h0000)
            return 1'b0;
          continue;
        end
        sum = order[0].wide[e];
        for (int i = 1; i < order.size(); i++)
          sum = fp32_add(sum, order[i].wide[e]);
        if (fp32_to_bf16(sum) != seen[e])
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // Check one egress chunk against every order and subset the specification allows
    function string check_chunk(int stream, bit [7:0] job, bit [15:0] chunk, bit [4:0] parent,
                                bit partial_first, bit partial_any, longint t_egress,
                                ref bf16_t seen[ELEMENTS]);
      int key;
      AcmChunk record;
      AcmPacket must[$];
      AcmPacket maybe[$];
      bit racy;
      int subsets;
      bit matched;
      AcmPacket chosen[$];
      bit [31:0] chosen_sources;
      bf16_t model_sum[ELEMENTS];
      string detail;

      key = {job, chunk};
      if (!open.exists(key))
        return $sformatf("egress stream %0d sent job %0d chunk %0d, which has no open chunk in the model",
                         stream, job, chunk);
      record = open[key];
      if (parent != record.parent)
        return $sformatf("%s left with parent %0d, expected %0d", record.name(), parent, record.parent);

      // Sort packets into certain and possible
      racy = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (record.child_mask[p] && ports[p].down_within(record.t_first - LOOKUP_BEFORE, t_egress))
          racy = 1'b1;
      if (t_egress >= record.t_first + record.timeout_cycles - 32)
        racy = 1'b1;
      foreach (record.packets[i]) begin
        AcmPacket packet;
        bit earlier_certain;
        packet = record.packets[i];
        earlier_certain = 1'b0;
        foreach (must[k])
          if (must[k].src == packet.src)
            earlier_certain = 1'b1;
        if (packet.forced) begin
          if (packet.outcome & OUT_ACC)
            must.push_back(packet);
          continue;
        end
        if (packet.t_first >= t_egress) begin
          packet.outcome = OUT_SLICE_DROP | OUT_STALE;
          continue;
        end
        if (ports[packet.src].down_throughout(packet.t_first - LOOKUP_BEFORE, packet.t_first + LOOKUP_AFTER)) begin
          packet.outcome = OUT_TOP_DROP;
          continue;
        end
        if (earlier_certain) begin
          packet.outcome = OUT_SLICE_DROP;
          continue;
        end
        if (ports[packet.src].down_within(
              (packet.t_first < record.t_first ? packet.t_first : record.t_first) - LOOKUP_BEFORE, t_egress)
            || (packet.t_last < 0 ? t_egress : packet.t_last) + 8 >= record.t_first + record.timeout_cycles)
          maybe.push_back(packet);
        else if (record.expect_given && !record.expect_sources[packet.src])
          maybe.push_back(packet);
        else
          must.push_back(packet);
      end
      if (maybe.size() > 6)
        return $sformatf("%s has %0d uncertain packets, more than the model can try", record.name(), maybe.size());

      // Try subsets of the uncertain packets and every order
      matched = 1'b0;
      subsets = 1 << maybe.size();
      for (int subset = 0; subset < subsets && !matched; subset++) begin
        AcmPacket members[$];
        bit [31:0] sources;
        bit clash;
        members = must;
        clash = 1'b0;
        sources = 0;
        foreach (must[k])
          sources[must[k].src] = 1'b1;
        for (int k = 0; k < maybe.size(); k++) begin
          if (subset & (1 << k)) begin
            if (sources[maybe[k].src])
              clash = 1'b1;
            sources[maybe[k].src] = 1'b1;
            members.push_back(maybe[k]);
          end
        end
        if (clash)
          continue;
        if (record.expect_given && sources != record.expect_sources)
          continue;
        if (members.size() > 5)
          return $sformatf("%s has %0d packets to sum, more than the model can order", record.name(), members.size());
        if (members.size() == 0) begin
          if (order_matches(members, seen)) begin
            matched = 1'b1;
            chosen = members;
            chosen_sources = sources;
          end
          continue;
        end
        for (int perm = 0; perm < permutations[members.size()].size() / members.size() && !matched; perm++) begin
          AcmPacket order[$];
          for (int position = 0; position < members.size(); position++)
            order.push_back(members[permutations[members.size()][perm * members.size() + position]]);
          if (order_matches(order, seen)) begin
            matched = 1'b1;
            chosen = order;
            chosen_sources = sources;
          end
        end
      end

      if (!matched) begin
        int first_bad;
        describe(record, t_egress);
        describe_beats(record, seen);
        sum_packets(must, model_sum);
        first_bad = -1;
        for (int e = 0; e < ELEMENTS && first_bad < 0; e++)
          if (model_sum[e] != seen[e])
            first_bad = e;
        detail = "";
        foreach (must[k])
          detail = {detail, $sformatf(" src %0d", must[k].src)};
        if (first_bad >= 0) begin
          int wrong;
          int zeros;
          wrong = 0;
          zeros = 0;
          for (int e = 0; e < ELEMENTS; e++) begin
            if (model_sum[e] != seen[e])
              wrong++;
            if (seen[e] == 16'h0000)
              zeros++;
          end
          foreach (must[k]) begin
            int same;
            same = 0;
            for (int e = 0; e < ELEMENTS; e++)
              if (fp32_to_bf16(must[k].wide[e]) == seen[e])
                same++;
            detail = {detail, $sformatf(" (%0d elements equal to src %0d alone)", same, must[k].src)};
          end
          return $sformatf("%s data matches no allowed order or subset (%0d certain packets:%s, %0d uncertain); in arrival order element %0d is %04h, expected %04h; %0d of 128 elements differ, %0d are zero",
                           record.name(), must.size(), detail, maybe.size(), first_bad, seen[first_bad], model_sum[first_bad],
                           wrong, zeros);
        end
        return $sformatf("%s data matches no allowed subset (%0d certain packets:%s, %0d uncertain)",
                         record.name(), must.size(), detail, maybe.size());
      end

      // Check the partial flag
      if (record.expect_given) begin
        if (partial_any != record.expect_partial || partial_first != record.expect_partial)
          return $sformatf("%s left with partial %0d, expected %0d", record.name(), partial_any, record.expect_partial);
      end else if (chosen_sources != record.child_mask) begin
        if (!partial_first)
          return $sformatf("%s left without partial flag but summed children %08h of %08h",
                           record.name(), chosen_sources, record.child_mask);
      end else if (!racy) begin
        if (partial_any)
          return $sformatf("%s left with partial flag, but every child arrived (children %08h) and none was pruned",
                           record.name(), record.child_mask);
      end
      if (!racy && partial_first != partial_any)
        return $sformatf("%s partial flag changed within the chunk", record.name());

      // Settle outcomes and retire the chunk
      foreach (record.packets[i]) begin
        AcmPacket packet;
        bit used;
        packet = record.packets[i];
        used = 1'b0;
        foreach (chosen[k])
          if (chosen[k] == packet)
            used = 1'b1;
        if (used) begin
          packet.outcome = OUT_ACC;
          packet.slice = stream;
        end else begin
          packet.outcome = packet.outcome & ~OUT_ACC;
          if (packet.outcome == 0)
            packet.outcome = OUT_SLICE_DROP;
          if (packet.outcome & OUT_SLICE_DROP)
            packet.slice = stream;
        end
      end
      record.emitted = 1'b1;
      record.stream = stream;
      open.delete(key);
      jobs[job].mark_done(chunk);
      emitted_at[key] = t_egress;
      emitted_on[key] = stream;
      chunks_checked++;
      chunks_on_slice[stream]++;
      if (racy)
        racy_on_slice[stream]++;
      if (chosen.size() == 0)
        zero_drains_on_slice[stream]++;
      if (partial_any)
        partial_chunks++;
      return "";
    endfunction

    // Print a chunk's packets and its children's port history
    function void describe(AcmChunk record, longint t_egress);
      $display("%s: children %08h, first packet at %0d, egress at %0d, timeout after %0d cycles", record.name(),
               record.child_mask, record.t_first, t_egress, record.timeout_cycles);
      foreach (record.packets[i])
        $display("  %s stream %0d beats %0d..%0d outcome %0d forced %0d", record.packets[i].name(),
                 record.packets[i].stream, record.packets[i].t_first, record.packets[i].t_last,
                 record.packets[i].outcome, record.packets[i].forced);
      for (int p = 0; p < PORTS; p++)
        if (record.child_mask[p])
          for (int k = 0; k < ports[p].down_start.size(); k++)
            if (ports[p].down_end[k] < 0 || ports[p].down_end[k] > record.t_first - 200)
              $display("  port %0d down %0d..%0d", p, ports[p].down_start[k], ports[p].down_end[k]);
    endfunction

    // For each egress beat, list the sets of packets whose sum in some order gives it
    function void describe_beats(AcmChunk record, ref bf16_t seen[ELEMENTS]);
      int count;
      count = record.packets.size() > 5 ? 5 : record.packets.size();
      for (int beat = 0; beat < BEATS; beat++) begin
        string text;
        text = "";
        for (int subset = 0; subset < (1 << count); subset++) begin
          AcmPacket members[$];
          bit found;
          for (int k = 0; k < count; k++)
            if (subset & (1 << k))
              members.push_back(record.packets[k]);
          found = 1'b0;
          if (members.size() == 0) begin
            found = 1'b1;
            for (int e = 8 * beat; e < 8 * beat + 8; e++)
              if (seen[e] != 16'h0000)
                found = 1'b0;
          end else begin
            for (int perm = 0; perm < permutations[members.size()].size() / members.size() && !found; perm++) begin
              found = 1'b1;
              for (int e = 8 * beat; e < 8 * beat + 8 && found; e++) begin
                fp32_t sum;
                sum = members[permutations[members.size()][perm * members.size()]].wide[e];
                for (int position = 1; position < members.size(); position++)
                  sum = fp32_add(sum, members[permutations[members.size()][perm * members.size() + position]].wide[e]);
                if (fp32_to_bf16(sum) != seen[e])
                  found = 1'b0;
              end
            end
          end
          if (found) begin
            text = {text, " {"};
            foreach (members[k])
              text = {text, $sformatf(k + 1 < members.size() ? "%0d," : "%0d", members[k].src)};
            text = {text, "}"};
          end
        end
        $display("  beat %0d matches:%s", beat, text == "" ? " nothing" : text);
      end
    endfunction

    // Chunks that are bound to leave and have not left yet
    function int overdue(longint t, output string text);
      int count;
      count = 0;
      text = "";
      foreach (open[key]) begin
        AcmChunk record;
        bit [31:0] arrived;
        bit opened;
        record = open[key];
        arrived = 0;
        opened = 1'b0;
        foreach (record.packets[i]) begin
          AcmPacket packet;
          packet = record.packets[i];
          if (packet.t_last >= 0)
            arrived[packet.src] = 1'b1;
          if (packet.forced || !ports[packet.src].down_within(packet.t_first - LOOKUP_BEFORE, packet.t_first + LOOKUP_AFTER))
            opened = 1'b1;
        end
        if (record.discard_expected || !opened)
          continue;
        if (arrived == record.child_mask || record.timeout_cycles < 100000) begin
          count++;
          if (text == "")
            text = record.name();
        end
      end
      return count;
    endfunction

    function int open_count();
      return open.size();
    endfunction

    // The lookup tests liveness before the window, so a stale or early packet from
    // a port that was down around its lookup counts as a drop instead
    function int effective_outcome(AcmPacket packet);
      if (packet.forced || !(packet.outcome & (OUT_STALE | OUT_PROTO)) || (packet.outcome & OUT_ACC))
        return packet.outcome;
      if (ports[packet.src].down_throughout(packet.t_first - LOOKUP_BEFORE, packet.t_first + LOOKUP_AFTER))
        return OUT_TOP_DROP;
      if (ports[packet.src].down_within(packet.t_first - LOOKUP_BEFORE, packet.t_first + LOOKUP_AFTER))
        return packet.outcome | OUT_TOP_DROP;
      return packet.outcome;
    endfunction

    // Expected counters as ranges over the packets since the last clear
    function AcmRange top_range(int outcome);
      AcmRange result;
      result = new();
      foreach (packets[i]) begin
        int effective;
        effective = effective_outcome(packets[i]);
        if (effective == outcome)
          result.low++;
        if (effective & outcome)
          result.high++;
      end
      return result;
    endfunction

    function AcmRange slice_range(int outcome, int slice);
      AcmRange result;
      result = new();
      foreach (packets[i]) begin
        int effective;
        effective = effective_outcome(packets[i]);
        if (!(effective & outcome))
          continue;
        if (packets[i].slice >= 0 && packets[i].slice != slice)
          continue;
        if (effective == outcome && packets[i].slice == slice)
          result.low++;
        result.high++;
      end
      return result;
    endfunction
  endclass

  // Sustained workload: each stream's k-th packet goes to slice (stream + k) mod 4, so
  // the four streams feed four different slices in every packet slot
  class AcmWorkload;
    AcmModel model;
    AcmRandom random;
    int job_ids[$];
    AcmPacket slots[SLICES][int];
    int filled[SLICES];
    int taken[SLICES];
    int recent_sets[SLICES][$];
    int slot_of_stream[4];
    int next_id;
    int fallbacks;
    bit stop;

    function new(AcmModel model, AcmRandom random, int first_id);
      this.model = model;
      this.random = random;
      next_id = first_id;
    endfunction

    // Append the next chunk of one job to the list of the slice it prefers
    function bit grow(int slice);
      int candidates[$];
      int relaxed[$];
      int conflicting[$];
      int job;
      int target;
      AcmJob entry;
      int set;
      int order[$];
      if (stop)
        return 1'b0;
      foreach (job_ids[i]) begin
        AcmJob candidate;
        int candidate_set;
        int candidate_slice;
        bit recent;
        candidate = model.jobs[job_ids[i]];
        if (candidate.open_span() >= 15)
          continue;
        candidate_slice = (candidate.id + int'(candidate.next_chunk)) % SLICES;
        candidate_set = (candidate.id ^ int'(candidate.next_chunk)) & 31;
        recent = 1'b0;
        for (int k = 0; k < recent_sets[candidate_slice].size(); k++)
          if (recent_sets[candidate_slice][k] == candidate_set)
            recent = 1'b1;
        if (candidate_slice == slice && !recent)
          candidates.push_back(job_ids[i]);
        else if (!recent)
          relaxed.push_back(job_ids[i]);
        else
          conflicting.push_back(job_ids[i]);
      end
      if (candidates.size() == 0)
        candidates = relaxed;
      if (candidates.size() == 0) begin
        candidates = conflicting;
        fallbacks++;
      end
      if (candidates.size() == 0)
        return 1'b0;
      job = candidates[random.range(0, candidates.size() - 1)];
      entry = model.jobs[job];
      target = (job + int'(entry.next_chunk)) % SLICES;
      set = (job ^ int'(entry.next_chunk)) & 31;
      recent_sets[target].push_back(set);
      if (recent_sets[target].size() > 3)
        void'(recent_sets[target].pop_front());
      order = entry.children;
      order.shuffle();
      foreach (order[i]) begin
        AcmPacket packet;
        packet = new(next_id++, 8'(job), entry.next_chunk, 5'(order[i]));
        packet.fill(random);
        slots[target][filled[target]++] = packet;
      end
      entry.next_chunk = entry.next_chunk + 16'd1;
      return 1'b1;
    endfunction

    function bit drained();
      foreach (slots[s])
        if (slots[s].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // After a stop, a stream skips the slots that were never filled, so that every
    // packet of a chunk already listed is still sent
    function AcmPacket next(int stream);
      int slice;
      int slot;
      AcmPacket packet;
      for (int step = 0; step < 64; step++) begin
        slot = slot_of_stream[stream];
        slice = (stream + slot) % SLICES;
        for (int tries = 0; tries < 16 && filled[slice] <= slot; tries++)
          if (!grow(slice))
            break;
        if (filled[slice] > slot) begin
          packet = slots[slice][slot];
          slots[slice].delete(slot);
          slot_of_stream[stream]++;
          return packet;
        end
        if (!stop || drained())
          return null;
        slot_of_stream[stream]++;
      end
      return null;
    endfunction
  endclass

  // Uniform random traffic over a pool of open chunks
  class AcmTraffic;
    AcmModel model;
    AcmRandom random;
    int job_ids[$];
    AcmPacket pending[$];
    int chunks_open;
    int target_open;
    int set_open[32];
    int gap_percent;
    int next_id;
    bit stop;

    function new(AcmModel model, AcmRandom random, int first_id);
      this.model = model;
      this.random = random;
      next_id = first_id;
      target_open = 12;
    endfunction

    // Open chunks from random jobs while the window and set limits allow
    function void open_chunks();
      int tries;
      tries = 0;
      while (!stop && count_open() < target_open && tries < 16) begin
        int job;
        AcmJob entry;
        int set;
        int order[$];
        tries++;
        job = job_ids[random.range(0, job_ids.size() - 1)];
        entry = model.jobs[job];
        if (entry.open_span() >= 15)
          continue;
        set = (job ^ int'(entry.next_chunk)) & 31;
        if (set_open_count(set) >= 4)
          continue;
        order = entry.children;
        order.shuffle();
        foreach (order[i]) begin
          AcmPacket packet;
          packet = new(next_id++, 8'(job), entry.next_chunk, 5'(order[i]));
          packet.fill(random);
          packet.gap_percent = gap_percent;
          pending.push_back(packet);
        end
        entry.next_chunk = entry.next_chunk + 16'd1;
      end
    endfunction

    function int count_open();
      int count;
      count = 0;
      foreach (job_ids[i])
        count += model.jobs[job_ids[i]].open_span();
      return count;
    endfunction

    function int set_open_count(int set);
      int count;
      count = 0;
      foreach (job_ids[i]) begin
        AcmJob entry;
        entry = model.jobs[job_ids[i]];
        for (bit [15:0] c = entry.base; c != entry.next_chunk; c++)
          if (!entry.done.exists(int'(c)) && ((entry.id ^ int'(c)) & 31) == set)
            count++;
      end
      return count;
    endfunction

    function AcmPacket next(int stream);
      int pick;
      AcmPacket packet;
      open_chunks();
      if (pending.size() == 0)
        return null;
      pick = random.range(0, pending.size() - 1);
      packet = pending[pick];
      pending.delete(pick);
      return packet;
    endfunction
  endclass

endpackage
