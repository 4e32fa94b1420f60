// Input buffer and token parser of a decompression engine.
module dru_engine_parser (
  input  logic         clk,
  input  logic         reset,

  input  logic         seg_accept,
  input  logic         seg_raw,
  input  logic [4:0]   seg_chunks,
  output logic         accept_ok,
  output logic         seg_begin,       // a segment starts in the copy stage
  input  logic         finish,          // the copy stage has ended the segment
  input  logic         ending,          // the copy stage ends it at this edge
  input  logic         space_ok,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,

  output logic         piece_valid,
  output logic         piece_match,
  output logic         piece_first,
  output logic [7:0]   piece_length,
  output logic [9:0]   piece_distance,  // distance minus one
  output logic [3:0]   piece_count,
  output logic         piece_short,     // the stream ends within this piece
  output logic [63:0]  piece_literal
);

  // INPUT BUFFER
  // Once every beat of the running segment is in, the next segment is taken
  // and its beats follow in the free half, so it starts at the edge where the
  // copy stage ends the running one. A segment has an even number of beats, so the
  // next one always begins in the lower half. Beats of a segment that ended
  // early are taken and dropped.
  logic [63:0][7:0] buffer;
  logic [5:0]       read_pointer;
  logic             write_half;
  logic [6:0]       available;        // bytes of the running segment
  logic [5:0]       beats_left;       // beats still to come, of the newest segment
  logic             running;
  logic             next_waiting;
  logic             next_raw;
  logic [1:0]       next_beats;       // beats of the next segment in the buffer
  logic             beat_take;
  logic             beat_store;
  logic             start_idle;
  logic             switch_next;
  logic             buffer_room;
  logic             done;

  // Beat_ready never falls in a cycle without a taken beat, which the fetch lane
  // relies on when it reads a beat out of the chunk buffer.
  assign buffer_room = next_beats == 2'd0 ? available <= 7'd32 : next_beats == 2'd1 && available == 7'd0;
  assign beat_ready  = beats_left != 6'd0 && (!running || buffer_room);
  assign beat_take   = beat_valid && beat_ready;
  assign beat_store  = beat_take && running;
  assign accept_ok   = beats_left == 6'd0 && !next_waiting;
  assign start_idle  = seg_accept && !running;
  assign done        = finish || ending;
  assign switch_next = running && done && next_waiting;
  assign seg_begin   = start_idle || switch_next;

  always_ff @(posedge clk) begin
    if (beat_store) begin
      if (write_half) begin
        buffer[63:32] <= beat_data;
      end else begin
        buffer[31:0] <= beat_data;
      end
    end
  end

  // HEAD WINDOW
  logic [39:0][7:0] shift32;
  logic [23:0][7:0] shift16;
  logic [15:0][7:0] shift8;
  logic [11:0][7:0] shift4;
  logic [9:0][7:0]  shift2;
  logic [8:0][7:0]  window;

  always_comb begin
    for (int k = 0; k < 40; k++) begin
      shift32[k] = read_pointer[5] ? buffer[(k + 32) % 64] : buffer[k];
    end
    for (int k = 0; k < 24; k++) begin
      shift16[k] = read_pointer[4] ? shift32[k + 16] : shift32[k];
    end
    for (int k = 0; k < 16; k++) begin
      shift8[k] = read_pointer[3] ? shift16[k + 8] : shift16[k];
    end
    for (int k = 0; k < 12; k++) begin
      shift4[k] = read_pointer[2] ? shift8[k + 4] : shift8[k];
    end
    for (int k = 0; k < 10; k++) begin
      shift2[k] = read_pointer[1] ? shift4[k + 2] : shift4[k];
    end
    for (int k = 0; k < 9; k++) begin
      window[k] = read_pointer[0] ? shift2[k + 1] : shift2[k];
    end
  end

  // TOKEN DECODE
  logic [10:0] remaining;        // bytes left in the current token
  logic        at_header;
  logic        last_piece;
  logic        token_match;
  logic [9:0]  token_distance;
  logic        first;
  logic        header_match;
  logic [6:0]  literal_field;
  logic [4:0]  match_field;
  logic        literal_long;
  logic        match_long;
  logic        remaining_long;
  logic        match;
  logic [3:0]  full_count;
  logic [10:0] left_after;
  logic [3:0]  need;
  logic [7:0]  token_length;

  assign first          = at_header;
  assign header_match   = window[0][7];
  assign literal_field  = window[0][6:0];
  assign match_field    = window[0][6:2];
  assign literal_long   = literal_field >= 7'd8;
  assign match_long     = match_field >= 5'd6;
  assign remaining_long = remaining >= 11'd8;
  assign match          = first ? header_match : token_match;
  assign token_length   = header_match ? {3'd0, match_field} + 8'd3 : {1'b0, literal_field} + 8'd1;

  always_comb begin
    if (!first) begin
      full_count = remaining_long ? 4'd8 : remaining[3:0];
      left_after = remaining_long ? remaining - 11'd8 : 11'd0;
      need       = token_match ? 4'd0 : full_count;
      last_piece = remaining[10:4] == 7'd0 && (!remaining[3] || remaining[2:0] == 3'd0);
    end else if (header_match) begin
      full_count = match_long ? 4'd8 : {1'b0, match_field[2:0]} + 4'd3;
      left_after = match_long ? {6'd0, match_field - 5'd5} : 11'd0;
      need       = 4'd2;
      last_piece = !match_long;
    end else begin
      full_count = literal_long ? 4'd8 : {1'b0, literal_field[2:0]} + 4'd1;
      left_after = literal_long ? {4'd0, literal_field - 7'd7} : 11'd0;
      need       = full_count + 4'd1;
      last_piece = !literal_long;
    end
  end

  // STREAM END
  // Past the last beat a piece takes what is left. Its consumption is not
  // trimmed, because the copy stage ends the segment at the first short piece.
  logic       stream_end;
  logic       short_piece;
  logic [3:0] partial_count;
  logic [3:0] count;

  assign stream_end  = beats_left == 6'd0 || next_waiting;
  assign short_piece = stream_end && available < {3'd0, need};

  always_comb begin
    if (match) begin
      partial_count = 4'd0;
    end else if (!first) begin
      partial_count = available[3:0];
    end else if (available == 7'd0) begin
      partial_count = 4'd0;
    end else begin
      partial_count = available[3:0] - 4'd1;
    end
  end

  assign count = short_piece ? partial_count : full_count;

  // CONSUMPTION
  // The pointer and fill level after every possible consumption are formed
  // beside the window mux, so the header byte only selects among them. The
  // fill level stops at zero past the end of the stream.
  logic [7:0][5:0] pointer_literal;       // read_pointer + 2 + k
  logic [7:0][6:0] available_literal;     // available - 2 - k
  logic [5:0]      pointer_next;
  logic [6:0]      available_taken;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pointer_literal[k]   = read_pointer + 6'(k + 2);
      available_literal[k] = available > 7'(k + 1) ? available - 7'(k + 2) : 7'd0;
    end
    if (!first) begin
      pointer_next    = read_pointer + {2'd0, need};
      available_taken = available > {3'd0, need} ? available - {3'd0, need} : 7'd0;
    end else if (header_match) begin
      pointer_next    = pointer_literal[0];
      available_taken = available_literal[0];
    end else if (literal_long) begin
      pointer_next    = pointer_literal[7];
      available_taken = available_literal[7];
    end else begin
      pointer_next    = pointer_literal[literal_field[2:0]];
      available_taken = available_literal[literal_field[2:0]];
    end
  end

  // ISSUE
  logic input_ok;
  logic issue;

  assign input_ok = stream_end || available >= 7'd9;
  assign issue    = running && !done && space_ok && input_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      running      <= 1'b0;
      beats_left   <= 6'd0;
      next_waiting <= 1'b0;
      next_raw     <= 1'b0;
      next_beats   <= 2'd0;
      read_pointer <= 6'd0;
      write_half   <= 1'b0;
      available    <= 7'd0;
      remaining    <= 11'd0;
      at_header    <= 1'b1;
      token_match  <= 1'b0;
      piece_valid  <= 1'b0;
    end else begin
      if (seg_accept) begin
        beats_left <= {seg_chunks, 1'b0};
      end else if (beat_take) begin
        beats_left <= beats_left - 6'd1;
      end

      if (start_idle) begin
        running      <= 1'b1;
        read_pointer <= 6'd0;
        write_half   <= 1'b0;
        available    <= 7'd0;
        remaining    <= seg_raw ? 11'd1024 : 11'd0;
        at_header    <= !seg_raw;
        token_match  <= 1'b0;
      end else if (switch_next) begin
        next_waiting <= 1'b0;
        next_beats   <= 2'd0;
        read_pointer <= 6'd0;
        available    <= {next_beats, 5'd0} + (beat_store ? 7'd32 : 7'd0);
        remaining    <= next_raw ? 11'd1024 : 11'd0;
        at_header    <= !next_raw;
        token_match  <= 1'b0;
        if (beat_store) begin
          write_half <= !write_half;
        end
      end else begin
        if (seg_accept) begin
          next_waiting <= 1'b1;
          next_raw     <= seg_raw;
        end else if (done && !next_waiting) begin
          running <= 1'b0;
        end
        if (beat_store) begin
          write_half <= !write_half;
        end
        if (beat_store && next_waiting) begin
          next_beats <= next_beats + 2'd1;
        end
        available <= (issue ? available_taken : available) + (beat_store && !next_waiting ? 7'd32 : 7'd0);
        if (issue) begin
          read_pointer <= pointer_next;
          remaining    <= left_after;
          at_header    <= last_piece;
          if (first) begin
            token_match <= header_match;
          end
        end
      end
      piece_valid <= issue;
    end
  end

  // PIECE REGISTER
  always_ff @(posedge clk) begin
    if (issue && first) begin
      token_distance <= {window[0][1:0], window[1]};
    end
  end

  always_ff @(posedge clk) begin
    piece_match    <= match;
    piece_first    <= first;
    piece_length   <= token_length;
    piece_distance <= first ? {window[0][1:0], window[1]} : token_distance;
    piece_count    <= count;
    piece_short    <= short_piece;
    for (int j = 0; j < 8; j++) begin
      piece_literal[8*j +: 8] <= first ? window[j + 1] : window[j];
    end
  end

endmodule
