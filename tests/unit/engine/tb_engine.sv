// Unit testbench of the decompression engine, with its own encoder and reference decoder.
`timescale 1ns/1ps
module tb_engine;

  localparam int SEGMENTS_MAX = 2400;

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
  int           seg_cycles [SEGMENTS_MAX];     // cycles by the rate rule, 0 when not rated
  int           seg_padding [SEGMENTS_MAX];    // chunk bytes after the token that ends the segment
  int           seg_shared [SEGMENTS_MAX];     // pieces of two tokens
  int           seg_waits [SEGMENTS_MAX];      // pieces cut short by the macros
  int           seg_last_cycle [SEGMENTS_MAX]; // cycle in which line 15 was taken
  int           segments;
  int           malformed;
  int           position;
  string        group_name [$];
  int           group_first [$];
  int           discard_first;

  // TOKENS OF EVERY SEGMENT
  bit           token_match [$];
  int           token_length [$];
  int           token_distance [$];
  int           token_mark;                    // first token of the segment being built

  function automatic void start_group(string name);
    group_name.push_back(name);
    group_first.push_back(segments);
  endfunction

  function automatic void put_literal(int length);
    token_match.push_back(1'b0);
    token_length.push_back(length);
    token_distance.push_back(0);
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
    token_match.push_back(1'b1);
    token_length.push_back(length);
    token_distance.push_back(distance);
    code = distance - 1;
    work.push_back(8'(8'h80 | ((length - 3) << 2) | (code >> 8)));
    work.push_back(8'(code & 255));
    position += length;
  endfunction

  // The format's reference decoder. Returns the error position, 1024 when none,
  // and leaves the stream bytes that it used.
  int decode_used;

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
      decode_used = 1024;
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
    decode_used = pointer;
    return 1024;
  endfunction

  // RATE RULE
  // A match part that starts at output byte start, in a piece that starts at
  // byte piece, needs the history macros when its first source byte lies
  // before the two words ahead of the piece's first word.
  function automatic bit from_macros(int token, int start, int piece);
    return token_match[token] && start - token_distance[token] < (piece & ~7) - 16;
  endfunction

  // Pieces that the rule makes of the given tokens. Also leaves the start of
  // the last piece when it can still take a second part, else -1, and the
  // pieces of two tokens and those cut short because both parts need the
  // macros.
  int rule_open;
  int rule_shared;
  int rule_waits;

  function automatic int rule_pieces(int first, int count);
    int pieces;
    int index;
    int left;
    int at;
    pieces = 0;
    index = 0;
    at = 0;
    rule_open = -1;
    rule_shared = 0;
    rule_waits = 0;
    left = count > 0 ? token_length[first] : 0;
    while (index < count) begin
      int piece;
      int part;
      bit history;
      piece = at;
      part = left < 8 ? left : 8;
      history = from_macros(first + index, at, piece);
      pieces++;
      at += part;
      left -= part;
      rule_open = -1;
      if (left == 0) begin
        index++;
        if (index < count) begin
          left = token_length[first + index];
        end
        if (part < 8 && index == count) begin
          rule_open = piece;
        end else if (part < 8 && history && from_macros(first + index, at, piece)) begin
          rule_waits++;
        end else if (part < 8) begin
          rule_shared++;
          part = 8 - part < left ? 8 - part : left;
          at += part;
          left -= part;
          if (left == 0) begin
            index++;
            if (index < count) begin
              left = token_length[first + index];
            end
          end
        end
      end
    end
    return pieces;
  endfunction

  // Cycles of a good segment: 32 for a raw one, the rule's pieces for a
  // compressed one, over the tokens up to byte 1,024.
  function automatic int segment_cycles(bit raw);
    int count;
    int bytes;
    if (raw) begin
      return 32;
    end
    count = 0;
    bytes = 0;
    while (bytes < 1024 && token_mark + count < token_match.size()) begin
      bytes += token_length[token_mark + count];
      count++;
    end
    if (bytes != 1024) begin
      $display("BENCH FAIL good segment %0d with tokens of %0d bytes", segments, bytes);
      $fatal(1);
    end
    return rule_pieces(token_mark, count);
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
    seg_cycles[segments] = error == 1024 ? segment_cycles(raw) : 0;
    seg_padding[segments] = error == 1024 ? 64 * chunks - decode_used : 0;
    seg_shared[segments] = error == 1024 && !raw ? rule_shared : 0;
    seg_waits[segments] = error == 1024 && !raw ? rule_waits : 0;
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
    token_mark = token_match.size();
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

  // PIECE CONTROL
  function automatic void construction_fail(string what);
    $display("BENCH FAIL segment %0d at byte %0d: %s", segments, position, what);
    $fatal(1);
  endfunction

  function automatic int open_piece();
    void'(rule_pieces(token_mark, token_match.size() - token_mark));
    return rule_open;
  endfunction

  // Literals that end the open piece, then shift the next piece start to
  // the given byte of a word. A pair of short literals always closes a
  // piece, because a piece never takes a third token.
  function automatic void align_piece(int alignment);
    int shift;
    if (open_piece() >= 0) begin
      put_literal(8 - (position - rule_open));
    end
    shift = (alignment - position) & 7;
    if (shift == 1) begin
      put_literal(1);
      put_literal(1);
      shift = 7;
    end
    if (shift != 0) begin
      put_literal(shift - 1);
      put_literal(1);
    end
    if (open_piece() >= 0 || position % 8 != alignment) begin
      construction_fail("piece not aligned");
    end
  endfunction

  // Literals of 8 and 16 bytes that add exactly the given stream bytes and
  // leave the piece start where it was. Needs at least 136 bytes.
  function automatic void fill_closed(int bytes);
    int longer;
    longer = 0;
    while ((bytes - 17 * longer) % 9 != 0) begin
      longer++;
    end
    for (int i = 0; i < longer; i++) begin
      put_literal(16);
    end
    for (int i = 0; i < (bytes - 17 * longer) / 9; i++) begin
      put_literal(8);
    end
  endfunction

  // A first token whose last f bytes open a piece at the current byte: a
  // literal of f bytes, or a match of f + 8 bytes at a distance that does
  // or does not need the macros.
  function automatic void put_first_part(int f, bit match, bit far);
    int alignment;
    alignment = position % 8;
    if (!match) begin
      put_literal(f);
    end else if (far) begin
      put_match(f + 8, $urandom_range(17 + alignment, position > 1024 ? 1024 : position));
    end else begin
      put_match(f + 8, $urandom_range(1, 16 + alignment));
    end
    if (open_piece() < 0 || position - rule_open != f) begin
      construction_fail("first part does not open a piece");
    end
  endfunction

  function automatic void expect_error(int at);
    if (seg_error[segments - 1] != at) begin
      $display("BENCH FAIL segment %0d: reference error at %0d, built for %0d", segments - 1, seg_error[segments - 1], at);
      $fatal(1);
    end
  endfunction

  // TOKEN BOUNDARY CASES
  // Case c sets the piece alignment p, the bytes f of the first token in the
  // shared piece (0 puts the boundary on the piece start) and the distance d.
  // Kind 0 is literal then match, 1 match then literal, 2 and 3 match then
  // match with a first match that does not or does need the macros.
  int second_lengths [8] = '{3, 4, 5, 6, 8, 11, 17, 34};

  function automatic int tail_match(int f, int d);
    if (f == 0) begin
      return 8 * (1 + d % 2);
    end
    return f < 3 || d % 2 == 1 ? f + 8 : f;
  endfunction

  function automatic void put_boundary_case(int kind, int c);
    int p;
    int f;
    int d;
    int first;
    p = c % 8;
    f = (c / 8) % 8;
    d = (c / 64) % 32 + 1;
    align_piece(p);
    if (kind == 0) begin
      put_literal(f == 0 ? 8 : f);
    end else if (kind == 1) begin
      put_match(tail_match(f, d), d);
    end else begin
      if (kind == 2) begin
        first = 1 + (d * 5 + f) % (16 + p);
      end else if (d % 4 == 0) begin
        first = $urandom_range(17 + p, position > 1024 ? 1024 : position);
      end else begin
        first = 17 + p + (d * 3 + f) % (24 - p);
      end
      put_match(tail_match(f, d), first);
    end
    if (f == 0 ? open_piece() >= 0 : open_piece() < 0 || position - rule_open != f) begin
      construction_fail("first token does not end as built");
    end
    if (kind == 1) begin
      put_literal(1 + (p + f + d) % 12);
    end else begin
      put_match(second_lengths[(p + f + d) % 8], d);
    end
  endfunction

  function automatic void boundary_group(int kind, int cases);
    int c;
    c = 0;
    while (c < cases) begin
      put_literal(40);
      while (c < cases && position < 1024 - 90 && work.size() < 900) begin
        put_boundary_case(kind, c);
        c++;
      end
      finish_output(1024);
      store(1'b0, 0, 1'b0, 0);
    end
  endfunction

  // STIMULUS PLAN
  int lengths [12] = '{3, 4, 5, 7, 8, 9, 12, 16, 17, 24, 33, 34};
  bit [15:0] raw_pattern = 16'b1000_1110_0100_1101;

  initial begin
    segments = 0;
    malformed = 0;
    position = 0;
    token_mark = 0;
    discard_first = 0;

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

    start_group("raw and compressed back to back");
    for (int s = 0; s < 16; s++) begin
      if (raw_pattern[s]) begin
        for (int i = 0; i < 1024; i++) begin
          work.push_back(8'($urandom));
        end
        store(1'b1, 16, 1'b0, 0);
      end else if (s % 3 == 0) begin
        put_literal(32);
        while (position < 1024 - 34) begin
          put_match(32, $urandom_range(1, position));
        end
        put_literals(1024 - position);
        store(1'b0, 0, 1'b0, 0);
      end else begin
        put_random_tokens(1024, s % 2);
        store(1'b0, 0, 1'b0, 0);
      end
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

    start_group("literal then match at every boundary");
    boundary_group(0, 2048);

    start_group("match then literal at every boundary");
    boundary_group(1, 2048);

    start_group("match then match at every boundary");
    boundary_group(2, 2048);
    boundary_group(3, 2048);

    // A match on a piece start after pieces whose words are written at the
    // edge of its read: full pieces of a literal, two-byte pieces of literal
    // pairs, and full pieces of a far match.
    start_group("R1: words written at the read edge");
    for (int c = 0; c < 8 * 33 * 3;) begin
      put_literal(48);
      while (c < 8 * 33 * 3 && position < 1024 - 100 && work.size() < 900) begin
        int p;
        int d;
        int run;
        p = c % 8;
        d = 8 + (c / 8) % 33;
        run = c / 264;
        align_piece(p);
        if (run == 0) begin
          put_literal(24);
        end else if (run == 1) begin
          for (int i = 0; i < 16; i++) begin
            put_literal(1);
          end
        end else begin
          put_match(24, 41 + c % 7);
        end
        put_match(c % 2 == 0 ? 16 : 34, d);
        c++;
      end
      finish_output(1024);
      store(1'b0, 0, 1'b0, 0);
    end

    // A literal then a distance-1 match, and two short matches in one word
    // with each of them near or far.
    start_group("R2: short matches in one word");
    for (int c = 0; c < 8 * 8 * 5;) begin
      put_literal(48);
      while (c < 8 * 8 * 5 && position < 1024 - 80 && work.size() < 900) begin
        int p;
        int f;
        int form;
        p = c % 8;
        f = (c / 8) % 8;
        form = c / 64;
        align_piece(p);
        if (form == 0) begin
          put_literal(f == 0 ? 8 : f);
          put_match(3 + c % 6, 1);
        end else begin
          put_match(f < 3 ? f + 8 : f, form % 2 == 1 ? 1 + c % 8 : 17 + p + c % 8);
          put_match(3, form < 3 ? 1 + c % 8 : 17 + p + f + c % 8);
        end
        c++;
      end
      finish_output(1024);
      store(1'b0, 0, 1'b0, 0);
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

    start_group("random streams, full rate");
    for (int s = 0; s < 40; s++) begin
      put_random_tokens(1024, s % 2);
      store(1'b0, 0, 1'b0, 0);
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

    // The error lies in the second token of a shared piece, whose first part
    // is the tail of a literal or of a near or far match.
    start_group("malformed: shared piece, distance beyond the output");
    for (int c = 0; c < 112; c++) begin
      int at;
      put_random_tokens(64 * (c % 12) + $urandom_range(40, 60), 0);
      align_piece(c % 8);
      put_first_part(1 + (c / 8) % 7, c >= 56, c % 4 == 3);
      at = position;
      put_match($urandom_range(3, 34), at + $urandom_range(1, 1024 - at > 8 ? 8 : 1024 - at));
      put_random_tokens(1024, 0);
      store(1'b0, 0, 1'b0, c % 3);
      expect_error(at);
    end

    start_group("malformed: shared piece, token past the segment");
    for (int c = 0; c < 112; c++) begin
      int at;
      int over;
      put_random_tokens(1024 - 64 - $urandom_range(0, 40), 0);
      align_piece(c % 8);
      while (position < 1000) begin
        put_literal(8);
      end
      put_first_part(1 + (c / 8) % 7, c >= 56, c % 4 == 3);
      at = position;
      over = 1024 - at + $urandom_range(1, 8);
      if (c % 2 == 0) begin
        put_literal(over);
      end else begin
        put_match(over < 3 ? 3 : over, $urandom_range(1, at));
      end
      store(1'b0, 0, 1'b0, c % 3);
      expect_error(at);
    end

    // The chunks end on the first byte of a match header, just before a
    // literal header, or after a literal header and 0 to 10 of its bytes.
    start_group("malformed: shared piece, stream ends in the token");
    for (int c = 0; c < 168; c++) begin
      int f;
      int form;
      int kept;
      int chunks;
      int at;
      bit match;
      f = 1 + (c / 8) % 7;
      form = c / 56;
      match = (c / 8 + form) % 2 == 1;
      kept = form == 0 ? 1 : form == 1 ? 0 : 1 + c % 11;
      put_literal(40);
      put_random_tokens(64 * (c % 8) + 48, 0);
      align_piece(c % 8);
      chunks = (work.size() + 136 + (match ? 2 : f + 1) + kept + 63) / 64;
      fill_closed(64 * chunks - kept - (match ? 2 : f + 1) - work.size());
      put_first_part(f, match, c % 4 == 3);
      at = position;
      if (form == 0) begin
        put_match(3 + c % 32, $urandom_range(1, at));
      end else begin
        put_literal(kept + 1 + c % 20);
      end
      put_random_tokens(1024, 0);
      store(1'b0, chunks, 1'b0, c % 3);
      expect_error(form == 2 ? at + kept - 1 : at);
    end

    start_group("discard and link reset");
    discard_first = segments;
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
  logic [12:0]  held_fields;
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
      if (held_valid && !(line_valid && line_data == held_data && {line_tag, line_index, line_poison} == held_fields)) begin
        $display("ERROR line changed while waiting, cycle %0d", cycle);
        errors++;
      end
      held_valid = line_valid && !line_ready;
      held_fields = {line_tag, line_index, line_poison};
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
        if (line_next == 15 && s < segments) begin
          seg_last_cycle[s] = cycle;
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
    end else if (line_segment >= discard_first && line_segment < discard_first + 10 && !cxl_reset
                 && (seg_valid && seg_ready ? $urandom_range(0, 1) == 0 : $urandom_range(0, 60) == 0)) begin
      cxl_reset <= 1'b1;
      pulse_left <= seg_valid && seg_ready ? 0 : $urandom_range(0, 3);
      reset_pulses <= reset_pulses + 1;
    end else begin
      cxl_reset <= 1'b0;
    end
  end

  // RATE CHECK
  // The last lines of two segments of the same kind, with only good
  // full-rate segments from the first to the second, lie no more cycles
  // apart than the rule gives for the segments after the first. Pairing by
  // kind keeps the raw path's own latency out of the sum, and an idle cycle
  // between segments shows as one cycle over. A miss is marked when one of
  // the segments before the last ends its chunks with 32 bytes of padding or
  // more, because that beat can only be taken after the last token.
  function automatic bit rated(int s);
    return seg_pressure[s] == 0 && seg_error[s] == 1024 && !seg_drop[s] && seg_cycles[s] > 0;
  endfunction

  function automatic int group_of(int s);
    int g;
    g = 0;
    while (g + 1 < group_first.size() && group_first[g + 1] <= s) begin
      g++;
    end
    return g;
  endfunction

  int rate_misses;

  function automatic void rate_check();
    int pairs [$];
    int over [$];
    int worst [$];
    int measured_sum [$];
    int rule_sum [$];
    int padded [$];
    rate_misses = 0;
    foreach (group_name[g]) begin
      pairs.push_back(0);
      over.push_back(0);
      padded.push_back(0);
      worst.push_back(0);
      measured_sum.push_back(0);
      rule_sum.push_back(0);
    end
    for (int s = 1; s < segments; s++) begin
      int earlier;
      int rule;
      int measured;
      int padding;
      int g;
      if (!rated(s)) begin
        continue;
      end
      earlier = -1;
      rule = seg_cycles[s];
      for (int k = s - 1; k >= 0 && rated(k); k--) begin
        if (seg_is_raw[k] == seg_is_raw[s]) begin
          earlier = k;
          break;
        end
        rule += seg_cycles[k];
      end
      if (earlier < 0) begin
        continue;
      end
      measured = seg_last_cycle[s] - seg_last_cycle[earlier];
      g = group_of(s);
      pairs[g]++;
      measured_sum[g] += measured;
      rule_sum[g] += rule;
      if (measured > rule) begin
        padding = 0;
        for (int k = earlier; k < s; k++) begin
          if (seg_padding[k] > padding) begin
            padding = seg_padding[k];
          end
        end
        if (over[g] < 3) begin
          $display("ERROR rate: segment %0d (%0s) ends %0d cycles after segment %0d, the rule gives %0d, padding up to %0d bytes",
                   s, seg_is_raw[s] ? "raw" : "compressed", measured, earlier, rule, padding);
        end
        over[g]++;
        if (padding >= 32) begin
          padded[g]++;
        end
        rate_misses++;
        if (measured - rule > worst[g]) begin
          worst[g] = measured - rule;
        end
      end
    end
    foreach (group_name[g]) begin
      int shared;
      int waits;
      shared = 0;
      waits = 0;
      for (int s = group_first[g]; s < (g + 1 < group_first.size() ? group_first[g + 1] : segments); s++) begin
        shared += seg_shared[s];
        waits += seg_waits[s];
      end
      if (shared > 0) begin
        $display("PIECES %-40s %6d of two tokens, %5d cut short by the macros", group_name[g], shared, waits);
      end
      if (pairs[g] > 0) begin
        $display("RATE %-42s pairs %4d, %6d cycles against %6d by the rule, %4d over (%0d after a padding beat), worst +%0d",
                 group_name[g], pairs[g], measured_sum[g], rule_sum[g], over[g], padded[g], worst[g]);
      end
    end
  endfunction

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
    rate_check();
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
    if (errors == 0 && rate_misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d rate misses", errors, rate_misses);
      $fatal(1);
    end
    $finish;
  end

endmodule
