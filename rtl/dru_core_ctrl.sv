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
  // The base is taken on the rise of the synchronized enable, and its clock gate opens on that rise.
  logic base_load;
  logic base_clk;

  always_ff @(posedge clk) begin
    if (reset)
      enable <= 1'b0;
    else
      enable <= enable_seen;
  end

  assign base_load = reset | (enable_seen & ~enable);

  dru_clock_gate u_base_gate (
    .clk       (clk),
    .enable    (base_load),
    .scan_en   (scan_en),
    .gated_clk (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (reset)
      table_base <= '0;
    else
      table_base <= cfg_table_base;
  end

  assign cfg_enabled = enable;

  // INVALIDATION
  // A command that the APB side drops in mid-run (presetn) still completes, but is not
  // acknowledged, so that a later command is never taken as done by it.
  logic abandoned;
  logic command_load;
  logic command_clk;

  assign command_load = ~inval_req & ~cfg_inval_ack & inval_req_seen & ~inval_ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      inval_req     <= 1'b0;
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
    end else if (command_load) begin
      inval_req <= 1'b1;
      abandoned <= 1'b0;
    end
  end

  // The command's page and mode are taken on the synchronized request, under a gate of their own.
  dru_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (reset | command_load),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (reset) begin
      inval_all  <= 1'b0;
      inval_page <= '0;
    end else begin
      inval_all  <= cfg_inval_all;
      inval_page <= cfg_inval_page;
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
  // Each counter changes only in a cycle with its event, so its clock gate opens on the event.
  logic [5:0][31:0] counter;
  logic [5:0][1:0]  increment;

  assign increment[0] = {1'b0, event_req};
  assign increment[1] = {1'b0, event_hit};
  assign increment[2] = {1'b0, event_miss};
  assign increment[3] = event_err;
  assign increment[4] = {1'b0, event_badtag};
  assign increment[5] = {1'b0, event_line};

  for (genvar i = 0; i < 6; i++) begin : g_counter
    logic count_clk;

    dru_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset | (|increment[i])),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    logic [31:0] count;

    always_ff @(posedge count_clk) begin
      if (reset)
        count <= '0;
      else
        count <= count + 32'(increment[i]);
    end

    assign counter[i] = count;
  end

  // SNAPSHOT
  // The handshake and the snapshot keep their state through a core reset, so the snapshot changes
  // only on a request that the core has not acknowledged: from the acknowledge until the request
  // falls it is held, whatever the reset does to the counters. A request seen in a core reset waits
  // for its end and then copies the cleared counters. snap_ack settles from the APB side's reset,
  // which holds snap_req low.
  logic snap_load;
  logic snap_clk;

  assign snap_load = snap_req_seen & ~snap_ack & ~reset;

  always_ff @(posedge clk) begin
    if (snap_load)
      snap_ack <= 1'b1;
    else if (!snap_req_seen)
      snap_ack <= 1'b0;
  end

  dru_clock_gate u_snap_gate (
    .clk       (clk),
    .enable    (snap_load),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snapshot <= counter;
  end

endmodule
