// Segment dispatch: chunk address and count from the page entry, and the engine choice.
module dru_dispatch
  import dru_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,
  input  logic                  cxl_reset,

  // LOOKUP RESULTS
  input  logic                  lookup_valid,
  output logic                  lookup_ready,
  input  logic [TAG_BITS-1:0]   lookup_tag,
  input  logic [1:0]            lookup_seg,
  input  logic [ENTRY_BITS-1:0] lookup_entry,
  input  logic                  lookup_discard,

  // DESCRIPTORS
  output logic                  desc_valid,
  input  logic                  desc_ready,
  output logic [1:0]            desc_engine,
  output logic [ADDR_BITS-1:0]  desc_addr,
  output logic [4:0]            desc_chunks,
  output logic                  desc_raw,
  output logic [TAG_BITS-1:0]   desc_tag,
  output logic                  desc_discard,
  input  logic [ENGINES-1:0]    engine_room,
  output logic                  dispatch_idle
);

  // ENTRY FIELDS
  logic [ADDR_BITS-1:0] base;
  logic [LEN_BITS-1:0]  length [4];
  logic [3:0]           raw;

  // verilator lint_off UNUSEDSIGNAL
  logic [ENTRY_BITS-1:0] entry;
  // verilator lint_on UNUSEDSIGNAL

  assign entry = lookup_entry;
  assign base = entry[ENTRY_BASE_LO +: ADDR_BITS];
  assign raw = entry[ENTRY_RAW_LO +: 4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      length[s] = entry[ENTRY_LEN_LO + LEN_BITS*s +: LEN_BITS];
    end
  end

  // SEGMENT ADDRESS AND CHUNK COUNT
  // The offset uses the length fields as written, also for raw segments, whose length software sets to 16.
  logic [6:0]           offset;
  logic [LEN_BITS-1:0]  own_length;
  logic [4:0]           chunks;
  logic [ADDR_BITS-1:0] addr;

  always_comb begin
    offset = '0;
    for (int s = 0; s < 3; s++) begin
      if (lookup_seg > 2'(s)) begin
        offset = offset + 7'(length[s]);
      end
    end
  end

  assign own_length = length[lookup_seg];
  assign addr = base + ADDR_BITS'(offset);

  always_comb begin
    if (raw[lookup_seg] | (own_length > 5'd16)) begin
      chunks = 5'd16;
    end
    else if (own_length == 5'd0) begin
      chunks = 5'd1;
    end
    else begin
      chunks = own_length;
    end
  end

  // ENGINE CHOICE
  // Round robin from the engine after the last one chosen, among those with room. The table has all four
  // codes of last_engine, so that a code past ENGINES reads a defined entry.
  logic [1:0] last_engine;
  logic [1:0] next_engine [4];
  logic [1:0] engine;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      next_engine[l] = 2'(l % ENGINES);
      for (int step = ENGINES; step >= 1; step--) begin
        if (engine_room[(l + step) % ENGINES]) begin
          next_engine[l] = 2'((l + step) % ENGINES);
        end
      end
    end
    engine = next_engine[last_engine];
  end

  // DESCRIPTOR REGISTER (E3)
  logic take;

  assign lookup_ready = (~desc_valid | desc_ready) & (|engine_room);
  assign take = lookup_valid & lookup_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_valid <= 1'b0;
      last_engine <= '0;
    end
    else begin
      if (take) begin
        desc_valid <= 1'b1;
        last_engine <= engine;
      end
      else if (desc_ready) begin
        desc_valid <= 1'b0;
      end
    end
  end

  // The discard bit also follows cxl_reset, so it stays on the free clock.
  logic desc_clk;

  dru_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_engine <= engine;
    desc_addr <= addr;
    desc_chunks <= chunks;
    desc_raw <= raw[lookup_seg];
    desc_tag <= lookup_tag;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      desc_discard <= lookup_discard | cxl_reset;
    end
    else if (cxl_reset) begin
      desc_discard <= 1'b1;
    end
  end

  assign dispatch_idle = ~desc_valid;

  // CHECKS
`ifndef SYNTHESIS
  // Checks start after the first synchronized reset, because the flops power up in any state.
  logic armed;

  initial armed = 1'b0;

  always @(posedge clk) begin
    if (reset)
      armed <= 1'b1;
  end

  a_e3: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) take |=> desc_valid & (desc_tag == $past(lookup_tag)));
  a_idle_takes: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) lookup_valid & ~desc_valid & (|engine_room) |-> lookup_ready);
  a_engine_room: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) take |-> engine_room[engine]);
  a_stable: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) desc_valid & ~desc_ready |=> desc_valid & $stable(desc_addr) & $stable(desc_tag) & $stable(desc_engine));
`endif

endmodule
