module dru_tb_host
  import dru_tb_pkg::*;
(
  input  logic         clk_cxl,
  input  logic         rst_cxl_n,
  input  logic         rst_core_n,
  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic [7:0]   host_req_tag,
  output logic [31:0]  host_req_page,
  output logic [1:0]   host_req_seg,
  input  logic         host_rsp_valid,
  output logic         host_rsp_ready,
  input  logic [7:0]   host_rsp_tag,
  input  logic [3:0]   host_rsp_line,
  input  logic         host_rsp_beat,
  input  logic         host_rsp_last,
  input  logic         host_rsp_poison,
  input  logic [255:0] host_rsp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LIVE = 0;
  localparam int DROPPED = 1;  // rst_cxl_n, nothing more may arrive
  localparam int LOST = 2;     // rst_core_n, the line at the port may finish

  typedef struct {
    int     index;
    int     tag;
    int     serial;
    int     next_line;
    int     kind;
    bit     prompt;     // offered on the next edge, with no random gap
    longint offered;    // clk_cxl edge from which the request was first offered
    longint taken;
  } request_t;

  request_t waiting[$];
  request_t live[$];
  request_t ghosts[$];

  // STATISTICS
  int     serial_next = 0;
  int     taken_total = 0;
  int     done_total = 0;
  int     lines_total = 0;
  int     beats_total = 0;
  int     chunks_total = 0;
  int     poisoned_total = 0;
  longint first_taken = -1;
  longint last_taken = -1;
  longint last_beat = -1;
  longint last_taken_cxl = -1;
  longint last_offered_cxl = -1;
  bit     window_open = 0;
  bit     stall_after_beat0 = 0;   // hold ready low once a beat 0 is taken
  int     sent_pages [logic [31:0]];

  // RESET TRACKING
  int  cxl_low_edges = 0;    // clk_cxl edges since rst_cxl_n fell
  int  core_low_edges = 0;   // clk_cxl edges since rst_core_n fell
  int  high_edges = 0;       // clk_cxl edges with both resets high
  int  port_lines = 0;       // lines a lost request may still finish
  bit  settled = 0;      // both resets have been applied and released

  // LINE IN PROGRESS
  bit         half = 0;
  int         half_serial = 0;
  logic [7:0] half_tag;
  logic [3:0] half_line;
  logic       half_poison;

  // HELD BEAT
  bit           held = 0;
  logic [7:0]   held_tag;
  logic [3:0]   held_line;
  logic         held_poison;
  logic [255:0] held_data;

  initial begin
    host_req_valid = 0;
    host_req_tag = 0;
    host_req_page = 0;
    host_req_seg = 0;
    host_rsp_ready = 0;
  end

  // REQUEST QUEUE
  task automatic send(int index, int tag, bit prompt = 0);
    request_t request;
    request.index = index;
    request.tag = tag;
    request.serial = serial_next++;
    request.next_line = 0;
    request.kind = LIVE;
    request.prompt = prompt;
    request.offered = -1;
    request.taken = -1;
    waiting.push_back(request);
    sent_pages[req_page(index)] = 1;
  endtask

  function automatic bit tag_busy(int tag);
    foreach (waiting[i])
      if (waiting[i].tag == tag)
        return 1;
    foreach (live[i])
      if (live[i].tag == tag)
        return 1;
    foreach (ghosts[i])
      if (ghosts[i].tag == tag)
        return 1;
    return 0;
  endfunction

  // Random tag among first..first+count-1 that nothing outstanding uses
  function automatic int free_tag(int first, int count);
    int start;
    start = $urandom_range(count - 1);
    for (int i = 0; i < count; i++)
      if (!tag_busy(first + (start + i) % count))
        return first + (start + i) % count;
    return -1;
  endfunction

  function automatic bit idle();
    return waiting.size() == 0 && live.size() == 0 && !half;
  endfunction

  function automatic int outstanding();
    return waiting.size() + live.size();
  endfunction

  function automatic bit tag_live(int tag);
    foreach (live[i])
      if (live[i].tag == tag)
        return 1;
    return 0;
  endfunction

  function automatic string summary();
    string text;
    text = $sformatf("%0d waiting", waiting.size());
    foreach (live[i])
      text = {text, $sformatf(", tag %0d (request %0d, page 0x%0h seg %0d) at line %0d", live[i].tag,
                              live[i].index, req_page(live[i].index), req_seg(live[i].index), live[i].next_line)};
    return text;
  endfunction

  function automatic void close_ghosts();
    ghosts.delete();
  endfunction

  function automatic void open_window();
    window_open = 1;
    first_taken = -1;
    last_beat = -1;
  endfunction

  // RESPONSE CHECKS
  function automatic string describe(logic [7:0] tag, logic [3:0] line, logic beat);
    return $sformatf("tag %0d line %0d beat %0d", tag, line, beat);
  endfunction

  function automatic void check_beat(request_t request, logic [3:0] line, logic beat,
                                     logic poison, logic [255:0] data);
    logic [511:0] expected;
    bit poisoned;
    poisoned = int'(line) >= req_poison_line(request.index);
    expected = lines[16*request.index + int'(line)];
    if (poison !== poisoned)
      fail("poison", $sformatf("%s of request %0d (page 0x%0h seg %0d): poison %b, expected %b",
                               describe(8'(request.tag), line, beat), request.index,
                               req_page(request.index), req_seg(request.index), poison, poisoned));
    else if (!poisoned && data !== expected[256*beat +: 256])
      fail("data", $sformatf("%s of request %0d (page 0x%0h seg %0d): got %h expected %h",
                             describe(8'(request.tag), line, beat), request.index,
                             req_page(request.index), req_seg(request.index), data,
                             expected[256*beat +: 256]));
  endfunction

  function automatic int find(ref request_t list[$], input logic [7:0] tag, input logic [3:0] line);
    foreach (list[i])
      if (list[i].tag == int'(tag) && list[i].next_line == int'(line))
        return i;
    return -1;
  endfunction

  function automatic void take_beat0();
    int slot;
    bit ghost;
    request_t request;
    if (half)
      fail("beat order", $sformatf("%s arrived while line %0d of tag %0d waits for beat 1",
                                   describe(host_rsp_tag, host_rsp_line, 0), half_line, half_tag));
    ghost = 0;
    slot = find(live, host_rsp_tag, host_rsp_line);
    if (slot < 0) begin
      slot = find(ghosts, host_rsp_tag, host_rsp_line);
      ghost = 1;
    end
    if (slot < 0) begin
      fail("unexpected beat", $sformatf("%s matches no outstanding request",
                                        describe(host_rsp_tag, host_rsp_line, 0)));
      return;
    end
    request = ghost ? ghosts[slot] : live[slot];
    if (ghost) begin
      bit grace;
      grace = (request.kind == DROPPED && !rst_cxl_n && cxl_low_edges < QUIET_EDGE) ||
              (request.kind == LOST && !rst_core_n && core_low_edges < QUIET_EDGE);
      if (!grace && request.kind == LOST && port_lines > 0)
        port_lines--;
      else if (!grace)
        fail("line after reset", $sformatf("%s belongs to request %0d, which a %s dropped",
                                           describe(host_rsp_tag, host_rsp_line, 0), request.index,
                                           request.kind == DROPPED ? "rst_cxl_n" : "rst_core_n"));
    end
    check_beat(request, host_rsp_line, 0, host_rsp_poison, host_rsp_data);
    if (host_rsp_last !== 1'b0)
      fail("last", $sformatf("%s has last set", describe(host_rsp_tag, host_rsp_line, 0)));
    half = 1;
    half_serial = request.serial;
    half_tag = host_rsp_tag;
    half_line = host_rsp_line;
    half_poison = host_rsp_poison;
    if (stall_after_beat0)
      rsp_stall = 1;
  endfunction

  function automatic void take_beat1();
    int slot;
    bit ghost;
    request_t request;
    if (!half) begin
      fail("beat order", $sformatf("%s arrived without its beat 0",
                                   describe(host_rsp_tag, host_rsp_line, 1)));
      return;
    end
    half = 0;
    if (host_rsp_tag !== half_tag || host_rsp_line !== half_line) begin
      fail("beat order", $sformatf("%s follows beat 0 of tag %0d line %0d",
                                   describe(host_rsp_tag, host_rsp_line, 1), half_tag, half_line));
      return;
    end
    if (host_rsp_poison !== half_poison)
      fail("poison", $sformatf("%s poison %b differs from beat 0", describe(host_rsp_tag, host_rsp_line, 1),
                               host_rsp_poison));
    if (host_rsp_last !== (host_rsp_line == 4'd15))
      fail("last", $sformatf("%s has last %b", describe(host_rsp_tag, host_rsp_line, 1), host_rsp_last));
    ghost = 0;
    slot = -1;
    foreach (live[i])
      if (live[i].serial == half_serial)
        slot = i;
    if (slot < 0) begin
      ghost = 1;
      foreach (ghosts[i])
        if (ghosts[i].serial == half_serial)
          slot = i;
    end
    if (slot < 0)
      return;
    request = ghost ? ghosts[slot] : live[slot];
    check_beat(request, host_rsp_line, 1, host_rsp_poison, host_rsp_data);
    lines_total++;
    if (window_open)
      last_beat = core_cycle;
    if (ghost) begin
      ghosts[slot].next_line++;
      if (ghosts[slot].next_line == 16)
        ghosts.delete(slot);
    end else begin
      live[slot].next_line++;
      if (live[slot].next_line == 16) begin
        done_total++;
        live.delete(slot);
      end
    end
  endfunction

  // PORT PROCESS
  always @(posedge clk_cxl) begin
    bit taken;
    int quiet;

    // Reset edges, counted from the first edge after each fall
    if (!rst_cxl_n) begin
      if ($realtime > cxl_fall_time)
        cxl_low_edges++;
    end else
      cxl_low_edges = 0;
    if (!rst_core_n) begin
      if ($realtime > core_fall_time)
        core_low_edges++;
      if (core_low_edges == 1)
        port_lines = 1;
    end else
      core_low_edges = 0;
    if (rst_cxl_n && rst_core_n)
      high_edges++;
    else
      high_edges = 0;
    if (high_edges >= 1)
      settled = 1;

    // Quiet ports while the logic behind them is in reset
    quiet = settled ? QUIET_EDGE : QUIET_EDGE + 1;
    if (!rst_cxl_n && cxl_low_edges >= quiet) begin
      if (host_req_ready !== 1'b0)
        fail("reset quiet", $sformatf("host_req_ready is %b during rst_cxl_n", host_req_ready));
      if (host_rsp_valid !== 1'b0)
        fail("reset quiet", $sformatf("host_rsp_valid is %b during rst_cxl_n", host_rsp_valid));
    end
    if (!rst_core_n && core_low_edges >= quiet && host_req_ready !== 1'b0)
      fail("reset quiet", $sformatf("host_req_ready is %b during rst_core_n", host_req_ready));
    if (settled && $isunknown({host_req_ready, host_rsp_valid}))
      fail("unknown", $sformatf("host_req_ready %b host_rsp_valid %b", host_req_ready, host_rsp_valid));
    if (settled && host_rsp_valid === 1'b1 &&
        $isunknown({host_rsp_tag, host_rsp_line, host_rsp_beat, host_rsp_last, host_rsp_poison}))
      fail("unknown", $sformatf("response control unknown: tag %h line %h beat %b last %b poison %b",
                                host_rsp_tag, host_rsp_line, host_rsp_beat, host_rsp_last, host_rsp_poison));

    // A line that rst_cxl_n cut is abandoned once the port is quiet
    if (!rst_cxl_n && cxl_low_edges >= quiet) begin
      half = 0;
      held = 0;
    end

    // Beat 1 follows beat 0 unless the host holds ready low
    if (settled && half && rst_cxl_n && host_rsp_ready === 1'b1 && host_rsp_valid !== 1'b1)
      fail("beat order", $sformatf("host_rsp_valid low with ready high after beat 0 of tag %0d line %0d",
                                   half_tag, half_line));

    // Offered beat held stable
    if (settled && held && rst_cxl_n && host_rsp_valid === 1'b1 &&
        (host_rsp_tag !== held_tag || host_rsp_line !== held_line ||
         host_rsp_poison !== held_poison || host_rsp_data !== held_data))
      fail("stable", $sformatf("offered beat changed from tag %0d line %0d to %s before it was taken",
                               held_tag, held_line, describe(host_rsp_tag, host_rsp_line, host_rsp_beat)));
    held = host_rsp_valid === 1'b1 && host_rsp_ready !== 1'b1;
    held_tag = host_rsp_tag;
    held_line = host_rsp_line;
    held_poison = host_rsp_poison;
    held_data = host_rsp_data;

    // Beat taken
    if (settled && host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1) begin
      beats_total++;
      if (host_rsp_beat === 1'b0)
        take_beat0();
      else
        take_beat1();
    end

    // Request taken
    taken = settled && host_req_valid === 1'b1 && host_req_ready === 1'b1;
    if (taken) begin
      request_t request;
      request = waiting.pop_front();
      request.taken = core_cycle;
      live.push_back(request);
      taken_total++;
      chunks_total += segment_chunks(entry_of(req_page(request.index)), req_seg(request.index));
      if (req_poison_line(request.index) < 16)
        poisoned_total++;
      last_taken = core_cycle;
      last_taken_cxl = cxl_cycle;
      last_offered_cxl = request.offered;
      if (window_open && first_taken < 0)
        first_taken = core_cycle;
    end

    // Requests in the port during a reset are dropped or lost with the rest
    if (!rst_cxl_n || !rst_core_n) begin
      foreach (live[i]) begin
        live[i].kind = !rst_cxl_n ? DROPPED : LOST;
        ghosts.push_back(live[i]);
      end
      live.delete();
      foreach (ghosts[i])
        if (!rst_cxl_n)
          ghosts[i].kind = DROPPED;
    end

    // Next request
    if (waiting.size() > 0 &&
        ((host_req_valid && !taken) || waiting[0].prompt || $urandom_range(99) >= req_gap_pct)) begin
      if (waiting[0].offered < 0)
        waiting[0].offered = cxl_cycle;
      host_req_valid <= 1;
      host_req_tag <= 8'(waiting[0].tag);
      host_req_page <= req_page(waiting[0].index);
      host_req_seg <= req_seg(waiting[0].index);
    end else begin
      host_req_valid <= 0;
      host_req_tag <= 8'($urandom);
      host_req_page <= $urandom;
      host_req_seg <= 2'($urandom);
    end

    host_rsp_ready <= settled && !rsp_stall && $urandom_range(99) < rsp_ready_pct;
  end

endmodule
