package dru_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // CASE DATA
  localparam int DRAM_UNITS = 32768;
  localparam int TABLE_BASE = 'h7000;
  localparam int TABLE_UNITS = 'h400;
  localparam int MAX_REQS = 1024;

  logic [511:0] dram [DRAM_UNITS];
  logic [63:0]  reqs [MAX_REQS];
  logic [511:0] lines [16*MAX_REQS];
  int           req_total = 0;

  // Units that a chunk read may name, and how many requested pages cover each
  bit allowed [DRAM_UNITS];
  int used [DRAM_UNITS];

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_TABLE_BASE_LO = 12'h008;
  localparam logic [11:0] REG_TABLE_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_INVAL_PAGE = 12'h014;
  localparam logic [11:0] REG_INVAL_CMD = 12'h018;
  localparam logic [11:0] REG_CNT_REQ = 12'h020;
  localparam logic [11:0] REG_CNT_HIT = 12'h024;
  localparam logic [11:0] REG_CNT_MISS = 12'h028;
  localparam logic [11:0] REG_CNT_ERR = 12'h02C;
  localparam logic [11:0] REG_CNT_BADTAG = 12'h030;
  localparam logic [11:0] REG_CNT_LINE = 12'h034;

  // RUN STATE
  string test_name = "none";
  int    errors = 0;
  longint core_cycle = 0;
  longint cxl_cycle = 0;
  longint apb_cycle = 0;

  // A running domain's synchronized reset is high from its second edge after the pin falls,
  // so from the third edge on its ports take no transfer. The first reset after power-up
  // starts from an unknown state and is judged one edge later, once it has cleared the flops.
  localparam int QUIET_EDGE = 3;

  // Time of the latest fall of each reset pin, set before the pin moves
  realtime core_fall_time = -1.0;
  realtime cxl_fall_time = -1.0;
  realtime apb_fall_time = -1.0;

  // TRAFFIC KNOBS
  int  rsp_ready_pct = 100;
  bit  rsp_stall = 0;
  int  req_gap_pct = 0;
  int  mem_ready_pct = 100;
  bit  mem_stall = 0;
  int  lat_min = 64;
  int  lat_span = 16;
  int  beat_gap_max = 4;
  int  hold_fills = 0;      // fill reads still to be held back
  bit  stray_in_reset = 0;

  // REPORTING
  function automatic void fail(string check, string detail);
    errors++;
    $display("ERROR %0.3f ns test=%s check=%s: %s", $realtime, test_name, check, detail);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns %s", $realtime, text);
  endfunction

  // REQUEST FIELDS
  function automatic logic [31:0] req_page(int index);
    return reqs[index][31:0];
  endfunction

  function automatic logic [1:0] req_seg(int index);
    return reqs[index][33:32];
  endfunction

  function automatic int req_poison_line(int index);
    return int'(reqs[index][38:34]);
  endfunction

  function automatic bit req_raw(int index);
    return reqs[index][39];
  endfunction

  // METADATA TABLE
  function automatic int entry_unit(logic [31:0] page);
    return TABLE_BASE + int'(page >> 3);
  endfunction

  function automatic logic [63:0] entry_of(logic [31:0] page);
    return dram[entry_unit(page)][64*page[2:0] +: 64];
  endfunction

  function automatic void set_entry(logic [31:0] page, logic [63:0] entry);
    dram[entry_unit(page)][64*page[2:0] +: 64] = entry;
  endfunction

  function automatic logic [33:0] segment_start(logic [63:0] entry, logic [1:0] seg);
    logic [33:0] start;
    start = entry[33:0];
    for (int s = 0; s < int'(seg); s++)
      start = start + 34'(entry[34 + 5*s +: 5]);
    return start;
  endfunction

  function automatic int segment_chunks(logic [63:0] entry, logic [1:0] seg);
    int length;
    if (entry[54 + seg])
      return 16;
    length = int'(entry[34 + 5*seg +: 5]);
    if (length == 0)
      return 1;
    if (length > 16)
      return 16;
    return length;
  endfunction

  // Units from the base up to the end of the last segment
  function automatic int page_span(logic [63:0] entry);
    int span;
    int last;
    span = 0;
    for (int s = 0; s < 4; s++) begin
      last = int'(segment_start(entry, 2'(s)) - entry[33:0]) + segment_chunks(entry, 2'(s));
      if (last > span)
        span = last;
    end
    return span;
  endfunction

  function automatic void mark_segment(logic [63:0] entry, logic [1:0] seg, bit value);
    logic [33:0] start;
    start = segment_start(entry, seg);
    for (int c = 0; c < segment_chunks(entry, seg); c++)
      if (start + 34'(c) < 34'(DRAM_UNITS))
        allowed[int'(start) + c] = value;
  endfunction

  // CASE FILES
  function automatic void load_case(string name);
    string path;
    for (int u = 0; u < DRAM_UNITS; u++)
      dram[u] = '0;
    for (int r = 0; r < MAX_REQS; r++)
      reqs[r] = 64'h8000_0000_0000_0000;
    for (int l = 0; l < 16*MAX_REQS; l++)
      lines[l] = '0;
    path = {"tests/cases/", name};
    $readmemh({path, ".mem"}, dram);
    $readmemh({path, ".req"}, reqs);
    $readmemh({path, ".exp"}, lines);
    req_total = 0;
    while (req_total < MAX_REQS && reqs[req_total][63] !== 1'b1)
      req_total++;
    if (req_total == 0)
      fail("case", {"no requests read from ", path, ".req"});
    for (int u = 0; u < DRAM_UNITS; u++) begin
      allowed[u] = 0;
      used[u] = 0;
    end
    for (int r = 0; r < req_total; r++) begin
      logic [63:0] entry;
      entry = entry_of(req_page(r));
      mark_segment(entry, req_seg(r), 1);
      for (int u = 0; u < page_span(entry); u++)
        if (int'(entry[33:0]) + u < DRAM_UNITS)
          used[int'(entry[33:0]) + u]++;
    end
    note($sformatf("case %s: %0d requests", name, req_total));
  endfunction

  // Lowest run of units that no requested page covers, below the table
  function automatic int free_area(int length, int above);
    int run;
    run = 0;
    for (int u = above; u < TABLE_BASE; u++) begin
      run = (used[u] == 0) ? run + 1 : 0;
      if (run == length)
        return u - length + 1;
    end
    return -1;
  endfunction

endpackage
