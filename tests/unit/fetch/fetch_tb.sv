// Self-checking unit testbench of the fetch unit.
module fetch_tb;
  import dru_pkg::*;

  localparam int SPE      = SLOTS_PER_ENGINE;
  localparam int QUEUE    = (SPE >= 48) ? 3 : 2;    // descriptors a lane holds
  localparam int RING     = (QUEUE * 16 < SPE) ? QUEUE * 16 : SPE;    // slots the queue can keep busy
  localparam int CAPACITY = 64;    // engine input buffer in bytes

  typedef struct {
    int unsigned          engine;
    logic [ADDR_BITS-1:0] addr;
    int unsigned          chunks;
    logic                 raw;
    logic [7:0]           tag;
    logic                 discard;
  } desc_t;

  typedef struct {
    logic [7:0]           tag;
    logic [ADDR_BITS-1:0] addr;
    logic                 beat;
    longint               due;
  } beat_t;

  typedef struct {
    logic [7:0]           tag;
    logic [ADDR_BITS-1:0] addr;
  } read_t;

  // DUT
  logic                              clk = 1'b0;
  logic                              reset = 1'b1;
  logic                              port_reset = 1'b1;
  logic                              cxl_reset = 1'b0;
  logic                              mem_req_valid;
  logic                              mem_req_ready = 1'b0;
  logic [ADDR_BITS-1:0]              mem_req_addr;
  logic [TAG_BITS-1:0]               mem_req_tag;
  logic                              mem_rsp_valid = 1'b0;
  logic [TAG_BITS-1:0]               mem_rsp_tag = '0;
  logic                              mem_rsp_beat = 1'b0;
  logic [BEAT_BITS-1:0]              mem_rsp_data = '0;
  logic                              desc_valid = 1'b0;
  logic                              desc_ready;
  logic [1:0]                        desc_engine = '0;
  logic [ADDR_BITS-1:0]              desc_addr = '0;
  logic [4:0]                        desc_chunks = 5'd1;
  logic                              desc_raw = 1'b0;
  logic [TAG_BITS-1:0]               desc_tag = '0;
  logic                              desc_discard = 1'b0;
  logic [ENGINES-1:0]                engine_room;
  logic                              fill_req_valid = 1'b0;
  logic                              fill_req_ready;
  logic [ADDR_BITS-1:0]              fill_req_addr = '0;
  logic [3:0]                        fill_req_mshr = '0;
  logic                              fill_rsp_valid;
  logic [3:0]                        fill_rsp_mshr;
  logic                              fill_rsp_beat;
  logic [BEAT_BITS-1:0]              fill_rsp_data;
  logic [ENGINES-1:0]                seg_valid;
  logic [ENGINES-1:0]                seg_ready = '0;
  logic [ENGINES-1:0]                seg_raw;
  logic [ENGINES-1:0][TAG_BITS-1:0]  seg_tag;
  logic [ENGINES-1:0][4:0]           seg_chunks;
  logic [ENGINES-1:0]                seg_discard;
  logic [ENGINES-1:0]                beat_valid;
  logic [ENGINES-1:0]                beat_ready = '0;
  logic [ENGINES-1:0][BEAT_BITS-1:0] beat_data;
  logic                              fetch_idle;
  logic                              count_badtag;

  dru_fetch dut (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (port_reset),
    .scan_en        (1'b0),
    .cxl_reset      (cxl_reset),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_addr   (mem_req_addr),
    .mem_req_tag    (mem_req_tag),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_tag    (mem_rsp_tag),
    .mem_rsp_beat   (mem_rsp_beat),
    .mem_rsp_data   (mem_rsp_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_engine    (desc_engine),
    .desc_addr      (desc_addr),
    .desc_chunks    (desc_chunks),
    .desc_raw       (desc_raw),
    .desc_tag       (desc_tag),
    .desc_discard   (desc_discard),
    .engine_room    (engine_room),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_mshr  (fill_req_mshr),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_mshr  (fill_rsp_mshr),
    .fill_rsp_beat  (fill_rsp_beat),
    .fill_rsp_data  (fill_rsp_data),
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready),
    .seg_raw        (seg_raw),
    .seg_tag        (seg_tag),
    .seg_chunks     (seg_chunks),
    .seg_discard    (seg_discard),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .fetch_idle     (fetch_idle),
    .count_badtag   (count_badtag)
  );

  always #0.5 clk = ~clk;

  // SETTINGS
  string  test = "mixed";
  int     seed = 1;
  int     segments = 40;
  int     latency = 20;
  int     jitter = 12;
  int     far_percent = 0;
  int     ready_percent = 80;
  int     consume_percent = 70;
  int     seg_percent = 80;
  int     fill_percent = 0;
  int     badtag_percent = 0;
  int     cxl_percent = 0;
  int     reset_at = 0;
  int     skew_resets = 0;
  bit     offer_in_reset = 1'b0;
  bit     raw_only = 1'b0;
  bit     one_engine = 1'b0;
  bit     in_order = 1'b0;
  bit     earliest = 1'b0;
  longint watchdog = 200000;

  // SCOREBOARD
  int     reset_cycles = 0;
  int     quiet_after_reset = 0;
  int     busy_max = 0;
  int     draining = 0;
  int     refused = 0;
  int     errors = 0;
  longint cycle = 0;
  int     sent = 0;
  desc_t  pending_desc[$];
  // Per-engine rings: Verilator 5.046 empties a whole queue on delete(0)
  // through a variable index of an array of queues.
  logic [ADDR_BITS-1:0] expect_issue[ENGINES][64];
  int     expect_head[ENGINES];
  int     expect_count[ENGINES];
  read_t  issued[ENGINES][64];
  int     issued_head[ENGINES];
  int     issued_count[ENGINES];
  desc_t  waiting_seg[ENGINES][8];
  int     waiting_head[ENGINES];
  int     waiting_count[ENGINES];
  int     held[ENGINES];
  bit     busy[128];
  int     returned[256];
  beat_t  memory[$];
  int     badtag_sent = 0;
  int     badtag_seen = 0;

  // ENGINE MODELS
  bit                   active[ENGINES];
  desc_t                current[ENGINES];
  int                   beats_left[ENGINES];
  int                   beat_index[ENGINES];
  int                   fill_level[ENGINES];
  longint               consumed = 0;
  longint               taken_beats = 0;

  // FILLS
  bit                   fill_busy[16];
  logic [ADDR_BITS-1:0] fill_addr[16];
  int                   fill_beats[16];
  bit                   fill_waiting = 1'b0;
  logic [7:0]           fill_waiting_tag = '0;
  int                   fill_overtaken = 0;
  int                   fills_done = 0;

  // CORE RESET PIN
  // reset and port_reset are two synchronizers of rst_core_n, and a metastable first stage can
  // leave either one edge behind the pin. The pin is modelled as the earlier of the two.
  bit                   core_pin = 1'b1;
  bit                   pin_next = 1'b1;
  int                   pin_cycles = 0;
  bit                   reset_lags = 1'b0;
  bit                   port_lags = 1'b0;
  int                   skew_done = 0;
  int                   skew_seen[4];       // port_reset first at both edges, at release only, at assertion only, at neither
  int                   finished = 0;
  int                   finished_at_reset = 0;
  int                   memory_only = 0;    // reads taken by the memory in reset, unseen by the unit
  int                   unit_only = 0;      // reads the unit saw taken behind a closed port

  function automatic bit reset_next();
    return reset_lags ? core_pin : pin_next;
  endfunction

  // PORT HOLD CHECK
  bit                   hold_expected = 1'b0;
  logic [ADDR_BITS-1:0] hold_addr;
  logic [7:0]           hold_tag;

  // LATENCY CHECK
  bit                   latency_probe = 1'b0;
  desc_t                latency_desc;
  int                   latency_checked = 0;

  // RATE
  longint               rate_start_cycle = -1;
  longint               rate_start_bytes = 0;
  longint               rate_end_cycle = -1;
  longint               rate_end_bytes = 0;

  // LEAD TARGET
  // No port shows a lane's target, so it is read through the hierarchy, in
  // quarter cycles with its two fraction bits.
  localparam int LEAD_START = 96;
  localparam int LEAD_MIN   = 24;
  localparam int LEAD_MAX   = 255;

  bit                   target_check = 1'b0;
  logic [9:0]           target_now[ENGINES];
  bit                   target_armed[ENGINES];
  int                   target_low[ENGINES];
  int                   target_high[ENGINES];
  string                target_cause[ENGINES];
  bit                   landed[128][2];        // beat has reached the return register
  bit                   return_valid = 1'b0;   // return register
  logic [7:0]           return_tag = '0;
  logic                 return_beat = 1'b0;
  int                   target_late[ENGINES];
  int                   target_early[ENGINES];
  int                   target_both[ENGINES][2];    // late and early together above the floor, compressed and raw

  for (genvar e = 0; e < ENGINES; e++) begin : g_target
    assign target_now[e] = dut.g_lane[e].u_lane.target_fine;
  end

  function automatic logic [BEAT_BITS-1:0] chunk_data(logic [ADDR_BITS-1:0] addr, logic beat);
    logic [BEAT_BITS-1:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = addr[31:0] * 32'h9E3779B1 + {addr[33:32], 26'd0, beat, i[2:0]} * 32'h85EBCA6B;
    end
    return data;
  endfunction

  function automatic int percent();
    return int'($urandom_range(99, 0));
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // DESCRIPTOR STREAM
  function automatic desc_t make_desc();
    desc_t d;
    d.engine  = one_engine ? 0 : $urandom_range(ENGINES - 1, 0);
    d.addr    = {$urandom(), $urandom()};
    d.raw     = raw_only ? 1'b1 : ($urandom_range(3, 0) == 0);
    d.chunks  = (raw_only || d.raw) ? 16 : $urandom_range(16, 1);
    d.tag     = 8'($urandom());
    d.discard = ($urandom_range(15, 0) == 0) && !raw_only;
    return d;
  endfunction

  // Dispatch binds the engine when it loads its register, round robin from
  // the engine after the last one among those that show room.
  int last_engine = ENGINES - 1;

  function automatic int pick_engine();
    for (int step = 1; step <= ENGINES; step++) begin
      int e;
      e = (last_engine + step) % ENGINES;
      if (engine_room[e]) begin
        last_engine = e;
        return e;
      end
    end
    return -1;
  endfunction

  task automatic load_desc();
    desc_t d;
    d = make_desc();
    if (!one_engine && raw_only) begin
      d.engine = pick_engine();
    end
    desc_valid   <= 1'b1;
    desc_engine  <= 2'(d.engine);
    desc_addr    <= d.addr;
    desc_chunks  <= 5'(d.chunks);
    desc_raw     <= d.raw;
    desc_tag     <= d.tag;
    desc_discard <= d.discard;
    pending_desc.push_back(d);
    sent++;
  endtask

  task automatic clear_scoreboard();
    pending_desc.delete();
    memory.delete();
    for (int e = 0; e < ENGINES; e++) begin
      expect_head[e]   = 0;
      expect_count[e]  = 0;
      issued_head[e]   = 0;
      issued_count[e]  = 0;
      waiting_head[e]  = 0;
      waiting_count[e] = 0;
      held[e]       = 0;
      active[e]     = 1'b0;
      beats_left[e] = 0;
      beat_index[e] = 0;
      fill_level[e] = 0;
    end
    for (int t = 0; t < 128; t++) begin
      busy[t] = 1'b0;
    end
    for (int t = 0; t < 256; t++) begin
      returned[t] = 0;
    end
    for (int m = 0; m < 16; m++) begin
      fill_busy[m]  = 1'b0;
      fill_beats[m] = 0;
    end
    fill_waiting  = 1'b0;
    hold_expected = 1'b0;
    latency_probe = 1'b0;
  endtask

  // STATE CHECKS
  // A descriptor waiting for an engine counts against its room.
  task automatic check_state();
    int total;
    int claimed;
    total = 0;
    for (int e = 0; e < ENGINES; e++) begin
      total += held[e];
      claimed = held[e] + int'(desc_valid && int'(desc_engine) == e);
      if (engine_room[e] !== (claimed < QUEUE)) begin
        fail($sformatf("engine_room[%0d]=%0b with %0d segments held and %0d waiting", e, engine_room[e], held[e], claimed - held[e]));
      end
    end
    if (fetch_idle !== (total == 0)) begin
      fail($sformatf("fetch_idle=%0b with %0d segments held", fetch_idle, total));
    end
    if (desc_valid && desc_ready !== (held[desc_engine] < QUEUE)) begin
      fail("desc_ready differs from the room of the addressed engine");
    end
  endtask

  // DESCRIPTOR HANDSHAKE
  task automatic dispatch_side();
    if (desc_valid && !desc_ready) begin
      refused++;
      if (test == "latency") begin
        fail("descriptor refused on an idle unit");
      end
    end
    if (desc_valid && desc_ready) begin
      desc_t d;
      d = pending_desc.pop_front();
      d.discard = d.discard | cxl_reset;
      if (held[d.engine] >= QUEUE) begin
        fail($sformatf("engine %0d took a segment beyond its queue of %0d", d.engine, QUEUE));
      end
      held[d.engine]++;
      waiting_seg[d.engine][(waiting_head[d.engine] + waiting_count[d.engine]) % 8] = d;
      waiting_count[d.engine]++;
      for (int k = 0; k < int'(d.chunks); k++) begin
        expect_issue[d.engine][(expect_head[d.engine] + expect_count[d.engine]) % 64] = d.addr + ADDR_BITS'(k);
        expect_count[d.engine]++;
      end
      if (test == "latency") begin
        latency_probe = 1'b1;
        latency_desc  = d;
      end
      desc_valid <= 1'b0;
    end
    if (cxl_reset) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int k = 0; k < 8; k++) begin
          waiting_seg[e][k].discard = 1'b1;
        end
      end
    end
  endtask

  task automatic dispatch_next();
    bit idle_now;
    idle_now = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      if (held[e] != 0) begin
        idle_now = 1'b0;
      end
    end
    if ((!desc_valid || desc_ready) && pending_desc.size() == 0 && sent < segments) begin
      if (test == "latency") begin
        if (idle_now && memory.size() == 0 && !mem_req_valid && $urandom_range(3, 0) == 0) begin
          load_desc();
        end
      end else if (raw_only && !one_engine) begin
        if (|engine_room) begin
          load_desc();
        end
      end else if (percent() < 60 || raw_only) begin
        load_desc();
      end
    end
  endtask

  // MEMORY REQUEST PORT
  task automatic request_side();
    if (hold_expected) begin
      if (!mem_req_valid || mem_req_addr !== hold_addr || mem_req_tag !== hold_tag) begin
        fail("mem_req changed before it was taken");
      end
    end
    hold_expected = mem_req_valid && !mem_req_ready;
    hold_addr     = mem_req_addr;
    hold_tag      = mem_req_tag;

    if (latency_probe) begin
      latency_probe = 1'b0;
      latency_checked++;
      if (!mem_req_valid || mem_req_addr !== latency_desc.addr) begin
        fail("first read of a segment on an idle unit missed E4");
      end
    end

    if (fill_req_valid || fill_waiting) begin
      if (mem_req_valid && mem_req_ready && mem_req_tag < 8'd128) begin
        fill_overtaken++;
        if (fill_overtaken > 2) begin
          fail("chunk read issued ahead of a waiting fill");
        end
      end
    end

    if (mem_req_valid && mem_req_ready) begin
      beat_t b0;
      beat_t b1;
      int    e;
      b0.tag  = mem_req_tag;
      b0.addr = mem_req_addr;
      b0.beat = 1'b0;
      b0.due  = cycle + latency + $urandom_range(jitter, 0);
      b1      = b0;
      b1.beat = 1'b1;
      b1.due  = cycle + latency + $urandom_range(jitter, 0);
      if (percent() < far_percent) begin
        if ($urandom_range(1, 0) == 1) begin
          b1.due = b1.due + $urandom_range(600, 250);
        end else begin
          b0.due = b0.due + $urandom_range(600, 250);
        end
      end
      if (in_order) begin
        b1.due = b0.due;
      end
      memory.push_back(b0);
      memory.push_back(b1);

      if (mem_req_tag >= 8'd144) begin
        fail($sformatf("read issued with tag %0d", mem_req_tag));
      end else if (mem_req_tag >= 8'd128) begin
        int m;
        m = int'(mem_req_tag) - 128;
        if (!fill_busy[m] || fill_addr[m] !== mem_req_addr) begin
          fail($sformatf("fill read for miss register %0d not requested", m));
        end
        if (fill_waiting && mem_req_tag == fill_waiting_tag) begin
          fill_waiting = 1'b0;
        end
      end else begin
        e = int'(mem_req_tag) / SPE;
        if (e >= ENGINES) begin
          fail($sformatf("read tag %0d outside every engine", mem_req_tag));
        end else begin
          if (busy[mem_req_tag]) begin
            fail($sformatf("slot %0d issued again before it was freed", mem_req_tag));
          end
          busy[mem_req_tag] = 1'b1;
          begin
            int count;
            count = 0;
            for (int t = e * SPE; t < (e + 1) * SPE; t++) begin
              count += int'(busy[t]);
            end
            if (count > busy_max) begin
              busy_max = count;
            end
          end
          if (expect_count[e] == 0) begin
            fail($sformatf("engine %0d issued a read it was not given", e));
          end else begin
            logic [ADDR_BITS-1:0] expected;
            expected = expect_issue[e][expect_head[e]];
            expect_head[e] = (expect_head[e] + 1) % 64;
            expect_count[e]--;
            if (expected !== mem_req_addr) begin
              fail($sformatf("engine %0d read %h, expected %h", e, mem_req_addr, expected));
            end
          end
          issued[e][(issued_head[e] + issued_count[e]) % 64] = '{tag: mem_req_tag, addr: mem_req_addr};
          issued_count[e]++;
        end
      end
    end
    if (!fill_req_valid && !fill_waiting) begin
      fill_overtaken = 0;
    end
  endtask

  // MEMORY RETURNS
  task automatic return_side();
    int  pick;
    int  count;
    pick  = -1;
    count = 0;
    foreach (memory[k]) begin
      if (memory[k].due <= cycle) begin
        count++;
        if (in_order || earliest) begin
          if (pick < 0 || (earliest && memory[k].due < memory[pick].due)) begin
            pick = k;
          end
        end else if ($urandom_range(count - 1, 0) == 0) begin
          pick = k;
        end
      end
    end
    if (pick >= 0) begin
      beat_t b;
      b = memory[pick];
      memory.delete(pick);
      returned[b.tag]++;
      mem_rsp_valid <= 1'b1;
      mem_rsp_tag   <= b.tag;
      mem_rsp_beat  <= b.beat;
      mem_rsp_data  <= chunk_data(b.addr, b.beat);
    end else if (draining == 0 && percent() < badtag_percent) begin
      mem_rsp_valid <= 1'b1;
      mem_rsp_tag   <= 8'($urandom_range(255, 144));
      mem_rsp_beat  <= 1'($urandom());
      mem_rsp_data  <= {8{$urandom()}};
    end else begin
      mem_rsp_valid <= 1'b0;
      mem_rsp_tag   <= 8'($urandom());
    end
    if (count_badtag) begin
      badtag_seen++;
    end
  endtask

  // ENGINES
  task automatic engine_side();
    for (int e = 0; e < ENGINES; e++) begin
      if (seg_valid[e] && seg_ready[e]) begin
        desc_t d;
        if (waiting_count[e] == 0) begin
          fail($sformatf("engine %0d offered a segment it was not given", e));
        end else begin
          d = waiting_seg[e][waiting_head[e]];
          waiting_head[e] = (waiting_head[e] + 1) % 8;
          waiting_count[e]--;
          if (seg_tag[e] !== d.tag || seg_raw[e] !== d.raw || int'(seg_chunks[e]) != int'(d.chunks)) begin
            fail($sformatf("engine %0d segment fields differ", e));
          end
          if (seg_discard[e] !== (d.discard | cxl_reset)) begin
            fail($sformatf("engine %0d seg_discard=%0b, expected %0b", e, seg_discard[e], d.discard | cxl_reset));
          end
          current[e]    = d;
          active[e]     = 1'b1;
          beats_left[e] = 2 * int'(d.chunks);
          beat_index[e] = 0;
        end
      end

      if (beat_valid[e] && beat_ready[e]) begin
        if (!active[e] || beats_left[e] == 0 || issued_count[e] == 0) begin
          fail($sformatf("engine %0d got a beat it did not expect", e));
        end else begin
          read_t                r;
          logic [ADDR_BITS-1:0] addr;
          logic                 beat;
          r    = issued[e][issued_head[e]];
          beat = beat_index[e][0];
          addr = current[e].addr + ADDR_BITS'(beat_index[e] / 2);
          if (r.addr !== addr) begin
            fail($sformatf("engine %0d beat from slot %0d of chunk %h, expected chunk %h", e, r.tag, r.addr, addr));
          end
          if (beat_data[e] !== chunk_data(addr, beat)) begin
            fail($sformatf("engine %0d beat %0d of chunk %h has wrong data", e, beat_index[e], addr));
          end
          if (returned[r.tag] < int'(beat) + 1) begin
            fail($sformatf("engine %0d got beat %0d of slot %0d before memory returned it", e, beat, r.tag));
          end
          if (beat) begin
            if (returned[r.tag] != 2) begin
              fail($sformatf("slot %0d freed with %0d beats returned", r.tag, returned[r.tag]));
            end
            returned[r.tag] = 0;
            busy[r.tag]     = 1'b0;
            issued_head[e] = (issued_head[e] + 1) % 64;
            issued_count[e]--;
          end
          beat_index[e]++;
          beats_left[e]--;
          fill_level[e] += 32;
          taken_beats++;
          if (fill_level[e] > CAPACITY) begin
            fail($sformatf("engine %0d input buffer overrun", e));
          end
          if (beats_left[e] == 0) begin
            held[e]--;
            finished++;
          end
        end
      end

      if (fill_level[e] > 0 && percent() < consume_percent) begin
        int bytes;
        bytes = current[e].raw ? 32 : 8;
        bytes = fill_level[e] < bytes ? fill_level[e] : bytes;
        fill_level[e] -= bytes;
        consumed += bytes;
      end
      if (active[e] && beats_left[e] == 0) begin
        active[e] = 1'b0;
      end

      seg_ready[e]  <= !active[e] && percent() < seg_percent;
      beat_ready[e] <= active[e] && beats_left[e] > 0 && fill_level[e] + 32 <= CAPACITY;
    end
  endtask

  // FILLS
  task automatic fill_side();
    if (fill_rsp_valid) begin
      int m;
      m = int'(fill_rsp_mshr);
      if (!fill_busy[m]) begin
        fail($sformatf("fill beat for idle miss register %0d", m));
      end else begin
        if (fill_rsp_data !== chunk_data(fill_addr[m], fill_rsp_beat)) begin
          fail($sformatf("fill beat %0d of miss register %0d has wrong data", fill_rsp_beat, m));
        end
        fill_beats[m]++;
        if (fill_beats[m] == 2) begin
          fill_busy[m]  = 1'b0;
          fill_beats[m] = 0;
          fills_done++;
        end
      end
    end

    if (fill_req_valid && fill_req_ready) begin
      fill_busy[fill_req_mshr] = 1'b1;
      fill_addr[fill_req_mshr] = fill_req_addr;
      fill_waiting             = 1'b1;
      fill_waiting_tag         = {4'h8, fill_req_mshr};
      fill_req_valid          <= 1'b0;
    end else if (!fill_req_valid && !fill_waiting && percent() < fill_percent) begin
      int m;
      m = $urandom_range(15, 0);
      if (!fill_busy[m]) begin
        fill_req_valid <= 1'b1;
        fill_req_mshr  <= 4'(m);
        fill_req_addr  <= {$urandom(), $urandom()};
      end
    end
  endtask

  // LEAD TARGET CHECK
  // Each cycle the target must take the value that the rule gives from its
  // previous value: one step up for a late beat, one step down for a return
  // beyond the window, both in the same cycle cancel. A step that would leave
  // the range may either hold or stop at the bound.
  task automatic target_side();
    for (int e = 0; e < ENGINES; e++) begin
      int    now;
      int    step;
      int    next;
      bit    live;
      bit    late;
      bit    early;
      bit    head_raw;

      now = int'(target_now[e]);
      if (target_armed[e] && (now < target_low[e] || now > target_high[e])) begin
        string expected;
        expected = target_low[e] == target_high[e] ? $sformatf("%0.2f", real'(target_low[e]) / 4.0)
                 : $sformatf("%0.2f to %0.2f", real'(target_low[e]) / 4.0, real'(target_high[e]) / 4.0);
        fail($sformatf("engine %0d lead target %0.2f after %s, expected %s", e, real'(now) / 4.0, target_cause[e], expected));
      end

      live     = active[e] && beats_left[e] > 0;
      head_raw = live ? current[e].raw : waiting_seg[e][waiting_head[e]].raw;
      step     = head_raw ? 1 : 4;

      late = 1'b0;
      if (live && beat_ready[e]) begin
        late = issued_count[e] == 0 || !landed[issued[e][issued_head[e]].tag[6:0]][beat_index[e][0]];
      end

      early = 1'b0;
      if (return_valid && return_tag < 8'd128 && int'(return_tag) / SPE == e && issued_count[e] > 0) begin
        int head_position;
        int return_position;
        head_position   = int'(issued[e][issued_head[e]].tag) % SPE * 2 + beat_index[e] % 2;
        return_position = int'(return_tag) % SPE * 2 + int'(return_beat);
        early = (return_position - head_position + 2 * SPE) % (2 * SPE) >= 4;
      end

      next = now + (late ? step : 0) - (early ? step : 0);
      if (next >= LEAD_MIN * 4 && next <= LEAD_MAX * 4) begin
        target_low[e]  = next;
        target_high[e] = next;
      end else begin
        int bound;
        bound = next < LEAD_MIN * 4 ? LEAD_MIN * 4 : LEAD_MAX * 4;
        target_low[e]  = now < bound ? now : bound;
        target_high[e] = now > bound ? now : bound;
      end
      target_armed[e] = 1'b1;
      target_cause[e] = late && early ? "a late beat and an early return"
                      : late ? "a late beat" : early ? "an early return" : "a quiet cycle";

      target_late[e]  += int'(late);
      target_early[e] += int'(early);
      if (late && early && now >= LEAD_MIN * 4 + step) begin
        target_both[e][head_raw]++;
      end
    end

    // Beats seen at the port reach the return register one edge later.
    if (mem_req_valid && mem_req_ready && mem_req_tag < 8'd128) begin
      landed[mem_req_tag[6:0]] = '{1'b0, 1'b0};
    end
    if (mem_rsp_valid && mem_rsp_tag < 8'd128) begin
      landed[mem_rsp_tag[6:0]][mem_rsp_beat] = 1'b1;
    end
    return_valid = mem_rsp_valid;
    return_tag   = mem_rsp_tag;
    return_beat  = mem_rsp_beat;
  endtask

  // RESET BEHAVIOUR
  // The first reset cycle still shows the state from before, so the outputs
  // are judged from the second one on.
  task automatic reset_side();
    if (desc_ready || fill_req_ready) begin
      fail("desc_ready or fill_req_ready high during reset");
    end
    if (reset_cycles >= 1 && (|beat_valid || |seg_valid || fill_rsp_valid || count_badtag || mem_req_valid)) begin
      fail("an output is live during reset");
    end
    mem_rsp_valid  <= test == "reset";
    mem_rsp_tag    <= 8'($urandom());
    mem_rsp_beat   <= 1'($urandom());
    desc_valid     <= offer_in_reset;
    fill_req_valid <= offer_in_reset;
    seg_ready      <= '0;
    beat_ready     <= '0;
  endtask

  // MAIN LOOP

  always @(posedge clk) begin
    cycle++;

    // PORT GATE
    if (port_reset && mem_req_valid) begin
      fail("mem_req_valid high while port_reset is asserted");
    end
    if (reset && !port_reset && mem_req_valid && mem_req_ready) begin
      memory_only++;
    end
    if (!reset && port_reset && hold_expected && mem_req_ready) begin
      unit_only++;
    end

    // PIN LENGTH AND RELEASE ORDER
    pin_next = core_pin;
    if (core_pin) begin
      pin_cycles++;
      if (pin_cycles == 8 && skew_done > 0) begin
        reset_lags = (skew_done - 1) / 2 % 2 == 0;
        port_lags  = !reset_lags;
        skew_seen[(skew_done - 1) % 4]++;
      end
      if (pin_cycles >= 16) begin
        pin_next   = 1'b0;
        pin_cycles = 0;
      end
    end

    if (reset) begin
      reset_side();
      reset_cycles++;
      if (target_check) begin
        for (int e = 0; e < ENGINES; e++) begin
          target_armed[e] = 1'b1;
          target_low[e]   = LEAD_START * 4;
          target_high[e]  = LEAD_START * 4;
          target_cause[e] = "reset";
        end
        return_valid = 1'b0;
      end
      if (!reset_next()) begin
        reset_cycles = 0;
        quiet_after_reset = 2;
        finished_at_reset = finished;
        clear_scoreboard();
        mem_rsp_valid  <= 1'b0;
        desc_valid     <= 1'b0;
        fill_req_valid <= 1'b0;
        if (offer_in_reset) begin
          load_desc();
          fill_req_valid <= 1'b1;
          fill_req_mshr  <= 4'($urandom());
          fill_req_addr  <= {$urandom(), $urandom()};
        end
      end
    end else begin
      if (quiet_after_reset > 0) begin
        if (|beat_valid || fill_rsp_valid || count_badtag || (quiet_after_reset == 2 && mem_req_valid)) begin
          fail("a beat from before the reset came through");
        end
        quiet_after_reset--;
      end
      check_state();
      if (target_check) begin
        target_side();
      end
      // The memory takes nothing while the pin is asserted, and the gate may hide a held read.
      if (!core_pin) begin
        request_side();
      end
      fill_side();
      engine_side();
      dispatch_side();
      return_side();
      dispatch_next();

      mem_req_ready <= percent() < ready_percent;
      if (cxl_percent > 0) begin
        if (cxl_reset) begin
          cxl_reset <= percent() >= 40;
        end else begin
          cxl_reset <= percent() < cxl_percent;
        end
      end

      if (reset_at > 0 && cycle == longint'(reset_at)) begin
        pin_next = 1'b1;
      end

      // SKEWED RESETS
      // The pin falls while a read waits at the port with others in flight. The memory drops
      // those and keeps ready high into the next cycle, so the waiting read meets the gate.
      if (skew_done < skew_resets && !core_pin && !port_reset && hold_expected && memory.size() > 0
          && finished - finished_at_reset >= 6 && sent + 10 <= segments) begin
        reset_lags = skew_done % 2 == 0;
        port_lags  = !reset_lags;
        skew_done++;
        pin_next = 1'b1;
        memory.delete();
        mem_rsp_valid <= 1'b0;
        mem_req_ready <= 1'b1;
      end

      if (reset_next()) begin
        desc_valid <= 1'b1;
        sent = sent > int'(pending_desc.size()) ? sent - int'(pending_desc.size()) : 0;
        pending_desc.delete();
      end

      if (rate_start_cycle < 0 && consumed >= longint'(segments) * 1024 / 8) begin
        rate_start_cycle = cycle;
        rate_start_bytes = consumed;
      end
      if (rate_end_cycle < 0 && consumed >= longint'(segments) * 1024 * 7 / 8) begin
        rate_end_cycle = cycle;
        rate_end_bytes = consumed;
      end
    end

    if (cycle >= watchdog) begin
      fail("watchdog expired");
      finish_run();
    end

    // BAD TAG COUNT
    // A bad tag counts when the unit takes it outside reset and its pulse falls outside reset too.
    // The unit drops one that arrives in reset, and a pulse in the first reset cycle meets a
    // counter that the same reset clears, so either is left open.
    if (!reset && mem_rsp_valid && mem_rsp_tag >= 8'd144 && !reset_next()) begin
      badtag_sent++;
    end

    // SYNCHRONIZED COPIES
    reset      <= reset_next();
    port_reset <= port_lags ? core_pin : pin_next;
    core_pin    = pin_next;

    if (!reset && sent == segments && pending_desc.size() == 0 && fetch_idle && memory.size() == 0
        && !fill_req_valid && !fill_waiting && !desc_valid) begin
      bit idle_engines;
      idle_engines = 1'b1;
      for (int e = 0; e < ENGINES; e++) begin
        if (active[e] || held[e] != 0) begin
          idle_engines = 1'b0;
        end
      end
      for (int m = 0; m < 16; m++) begin
        if (fill_busy[m]) begin
          idle_engines = 1'b0;
        end
      end
      if (idle_engines) begin
        draining++;
        if (draining > 3) begin
          finish_run();
        end
      end
    end
  end

  task automatic finish_run();
    if (badtag_sent != badtag_seen) begin
      fail($sformatf("%0d bad tags sent, count_badtag pulsed %0d times", badtag_sent, badtag_seen));
    end
    if (test == "latency" && latency_checked != segments) begin
      fail($sformatf("latency checked on %0d of %0d segments", latency_checked, segments));
    end
    if (test == "full" && (busy_max != RING || refused == 0)) begin
      fail($sformatf("at most %0d slots busy and %0d refusals", busy_max, refused));
    end
    if (skew_resets > 0) begin
      $display("skewed resets %0d (orders %0d %0d %0d %0d), reads taken by the memory alone %0d, by the unit alone %0d",
               skew_done, skew_seen[0], skew_seen[1], skew_seen[2], skew_seen[3], memory_only, unit_only);
      if (skew_done != skew_resets) begin
        fail($sformatf("%0d of %0d skewed resets ran", skew_done, skew_resets));
      end
      if (skew_seen[0] == 0 || skew_seen[1] == 0 || skew_seen[2] == 0 || skew_seen[3] == 0) begin
        fail("a skew order never ran");
      end
      if (memory_only == 0 || unit_only == 0) begin
        fail("no read met the port gate in one of the two orders");
      end
    end
    if (target_check) begin
      for (int e = 0; e < ENGINES; e++) begin
        $display("engine %0d lead target: %0d late cycles, %0d early returns, %0d together above the floor (%0d compressed, %0d raw)", e,
                 target_late[e], target_early[e], target_both[e][0] + target_both[e][1], target_both[e][0], target_both[e][1]);
        if (target_both[e][0] < 10 || target_both[e][1] < 10) begin
          fail($sformatf("engine %0d met a late beat and an early return together too rarely", e));
        end
      end
    end
    if (test == "rate" || test == "rate_slow" || test == "rate_near" || test == "rate_spread") begin
      real cycles_per_line;
      cycles_per_line = real'(rate_end_cycle - rate_start_cycle) * 64.0 / real'(rate_end_bytes - rate_start_bytes);
      $display("FIGURE raw_cycles_per_line %0.3f", cycles_per_line);
      if (cycles_per_line > 4.0) begin
        fail($sformatf("all-raw rate %0.3f cycles per line, above 4.0", cycles_per_line));
      end
    end
    $display("run %s seed %0d: %0d segments, %0d beats, %0d fills, %0d bad tags, %0d cycles",
             test, seed, sent, taken_beats, fills_done, badtag_seen, cycle);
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
    case (test)
      "mixed": begin
        segments       = 120;
        fill_percent   = 3;
        badtag_percent = 2;
      end
      "order": begin
        segments        = 120;
        jitter          = 60;
        ready_percent   = 100;
        consume_percent = 100;
      end
      "far": begin
        segments    = 40;
        far_percent = 20;
      end
      "full": begin
        segments        = 12;
        one_engine      = 1'b1;
        raw_only        = 1'b1;
        latency         = 400;
        consume_percent = 30;
      end
      "fill": begin
        segments      = 60;
        fill_percent  = 10;
        ready_percent = 40;
      end
      "badtag": begin
        segments       = 40;
        badtag_percent = 30;
      end
      "latency": begin
        segments      = 24;
        ready_percent = 100;
        latency       = 10;
        jitter        = 4;
      end
      "rate": begin
        segments        = 60;
        raw_only        = 1'b1;
        seg_percent     = 100;
        earliest        = 1'b1;
        latency         = 80;
        jitter          = 8;
        ready_percent   = 100;
        consume_percent = 100;
      end
      "rate_near": begin
        segments        = 60;
        raw_only        = 1'b1;
        seg_percent     = 100;
        earliest        = 1'b1;
        latency         = 20;
        jitter          = 8;
        ready_percent   = 100;
        consume_percent = 100;
      end
      "rate_spread": begin
        segments        = 60;
        raw_only        = 1'b1;
        seg_percent     = 100;
        earliest        = 1'b1;
        latency         = 64;
        jitter          = 15;
        ready_percent   = 100;
        consume_percent = 100;
      end
      "rate_slow": begin
        segments        = 60;
        raw_only        = 1'b1;
        seg_percent     = 100;
        earliest        = 1'b1;
        latency         = 150;
        jitter          = 0;
        ready_percent   = 100;
        consume_percent = 100;
      end
      "reset": begin
        segments       = 60;
        reset_at       = 900;
        fill_percent   = 3;
        badtag_percent = 2;
        offer_in_reset = 1'b1;
      end
      "reset_skew": begin
        segments       = 160;
        skew_resets    = 8;
        fill_percent   = 3;
        offer_in_reset = 1'b1;
      end
      "target": begin
        segments        = 160;
        jitter          = 60;
        ready_percent   = 100;
        consume_percent = 100;
        target_check    = 1'b1;
      end
      "discard": begin
        segments    = 160;
        seg_percent = 30;
        cxl_percent = 4;
      end
      default: begin
        $display("unknown test %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    void'($value$plusargs("segments=%d", segments));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("jitter=%d", jitter));
    clear_scoreboard();
  end

endmodule
