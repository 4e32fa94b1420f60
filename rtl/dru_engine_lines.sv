// Line assembly of a decompression engine, with the poisoned tail of a malformed segment.
module dru_engine_lines (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [2:0]   word_index,
  input  logic [63:0]  word_data,
  input  logic         word_error,

  input  logic         raw_valid,
  input  logic         raw_upper,
  input  logic [255:0] raw_data,
  input  logic         raw_fault,
  input  logic         raw_offer,       // a raw half waits at the line being filled

  output logic         line_valid,
  input  logic         line_ready,
  output logic [511:0] line_data,
  output logic [3:0]   line_index,
  output logic         line_poison,
  output logic         line_parity,

  output logic [10:0]  fill_mark       // first byte of the line being filled, over two segments
);

  logic [6:0][63:0] fill;
  logic [3:0]       fill_line;
  logic             fill_parity;
  logic             poisoning;
  logic             take;
  logic             out_free;
  logic             word_complete;
  logic             raw_complete;
  logic             complete;
  logic             emit;
  logic             raw_lower;
  logic [6:0]       fill_load;
  logic             line_open;

  assign take          = line_valid && line_ready;
  assign out_free      = !line_valid || take;
  assign word_complete = word_valid && word_index == 3'd7;
  assign raw_complete  = raw_valid && raw_upper;
  assign complete      = word_complete || raw_complete;
  assign emit      = poisoning && out_free;
  assign fill_mark = {fill_parity, fill_line, 6'd0};

  // FILL BUFFER
  // A raw half fills words 0 to 3, or completes the line with words 4 to 7. A lower half needs
  // no free output line, so raw_offer gives its load exactly and without the output handshake.
  assign raw_lower = raw_offer && !raw_upper;

  for (genvar k = 0; k < 7; k++) begin : g_fill
    logic        word_clk;
    logic [63:0] word;

    dru_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_load[k]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    if (k < 4) begin : g_raw
      assign fill_load[k] = word_valid && word_index == 3'(k) || raw_lower;

      always_ff @(posedge word_clk) begin
        word <= raw_lower ? raw_data[64*k +: 64] : word_data;
      end
    end else begin : g_word
      assign fill_load[k] = word_valid && word_index == 3'(k);

      always_ff @(posedge word_clk) begin
        word <= word_data;
      end
    end

    assign fill[k] = word;
  end

  // OUTPUT LINE
  // The gate opens for a raw upper half at its line and in every cycle of poisoning, without
  // line_ready, and the load conditions below still pick the cycle. Line_ready comes through the
  // response mux arbitration and would leave the gate's enable too little time.
  logic line_clk;

  assign line_open = word_complete || raw_offer && raw_upper || poisoning;

  dru_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (line_open),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (raw_complete) begin
      line_data <= {raw_data, fill[3:0]};
    end else if (word_complete) begin
      line_data <= {word_data, fill};
    end else if (emit) begin
      line_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid  <= 1'b0;
      line_index  <= 4'd0;
      line_poison <= 1'b0;
      line_parity <= 1'b0;
      fill_line   <= 4'd0;
      fill_parity <= 1'b0;
      poisoning   <= 1'b0;
    end else begin
      if (complete || emit) begin
        line_valid  <= 1'b1;
        line_index  <= fill_line;
        line_poison <= emit;
        line_parity <= fill_parity;
        fill_line   <= fill_line + 4'd1;
        if (fill_line == 4'd15) begin
          fill_parity <= !fill_parity;
        end
        if (emit && fill_line == 4'd15) begin
          poisoning <= 1'b0;
        end
      end else if (take) begin
        line_valid <= 1'b0;
      end
      if (word_error || raw_fault) begin
        poisoning <= 1'b1;
      end
    end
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
      assert (!complete || out_free);
      assert (!(complete && poisoning));
      assert (!(raw_valid && word_valid));
      assert (raw_lower == (raw_valid && !raw_upper));
      assert (line_open || !(complete || emit));
    end
  end
`endif

endmodule
