// Host port registers on clk_cxl, between the link and the two FIFOs.
module dru_host_if
  import dru_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 reset,            // cxl_reset
  input  logic                 req_fifo_reset,   // write side of the request FIFO
  input  logic                 scan_mode,

  // HOST REQUEST
  input  logic                 host_req_valid,
  output logic                 host_req_ready,
  input  logic [7:0]           host_req_tag,
  input  logic [31:0]          host_req_page,
  input  logic [1:0]           host_req_seg,

  // HOST RESPONSE
  output logic                 host_rsp_valid,
  input  logic                 host_rsp_ready,
  output logic [7:0]           host_rsp_tag,
  output logic [3:0]           host_rsp_line,
  output logic                 host_rsp_beat,
  output logic                 host_rsp_last,
  output logic                 host_rsp_poison,
  output logic [BEAT_BITS-1:0] host_rsp_data,

  // REQUEST FIFO WRITE SIDE
  output logic                 wr_valid,
  input  logic                 wr_ready,
  output logic [REQ_BITS-1:0]  wr_data,
  input  logic [3:0]           wr_used,

  // RESPONSE FIFO READ SIDE
  input  logic                 rd_valid,
  output logic                 rd_ready,
  input  logic [RSP_BITS-1:0]  rd_data
);

  // PORT GATES
  // Ready and valid drop with the synchronized reset, one edge before their flops clear. Test mode
  // feeds the reset pins straight to the flops and needs no gate, and leaving it out there keeps
  // rst_core_n off a clk_cxl output in the test-mode timing. req_fifo_reset is high in a core reset
  // as well, so it also withdraws a first beat that the host has not taken: that line belongs to a
  // request that the core reset loses.
  logic request_reset;
  logic request_closed;
  logic response_closed;

  assign request_reset   = reset | req_fifo_reset;
  assign request_closed  = request_reset & ~scan_mode;
  assign response_closed = reset & ~scan_mode;

  // REQUEST CAPTURE
  // The port is sampled every cycle, and a sample counts only if ready was high in that cycle.
  logic                port_valid;
  logic                port_open;
  logic [REQ_BITS-1:0] port_data;
  logic                ready;
  logic [4:0]          committed;

  always_ff @(posedge clk) begin
    if (request_reset) begin
      port_valid <= 1'b0;
      port_open  <= 1'b0;
      port_data  <= '0;
    end else begin
      port_valid <= host_req_valid;
      port_open  <= ready;
      port_data  <= {host_req_seg, host_req_page, host_req_tag};
    end
  end

  assign wr_valid = port_valid & port_open;
  assign wr_data  = port_data;

  // REQUEST READY
  // Ready is granted one cycle ahead, so it counts the FIFO, the capture register and a
  // request that may be taken under the current ready.
  assign committed = {1'b0, wr_used} + {4'b0, wr_valid} + {4'b0, ready};

  always_ff @(posedge clk) begin
    if (request_reset)
      ready <= 1'b0;
    else
      ready <= (committed <= 5'd7);
  end

  assign host_req_ready = ready & ~request_closed;

  // RESPONSE LINE FIELDS
  logic                 line_poison;
  logic [3:0]           line_index;
  logic [7:0]           line_tag;
  logic [BEAT_BITS-1:0] line_low;
  logic [BEAT_BITS-1:0] line_high;

  assign line_poison = rd_data[RSP_BITS-1];
  assign line_index  = rd_data[RSP_BITS-2 -: 4];
  assign line_tag    = rd_data[LINE_BITS +: TAG_BITS];
  assign line_low    = rd_data[BEAT_BITS-1:0];
  assign line_high   = rd_data[LINE_BITS-1:BEAT_BITS];

  // RESPONSE OUTPUT
  // A popped line lives only in this unit. In a core reset a line whose first beat the host has taken
  // is finished with its second beat and its own data; a first beat not yet taken is withdrawn, and
  // nothing is popped until the reset ends.
  logic                 out_valid;
  logic                 out_beat;
  logic                 out_last;
  logic                 out_poison;
  logic [3:0]           out_line;
  logic [7:0]           out_tag;
  logic [BEAT_BITS-1:0] out_data;
  logic [BEAT_BITS-1:0] high_data;
  logic                 advance;
  logic                 second_beat;

  logic                 line_lost;
  logic                 first_beat_withdrawn;

  assign advance              = ~out_valid | host_rsp_ready;
  assign second_beat          = out_valid & ~out_beat;
  assign line_lost            = request_reset & ~(out_valid & out_beat);
  assign first_beat_withdrawn = request_reset & ~out_beat & ~scan_mode;
  assign rd_ready             = advance & ~second_beat & ~request_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      out_beat   <= 1'b0;
      out_last   <= 1'b0;
      out_poison <= 1'b0;
      out_line   <= '0;
      out_tag    <= '0;
      out_data   <= '0;
    end else if (line_lost) begin
      out_valid  <= 1'b0;
    end else if (advance) begin
      if (second_beat) begin
        out_beat <= 1'b1;
        out_last <= (out_line == 4'd15);
        out_data <= high_data;
      end else if (rd_valid && !request_reset) begin
        out_valid  <= 1'b1;
        out_beat   <= 1'b0;
        out_last   <= 1'b0;
        out_poison <= line_poison;
        out_line   <= line_index;
        out_tag    <= line_tag;
        out_data   <= line_low;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  // UPPER BEAT
  // The gate opens while a line waits and no second beat is pending, and advance still selects the
  // cycle inside it. Keeping host_rsp_ready out of the gate's enable leaves that port path on flop
  // enables only, where it had its slack. The output register stays on the plain clock, because it
  // drives host_rsp_data.
  logic high_open;
  logic high_clk;

  assign high_open = reset | (rd_valid & ~second_beat);

  dru_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (high_open),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (reset)
      high_data <= '0;
    else if (advance)
      high_data <= line_high;
  end

  assign host_rsp_valid  = out_valid & ~response_closed & ~first_beat_withdrawn;
  assign host_rsp_beat   = out_beat;
  assign host_rsp_last   = out_last;
  assign host_rsp_poison = out_poison;
  assign host_rsp_line   = out_line;
  assign host_rsp_tag    = out_tag;
  assign host_rsp_data   = out_data;

  // CHECKS
`ifndef SYNTHESIS
  // Checks start after the first synchronized reset, because the flops power up in any state.
  logic armed;

  initial armed = 1'b0;

  always @(posedge clk) begin
    if (request_reset)
      armed <= 1'b1;
  end

  // The ready count must leave room for every captured request.
  assert property (@(posedge clk) disable iff (request_reset !== 1'b0 || armed !== 1'b1) wr_valid |-> wr_ready);
`endif

endmodule
