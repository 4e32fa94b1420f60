// Core side of the configuration: enable, table base, invalidation and counters.
module dru_core_ctrl
  import dru_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 reset,             // core_reset

  // FROM THE APB REGISTERS, NOT YET SYNCHRONIZED
  input  logic                 cfg_enable,
  input  logic [ADDR_BITS-1:0] cfg_table_base,    // stable while cfg_enable is high
  input  logic                 cfg_inval_req,
  input  logic                 cfg_inval_all,     // stable while cfg_inval_req is high
  input  logic [PAGE_BITS-1:0] cfg_inval_page,
  input  logic                 snap_req,

  // TOWARD THE APB REGISTERS
  output logic                 cfg_enabled,
  output logic                 cfg_inval_ack,
  output logic                 snap_ack,
  output logic [5:0][31:0]     snapshot,

  // METADATA CACHE
  output logic                 enable,
  output logic [ADDR_BITS-1:0] table_base,
  output logic                 inval_req,
  output logic                 inval_all,
  output logic [PAGE_BITS-1:0] inval_page,
  input  logic                 inval_ack,

  // EVENT PULSES
  input  logic                 count_req,
  input  logic                 count_hit,
  input  logic                 count_miss,
  input  logic [ENGINES-1:0]   count_err,
  input  logic                 count_badtag,
  input  logic                 count_line
);

  // SYNCHRONIZERS
  logic enable_seen;
  logic inval_req_seen;
  logic snap_req_seen;

  dru_sync #(.WIDTH(3)) u_apb_sync (
    .clk (clk),
    .d   ({cfg_enable, cfg_inval_req, snap_req}),
    .q   ({enable_seen, inval_req_seen, snap_req_seen})
  );

  // ENABLE AND TABLE BASE
  always_ff @(posedge clk) begin
    if (reset) begin
      enable     <= 1'b0;
      table_base <= '0;
    end else begin
      enable <= enable_seen;
      if (enable_seen && !enable)
        table_base <= cfg_table_base;
    end
  end

  assign cfg_enabled = enable;

  // INVALIDATION
  // A command that the APB side drops in mid-run (presetn) still completes, but is not
  // acknowledged, so that a later command is never taken as done by it.
  logic abandoned;

  always_ff @(posedge clk) begin
    if (reset) begin
      inval_req     <= 1'b0;
      inval_all     <= 1'b0;
      inval_page    <= '0;
      abandoned     <= 1'b0;
      cfg_inval_ack <= 1'b0;
    end else if (inval_req) begin
      if (!inval_req_seen)
        abandoned <= 1'b1;
      if (inval_ack) begin
        inval_req     <= 1'b0;
        cfg_inval_ack <= inval_req_seen & ~abandoned;
      end
    end else if (cfg_inval_ack) begin
      if (!inval_req_seen)
        cfg_inval_ack <= 1'b0;
    end else if (inval_req_seen && !inval_ack) begin
      inval_req  <= 1'b1;
      inval_all  <= cfg_inval_all;
      inval_page <= cfg_inval_page;
      abandoned  <= 1'b0;
    end
  end

  // EVENT REGISTERS
  logic       event_req;
  logic       event_hit;
  logic       event_miss;
  logic [1:0] event_err;
  logic       event_badtag;
  logic       event_line;
  logic [1:0] err_sum;

  always_comb begin
    err_sum = '0;
    for (int i = 0; i < ENGINES; i++)
      err_sum = err_sum + 2'(count_err[i]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_req    <= 1'b0;
      event_hit    <= 1'b0;
      event_miss   <= 1'b0;
      event_err    <= '0;
      event_badtag <= 1'b0;
      event_line   <= 1'b0;
    end else begin
      event_req    <= count_req;
      event_hit    <= count_hit;
      event_miss   <= count_miss;
      event_err    <= err_sum;
      event_badtag <= count_badtag;
      event_line   <= count_line;
    end
  end

  // COUNTERS
  logic [5:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (reset) begin
      counter <= '0;
    end else begin
      counter[0] <= counter[0] + 32'(event_req);
      counter[1] <= counter[1] + 32'(event_hit);
      counter[2] <= counter[2] + 32'(event_miss);
      counter[3] <= counter[3] + 32'(event_err);
      counter[4] <= counter[4] + 32'(event_badtag);
      counter[5] <= counter[5] + 32'(event_line);
    end
  end

  // SNAPSHOT
  always_ff @(posedge clk) begin
    if (reset) begin
      snap_ack <= 1'b0;
      snapshot <= '0;
    end else if (snap_req_seen && !snap_ack) begin
      snap_ack <= 1'b1;
      snapshot <= counter;
    end else if (!snap_req_seen) begin
      snap_ack <= 1'b0;
    end
  end

endmodule
