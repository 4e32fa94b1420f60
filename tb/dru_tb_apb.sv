module dru_tb_apb
  import dru_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  output logic [3:0]  apb_pstrb,
  output logic [2:0]  apb_pprot,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  int  idle_pct = 30;
  int  wait_limit = 400;
  int  low_edges = 0;
  int  high_edges = 0;
  bit  settled = 0;
  int  waited = 0;     // pclk edges with pready low in the latest transfer
  bit  busy = 0;

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_pstrb = 0;
    apb_pprot = 0;
  end

  // Quiet completer in reset
  always @(posedge pclk) begin
    if (!presetn) begin
      if ($realtime > apb_fall_time)
        low_edges++;
      if (low_edges >= (settled ? QUIET_EDGE : QUIET_EDGE + 1) && apb_pready !== 1'b0)
        fail("reset quiet", $sformatf("apb_pready is %b during presetn", apb_pready));
      high_edges = 0;
    end else begin
      low_edges = 0;
      high_edges++;
      if (high_edges >= 4)
        settled = 1;
    end
  end

  // Inputs change 100 ps after the edge, because a task resumed at an edge can run before
  // the design's own processes for that edge
  task automatic transfer(bit write, logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb,
                          output logic [31:0] rdata, output logic error);
    if (busy)
      fail("apb driver", "overlapping transfers");
    busy = 1;
    @(posedge pclk);
    while ($urandom_range(99) < idle_pct)
      @(posedge pclk);
    #(0.1);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'($urandom);
    apb_pstrb = write ? strb : 4'h0;
    apb_pprot = 3'($urandom);
    @(posedge pclk);
    #(0.1);
    apb_penable = 1;
    waited = 0;
    do begin
      @(posedge pclk);
      if (apb_pready !== 1'b1)
        waited++;
      if (waited > wait_limit) begin
        fail("apb hang", $sformatf("pready low for %0d cycles at 0x%03h", waited, addr));
        break;
      end
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(apb_pslverr))
      fail("unknown", $sformatf("pslverr unknown at 0x%03h", addr));
    if (!write && $isunknown(apb_prdata) && apb_pslverr === 1'b0)
      fail("unknown", $sformatf("prdata %h at 0x%03h", apb_prdata, addr));
    #(0.1);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    apb_pstrb = 4'($urandom);
    busy = 0;
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [31:0] unused;
    logic error;
    transfer(1, addr, data, strb, unused, error);
    if (error !== 1'b0)
      fail("apb", $sformatf("write of 0x%08h to 0x%03h answered pslverr %b", data, addr, error));
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data);
    logic error;
    transfer(0, addr, 0, 0, data, error);
    if (error !== 1'b0)
      fail("apb", $sformatf("read of 0x%03h answered pslverr %b", addr, error));
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail("register", $sformatf("0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                                 addr, data, expected, mask));
  endtask

  task automatic configure(logic [33:0] base);
    write(REG_TABLE_BASE_LO, base[31:0]);
    write(REG_TABLE_BASE_HI, {30'd0, base[33:32]});
    write(REG_CTRL, 32'd1);
  endtask

  task automatic wait_enabled(bit value);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read(REG_STATUS, status);
      polls++;
    end while (status[0] !== value && polls < 50);
    if (status[0] !== value)
      fail("enable", $sformatf("STATUS.enabled stays %b", status[0]));
  endtask

  // Invalidation command, then polls until done; returns the first STATUS read
  task automatic invalidate(bit all, logic [31:0] page, output logic [31:0] first_status,
                            input int poll_limit = 200);
    logic [31:0] status;
    int polls;
    if (!all)
      write(REG_INVAL_PAGE, page);
    write(REG_INVAL_CMD, all ? 32'd2 : 32'd1);
    read(REG_STATUS, first_status);
    status = first_status;
    polls = 0;
    while (status[1] !== 1'b0 && polls < poll_limit) begin
      read(REG_STATUS, status);
      polls++;
    end
    if (status[1] !== 1'b0)
      fail("invalidate", $sformatf("STATUS.inval_busy still set after %0d polls", polls));
  endtask

endmodule
