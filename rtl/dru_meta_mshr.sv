// Miss registers of the metadata cache, with their fill reads, returned entries and install order.
module dru_meta_mshr
  import dru_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [ADDR_BITS-1:0]   table_base,

  // PAGE COMPARE
  input  logic [PAGE_BITS-1:0]   compare_page,
  output logic [MSHRS-1:0]       compare_match,   // open registers holding compare_page
  output logic [MSHRS-1:0]       open_mask,

  // ALLOCATION AND RETIREMENT
  input  logic                   alloc_write,     // loads the page of the free registers only
  input  logic                   alloc,
  input  logic [PAGE_BITS-1:0]   alloc_page,
  output logic [MSHRS-1:0]       alloc_onehot,
  output logic                   free_one,
  output logic                   free_two,
  input  logic [MSHRS-1:0]       hold,            // matched by the lookup at E2 in this cycle
  input  logic [MSHRS-1:0]       parked_busy,
  input  logic                   close,
  input  logic [MSHRS-1:0]       close_mask,
  output logic                   idle,

  // FILL READ
  output logic                   fill_req_valid,
  input  logic                   fill_req_ready,
  output logic [ADDR_BITS-1:0]   fill_req_addr,
  output logic [3:0]             fill_req_mshr,

  // FILL RETURN
  input  logic                   fill_rsp_valid,
  input  logic [3:0]             fill_rsp_mshr,
  input  logic                   fill_rsp_beat,
  input  logic [BEAT_BITS-1:0]   fill_rsp_data,

  // INSTALL
  output logic                   install_any,
  input  logic                   install_start,
  output logic                   install_busy,    // write cycle of the read-modify-write
  output logic [7:0]             install_set,
  output logic [TAG_FIELD-1:0]   install_tag,     // tag of the register being written
  output logic [ENTRY_RAW_LO+3:0] install_entry,

  // RELEASE
  output logic [MSHRS-1:0]       complete,
  input  logic [MSHRS-1:0]       release_select,
  output logic [ENTRY_RAW_LO+3:0] release_entry
);

  // Bits 63:58 of an entry are reserved, so they are neither kept nor written.
  localparam int ENTRY_USED = ENTRY_RAW_LO + 4;

  logic [MSHRS-1:0]      valid;
  logic [MSHRS-1:0]      open;
  logic [MSHRS-1:0]      need_read;
  logic [MSHRS-1:0]      installed;
  logic [MSHRS-1:0]      beat0_in;
  logic [MSHRS-1:0]      beat1_in;
  logic [PAGE_BITS-1:0]  page  [MSHRS];
  logic [ENTRY_USED-1:0] entry [MSHRS];
  logic [MSHRS-1:0]      install_sel;

  // FILL READ AND RETURN
  logic [MSHRS-1:0]      read_select;
  logic [MSHRS-1:0]      read_waiting;
  logic                  read_take;
  logic [3:0]            read_index;
  logic [PAGE_BITS-1:0]  read_page;
  logic                  capture_valid;
  logic [3:0]            capture_mshr;
  logic                  capture_beat;
  logic                  capture_entry;
  logic [ENTRY_USED-1:0] capture_data;

  // PAGE COMPARE
  always_comb begin
    for (int k = 0; k < MSHRS; k++) begin
      open_mask[k] = valid[k] & open[k];
      compare_match[k] = open_mask[k] & (page[k] == compare_page);
    end
  end

  // FREE REGISTERS
  logic [MSHRS-1:0] free_mask;
  logic [MSHRS-1:0] second_free;

  always_comb begin
    free_mask = ~valid;
    alloc_onehot = '0;
    for (int k = MSHRS - 1; k >= 0; k--) begin
      if (free_mask[k]) begin
        alloc_onehot = MSHRS'(1) << k;
      end
    end
    second_free = free_mask & ~alloc_onehot;
  end

  assign free_one = |free_mask;
  assign free_two = |second_free;
  assign idle = ~|valid;
  assign complete = beat0_in & beat1_in;

  // RETIREMENT
  logic [MSHRS-1:0] retire;

  always_comb begin
    for (int k = 0; k < MSHRS; k++) begin
      retire[k] = valid[k] & complete[k] & (installed[k] | ~open[k]) & ~parked_busy[k] & ~hold[k] & ~(install_busy & install_sel[k]);
    end
  end

  // REGISTER STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      open <= '0;
      need_read <= '0;
      installed <= '0;
      beat0_in <= '0;
      beat1_in <= '0;
    end
    else begin
      for (int k = 0; k < MSHRS; k++) begin
        if (alloc & alloc_onehot[k]) begin
          valid[k] <= 1'b1;
          open[k] <= 1'b1;
          need_read[k] <= 1'b1;
          installed[k] <= 1'b0;
          beat0_in[k] <= 1'b0;
          beat1_in[k] <= 1'b0;
        end
        else begin
          if (retire[k]) begin
            valid[k] <= 1'b0;
          end
          if (close & close_mask[k]) begin
            open[k] <= 1'b0;
          end
          if (read_take & read_select[k]) begin
            need_read[k] <= 1'b0;
          end
          if (install_busy & install_sel[k]) begin
            installed[k] <= 1'b1;
          end
          if (capture_valid & (capture_mshr == 4'(k)) & ~capture_beat) begin
            beat0_in[k] <= 1'b1;
          end
          if (capture_valid & (capture_mshr == 4'(k)) & capture_beat) begin
            beat1_in[k] <= 1'b1;
          end
        end
      end
    end
  end

  // PAGE AND ENTRY WORDS
  // Every free register takes the page at each E2 lookup, so the page write waits neither for the tag
  // compare nor for the choice of register.
  logic [MSHRS-1:0] page_load;
  logic [MSHRS-1:0] entry_load;
  logic [MSHRS-1:0] page_clk;
  logic [MSHRS-1:0] entry_clk;

  for (genvar k = 0; k < MSHRS; k++) begin : g_register
    assign page_load[k] = alloc_write & free_mask[k];
    assign entry_load[k] = capture_valid & capture_entry & (capture_mshr == 4'(k));

    dru_clock_gate u_page_gate (
      .clk       (clk),
      .enable    (page_load[k]),
      .scan_en   (scan_en),
      .gated_clk (page_clk[k])
    );

    dru_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    logic [PAGE_BITS-1:0]  page_word;
    logic [ENTRY_USED-1:0] entry_word;

    always_ff @(posedge page_clk[k]) begin
      page_word <= alloc_page;
    end

    always_ff @(posedge entry_clk[k]) begin
      entry_word <= capture_data;
    end

    assign page[k] = page_word;
    assign entry[k] = entry_word;
  end

  // FILL READ
  // The register to read is chosen one edge ahead. A register allocated at that edge is chosen only when
  // no older one waits, so on an idle cache the fill read still leaves at E3.
  logic [MSHRS-1:0] waiting_first;

  always_comb begin
    read_index = '0;
    read_page = '0;
    for (int k = 0; k < MSHRS; k++) begin
      if (read_select[k]) begin
        read_index = 4'(k);
      end
      read_page = read_page | (page[k] & {PAGE_BITS{read_select[k]}});
    end
    read_waiting = need_read & ~(read_select & {MSHRS{read_take}});
    waiting_first = '0;
    for (int k = MSHRS - 1; k >= 0; k--) begin
      if (read_waiting[k]) begin
        waiting_first = MSHRS'(1) << k;
      end
    end
  end

  assign read_take = (|read_select) & (~fill_req_valid | fill_req_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= '0;
    end
    else if (|read_waiting) begin
      read_select <= waiting_first;
    end
    else begin
      read_select <= alloc_onehot & {MSHRS{alloc}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_req_valid <= 1'b0;
    end
    else if (read_take) begin
      fill_req_valid <= 1'b1;
    end
    else if (fill_req_ready) begin
      fill_req_valid <= 1'b0;
    end
  end

  logic read_clk;

  dru_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_take),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    fill_req_mshr <= read_index;
    fill_req_addr <= table_base + ADDR_BITS'(read_page[PAGE_BITS-1:3]);
  end

  // FILL RETURN CAPTURE
  // The returned beat is cut to its entry lane before it is kept, so only 58 bits cross to the registers.
  logic [2:0]            lane_page;
  logic [ENTRY_USED-1:0] lane_data;

  // verilator lint_off UNUSEDSIGNAL
  logic [PAGE_BITS-1:0]  return_page;
  // verilator lint_on UNUSEDSIGNAL

  assign return_page = page[fill_rsp_mshr];
  assign lane_page = return_page[2:0];

  always_comb begin
    lane_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_page[1:0] == 2'(lane)) begin
        lane_data = fill_rsp_data[64*lane +: ENTRY_USED];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end
    else begin
      capture_valid <= fill_rsp_valid;
    end
  end

  logic capture_clk;

  dru_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (fill_rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_mshr <= fill_rsp_mshr;
    capture_beat <= fill_rsp_beat;
    capture_entry <= fill_rsp_beat == lane_page[2];
    capture_data <= lane_data;
  end

  // INSTALL ORDER
  // The next install is chosen a cycle ahead and checked again at its start, so that a register closed
  // in between is not installed. This keeps the priority choice off the macro address.
  logic [MSHRS-1:0]     install_pending;
  logic [MSHRS-1:0]     install_pick;
  logic [MSHRS-1:0]     install_candidate;
  logic [PAGE_BITS-1:0] candidate_page;
  logic [7:0]           write_set;

  always_comb begin
    install_pending = valid & open & complete & ~installed;
    install_pick = '0;
    for (int k = MSHRS - 1; k >= 0; k--) begin
      if (install_pending[k]) begin
        install_pick = MSHRS'(1) << k;
      end
    end
  end

  assign install_any = (|(install_candidate & install_pending)) & ~install_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      install_candidate <= '0;
      install_busy <= 1'b0;
      install_sel <= '0;
    end
    else begin
      install_candidate <= install_pick;
      if (install_start) begin
        install_busy <= 1'b1;
        install_sel <= install_candidate;
      end
      else begin
        install_busy <= 1'b0;
      end
    end
  end

  // The set and tag of the write cycle are registered, because the tag meets the macro outputs in the
  // way compare.
  logic install_clk;

  dru_clock_gate u_install_gate (
    .clk       (clk),
    .enable    (install_start),
    .scan_en   (scan_en),
    .gated_clk (install_clk)
  );

  always_ff @(posedge install_clk) begin
    write_set <= candidate_page[7:0];
    install_tag <= candidate_page[PAGE_BITS-1 -: TAG_FIELD];
  end

  assign install_set = install_busy ? write_set : candidate_page[7:0];

  always_comb begin
    candidate_page = '0;
    install_entry = '0;
    release_entry = '0;
    for (int k = 0; k < MSHRS; k++) begin
      candidate_page = candidate_page | (page[k] & {PAGE_BITS{install_candidate[k]}});
      install_entry = install_entry | (entry[k] & {ENTRY_USED{install_sel[k]}});
      release_entry = release_entry | (entry[k] & {ENTRY_USED{release_select[k]}});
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

  a_return_outstanding: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) capture_valid |-> valid[capture_mshr] & ~need_read[capture_mshr]);
  a_beat_once: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) capture_valid |-> ~(capture_beat ? beat1_in[capture_mshr] : beat0_in[capture_mshr]));
  a_install_start: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) install_start |-> install_any);
  a_read_select: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) ~|(read_select & ~need_read));
  a_read_ahead: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) (|need_read) |-> (|read_select));
  a_no_read_twice: assert property (@(posedge clk) disable iff (reset !== 1'b0 || armed !== 1'b1) alloc |-> ~|(alloc_onehot & valid));
`endif

endmodule
