// Chunk read issue, return capture and chunk buffer of the decompress and reorder unit.
module dru_fetch
  import dru_pkg::*;
#(
  parameter int LEAD_START = 96,
  parameter int LEAD_MIN   = 24
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              port_reset,  // core reset from the port's own synchronizer
  input  logic                              scan_en,
  input  logic                              cxl_reset,

  // MEMORY PORT
  output logic                              mem_req_valid,
  input  logic                              mem_req_ready,
  output logic [ADDR_BITS-1:0]              mem_req_addr,
  output logic [TAG_BITS-1:0]               mem_req_tag,
  input  logic                              mem_rsp_valid,
  input  logic [TAG_BITS-1:0]               mem_rsp_tag,
  input  logic                              mem_rsp_beat,
  input  logic [BEAT_BITS-1:0]              mem_rsp_data,

  // DISPATCH
  input  logic                              desc_valid,
  output logic                              desc_ready,
  input  logic [1:0]                        desc_engine,
  input  logic [ADDR_BITS-1:0]              desc_addr,
  input  logic [4:0]                        desc_chunks,
  input  logic                              desc_raw,
  input  logic [TAG_BITS-1:0]               desc_tag,
  input  logic                              desc_discard,
  output logic [ENGINES-1:0]                engine_room,

  // METADATA FILLS
  input  logic                              fill_req_valid,
  output logic                              fill_req_ready,
  input  logic [ADDR_BITS-1:0]              fill_req_addr,
  input  logic [3:0]                        fill_req_mshr,
  output logic                              fill_rsp_valid,
  output logic [3:0]                        fill_rsp_mshr,
  output logic                              fill_rsp_beat,
  output logic [BEAT_BITS-1:0]              fill_rsp_data,

  // ENGINES
  output logic [ENGINES-1:0]                seg_valid,
  input  logic [ENGINES-1:0]                seg_ready,
  output logic [ENGINES-1:0]                seg_raw,
  output logic [ENGINES-1:0][TAG_BITS-1:0]  seg_tag,
  output logic [ENGINES-1:0][4:0]           seg_chunks,
  output logic [ENGINES-1:0]                seg_discard,
  output logic [ENGINES-1:0]                beat_valid,
  input  logic [ENGINES-1:0]                beat_ready,
  output logic [ENGINES-1:0][BEAT_BITS-1:0] beat_data,

  // STATUS
  output logic                              fetch_idle,
  output logic                              count_badtag
);

  localparam int SLOT_BITS   = $clog2(SLOTS_PER_ENGINE);
  localparam int ENGINE_BITS = 7 - SLOT_BITS;

  // RETURN REGISTER
  logic                 return_valid;
  logic [TAG_BITS-1:0]  return_tag;
  logic                 return_beat;
  logic [BEAT_BITS-1:0] return_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
      return_tag   <= '0;
      return_beat  <= 1'b0;
    end else begin
      return_valid <= mem_rsp_valid;
      return_tag   <= mem_rsp_tag;
      return_beat  <= mem_rsp_beat;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= mem_rsp_data;
  end

  // RETURN DECODE
  logic                   return_chunk;
  logic [ENGINE_BITS-1:0] return_engine;

  assign return_chunk   = return_valid & ~return_tag[7];
  assign return_engine  = return_tag[6:SLOT_BITS];
  assign fill_rsp_valid = return_valid & (return_tag[7:4] == FILL_TAG0[7:4]);
  assign fill_rsp_mshr  = return_tag[3:0];
  assign fill_rsp_beat  = return_beat;
  assign fill_rsp_data  = return_data;
  assign count_badtag   = return_valid & return_tag[7] & (return_tag[6:4] != 3'd0);

  // LANES
  logic [ENGINES-1:0]                 lane_push;
  logic [ENGINES-1:0]                 lane_room;
  logic [ENGINES-1:0]                 lane_spare;
  logic [ENGINES-1:0]                 lane_held;
  logic [ENGINES-1:0]                 lane_issue_request;
  logic [ENGINES-1:0][ADDR_BITS-1:0]  lane_issue_addr;
  logic [ENGINES-1:0][6:0]            lane_issue_slot;
  logic [ENGINES-1:0]                 issue_grant;
  logic [ENGINES-1:0]                 lane_return;
  logic [ENGINES-1:0]                 lane_buffer_write;
  logic [ENGINES-1:0]                 lane_read_request;
  logic [ENGINES-1:0][7:0]            lane_read_row;
  logic [ENGINES-1:0]                 read_grant;
  logic [BEAT_BITS-1:0]               buffer_data;

  logic [ENGINES-1:0] desc_select;

  for (genvar e = 0; e < ENGINES; e++) begin : g_lane
    assign desc_select[e] = desc_engine == 2'(e);
    assign lane_push[e]   = desc_valid & lane_room[e] & desc_select[e];
    assign lane_return[e] = return_chunk & (return_engine == ENGINE_BITS'(e));

    dru_fetch_lane #(
      .ENGINE     (e),
      .LEAD_START (LEAD_START),
      .LEAD_MIN   (LEAD_MIN)
    ) u_lane (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .cxl_reset     (cxl_reset),
      .desc_push     (lane_push[e]),
      .desc_addr     (desc_addr),
      .desc_chunks   (desc_chunks),
      .desc_raw      (desc_raw),
      .desc_tag      (desc_tag),
      .desc_discard  (desc_discard),
      .room          (lane_room[e]),
      .spare         (lane_spare[e]),
      .held          (lane_held[e]),
      .issue_request (lane_issue_request[e]),
      .issue_addr    (lane_issue_addr[e]),
      .issue_slot    (lane_issue_slot[e]),
      .issue_grant   (issue_grant[e]),
      .return_valid  (lane_return[e]),
      .return_slot   (return_tag[SLOT_BITS-1:0]),
      .return_beat   (return_beat),
      .return_data   (return_data),
      .buffer_write  (lane_buffer_write[e]),
      .read_request  (lane_read_request[e]),
      .read_row      (lane_read_row[e]),
      .read_grant    (read_grant[e]),
      .buffer_data   (buffer_data),
      .seg_valid     (seg_valid[e]),
      .seg_ready     (seg_ready[e]),
      .seg_raw       (seg_raw[e]),
      .seg_tag       (seg_tag[e]),
      .seg_chunks    (seg_chunks[e]),
      .seg_discard   (seg_discard[e]),
      .beat_valid    (beat_valid[e]),
      .beat_ready    (beat_ready[e]),
      .beat_data     (beat_data[e])
    );
  end

  // Dispatch binds a descriptor to an engine when it loads its register, so
  // a lane counts the one waiting there and shows room only for a further
  // descriptor. Otherwise the next one could be bound to a lane that has
  // just filled while another lane runs dry.
  assign engine_room = lane_spare | (lane_room & ~({ENGINES{desc_valid}} & desc_select));
  assign desc_ready  = ~reset & |(lane_room & desc_select);
  assign fetch_idle  = ~|lane_held;

  // READ ISSUE
  // A fill waiting at the metadata cache holds every chunk read back.
  logic                 request_full;
  logic                 issue_free;
  logic                 fill_issue;
  logic                 issue_valid;
  logic [ADDR_BITS-1:0] issue_addr;
  logic [TAG_BITS-1:0]  issue_tag;
  logic [1:0]           issue_last;

  assign issue_free     = ~request_full;
  assign fill_req_ready = ~reset & issue_free;
  assign fill_issue     = fill_req_valid & issue_free;

  always_comb begin
    logic found;
    issue_grant = '0;
    found = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (!found && e > int'(issue_last) && lane_issue_request[e] && issue_free && !fill_req_valid) begin
        issue_grant[e] = 1'b1;
        found = 1'b1;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (!found && lane_issue_request[e] && issue_free && !fill_req_valid) begin
        issue_grant[e] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    issue_addr = fill_req_addr;
    issue_tag  = {FILL_TAG0[7:4], fill_req_mshr};
    for (int e = 0; e < ENGINES; e++) begin
      if (issue_grant[e]) begin
        issue_addr = lane_issue_addr[e];
        issue_tag  = {1'b0, lane_issue_slot[e]};
      end
    end
  end

  assign issue_valid = fill_issue | (|issue_grant);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_last <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (issue_grant[e]) begin
          issue_last <= 2'(e);
        end
      end
    end
  end

  // MEMORY REQUEST ENTRIES
  // Two entries take turns at the port, and the head select and the valid flags are the only flops
  // that see mem_req_ready, because its input delay leaves no time for the address and tag enables.
  // The entry that is not presented takes issue_addr in every cycle with room, so the port shows
  // the same address and tag, valid or not, as a single port register loaded on ready would.
  localparam int REQUEST_BITS  = ADDR_BITS + TAG_BITS;
  localparam int SELECT_COPIES = 14;
  localparam int SELECT_GROUP  = (REQUEST_BITS + SELECT_COPIES - 1) / SELECT_COPIES;

  logic                     request_valid;        // the head entry holds a read
  logic                     write_select;         // entry that takes the next read
  logic [SELECT_COPIES-1:0] head_select_copy;     // entry at the port, one copy per group of bits
  logic [REQUEST_BITS-1:0]  request_entry [2];
  logic [REQUEST_BITS-1:0]  request_port;

  // Next states with the head read taken and held. mem_req_ready only selects between them, through
  // kept select cells, and the reset is folded into both, because the port leaves it about 70 ps.
  // Synthesis left free moved mem_req_ready three gates deep.
  logic                     valid_taken;
  logic                     valid_held;
  logic                     full_held;
  logic [SELECT_COPIES-1:0] select_taken;
  logic [SELECT_COPIES-1:0] select_held;
  logic                     valid_next;
  logic                     full_next;
  logic [SELECT_COPIES-1:0] select_next;

  assign valid_taken  = ~reset & (request_full | issue_valid);
  assign valid_held   = ~reset & (request_full | issue_valid | request_valid);
  assign full_held    = ~reset & (request_full ? request_valid : (issue_valid & request_valid));
  assign select_taken = {SELECT_COPIES{~reset}} & (head_select_copy ^ {SELECT_COPIES{request_valid}});
  assign select_held  = {SELECT_COPIES{~reset}} & head_select_copy;

  dru_late_select u_valid_ready_select (
    .select (mem_req_ready),
    .chosen (valid_taken),
    .other  (valid_held),
    .out    (valid_next)
  );

  dru_late_select u_full_ready_select (
    .select (mem_req_ready),
    .chosen (1'b0),
    .other  (full_held),
    .out    (full_next)
  );

  for (genvar k = 0; k < SELECT_COPIES; k++) begin : g_head
    dru_late_select u_ready_select (
      .select (mem_req_ready),
      .chosen (select_taken[k]),
      .other  (select_held[k]),
      .out    (select_next[k])
    );
  end

  always_ff @(posedge clk) begin
    request_valid    <= valid_next;
    request_full     <= full_next;
    head_select_copy <= select_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= 1'b0;
    end else if (issue_valid) begin
      write_select <= ~write_select;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_request
    always_ff @(posedge clk) begin
      if (reset) begin
        request_entry[k] <= '0;
      end else if (~request_full & (write_select == 1'(k))) begin
        request_entry[k] <= {issue_tag, issue_addr};
      end
    end
  end

  for (genvar b = 0; b < REQUEST_BITS; b++) begin : g_port
    assign request_port[b] = head_select_copy[b / SELECT_GROUP] ? request_entry[1][b] : request_entry[0][b];
  end

  assign mem_req_addr = request_port[ADDR_BITS-1:0];
  assign mem_req_tag  = request_port[REQUEST_BITS-1:ADDR_BITS];

  // Valid drops with the synchronized reset, one edge before its flop clears
  assign mem_req_valid = request_valid & ~port_reset;

  // BANK ARBITRATION
  // A return beyond its lane's staging window always wins both banks,
  // because returns cannot be held back. The reader is picked without
  // waiting for that decision, which only gates it.
  logic               bank_write;
  logic               bank_ce;
  logic [7:0]         bank_addr;
  logic [ENGINES-1:0] read_pick;
  logic [7:0]         read_row;
  logic [1:0]         read_last;

  assign bank_write = |lane_buffer_write;

  always_comb begin
    logic found;
    read_pick = '0;
    found     = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (!found && e > int'(read_last) && lane_read_request[e]) begin
        read_pick[e] = 1'b1;
        found        = 1'b1;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (!found && lane_read_request[e]) begin
        read_pick[e] = 1'b1;
        found        = 1'b1;
      end
    end
  end

  always_comb begin
    read_row = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (read_pick[e]) begin
        read_row = lane_read_row[e];
      end
    end
  end

  assign read_grant = read_pick & {ENGINES{~bank_write}};
  assign bank_ce    = bank_write | (|read_pick);
  assign bank_addr  = bank_write ? {return_tag[6:0], return_beat} : read_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_last <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (read_grant[e]) begin
          read_last <= 2'(e);
        end
      end
    end
  end

  // CHUNK BUFFER
  dru_sram_256x128 u_chunk_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce),
    .we      (bank_write),
    .addr    (bank_addr),
    .wdata   (return_data[127:0]),
    .rdata   (buffer_data[127:0])
  );

  dru_sram_256x128 u_chunk_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce),
    .we      (bank_write),
    .addr    (bank_addr),
    .wdata   (return_data[255:128]),
    .rdata   (buffer_data[255:128])
  );

endmodule
