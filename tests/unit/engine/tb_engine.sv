// Unit testbench of the decompression engine, with its own encoder and reference decoder.
`timescale 1ns/1ps
module tb_engine;

  localparam int SEGMENTS_MAX = 1300;
  localparam int DISCARD_GROUP = 11;

  logic         clk;
  logic         reset;
  logic         cxl_reset;
  logic         seg_valid;
  logic         seg_ready;
  logic         seg_raw;
  logic [7:0]   seg_tag;
  logic [4:0]   seg_chunks;
  logic         seg_discard;
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         line_valid;
  logic         line_ready;
  logic [511:0] line_data;
  logic [7:0]   line_tag;
  logic [3:0]   line_index;
  logic         line_poison;
  logic         line_discard;
  logic         count_err;

  dru_engine dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .cxl_reset    (cxl_reset),
    .seg_valid    (seg_valid),
    .seg_ready    (seg_ready),
    .seg_raw      (seg_raw),
    .seg_tag      (seg_tag),
    .seg_chunks   (seg_chunks),
    .seg_discard  (seg_discard),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .line_valid   (line_valid),
    .line_ready   (line_ready),
    .line_data    (line_data),
    .line_tag     (line_tag),
    .line_index   (line_index),
    .line_poison  (line_poison),
    .line_discard (line_discard),
    .count_err    (count_err)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // SEGMENT STORE
  byte unsigned work [$];                 // stream being built
  byte unsigned chunk_bytes [$];          // chunk bytes of every segment, back to back
  byte unsigned expect_bytes [$];         // 1024 expected bytes per segment
  byte unsigned reference [1024];
  int           seg_offset [SEGMENTS_MAX];
  int           seg_chunk_count [SEGMENTS_MAX];
  bit           seg_is_raw [SEGMENTS_MAX];
  bit           seg_drop [SEGMENTS_MAX];
  int           seg_error [SEGMENTS_MAX]; // error position, 1024 for a good segment
  int           seg_pressure [SEGMENTS_MAX];
  int           segments;
  int           malformed;
  int           position;
  string        group_name [$];
  int           group_first [$];

  function automatic void start_group(string name);
    group_name.push_back(name);
    group_first.push_back(segments);
  endfunction

  function automatic void put_literal(int length);
    work.push_back(8'(length - 1));
    for (int i = 0; i < length; i++) begin
      work.push_back(8'($urandom));
    end
    position += length;
  endfunction

  function automatic void put_literals(int length);
    while (length > 0) begin
      int part;
      part = length > 128 ? 128 : length;
      put_literal(part);
      length -= part;
    end
  endfunction

  function automatic void put_match(int length, int distance);
    int code;
    code = distance - 1;
    work.push_back(8'(8'h80 | ((length - 3) << 2) | (code >> 8)));
    work.push_back(8'(code & 255));
    position += length;
  endfunction

  // The format's reference decoder. Returns the error position, 1024 when none.
  function automatic int decode(bit raw, int available);
    int at;
    int pointer;
    at = 0;
    pointer = 0;
    for (int i = 0; i < 1024; i++) begin
      reference[i] = 8'd0;
    end
    if (raw) begin
      for (int i = 0; i < 1024; i++) begin
        if (i >= available) begin
          return i;
        end
        reference[i] = work[i];
      end
      return 1024;
    end
    while (at < 1024) begin
      int header;
      int length;
      int distance;
      if (pointer >= available) begin
        return at;
      end
      header = int'(work[pointer]);
      if (header < 128) begin
        length = header + 1;
        if (at + length > 1024) begin
          return at;
        end
        for (int i = 0; i < length; i++) begin
          if (pointer + 1 + i >= available) begin
            return at + i;
          end
          reference[at + i] = work[pointer + 1 + i];
        end
        pointer += 1 + length;
        at += length;
      end else begin
        if (pointer + 1 >= available) begin
          return at;
        end
        length = ((header >> 2) & 31) + 3;
        distance = ((header & 3) << 8 | int'(work[pointer + 1])) + 1;
        if (distance > at || at + length > 1024) begin
          return at;
        end
        for (int i = 0; i < length; i++) begin
          reference[at + i] = reference[at + i - distance];
        end
        pointer += 2;
        at += length;
      end
    end
    return 1024;
  endfunction

  // Pads or cuts the stream to whole chunks and stores it with its expected lines.
  function automatic void store(bit raw, int chunks, bit drop, int pressure);
    int error;
    if (chunks == 0) begin
      chunks = (work.size() + 63) / 64;
    end
    if (chunks > 16) begin
      $display("BENCH FAIL stream of %0d bytes does not fit", work.size());
      $fatal(1);
    end
    while (work.size() < 64 * chunks) begin
      work.push_back(8'($urandom));
    end
    while (work.size() > 64 * chunks) begin
      void'(work.pop_back());
    end
    error = decode(raw, 64 * chunks);
    seg_offset[segments] = chunk_bytes.size();
    seg_chunk_count[segments] = chunks;
    seg_is_raw[segments] = raw;
    seg_drop[segments] = drop;
    seg_error[segments] = error;
    seg_pressure[segments] = pressure;
    if (error != 1024) begin
      malformed++;
    end
    foreach (work[i]) begin
      chunk_bytes.push_back(work[i]);
    end
    for (int i = 0; i < 1024; i++) begin
      expect_bytes.push_back(reference[i]);
    end
    segments++;
    work.delete();
    position = 0;
  endfunction

  // Long matches up to the given output position, which keeps the stream short.
  function automatic void finish_output(int upto);
    while (upto - position >= 3) begin
      int far;
      far = position > 1024 ? 1024 : position;
      put_match(upto - position > 34 ? 34 : upto - position, $urandom_range(1, far));
    end
    if (upto > position) begin
      put_literal(upto - position);
    end
  endfunction

  // RANDOM TOKENS
  function automatic void put_random_tokens(int upto, int short_bias);
    while (position < upto) begin
      int left;
      left = upto - position;
      if (work.size() > 760 && position >= 1) begin
        finish_output(upto);
      end else if (position == 0 || left < 3 || $urandom_range(0, 2) == 0) begin
        int length;
        length = $urandom_range(0, 3) == 0 ? $urandom_range(1, 128) : $urandom_range(1, 12);
        put_literal(length > left ? left : length);
      end else begin
        int length;
        int distance;
        int far;
        length = $urandom_range(3, 34);
        if (short_bias != 0 && $urandom_range(0, 1) == 0) begin
          length = $urandom_range(3, 6);
        end
        if (length > left) begin
          length = left;
        end
        far = position > 1024 ? 1024 : position;
        distance = $urandom_range(0, 1) == 0 ? $urandom_range(1, far > 40 ? 40 : far) : $urandom_range(1, far);
        put_match(length, distance);
      end
    end
  endfunction

  // Literals that bring the stream to exactly the given size.
  function automatic void fill_stream(int size);
    while (size - work.size() >= 11) begin
      put_literal(8);
    end
    if (size - work.size() >= 2) begin
      put_literal(size - work.size() - 1);
    end
  endfunction

  // STIMULUS PLAN
  int lengths [12] = '{3, 4, 5, 7, 8, 9, 12, 16, 17, 24, 33, 34};

  initial begin
    segments = 0;
    malformed = 0;
    position = 0;

    start_group("raw, full rate");
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 1024; i++) begin
        work.push_back(8'($urandom));
      end
      store(1'b1, 16, 1'b0, 0);
    end

    start_group("long literals, full rate");
    for (int s = 0; s < 2; s++) begin
      put_literals(896);
      for (int i = 0; i < 4; i++) begin
        put_match(32, $urandom_range(1, 1024 - position));
      end
      store(1'b0, 0, 1'b0, 0);
    end

    start_group("long matches, full rate");
    for (int s = 0; s < 2; s++) begin
      put_literal(32);
      while (position < 1024 - 34) begin
        put_match(32, $urandom_range(1, position > 1024 ? 1024 : position));
      end
      put_literals(1024 - position);
      store(1'b0, 0, 1'b0, 0);
    end

    // Every distance from 1 to 40 at every alignment of the match, after a
    // literal of every length from 1 to 8, for a set of match lengths.
    start_group("distance sweep");
    for (int distance = 1; distance <= 40; distance++) begin
      int pair;
      pair = 0;
      while (pair < 8 * 8 * 12) begin
        put_literal(40);
        while (pair < 8 * 8 * 12 && position < 1024 - 60 && work.size() < 860) begin
          int alignment;
          int lead;
          int length;
          int gap;
          alignment = pair % 8;
          lead = (pair / 8) % 8 + 1;
          length = lengths[pair / 64];
          gap = (alignment - (position + lead)) & 7;
          if (gap != 0) begin
            put_literal(gap);
          end
          put_literal(lead);
          put_match(length, distance);
          pair++;
        end
        finish_output(1024);
        store(1'b0, 0, 1'b0, distance % 3);
      end
    end

    start_group("back-to-back short matches");
    for (int s = 0; s < 40; s++) begin
      put_literal(48);
      while (position < 1024 - 8) begin
        put_match($urandom_range(3, 5), $urandom_range(1, 48));
      end
      put_literals(1024 - position);
      store(1'b0, 0, 1'b0, s % 3);
    end

    start_group("random streams");
    for (int s = 0; s < 150; s++) begin
      put_random_tokens(1024, s % 2);
      store(1'b0, 0, 1'b0, s % 3);
    end

    start_group("malformed: distance beyond the output");
    for (int s = 0; s < 24; s++) begin
      int at;
      at = s < 8 ? s * 64 + $urandom_range(0, 3) : $urandom_range(0, 1000);
      put_random_tokens(at, 0);
      put_match($urandom_range(3, 34), position + $urandom_range(1, 1024 - position > 8 ? 8 : 1024 - position));
      put_random_tokens(1024, 0);
      store(1'b0, 0, 1'b0, s % 3);
    end

    start_group("malformed: token past the segment");
    for (int s = 0; s < 16; s++) begin
      int left;
      put_random_tokens(1024 - $urandom_range(1, 40), 0);
      left = 1024 - position;
      if (s % 2 == 0 || left + 1 > 34 || position < 1) begin
        put_literal(left + $urandom_range(1, 8) > 128 ? 128 : left + $urandom_range(1, 8));
      end else begin
        put_match(left + 1 < 3 ? 3 : left + 1, 1);
      end
      store(1'b0, 0, 1'b0, s % 3);
    end

    start_group("malformed: stream ends early");
    for (int s = 0; s < 40; s++) begin
      int keep;
      put_random_tokens(1024, 0);
      keep = (work.size() + 63) / 64 - 1 - $urandom_range(0, 3);
      if (keep < 1) begin
        keep = 1;
      end
      store(1'b0, keep, 1'b0, s % 3);
    end

    // Stream ends that fall on a literal header, on the first byte of a
    // match, and inside literal data with 1 to 30 bytes left, where the error
    // position falls on a line boundary or one byte before it.
    start_group("malformed: directed stream ends");
    for (int s = 0; s < 48; s++) begin
      int cut;
      cut = 64 * (1 + s % 8);
      put_literal(40);
      if (s < 8) begin
        fill_stream(cut - 1);
        put_literal(20);
      end else if (s < 16) begin
        fill_stream(cut - 1);
        put_match(20, 3);
      end else begin
        int left;
        int need;
        int first;
        int second;
        left = s % 3 == 0 ? 30 : 1 + (s % 8);
        fill_stream(cut - 7 - left);
        need = (64 - (position + left + (s % 2)) % 64) % 64;
        if (need < 9) begin
          need += 64;
        end
        first = need - 6 > 34 ? 34 : need - 6;
        second = need - first - 3 > 34 ? 34 : need - first - 3;
        put_match(first, 8);
        put_match(second, 8);
        put_match(need - first - second, 8);
        put_literal(120);
      end
      put_random_tokens(1024, 0);
      store(1'b0, cut / 64, 1'b0, s % 3);
    end

    start_group("malformed: raw segment short of chunks");
    for (int s = 0; s < 3; s++) begin
      for (int i = 0; i < 1024; i++) begin
        work.push_back(8'($urandom));
      end
      store(1'b1, 15 - 5 * s, 1'b0, s % 3);
    end

    start_group("discard and link reset");
    for (int s = 0; s < 12; s++) begin
      put_random_tokens(1024, 0);
      store(1'b0, 0, s % 4 == 1, 2);
    end

    // Streams of one chunk let the next segment be taken while the last line
    // of the one before still waits.
    start_group("one-chunk segments under back-pressure");
    for (int s = 0; s < 24; s++) begin
      put_literal(8);
      finish_output(1024);
      store(1'b0, 0, s % 5 == 2, 2);
      if (s % 6 == 5) begin
        put_literal(8);
        put_match(34, 9);
        store(1'b0, 1, 1'b0, 2);
      end
    end

    start_group("starved input");
    for (int s = 0; s < 24; s++) begin
      if (s % 4 == 0) begin
        for (int i = 0; i < 1024; i++) begin
          work.push_back(8'($urandom));
        end
        store(1'b1, 16, 1'b0, 3);
      end else if (s % 4 == 1) begin
        while (position < 880) begin
          put_literal($urandom_range(8, 24));
        end
        finish_output(1024);
        store(1'b0, 0, 1'b0, 3);
      end else begin
        put_random_tokens(1024, 0);
        store(1'b0, 0, 1'b0, 3);
      end
    end

    start_group("mixed tail");
    for (int s = 0; s < 20; s++) begin
      if (s % 4 == 0) begin
        for (int i = 0; i < 1024; i++) begin
          work.push_back(8'($urandom));
        end
        store(1'b1, 16, 1'b0, 1);
      end else begin
        put_random_tokens(1024, 1);
        store(1'b0, 0, 1'b0, 1);
      end
    end
  end

  // SEGMENTS AND BEATS
  // Pressure 0 runs at full rate, 1 adds gaps on both sides, 2 holds
  // line_ready low for long stretches, and 3 starves the input of beats.
  int     offered;
  int     beat_segment;
  int     beat_next;
  int     beat_total;
  int     accepted_queue [$];
  int     cycle;
  int     reset_pulses;
  int     pulse_left;

  always @(posedge clk) begin
    if (reset) begin
      seg_valid    <= 1'b0;
      beat_valid   <= 1'b0;
      offered      <= 0;
      beat_segment <= -1;
      beat_next    <= 0;
      beat_total   <= 0;
    end else begin
      int next_beat;
      int next_total;
      int next_segment;
      next_beat = beat_next;
      next_total = beat_total;
      next_segment = beat_segment;

      if (seg_valid && seg_ready) begin
        accepted_queue.push_back(offered);
        offered <= offered + 1;
        seg_valid <= 1'b0;
      end
      if ((!seg_valid || seg_ready) && offered + (seg_valid ? 1 : 0) < segments) begin
        int s;
        s = offered + (seg_valid ? 1 : 0);
        if (seg_pressure[s] == 0 || $urandom_range(0, 3) == 0) begin
          seg_valid   <= 1'b1;
          seg_raw     <= seg_is_raw[s];
          seg_tag     <= 8'(s * 7 + 3);
          seg_chunks  <= 5'(seg_chunk_count[s]);
          seg_discard <= seg_drop[s];
        end
      end

      if (beat_valid && beat_ready) begin
        next_beat++;
      end
      if (next_beat == next_total && accepted_queue.size() > 0) begin
        next_segment = accepted_queue.pop_front();
        next_beat = 0;
        next_total = 2 * seg_chunk_count[next_segment];
      end
      if (beat_valid && !beat_ready) begin
        beat_valid <= 1'b1;
      end else if (next_beat < next_total && (seg_pressure[next_segment] == 0
                   || (seg_pressure[next_segment] == 3 ? $urandom_range(0, 7) == 0 : $urandom_range(0, 2) != 0))) begin
        beat_valid <= 1'b1;
        for (int i = 0; i < 32; i++) begin
          beat_data[8*i +: 8] <= chunk_bytes[seg_offset[next_segment] + 32 * next_beat + i];
        end
      end else begin
        beat_valid <= 1'b0;
        beat_data  <= {8{$urandom}};
      end
      beat_next <= next_beat;
      beat_total <= next_total;
      beat_segment <= next_segment;
    end
  end

  // LINE CHECK
  int  line_segment;
  int  line_next;
  int  errors;
  int  errors_counted;
  int  accepted;
  bit  drop_seen [SEGMENTS_MAX];
  int  stall;
  bit  held_valid;
  logic [511:0] held_data;
  int  first_full_line;
  int  last_full_line;
  int  full_lines;
  bit  ready_held;

  always @(posedge clk) begin
    cycle++;
    if (!reset) begin
      if (seg_valid && seg_ready) begin
        drop_seen[accepted] = seg_discard || cxl_reset;
        accepted++;
      end
      if (cxl_reset) begin
        for (int s = line_segment; s < accepted; s++) begin
          drop_seen[s] = 1'b1;
        end
      end
      if (count_err) begin
        errors_counted++;
      end
      if (held_valid && !(line_valid && line_data == held_data)) begin
        $display("ERROR line changed while waiting, cycle %0d", cycle);
        errors++;
      end
      held_valid = line_valid && !line_ready;
      if (ready_held && !beat_ready) begin
        $display("ERROR beat_ready fell without a taken beat, cycle %0d", cycle);
        errors++;
      end
      ready_held = beat_ready && !beat_valid;
      held_data = line_data;
      if (line_valid && line_ready) begin
        int s;
        bit poison;
        s = line_segment;
        poison = line_next >= seg_error[s] / 64;
        if (s >= segments) begin
          $display("ERROR line beyond the last segment");
          errors++;
        end else begin
          if (line_tag != 8'(s * 7 + 3) || line_index != 4'(line_next) || line_poison != poison
              || line_discard != drop_seen[s]) begin
            $display("ERROR segment %0d line %0d: tag %0d index %0d poison %0d discard %0d, expected poison %0d discard %0d",
                     s, line_next, line_tag, line_index, line_poison, line_discard, poison, drop_seen[s]);
            errors++;
          end
          for (int i = 0; i < 64; i++) begin
            byte unsigned want;
            want = poison ? 8'd0 : expect_bytes[1024 * s + 64 * line_next + i];
            if (line_data[8*i +: 8] != want) begin
              $display("ERROR segment %0d line %0d byte %0d: %02x, expected %02x (error at %0d)",
                       s, line_next, i, line_data[8*i +: 8], want, seg_error[s]);
              errors++;
              break;
            end
          end
        end
        if (seg_pressure[s] == 0 && s < 8) begin
          if (full_lines == 0) begin
            first_full_line = cycle;
          end
          last_full_line = cycle;
          full_lines++;
        end
        line_next++;
        if (line_next == 16) begin
          line_next = 0;
          line_segment++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      line_ready <= 1'b0;
      stall = 0;
    end else if (line_segment < segments && seg_pressure[line_segment] == 2) begin
      if (stall > 0) begin
        stall--;
        line_ready <= 1'b0;
      end else if ($urandom_range(0, 15) == 0) begin
        stall = $urandom_range(5, 60);
        line_ready <= 1'b0;
      end else begin
        line_ready <= 1'b1;
      end
    end else if (line_segment < segments && seg_pressure[line_segment] == 1) begin
      line_ready <= $urandom_range(0, 2) != 0;
    end else begin
      line_ready <= 1'b1;
    end
  end

  // LINK RESET PULSES
  // Driven at the falling edge, so that some pulses end exactly in the cycle
  // in which a segment is taken.
  always @(negedge clk) begin
    if (reset) begin
      cxl_reset <= 1'b0;
      reset_pulses <= 0;
      pulse_left <= 0;
    end else if (pulse_left > 0) begin
      pulse_left <= pulse_left - 1;
    end else if (line_segment >= group_first[DISCARD_GROUP] && line_segment < group_first[DISCARD_GROUP] + 10 && !cxl_reset
                 && (seg_valid && seg_ready ? $urandom_range(0, 1) == 0 : $urandom_range(0, 60) == 0)) begin
      cxl_reset <= 1'b1;
      pulse_left <= seg_valid && seg_ready ? 0 : $urandom_range(0, 3);
      reset_pulses <= reset_pulses + 1;
    end else begin
      cxl_reset <= 1'b0;
    end
  end

  // RUN
  initial begin
    int limit;
    int wait_cycles;
    cycle = 0;
    errors = 0;
    errors_counted = 0;
    accepted = 0;
    line_segment = 0;
    line_next = 0;
    held_valid = 1'b0;
    ready_held = 1'b0;
    full_lines = 0;
    reset = 1'b1;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    limit = 400 * segments + 2000;
    wait_cycles = 0;
    while (line_segment < segments && wait_cycles < limit) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (20) @(posedge clk);

    for (int g = 0; g < group_name.size(); g++) begin
      int last;
      last = g + 1 < group_name.size() ? group_first[g + 1] : segments;
      $display("group %-42s segments %4d to %4d", group_name[g], group_first[g], last - 1);
    end
    $display("segments %0d, malformed %0d, errors counted %0d, link reset pulses %0d",
             segments, malformed, errors_counted, reset_pulses);
    $display("full-rate lines %0d in %0d cycles: %0.2f cycles per line, %0.2f bytes per cycle",
             full_lines, last_full_line - first_full_line,
             real'(last_full_line - first_full_line) / real'(full_lines - 1),
             64.0 * real'(full_lines - 1) / real'(last_full_line - first_full_line));
    // One piece per cycle and one idle cycle between segments: 129 cycles per
    // 16 lines.
    if (real'(last_full_line - first_full_line) / real'(full_lines - 1) > 129.0 / 16.0 + 0.01) begin
      $display("ERROR full-rate segments slower than 129 cycles per segment");
      errors++;
    end
    if (line_segment != segments) begin
      $display("ERROR timed out after %0d cycles with %0d of %0d segments out", wait_cycles, line_segment, segments);
      errors++;
    end
    if (errors_counted != malformed) begin
      $display("ERROR %0d error pulses for %0d malformed segments", errors_counted, malformed);
      errors++;
    end
    if (line_valid) begin
      $display("ERROR line left over");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
