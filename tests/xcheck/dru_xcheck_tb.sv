module dru_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Reset pin low times, the minimum of each
  localparam real CORE_RESET_NS = 16.0;
  localparam real CXL_RESET_NS = 16.0;
  localparam real APB_RESET_NS = 40.0;

  // Cycles after a release before its outputs are judged, for the two synchronizer stages
  localparam int SETTLE_CYCLES = 4;

  // Tag sweep after the core reset, with margin
  localparam int SWEEP_CYCLES = 256 + 64;

  localparam logic [31:0] ID_VALUE = 32'h4452_0001;

  // CLOCKS AND RESETS
  logic clk_core = 0;
  logic clk_cxl = 0;
  logic pclk = 0;
  logic rst_core_n = 0;
  logic rst_cxl_n = 0;
  logic presetn = 0;

  // PORTS
  // Every other input stays unknown until the resets have been applied.
  logic         host_req_valid;
  logic         host_req_ready;
  logic [7:0]   host_req_tag;
  logic [31:0]  host_req_page;
  logic [1:0]   host_req_seg;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [7:0]   host_rsp_tag;
  logic [3:0]   host_rsp_line;
  logic         host_rsp_beat;
  logic         host_rsp_last;
  logic         host_rsp_poison;
  logic [255:0] host_rsp_data;
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic [33:0]  mem_req_addr;
  logic [7:0]   mem_req_tag;
  logic         mem_rsp_valid;
  logic [7:0]   mem_rsp_tag;
  logic         mem_rsp_beat;
  logic [255:0] mem_rsp_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  dru dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_cxl         (clk_cxl),
    .rst_cxl_n       (rst_cxl_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_tag    (host_req_tag),
    .host_req_page   (host_req_page),
    .host_req_seg    (host_req_seg),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_line   (host_rsp_line),
    .host_rsp_beat   (host_rsp_beat),
    .host_rsp_last   (host_rsp_last),
    .host_rsp_poison (host_rsp_poison),
    .host_rsp_data   (host_rsp_data),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_addr    (mem_req_addr),
    .mem_req_tag     (mem_req_tag),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_tag     (mem_rsp_tag),
    .mem_rsp_beat    (mem_rsp_beat),
    .mem_rsp_data    (mem_rsp_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCK GENERATION
  // The three clocks start at unrelated phases, and clk_cxl runs slightly fast.
  initial begin
    fork
      forever #0.5 clk_core = ~clk_core;
      begin
        #0.31;
        forever #0.499 clk_cxl = ~clk_cxl;
      end
      begin
        #0.77;
        forever #5.0 pclk = ~pclk;
      end
    join_none
  end

  // UNKNOWN OUTPUT MONITORS
  int   unknown_count = 0;
  int   unknown_by_name [string];
  logic core_live = 0;
  logic cxl_live = 0;
  logic apb_live = 0;

  task automatic expect_known(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!unknown_by_name.exists(name)) begin
        unknown_by_name[name] = 0;
        $display("XCHECK unknown %s from %0.3f ns", name, $realtime);
      end
      unknown_by_name[name]++;
    end
  endtask

  always @(negedge clk_cxl) begin
    if (cxl_live) begin
      expect_known("host_req_ready", host_req_ready);
      expect_known("host_rsp_valid", host_rsp_valid);
      expect_known("host_rsp_last", host_rsp_last);
      expect_known("host_rsp_beat", host_rsp_beat);
      expect_known("host_rsp_poison", host_rsp_poison);
      expect_known("host_rsp_line", host_rsp_line);
      expect_known("host_rsp_tag", host_rsp_tag);
    end
  end

  always @(negedge clk_core) begin
    if (core_live) begin
      expect_known("mem_req_valid", mem_req_valid);
      for (int chain = 0; chain < 32; chain += 8)
        expect_known($sformatf("scan_out[%0d:%0d]", chain + 7, chain), scan_out[chain +: 8]);
    end
  end

  always @(negedge pclk) begin
    if (apb_live) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
    end
  end

  // IDLE INPUTS
  task automatic drive_idle();
    host_req_valid = 0;
    host_req_tag = 0;
    host_req_page = 0;
    host_req_seg = 0;
    host_rsp_ready = 1;
    mem_req_ready = 1;
    mem_rsp_valid = 0;
    mem_rsp_tag = 0;
    mem_rsp_beat = 0;
    mem_rsp_data = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_pstrb = 0;
    apb_pprot = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
  endtask

  // APB READ OF ID
  task automatic read_id();
    int waited;
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= 0;
    apb_paddr <= 12'h000;
    @(posedge pclk);
    apb_penable <= 1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 32);
    if (apb_pready !== 1'b1) begin
      unknown_count++;
      $display("XCHECK ID read got no pready within 32 pclk cycles (pready %b)", apb_pready);
    end
    else if ($isunknown(apb_prdata) || $isunknown(apb_pslverr)) begin
      unknown_count++;
      $display("XCHECK unknown ID read: prdata %h pslverr %b", apb_prdata, apb_pslverr);
    end
    else if (apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0) begin
      unknown_count++;
      $display("XCHECK ID read gave %h pslverr %b, expected %h", apb_prdata, apb_pslverr, ID_VALUE);
    end
    else
      $display("XCHECK ID read %h", apb_prdata);
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  // SEQUENCE
  // All three resets fall together at time 0 and each rises after its own minimum length. The
  // inputs become idle half a cycle before the first release.
  initial begin
    fork
      begin
        #(CORE_RESET_NS - 0.5);
        drive_idle();
      end
      begin
        #(CORE_RESET_NS);
        rst_core_n = 1;
        repeat (SETTLE_CYCLES) @(posedge clk_core);
        core_live = 1;
      end
      begin
        #(CXL_RESET_NS);
        rst_cxl_n = 1;
        repeat (SETTLE_CYCLES) @(posedge clk_cxl);
        cxl_live = 1;
      end
      begin
        #(APB_RESET_NS);
        presetn = 1;
        repeat (SETTLE_CYCLES) @(posedge pclk);
        apb_live = 1;
      end
    join

    repeat (SWEEP_CYCLES) @(posedge clk_core);
    read_id();
    repeat (64) @(posedge clk_core);

    if (unknown_count == 0)
      $display("XCHECK PASS no control output unknown from %0d cycles after each reset", SETTLE_CYCLES);
    else begin
      foreach (unknown_by_name[name])
        $display("XCHECK unknown %s in %0d samples", name, unknown_by_name[name]);
      $display("XCHECK FAIL %0d unknown samples", unknown_count);
      $fatal(1, "unknown control outputs after reset");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20us;
    $display("XCHECK FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
