// Table of requests parked behind the miss registers until their entries are back.
module dru_meta_parked
  import dru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  cxl_reset,

  // PARK AT E2
  input  logic                  park_write,       // loads the free places only
  input  logic                  park,
  input  logic [3:0]            park_mshr,
  input  logic [TAG_BITS-1:0]   park_tag,
  input  logic [1:0]            park_seg,
  input  logic                  park_discard,
  output logic                  free_one,
  output logic                  free_two,

  // RELEASE
  input  logic [MSHRS-1:0]      complete,
  output logic                  release_any,
  input  logic                  release_go,
  output logic [MSHRS-1:0]      release_mshr,     // one-hot
  output logic [TAG_BITS-1:0]   release_tag,
  output logic [1:0]            release_seg,
  output logic                  release_discard,

  // STATE
  output logic [MSHRS-1:0]      busy,             // registers with a parked request
  output logic                  empty
);

  logic [PARKED-1:0]   valid;
  logic [PARKED-1:0]   discard;
  logic [3:0]          mshr [PARKED];
  logic [TAG_BITS-1:0] tag  [PARKED];
  logic [1:0]          seg  [PARKED];

  // FREE PLACES
  logic [PARKED-1:0] free_mask;
  logic [PARKED-1:0] place;

  always_comb begin
    free_mask = ~valid;
    place = '0;
    for (int j = PARKED - 1; j >= 0; j--) begin
      if (free_mask[j]) begin
        place = PARKED'(1) << j;
      end
    end
  end

  assign free_one = |free_mask;
  assign free_two = |(free_mask & ~place);
  assign empty = ~|valid;

  // RELEASE CHOICE
  logic [PARKED-1:0] ready;
  logic [PARKED-1:0] pick;

  always_comb begin
    for (int j = 0; j < PARKED; j++) begin
      ready[j] = valid[j] & complete[mshr[j]];
    end
    pick = '0;
    for (int j = PARKED - 1; j >= 0; j--) begin
      if (ready[j]) begin
        pick = PARKED'(1) << j;
      end
    end
  end

  assign release_any = |ready;

  always_comb begin
    release_mshr = '0;
    release_tag = '0;
    release_seg = '0;
    release_discard = 1'b0;
    busy = '0;
    for (int j = 0; j < PARKED; j++) begin
      release_mshr = release_mshr | ((MSHRS'(1) << mshr[j]) & {MSHRS{pick[j]}});
      release_tag = release_tag | (tag[j] & {TAG_BITS{pick[j]}});
      release_seg = release_seg | (seg[j] & {2{pick[j]}});
      release_discard = release_discard | (discard[j] & pick[j]);
      busy = busy | ((MSHRS'(1) << mshr[j]) & {MSHRS{valid[j]}});
    end
  end

  // TABLE
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end
    else begin
      for (int j = 0; j < PARKED; j++) begin
        if (park & place[j]) begin
          valid[j] <= 1'b1;
        end
        else if (release_go & pick[j]) begin
          valid[j] <= 1'b0;
        end
      end
    end
  end

  // Every free place takes the request at each E2 lookup, so the data write waits for neither the
  // tag compare nor the choice of place. A place holds only 15 flops, so one gate serves the whole
  // table and each place keeps its own load select. The gate also opens under cxl_reset, which sets
  // the discard bits.
  logic table_load;
  logic table_clk;

  assign table_load = (park_write & free_one) | cxl_reset;

  dru_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_load),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int j = 0; j < PARKED; j++) begin
      if (park_write & free_mask[j]) begin
        mshr[j] <= park_mshr;
        tag[j] <= park_tag;
        seg[j] <= park_seg;
        discard[j] <= park_discard | cxl_reset;
      end
      else if (cxl_reset) begin
        discard[j] <= 1'b1;
      end
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // Checks start after the first synchronized reset, because the flops power up in any state.
  logic armed;

  initial armed = 1'b0;

  always @(posedge clk) begin
    if (reset)
      armed <= 1'b1;
  end

  a_release_ready: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) release_go |-> release_any);
  a_park_room: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) park |-> free_one);
`endif

endmodule
