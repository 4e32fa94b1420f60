// Page-metadata cache: lookup pipeline, misses, fill install, invalidation and tag sweep.
module dru_meta_cache
  import dru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  cxl_reset,

  // REQUESTS
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [REQ_BITS-1:0]   req_data,         // {seg, page, tag}

  // LOOKUP RESULTS
  output logic                  lookup_valid,
  input  logic                  lookup_ready,
  output logic [TAG_BITS-1:0]   lookup_tag,
  output logic [1:0]            lookup_seg,
  output logic [ENTRY_BITS-1:0] lookup_entry,
  output logic                  lookup_discard,

  // FILL READS
  output logic                  fill_req_valid,
  input  logic                  fill_req_ready,
  output logic [ADDR_BITS-1:0]  fill_req_addr,
  output logic [3:0]            fill_req_mshr,
  input  logic                  fill_rsp_valid,
  input  logic [3:0]            fill_rsp_mshr,
  input  logic                  fill_rsp_beat,
  input  logic [BEAT_BITS-1:0]  fill_rsp_data,

  // CORE CONTROL
  input  logic                  enable,
  input  logic [ADDR_BITS-1:0]  table_base,
  input  logic                  inval_req,
  input  logic                  inval_all,
  input  logic [PAGE_BITS-1:0]  inval_page,
  output logic                  inval_ack,
  input  logic                  fetch_idle,
  input  logic                  dispatch_idle,
  output logic                  count_req,
  output logic                  count_hit,
  output logic                  count_miss
);

  localparam int ENTRY_USED = ENTRY_RAW_LO + 4;
  localparam int WORD_BITS  = 32;                 // one way of a tag row
  localparam int TAG_LO     = 7;                  // {valid, tag[23:0], victim[1:0] in way 0, unused[4:0]}
  localparam int VICTIM_LO  = 5;

  typedef enum logic [2:0] {
    SWEEP,
    RUN,
    CLOSE,
    DRAIN,
    CLEAR_READ,
    CLEAR_WRITE,
    CLEAR_ALL,
    ACK
  } state_t;

  state_t state;

  // REQUEST REGISTER (E0)
  logic                 r0_valid;
  logic [PAGE_BITS-1:0] r0_page;
  logic [TAG_BITS-1:0]  r0_tag;
  logic [1:0]           r0_seg;
  logic                 r0_discard;

  // RETRY REGISTER
  logic                 rt_valid;
  logic [PAGE_BITS-1:0] rt_page;
  logic [TAG_BITS-1:0]  rt_tag;
  logic [1:0]           rt_seg;
  logic                 rt_discard;

  // LOOKUP REGISTER (E1)
  logic                 r1_valid;
  logic [PAGE_BITS-1:0] r1_page;
  logic [TAG_BITS-1:0]  r1_tag;
  logic [1:0]           r1_seg;
  logic                 r1_discard;
  logic [MSHRS-1:0]     r1_match;                 // open miss registers of the page at E1
  logic                 r1_same_page;             // same page as the lookup that left E2 at E1
  logic [MSHRS-1:0]     last_alloc;               // register allocated at the last edge

  // OUTPUT QUEUE
  logic [1:0]            slot_valid;
  logic [TAG_BITS-1:0]   slot_tag   [2];
  logic [1:0]            slot_seg   [2];
  logic                  slot_discard [2];
  logic [ENTRY_USED-1:0] slot_entry [2];
  logic                  write_pointer;
  logic                  read_pointer;

  // MACROS
  logic                 macro_ce;
  logic                 tag_we;
  logic                 entry_ce;
  logic                 entry_we;
  logic [7:0]           macro_addr;
  logic [127:0]         tag_wdata;
  logic [255:0]         entry_wdata;
  logic [127:0]         tag_rdata;
  logic [255:0]         entry_rdata;
  logic [7:0]           sweep_count;

  // MISS REGISTERS
  logic [PAGE_BITS-1:0]  compare_page;
  logic [MSHRS-1:0]      compare_match;
  logic [MSHRS-1:0]      open_mask;
  logic [MSHRS-1:0]      alloc_onehot;
  logic                  mshr_free_one;
  logic                  mshr_free_two;
  logic                  mshr_idle;
  logic                  install_any;
  logic                  install_start;
  logic                  install_busy;
  logic [7:0]            install_set;
  logic [TAG_FIELD-1:0]  install_tag;
  logic [ENTRY_USED-1:0] install_entry;
  logic [MSHRS-1:0]      complete;
  logic [ENTRY_USED-1:0] release_entry;
  logic [MSHRS-1:0]      close_mask;
  logic [MSHRS-1:0]      hold;

  // PARKED TABLE
  logic                  park_free_one;
  logic                  park_free_two;
  logic                  release_any;
  logic                  release_go;
  logic [MSHRS-1:0]      release_mshr;
  logic [TAG_BITS-1:0]   release_tag;
  logic [1:0]            release_seg;
  logic                  release_discard;
  logic [MSHRS-1:0]      parked_busy;
  logic                  parked_empty;

  // ISSUE INTO E1
  // A lookup is issued only when the output queue can take its result, so the E2 result is never held.
  // Behind a lookup at E2 the next one goes only if two miss registers and two parked places are free,
  // so a lookup put into the retry register never has a younger one behind it in the pipeline.
  logic                 take;
  logic                 issue;
  logic                 issue_valid;
  logic [PAGE_BITS-1:0] issue_page;
  logic [TAG_BITS-1:0]  issue_tag;
  logic [1:0]           issue_seg;
  logic                 issue_discard;
  logic                 queue_any;
  logic                 queue_full;
  logic                 room;
  logic                 resources;
  logic                 macro_free;
  logic                 lookups_allowed;

  assign issue_valid = rt_valid | r0_valid;
  assign issue_page = rt_valid ? rt_page : r0_page;
  assign issue_tag = rt_valid ? rt_tag : r0_tag;
  assign issue_seg = rt_valid ? rt_seg : r0_seg;
  assign issue_discard = rt_valid ? rt_discard : r0_discard;

  assign queue_any = |slot_valid;
  assign queue_full = &slot_valid;
  assign room = ~queue_full & ~(queue_any & (r1_valid | release_go));

  always_comb begin
    if (r1_valid) begin
      resources = mshr_free_two & park_free_two;
    end
    else if (rt_valid) begin
      resources = mshr_free_one & park_free_one;
    end
    else begin
      resources = 1'b1;
    end
  end

  assign lookups_allowed = (state == RUN) | (state == DRAIN) | (state == ACK);
  assign install_start = install_any & (lookups_allowed | (state == CLOSE));
  assign macro_free = lookups_allowed & ~install_start & ~install_busy;
  assign issue = issue_valid & room & resources & macro_free;

  assign req_ready = (state == RUN) & enable & ~inval_req & (~r0_valid | (issue & ~rt_valid));
  assign take = req_valid & req_ready;

  // E0
  always_ff @(posedge clk) begin
    if (reset) begin
      r0_valid <= 1'b0;
    end
    else if (take) begin
      r0_valid <= 1'b1;
    end
    else if (issue & ~rt_valid) begin
      r0_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      r0_seg <= req_data[REQ_BITS-1 -: 2];
      r0_page <= req_data[TAG_BITS +: PAGE_BITS];
      r0_tag <= req_data[TAG_BITS-1:0];
      r0_discard <= cxl_reset;
    end
    else if (cxl_reset) begin
      r0_discard <= 1'b1;
    end
  end

  // E1
  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
    end
    else begin
      r1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    r1_page <= issue_page;
    r1_tag <= issue_tag;
    r1_seg <= issue_seg;
    r1_discard <= issue_discard | cxl_reset;
    r1_match <= compare_match;
    r1_same_page <= issue_page == r1_page;
  end

  // E2 TAG COMPARE
  // One comparator set serves lookups, installs and the invalidation of a page, because the macros read
  // for exactly one of them at each edge.
  logic [TAG_FIELD-1:0]  compare_tag;
  logic [WAYS-1:0]       way_valid;
  logic [WAYS-1:0]       way_match;
  logic [ENTRY_USED-1:0] hit_entry;
  logic                  hit;
  logic                  miss;

  always_comb begin
    if (install_busy) begin
      compare_tag = install_tag;
    end
    else if (state == CLEAR_WRITE) begin
      compare_tag = inval_page[PAGE_BITS-1 -: TAG_FIELD];
    end
    else begin
      compare_tag = r1_page[PAGE_BITS-1 -: TAG_FIELD];
    end
  end

  always_comb begin
    hit_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_valid[w] = tag_rdata[WORD_BITS*w + WORD_BITS - 1];
      way_match[w] = way_valid[w] & (tag_rdata[WORD_BITS*w + TAG_LO +: TAG_FIELD] == compare_tag);
      hit_entry = hit_entry | (entry_rdata[ENTRY_BITS*w +: ENTRY_USED] & {ENTRY_USED{way_match[w]}});
    end
  end

  assign hit = r1_valid & (|way_match);
  assign miss = r1_valid & ~(|way_match);

  // E2 MISS HANDLING
  // The miss-register compare was made at E1; only the register allocated at E1 is added here.
  logic [MSHRS-1:0] mshr_match;
  logic [3:0]       match_index;
  logic [3:0]       alloc_index;
  logic             match_any;
  logic             retry;
  logic             park;
  logic             alloc;

  always_comb begin
    mshr_match = (r1_match | (last_alloc & {MSHRS{r1_same_page}})) & open_mask;
    match_index = '0;
    alloc_index = '0;
    for (int k = 0; k < MSHRS; k++) begin
      if (mshr_match[k]) begin
        match_index = 4'(k);
      end
      if (alloc_onehot[k]) begin
        alloc_index = 4'(k);
      end
    end
  end

  assign match_any = |mshr_match;
  assign retry = miss & (~park_free_one | (~match_any & ~mshr_free_one));
  assign park = miss & ~retry;
  assign alloc = park & ~match_any;
  assign hold = mshr_match & {MSHRS{r1_valid}};

  always_ff @(posedge clk) begin
    if (reset) begin
      last_alloc <= '0;
    end
    else begin
      last_alloc <= alloc_onehot & {MSHRS{alloc}};
    end
  end

  // RETRY
  always_ff @(posedge clk) begin
    if (reset) begin
      rt_valid <= 1'b0;
    end
    else if (retry) begin
      rt_valid <= 1'b1;
    end
    else if (issue) begin
      rt_valid <= 1'b0;
    end
  end

  logic retry_load;
  logic retry_clk;

  assign retry_load = r1_valid & ~rt_valid;

  dru_clock_gate u_retry_gate (
    .clk       (clk),
    .enable    (retry_load),
    .scan_en   (scan_en),
    .gated_clk (retry_clk)
  );

  always_ff @(posedge retry_clk) begin
    rt_page <= r1_page;
    rt_tag <= r1_tag;
    rt_seg <= r1_seg;
  end

  always_ff @(posedge clk) begin
    if (retry_load) begin
      rt_discard <= r1_discard | cxl_reset;
    end
    else if (cxl_reset) begin
      rt_discard <= 1'b1;
    end
  end

  // OUTPUT QUEUE
  // A parked request is released only while E1 is empty, so both writers use the slot at write_pointer.
  logic pop;
  logic push;

  assign release_go = release_any & ~r1_valid & ~queue_full;
  assign pop = slot_valid[read_pointer] & lookup_ready;
  assign push = hit | release_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end
    else begin
      for (int i = 0; i < 2; i++) begin
        if (push & (write_pointer == 1'(i))) begin
          slot_valid[i] <= 1'b1;
        end
        else if (pop & (read_pointer == 1'(i))) begin
          slot_valid[i] <= 1'b0;
        end
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  logic [1:0] slot_load;
  logic [1:0] slot_clk;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    assign slot_load[i] = (r1_valid | release_go) & (write_pointer == 1'(i));

    dru_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_load[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[i])
    );

    logic [TAG_BITS-1:0]   tag;
    logic [1:0]            seg;
    logic [ENTRY_USED-1:0] entry;

    always_ff @(posedge slot_clk[i]) begin
      tag <= r1_valid ? r1_tag : release_tag;
      seg <= r1_valid ? r1_seg : release_seg;
      entry <= r1_valid ? hit_entry : release_entry;
    end

    assign slot_tag[i] = tag;
    assign slot_seg[i] = seg;
    assign slot_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (slot_load[i]) begin
        slot_discard[i] <= (r1_valid ? r1_discard : release_discard) | cxl_reset;
      end
      else if (cxl_reset) begin
        slot_discard[i] <= 1'b1;
      end
    end
  end

  assign lookup_valid = slot_valid[read_pointer];
  assign lookup_tag = slot_tag[read_pointer];
  assign lookup_seg = slot_seg[read_pointer];
  assign lookup_discard = slot_discard[read_pointer];
  assign lookup_entry = {{(ENTRY_BITS - ENTRY_USED){1'b0}}, slot_entry[read_pointer]};

  // MISS REGISTERS AND PARKED REQUESTS
  assign compare_page = (state == CLOSE) ? inval_page : issue_page;
  assign close_mask = inval_all ? open_mask : compare_match;

  dru_meta_mshr u_mshr (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .table_base     (table_base),
    .compare_page   (compare_page),
    .compare_match  (compare_match),
    .open_mask      (open_mask),
    .alloc_write    (r1_valid),
    .alloc          (alloc),
    .alloc_page     (r1_page),
    .alloc_onehot   (alloc_onehot),
    .free_one       (mshr_free_one),
    .free_two       (mshr_free_two),
    .hold           (hold),
    .parked_busy    (parked_busy),
    .close          (state == CLOSE),
    .close_mask     (close_mask),
    .idle           (mshr_idle),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_mshr  (fill_req_mshr),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_mshr  (fill_rsp_mshr),
    .fill_rsp_beat  (fill_rsp_beat),
    .fill_rsp_data  (fill_rsp_data),
    .install_any    (install_any),
    .install_start  (install_start),
    .install_busy   (install_busy),
    .install_set    (install_set),
    .install_tag    (install_tag),
    .install_entry  (install_entry),
    .complete       (complete),
    .release_select (release_mshr),
    .release_entry  (release_entry)
  );

  dru_meta_parked u_parked (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .cxl_reset       (cxl_reset),
    .park_write      (r1_valid),
    .park            (park),
    .park_mshr       (match_any ? match_index : alloc_index),
    .park_tag        (r1_tag),
    .park_seg        (r1_seg),
    .park_discard    (r1_discard),
    .free_one        (park_free_one),
    .free_two        (park_free_two),
    .complete        (complete),
    .release_any     (release_any),
    .release_go      (release_go),
    .release_mshr    (release_mshr),
    .release_tag     (release_tag),
    .release_seg     (release_seg),
    .release_discard (release_discard),
    .busy            (parked_busy),
    .empty           (parked_empty)
  );

  // INSTALL AND CLEAR ROWS
  // An install reuses a way that already holds the page, then the first invalid way, then the victim pointer.
  logic [1:0]         victim;
  logic [WAYS-1:0]    install_way;
  logic [1:0]         victim_next;
  logic [127:0]       install_row;
  logic [127:0]       clear_row;

  assign victim = tag_rdata[VICTIM_LO +: 2];

  always_comb begin
    install_way = '0;
    victim_next = victim;
    if (|way_match) begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (way_match[w]) begin
          install_way = WAYS'(1) << w;
        end
      end
    end
    else if (~&way_valid) begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (~way_valid[w]) begin
          install_way = WAYS'(1) << w;
        end
      end
    end
    else begin
      install_way = WAYS'(1) << victim;
      victim_next = victim + 2'd1;
    end
  end

  always_comb begin
    install_row = tag_rdata;
    clear_row = tag_rdata;
    entry_wdata = entry_rdata;
    for (int w = 0; w < WAYS; w++) begin
      if (install_way[w]) begin
        install_row[WORD_BITS*w +: WORD_BITS] = {1'b1, install_tag, 7'd0};
        entry_wdata[ENTRY_BITS*w +: ENTRY_BITS] = {{(ENTRY_BITS - ENTRY_USED){1'b0}}, install_entry};
      end
      if (way_match[w]) begin
        clear_row[WORD_BITS*w + WORD_BITS - 1] = 1'b0;
      end
    end
    install_row[VICTIM_LO +: 2] = victim_next;
  end

  // MACRO PORTS
  logic sweeping;

  assign sweeping = (state == SWEEP) | (state == CLEAR_ALL);

  always_comb begin
    if (sweeping) begin
      macro_addr = sweep_count;
    end
    else if ((state == CLEAR_READ) | (state == CLEAR_WRITE)) begin
      macro_addr = inval_page[7:0];
    end
    else if (install_start | install_busy) begin
      macro_addr = install_set;
    end
    else begin
      macro_addr = issue_page[7:0];
    end
  end

  assign macro_ce = sweeping | (state == CLEAR_READ) | (state == CLEAR_WRITE) | install_start | install_busy | issue;
  assign tag_we = sweeping | (state == CLEAR_WRITE) | install_busy;
  assign entry_ce = install_start | install_busy | issue;
  assign entry_we = install_busy;
  assign tag_wdata = sweeping ? '0 : ((state == CLEAR_WRITE) ? clear_row : install_row);

  dru_sram_256x128 u_tag_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce),
    .we      (tag_we),
    .addr    (macro_addr),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata)
  );

  dru_sram_256x256 u_entry_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (entry_ce),
    .we      (entry_we),
    .addr    (macro_addr),
    .wdata   (entry_wdata),
    .rdata   (entry_rdata)
  );

  // SWEEP, INVALIDATION AND ACKNOWLEDGE
  // Done waits for every request already in the core, including the chunk reads of hits in fetch.
  logic drained;

  assign drained = ~r0_valid & ~rt_valid & ~r1_valid & ~queue_any & parked_empty & mshr_idle & dispatch_idle & fetch_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SWEEP;
      sweep_count <= '0;
    end
    else begin
      if (sweeping) begin
        sweep_count <= sweep_count + 8'd1;
      end
      case (state)
        SWEEP: begin
          if (sweep_count == 8'd255) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (inval_req) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          state <= DRAIN;
        end
        DRAIN: begin
          if (drained) begin
            state <= inval_all ? CLEAR_ALL : CLEAR_READ;
          end
        end
        CLEAR_READ: begin
          state <= CLEAR_WRITE;
        end
        CLEAR_WRITE: begin
          state <= ACK;
        end
        CLEAR_ALL: begin
          if (sweep_count == 8'd255) begin
            state <= ACK;
          end
        end
        ACK: begin
          if (~inval_req) begin
            state <= RUN;
          end
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  assign inval_ack = state == ACK;

  // COUNTS
  always_ff @(posedge clk) begin
    if (reset) begin
      count_req <= 1'b0;
      count_hit <= 1'b0;
      count_miss <= 1'b0;
    end
    else begin
      count_req <= take;
      count_hit <= hit;
      count_miss <= park;
    end
  end

  // CHECKS
  // A request taken into an idle cache that hits is offered to dispatch two edges later (E2), which with
  // dispatch at E3 and fetch at E4 gives the five-cycle hit.
  logic core_quiet;

  assign core_quiet = ~r0_valid & ~rt_valid & ~r1_valid & ~queue_any & mshr_idle & (state == RUN);

`ifndef SYNTHESIS
  // Checks start after the first synchronized reset, because the flops power up in any state.
  logic armed;

  initial armed = 1'b0;

  always @(posedge clk) begin
    if (reset)
      armed <= 1'b1;
  end

  a_issue_at_e1: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) $past(take & core_quiet, 2) |-> r1_valid & (r1_tag == $past(req_data[TAG_BITS-1:0], 2)));
  a_hit_at_e2: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) $past(take & core_quiet, 3) & count_hit |-> lookup_valid & (lookup_tag == $past(req_data[TAG_BITS-1:0], 3)));
  a_one_way: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) (r1_valid | install_busy | (state == CLEAR_WRITE)) |-> $onehot0(way_match));
  a_one_register: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) r1_valid |-> $onehot0(mshr_match));
  a_retry_alone: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) retry |-> ~rt_valid & ~issue);
  a_queue_room: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) push |-> ~slot_valid[write_pointer]);
  a_no_take_in_inval: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) (state != RUN) |-> ~req_ready);
  a_ack_drained: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) inval_ack |-> drained);
  a_no_reader_in_install: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) install_busy |-> ~r1_valid);
  a_retry_first: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) rt_valid & issue |=> r1_tag == $past(rt_tag));
`endif

endmodule
