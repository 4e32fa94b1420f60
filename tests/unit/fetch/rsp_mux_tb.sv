// Self-checking unit testbench of the response mux.
module rsp_mux_tb;
  import dru_pkg::*;

  // DUT
  logic                              clk = 1'b0;
  logic                              reset = 1'b1;
  logic                              cxl_reset = 1'b0;
  logic [ENGINES-1:0]                line_valid = '0;
  logic [ENGINES-1:0]                line_ready;
  logic [ENGINES-1:0][LINE_BITS-1:0] line_data = '0;
  logic [ENGINES-1:0][TAG_BITS-1:0]  line_tag = '0;
  logic [ENGINES-1:0][3:0]           line_index = '0;
  logic [ENGINES-1:0]                line_poison = '0;
  logic [ENGINES-1:0]                line_discard = '0;
  logic                              wr_valid;
  logic                              wr_ready = 1'b0;
  logic [RSP_BITS-1:0]               wr_data;
  logic                              count_line;

  dru_rsp_mux dut (
    .clk          (clk),
    .scan_en      (1'b0),
    .reset        (reset),
    .cxl_reset    (cxl_reset),
    .line_valid   (line_valid),
    .line_ready   (line_ready),
    .line_data    (line_data),
    .line_tag     (line_tag),
    .line_index   (line_index),
    .line_poison  (line_poison),
    .line_discard (line_discard),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_data      (wr_data),
    .count_line   (count_line)
  );

  always #0.5 clk = ~clk;

  // SETTINGS
  string  test = "mixed";
  int     seed = 1;
  int     lines = 3000;
  int     valid_percent = 70;
  int     ready_percent = 70;
  int     discard_percent = 5;
  int     cxl_percent = 0;
  int     reset_at = 0;
  int     reset_length = 4;
  bit     reset_busy = 1'b0;
  longint next_reset = 0;

  // REFERENCE MODEL
  int                  errors = 0;
  longint              cycle = 0;
  int                  reset_cycles = 0;
  int                  last = 0;
  bit                  held = 1'b0;
  logic [RSP_BITS-1:0] held_line;
  int                  sequence_number[ENGINES];
  int                  offered = 0;
  int                  written = 0;
  int                  dropped = 0;
  int                  waited[ENGINES];
  int                  reset_offers = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic int percent();
    return int'($urandom_range(99, 0));
  endfunction

  task automatic offer(int e);
    line_valid[e]   <= 1'b1;
    line_data[e]    <= {16{$urandom()}} ^ {480'd0, 8'(e), 24'(sequence_number[e])};
    line_tag[e]     <= 8'($urandom());
    line_index[e]   <= 4'(sequence_number[e]);
    line_poison[e]  <= 1'($urandom());
    line_discard[e] <= percent() < discard_percent;
    sequence_number[e]++;
    offered++;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      if (|(line_valid & line_ready)) begin
        fail($sformatf("line taken during reset, line_valid=%b line_ready=%b", line_valid, line_ready));
      end
      if (reset_cycles >= 1 && (wr_valid || count_line || |line_ready)) begin
        fail("output live during reset");
      end

      // engines keep offering through the reset
      if (reset_busy) begin
        if (|(line_valid & ~line_discard) && !cxl_reset) begin
          reset_offers++;
        end
        for (int e = 0; e < ENGINES; e++) begin
          if (!line_valid[e] && offered < lines && percent() < valid_percent) begin
            offer(e);
          end
        end
      end

      reset_cycles++;
      if (reset_cycles >= reset_length) begin
        reset        <= 1'b0;
        reset_cycles = 0;
        held         = 1'b0;
        last         = 0;
        for (int e = 0; e < ENGINES; e++) begin
          waited[e] = 0;
        end
      end
    end else begin
      logic [ENGINES-1:0] expect_ready;
      logic [ENGINES-1:0] drop;
      logic               free;
      logic               expect_valid;
      int                 grant;

      // expected outputs of this cycle
      expect_valid = held && !cxl_reset;
      free         = !held || (expect_valid && wr_ready);
      drop         = line_discard | {ENGINES{cxl_reset}};
      grant        = -1;
      for (int step = 1; step <= ENGINES; step++) begin
        int index;
        index = (last + step) % ENGINES;
        if (grant < 0 && free && line_valid[index] && !drop[index]) begin
          grant = index;
        end
      end
      for (int e = 0; e < ENGINES; e++) begin
        expect_ready[e] = drop[e] || (grant == e);
      end

      if (wr_valid !== expect_valid) begin
        fail($sformatf("wr_valid=%0b, expected %0b", wr_valid, expect_valid));
      end
      if (expect_valid && wr_data !== held_line) begin
        fail("wr_data differs from the line taken");
      end
      if (count_line !== (expect_valid && wr_ready)) begin
        fail("count_line differs from the writes");
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (line_valid[e] && line_ready[e] !== expect_ready[e]) begin
          fail($sformatf("line_ready[%0d]=%0b, expected %0b", e, line_ready[e], expect_ready[e]));
        end
        if (line_valid[e] && !drop[e] && grant != e && grant >= 0) begin
          waited[e]++;
          if (waited[e] >= ENGINES) begin
            fail($sformatf("engine %0d passed over %0d times", e, waited[e]));
          end
        end
      end

      // model state
      if (expect_valid && wr_ready) begin
        held = 1'b0;
        written++;
      end
      if (grant >= 0) begin
        held      = 1'b1;
        held_line = {line_poison[grant], line_index[grant], line_tag[grant], line_data[grant]};
        last      = grant;
        waited[grant] = 0;
      end
      if (cxl_reset) begin
        held = 1'b0;
      end

      // engines
      for (int e = 0; e < ENGINES; e++) begin
        if (line_valid[e] && line_ready[e]) begin
          waited[e] = 0;
          if (drop[e]) begin
            dropped++;
          end
          line_valid[e] <= 1'b0;
          if (offered < lines && percent() < valid_percent) begin
            offer(e);
          end
        end else if (!line_valid[e] && offered < lines && percent() < valid_percent) begin
          offer(e);
        end
      end

      wr_ready <= percent() < ready_percent;
      if (cxl_percent > 0) begin
        cxl_reset <= cxl_reset ? percent() >= 20 : percent() < cxl_percent;
      end
      if (reset_at > 0 && cycle == longint'(reset_at)) begin
        reset      <= 1'b1;
        line_valid <= '0;
      end
      if (reset_busy && cycle >= next_reset) begin
        reset        <= 1'b1;
        reset_length = $urandom_range(16, 1);
        next_reset   = cycle + longint'($urandom_range(300, 100));
      end
    end

    if (cycle > 200000) begin
      fail("watchdog expired");
      finish_run();
    end
    if (!reset && offered >= lines && line_valid == '0 && !held && cycle > 10) begin
      finish_run();
    end
  end

  task automatic finish_run();
    if (written == 0 || (discard_percent > 0 && dropped == 0)) begin
      fail($sformatf("%0d lines written and %0d dropped", written, dropped));
    end
    if (reset_busy && reset_offers == 0) begin
      fail("no line offered during reset");
    end
    $display("run %s seed %0d: %0d lines offered, %0d written, %0d dropped, %0d cycles", test, seed, offered, written, dropped, cycle);
    if (reset_busy) begin
      $display("run %s seed %0d: %0d reset cycles with a line offered", test, seed, reset_offers);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // TESTS
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int e = 0; e < ENGINES; e++) begin
      sequence_number[e] = 0;
      waited[e]          = 0;
    end
    case (test)
      "mixed": begin
        reset_at = 2000;
      end
      "stall": begin
        valid_percent = 100;
        ready_percent = 15;
      end
      "discard": begin
        discard_percent = 30;
        cxl_percent     = 2;
      end
      "reset_busy": begin
        reset_busy  = 1'b1;
        next_reset  = 150;
        cxl_percent = 2;
      end
      default: begin
        $display("unknown test %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
