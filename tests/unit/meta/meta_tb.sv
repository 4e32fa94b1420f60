// Unit testbench of the metadata cache and dispatch, with models of the request FIFO, DRAM table and fetch.
module meta_tb;
  import dru_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT PORTS
  logic                  cxl_reset = 1'b0;
  logic                  req_valid = 1'b0;
  logic                  req_ready;
  logic [REQ_BITS-1:0]   req_data = '0;
  logic                  lookup_valid;
  logic                  lookup_ready;
  logic [TAG_BITS-1:0]   lookup_tag;
  logic [1:0]            lookup_seg;
  logic [ENTRY_BITS-1:0] lookup_entry;
  logic                  lookup_discard;
  logic                  fill_req_valid;
  logic                  fill_req_ready = 1'b0;
  logic [ADDR_BITS-1:0]  fill_req_addr;
  logic [3:0]            fill_req_mshr;
  logic                  fill_rsp_valid = 1'b0;
  logic [3:0]            fill_rsp_mshr = '0;
  logic                  fill_rsp_beat = 1'b0;
  logic [BEAT_BITS-1:0]  fill_rsp_data = '0;
  logic                  enable = 1'b0;
  logic [ADDR_BITS-1:0]  table_base = 34'h2_F000_0000;
  logic                  inval_req = 1'b0;
  logic                  inval_all = 1'b0;
  logic [PAGE_BITS-1:0]  inval_page = '0;
  logic                  inval_ack;
  logic                  fetch_idle = 1'b1;
  logic                  dispatch_idle;
  logic                  count_req;
  logic                  count_hit;
  logic                  count_miss;
  logic                  desc_valid;
  logic                  desc_ready = 1'b0;
  logic [1:0]            desc_engine;
  logic [ADDR_BITS-1:0]  desc_addr;
  logic [4:0]            desc_chunks;
  logic                  desc_raw;
  logic [TAG_BITS-1:0]   desc_tag;
  logic                  desc_discard;
  logic [ENGINES-1:0]    engine_room = '0;

  dru_meta_cache u_meta (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .cxl_reset      (cxl_reset),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_tag     (lookup_tag),
    .lookup_seg     (lookup_seg),
    .lookup_entry   (lookup_entry),
    .lookup_discard (lookup_discard),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_mshr  (fill_req_mshr),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_mshr  (fill_rsp_mshr),
    .fill_rsp_beat  (fill_rsp_beat),
    .fill_rsp_data  (fill_rsp_data),
    .enable         (enable),
    .table_base     (table_base),
    .inval_req      (inval_req),
    .inval_all      (inval_all),
    .inval_page     (inval_page),
    .inval_ack      (inval_ack),
    .fetch_idle     (fetch_idle),
    .dispatch_idle  (dispatch_idle),
    .count_req      (count_req),
    .count_hit      (count_hit),
    .count_miss     (count_miss)
  );

  dru_dispatch u_dispatch (
    .clk            (clk),
    .reset          (reset),
    .cxl_reset      (cxl_reset),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_tag     (lookup_tag),
    .lookup_seg     (lookup_seg),
    .lookup_entry   (lookup_entry),
    .lookup_discard (lookup_discard),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_engine    (desc_engine),
    .desc_addr      (desc_addr),
    .desc_chunks    (desc_chunks),
    .desc_raw       (desc_raw),
    .desc_tag       (desc_tag),
    .desc_discard   (desc_discard),
    .engine_room    (engine_room),
    .dispatch_idle  (dispatch_idle)
  );

  // RANDOM NUMBERS
  int unsigned rng = 32'h1234_5678;

  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + (rand32() % (high - low + 1));
  endfunction

  // FAILURES
  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endtask

  // DRAM TABLE
  // Each page entry is a hash of the page and its version; the version moves only with an invalidation.
  int unsigned version  [int unsigned];
  int unsigned min_version [int unsigned];

  function automatic int unsigned page_version(int unsigned page);
    if (version.exists(page)) begin
      return version[page];
    end
    return 0;
  endfunction

  function automatic int unsigned page_min_version(int unsigned page);
    if (min_version.exists(page)) begin
      return min_version[page];
    end
    return 0;
  endfunction

  function automatic logic [63:0] entry_of(int unsigned page, int unsigned ver);
    logic [31:0] a;
    logic [31:0] b;
    a = page * 32'h9E37_79B1 + ver * 32'h85EB_CA77 + 32'h1B87_3593;
    a = a ^ (a >> 15);
    a = a * 32'h2C1B_3C6D;
    b = a ^ (a >> 12) ^ page;
    b = b * 32'h297A_2D39;
    b = b ^ (b >> 15);
    return {b, a};
  endfunction

  // REFERENCE DESCRIPTOR
  function automatic logic [ADDR_BITS-1:0] ref_addr(logic [63:0] e, int seg);
    logic [ADDR_BITS-1:0] a;
    a = e[33:0];
    for (int s = 0; s < seg; s++) begin
      a = a + ADDR_BITS'(e[34 + 5*s +: 5]);
    end
    return a;
  endfunction

  function automatic int ref_chunks(logic [63:0] e, int seg);
    int len;
    len = int'(e[34 + 5*seg +: 5]);
    if (e[54 + seg]) begin
      return 16;
    end
    if (len == 0) begin
      return 1;
    end
    if (len > 16) begin
      return 16;
    end
    return len;
  endfunction

  // REQUEST SOURCE
  typedef struct {
    int unsigned page;
    int          seg;
    int          tag;
  } request_t;

  typedef struct {
    int unsigned page;
    int          seg;
    int          take_cycle;
    int unsigned min_ver;
    bit          marked;
  } record_t;

  request_t req_queue [$];
  record_t  in_core [int];                        // by tag, from take to descriptor
  int       fetch_due [int];                      // by tag, from descriptor to last beat
  bit       tag_busy [256];
  int       takes = 0;
  int       count_takes = 0;
  int       descriptors = 0;
  int       hits = 0;
  int       misses = 0;
  int       last_take_cycle = 0;
  int       last_desc_cycle = 0;
  int       last_desc_tag = -1;
  bit       hold_source = 1'b0;
  int       next_tag = 0;

  function automatic int alloc_tag();
    for (int i = 0; i < 256; i++) begin
      int t;
      t = (next_tag + i) % 256;
      if (!tag_busy[t]) begin
        tag_busy[t] = 1'b1;
        next_tag = (t + 1) % 256;
        return t;
      end
    end
    return -1;
  endfunction

  task automatic push_request(int unsigned page, int seg);
    request_t r;
    r.page = page;
    r.seg = seg;
    r.tag = alloc_tag();
    if (r.tag < 0) begin
      fail("testbench ran out of tags");
    end
    req_queue.push_back(r);
  endtask

  always @(posedge clk) begin
    bit busy;
    busy = req_valid;
    if (!reset && req_valid && req_ready) begin
      record_t rec;
      rec.page = req_data[39:8];
      rec.seg = int'(req_data[41:40]);
      rec.take_cycle = cycle;
      rec.min_ver = page_min_version(req_data[39:8]);
      rec.marked = cxl_reset;
      in_core[int'(req_data[7:0])] = rec;
      takes++;
      last_take_cycle = cycle;
      busy = 1'b0;
    end
    if (reset) begin
      req_valid <= 1'b0;
    end
    else if (!busy && req_queue.size() > 0 && !hold_source) begin
      request_t r;
      r = req_queue.pop_front();
      req_data <= {2'(r.seg), 32'(r.page), 8'(r.tag)};
      req_valid <= 1'b1;
    end
    else if (!busy) begin
      req_valid <= 1'b0;
    end
  end

  // DESCRIPTOR SINK AND FETCH MODEL
  int  desc_ready_percent = 100;
  int  room_percent = 100;
  int  fetch_low = 1;
  int  fetch_high = 20;

  always @(posedge clk) begin
    if (!reset && desc_valid && desc_ready) begin
      int t;
      t = int'(desc_tag);
      if (!in_core.exists(t)) begin
        fail($sformatf("descriptor for tag %0d that is not in the core", t));
      end
      else begin
        record_t rec;
        bit found;
        rec = in_core[t];
        found = 1'b0;
        for (int unsigned v = rec.min_ver; v <= page_version(rec.page); v++) begin
          logic [63:0] e;
          e = entry_of(rec.page, v);
          if (desc_addr == ref_addr(e, rec.seg) && int'(desc_chunks) == ref_chunks(e, rec.seg) && desc_raw == e[54 + rec.seg]) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          fail($sformatf("tag %0d page %0h seg %0d: addr %0h chunks %0d raw %0d match no version in %0d..%0d", t, rec.page, rec.seg, desc_addr, desc_chunks, desc_raw, rec.min_ver, page_version(rec.page)));
        end
        if (desc_discard != rec.marked) begin
          fail($sformatf("tag %0d: discard %0d, expected %0d", t, desc_discard, rec.marked));
        end
        if (int'(desc_engine) >= ENGINES) begin
          fail("engine out of range");
        end
        in_core.delete(t);
        fetch_due[t] = cycle + int'(pick(fetch_low, fetch_high));
        descriptors++;
        last_desc_cycle = cycle;
        last_desc_tag = t;
      end
    end
    if (cxl_reset) begin
      foreach (in_core[t]) begin
        in_core[t].marked = 1'b1;
      end
    end
    foreach (fetch_due[t]) begin
      if (fetch_due[t] <= cycle) begin
        fetch_due.delete(t);
        tag_busy[t] = 1'b0;
      end
    end
    fetch_idle <= fetch_due.size() == 0;
    desc_ready <= pick(1, 100) <= desc_ready_percent;
    for (int i = 0; i < ENGINES; i++) begin
      engine_room[i] <= pick(1, 100) <= room_percent;
    end
  end

  // COUNTS
  string pulses = "";

  always @(posedge clk) begin
    if (!reset) begin
      if (count_hit) begin
        hits++;
        pulses = {pulses, "h"};
      end
      if (count_miss) begin
        misses++;
        pulses = {pulses, "m"};
      end
      if (count_hit && count_miss) begin
        fail("hit and miss in one cycle");
      end
    end
  end

  // FILL MODEL
  // Both beats are read from the table when the read is taken and return after their own delays.
  typedef struct {
    int                   due;
    int                   mshr;
    bit                   beat;
    logic [BEAT_BITS-1:0] data;
  } beat_t;

  beat_t beats [$];
  bit    fill_busy [16];
  int    fills = 0;
  int    fills_open = 0;
  int    fills_open_max = 0;
  int    fill_ready_percent = 100;
  int    beat_low = 2;
  int    beat_high = 20;
  int    beat_gap = 0;
  int    fill_take_cycle = 0;
  int    fill_count [int unsigned];               // by address

  function automatic logic [BEAT_BITS-1:0] table_beat(logic [ADDR_BITS-1:0] addr, int beat);
    logic [BEAT_BITS-1:0] data;
    int unsigned first;
    first = int'(32'(addr - table_base) << 3);
    for (int lane = 0; lane < 4; lane++) begin
      int unsigned page;
      page = first + 4 * beat + lane;
      data[64*lane +: 64] = entry_of(page, page_version(page));
    end
    return data;
  endfunction

  always @(posedge clk) begin
    if (!reset && fill_req_valid && fill_req_ready) begin
      int m;
      beat_t b;
      m = int'(fill_req_mshr);
      if (fill_busy[m]) begin
        fail($sformatf("fill read for miss register %0d while its last one is out", m));
      end
      fill_busy[m] = 1'b1;
      fills++;
      fills_open++;
      if (fills_open > fills_open_max) begin
        fills_open_max = fills_open;
      end
      fill_take_cycle = cycle;
      if (fill_count.exists(fill_req_addr[31:0])) begin
        fill_count[fill_req_addr[31:0]]++;
      end
      else begin
        fill_count[fill_req_addr[31:0]] = 1;
      end
      for (int i = 0; i < 2; i++) begin
        b.due = cycle + int'(pick(beat_low, beat_high)) + i * beat_gap;
        b.mshr = m;
        b.beat = 1'(i);
        b.data = table_beat(fill_req_addr, i);
        beats.push_back(b);
      end
    end
    fill_rsp_valid <= 1'b0;
    if (reset) begin
      beats.delete();
    end
    begin
      int best;
      best = -1;
      for (int i = 0; i < beats.size(); i++) begin
        if (beats[i].due <= cycle && (best < 0 || beats[i].due < beats[best].due)) begin
          best = i;
        end
      end
      if (best >= 0) begin
        fill_rsp_valid <= 1'b1;
        fill_rsp_mshr <= 4'(beats[best].mshr);
        fill_rsp_beat <= beats[best].beat;
        fill_rsp_data <= beats[best].data;
        begin
          int m;
          bit other;
          m = beats[best].mshr;
          beats.delete(best);
          other = 1'b0;
          foreach (beats[i]) begin
            if (beats[i].mshr == m) begin
              other = 1'b1;
            end
          end
          if (!other) begin
            fill_busy[m] = 1'b0;
            fills_open--;
          end
        end
      end
    end
    fill_req_ready <= pick(1, 100) <= fill_ready_percent;
  end

  // HELPERS
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit all_idle();
    return req_queue.size() == 0 && !req_valid && in_core.size() == 0 && fetch_due.size() == 0 && beats.size() == 0 && !fill_req_valid;
  endfunction

  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while (!all_idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d queued, %0d in core, %0d in fetch, %0d beats", limit, req_queue.size(), in_core.size(), fetch_due.size(), beats.size()));
        return;
      end
    end
    wait_cycles(8);
  endtask

  task automatic start_unit();
    reset = 1'b1;
    enable = 1'b0;
    wait_cycles(4);
    @(negedge clk);
    reset = 1'b0;
    enable = 1'b1;
  endtask

  // INVALIDATION
  // Every request taken before the command must be finished in fetch when done is reported.
  task automatic invalidate_start(bit all, int unsigned page);
    @(negedge clk);
    inval_all = all;
    inval_page = page;
    inval_req = 1'b1;
  endtask

  task automatic invalidate_finish(int limit);
    int start;
    bit all;
    int unsigned page;
    all = inval_all;
    page = inval_page;
    start = cycle;
    while (!inval_ack) begin
      @(posedge clk);
      #0.1;
      if (cycle - start > limit) begin
        fail("invalidation not acknowledged");
        inval_req = 1'b0;
        return;
      end
    end
    if (in_core.size() != 0 || fetch_due.size() != 0) begin
      fail($sformatf("done with %0d requests in the core and %0d in fetch", in_core.size(), fetch_due.size()));
    end
    if (all) begin
      foreach (version[p]) begin
        min_version[p] = version[p];
      end
    end
    else begin
      min_version[page] = page_version(page);
    end
    @(negedge clk);
    inval_req = 1'b0;
    start = cycle;
    while (inval_ack) begin
      @(posedge clk);
      #0.1;
      if (cycle - start > 4) begin
        fail("acknowledge stays high");
        return;
      end
    end
  endtask

  task automatic invalidate(bit all, int unsigned page, int limit);
    invalidate_start(all, page);
    invalidate_finish(limit);
  endtask

  task automatic bump_version(int unsigned page);
    version[page] = page_version(page) + 1;
  endtask

  // TESTS
  task automatic test_basic();
    int count_start;
    int wait_start;
    int page_hit;

    // Sweep after reset
    push_request(32'h0000_1234, 1);
    wait_start = cycle;
    while (takes == 0) begin
      @(posedge clk);
      if (cycle - wait_start > 400) begin
        break;
      end
    end
    if (cycle - wait_start < 256 || cycle - wait_start > 262) begin
      fail($sformatf("first request taken %0d cycles after reset", cycle - wait_start));
    end
    wait_idle(400);
    if (misses != 1 || hits != 0) begin
      fail($sformatf("first lookup: %0d hits %0d misses", hits, misses));
    end

    // Hit on an idle unit: descriptor taken at E4
    page_hit = 32'h0000_1234;
    for (int seg = 0; seg < 4; seg++) begin
      push_request(page_hit, seg);
      wait_idle(200);
      if (last_desc_cycle - last_take_cycle != 4) begin
        fail($sformatf("hit took %0d cycles to fetch, expected 4", last_desc_cycle - last_take_cycle));
      end
    end
    if (hits != 4) begin
      fail($sformatf("expected 4 hits, saw %0d", hits));
    end

    // Miss on an idle unit: fill read taken at E4
    push_request(32'h00AB_CD00, 2);
    wait_idle(400);
    if (fill_take_cycle - last_take_cycle != 4) begin
      fail($sformatf("fill read taken %0d cycles after the request, expected 4", fill_take_cycle - last_take_cycle));
    end

    // Neighbours in one fill unit are separate pages; their fills end together and must all install
    beat_low = 10;
    beat_high = 10;
    beat_gap = 20;
    for (int i = 0; i < 8; i++) begin
      push_request(32'h0055_5500 + i, i % 4);
    end
    wait_idle(800);
    count_start = hits;
    for (int i = 0; i < 8; i++) begin
      push_request(32'h0055_5500 + i, 3 - (i % 4));
    end
    wait_idle(800);
    if (hits - count_start != 8) begin
      fail($sformatf("%0d of 8 pages found installed", hits - count_start));
    end
    beat_low = 2;
    beat_high = 20;
    beat_gap = 0;

    // Round-robin victims: four pages fill the invalid ways, the next two replace ways 0 and 1
    for (int i = 0; i < 6; i++) begin
      push_request(32'h0000_0066 + 32'h100 * i, 0);
      wait_idle(400);
    end
    pulses = "";
    for (int i = 2; i < 6; i++) begin
      push_request(32'h0000_0066 + 32'h100 * i, 1);
      wait_idle(400);
    end
    if (pulses != "hhhh") begin
      fail($sformatf("victim order: lookups gave %s, expected hhhh", pulses));
    end

    // Enable low holds the requests
    enable = 1'b0;
    push_request(32'h0000_1234, 0);
    wait_cycles(50);
    if (req_queue.size() + int'(req_valid) != 1) begin
      fail("request taken while enable is low");
    end
    enable = 1'b1;
    wait_idle(200);
  endtask

  task automatic test_far();
    // One page, beats far apart, a request for it in every cycle around the fill and the install
    beat_low = 5;
    beat_high = 400;
    for (int round = 0; round < 6; round++) begin
      int unsigned page;
      page = 32'h0100_0040 + 32'h100 * round;
      fill_count.delete();
      for (int i = 0; i < 60; i++) begin
        push_request(page, i % 4);
        if (i % 3 == 0) begin
          push_request(32'h0900_0000 + i, i % 4);
        end
      end
      wait_idle(4000);
      if (fill_count[table_base[31:0] + (page >> 3)] != 1) begin
        fail($sformatf("page %0h read %0d times", page, fill_count[table_base[31:0] + (page >> 3)]));
      end
    end

    // Beats close together, requests for the page arriving through the install
    beat_low = 1;
    beat_high = 6;
    for (int round = 0; round < 20; round++) begin
      int unsigned page;
      page = 32'h0200_0077 + 32'h100 * round;
      fill_count.delete();
      push_request(page, 0);
      wait_cycles(round);
      for (int i = 0; i < 12; i++) begin
        push_request(page, i % 4);
      end
      wait_idle(1000);
      if (fill_count[table_base[31:0] + (page >> 3)] != 1) begin
        fail($sformatf("page %0h read %0d times", page, fill_count[table_base[31:0] + (page >> 3)]));
      end
    end
  endtask

  task automatic test_set17();
    string tail;
    // Warm a page of another set
    push_request(32'h0000_0310, 0);
    wait_idle(400);
    pulses = "";

    // 17 and more misses in set 0x20, then a hit behind them
    beat_low = 200;
    beat_high = 300;
    for (int i = 1; i <= 17; i++) begin
      push_request(32'h0000_0020 + 32'h100 * i, i % 4);
    end
    push_request(32'h0000_0310, 1);
    for (int i = 18; i <= 20; i++) begin
      push_request(32'h0000_0020 + 32'h100 * i, i % 4);
    end
    wait_idle(4000);
    if (fills_open_max != 16) begin
      fail($sformatf("at most %0d fills were open, expected 16", fills_open_max));
    end
    if (pulses.len() < 18) begin
      fail($sformatf("only %0d lookups completed", pulses.len()));
    end
    else begin
      tail = pulses.substr(0, 17);
      if (tail != "mmmmmmmmmmmmmmmmmh") begin
        fail($sformatf("lookups completed out of order: %s", pulses));
      end
    end
    if (fills != 21) begin
      fail($sformatf("%0d fill reads, expected 21", fills));
    end

    // The set now holds the last four installed pages; a burst over it with short fills
    beat_low = 1;
    beat_high = 30;
    for (int i = 0; i < 200; i++) begin
      push_request(32'h0000_0020 + 32'h100 * pick(1, 24), int'(pick(0, 3)));
    end
    wait_idle(20000);
  endtask

  task automatic test_inval();
    beat_low = 20;
    beat_high = 80;
    // Page invalidation at each cycle around an outstanding fill
    for (int offset = 0; offset < 40; offset++) begin
      int unsigned page;
      page = 32'h0300_0011 + 32'h100 * offset;
      push_request(page, 0);
      push_request(page + 1, 1);
      while (takes == 0 || req_queue.size() != 0 || req_valid) begin
        @(posedge clk);
      end
      wait_cycles(offset);
      bump_version(page);
      push_request(page, 2);
      invalidate(1'b0, page, 2000);
      wait_idle(1000);
    end

    // A request held in E0 when the command closes the register of its page allocates a new one
    begin
      int unsigned page;
      page = 32'h0600_0042;
      push_request(32'h0400_0099, 0);
      wait_idle(400);
      fill_count.delete();
      beat_low = 300;
      beat_high = 300;
      push_request(page, 0);
      wait_cycles(10);
      desc_ready_percent = 0;
      wait_cycles(2);
      for (int i = 0; i < 3; i++) begin
        push_request(32'h0400_0099, i);
      end
      push_request(page, 1);
      wait_cycles(20);
      if (req_queue.size() != 0 || req_valid) begin
        fail("request not taken into E0");
      end
      bump_version(page);
      invalidate_start(1'b0, page);
      wait_cycles(10);
      desc_ready_percent = 100;
      invalidate_finish(2000);
      wait_idle(1000);
      if (fill_count[table_base[31:0] + (page >> 3)] != 2) begin
        fail($sformatf("page %0h read %0d times, expected a second read after the close", page, fill_count[table_base[31:0] + (page >> 3)]));
      end
      beat_low = 20;
      beat_high = 80;
    end

    // Page invalidation of a cached page, then its new entry
    push_request(32'h0400_0099, 0);
    wait_idle(400);
    push_request(32'h0400_0099, 1);
    wait_idle(400);
    bump_version(32'h0400_0099);
    invalidate(1'b0, 32'h0400_0099, 2000);
    push_request(32'h0400_0099, 3);
    wait_idle(400);

    // Full invalidation with misses and hits in flight
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 30; i++) begin
        push_request(32'h0500_0000 + 32'h101 * (i % 9), i % 4);
      end
      wait_cycles(10 * round);
      for (int i = 0; i < 9; i++) begin
        bump_version(32'h0500_0000 + 32'h101 * i);
      end
      invalidate(1'b1, 0, 4000);
      for (int i = 0; i < 9; i++) begin
        push_request(32'h0500_0000 + 32'h101 * i, i % 4);
      end
      wait_idle(2000);
    end
  endtask

  // A request for a page with an open miss register waits in E0 behind a full output queue, and the
  // queue frees at each cycle around the start of an invalidation of another page. The request must
  // join the open register, so the page is read once.
  task automatic test_close();
    push_request(32'h0400_0099, 0);
    wait_idle(400);
    beat_low = 300;
    beat_high = 300;
    for (int offset = 0; offset < 9; offset++) begin
      int unsigned page;
      page = 32'h0710_0020 + 32'h100 * offset;
      fill_count.delete();
      push_request(page, 0);
      wait_cycles(10);
      desc_ready_percent = 0;
      wait_cycles(2);
      for (int i = 0; i < 3; i++) begin
        push_request(32'h0400_0099, i);
      end
      push_request(page, 1);
      wait_cycles(20);
      if (req_queue.size() != 0 || req_valid) begin
        fail("request not taken into E0");
      end
      fork
        begin
          wait_cycles(4);
          @(negedge clk);
          desc_ready_percent = 100;
        end
        begin
          wait_cycles(offset);
          invalidate_start(1'b0, 32'h0720_0055);
        end
      join
      invalidate_finish(2000);
      wait_idle(1000);
      if (fill_count[table_base[31:0] + (page >> 3)] != 1) begin
        fail($sformatf("page %0h read %0d times with the queue freed %0d cycles after the command", page, fill_count[table_base[31:0] + (page >> 3)], 4 - offset));
      end
    end
    beat_low = 2;
    beat_high = 20;
  endtask

  task automatic test_random(int length);
    beat_low = 1;
    beat_high = 120;
    fill_ready_percent = 60;
    desc_ready_percent = 70;
    room_percent = 60;
    fetch_low = 5;
    fetch_high = 200;
    for (int i = 0; i < length; i++) begin
      int action;
      action = int'(pick(1, 1000));
      if (req_queue.size() < 8) begin
        int unsigned page;
        page = (pick(0, 5) << 8) | pick(0, 3);
        if (pick(0, 9) == 0) begin
          page = pick(0, 32'hFFFF_FFFF);
        end
        push_request(page, int'(pick(0, 3)));
      end
      if (action <= 3) begin
        int unsigned page;
        page = (pick(0, 5) << 8) | pick(0, 3);
        bump_version(page);
        invalidate(1'b0, page, 20000);
      end
      else if (action == 4) begin
        foreach (version[p]) begin
          version[p] = version[p] + 1;
        end
        invalidate(1'b1, 0, 20000);
      end
      else if (action <= 8) begin
        @(negedge clk);
        cxl_reset = 1'b1;
        wait_cycles(int'(pick(1, 16)));
        @(negedge clk);
        cxl_reset = 1'b0;
      end
      @(posedge clk);
    end
    wait_idle(40000);
  endtask

  // Core reset in mid-traffic: the requests in the core are lost, no fill returns for a read issued
  // before it, and the next request is taken only after the sweep.
  task automatic test_reset();
    beat_low = 1;
    beat_high = 60;
    fetch_low = 2;
    fetch_high = 40;
    for (int round = 0; round < 6; round++) begin
      int start;
      for (int i = 0; i < 40; i++) begin
        push_request((pick(0, 3) << 8) | pick(0, 2), int'(pick(0, 3)));
      end
      wait_cycles(int'(pick(5, 120)));
      @(negedge clk);
      reset = 1'b1;
      wait_cycles(int'(pick(1, 16)));
      @(negedge clk);
      foreach (in_core[t]) begin
        tag_busy[t] = 1'b0;
      end
      foreach (fetch_due[t]) begin
        tag_busy[t] = 1'b0;
      end
      in_core.delete();
      fetch_due.delete();
      beats.delete();
      fills_open = 0;
      for (int m = 0; m < 16; m++) begin
        fill_busy[m] = 1'b0;
      end
      takes = descriptors;
      hits = 0;
      misses = 0;
      count_takes = descriptors;
      reset = 1'b0;
      start = cycle;
      repeat (255) begin
        @(posedge clk);
        #0.1;
        if (req_ready) begin
          fail($sformatf("request port ready %0d cycles after reset", cycle - start));
        end
      end
      wait_idle(20000);
    end
  endtask

  // A lookup waits in E0 behind the install of another page's fill as an invalidation of its own page
  // arrives. Fetch returns every chunk read in one cycle, so the fill's own request is gone when the
  // lookup reaches E1, and done must still wait for the lookup. Each timing is run with a hit and a miss.
  task automatic test_drain();
    int unsigned page;
    page = 32'h0480_00C5;
    beat_low = 40;
    beat_high = 40;
    fetch_low = 1;
    fetch_high = 1;
    for (int delay = 38; delay <= 48; delay++) begin
      for (int offset = 0; offset < 3; offset++) begin
        for (int warm = 0; warm < 2; warm++) begin
          int start;
          if (warm == 1) begin
            push_request(page, 0);
            wait_idle(400);
          end

          // Fill of another page, then the lookup timed against its return
          start = fills;
          push_request(32'h0810_0030 + 32'h100 * (delay * 6 + offset * 2 + warm), 1);
          while (fills == start) begin
            @(posedge clk);
            #0.1;
          end
          wait_cycles(delay);
          start = takes;
          push_request(page, 2);
          while (takes == start) begin
            @(posedge clk);
            #0.1;
          end

          // Command in one of the first three cycles after the take
          wait_cycles(offset);
          bump_version(page);
          invalidate(1'b0, page, 2000);
          wait_idle(1000);
        end
      end
    end
  endtask

  // SEQUENCE
  string test;
  int    seed;
  int    timeout;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      rng = rng ^ int'(seed * 32'h9E37_79B9);
      if (rng == 0) begin
        rng = 1;
      end
    end
    start_unit();
    case (test)
      "basic": begin
        test_basic();
      end
      "far": begin
        wait_cycles(260);
        test_far();
      end
      "set17": begin
        wait_cycles(260);
        test_set17();
      end
      "inval": begin
        wait_cycles(260);
        test_inval();
      end
      "reset": begin
        wait_cycles(260);
        test_reset();
      end
      "close": begin
        wait_cycles(260);
        test_close();
      end
      "drain": begin
        wait_cycles(260);
        test_drain();
      end
      "random": begin
        wait_cycles(260);
        test_random(6000);
      end
      default: begin
        fail({"unknown test ", test});
      end
    endcase
    wait_idle(1000);
    if (takes != descriptors) begin
      fail($sformatf("%0d requests taken, %0d descriptors", takes, descriptors));
    end
    if (test != "reset" && hits + misses != takes) begin
      fail($sformatf("%0d hits and %0d misses for %0d requests", hits, misses, takes));
    end
    if (count_takes != takes) begin
      fail($sformatf("count_req pulses %0d for %0d requests", count_takes, takes));
    end
    $display("meta_tb %s: %0d requests, %0d hits, %0d misses, %0d fills, %0d cycles", test, takes, hits, misses, fills, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    if (!$value$plusargs("timeout=%d", timeout)) begin
      timeout = 2000000;
    end
    #(timeout * 1.0);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // CONTROL OUTPUTS ARE KNOWN AFTER RESET
  always @(posedge clk) begin
    if (!reset && $isunknown({req_ready, lookup_valid, fill_req_valid, desc_valid, inval_ack, count_req, count_hit, count_miss, dispatch_idle})) begin
      fail("unknown value on a control output");
    end
  end

  // COUNT CHECKS
  always @(posedge clk) begin
    if (!reset && count_req) begin
      count_takes++;
    end
  end

endmodule
