// Input buffer and two-token parser of a decompression engine.
module dru_engine_parser (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         seg_accept,
  input  logic         seg_raw,
  input  logic [4:0]   seg_chunks,
  output logic         accept_ok,
  output logic         seg_parity,      // parity of the newest segment started here
  input  logic         check_error,     // the check stage found an error at the last edge
  input  logic         space_ok,        // a compressed piece fits the line credit
  input  logic         raw_space_ok,    // a raw half can go to the line stage at this edge

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,

  output logic [10:0]  position_mark,   // output position counted over two segments
  output logic         raw_valid,
  output logic         raw_upper,       // the half holds words 4 to 7 of its line
  output logic [255:0] raw_data,
  output logic         raw_fault,       // a raw segment ran out of beats at the last edge
  output logic         raw_waiting,     // a raw half is in the buffer

  output logic         piece_valid,
  output logic         piece_start,     // first piece of a segment
  output logic [9:0]   piece_position,
  output logic [79:0]  piece_window,
  output logic [3:0]   piece_avail,     // window bytes that belong to the stream
  output logic         piece_first,     // the first token starts at its header
  output logic [3:0]   piece_count_a,
  output logic         piece_join,
  output logic [3:0]   piece_offset_b,  // window byte of the second token's header
  output logic [3:0]   piece_count_b,
  output logic         piece_match_b,
  output logic [9:0]   piece_distance_b,
  output logic [7:0]   piece_length_b,
  output logic [9:0]   piece_position_b, // position of the second token's first byte
  output logic [9:0]   piece_ahead,      // position plus 8, for the even read address
  output logic [9:0]   piece_ahead_b,
  output logic         piece_match_a,
  output logic [9:0]   piece_distance_a,
  output logic [1:0]   piece_header_a
);

  // INPUT BUFFER
  // The buffer holds two halves of 32 bytes. Every segment starts in the lower
  // half, because it has an even number of beats. The next segment is taken
  // while the last beat of the running one is still to come, and its beats
  // follow in the free half. When the running segment's padding still fills
  // both halves, the next segment's first beat goes into a spare lower bank,
  // which becomes the lower half at the switch, so the next segment can start
  // in the following cycle. The bank is switched by a flop rather than copied,
  // because the switch is known only at the end of the parser loop.
  logic [63:0][7:0] buffer;
  logic [31:0][7:0] lower_bank [2];
  logic [31:0][7:0] upper_half;
  logic             upper_load;
  logic [1:0]       lower_load;
  logic             to_running;       // a beat offered now goes to the running segment
  logic             to_next;
  logic             to_hold;
  logic             to_buffer;
  logic             lower_select;
  logic [7:0]       lower_select_copy;  // one per four bytes of the lower half
  logic             hold_valid;       // the spare bank holds the next segment's first beat
  logic             store_hold;
  logic             store_buffer;
  logic             hold_drain;
  logic [5:0]       read_pointer;
  logic [7:0][5:0]  read_pointer_copy;  // selects of the head window, split by byte
  logic             write_half;
  logic [6:0]       available;        // bytes of the running segment
  logic [5:0]       beats_left;       // beats still to come of the newest segment
  logic             prior_beat;       // the segment before the newest still owes its last beat
  logic             running;
  logic             raw;
  logic             next_waiting;
  logic             next_raw;
  logic [1:0]       next_beats;       // beats of the next segment in the buffer
  logic             beat_take;
  logic             store_running;
  logic             store_next;
  logic             running_room;
  logic             next_room;
  logic             stream_end;

  // Beat_valid comes in at the last AND, because it arrives late from the fetch lane and also
  // drives the bank gates.
  assign beat_take     = beat_valid && beat_ready;
  assign to_running    = beat_ready && running && (next_waiting ? prior_beat : !prior_beat);
  assign to_next       = beat_ready && next_waiting && !prior_beat;
  assign to_hold       = to_next && next_beats == 2'd0 && !running_room;
  assign to_buffer     = (to_running || to_next) && !to_hold;
  assign store_running = beat_valid && to_running;
  assign store_next    = beat_valid && to_next;
  assign store_hold    = beat_valid && to_hold;
  assign store_buffer  = beat_valid && to_buffer;
  assign running_room  = available <= 7'd32 && !hold_valid;
  assign next_room     = next_beats == 2'd0 || next_beats == 2'd1 && !hold_valid && available == 7'd0;
  assign stream_end    = next_waiting ? !prior_beat : beats_left == 6'd0;
  assign accept_ok     = !next_waiting && !prior_beat && (beats_left == 6'd0 || beats_left == 6'd1 && running);

  // Beat_ready never falls in a cycle without a taken beat, which the fetch lane
  // relies on when it reads a beat out of the chunk buffer.
  always_comb begin
    if (prior_beat) begin
      beat_ready = !next_waiting || running_room;
    end else if (beats_left == 6'd0) begin
      beat_ready = 1'b0;
    end else if (!running) begin
      beat_ready = 1'b1;
    end else if (next_waiting) begin
      beat_ready = next_room;
    end else begin
      beat_ready = running_room;
    end
  end

  // BUFFER BANKS
  // Every bank has a clock gate that opens only in the cycle that writes it.
  logic upper_clk;

  assign upper_load = beat_valid && to_buffer && write_half;

  dru_clock_gate u_upper_gate (
    .clk       (clk),
    .enable    (upper_load),
    .scan_en   (scan_en),
    .gated_clk (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_half <= beat_data;
  end

  for (genvar k = 0; k < 2; k++) begin : g_lower
    logic             bank_clk;
    logic [31:0][7:0] bank;

    assign lower_load[k] = beat_valid && (to_buffer && !write_half && lower_select == 1'(k)
                                          || to_hold && lower_select != 1'(k));

    dru_clock_gate u_gate (
      .clk       (clk),
      .enable    (lower_load[k]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank <= beat_data;
    end

    assign lower_bank[k] = bank;
  end

  // The lower half is picked by copies of lower_select, each for four bytes, so the
  // select of the 256 bits needs no deep buffer tree.
  logic [31:0][7:0] lower_half;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      lower_half[k] = lower_select_copy[k / 4] ? lower_bank[1][k] : lower_bank[0][k];
    end
  end

  assign buffer = {upper_half, lower_half};

  // HEAD WINDOW
  // Every stage takes its select from the copy that belongs to its output byte.
  logic [40:0][7:0] shift32;
  logic [24:0][7:0] shift16;
  logic [16:0][7:0] shift8;
  logic [12:0][7:0] shift4;
  logic [10:0][7:0] shift2;
  logic [9:0][7:0]  window;

  always_comb begin
    for (int k = 0; k < 41; k++) begin
      shift32[k] = read_pointer_copy[k * 8 / 41][5] ? buffer[(k + 32) % 64] : buffer[k];
    end
    for (int k = 0; k < 25; k++) begin
      shift16[k] = read_pointer_copy[k * 8 / 25][4] ? shift32[k + 16] : shift32[k];
    end
    for (int k = 0; k < 17; k++) begin
      shift8[k] = read_pointer_copy[k * 8 / 17][3] ? shift16[k + 8] : shift16[k];
    end
    for (int k = 0; k < 13; k++) begin
      shift4[k] = read_pointer_copy[k * 8 / 13][2] ? shift8[k + 4] : shift8[k];
    end
    for (int k = 0; k < 11; k++) begin
      shift2[k] = read_pointer_copy[k * 8 / 11][1] ? shift4[k + 2] : shift4[k];
    end
    for (int k = 0; k < 10; k++) begin
      window[k] = read_pointer_copy[k * 8 / 10][0] ? shift2[k + 1] : shift2[k];
    end
  end

  assign raw_data = shift32[31:0];

  // FIRST TOKEN
  logic [10:0] position;
  logic        at_header;
  logic [6:0]  remaining;          // bytes left in the current token
  logic        token_match;
  logic [9:0]  token_distance;
  logic [7:0]  head;
  logic [2:0]  offset;
  logic        a_match;
  logic [9:0]  a_distance;
  logic        a_ends;             // the token ends in this piece
  logic [3:0]  count_a;
  logic [1:0]  header_a;
  logic [3:0]  used_a;             // bytes taken from the window
  logic [6:0]  left_a;             // bytes left after this piece when it does not end
  logic        continue_ends;
  logic [3:0]  continue_count;
  logic [3:0]  continue_used;
  logic        continue_far;
  logic        match_ends;
  logic [3:0]  match_count;
  logic        match_far;

  assign head   = window[0];
  assign offset = position[2:0];

  // A token that goes on from the last piece is known from registers alone.
  assign continue_ends  = remaining <= 7'd8;
  assign continue_count = continue_ends ? remaining[3:0] : 4'd8;
  assign continue_used  = token_match ? 4'd0 : continue_count;
  assign continue_far   = token_match && token_distance >= {7'd0, offset} + 10'd16;
  assign match_ends     = head[6:2] <= 5'd5;
  assign match_count    = match_ends ? {1'b0, head[4:2]} + 4'd3 : 4'd8;
  assign match_far      = {head[1:0], window[1]} >= {7'd0, offset} + 10'd16;

  always_comb begin
    if (!at_header) begin
      a_match    = token_match;
      a_distance = token_distance;
      a_ends     = continue_ends;
      count_a    = continue_count;
      header_a   = 2'd0;
      left_a     = remaining - 7'd8;
    end else if (head[7]) begin
      a_match    = 1'b1;
      a_distance = {head[1:0], window[1]};
      a_ends     = match_ends;
      count_a    = match_count;
      header_a   = 2'd2;
      left_a     = {2'd0, head[6:2]} - 7'd5;
    end else begin
      a_match    = 1'b0;
      a_distance = token_distance;
      a_ends     = head[6:3] == 4'd0;
      count_a    = a_ends ? {1'b0, head[2:0]} + 4'd1 : 4'd8;
      header_a   = 2'd1;
      left_a     = head[6:0] - 7'd7;
    end
    used_a = {2'd0, header_a} + (a_match ? 4'd0 : count_a);
  end

  // SECOND TOKEN
  // The second token's header sits right after the first token's bytes in the
  // window. It joins the piece when the first token ends with room to spare,
  // unless both are matches that read the history macros, because the macros
  // give one 8-byte read per cycle.
  // The second token is decoded at every window byte where it can start, together
  // with the next pointer, byte count and position that follow from it, in parallel
  // with the first token. The first token's kind then picks one outcome: a continued
  // token gives its byte from registers, a match header puts it at byte 2, and a
  // literal header at byte 2 to 9 by its length.
  typedef struct packed {
    logic        match;
    logic [9:0]  distance;
    logic [7:0]  length;
    logic        fits;
    logic [3:0]  count_b;
    logic        joins;
    logic [3:0]  used;
    logic [3:0]  count;
    logic [5:0]  pointer;
    logic [6:0]  taken;
    logic [10:0] position;
  } outcome_t;

  function automatic outcome_t second_token(
    input logic [7:0]  head_b,
    input logic [7:0]  low_b,
    input logic [3:0]  first_used,
    input logic [3:0]  first_count,
    input logic        first_ends,
    input logic        first_far,
    input logic [10:0] from_position,
    input logic [5:0]  from_pointer,
    input logic [6:0]  from_available
  );
    outcome_t   result;
    logic [3:0] room;
    logic [2:0] from_offset;
    logic [3:0] used_b;
    logic       b_far;
    logic       end_after_a;

    room            = 4'd8 - first_count;
    from_offset     = from_position[2:0];
    result.match    = head_b[7];
    result.distance = {head_b[1:0], low_b};
    result.length   = result.match ? {3'd0, head_b[6:2]} + 8'd3 : {1'b0, head_b[6:0]} + 8'd1;
    result.fits     = result.length <= {4'd0, room};
    result.count_b  = result.fits ? result.length[3:0] : room;
    used_b          = result.match ? 4'd2 : result.count_b + 4'd1;
    b_far           = result.match && result.distance >= {6'd0, from_offset} + {6'd0, first_count} + 10'd16;
    end_after_a     = from_position[9:3] == 7'h7f && {1'b0, from_offset} + first_count >= 4'd8;
    result.joins    = first_ends && room != 4'd0 && !end_after_a && !(first_far && b_far);
    result.used     = first_used + (result.joins ? used_b : 4'd0);
    result.count    = first_count + (result.joins ? result.count_b : 4'd0);

    // next state
    result.pointer  = from_pointer + {2'd0, result.used};
    result.taken    = from_available > {3'd0, result.used} ? from_available - {3'd0, result.used} : 7'd0;
    result.position = from_position + {7'd0, result.count};
    return result;
  endfunction

  outcome_t       continued;
  outcome_t       after_match;
  outcome_t [7:0] after_literal;
  logic [2:0]     literal_pick;
  outcome_t       second;
  logic           b_match;
  logic [9:0]     b_distance;
  logic [7:0]     length_b;
  logic           b_fits;
  logic [3:0]     count_b;
  logic           join_b;
  logic [3:0]     used;
  logic [3:0]     count;

  always_comb begin
    continued   = second_token(window[continue_used], window[continue_used + 4'd1], continue_used,
                               continue_count, continue_ends, continue_far, position, read_pointer,
                               available);
    after_match = second_token(window[2], window[3], 4'd2, match_count, match_ends, match_far,
                               position, read_pointer, available);

    // The last candidate also stands for a literal header that does not end in this piece,
    // because that header takes all eight bytes as well.
    for (int k = 0; k < 8; k++) begin
      after_literal[k] = second_token(window[k + 2], window[k == 7 ? 9 : k + 3], 4'(k + 2),
                                      4'(k + 1), 1'b1, 1'b0, position, read_pointer, available);
    end
    literal_pick = head[6:3] == 4'd0 ? head[2:0] : 3'd7;

    if (!at_header) begin
      second = continued;
    end else if (head[7]) begin
      second = after_match;
    end else begin
      second = after_literal[literal_pick];
    end

    b_match    = second.match;
    b_distance = second.distance;
    length_b   = second.length;
    b_fits     = second.fits;
    count_b    = second.count_b;
    join_b     = second.joins;
    used       = second.used;
    count      = second.count;
  end

  // ISSUE
  logic        stop;
  logic        started_once;       // a segment started at the last edge
  logic        started_twice;      // a segment started at the edge before
  logic        compressed_issue;
  logic        raw_issue;
  logic        raw_end;
  logic        issue;
  logic [10:0] position_next;
  logic        segment_end;
  logic        start_idle;
  logic        start_direct;
  logic        switch_next;
  logic        start;
  logic        first_piece;
  logic        idle_drain;         // the drain without a switch, the only one when no segment starts

  // An error of the check stage ends the running segment, unless it belongs to
  // the segment before, whose last pieces are checked after this one started.
  assign stop             = check_error && running && !raw && !started_once && !started_twice;
  assign compressed_issue = running && !raw && !stop && space_ok && (stream_end || available >= 7'd10);
  assign raw_issue        = running && raw && raw_space_ok && available != 7'd0;
  assign raw_end          = running && raw && raw_space_ok && available == 7'd0 && stream_end;
  assign issue            = compressed_issue || raw_issue;
  assign position_next    = raw ? position + 11'd32 : second.position;
  assign segment_end      = issue && position_next[10] || stop || raw_end;
  assign start_idle       = seg_accept && !running;
  assign switch_next      = segment_end && next_waiting;
  assign start_direct     = segment_end && !next_waiting && seg_accept;
  assign start            = start_idle || switch_next || start_direct;
  assign hold_drain       = hold_valid && (switch_next || !next_waiting);
  assign idle_drain       = hold_valid && !next_waiting;
  assign raw_valid        = raw_issue;
  assign raw_upper        = position[5];
  assign raw_waiting      = running && raw && available != 7'd0;
  assign position_mark    = {seg_parity ^ position[10], position[9:0]};

  // CONSUMPTION
  logic [5:0] pointer_next;
  logic [6:0] available_taken;
  logic [1:0] start_beats;         // beats of a starting segment in the buffer after this edge
  logic       start_raw;

  always_comb begin
    if (raw) begin
      pointer_next    = read_pointer + 6'd32;
      available_taken = available - 7'd32;
    end else begin
      pointer_next    = second.pointer;
      available_taken = second.taken;
    end
    start_beats = switch_next ? next_beats + {1'b0, store_next && !store_hold} : 2'd0;
    start_raw   = switch_next ? next_raw : seg_raw;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running        <= 1'b0;
      raw            <= 1'b0;
      beats_left     <= 6'd0;
      prior_beat     <= 1'b0;
      next_waiting   <= 1'b0;
      next_raw       <= 1'b0;
      next_beats     <= 2'd0;
      read_pointer   <= 6'd0;
      read_pointer_copy <= '0;
      write_half     <= 1'b0;
      available      <= 7'd0;
      position       <= 11'd0;
      seg_parity     <= 1'b1;
      first_piece    <= 1'b0;
      started_once   <= 1'b0;
      started_twice  <= 1'b0;
      at_header      <= 1'b1;
      remaining      <= 7'd0;
      token_match    <= 1'b0;
      token_distance <= 10'd0;
      raw_fault      <= 1'b0;
      hold_valid     <= 1'b0;
      lower_select   <= 1'b0;
      lower_select_copy <= '0;
      piece_valid    <= 1'b0;
    end else begin
      if (store_hold) begin
        hold_valid <= 1'b1;
      end else if (hold_drain) begin
        hold_valid <= 1'b0;
      end
      if (hold_drain) begin
        lower_select      <= !lower_select;
        lower_select_copy <= ~lower_select_copy;
      end

      // beats
      if (seg_accept) begin
        beats_left <= {seg_chunks, 1'b0};
        prior_beat <= beats_left != 6'd0 && !beat_take;
      end else if (beat_take && prior_beat) begin
        prior_beat <= 1'b0;
      end else if (beat_take) begin
        beats_left <= beats_left - 6'd1;
      end

      // segments
      if (start) begin
        running       <= 1'b1;
        raw           <= start_raw;
        seg_parity    <= !seg_parity;
        first_piece   <= 1'b1;
        position      <= 11'd0;
        read_pointer  <= 6'd0;
        read_pointer_copy <= '0;
        write_half    <= start_beats[0];
        available     <= {start_beats, 5'd0};
        at_header     <= !start_raw;
        token_match   <= 1'b0;
        next_beats    <= 2'd0;
        next_waiting  <= 1'b0;
        next_raw      <= seg_raw;
      end else begin
        if (segment_end) begin
          running <= 1'b0;
        end
        if (seg_accept) begin
          next_waiting <= 1'b1;
          next_raw     <= seg_raw;
        end
        if (store_buffer || idle_drain) begin
          write_half <= !write_half;
        end
        if (store_next) begin
          next_beats <= next_beats + 2'd1;
        end
        available <= (issue ? available_taken : available) + (store_running || idle_drain ? 7'd32 : 7'd0);
        if (issue) begin
          first_piece  <= 1'b0;
          position     <= position_next;
          read_pointer      <= pointer_next;
          read_pointer_copy <= {8{pointer_next}};
          if (!raw) begin
            if (join_b) begin
              at_header      <= b_fits;
              remaining      <= 7'(length_b - {4'd0, count_b});
              token_match    <= b_match;
              token_distance <= b_distance;
            end else begin
              at_header      <= a_ends;
              remaining      <= left_a;
              token_match    <= a_match;
              token_distance <= a_distance;
            end
          end
        end
      end
      started_once  <= start;
      started_twice <= started_once;
      raw_fault     <= raw_end;
      piece_valid   <= compressed_issue;
    end
  end

  // PIECE REGISTER
  always_ff @(posedge clk) begin
    piece_start    <= first_piece;
    piece_position <= position[9:0];
    piece_window   <= window;
    piece_avail    <= stream_end && available < 7'd10 ? available[3:0] : 4'd10;
    piece_first    <= at_header;
    piece_count_a  <= count_a;
    piece_join     <= join_b;
    piece_offset_b <= used_a;
    piece_count_b  <= count_b;
    piece_match_b    <= b_match;
    piece_distance_b <= b_distance;
    piece_length_b   <= length_b;
    piece_position_b <= position[9:0] + {6'd0, count_a};
    piece_ahead      <= position[9:0] + 10'd8;
    piece_ahead_b    <= position[9:0] + {6'd0, count_a} + 10'd8;
    piece_match_a    <= a_match;
    piece_distance_a <= a_distance;
    piece_header_a   <= header_a;
  end

  // CHECKS
`ifndef SYNTHESIS
  // Checks start after the first synchronized reset, because the flops power up in any state.
  logic armed;

  initial armed = 1'b0;

  always @(posedge clk) begin
    if (reset)
      armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && armed) begin
      assert (!(compressed_issue && used > 4'd10));
      assert (!(compressed_issue && count > 4'd8));
      assert (!(store_buffer && write_half == read_pointer[5] && available > 7'd32 && !switch_next));
      assert (!(hold_drain && store_buffer));
      assert (!(hold_drain && !switch_next && (available != 7'd0 || write_half)));
      assert (!(raw_issue && read_pointer[4:0] != 5'd0));
    end
  end
`endif

endmodule
