// Release 1.1 fetch unit against the current one, cycle by cycle from random inputs.
module fetch_cosim_tb;
  import dru_pkg::*;
  logic clk = 0;
  logic reset, scan_en, cxl_reset;
  logic mem_req_ready, mem_rsp_valid, mem_rsp_beat;
  logic [TAG_BITS-1:0] mem_rsp_tag;
  logic [BEAT_BITS-1:0] mem_rsp_data;
  logic desc_valid, desc_raw, desc_discard, fill_req_valid;
  logic [1:0] desc_engine;
  logic [ADDR_BITS-1:0] desc_addr, fill_req_addr;
  logic [4:0] desc_chunks;
  logic [TAG_BITS-1:0] desc_tag;
  logic [3:0] fill_req_mshr;
  logic [ENGINES-1:0] seg_ready, beat_ready;

  localparam int OUT_BITS = 1 + ADDR_BITS + TAG_BITS + 1 + ENGINES + 1 + 1 + 4 + 1 + BEAT_BITS
                          + ENGINES * (4 + TAG_BITS + 5 + BEAT_BITS) + 2;
  logic [OUT_BITS-1:0] out_old, out_new;

`define FETCH_INST(NAME, MOD, OUT, EXTRA) \
  logic NAME``_mem_req_valid; logic [ADDR_BITS-1:0] NAME``_mem_req_addr; logic [TAG_BITS-1:0] NAME``_mem_req_tag; \
  logic NAME``_desc_ready; logic [ENGINES-1:0] NAME``_engine_room; logic NAME``_fill_req_ready, NAME``_fill_rsp_valid, NAME``_fill_rsp_beat; \
  logic [3:0] NAME``_fill_rsp_mshr; logic [BEAT_BITS-1:0] NAME``_fill_rsp_data; \
  logic [ENGINES-1:0] NAME``_seg_valid, NAME``_seg_raw, NAME``_seg_discard, NAME``_beat_valid; \
  logic [ENGINES-1:0][TAG_BITS-1:0] NAME``_seg_tag; logic [ENGINES-1:0][4:0] NAME``_seg_chunks; \
  logic [ENGINES-1:0][BEAT_BITS-1:0] NAME``_beat_data; logic NAME``_fetch_idle, NAME``_count_badtag; \
  MOD u_``NAME (.clk, .reset, EXTRA .scan_en, .cxl_reset, .mem_req_valid(NAME``_mem_req_valid), .mem_req_ready, \
    .mem_req_addr(NAME``_mem_req_addr), .mem_req_tag(NAME``_mem_req_tag), .mem_rsp_valid, .mem_rsp_tag, .mem_rsp_beat, .mem_rsp_data, \
    .desc_valid, .desc_ready(NAME``_desc_ready), .desc_engine, .desc_addr, .desc_chunks, .desc_raw, .desc_tag, .desc_discard, \
    .engine_room(NAME``_engine_room), .fill_req_valid, .fill_req_ready(NAME``_fill_req_ready), .fill_req_addr, .fill_req_mshr, \
    .fill_rsp_valid(NAME``_fill_rsp_valid), .fill_rsp_mshr(NAME``_fill_rsp_mshr), .fill_rsp_beat(NAME``_fill_rsp_beat), \
    .fill_rsp_data(NAME``_fill_rsp_data), .seg_valid(NAME``_seg_valid), .seg_ready, .seg_raw(NAME``_seg_raw), .seg_tag(NAME``_seg_tag), \
    .seg_chunks(NAME``_seg_chunks), .seg_discard(NAME``_seg_discard), .beat_valid(NAME``_beat_valid), .beat_ready, \
    .beat_data(NAME``_beat_data), .fetch_idle(NAME``_fetch_idle), .count_badtag(NAME``_count_badtag)); \
  assign OUT = {NAME``_mem_req_valid, NAME``_mem_req_addr, NAME``_mem_req_tag, NAME``_desc_ready, NAME``_engine_room, \
    NAME``_fill_req_ready, NAME``_fill_rsp_valid, NAME``_fill_rsp_mshr, NAME``_fill_rsp_beat, NAME``_fill_rsp_data, \
    NAME``_seg_valid, NAME``_seg_raw, NAME``_seg_discard, NAME``_beat_valid, NAME``_seg_tag, NAME``_seg_chunks, NAME``_beat_data, \
    NAME``_fetch_idle, NAME``_count_badtag};

  `FETCH_INST(o, dru_fetch_old, out_old, )
  `define NEW_PORTS .port_reset(reset),
  `FETCH_INST(n, dru_fetch, out_new, `NEW_PORTS)

  int unsigned cycle = 0, mismatches = 0, handshakes = 0, issues = 0;
  int unsigned cycles;
  bit armed = 0;
  logic [6:0] issued [$];

  always #1 clk = ~clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    scan_en = 0;
  end

  always @(negedge clk) begin
    cycle++;
    reset         <= (cycle < 4) || ($urandom_range(0, 4999) == 0);
    cxl_reset     <= ($urandom_range(0, 2999) == 0);
    mem_req_ready <= ($urandom_range(0, 3) != 0);
    desc_valid    <= ($urandom_range(0, 2) == 0);
    desc_engine   <= 2'($urandom_range(0, ENGINES - 1));
    desc_addr     <= {$urandom(), $urandom()};
    desc_chunks   <= 5'($urandom_range(1, 16));
    desc_raw      <= ($urandom_range(0, 3) == 0);
    desc_tag      <= 8'($urandom());
    desc_discard  <= ($urandom_range(0, 7) == 0);
    fill_req_valid <= ($urandom_range(0, 15) == 0);
    fill_req_addr <= {$urandom(), $urandom()};
    fill_req_mshr <= 4'($urandom());
    seg_ready     <= ENGINES'($urandom());
    beat_ready    <= ENGINES'($urandom());
    mem_rsp_valid <= ($urandom_range(0, 2) == 0);
    mem_rsp_tag   <= ($urandom_range(0, 5) == 0) ? 8'($urandom()) : {1'b0, 7'($urandom())};
    mem_rsp_beat  <= 1'($urandom());
    for (int w = 0; w < BEAT_BITS / 32; w++) mem_rsp_data[w*32 +: 32] <= $urandom();
    if (cycle > cycles) begin
      $display("COSIM cycles %0d handshakes %0d mismatches %0d", cycle, handshakes, mismatches);
      if (mismatches == 0 && handshakes > 1000) $display("COSIM PASS"); else $display("COSIM FAIL");
      $finish;
    end
  end

  always @(posedge clk) begin
    if (reset) armed <= 1;
    if (armed && !reset) begin
      if (out_old !== out_new) begin
        mismatches++;
        if (mismatches < 5) $display("mismatch at cycle %0d: valid %b/%b addr %h/%h tag %h/%h", cycle,
          o_mem_req_valid, n_mem_req_valid, o_mem_req_addr, n_mem_req_addr, o_mem_req_tag, n_mem_req_tag);
      end
      if (o_mem_req_valid && mem_req_ready) handshakes++;
    end
  end
endmodule
