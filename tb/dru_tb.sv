module dru_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dru_tb_pkg::*;

  // Bound on the first read of an idle hit, in clk_core edges after the host handshake:
  // host port register and FIFO write 1, phase 1, two synchronizer flops 2, E0 1, E1 to E5 5
  localparam int FIRST_READ_EDGES = 10;

  // Reset pin low times
  localparam real CORE_RESET_NS = 16.0;
  localparam real CXL_RESET_NS = 16.0;
  localparam real APB_RESET_NS = 40.0;

  // Edges from a reset's release within which a waiting transfer must be taken
  localparam int RELEASE_EDGES = 5;

  // Hit held at E0 by a fill's install as the command arrives. The hit is offered OFFSET clk_core edges
  // after the pclk edge that starts the command write, and the held fill returns LAG edges after the hit.
  localparam int HELD_OFFSET_FIRST = 26;
  localparam int HELD_OFFSET_LAST = 30;
  localparam int HELD_LAG_FIRST = -3;
  localparam int HELD_LAG_LAST = 1;

  // CLOCKS AND RESETS
  real  core_period = 1.0;
  real  cxl_period;
  real  apb_period = 10.0;
  logic clk_core = 0;
  logic clk_cxl = 0;
  logic pclk = 0;
  logic rst_core_n = 0;
  logic rst_cxl_n = 0;
  logic presetn = 0;

  // PORTS
  logic         host_req_valid;
  logic         host_req_ready;
  logic [7:0]   host_req_tag;
  logic [31:0]  host_req_page;
  logic [1:0]   host_req_seg;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [7:0]   host_rsp_tag;
  logic [3:0]   host_rsp_line;
  logic         host_rsp_beat;
  logic         host_rsp_last;
  logic         host_rsp_poison;
  logic [255:0] host_rsp_data;
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic [33:0]  mem_req_addr;
  logic [7:0]   mem_req_tag;
  logic         mem_rsp_valid;
  logic [7:0]   mem_rsp_tag;
  logic         mem_rsp_beat;
  logic [255:0] mem_rsp_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [31:0]  scan_in = 0;
  logic [31:0]  scan_out;

  dru dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_cxl         (clk_cxl),
    .rst_cxl_n       (rst_cxl_n),
    .pclk            (pclk),
    .presetn         (presetn),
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
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_addr    (mem_req_addr),
    .mem_req_tag     (mem_req_tag),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_tag     (mem_rsp_tag),
    .mem_rsp_beat    (mem_rsp_beat),
    .mem_rsp_data    (mem_rsp_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  dru_tb_host u_host (
    .clk_cxl         (clk_cxl),
    .rst_cxl_n       (rst_cxl_n),
    .rst_core_n      (rst_core_n),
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
    .host_rsp_data   (host_rsp_data)
  );

  dru_tb_memory u_memory (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_addr  (mem_req_addr),
    .mem_req_tag   (mem_req_tag),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_beat  (mem_rsp_beat),
    .mem_rsp_data  (mem_rsp_data)
  );

  dru_tb_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // CLOCK GENERATION
  // clk_cxl runs 0.2% fast, so its phase against clk_core walks through a full cycle every 500 cycles
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    cxl_period = core_period * 0.998;
    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(0.31);
        forever begin
          #(cxl_period / 2.0);
          clk_cxl = ~clk_cxl;
        end
      end
      begin
        #(0.77);
        forever begin
          #(apb_period / 2.0);
          pclk = ~pclk;
        end
      end
    join_none
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_cxl)
    cxl_cycle <= cxl_cycle + 1;

  always @(posedge pclk)
    apb_cycle <= apb_cycle + 1;

  // RESET PULSES
  task automatic reset_core_low();
    core_fall_time = $realtime;
    rst_core_n = 0;
  endtask

  task automatic reset_cxl_low();
    cxl_fall_time = $realtime;
    rst_cxl_n = 0;
  endtask

  task automatic reset_apb_low();
    apb_fall_time = $realtime;
    presetn = 0;
  endtask

  bit     traffic_on = 0;
  longint release_edge = 0;
  int     release_taken = 0;

  // Resets at their minimum times. Traffic stops at the fall, and a request given by index is
  // offered from the first clk_cxl cycle after rst_core_n and rst_cxl_n rise.
  task automatic pulse(bit core, bit cxl, bit apb, int index = -1, int tag = 0);
    traffic_on = 0;
    if (core)
      reset_core_low();
    if (cxl)
      reset_cxl_low();
    if (apb)
      reset_apb_low();
    u_host.waiting.delete();
    note($sformatf("reset pulse:%s%s%s", core ? " rst_core_n" : "", cxl ? " rst_cxl_n" : "", apb ? " presetn" : ""));
    #(CORE_RESET_NS);
    rst_core_n = 1;
    rst_cxl_n = 1;
    release_edge = cxl_cycle;
    release_taken = u_host.taken_total;
    if (index >= 0)
      u_host.send(index, tag, 1);
    if (apb) begin
      #(APB_RESET_NS - CORE_RESET_NS);
      presetn = 1;
    end
  endtask

  // The request offered in the first clk_cxl cycle after the release is taken by the fifth edge
  // after the rise. The bound is counted from the offer, which must itself be that first cycle.
  task automatic check_release();
    longint offer;
    longint edges;
    while (u_host.taken_total == release_taken && cxl_cycle < release_edge + 200)
      @(posedge clk_cxl);
    if (u_host.taken_total == release_taken) begin
      fail("release", "request offered after the reset was never taken");
      return;
    end
    offer = u_host.last_offered_cxl - release_edge + 1;
    edges = u_host.last_taken_cxl - u_host.last_offered_cxl + 1;
    if (offer != 1)
      fail("release setup", $sformatf("request offered on clk_cxl edge %0d after the release, not the first", offer));
    else if (edges > RELEASE_EDGES)
      fail("release", $sformatf("request offered after the reset taken on clk_cxl edge %0d after the release, bound %0d",
                                edges, RELEASE_EDGES));
    else
      note($sformatf("request offered after the reset taken on clk_cxl edge %0d after the release", edges));
  endtask

  // WAITING
  task automatic core_cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic cxl_cycles(int count);
    repeat (count)
      @(posedge clk_cxl);
  endtask

  // Waits until host and memory have nothing outstanding and the port has been quiet a while
  task automatic drain(int limit = 40000);
    int quiet;
    int waited;
    int beats;
    quiet = 0;
    waited = 0;
    beats = u_host.beats_total;
    while (quiet < 200 && waited < limit) begin
      @(posedge clk_core);
      waited++;
      if (u_host.idle() && u_memory.idle() && u_host.beats_total == beats)
        quiet++;
      else
        quiet = 0;
      beats = u_host.beats_total;
    end
    if (quiet < 200)
      fail("drain", $sformatf("not idle after %0d cycles: %s; %0d memory reads outstanding",
                              limit, u_host.summary(), u_memory.outstanding));
  endtask

  // Sends a request with a free tag once fewer than limit are outstanding
  task automatic issue(int index, int limit = 64, int first_tag = 0, int tag_count = 256);
    int tag;
    while (u_host.outstanding() >= limit)
      @(posedge clk_cxl);
    tag = u_host.free_tag(first_tag, tag_count);
    while (tag < 0) begin
      @(posedge clk_cxl);
      tag = u_host.free_tag(first_tag, tag_count);
    end
    u_host.send(index, tag);
  endtask

  task automatic wait_taken(int count);
    int waited;
    waited = 0;
    while (u_host.taken_total < count && waited < 20000) begin
      @(posedge clk_cxl);
      waited++;
    end
    if (u_host.taken_total < count)
      fail("request", $sformatf("only %0d of %0d requests taken", u_host.taken_total, count));
  endtask

  // Resets at t = 0 for their minimum times, then configuration. A request given by index is
  // offered from the first clk_cxl cycle after the release, as in pulse.
  task automatic bring_up(int index = -1, int tag = 0);
    reset_core_low();
    reset_cxl_low();
    reset_apb_low();
    #(CORE_RESET_NS);
    rst_core_n = 1;
    rst_cxl_n = 1;
    release_edge = cxl_cycle;
    release_taken = u_host.taken_total;
    if (index >= 0)
      u_host.send(index, tag, 1);
    #(APB_RESET_NS - CORE_RESET_NS);
    presetn = 1;
    @(posedge pclk);
    u_apb.configure(34'(TABLE_BASE));
    u_apb.wait_enabled(1);
  endtask

  // COUNTERS
  task automatic read_counters(output logic [31:0] values [6]);
    u_apb.read(REG_CNT_REQ, values[0]);
    u_apb.read(REG_CNT_HIT, values[1]);
    u_apb.read(REG_CNT_MISS, values[2]);
    u_apb.read(REG_CNT_ERR, values[3]);
    u_apb.read(REG_CNT_BADTAG, values[4]);
    u_apb.read(REG_CNT_LINE, values[5]);
    note($sformatf("counters: req %0d hit %0d miss %0d err %0d badtag %0d line %0d",
                   values[0], values[1], values[2], values[3], values[4], values[5]));
  endtask

  // Negative expectations are not checked
  task automatic check_counters(int requests, int errors_expected, int badtags, bit exact_lookups);
    logic [31:0] values [6];
    read_counters(values);
    if (requests >= 0 && values[0] !== 32'(requests))
      fail("counter", $sformatf("CNT_REQ %0d, expected %0d", values[0], requests));
    if (requests >= 0 && values[5] !== 32'(16 * requests))
      fail("counter", $sformatf("CNT_LINE %0d, expected %0d", values[5], 16 * requests));
    if (exact_lookups && values[1] + values[2] !== values[0])
      fail("counter", $sformatf("CNT_HIT %0d plus CNT_MISS %0d differs from CNT_REQ %0d",
                                values[1], values[2], values[0]));
    if (!exact_lookups && values[1] + values[2] < values[0])
      fail("counter", $sformatf("CNT_HIT %0d plus CNT_MISS %0d below CNT_REQ %0d",
                                values[1], values[2], values[0]));
    if (errors_expected >= 0 && values[3] !== 32'(errors_expected))
      fail("counter", $sformatf("CNT_ERR %0d, expected %0d", values[3], errors_expected));
    if (badtags >= 0 && values[4] !== 32'(badtags))
      fail("counter", $sformatf("CNT_BADTAG %0d, expected %0d", values[4], badtags));
  endtask

  task automatic check_chunk_reads();
    if (u_memory.chunk_reads != u_host.chunks_total)
      fail("chunk reads", $sformatf("%0d chunk reads for requests that need %0d",
                                    u_memory.chunk_reads, u_host.chunks_total));
  endtask

  // CASE HELPERS
  function automatic int first_request_of(logic [31:0] page);
    for (int r = 0; r < req_total; r++)
      if (req_page(r) == page)
        return r;
    return -1;
  endfunction

  // Distinct pages of the case in order of first request, with a request for each
  function automatic int distinct_pages(ref int index [$]);
    index.delete();
    for (int r = 0; r < req_total; r++)
      if (first_request_of(req_page(r)) == r)
        index.push_back(r);
    return index.size();
  endfunction

  function automatic bit clean(int index);
    return req_poison_line(index) == 16;
  endfunction

  // Moves a page's data to a free area and points its table entry there, as software would
  function automatic logic [63:0] move_page(logic [31:0] page);
    logic [63:0] entry;
    logic [63:0] moved;
    int span;
    int area;
    entry = entry_of(page);
    span = page_span(entry);
    area = free_area(span, 16);
    if (area < 0) begin
      fail("case", $sformatf("no free area of %0d units for page 0x%0h", span, page));
      return entry;
    end
    for (int u = 0; u < span; u++) begin
      dram[area + u] = dram[int'(entry[33:0]) + u];
      used[area + u]++;
    end
    moved = entry;
    moved[33:0] = 34'(area);
    for (int s = 0; s < 4; s++)
      mark_segment(moved, 2'(s), 1);
    set_entry(page, moved);
    return entry;
  endfunction

  // After the invalidation is done, the old place is forbidden and overwritten
  function automatic void scrap_old(logic [63:0] old_entry);
    int span;
    span = page_span(old_entry);
    for (int s = 0; s < 4; s++)
      mark_segment(old_entry, 2'(s), 0);
    for (int u = 0; u < span; u++)
      if (used[int'(old_entry[33:0]) + u] == 1)
        dram[int'(old_entry[33:0]) + u] = {16{32'hbad0_0bad ^ $urandom}};
  endfunction

  // THROUGHPUT
  task automatic run_throughput(string case_name, string figure);
    int pages [$];
    longint cycles;
    real per_line;
    int warm;
    load_case(case_name);
    rsp_ready_pct = 100;
    mem_ready_pct = 100;
    lat_min = 64;
    lat_span = 16;
    beat_gap_max = 0;
    req_gap_pct = 0;
    bring_up();

    // Warm-up: one request per page loads the metadata
    warm = distinct_pages(pages);
    foreach (pages[i])
      issue(pages[i], 8);
    drain();

    // Every request back to back
    u_host.open_window();
    for (int r = 0; r < req_total; r++)
      u_host.send(r, r);
    drain();
    cycles = u_host.last_beat - u_host.first_taken;
    per_line = real'(cycles) / real'(16 * req_total);
    note($sformatf("%0d lines in %0d clk_core cycles, from the first request taken to the last beat",
                   16 * req_total, cycles));
    $display("FIGURE %s %0.2f", figure, per_line);
    if (per_line > 4.0)
      note($sformatf("%s %0.2f is above the goal of 4.0", figure, per_line));
    check_counters(warm + req_total, u_host.poisoned_total, 0, 1);
    check_chunk_reads();
  endtask

  // CASE TRAFFIC WITH BACK-PRESSURE
  task automatic random_knobs();
    rsp_ready_pct = 50 + $urandom_range(40);
    mem_ready_pct = 60 + $urandom_range(35);
    lat_min = 4;
    lat_span = 120;
    beat_gap_max = 30;
    req_gap_pct = 30;
  endtask

  // One-chunk segment on a free page: a literal of 59 bytes, then a literal of 20 of which the chunk
  // holds 3. The last piece pairs the end of the first run with the cut one, so the stream ends inside
  // the second token of a piece. Error position 62, so every line is poisoned.
  function automatic void add_cut_literal();
    logic [511:0] chunk;
    logic [63:0] entry;
    int page;
    int area;
    page = 0;
    while (page < 8 * TABLE_UNITS && (entry_of(32'(page)) != 0 || first_request_of(32'(page)) >= 0))
      page++;
    area = free_area(1, 16);
    if (page == 8 * TABLE_UNITS || area < 0 || req_total == MAX_REQS) begin
      fail("case", "no free page, area or request for the cut literal");
      return;
    end
    for (int b = 0; b < 64; b++)
      chunk[8*b +: 8] = 8'($urandom);
    chunk[7:0] = 8'h3a;
    chunk[487:480] = 8'h13;
    dram[area] = chunk;
    used[area]++;
    entry = '0;
    entry[33:0] = 34'(area);
    entry[38:34] = 5'd1;
    set_entry(32'(page), entry);
    mark_segment(entry, 2'd0, 1);
    reqs[req_total] = {24'd0, 1'b0, 5'd0, 2'd0, 32'(page)};
    req_total++;
  endfunction

  // Fast passes follow with a memory that answers in 1 to 4 cycles and a host that is always ready
  task automatic run_case(string case_name, int passes, int fast_passes = 0, bit cut_literal = 0);
    load_case(case_name);
    if (cut_literal)
      add_cut_literal();
    random_knobs();
    bring_up();
    for (int pass = 0; pass < passes; pass++)
      for (int r = 0; r < req_total; r++)
        issue(r, 1 + $urandom_range(15));
    drain();
    if (fast_passes > 0) begin
      lat_min = 1;
      lat_span = 4;
      beat_gap_max = 0;
      mem_ready_pct = 100;
      rsp_ready_pct = 100;
      req_gap_pct = 0;
    end
    for (int pass = 0; pass < fast_passes; pass++)
      for (int r = 0; r < req_total; r++)
        issue(r, 16);
    drain();
    check_counters(u_host.taken_total, u_host.poisoned_total, 0, 0);
    check_chunk_reads();
  endtask

  // RANDOM TRAFFIC
  // A small tag pool reuses tags soon after completion, and now and then a request is
  // repeated under its own tag while it is outstanding
  task automatic run_random();
    int badtags;
    int repeats;
    load_case("random");
    random_knobs();
    bring_up();
    badtags = 0;
    repeats = 0;

    // The second pass has a smaller tag pool, a slower host and longer memory latency
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        lat_min = 30;
        lat_span = 200;
        beat_gap_max = 60;
        mem_ready_pct = 50;
      end
      for (int r = 0; r < req_total; r++) begin
        if (r % 16 == 7)
          rsp_ready_pct = (pass == 0 ? 30 : 10) + $urandom_range(70);
        issue(r, 1 + $urandom_range(23), 40, pass == 0 ? 40 : 24);
        if (r % 23 == 11) begin
          u_host.send(r, u_host.waiting[$].tag);
          repeats++;
        end
        if (r % 10 == 3) begin
          u_memory.inject(144 + $urandom_range(111), 1'($urandom));
          badtags++;
        end
      end
    end
    drain();
    note($sformatf("%0d requests with %0d repeated under a live tag", u_host.taken_total, repeats));
    check_counters(u_host.taken_total, u_host.poisoned_total, badtags, 0);
    check_chunk_reads();
  endtask

  // INVALIDATION
  task automatic run_inval();
    int pages [$];
    int index;
    int raw_index;
    int step;
    logic [31:0] page;
    logic [63:0] old_entry;
    logic [31:0] status;
    longint command_edge;
    longint status_edge;
    longint release_edge;
    bit released;
    int early_done;
    int other_index;
    logic [31:0] other_page;

    load_case("workload");
    random_knobs();
    lat_min = 10;
    lat_span = 30;
    bring_up();
    void'(distinct_pages(pages));

    // Raw segment for the hit case, on a page of its own
    raw_index = -1;
    for (int r = 0; r < req_total && raw_index < 0; r++)
      if (req_raw(r) && clean(r) && req_page(r) != req_page(pages[0]))
        raw_index = r;
    if (raw_index < 0)
      fail("case", "workload has no raw segment");

    // The command meets the held fill at each cycle from before its arrival to after the fill's
    // install, and three late fills check that done waits for them
    step = 0;
    foreach (pages[p]) begin
      int delay;
      int gap;
      index = pages[p];
      page = req_page(index);
      if (page == req_page(raw_index))
        continue;
      if (step >= 17)
        break;
      delay = step < 14 ? 3 * step : 60 + 45 * (step - 14);
      gap = 1 + 3 * (step % 4);
      step++;

      hold_fills = 1;
      u_host.send(index, 1);
      while (u_memory.held_fills.size() < 2)
        @(posedge clk_core);
      if (step % 2 == 0)
        u_host.send(index, 2);
      old_entry = move_page(page);

      u_apb.idle_pct = 0;
      u_apb.write(REG_INVAL_PAGE, page);
      released = 0;
      command_edge = core_cycle;
      fork
        begin
          while (core_cycle < command_edge + delay)
            @(posedge clk_core);
          void'(u_memory.release_fills(0, gap));
          release_edge = core_cycle;
          released = 1;
        end
        begin
          u_apb.write(REG_INVAL_CMD, (step % 4 == 3) ? 32'd2 : 32'd1);
          u_host.send(index, 3);
          u_apb.read(REG_STATUS, status);
          status_edge = core_cycle;
          if (!released && status[1] !== 1'b1)
            fail("invalidate", $sformatf("STATUS 0x%08h reports done while the fill of page 0x%0h is still held",
                                         status, page));
          while (status[1] !== 1'b0 && core_cycle < command_edge + 5000)
            u_apb.read(REG_STATUS, status);
          if (status[1] !== 1'b0)
            fail("invalidate", $sformatf("page 0x%0h not done after 5000 cycles", page));
        end
      join
      hold_fills = 0;
      u_apb.idle_pct = 30;
      scrap_old(old_entry);
      u_host.send(index, 4);
      drain();
    end

    // A hit on a raw segment waits for its chunk reads while the host stalls
    index = raw_index;
    page = req_page(index);
    u_host.send(index, 9);
    drain();
    rsp_stall = 1;
    mem_stall = 1;
    u_host.send(index, 10);
    core_cycles(60);
    old_entry = move_page(page);
    // Memory stays stalled for 300 cycles and the host for 600, unless done comes first
    u_apb.write(REG_INVAL_PAGE, page);
    u_apb.write(REG_INVAL_CMD, 32'd1);
    command_edge = core_cycle;
    u_host.send(index, 11);
    status = 32'h2;
    while (status[1] !== 1'b0 && core_cycle < command_edge + 8000) begin
      u_apb.read(REG_STATUS, status);
      if (core_cycle > command_edge + 300)
        mem_stall = 0;
      if (core_cycle > command_edge + 600)
        rsp_stall = 0;
    end
    if (status[1] !== 1'b0)
      fail("invalidate", $sformatf("page 0x%0h not done after 8000 cycles", page));
    note($sformatf("raw hit invalidation done %0d cycles after the command, memory %s, host %s",
                   core_cycle - command_edge, mem_stall ? "stalled" : "released",
                   rsp_stall ? "stalled" : "released"));
    scrap_old(old_entry);
    mem_stall = 0;
    rsp_stall = 0;
    drain();
    u_host.send(index, 12);
    drain();

    // A hit meets the command at each cycle of its way from the host port to its first read. The
    // memory is stalled, so a hit that was in the core when the command arrived keeps the
    // invalidation busy. Once done is seen the old place is overwritten and the memory released.
    u_apb.idle_pct = 0;
    early_done = 0;
    for (int delay = 12; delay <= 42; delay++) begin
      u_host.send(index, 20);
      drain();
      mem_stall = 1;
      old_entry = move_page(page);
      u_apb.write(REG_INVAL_PAGE, page);
      @(posedge pclk);
      #(0.1);
      fork
        u_apb.write(REG_INVAL_CMD, 32'd1);
        begin
          core_cycles(delay);
          u_host.send(index, 21, 1);
        end
      join
      command_edge = core_cycle;
      status = 32'h2;
      while (status[1] !== 1'b0 && core_cycle < command_edge + 4000) begin
        u_apb.read(REG_STATUS, status);
        if (core_cycle > command_edge + 300)
          mem_stall = 0;
      end
      if (status[1] !== 1'b0)
        fail("invalidate", $sformatf("page 0x%0h not done after 4000 cycles", page));
      released = !mem_stall;
      scrap_old(old_entry);
      mem_stall = 0;
      drain();
      if (!released)
        early_done++;
    end
    note($sformatf("hit around the command: %0d of 31 invalidations done with the memory stalled", early_done));

    // A hit reaches E0 while the fill of another page installs, in the cycles around the command's
    // arrival, so that the hit is held at E0 and goes to its lookup during the drain. The hit's page
    // is the one invalidated, and its old place is overwritten once done is seen.
    other_index = -1;
    foreach (pages[p])
      if (other_index < 0 && clean(pages[p]) && req_page(pages[p]) != page)
        other_index = pages[p];
    if (other_index < 0) begin
      fail("case", "workload has no second clean page");
      return;
    end
    other_page = req_page(other_index);
    for (int offset = HELD_OFFSET_FIRST; offset <= HELD_OFFSET_LAST; offset++) begin
      for (int lag = HELD_LAG_FIRST; lag <= HELD_LAG_LAST; lag++) begin
        u_apb.invalidate(0, other_page, status);
        u_host.send(index, 30);
        drain();

        hold_fills = 1;
        u_host.send(other_index, 31);
        while (u_memory.held_fills.size() < 2)
          @(posedge clk_core);
        old_entry = move_page(page);
        u_apb.write(REG_INVAL_PAGE, page);
        @(posedge pclk);
        #(0.1);
        fork
          u_apb.write(REG_INVAL_CMD, 32'd1);
          begin
            core_cycles(offset);
            u_host.send(index, 32, 1);
          end
          begin
            core_cycles(offset + lag);
            void'(u_memory.release_fills(0, 1));
          end
        join
        hold_fills = 0;

        command_edge = core_cycle;
        status = 32'h2;
        while (status[1] !== 1'b0 && core_cycle < command_edge + 4000)
          u_apb.read(REG_STATUS, status);
        if (status[1] !== 1'b0)
          fail("invalidate", $sformatf("page 0x%0h not done after 4000 cycles", page));
        scrap_old(old_entry);
        drain();
      end
    end
    u_apb.idle_pct = 30;

    // Whole table
    for (int i = 0; i < 6; i++)
      issue(pages[i], 4);
    u_apb.invalidate(1, 0, status);
    if (status[1] !== 1'b1)
      fail("invalidate", $sformatf("STATUS 0x%08h right after a full invalidation command", status));
    for (int i = 0; i < 6; i++)
      issue(pages[i], 4);
    drain();
    check_counters(u_host.taken_total, u_host.poisoned_total, 0, 0);
    check_chunk_reads();
  endtask

  // COLLISIONS
  task automatic run_collide();
    int pages [$];
    int same_set [$];
    int others [$];
    int count [256];
    int set;
    int unit;
    int fills;
    int hit_index;
    int miss_index;
    int edges;
    int raw_pair [$];
    int slots;
    logic [31:0] status;

    load_case("random");
    random_knobs();
    rsp_ready_pct = 100;
    bring_up();
    void'(distinct_pages(pages));

    // Seventeen pages of one set, back to back
    foreach (count[i])
      count[i] = 0;
    foreach (pages[i])
      count[req_page(pages[i]) & 32'hff]++;
    set = 0;
    foreach (count[i])
      if (count[i] > count[set])
        set = i;
    foreach (pages[i])
      if ((req_page(pages[i]) & 32'hff) == set && same_set.size() < 17)
        same_set.push_back(pages[i]);
      else if ((req_page(pages[i]) & 32'hff) != set)
        others.push_back(pages[i]);
    if (same_set.size() < 17)
      fail("case", $sformatf("the random case has only %0d pages in set 0x%02h", same_set.size(), set));
    foreach (same_set[i])
      u_host.send(same_set[i], i);
    drain();
    for (int i = same_set.size() - 1; i >= 0; i--)
      u_host.send(same_set[i], 32 + i);
    drain();

    // A fill with its beats 40 cycles apart, and a burst of requests for its page that
    // reaches the lookup from before the first beat to after the install
    req_gap_pct = 0;
    for (int k = 0; k < 13 && k < others.size(); k++) begin
      int index;
      int delay;
      int same [$];
      index = others[k];
      for (int r = 0; r < req_total; r++)
        if (req_page(r) == req_page(index))
          same.push_back(r);
      unit = entry_unit(req_page(index));
      fills = u_memory.fills_at.exists(unit) ? u_memory.fills_at[unit] : 0;
      hold_fills = 1;
      u_host.send(index, 64);
      while (u_memory.held_fills.size() < 2)
        @(posedge clk_core);
      delay = 4 * k - 40;
      if (delay < 0) begin
        void'(u_memory.release_fills(0, 40));
        core_cycles(-delay);
      end
      for (int i = 0; i < 6; i++)
        u_host.send(same[i % same.size()], 65 + i);
      if (delay >= 0) begin
        core_cycles(delay);
        void'(u_memory.release_fills(0, 40));
      end
      hold_fills = 0;
      drain();
      if (u_memory.fills_at[unit] != fills + 1)
        fail("fill", $sformatf("page 0x%0h needed %0d fill reads of unit 0x%0h, expected one",
                               req_page(index), u_memory.fills_at[unit] - fills, unit));
    end
    req_gap_pct = 30;

    // First read of an idle hit and of an idle miss
    mem_ready_pct = 100;
    hit_index = others[0];
    miss_index = -1;
    foreach (pages[i])
      if (miss_index < 0 && !u_host.sent_pages.exists(req_page(pages[i])))
        miss_index = pages[i];
    u_host.send(hit_index, 80);
    drain();
    for (int trial = 0; trial < 2; trial++) begin
      int index;
      string kind;
      index = trial == 0 ? hit_index : miss_index;
      if (index < 0) begin
        fail("case", "no page left for the idle miss");
        continue;
      end
      core_cycles(50);
      u_memory.clear_first();
      u_host.send(index, 81 + trial);
      wait_taken(u_host.taken_total + 1);
      while (u_memory.first_read < 0)
        @(posedge clk_core);
      edges = int'(u_memory.first_read + 1 - u_host.last_taken);
      kind = trial == 0 ? "hit" : "miss";
      $display("FIGURE %s_first_read_edges %0d", kind, edges);
      if ((trial == 0) != (u_memory.first_read_tag < 128))
        fail("latency", $sformatf("first read of the %s request has tag %0d",
                                  trial == 0 ? "hit" : "miss", u_memory.first_read_tag));
      if (edges > FIRST_READ_EDGES)
        fail("latency", $sformatf("first read %0d clk_core edges after the request was taken, bound %0d",
                                  edges, FIRST_READ_EDGES));
      drain();
    end

    // Engine choice and read issue on two raw segments
    u_apb.read(REG_STATUS, status);
    slots = status[7:4] == 4'd3 ? 32 : 64;
    foreach (pages[i])
      if (req_raw(pages[i]) && raw_pair.size() < 2)
        raw_pair.push_back(pages[i]);
    if (raw_pair.size() < 2)
      fail("case", "the random case has fewer than two pages with a raw segment");
    else
      run_engine_order(raw_pair[0], raw_pair[1], slots);

    check_counters(u_host.taken_total, u_host.poisoned_total, 0, 0);
    check_chunk_reads();
  endtask

  // Engine e owns chunk slots e * slots to (e + 1) * slots - 1, so the read tag names the engine.
  // A raw segment offers at least 12 reads before any returns, so after the stall both lanes
  // have reads waiting for the first 14 grants.
  task automatic run_engine_order(int first, int second, int slots);
    int engine [$];
    int taken;
    int waited;
    int run;
    string order;

    mem_ready_pct = 100;
    for (int k = 0; k < 4; k++) begin
      u_memory.clear_first();
      u_host.send(k[0] ? second : first, 90 + k);
      drain();
      if (u_memory.chunk_tags.size() == 0) begin
        fail("engine", $sformatf("request %0d of the engine check made no chunk read", k));
        return;
      end
      engine.push_back(u_memory.chunk_tags[0] / slots);
      foreach (u_memory.chunk_tags[i])
        if (u_memory.chunk_tags[i] / slots != engine[k])
          fail("engine", $sformatf("segment read through slots %0d and %0d of two engines",
                                   u_memory.chunk_tags[0], u_memory.chunk_tags[i]));
      if (k > 0 && engine[k] == engine[k - 1])
        fail("engine", $sformatf("segments %0d and %0d on an idle unit both went to engine %0d",
                                 k - 1, k, engine[k]));
    end

    mem_stall = 1;
    taken = u_host.taken_total + 2;
    u_host.send(first, 94);
    u_host.send(second, 95);
    wait_taken(taken);
    core_cycles(100);
    u_memory.clear_first();
    mem_stall = 0;
    waited = 0;
    while (u_memory.chunk_tags.size() < 14 && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    order = "";
    run = 0;
    for (int i = 0; i < 14 && i < u_memory.chunk_tags.size(); i++) begin
      order = {order, $sformatf(" %0d", u_memory.chunk_tags[i] / slots)};
      run = (i > 0 && u_memory.chunk_tags[i] / slots == u_memory.chunk_tags[i - 1] / slots) ? run + 1 : 1;
      if (run == 3)
        fail("issue order", $sformatf("three reads in a row of engine %0d while both had reads waiting",
                                      u_memory.chunk_tags[i] / slots));
    end
    note($sformatf("engines of the first reads after the stall:%s", order));
    if (u_memory.chunk_tags.size() < 14)
      fail("issue order", $sformatf("%0d reads in %0d cycles after the stall", u_memory.chunk_tags.size(), waited));
    drain();
  endtask

  // REGISTERS
  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] initial_counts [6];
    logic [31:0] counts [6];
    logic        error;
    int pages [$];
    int chosen [$];
    int sets [int];
    int misses;
    int hits;
    int lines;
    int fills;
    int unit;
    int joined;
    int waited;
    logic [11:0] unmapped [8] = '{12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC, 12'h006};

    load_case("random");
    random_knobs();
    bring_up();

    // Constants and reset values
    u_apb.expect_read(REG_ID, 32'h4452_0001);
    u_apb.read(REG_STATUS, data);
    if (data[0] !== 1'b1 || data[1] !== 1'b0 || !(data[7:4] inside {4'd2, 4'd3}))
      fail("register", $sformatf("STATUS 0x%08h, expected enabled, idle and 2 or 3 engines", data));
    u_apb.expect_read(REG_INVAL_PAGE, 0);
    u_apb.expect_read(REG_INVAL_CMD, 0);
    read_counters(initial_counts);
    foreach (initial_counts[i])
      if (initial_counts[i] !== 0)
        fail("register", $sformatf("counter %0d reads %0d before any traffic", i, initial_counts[i]));

    // Read-only registers ignore writes
    u_apb.write(REG_ID, 32'h0);
    u_apb.expect_read(REG_ID, 32'h4452_0001);
    u_apb.write(REG_STATUS, 32'hFFFF_FFFF);
    u_apb.expect_read(REG_STATUS, 32'h1, 32'h3);
    u_apb.write(REG_CNT_REQ, 32'h1234);
    u_apb.write(REG_CNT_LINE, 32'h1234);
    u_apb.expect_read(REG_CNT_REQ, 0);
    u_apb.expect_read(REG_CNT_LINE, 0);

    // Byte strobes; the core keeps the base it captured when enable rose
    u_apb.write(REG_TABLE_BASE_LO, 32'hFFFF_FFFF);
    u_apb.write(REG_TABLE_BASE_LO, 32'h1234_5678, 4'b0101);
    u_apb.expect_read(REG_TABLE_BASE_LO, 32'hFF34_FF78);
    u_apb.write(REG_TABLE_BASE_LO, 32'h0000_0000, 4'b0000);
    u_apb.expect_read(REG_TABLE_BASE_LO, 32'hFF34_FF78);
    u_apb.write(REG_TABLE_BASE_HI, 32'h3);
    u_apb.expect_read(REG_TABLE_BASE_HI, 32'h3, 32'h3);
    u_apb.write(REG_TABLE_BASE_HI, 32'h0, 4'b1110);
    u_apb.expect_read(REG_TABLE_BASE_HI, 32'h3, 32'h3);
    u_apb.write(REG_INVAL_PAGE, 32'hA5A5_5A5A);
    u_apb.write(REG_INVAL_PAGE, 32'h0102_0304, 4'b1010);
    u_apb.expect_read(REG_INVAL_PAGE, 32'h01A5_035A);
    u_apb.write(REG_CTRL, 32'h0, 4'b0000);
    u_apb.expect_read(REG_CTRL, 32'h1, 32'h1);

    // Unmapped addresses answer with an error and change nothing
    foreach (unmapped[i]) begin
      u_apb.transfer(1, unmapped[i], $urandom, 4'hF, data, error);
      if (error !== 1'b1)
        fail("pslverr", $sformatf("write to unmapped 0x%03h answered pslverr %b", unmapped[i], error));
      u_apb.transfer(0, unmapped[i], 0, 0, data, error);
      if (error !== 1'b1)
        fail("pslverr", $sformatf("read of unmapped 0x%03h answered pslverr %b", unmapped[i], error));
    end
    u_apb.expect_read(REG_TABLE_BASE_LO, 32'hFF34_FF78);
    u_apb.expect_read(REG_TABLE_BASE_HI, 32'h3, 32'h3);
    u_apb.expect_read(REG_INVAL_PAGE, 32'h01A5_035A);
    u_apb.expect_read(REG_CTRL, 32'h1, 32'h1);

    // Pages in sets of their own, so that lookups are exact
    void'(distinct_pages(pages));
    foreach (pages[i])
      if (!sets.exists(int'(req_page(pages[i]) & 32'hff)) && clean(pages[i]) && chosen.size() < 8) begin
        sets[int'(req_page(pages[i]) & 32'hff)] = 1;
        chosen.push_back(pages[i]);
      end

    // Misses then hits, one at a time, while the table base register holds another value
    foreach (chosen[i]) begin
      issue(chosen[i], 1);
      drain();
    end
    foreach (chosen[i]) begin
      issue(chosen[i], 1);
      drain();
    end
    misses = chosen.size();
    hits = chosen.size();

    // Two requests for a new page back to back share one fill
    joined = -1;
    foreach (pages[i])
      if (joined < 0 && clean(pages[i]) && !sets.exists(int'(req_page(pages[i]) & 32'hff)))
        joined = pages[i];
    unit = entry_unit(req_page(joined));
    fills = u_memory.fills_at.exists(unit) ? u_memory.fills_at[unit] : 0;
    lat_min = 60;
    u_host.send(joined, 100);
    u_host.send(joined, 101);
    drain();
    lat_min = 4;
    misses += 2;
    if (u_memory.fills_at[unit] != fills + 1)
      fail("fill", $sformatf("two requests for page 0x%0h made %0d fill reads", req_page(joined),
                             u_memory.fills_at[unit] - fills));

    // Memory beats with tags of 144 and above
    u_memory.inject(144, 0);
    u_memory.inject(200, 1);
    u_memory.inject(255, 0);
    core_cycles(20);

    read_counters(counts);
    lines = 16 * u_host.taken_total;
    if (counts[0] !== 32'(u_host.taken_total) || counts[1] !== 32'(hits) || counts[2] !== 32'(misses) ||
        counts[3] !== 0 || counts[4] !== 3 || counts[5] !== 32'(lines))
      fail("counter", $sformatf("expected req %0d hit %0d miss %0d err 0 badtag 3 line %0d",
                                u_host.taken_total, hits, misses, lines));

    // Enable low holds requests in the FIFO
    u_apb.write(REG_CTRL, 32'h0, 4'b0001);
    u_apb.wait_enabled(0);
    u_apb.write(REG_TABLE_BASE_LO, 32'(TABLE_BASE));
    u_apb.write(REG_TABLE_BASE_HI, 32'h0);
    issue(chosen[0], 4);
    core_cycles(400);
    if (u_host.done_total != u_host.taken_total - 1 || u_memory.outstanding != 0)
      fail("enable", "a request was served while CTRL.enable was 0");
    u_apb.expect_read(REG_CNT_REQ, 32'(u_host.taken_total - 1));
    u_apb.write(REG_CTRL, 32'h1);
    u_apb.wait_enabled(1);
    drain();
    hits++;

    // Full invalidation, then every chosen page misses again, all at once. Their fills are held
    // until every one has been read, so each page has a miss register of its own, and every page
    // must then hit.
    u_apb.invalidate(1, 0, data);
    if (data[1] !== 1'b1)
      fail("invalidate", $sformatf("STATUS 0x%08h right after a full invalidation command", data));
    u_apb.expect_read(REG_INVAL_CMD, 0);
    hold_fills = chosen.size();
    foreach (chosen[i])
      issue(chosen[i], 16);
    waited = 0;
    while (u_memory.held_fills.size() < 2 * chosen.size() && waited < 4000) begin
      core_cycles(1);
      waited++;
    end
    if (u_memory.held_fills.size() < 2 * chosen.size())
      fail("fill", $sformatf("%0d fill beats held for %0d concurrent misses", u_memory.held_fills.size(),
                             chosen.size()));
    hold_fills = 0;
    void'(u_memory.release_fills(0, 5));
    drain();
    misses += chosen.size();
    foreach (chosen[i])
      issue(chosen[i], 16);
    drain();
    hits += chosen.size();
    read_counters(counts);
    if (counts[1] !== 32'(hits) || counts[2] !== 32'(misses) || counts[5] !== 32'(16 * u_host.taken_total))
      fail("counter", $sformatf("expected hit %0d miss %0d line %0d after the invalidation",
                                hits, misses, 16 * u_host.taken_total));
    check_chunk_reads();
  endtask

  // RESETS
  // Random requests in the background until count are sent or a reset stops them
  task automatic traffic(int count, int limit);
    traffic_on = 1;
    fork
      begin
        int sent;
        int tag;
        sent = 0;
        while (sent < count && traffic_on) begin
          if (u_host.outstanding() < limit) begin
            tag = u_host.free_tag(0, 128);
            if (tag >= 0) begin
              u_host.send($urandom_range(req_total - 1), tag);
              sent++;
            end
          end
          @(posedge clk_cxl);
        end
      end
    join_none
  endtask

  // Waits for a line cut in half by the host, which then holds ready low
  task automatic cut_line();
    int waited;
    u_host.stall_after_beat0 = 1;
    waited = 0;
    while (!(u_host.half && u_host.host_rsp_ready === 1'b0) && waited < 20000) begin
      @(negedge clk_cxl);
      waited++;
    end
    if (!u_host.half)
      fail("reset setup", "no line in progress at the host port");
    #(0.13);
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    bit counter_done;
    int after_reset;
    load_case("random");
    random_knobs();
    bring_up();

    // Reset with a half-sent line held by the host, stale memory beats during it, and a
    // counter read that meets it
    traffic(40, 12);
    wait_taken(20);
    cut_line();
    stray_in_reset = 1;
    counter_done = 0;
    fork
      begin
        #(2.0);
        u_apb.read(REG_CNT_LINE, data);
        if (data !== 0)
          fail("counter", $sformatf("CNT_LINE read across rst_core_n gave %0d, expected 0", data));
        counter_done = 1;
      end
    join_none
    pulse(1, 0, 0, 0, 200);
    stray_in_reset = 0;
    after_reset = release_taken;
    check_release();
    cxl_cycles(10);
    u_host.stall_after_beat0 = 0;
    rsp_stall = 0;
    wait (counter_done);
    drain();
    if (u_host.half)
      fail("reset", "line cut by rst_core_n never finished");
    u_host.close_ghosts();

    // Reset in plain traffic, then traffic again
    traffic(40, 12);
    wait_taken(after_reset + 20);
    pulse(1, 0, 0, 1, 201);
    after_reset = release_taken;
    check_release();
    drain();
    u_host.close_ghosts();
    traffic(20, 8);
    core_cycles(100);
    drain();
    check_counters(u_host.taken_total - after_reset, -1, 0, 0);
  endtask

  task automatic run_reset_cxl();
    int index;
    int reuse;
    int tag;
    int pages [$];
    logic [31:0] page;
    load_case("random");
    random_knobs();
    bring_up();
    void'(distinct_pages(pages));

    // Reset with a half-sent line held by the host
    traffic(40, 12);
    wait_taken(20);
    cut_line();
    pulse(0, 1, 0, 0, 200);
    check_release();
    u_host.stall_after_beat0 = 0;
    rsp_stall = 0;
    drain();
    u_host.close_ghosts();

    // Two minimum-length resets inside one segment's life, then its tag serves another request
    index = pages[0];
    page = req_page(index);
    reuse = -1;
    for (int r = 0; r < req_total; r++)
      if (reuse < 0 && req_page(r) != page && clean(r) && lines[16*r] != lines[16*index])
        reuse = r;
    tag = 77;
    mem_stall = 1;
    u_host.send(index, tag);
    wait_taken(u_host.taken_total + 1);
    core_cycles(30);
    pulse(0, 1, 0);
    #(5.0);
    pulse(0, 1, 0, reuse, tag);
    u_host.close_ghosts();
    check_release();
    core_cycles(6);
    mem_stall = 0;
    drain();

    // Reset in plain traffic, then traffic again
    traffic(40, 12);
    wait_taken(u_host.taken_total + 20);
    pulse(0, 1, 0, 1, 201);
    check_release();
    drain();
    u_host.close_ghosts();
    traffic(20, 8);
    core_cycles(100);
    drain();
    check_counters(-1, -1, 0, 0);
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    longint released;
    int waited;
    int served;
    int reads;
    load_case("random");
    random_knobs();
    bring_up();

    // presetn during traffic and a full invalidation
    traffic(60, 12);
    wait_taken(20);
    u_apb.write(REG_INVAL_CMD, 32'd2);
    #(3.3);
    reset_apb_low();
    #(APB_RESET_NS);
    presetn = 1;

    // Access in the first pclk cycle after the release
    released = apb_cycle;
    u_apb.idle_pct = 0;
    u_apb.write(REG_TABLE_BASE_LO, 32'(TABLE_BASE));
    if (apb_cycle - released > RELEASE_EDGES + 2)
      fail("release", $sformatf("APB write offered after presetn took %0d pclk cycles", apb_cycle - released));
    u_apb.idle_pct = 30;
    u_apb.expect_read(REG_TABLE_BASE_LO, 32'(TABLE_BASE));
    u_apb.expect_read(REG_CTRL, 0, 32'h1);
    u_apb.expect_read(REG_TABLE_BASE_HI, 0, 32'h3);
    u_apb.expect_read(REG_INVAL_PAGE, 0);
    u_apb.wait_enabled(0);

    // Requests in the core finish, the rest wait for enable
    waited = 0;
    served = u_host.beats_total;
    while (waited < 600) begin
      core_cycles(1);
      waited = (u_host.beats_total == served) ? waited + 1 : 0;
      served = u_host.beats_total;
    end
    if (u_memory.outstanding != 0)
      fail("enable", "memory reads outstanding with CTRL.enable cleared and the host port quiet");
    served = u_host.done_total;
    reads = u_memory.chunk_reads + u_memory.fill_reads;
    core_cycles(300);
    if (u_host.done_total != served || u_memory.chunk_reads + u_memory.fill_reads != reads)
      fail("enable", "requests progress while CTRL.enable is 0");

    u_apb.write(REG_TABLE_BASE_HI, 32'h0);
    u_apb.write(REG_CTRL, 32'h1);
    u_apb.wait_enabled(1);
    drain();

    // The invalidation that presetn met has finished, and a new one completes
    u_apb.read(REG_STATUS, data);
    if (data[1] !== 1'b0)
      fail("invalidate", $sformatf("STATUS 0x%08h, invalidation still busy after presetn", data));
    u_apb.invalidate(1, 0, data);
    traffic(20, 8);
    core_cycles(100);
    drain();
    check_counters(u_host.taken_total, u_host.poisoned_total, 0, 0);
    check_chunk_reads();
  endtask

  // Every reset combination at offsets that walk through the crossing of a request and of a line
  task automatic run_reset_all();
    int pages [$];
    int index;
    int after_reset;
    real offset;
    bit core;
    bit cxl;
    bit apb;
    load_case("random");
    random_knobs();

    // The ports as the start state leaves them, before the resets act
    fork
      begin
        #(0.2);
        note($sformatf("start: host_req_ready %b host_rsp_valid %b mem_req_valid %b apb_pready %b scan_out %h",
                       host_req_ready, host_rsp_valid, mem_req_valid, apb_pready, scan_out));
      end
    join_none

    // A request in the first cycle after the power-up reset waits in the FIFO for enable
    void'(distinct_pages(pages));
    bring_up(pages[1], 99);
    check_release();
    after_reset = 0;
    for (int k = 0; k < 16; k++) begin
      index = pages[k % pages.size()];
      offset = 0.35 + 0.9 * (k / 2);
      core = (k % 4) != 1;
      cxl = (k % 4) != 2;
      apb = (k % 4) == 0;
      u_host.send(index, 10 + k);
      if (k % 2 == 0)
        wait_taken(u_host.taken_total + 1);
      else begin
        int beats;
        beats = u_host.beats_total;
        while (u_host.beats_total == beats)
          @(posedge clk_cxl);
      end
      #(offset);
      pulse(core, cxl, apb, pages[(k + 3) % pages.size()], 100 + k);
      if (core)
        after_reset = release_taken;
      check_release();
      if (apb)
        u_apb.configure(34'(TABLE_BASE));
      drain();
      u_host.close_ghosts();
    end
    check_counters(u_host.taken_total - after_reset, -1, 0, 0);
  endtask

  // WATCHDOG
  initial begin
    longint progress;
    longint last;
    int idle_polls;
    idle_polls = 0;
    last = -1;
    forever begin
      #(1000.0);
      progress = u_host.beats_total + u_memory.chunk_reads + u_memory.fill_reads;
      idle_polls = (progress == last && u_host.outstanding() > 0) ? idle_polls + 1 : 0;
      last = progress;
      if (idle_polls >= 20 || $realtime > 400000.0) begin
        fail("watchdog", $sformatf("no progress for %0d us: %s; %0d memory reads outstanding",
                                   idle_polls, u_host.summary(), u_memory.outstanding));
        finish_run();
      end
    end
  end

  // Stops shortly after the first failure
  initial begin
    forever begin
      #(100.0);
      if (errors > 0) begin
        #(300.0);
        finish_run();
      end
    end
  end

  function automatic void finish_run();
    if (errors == 0) begin
      $display("test=%s requests %0d lines %0d at %0.1f ns", test_name, u_host.taken_total,
               u_host.lines_total, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s with %0d errors", test_name, errors);
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

  // RUN SELECTION
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload":   run_throughput("workload", "core_cycles_per_line");
      "raw":        run_throughput("raw", "raw_cycles_per_line");
      "sweep":      run_case("sweep", 1);
      "random":     run_random();
      "malformed":  run_case("malformed", 2, 2, 1);
      "inval":      run_inval();
      "collide":    run_collide();
      "apb":        run_apb();
      "reset_core": run_reset_core();
      "reset_cxl":  run_reset_cxl();
      "reset_apb":  run_reset_apb();
      "reset_all":  run_reset_all();
      default:      fail("test", {"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
