module dru_tb_memory
  import dru_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic [33:0]  mem_req_addr,
  input  logic [7:0]   mem_req_tag,
  output logic         mem_rsp_valid,
  output logic [7:0]   mem_rsp_tag,
  output logic         mem_rsp_beat,
  output logic [255:0] mem_rsp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    longint       due;
    int           tag;
    bit           beat;
    bit           stray;   // injected, not the answer to a read
    logic [255:0] data;
  } beat_t;

  beat_t returns[$];
  beat_t held_fills[$];

  bit         busy [256];
  int         beats_left [256];
  longint     free_edge [256];
  logic [33:0] address [256];
  longint     issued_edge [256];

  // STATISTICS
  int     chunk_reads = 0;
  int     fill_reads = 0;
  int     fills_at [int];
  longint last_read = 0;
  longint first_read = -1;
  int     first_read_tag = 0;
  int     first_read_unit = 0;
  int     outstanding = 0;
  int     chunk_tags [$];     // chunk read tags in issue order, since clear_first

  // RESET TRACKING
  int  low_edges = 0;
  int  high_edges = 0;
  bit  settled = 0;

  // OFFERED REQUEST
  bit          offered = 0;
  logic [33:0] offered_addr;
  logic [7:0]  offered_tag;

  initial begin
    mem_req_ready = 0;
    mem_rsp_valid = 0;
    mem_rsp_tag = 0;
    mem_rsp_beat = 0;
    mem_rsp_data = 0;
    foreach (busy[t]) begin
      busy[t] = 0;
      beats_left[t] = 0;
      free_edge[t] = 0;
    end
  end

  function automatic bit idle();
    return outstanding == 0 && returns.size() == 0 && held_fills.size() == 0;
  endfunction

  function automatic void clear_first();
    first_read = -1;
    chunk_tags.delete();
  endfunction

  // A beat that answers no read, such as a tag of 144 or above
  function automatic void inject(int tag, bit beat);
    beat_t extra;
    extra.due = core_cycle;
    extra.tag = tag;
    extra.beat = beat;
    extra.stray = 1;
    extra.data = {8{$urandom}};
    returns.push_front(extra);
  endfunction

  // Held fill beats go out after delay and delay plus gap cycles
  function automatic int release_fills(int delay, int gap);
    int count;
    count = held_fills.size();
    foreach (held_fills[i]) begin
      held_fills[i].due = core_cycle + delay + (held_fills[i].beat == held_fills[0].beat ? 0 : gap);
      returns.push_back(held_fills[i]);
    end
    held_fills.delete();
    return count;
  endfunction

  function automatic void accept(logic [33:0] addr, logic [7:0] tag);
    int unit;
    int latency;
    int gap;
    bit first;
    bit hold;
    beat_t beat;
    if (tag > 8'd143) begin
      fail("memory tag", $sformatf("read of unit 0x%0h with tag %0d", addr, tag));
      return;
    end
    if (busy[tag] || core_cycle <= free_edge[tag]) begin
      fail("memory tag", $sformatf("tag %0d issued for unit 0x%0h while its read of unit 0x%0h (edge %0d) is outstanding",
                                   tag, addr, address[tag], issued_edge[tag]));
      return;
    end
    unit = int'(addr);
    if (tag >= 8'd128) begin
      if (addr < 34'(TABLE_BASE) || addr >= 34'(TABLE_BASE + TABLE_UNITS))
        fail("memory address", $sformatf("fill tag %0d reads unit 0x%0h outside the table", tag, addr));
      fill_reads++;
      if (fills_at.exists(unit))
        fills_at[unit]++;
      else
        fills_at[unit] = 1;
    end else begin
      if (addr >= 34'(TABLE_BASE) || !allowed[unit[14:0]])
        fail("memory address", $sformatf("chunk tag %0d reads unit 0x%0h, which no segment in use names",
                                         tag, addr));
      chunk_reads++;
      chunk_tags.push_back(int'(tag));
    end
    if (first_read < 0) begin
      first_read = core_cycle;
      first_read_tag = int'(tag);
      first_read_unit = unit;
    end
    last_read = core_cycle;
    busy[tag] = 1;
    address[tag] = addr;
    issued_edge[tag] = core_cycle;
    outstanding++;

    // Each beat draws its own latency, so the two arrive in either order
    beats_left[tag] = 2;
    first = $urandom_range(1);
    hold = hold_fills > 0 && tag >= 8'd128;
    if (hold)
      hold_fills--;
    for (int b = 0; b < 2; b++) begin
      latency = lat_min + $urandom_range(lat_span - 1);
      gap = $urandom_range(beat_gap_max);
      beat.tag = int'(tag);
      beat.beat = b[0];
      beat.stray = 0;
      beat.due = core_cycle + latency + ((b[0] != first) ? gap : 0);
      beat.data = (addr < 34'(DRAM_UNITS)) ? dram[unit[14:0]][256*b +: 256] : {8{32'hdead_beef}};
      if (hold)
        held_fills.push_back(beat);
      else
        returns.push_back(beat);
    end
  endfunction

  // PORT PROCESS
  always @(posedge clk_core) begin
    int pick;

    if (!rst_core_n) begin
      if ($realtime > core_fall_time)
        low_edges++;
      high_edges = 0;
    end else begin
      low_edges = 0;
      high_edges++;
      if (high_edges >= 4)
        settled = 1;
    end

    if (!rst_core_n) begin
      if (low_edges >= (settled ? QUIET_EDGE : QUIET_EDGE + 1) && mem_req_valid !== 1'b0)
        fail("reset quiet", $sformatf("mem_req_valid is %b during rst_core_n", mem_req_valid));

      // The DDR5 controller shares the reset, so every read in flight is gone
      if (low_edges >= 1) begin
        foreach (busy[t]) begin
          busy[t] = 0;
          free_edge[t] = 0;
        end
        returns.delete();
        held_fills.delete();
        outstanding = 0;
        offered = 0;
      end
      if (stray_in_reset && low_edges >= QUIET_EDGE + 1 && $urandom_range(3) == 0) begin
        mem_rsp_valid <= 1;
        mem_rsp_tag <= 8'($urandom_range(143));
        mem_rsp_beat <= 1'($urandom);
        mem_rsp_data <= {8{$urandom}};
      end else
        mem_rsp_valid <= 0;
      mem_req_ready <= 1'($urandom);
    end else begin

      if (settled && $isunknown(mem_req_valid))
        fail("unknown", "mem_req_valid is unknown");
      if (mem_req_valid === 1'b1 && $isunknown({mem_req_addr, mem_req_tag}))
        fail("unknown", $sformatf("mem_req addr %h tag %h", mem_req_addr, mem_req_tag));

      // Request held until taken
      if (offered && (mem_req_valid !== 1'b1 || mem_req_addr !== offered_addr || mem_req_tag !== offered_tag))
        fail("memory request", $sformatf("request tag %0d unit 0x%0h withdrawn or changed before it was taken (now valid %b tag %0d unit 0x%0h)",
                                         offered_tag, offered_addr, mem_req_valid, mem_req_tag, mem_req_addr));
      offered = mem_req_valid === 1'b1 && mem_req_ready !== 1'b1;
      offered_addr = mem_req_addr;
      offered_tag = mem_req_tag;

      if (mem_req_valid === 1'b1 && mem_req_ready === 1'b1)
        accept(mem_req_addr, mem_req_tag);

      // One beat a cycle, the earliest due first
      pick = -1;
      foreach (returns[i])
        if (returns[i].due <= core_cycle && (pick < 0 || returns[i].due < returns[pick].due))
          pick = i;
      if (pick >= 0) begin
        beat_t beat;
        beat = returns[pick];
        returns.delete(pick);
        mem_rsp_valid <= 1;
        mem_rsp_tag <= 8'(beat.tag);
        mem_rsp_beat <= beat.beat;
        mem_rsp_data <= beat.data;
        if (!beat.stray)
          beats_left[beat.tag]--;
        if (!beat.stray && beats_left[beat.tag] == 0) begin
          busy[beat.tag] = 0;
          free_edge[beat.tag] = core_cycle + 1;
          outstanding--;
        end
      end else begin
        mem_rsp_valid <= 0;
        mem_rsp_tag <= 8'($urandom);
        mem_rsp_beat <= 1'($urandom);
        mem_rsp_data <= {8{$urandom}};
      end

      mem_req_ready <= !mem_stall && $urandom_range(99) < mem_ready_pct;
    end
  end

endmodule
