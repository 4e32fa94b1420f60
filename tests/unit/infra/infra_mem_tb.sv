// Unit testbench of the memory wrappers on the project's macro models.
module infra_mem_tb;

  logic clk = 1'b0;

  always #(0.5) clk = ~clk;

  int errors = 0;

  // WRAPPERS
  logic         scan_en = 1'b0;
  logic         narrow_ce = 1'b0;
  logic         narrow_we = 1'b0;
  logic [7:0]   narrow_addr = '0;
  logic [127:0] narrow_wdata = '0;
  logic [127:0] narrow_rdata;
  logic         wide_ce = 1'b0;
  logic         wide_we = 1'b0;
  logic [7:0]   wide_addr = '0;
  logic [255:0] wide_wdata = '0;
  logic [255:0] wide_rdata;
  logic         file_ren = 1'b0;
  logic [5:0]   file_raddr = '0;
  logic [63:0]  file_rdata;
  logic         file_wen = 1'b0;
  logic [5:0]   file_waddr = '0;
  logic [63:0]  file_wdata = '0;
  logic [63:0]  file_wmask = '0;

  dru_sram_256x128 u_narrow (
    .clk (clk), .scan_en (scan_en), .ce (narrow_ce), .we (narrow_we), .addr (narrow_addr),
    .wdata (narrow_wdata), .rdata (narrow_rdata)
  );

  dru_sram_256x256 u_wide (
    .clk (clk), .scan_en (scan_en), .ce (wide_ce), .we (wide_we), .addr (wide_addr),
    .wdata (wide_wdata), .rdata (wide_rdata)
  );

  dru_regfile_64x64 u_file (
    .rclk (clk), .wclk (clk), .scan_en (scan_en), .ren (file_ren), .raddr (file_raddr),
    .rdata (file_rdata), .wen (file_wen), .waddr (file_waddr), .wdata (file_wdata), .wmask (file_wmask)
  );

  // REFERENCES
  logic [127:0] narrow_ref [256];
  logic [255:0] wide_ref [256];
  logic [63:0]  file_ref [64];
  logic [127:0] narrow_expect;
  logic [255:0] wide_expect;
  logic [63:0]  file_expect;
  bit           narrow_known = 1'b0;
  bit           wide_known = 1'b0;
  bit           file_known = 1'b0;
  bit           filled = 1'b0;                 // every word that the test reads has been written

  function automatic logic [255:0] random_bits();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // Read data is the old word, registered on the edge that takes ce, and holds otherwise.
  always @(posedge clk) begin
    if (narrow_known && narrow_rdata !== narrow_expect) begin
      $display("BENCH FAIL: 256x128 read 0x%032x, expected 0x%032x", narrow_rdata, narrow_expect);
      errors++;
    end
    if (wide_known && wide_rdata !== wide_expect) begin
      $display("BENCH FAIL: 256x256 read differs");
      errors++;
    end
    if (file_known && file_rdata !== file_expect) begin
      $display("BENCH FAIL: 64x64 read 0x%016x, expected 0x%016x", file_rdata, file_expect);
      errors++;
    end
    if (narrow_ce && !scan_en) begin
      narrow_expect = narrow_ref[narrow_addr];
      narrow_known  = filled;
      if (narrow_we)
        narrow_ref[narrow_addr] = narrow_wdata;
    end
    if (wide_ce && !scan_en) begin
      wide_expect = wide_ref[wide_addr];
      wide_known  = filled;
      if (wide_we)
        wide_ref[wide_addr] = wide_wdata;
    end
    if (file_ren && !scan_en) begin
      file_expect = file_ref[file_raddr];
      file_known  = filled;
    end
    if (file_wen && !scan_en)
      file_ref[file_waddr] = (file_ref[file_waddr] & ~file_wmask) | (file_wdata & file_wmask);
  end

  // STIMULUS
  task automatic drive(input int write_percent);
    @(posedge clk);
    #(0.1);
    narrow_ce    = $urandom_range(3) != 0;
    narrow_we    = $urandom_range(99) < write_percent;
    narrow_addr  = 8'($urandom_range(15));
    narrow_wdata = 128'(random_bits());
    wide_ce      = $urandom_range(3) != 0;
    wide_we      = $urandom_range(99) < write_percent;
    wide_addr    = 8'($urandom_range(15));
    wide_wdata   = random_bits();
    file_ren     = $urandom_range(3) != 0;
    file_raddr   = 6'($urandom_range(7));
    file_wen     = $urandom_range(99) < write_percent;
    file_waddr   = 6'($urandom_range(7));
    file_wdata   = 64'(random_bits());
    file_wmask   = 64'(random_bits());
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // fill every word that the test touches
    for (int i = 0; i < 16; i++) begin
      @(posedge clk);
      #(0.1);
      {narrow_ce, narrow_we, wide_ce, wide_we, file_wen} = '1;
      narrow_addr  = 8'(i);
      narrow_wdata = 128'(random_bits());
      wide_addr    = 8'(i);
      wide_wdata   = random_bits();
      file_waddr   = 6'(i);
      file_wdata   = 64'(random_bits());
      file_wmask   = '1;
    end
    @(posedge clk);
    #(0.1);
    {narrow_ce, wide_ce, file_wen} = '0;
    filled = 1'b1;

    repeat (3000)
      drive(40);

    // shift never writes or reads
    scan_en = 1'b1;
    repeat (300)
      drive(100);
    scan_en = 1'b0;
    repeat (300)
      drive(0);

    #(2.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(100000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
