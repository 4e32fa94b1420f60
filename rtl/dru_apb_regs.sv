// APB4 register file on pclk, with level handshakes toward the core.
module dru_apb_regs
  import dru_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,           // apb_reset

  // APB4 COMPLETER
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  input  logic [3:0]            apb_pstrb,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // TOWARD THE CORE
  output logic                  enable,
  output logic [ADDR_BITS-1:0]  table_base,
  output logic                  inval_req,
  output logic                  inval_all,
  output logic [PAGE_BITS-1:0]  inval_page,
  output logic                  snap_req,

  // FROM THE CORE, NOT YET SYNCHRONIZED
  input  logic                  inval_ack,
  input  logic                  enabled,
  input  logic                  snap_ack,
  input  logic [5:0][31:0]      snapshot         // held stable while snap_ack is high
);

  localparam logic [31:0] ID_VALUE = 32'h4452_0001;

  // SYNCHRONIZERS
  logic inval_ack_seen;
  logic enabled_seen;
  logic snap_ack_seen;

  dru_sync #(.WIDTH(3)) u_core_sync (
    .clk (clk),
    .d   ({inval_ack, enabled, snap_ack}),
    .q   ({inval_ack_seen, enabled_seen, snap_ack_seen})
  );

  // DECODE
  logic access;
  logic write;
  logic sel_id;
  logic sel_ctrl;
  logic sel_base_low;
  logic sel_base_high;
  logic sel_status;
  logic sel_inval_page;
  logic sel_inval_cmd;
  logic sel_counter;
  logic mapped;
  logic counter_read;
  logic [2:0] counter_index;

  assign access         = apb_psel & apb_penable;
  assign write          = access & apb_pwrite;
  assign sel_id         = (apb_paddr == 12'h000);
  assign sel_ctrl       = (apb_paddr == 12'h004);
  assign sel_base_low   = (apb_paddr == 12'h008);
  assign sel_base_high  = (apb_paddr == 12'h00C);
  assign sel_status     = (apb_paddr == 12'h010);
  assign sel_inval_page = (apb_paddr == 12'h014);
  assign sel_inval_cmd  = (apb_paddr == 12'h018);
  assign counter_index  = apb_paddr[4:2];
  assign sel_counter    = (apb_paddr[11:5] == 7'h01) & (apb_paddr[1:0] == 2'b00) & (counter_index <= 3'd5);
  assign mapped         = sel_id | sel_ctrl | sel_base_low | sel_base_high | sel_status |
                          sel_inval_page | sel_inval_cmd | sel_counter;
  assign counter_read   = access & ~apb_pwrite & sel_counter;

  // CONFIGURATION
  logic [PAGE_BITS-1:0] page_reg;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable     <= 1'b0;
      table_base <= '0;
      page_reg   <= '0;
    end else if (write) begin
      if (sel_ctrl && apb_pstrb[0])
        enable <= apb_pwdata[0];
      for (int b = 0; b < 4; b++) begin
        if (sel_base_low && apb_pstrb[b])
          table_base[8*b +: 8] <= apb_pwdata[8*b +: 8];
        if (sel_inval_page && apb_pstrb[b])
          page_reg[8*b +: 8] <= apb_pwdata[8*b +: 8];
      end
      if (sel_base_high && apb_pstrb[0])
        table_base[33:32] <= apb_pwdata[1:0];
    end
  end

  // INVALIDATION HANDSHAKE
  // The command keeps its own copy of the page, so INVAL_PAGE can be rewritten while it runs.
  logic inval_busy;
  logic inval_start;

  assign inval_busy  = inval_req | inval_ack_seen;
  assign inval_start = write & sel_inval_cmd & ~inval_busy & (apb_pwdata[0] | apb_pwdata[1]);

  // The command's mode and page change only with a new request, and a reset leaves them as they
  // are: the core may still take them on the synchronized request for a few clk_core cycles after
  // presetn has dropped it.
  always_ff @(posedge clk) begin
    if (reset)
      inval_req <= 1'b0;
    else if (inval_start)
      inval_req <= 1'b1;
    else if (inval_ack_seen)
      inval_req <= 1'b0;
  end

  logic page_clk;

  dru_clock_gate u_page_gate (
    .clk       (clk),
    .enable    (inval_start),
    .scan_en   (scan_en),
    .gated_clk (page_clk)
  );

  always_ff @(posedge page_clk) begin
    inval_all  <= apb_pwdata[1];
    inval_page <= page_reg;
  end

  // COUNTER SNAPSHOT
  // A counter read raises snap_req only once the previous acknowledge has fallen.
  logic        count_done;
  logic [31:0] count_data;
  logic [31:0] count_selected;
  logic        count_load;
  logic        count_clk;

  always_comb begin
    count_selected = '0;
    for (int i = 0; i < 6; i++) begin
      if (counter_index == 3'(i))
        count_selected = snapshot[i];
    end
  end

  assign count_load = snap_req & snap_ack_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      snap_req   <= 1'b0;
      count_done <= 1'b0;
    end else if (snap_req) begin
      if (snap_ack_seen) begin
        snap_req   <= 1'b0;
        count_done <= 1'b1;
      end
    end else if (count_done) begin
      if (access)
        count_done <= 1'b0;
    end else if (counter_read && !snap_ack_seen) begin
      snap_req <= 1'b1;
    end
  end

  // The snapshot word is taken on the synchronized acknowledge, which also opens its clock gate.
  dru_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (reset | count_load),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset)
      count_data <= '0;
    else
      count_data <= count_selected;
  end

  // RESPONSE
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (sel_id)
      read_data = ID_VALUE;
    if (sel_ctrl)
      read_data[0] = enable;
    if (sel_base_low)
      read_data = table_base[31:0];
    if (sel_base_high)
      read_data[1:0] = table_base[33:32];
    if (sel_status) begin
      read_data[0]   = enabled_seen;
      read_data[1]   = inval_busy;
      read_data[7:4] = 4'(ENGINES);
    end
    if (sel_inval_page)
      read_data = page_reg;
    if (sel_counter)
      read_data = count_data;
  end

  assign apb_prdata  = read_data;
  assign apb_pready  = ~reset & (~counter_read | count_done);
  assign apb_pslverr = access & ~reset & ~mapped;

endmodule
