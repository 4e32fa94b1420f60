// Decompression engine: token parser, history copy and line assembly of one segment stream.
module dru_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         cxl_reset,

  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic         seg_raw,
  input  logic [7:0]   seg_tag,
  input  logic [4:0]   seg_chunks,
  input  logic         seg_discard,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [511:0] line_data,
  output logic [7:0]   line_tag,
  output logic [3:0]   line_index,
  output logic         line_poison,
  output logic         line_discard,

  output logic         count_err
);

  logic         accept_ok;
  logic         space_ok;
  logic         raw_space_ok;
  logic         seg_accept;
  logic         seg_parity;
  logic         check_error;
  logic [10:0]  position_mark;
  logic         raw_valid;
  logic         raw_upper;
  logic [255:0] raw_data;
  logic         raw_fault;
  logic         raw_waiting;
  logic         raw_offer;
  logic         piece_valid;
  logic         piece_start;
  logic [9:0]   piece_position;
  logic [79:0]  piece_window;
  logic [3:0]   piece_avail;
  logic         piece_first;
  logic [3:0]   piece_count_a;
  logic         piece_join;
  logic [3:0]   piece_offset_b;
  logic [3:0]   piece_count_b;
  logic         piece_match_b;
  logic [9:0]   piece_distance_b;
  logic [7:0]   piece_length_b;
  logic [9:0]   piece_position_b;
  logic [9:0]   piece_ahead;
  logic [9:0]   piece_ahead_b;
  logic         piece_match_a;
  logic [9:0]   piece_distance_a;
  logic [1:0]   piece_header_a;
  logic         even_ren;
  logic [5:0]   even_raddr;
  logic [63:0]  even_rdata;
  logic         even_wen;
  logic [5:0]   even_waddr;
  logic [63:0]  even_wdata;
  logic [63:0]  even_wmask;
  logic         odd_ren;
  logic [5:0]   odd_raddr;
  logic [63:0]  odd_rdata;
  logic         odd_wen;
  logic [5:0]   odd_waddr;
  logic [63:0]  odd_wdata;
  logic [63:0]  odd_wmask;
  logic         word_valid;
  logic [2:0]   word_index;
  logic [63:0]  word_data;
  logic         word_error;
  logic         line_parity;
  logic [10:0]  fill_mark;

  // SEGMENT ACCEPT
  // Segments alternate between two slots by parity. A slot is taken again
  // only after line 15 of its last segment has gone.
  logic [1:0][7:0] slot_tag;
  logic [1:0]      slot_discard;
  logic [1:0]      slot_busy;
  logic            new_parity;
  logic            last_line_taken;

  assign new_parity      = !seg_parity;
  assign seg_ready       = accept_ok && !slot_busy[new_parity] && !reset;
  assign seg_accept      = seg_valid && seg_ready;
  assign last_line_taken = line_valid && line_ready && line_index == 4'd15;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_tag <= '0;
    end else if (seg_accept) begin
      slot_tag[new_parity] <= seg_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_discard  <= 2'b00;
      slot_busy     <= 2'b00;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (seg_accept && new_parity == 1'(i)) begin
          slot_discard[i] <= seg_discard || cxl_reset;
          slot_busy[i]    <= 1'b1;
        end else begin
          slot_discard[i] <= slot_discard[i] || cxl_reset;
          if (last_line_taken && line_parity == 1'(i)) begin
            slot_busy[i] <= 1'b0;
          end
        end
      end
    end
  end

  assign line_tag     = slot_tag[line_parity];
  assign line_discard = slot_discard[line_parity] || cxl_reset;
  assign count_err    = check_error || raw_fault;

  // LINE CREDIT
  // The copy stage cannot stall, so the parser is throttled instead. Ahead is
  // the parser's position past the first byte of the line being filled. An
  // issued piece may complete that line only while the output line is free,
  // and never the line after it, so the issued bytes stay within 63 of the
  // line start while the output line is full and within 127 while it is
  // empty. A compressed piece adds up to 8 bytes. A raw half goes straight to
  // the line stage, so it needs the line stage at its own line and, for the
  // upper half, a free output line at this edge. This also keeps a new segment
  // out of the line stage until the poisoned lines of a malformed one have gone.
  logic [10:0] ahead;

  assign ahead        = position_mark - fill_mark;
  assign space_ok     = line_valid ? ahead < 11'd56 : ahead < 11'd120;
  assign raw_space_ok = ahead < 11'd64 && (!ahead[5] || !line_valid || line_ready);

  // The same line test as a compare of line numbers, with no subtraction and no output handshake,
  // for the line stage's clock gates.
  assign raw_offer    = raw_waiting && position_mark[10:6] == fill_mark[10:6];

  // UNITS
  dru_engine_parser u_parser (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .seg_accept       (seg_accept),
    .seg_raw          (seg_raw),
    .seg_chunks       (seg_chunks),
    .accept_ok        (accept_ok),
    .seg_parity       (seg_parity),
    .check_error      (check_error),
    .space_ok         (space_ok),
    .raw_space_ok     (raw_space_ok),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .position_mark    (position_mark),
    .raw_valid        (raw_valid),
    .raw_upper        (raw_upper),
    .raw_data         (raw_data),
    .raw_fault        (raw_fault),
    .raw_waiting      (raw_waiting),
    .piece_valid      (piece_valid),
    .piece_start      (piece_start),
    .piece_position   (piece_position),
    .piece_window     (piece_window),
    .piece_avail      (piece_avail),
    .piece_first      (piece_first),
    .piece_count_a    (piece_count_a),
    .piece_join       (piece_join),
    .piece_offset_b   (piece_offset_b),
    .piece_count_b    (piece_count_b),
    .piece_match_b    (piece_match_b),
    .piece_distance_b (piece_distance_b),
    .piece_length_b   (piece_length_b),
    .piece_position_b (piece_position_b),
    .piece_ahead      (piece_ahead),
    .piece_ahead_b    (piece_ahead_b),
    .piece_match_a    (piece_match_a),
    .piece_distance_a (piece_distance_a),
    .piece_header_a   (piece_header_a)
  );

  dru_engine_copy u_copy (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .piece_valid      (piece_valid),
    .piece_start      (piece_start),
    .piece_position   (piece_position),
    .piece_window     (piece_window),
    .piece_avail      (piece_avail),
    .piece_first      (piece_first),
    .piece_count_a    (piece_count_a),
    .piece_join       (piece_join),
    .piece_offset_b   (piece_offset_b),
    .piece_count_b    (piece_count_b),
    .piece_match_b    (piece_match_b),
    .piece_distance_b (piece_distance_b),
    .piece_length_b   (piece_length_b),
    .piece_position_b (piece_position_b),
    .piece_ahead      (piece_ahead),
    .piece_ahead_b    (piece_ahead_b),
    .piece_match_a    (piece_match_a),
    .piece_distance_a (piece_distance_a),
    .piece_header_a   (piece_header_a),
    .error            (check_error),
    .even_ren         (even_ren),
    .even_raddr       (even_raddr),
    .even_rdata       (even_rdata),
    .even_wen         (even_wen),
    .even_waddr       (even_waddr),
    .even_wdata       (even_wdata),
    .even_wmask       (even_wmask),
    .odd_ren          (odd_ren),
    .odd_raddr        (odd_raddr),
    .odd_rdata        (odd_rdata),
    .odd_wen          (odd_wen),
    .odd_waddr        (odd_waddr),
    .odd_wdata        (odd_wdata),
    .odd_wmask        (odd_wmask),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .word_data        (word_data),
    .word_error       (word_error)
  );

  dru_engine_lines u_lines (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .word_valid  (word_valid),
    .word_index  (word_index),
    .word_data   (word_data),
    .word_error  (word_error),
    .raw_valid   (raw_valid),
    .raw_upper   (raw_upper),
    .raw_data    (raw_data),
    .raw_fault   (raw_fault),
    .raw_offer   (raw_offer),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_data   (line_data),
    .line_index  (line_index),
    .line_poison (line_poison),
    .line_parity (line_parity),
    .fill_mark   (fill_mark)
  );

  // HISTORY
  dru_regfile_64x64 u_hist_even (
    .rclk    (clk),
    .wclk    (clk),
    .scan_en (scan_en),
    .ren     (even_ren),
    .raddr   (even_raddr),
    .rdata   (even_rdata),
    .wen     (even_wen),
    .waddr   (even_waddr),
    .wdata   (even_wdata),
    .wmask   (even_wmask)
  );

  dru_regfile_64x64 u_hist_odd (
    .rclk    (clk),
    .wclk    (clk),
    .scan_en (scan_en),
    .ren     (odd_ren),
    .raddr   (odd_raddr),
    .rdata   (odd_rdata),
    .wen     (odd_wen),
    .waddr   (odd_waddr),
    .wdata   (odd_wdata),
    .wmask   (odd_wmask)
  );

endmodule
