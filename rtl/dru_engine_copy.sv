// Piece check and literal and match copy through the history window of a decompression engine.
module dru_engine_copy (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        piece_valid,
  input  logic        piece_start,
  input  logic [9:0]  piece_position,
  input  logic [79:0] piece_window,
  input  logic [3:0]  piece_avail,
  input  logic        piece_first,
  input  logic [3:0]  piece_count_a,
  input  logic        piece_join,
  input  logic [3:0]  piece_offset_b,
  input  logic [3:0]  piece_count_b,
  input  logic        piece_match_b,
  input  logic [9:0]  piece_distance_b,
  input  logic [7:0]  piece_length_b,
  input  logic [9:0]  piece_position_b,
  input  logic [9:0]  piece_ahead,
  input  logic [9:0]  piece_ahead_b,
  input  logic        piece_match_a,
  input  logic [9:0]  piece_distance_a,
  input  logic [1:0]  piece_header_a,

  output logic        error,

  output logic        even_ren,
  output logic [5:0]  even_raddr,
  input  logic [63:0] even_rdata,
  output logic        even_wen,
  output logic [5:0]  even_waddr,
  output logic [63:0] even_wdata,
  output logic [63:0] even_wmask,
  output logic        odd_ren,
  output logic [5:0]  odd_raddr,
  input  logic [63:0] odd_rdata,
  output logic        odd_wen,
  output logic [5:0]  odd_waddr,
  output logic [63:0] odd_wdata,
  output logic [63:0] odd_wmask,

  output logic        word_valid,
  output logic [2:0]  word_index,
  output logic [63:0] word_data,
  output logic        word_error
);

  // Entry 8 * (distance - 1) + lane holds lane modulo distance.
  function automatic logic [191:0] modulo_values();
    logic [191:0] values;
    values = '0;
    for (int period = 1; period < 8; period++) begin
      for (int lane = 0; lane < 8; lane++) begin
        values[3 * (8 * (period - 1) + lane) +: 3] = 3'(lane % period);
      end
    end
    return values;
  endfunction

  localparam logic [191:0] MODULO = modulo_values();

  // Source classes of an output byte.
  localparam logic [1:0] FROM_LITERAL = 2'd0;
  localparam logic [1:0] FROM_RECENT  = 2'd1;
  localparam logic [1:0] FROM_MACRO   = 2'd2;

  // TOKEN FIELDS
  logic [9:0][7:0] window;
  logic [10:0]     position;
  logic [2:0]      offset;
  logic [7:0]      head_a;
  logic            a_match;
  logic [9:0]      a_distance;
  logic [7:0]      length_a;
  logic [3:0]      header_a;
  logic [3:0]      count_a;
  logic [3:0]      offset_b;
  logic            b_match;
  logic [9:0]      b_distance;
  logic [7:0]      length_b;
  logic [3:0]      count_b;
  logic [10:0]     position_b;

  assign window     = piece_window;
  assign position   = {1'b0, piece_position};
  assign offset     = piece_position[2:0];
  assign head_a     = window[0];
  assign a_match    = piece_match_a;
  assign a_distance = piece_distance_a;
  assign length_a   = head_a[7] ? {3'd0, head_a[6:2]} + 8'd3 : {1'b0, head_a[6:0]} + 8'd1;
  assign header_a   = {2'd0, piece_header_a};
  assign count_a    = piece_count_a;
  assign offset_b   = piece_offset_b;
  assign b_match    = piece_match_b;
  assign b_distance = piece_distance_b;
  assign length_b   = piece_length_b;
  assign count_b    = piece_join ? piece_count_b : 4'd0;
  assign position_b = {1'b0, piece_position_b};

  // PIECE CHECK
  // Errors of the first token come first. A good first token is written when
  // the second one fails, and a literal that the stream cuts short is written
  // up to its last byte.
  logic        finish;              // the segment has ended, later pieces are dropped
  logic        active;
  logic        a_cut;
  logic        a_far;
  logic        a_over;
  logic        a_short;
  logic        b_cut;
  logic        b_far;
  logic        b_over;
  logic        b_short;
  logic        a_good;
  logic        b_good;
  logic        bad;
  logic [3:0]  good;                // bytes written
  logic        go;
  logic        complete;

  assign active  = piece_valid && (piece_start || !finish);
  assign a_cut   = piece_first && piece_avail < header_a;
  assign a_far   = piece_first && a_match && a_distance >= piece_position;
  assign a_over  = piece_first && position + {3'd0, length_a} > 11'd1024;
  assign a_short = !a_match && piece_avail < header_a + count_a;
  assign b_cut   = piece_join && (piece_avail <= offset_b || b_match && piece_avail < offset_b + 4'd2);
  assign b_far   = piece_join && b_match && b_distance >= position_b[9:0];
  assign b_over  = piece_join && position_b + {3'd0, length_b} > 11'd1024;
  assign b_short = piece_join && !b_match && piece_avail < offset_b + count_b + 4'd1;
  assign a_good  = !(a_cut || a_far || a_over || a_short);
  assign b_good  = a_good && !(b_cut || b_far || b_over || b_short);
  assign bad     = active && !b_good;

  always_comb begin
    if (a_cut || a_far || a_over) begin
      good = 4'd0;
    end else if (a_short) begin
      good = piece_avail - header_a;
    end else if (b_cut || b_far || b_over) begin
      good = count_a;
    end else if (b_short) begin
      good = count_a + piece_avail - offset_b - 4'd1;
    end else begin
      good = count_a + count_b;
    end
  end

  assign go       = active && good != 4'd0;
  assign complete = active && !bad && position + {7'd0, good} == 11'd1024;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish <= 1'b1;
      error  <= 1'b0;
    end else begin
      if (piece_valid && piece_start) begin
        finish <= bad || complete;
      end else if (bad || complete) begin
        finish <= 1'b1;
      end
      error <= bad;
    end
  end

  // TARGET BYTES
  logic [3:0]      piece_end;
  logic [7:0]      low_mask;          // bytes in the word at the position
  logic [7:0]      high_mask;         // bytes in the word after it
  logic [1:0]      slot_low;
  logic [1:0]      slot_high;
  logic [3:0][7:0] enable;
  logic [6:0]      word;
  logic            high_used;
  logic [5:0]      word_even;         // address of the even word of the pair

  assign piece_end = {1'b0, offset} + good;
  assign slot_low  = position[4:3];
  assign slot_high = slot_low + 2'd1;
  assign word      = position[9:3];
  assign high_used = piece_end[3] && piece_end[2:0] != 3'd0;
  assign word_even = word[6:1] + {5'd0, word[0]};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      low_mask[b]  = go && 3'(b) >= offset && 4'(b) < piece_end;
      high_mask[b] = go && 4'(b + 8) < piece_end;
    end
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 8; b++) begin
        enable[k][b] = (slot_low == 2'(k) && low_mask[b]) || (slot_high == 2'(k) && high_mask[b]);
      end
    end
  end

  // MACRO READ
  // Words from two below the position's word upward are served from the four
  // newest words held here, because one of them may be written at the read
  // edge and the rest are not written yet. Only the token that reaches below
  // them reads the macros, and the parser never puts two such tokens in one
  // piece. Reach is the distance past the first recent byte, so a match part
  // starting at lane s needs the macros when its reach exceeds s.
  logic signed [11:0] reach_a;
  logic signed [11:0] reach_b;
  logic [9:0]         source_a;        // first source byte of each token
  logic [9:0]         source_b;
  logic               a_reads;
  logic               b_reads;
  logic [9:0]         source;
  logic               read_low;
  logic               read_high;

  assign reach_a   = $signed({2'd0, a_distance}) + 12'sd1 - 12'sd16 - $signed({9'd0, offset});
  assign reach_b   = $signed({2'd0, b_distance}) + 12'sd1 - 12'sd16 - $signed({9'd0, offset});
  assign source_a  = piece_position + ~a_distance;
  assign source_b  = position_b[9:0] + ~b_distance;
  assign a_reads   = a_match && reach_a > 12'sd0;
  assign b_reads   = piece_join && b_match && reach_b > $signed({8'd0, count_a});
  assign source    = b_reads ? source_b : source_a;
  assign read_low  = active && (b_reads ? b_good : a_reads && a_good);
  assign read_high = read_low && (b_reads ? reach_b > $signed({8'd0, count_a}) + 12'sd8 : reach_a > 12'sd8);

  assign even_ren   = source[3] ? read_high : read_low;
  assign odd_ren    = source[3] ? read_low : read_high;
  assign even_raddr = b_reads ? 6'((piece_ahead_b + ~b_distance) >> 4) : 6'((piece_ahead + ~a_distance) >> 4);
  assign odd_raddr  = source[9:4];

  // SOURCE CODES
  // Every lane gets a class and an index: a window byte, a byte of the recent
  // words, or a byte of the two macro words. A lane of the second token that
  // copies a byte of the first takes that lane's code, so the merge needs one
  // select level.
  logic [7:0][1:0] lane_class;
  logic [7:0][4:0] lane_index;
  logic [7:0][1:0] a_class;
  logic [7:0][4:0] a_index;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] repeated;
      logic [9:0] byte_a;
      repeated = a_distance >= 10'd7 ? 3'(i) : MODULO[3 * {a_distance[2:0], 3'(i)} +: 3];
      byte_a   = source_a + {7'd0, repeated};
      if (!a_match) begin
        a_class[i] = FROM_LITERAL;
        a_index[i] = 5'(header_a) + 5'(i);
      end else if (reach_a <= 12'(i)) begin
        a_class[i] = FROM_RECENT;
        a_index[i] = byte_a[4:0];
      end else begin
        a_class[i] = FROM_MACRO;
        a_index[i] = byte_a[4:0];
      end
    end

    for (int i = 0; i < 8; i++) begin
      logic [2:0] lane_b;
      logic [2:0] repeated;
      logic [9:0] byte_b;
      logic [3:0] copied;           // lane of the first token that is copied, when not negative
      lane_b   = 3'(i) - count_a[2:0];
      repeated = b_distance >= 10'd7 ? lane_b : MODULO[3 * {b_distance[2:0], lane_b} +: 3];
      byte_b   = source_b + {7'd0, repeated};
      copied   = count_a + {1'b0, repeated} - {1'b0, b_distance[2:0]} - 4'd1;
      if (4'(i) < count_a) begin
        lane_class[i] = a_class[i];
        lane_index[i] = a_index[i];
      end else if (!b_match) begin
        lane_class[i] = FROM_LITERAL;
        lane_index[i] = 5'(offset_b) + 5'(lane_b) + 5'd1;
      end else if (b_distance < 10'd7 && !copied[3]) begin
        lane_class[i] = a_class[copied[2:0]];
        lane_index[i] = a_index[copied[2:0]];
      end else if (reach_b <= 12'(i)) begin
        lane_class[i] = FROM_RECENT;
        lane_index[i] = byte_b[4:0];
      end else begin
        lane_class[i] = FROM_MACRO;
        lane_index[i] = byte_b[4:0];
      end
    end
  end

  // Codes go in target byte order, the order of the recent words.
  logic [7:0][1:0] byte_class;
  logic [7:0][4:0] byte_index;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_class[b] = lane_class[3'(b) - offset];
      byte_index[b] = lane_index[3'(b) - offset];
    end
  end

  // COPY REGISTER
  logic [3:0][7:0] copy_enable;
  logic [7:0][1:0] copy_class;
  logic [7:0][4:0] copy_index;
  logic [9:0][7:0] copy_window;
  logic            copy_even_write;
  logic            copy_odd_write;
  logic [5:0]      copy_even_address;
  logic [5:0]      copy_odd_address;
  logic [7:0]      copy_even_mask;
  logic [7:0]      copy_odd_mask;
  logic            copy_word;
  logic [2:0]      copy_word_index;
  logic [1:0]      copy_word_slot;
  logic            copy_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_enable     <= '0;
      copy_even_write <= 1'b0;
      copy_odd_write  <= 1'b0;
      copy_word       <= 1'b0;
      copy_error      <= 1'b0;
    end else begin
      copy_enable     <= enable;
      copy_even_write <= go && (!word[0] || high_used);
      copy_odd_write  <= go && (word[0] || high_used);
      copy_word       <= go && piece_end[3];
      copy_error      <= bad;
    end
  end

  always_ff @(posedge clk) begin
    copy_class        <= byte_class;
    copy_index        <= byte_index;
    copy_window       <= window;
    copy_even_address <= word_even;
    copy_odd_address  <= word[6:1];
    copy_even_mask    <= word[0] ? high_mask : low_mask;
    copy_odd_mask     <= word[0] ? low_mask : high_mask;
    copy_word_index   <= position[5:3];
    copy_word_slot    <= slot_low;
  end

  // MERGE
  logic [3:0][63:0] recent;           // the four newest words, slot = word mod 4
  logic [31:0][7:0] recent_bytes;
  logic [15:0][7:0] macro_bytes;
  logic [7:0][7:0]  lane_data;

  assign recent_bytes = recent;
  assign macro_bytes  = {odd_rdata, even_rdata};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      case (copy_class[b])
        FROM_MACRO:  lane_data[b] = macro_bytes[copy_index[b][3:0]];
        FROM_RECENT: lane_data[b] = recent_bytes[copy_index[b]];
        default:     lane_data[b] = copy_window[copy_index[b][3:0]];
      endcase
    end
  end

  // One clock gate a word, open when any byte of the word is written. The bytes keep their own
  // enables behind it.
  for (genvar k = 0; k < 4; k++) begin : g_recent
    logic        word_clk;
    logic [63:0] data;

    dru_clock_gate u_gate (
      .clk       (clk),
      .enable    (|copy_enable[k]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      for (int b = 0; b < 8; b++) begin
        if (copy_enable[k][b]) begin
          data[8*b +: 8] <= lane_data[b];
        end
      end
    end

    assign recent[k] = data;
  end

  // HISTORY WRITE
  logic [7:0] even_mask_bytes;
  logic [7:0] odd_mask_bytes;
  logic [1:0] word_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      even_wen   <= 1'b0;
      odd_wen    <= 1'b0;
      word_valid <= 1'b0;
      word_error <= 1'b0;
    end else begin
      even_wen   <= copy_even_write;
      odd_wen    <= copy_odd_write;
      word_valid <= copy_word;
      word_error <= copy_error;
    end
  end

  always_ff @(posedge clk) begin
    even_waddr      <= copy_even_address;
    odd_waddr       <= copy_odd_address;
    even_mask_bytes <= copy_even_mask;
    odd_mask_bytes  <= copy_odd_mask;
    word_index      <= copy_word_index;
    word_slot       <= copy_word_slot;
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      even_wmask[8*b +: 8] = {8{even_mask_bytes[b]}};
      odd_wmask[8*b +: 8]  = {8{odd_mask_bytes[b]}};
    end
  end

  assign even_wdata = even_waddr[0] ? recent[2] : recent[0];
  assign odd_wdata  = odd_waddr[0] ? recent[3] : recent[1];
  assign word_data  = recent[word_slot];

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
      assert (!(even_ren && even_wen && even_raddr == even_waddr));
      assert (!(odd_ren && odd_wen && odd_raddr == odd_waddr));
      assert (!(active && !bad && a_reads && b_reads));
      assert (!(active && good > 4'd8));
    end
  end
`endif

endmodule
