// Unit testbench of the host port with both FIFOs and the reset scheme of the top level.
module infra_host_tb;
  import dru_pkg::*;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_cxl  = 1'b0;
  real  core_high_ns = 0.5;
  real  core_low_ns  = 0.5;
  real  cxl_high_ns  = 0.5;
  real  cxl_low_ns   = 0.5;

  // An odd period in ps is split into unequal halves, because a half of 416.5 ps would be rounded
  // to the 1 ps precision and lengthen the period.
  always begin
    #(core_low_ns)  clk_core = 1'b1;
    #(core_high_ns) clk_core = 1'b0;
  end

  always begin
    #(cxl_low_ns)  clk_cxl = 1'b1;
    #(cxl_high_ns) clk_cxl = 1'b0;
  end

  // RESETS AS IN THE TOP LEVEL
  logic rst_core_n = 1'b0;
  logic rst_cxl_n  = 1'b0;
  logic core_reset;
  logic cxl_reset;
  logic core_reset_cxl;
  logic cxl_reset_core;
  logic fifo_reset_cxl;
  logic fifo_reset_core;

  dru_reset_sync u_core_reset_sync     (.clk(clk_core), .scan_mode(1'b0), .rst_n(rst_core_n), .reset(core_reset));
  dru_reset_sync u_cxl_reset_sync      (.clk(clk_cxl),  .scan_mode(1'b0), .rst_n(rst_cxl_n),  .reset(cxl_reset));
  dru_reset_sync u_core_reset_cxl_sync (.clk(clk_cxl),  .scan_mode(1'b0), .rst_n(rst_core_n), .reset(core_reset_cxl));
  dru_reset_sync u_cxl_reset_core_sync (.clk(clk_core), .scan_mode(1'b0), .rst_n(rst_cxl_n),  .reset(cxl_reset_core));

  assign fifo_reset_cxl  = cxl_reset | core_reset_cxl;
  assign fifo_reset_core = core_reset | cxl_reset_core;

  // DESIGN
  logic                 host_req_valid = 1'b0;
  logic                 host_req_ready;
  logic [7:0]           host_req_tag = '0;
  logic [31:0]          host_req_page = '0;
  logic [1:0]           host_req_seg = '0;
  logic                 host_rsp_valid;
  logic                 host_rsp_ready;
  logic [7:0]           host_rsp_tag;
  logic [3:0]           host_rsp_line;
  logic                 host_rsp_beat;
  logic                 host_rsp_last;
  logic                 host_rsp_poison;
  logic [BEAT_BITS-1:0] host_rsp_data;
  logic                 req_wr_valid;
  logic                 req_wr_ready;
  logic [REQ_BITS-1:0]  req_wr_data;
  logic [3:0]           req_wr_used;
  logic                 req_valid;
  logic                 req_ready = 1'b0;
  logic [REQ_BITS-1:0]  req_data;
  logic                 line_valid = 1'b0;
  logic                 line_ready;
  logic [RSP_BITS-1:0]  line_word = '0;
  logic                 rsp_rd_valid;
  logic                 rsp_rd_ready;
  logic [RSP_BITS-1:0]  rsp_rd_data;

  dru_host_if u_host_if (
    .clk             (clk_cxl),
    .scan_en         (1'b0),
    .reset           (cxl_reset),
    .req_fifo_reset  (fifo_reset_cxl),
    .scan_mode       (1'b0),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_tag    (host_req_tag),
    .host_req_page   (host_req_page),
    .host_req_seg    (host_req_seg),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_line   (host_rsp_line),
    .host_rsp_beat   (host_rsp_beat),
    .host_rsp_last   (host_rsp_last),
    .host_rsp_poison (host_rsp_poison),
    .host_rsp_data   (host_rsp_data),
    .wr_valid        (req_wr_valid),
    .wr_ready        (req_wr_ready),
    .wr_data         (req_wr_data),
    .wr_used         (req_wr_used),
    .rd_valid        (rsp_rd_valid),
    .rd_ready        (rsp_rd_ready),
    .rd_data         (rsp_rd_data)
  );

  dru_req_fifo u_req_fifo (
    .wr_clk   (clk_cxl),
    .scan_en  (1'b0),
    .wr_reset (fifo_reset_cxl),
    .wr_valid (req_wr_valid),
    .wr_ready (req_wr_ready),
    .wr_data  (req_wr_data),
    .wr_used  (req_wr_used),
    .rd_clk   (clk_core),
    .rd_reset (fifo_reset_core),
    .rd_valid (req_valid),
    .rd_ready (req_ready),
    .rd_data  (req_data)
  );

  dru_rsp_fifo u_rsp_fifo (
    .wr_clk   (clk_core),
    .scan_en  (1'b0),
    .wr_reset (fifo_reset_core),
    .wr_valid (line_valid),
    .wr_ready (line_ready),
    .wr_data  (line_word),
    .rd_clk   (clk_cxl),
    .rd_reset (fifo_reset_cxl),
    .rd_valid (rsp_rd_valid),
    .rd_ready (rsp_rd_ready),
    .rd_data  (rsp_rd_data)
  );

  // NUMBERED CONTENTS
  function automatic logic [LINE_BITS-1:0] line_content(int unsigned seq);
    logic [LINE_BITS-1:0] data;
    for (int word = 0; word < LINE_BITS / 32; word++)
      data[32*word +: 32] = (word == 0) ? seq : (seq * 32'h9E37_79B1) ^ (word * 32'h0101_0107);
    return data;
  endfunction

  function automatic logic [RSP_BITS-1:0] line_entry(int unsigned seq);
    return {seq[4], seq[3:0], seq[12:5], line_content(seq)};
  endfunction

  function automatic logic [REQ_BITS-1:0] request_word(int unsigned seq);
    return {seq[1:0] ^ seq[9:8], seq, seq[7:0] ^ 8'h5A};
  endfunction

  int errors = 0;

  // Checks start once the first reset has acted, because the flops start in a random state.
  bit checking = 1'b0;

  // TRAFFIC SETTINGS
  int host_valid_percent = 60;
  int host_ready_percent = 60;
  int core_ready_percent = 60;
  int core_valid_percent = 60;
  bit host_sending = 1'b0;
  bit core_sending = 1'b0;
  bit hold_response = 1'b0;

  // HOST REQUESTS
  int unsigned request_next = 1;
  int          requests_taken = 0;
  int          requests_ready_cycles = 0;

  always @(posedge clk_cxl) begin
    if (host_req_valid && host_req_ready) begin
      requests_taken <= requests_taken + 1;
      request_next   <= request_next + 1;
    end
    if (!host_req_valid || host_req_ready) begin
      host_req_valid <= host_sending && ($urandom_range(99) < host_valid_percent);
      {host_req_seg, host_req_page, host_req_tag} <=
        request_word((host_req_valid && host_req_ready) ? request_next + 1 : request_next);
    end
  end

  // ready must be low in every cycle after the request FIFO's write side has been in reset
  logic fifo_reset_cxl_seen;

  always @(posedge clk_cxl) begin
    fifo_reset_cxl_seen <= fifo_reset_cxl;
    if (checking && fifo_reset_cxl_seen && fifo_reset_cxl && host_req_ready) begin
      $display("BENCH FAIL: host_req_ready high during a reset");
      errors++;
    end
    if (checking && cxl_reset && fifo_reset_cxl_seen && host_rsp_valid) begin
      $display("BENCH FAIL: host_rsp_valid high during the cxl reset");
      errors++;
    end
  end

  // CORE SIDE OF THE REQUEST FIFO
  int unsigned request_last = 0;
  bit          request_reset_seen = 1'b1;
  int          requests_popped = 0;

  always @(posedge clk_core) begin
    int unsigned seq;
    if (fifo_reset_core || fifo_reset_cxl)
      request_reset_seen <= 1'b1;
    if (req_valid && req_ready && checking) begin
      seq = req_data[39:8];
      requests_popped    <= requests_popped + 1;
      request_last       <= seq;
      request_reset_seen <= fifo_reset_core || fifo_reset_cxl;
      if (req_data !== request_word(seq)) begin
        $display("BENCH FAIL: request %0d corrupt", seq);
        errors++;
      end else if (seq <= request_last || (!request_reset_seen && seq != request_last + 1)) begin
        $display("BENCH FAIL: request %0d after %0d", seq, request_last);
        errors++;
      end
    end
    req_ready <= $urandom_range(99) < core_ready_percent;
  end

  // CORE SIDE OF THE RESPONSE FIFO
  // While serving, the core answers each popped request with its 16 lines, numbered
  // {page, tag, 0, line}, and a core reset loses every request it holds.
  int unsigned         line_next = 1;
  bit                  core_serving = 1'b0;
  logic [REQ_BITS-1:0] served [$];
  logic [REQ_BITS-1:0] serving;
  int                  serve_left = 0;

  always @(posedge clk_core) begin
    int unsigned next;
    next = line_next;
    if (line_valid && line_ready) begin
      next++;
      if (serve_left > 0)
        serve_left--;
    end

    if (fifo_reset_core) begin
      served.delete();
      serve_left = 0;
    end else if (core_serving && req_valid && req_ready) begin
      served.push_back(req_data);
    end
    if (core_serving && serve_left == 0 && served.size() > 0) begin
      serving    = served.pop_front();
      next       = {serving[26:8], serving[7:0], 5'd0};
      serve_left = 16;
    end

    line_next <= next;
    if (!line_valid || line_ready || fifo_reset_core) begin
      line_valid <= core_serving ? serve_left > 0
                                 : core_sending && ($urandom_range(99) < core_valid_percent);
      line_word  <= line_entry(next);
    end
  end

  // HOST RESPONSE CHECKS
  int unsigned beat_seq = 0;
  int unsigned line_last = 0;
  bit          expect_second = 1'b0;
  bit          line_reset_seen = 1'b1;
  bit          line_gap_allowed = 1'b1;
  logic        random_ready = 1'b0;
  bit          was_waiting = 1'b0;
  logic [7+4+1+1+1+BEAT_BITS-1:0] held;
  logic        held_beat;
  int          withdrawals = 0;
  int          beats_taken = 0;
  int          lines_whole = 0;

  // A request lost to a core reset and the next one under its tag
  bit          reuse_active = 1'b0;
  logic [7:0]  reuse_tag = '0;
  int unsigned lost_page = 0;
  int unsigned new_page = 0;
  int          new_lines = 0;
  int          fall_edge = 0;       // clk_cxl edge after rst_core_n fell, 0 before the fall
  int          lost_taken [3] = '{0, 0, 0};

  always @(posedge clk_cxl) begin
    logic [LINE_BITS-1:0] content;
    int unsigned          page;
    bit                   follows;
    // lines behind a popped one may be lost only to a reset after that pop
    if (!checking) begin
      was_waiting <= 1'b0;
    end else if (rsp_rd_valid && rsp_rd_ready) begin
      line_gap_allowed <= line_reset_seen || core_reset_cxl || cxl_reset || fifo_reset_core;
      line_reset_seen  <= core_reset_cxl || cxl_reset || fifo_reset_core;
    end else if (core_reset_cxl || cxl_reset || fifo_reset_core) begin
      line_reset_seen <= 1'b1;
    end

    // stable while waiting
    // The synchronized core reset withdraws a beat 0 that the host has not taken, because its line
    // belongs to a lost request. A beat 1 is always finished.
    if (checking && was_waiting && !cxl_reset && !host_rsp_valid) begin
      if (core_reset_cxl && !held_beat) begin
        withdrawals++;
      end else begin
        $display("BENCH FAIL: beat %0d withdrawn while waiting for ready", held_beat);
        errors++;
      end
    end else if (checking && was_waiting && !cxl_reset &&
        held != {host_rsp_tag, host_rsp_line, host_rsp_beat, host_rsp_last, host_rsp_poison, host_rsp_data}) begin
      $display("BENCH FAIL: response changed while waiting for ready");
      errors++;
    end
    was_waiting <= host_rsp_valid && !host_rsp_ready;
    held        <= {host_rsp_tag, host_rsp_line, host_rsp_beat, host_rsp_last, host_rsp_poison, host_rsp_data};
    held_beat   <= host_rsp_beat;

    // no line popped before a core reset is offered once the reset has reached clk_cxl
    if (checking && core_reset_cxl && host_rsp_valid && !host_rsp_beat) begin
      $display("BENCH FAIL: beat 0 of line %0d offered in a core reset", host_rsp_data[31:0]);
      errors++;
    end

    // edges counted from the pin, as the synchronizer sees it
    if (!reuse_active)
      fall_edge = 0;
    else if (fall_edge > 0)
      fall_edge++;
    else if (!rst_core_n)
      fall_edge = 1;

    // the second beat follows at once unless the host holds ready low
    if (checking && expect_second && !host_rsp_valid && !cxl_reset) begin
      $display("BENCH FAIL: valid dropped between the beats of a line");
      errors++;
    end

    if (cxl_reset)
      expect_second <= 1'b0;

    if (host_rsp_valid && host_rsp_ready && checking) begin
      beats_taken <= beats_taken + 1;
      if (!host_rsp_beat) begin
        beat_seq = host_rsp_data[31:0];
        content  = line_content(beat_seq);
        if (expect_second) begin
          $display("BENCH FAIL: beat 0 of line %0d before beat 1 of line %0d", beat_seq, line_last);
          errors++;
        end
        // while serving, a request's line 0 follows line 15 of the request before
        follows = beat_seq == line_last + 1 || (core_serving && beat_seq[3:0] == 4'd0 && line_last[3:0] == 4'd15);
        if (beat_seq <= line_last || (!line_gap_allowed && !follows)) begin
          $display("BENCH FAIL: line %0d after %0d", beat_seq, line_last);
          errors++;
        end
        expect_second   <= 1'b1;
        line_last       <= beat_seq;

        // Beat 0 of a lost request may be taken up to edge 2 after the pin falls. The modelled
        // synchronizers never go metastable, so the third edge that the design allows is not used.
        page = beat_seq >> 13;
        if (reuse_active && host_rsp_tag == reuse_tag) begin
          if (page == lost_page && fall_edge > 2) begin
            $display("BENCH FAIL: line %0d of lost request %0d taken under tag %0d on edge %0d after rst_core_n fell",
                     host_rsp_line, page, host_rsp_tag, fall_edge);
            errors++;
          end else if (page == lost_page) begin
            lost_taken[fall_edge]++;
          end else if (page != new_page) begin
            $display("BENCH FAIL: line %0d of request %0d under tag %0d", host_rsp_line, page, host_rsp_tag);
            errors++;
          end
        end
      end else begin
        content = line_content(line_last);
        beat_seq = line_last;
        if (!expect_second) begin
          $display("BENCH FAIL: beat 1 without beat 0");
          errors++;
        end
        lines_whole   <= lines_whole + 1;
        expect_second <= 1'b0;
        if (reuse_active && line_last >> 13 == new_page)
          new_lines++;
      end
      if (host_rsp_data !== content[BEAT_BITS*host_rsp_beat +: BEAT_BITS] ||
          host_rsp_tag !== beat_seq[12:5] || host_rsp_line !== beat_seq[3:0] ||
          host_rsp_poison !== beat_seq[4] ||
          host_rsp_last !== (host_rsp_beat && beat_seq[3:0] == 4'd15)) begin
        $display("BENCH FAIL: beat %0d of line %0d has wrong fields", host_rsp_beat, beat_seq);
        errors++;
      end
    end

    random_ready <= $urandom_range(99) < host_ready_percent;
  end

  // While holding, the host takes a second beat but leaves a first one waiting.
  assign host_rsp_ready = hold_response ? (host_rsp_valid & host_rsp_beat) : random_ready;

  // WORDS PUSHED BEFORE THE LAST RESET MAY BE LOST
  int unsigned request_floor = 0;
  int unsigned line_floor = 0;

  always @(posedge clk_cxl) begin
    if (fifo_reset_cxl)
      request_floor <= request_next;
  end

  always @(posedge clk_core) begin
    if (fifo_reset_core)
      line_floor <= line_next;
  end

  // RESET PULSES
  task automatic pulse(input bit core, input bit cxl, input real length_ns);
    if (core)
      rst_core_n = 1'b0;
    if (cxl)
      rst_cxl_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_cxl_n  = 1'b1;
  endtask

  task automatic send_request(input int unsigned seq);
    @(negedge clk_cxl);
    request_next = seq;
    host_sending = 1'b1;
    @(negedge clk_cxl);
    host_sending = 1'b0;
  endtask

  task automatic drain();
    host_sending       = 1'b0;
    core_sending       = 1'b0;
    host_ready_percent = 100;
    core_ready_percent = 100;
    #(300.0);
    if (request_next > request_floor && request_last != request_next - 1) begin
      $display("BENCH FAIL: requests lost (last out %0d, last in %0d)", request_last, request_next - 1);
      errors++;
    end
    if (line_next > line_floor && line_last != line_next - 1) begin
      $display("BENCH FAIL: lines lost (last out %0d, last in %0d)", line_last, line_next - 1);
      errors++;
    end
    if (expect_second) begin
      $display("BENCH FAIL: a line was left half sent");
      errors++;
    end
  endtask

  // WATCHDOG
  initial begin
    #(100000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // RUNS
  string test;
  int    seed;
  int    core_ps;
  int    cxl_ps;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "traffic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("core_ps=%d", core_ps))
      core_ps = 1000;
    if (!$value$plusargs("cxl_ps=%d", cxl_ps))
      cxl_ps = 1000;
    void'($urandom(seed));
    core_high_ns = (core_ps / 2) / 1000.0;
    core_low_ns  = (core_ps - core_ps / 2) / 1000.0;
    cxl_high_ns  = (cxl_ps / 2) / 1000.0;
    cxl_low_ns   = (cxl_ps - cxl_ps / 2) / 1000.0;

    #(15.0);
    checking = 1'b1;
    #(5.3);
    rst_core_n = 1'b1;
    rst_cxl_n  = 1'b1;
    #(10.0);

    case (test)
      "traffic": begin
        host_sending = 1'b1;
        core_sending = 1'b1;
        repeat (10) begin
          host_valid_percent = $urandom_range(10, 100);
          host_ready_percent = $urandom_range(10, 100);
          core_valid_percent = $urandom_range(10, 100);
          core_ready_percent = $urandom_range(10, 100);
          #(500.0);
        end
        drain();
      end

      "full": begin
        // no pops: exactly 8 requests are taken, then ready stays low
        host_sending       = 1'b1;
        host_valid_percent = 100;
        core_ready_percent = 0;
        #(200.0);
        if (requests_taken != 8) begin
          $display("BENCH FAIL: %0d requests taken into an 8-entry FIFO", requests_taken);
          errors++;
        end
        drain();
        // a fast writer against a fast reader keeps ready high most of the time
        host_sending       = 1'b1;
        host_valid_percent = 100;
        core_ready_percent = 100;
        requests_ready_cycles = requests_taken;
        #(1000.0);
        if (requests_taken - requests_ready_cycles < 900) begin
          $display("BENCH FAIL: only %0d requests in 1000 cycles", requests_taken - requests_ready_cycles);
          errors++;
        end
        drain();
      end

      "core_reset_line": begin
        // beat 0 of a request's line 0 waits at the port while a core reset loses the request, and
        // the host then sends a new request under the same tag
        core_serving       = 1'b1;
        host_valid_percent = 100;
        for (int round = 0; round < 64; round++) begin
          real fall_at;
          real ready_at;

          lost_page          = request_next;
          new_page           = lost_page + 256;
          reuse_tag          = lost_page[7:0] ^ 8'h5A;
          new_lines          = 0;
          reuse_active       = 1'b1;
          hold_response      = 1'b1;
          host_ready_percent = 100;
          send_request(lost_page);
          wait (host_rsp_valid && !host_rsp_beat && host_rsp_tag == reuse_tag);
          repeat ($urandom_range(0, 20)) @(posedge clk_core);

          // The pin falls between the next two edges. The host raises ready before the fall, on
          // edges 1 to 4 after it, inside the reset, or only after the new request.
          @(posedge clk_cxl);
          fall_at  = (cxl_ps + $urandom_range(50, cxl_ps - 50)) / 1000.0;
          ready_at = round < 48 ? 0.1 * round + 0.05 : round < 56 ? $urandom_range(6, 20) + 0.3 : 0.0;
          fork
            begin
              #(fall_at);
              pulse(1'b1, 1'b0, 16.0);
              repeat (10) @(posedge clk_core);
              send_request(new_page);
              repeat (4) @(posedge clk_cxl);
              hold_response = 1'b0;
            end
            if (ready_at > 0.0) begin
              #(ready_at);
              hold_response      = 1'b0;
              host_ready_percent = (round % 2 == 0) ? 100 : 50;
            end
          join

          for (int cycle = 0; cycle < 1000 && new_lines < 16; cycle++)
            @(posedge clk_cxl);
          #(40.0);
          if (new_lines != 16) begin
            $display("BENCH FAIL: %0d of 16 lines of request %0d under tag %0d", new_lines, new_page, reuse_tag);
            errors++;
          end
          reuse_active = 1'b0;
          repeat (2) @(negedge clk_cxl);
        end
        drain();

        $display("lost lines: beat 0 taken %0d times before the fall, %0d on edge 1, %0d on edge 2; %0d withdrawn",
                 lost_taken[0], lost_taken[1], lost_taken[2], withdrawals);
        if (lost_taken[1] == 0 || lost_taken[2] == 0 || withdrawals == 0) begin
          $display("BENCH FAIL: the offsets missed a take on edge 1 or 2 or a withdrawal");
          errors++;
        end
      end

      "reset": begin
        // minimum-length resets at random phase in mid-traffic, alone and together
        for (int round = 0; round < 60; round++) begin
          host_sending       = 1'b1;
          core_sending       = 1'b1;
          host_valid_percent = $urandom_range(30, 100);
          host_ready_percent = $urandom_range(10, 100);
          core_valid_percent = $urandom_range(30, 100);
          core_ready_percent = $urandom_range(10, 100);
          #($urandom_range(5, 150) + $urandom_range(0, 999) / 1000.0);
          case (round % 3)
            0: pulse(1'b1, 1'b0, 16.0);
            1: pulse(1'b0, 1'b1, 16.0);
            default: pulse(1'b1, 1'b1, 16.0);
          endcase
          if (round % 10 == 9)
            drain();
        end
        drain();
      end

      "first_cycle": begin
        // a request and a line offered in the first cycle after each reset are never lost
        for (int round = 0; round < 30; round++) begin
          host_sending       = 1'b0;
          core_sending       = 1'b0;
          #(20.0);
          case (round % 3)
            0: pulse(1'b1, 1'b0, 16.0);
            1: pulse(1'b0, 1'b1, 16.0);
            default: pulse(1'b1, 1'b1, 16.0);
          endcase
          @(posedge clk_cxl);
          host_sending       = 1'b1;
          core_sending       = 1'b1;
          host_valid_percent = 100;
          core_valid_percent = 100;
          #(3.0);
          host_sending = 1'b0;
          core_sending = 1'b0;
          drain();
        end
      end

      default: begin
        $display("BENCH FAIL: unknown test %s", test);
        errors++;
      end
    endcase

    $display("requests: %0d taken, %0d popped; beats: %0d taken, %0d whole lines",
             requests_taken, requests_popped, beats_taken, lines_whole);
    if (requests_popped == 0)
      errors++;
    if (lines_whole == 0 && test != "full")
      errors++;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
