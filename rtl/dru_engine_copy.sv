// Literal and match copy through the history window of a decompression engine.
module dru_engine_copy (
  input  logic        clk,
  input  logic        reset,

  input  logic        seg_start,
  input  logic        piece_valid,
  input  logic        piece_match,
  input  logic        piece_first,
  input  logic [7:0]  piece_length,
  input  logic [9:0]  piece_distance,   // distance minus one
  input  logic [3:0]  piece_count,
  input  logic        piece_short,
  input  logic [63:0] piece_literal,

  output logic        finish,
  output logic        ending,           // the piece here completes the segment
  output logic        error,
  output logic        parity,           // segment parity, flips at every start
  output logic [10:0] position_mark,    // output position counted over two segments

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

  // PIECE CHECK
  logic [10:0] position;
  logic [10:0] room;                    // bytes left to the end of the segment
  logic [9:0]  position_ahead;          // position + 8, for the even read address
  logic        source_negative;
  logic [9:0]  source;
  logic        active;
  logic        distance_error;
  logic        length_error;
  logic        bad;
  logic        go;
  logic        short_error;
  logic [10:0] next_position;
  logic        complete;
  logic        last_word;
  logic [2:0]  offset;
  logic [3:0]  piece_end;

  assign source_negative = position <= {1'b0, piece_distance};
  assign source         = position[9:0] + ~piece_distance;
  assign active         = piece_valid && !finish;
  assign distance_error = piece_match && piece_first && source_negative;
  assign length_error   = piece_first && room[10:8] == 3'd0 && piece_length > room[7:0];
  assign bad            = active && (distance_error || length_error);
  assign go             = active && !bad && piece_count != 4'd0;
  assign next_position  = position + {7'd0, piece_count};
  assign last_word      = position[9:3] == 7'h7f;
  assign short_error    = active && piece_short && !(last_word && piece_end == 4'd8);
  assign complete       = go && last_word && piece_end == 4'd8;
  assign ending         = active && last_word && piece_end == 4'd8;
  assign position_mark  = {parity ^ position[10], position[9:0]};
  assign offset         = position[2:0];
  assign piece_end      = {1'b0, offset} + piece_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      position       <= 11'd1024;
      room           <= 11'd0;
      position_ahead <= 10'd8;
      finish         <= 1'b1;
      parity         <= 1'b1;
      error          <= 1'b0;
    end else begin
      if (seg_start) begin
        position       <= 11'd0;
        room           <= 11'd1024;
        position_ahead <= 10'd8;
        finish         <= 1'b0;
        parity         <= !parity;
      end else begin
        if (go) begin
          position       <= next_position;
          room           <= room - {7'd0, piece_count};
          position_ahead <= position_ahead + {6'd0, piece_count};
        end
        if (bad || short_error || complete) begin
          finish <= 1'b1;
        end
      end
      error <= bad || short_error;
    end
  end

  // TARGET BYTES
  logic [7:0]      low_mask;          // bytes in the word at the position
  logic [7:0]      high_mask;         // bytes in the word after it
  logic [1:0]      slot_low;
  logic [1:0]      slot_high;
  logic [3:0][7:0] enable;
  logic [6:0]      word;
  logic            high_used;
  logic [5:0]      word_even;         // address of the even word of the pair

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

  // SOURCE BYTES
  // Words from two below the position's word upward are not read from the
  // macros: one of them may be written at the read edge, and the rest are not
  // written yet. They come from the four newest words held here instead.
  logic [2:0]      source_offset;
  logic            near_low;
  logic            near_high;
  logic [1:0]      source_slot_low;
  logic [1:0]      source_slot_high;
  logic [5:0]      select_low;        // {slot 3..0, odd macro, even macro}
  logic [5:0]      select_high;
  logic            read_even;
  logic            read_odd;
  logic [7:0][3:0] index;
  logic [7:0][7:0] literal_lane;

  assign source_offset    = source[2:0];
  assign near_low         = piece_distance <= {7'd0, offset} + 10'd15;
  assign near_high        = piece_distance <= {7'd0, offset} + 10'd23;
  assign source_slot_low  = source[4:3];
  assign source_slot_high = source_slot_low + 2'd1;
  assign read_even        = go && piece_match && (source[3] ? !near_high : !near_low);
  assign read_odd         = go && piece_match && (source[3] ? !near_low : !near_high);

  always_comb begin
    if (near_low) begin
      select_low = {4'b0001 << source_slot_low, 2'b00};
    end else begin
      select_low = source[3] ? 6'b000010 : 6'b000001;
    end
    if (near_high) begin
      select_high = {4'b0001 << source_slot_high, 2'b00};
    end else begin
      select_high = source[3] ? 6'b000001 : 6'b000010;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] lane;
      logic [2:0] repeated;
      lane     = 3'(b) - offset;
      repeated = piece_distance >= 10'd7 ? lane : MODULO[3 * {piece_distance[2:0], lane} +: 3];
      index[b] = {1'b0, source_offset} + {1'b0, repeated};
      literal_lane[b] = piece_literal[8 * lane +: 8];
    end
  end

  assign even_ren   = read_even;
  assign even_raddr = 6'((position_ahead + ~piece_distance) >> 4);
  assign odd_ren    = read_odd;
  assign odd_raddr  = source[9:4];

  // COPY REGISTER
  logic            copy_match;
  logic [3:0][7:0] copy_enable;
  logic [7:0][3:0] copy_index;
  logic [5:0]      copy_select_low;
  logic [5:0]      copy_select_high;
  logic [7:0][7:0] copy_literal;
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
      copy_error      <= bad || short_error;
    end
  end

  always_ff @(posedge clk) begin
    copy_match        <= piece_match;
    copy_index        <= index;
    copy_select_low   <= select_low;
    copy_select_high  <= select_high;
    copy_literal      <= literal_lane;
    copy_even_address <= word_even;
    copy_odd_address  <= word[6:1];
    copy_even_mask    <= word[0] ? high_mask : low_mask;
    copy_odd_mask     <= word[0] ? low_mask : high_mask;
    copy_word_index   <= position[5:3];
    copy_word_slot    <= slot_low;
  end

  // ALIGN AND MERGE
  logic [3:0][63:0] recent;           // the four newest words, slot = word mod 4
  logic [63:0]      frame_low;
  logic [63:0]      frame_high;
  logic [15:0][7:0] frame;
  logic [7:0][7:0]  lane_data;

  always_comb begin
    frame_low  = ({64{copy_select_low[0]}} & even_rdata)
               | ({64{copy_select_low[1]}} & odd_rdata)
               | ({64{copy_select_low[2]}} & recent[0])
               | ({64{copy_select_low[3]}} & recent[1])
               | ({64{copy_select_low[4]}} & recent[2])
               | ({64{copy_select_low[5]}} & recent[3]);
    frame_high = ({64{copy_select_high[0]}} & even_rdata)
               | ({64{copy_select_high[1]}} & odd_rdata)
               | ({64{copy_select_high[2]}} & recent[0])
               | ({64{copy_select_high[3]}} & recent[1])
               | ({64{copy_select_high[4]}} & recent[2])
               | ({64{copy_select_high[5]}} & recent[3]);
    frame = {frame_high, frame_low};
    for (int b = 0; b < 8; b++) begin
      lane_data[b] = copy_match ? frame[copy_index[b]] : copy_literal[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 8; b++) begin
        if (copy_enable[k][b]) begin
          recent[k][8*b +: 8] <= lane_data[b];
        end
      end
    end
  end

  // HISTORY WRITE
  logic [7:0] even_mask_bytes;
  logic [7:0] odd_mask_bytes;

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

  logic [1:0] word_slot;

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
    end
  end
`endif

endmodule
