// Wrapper of the 64x64 two-port register file macro.
module dru_regfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // SHIFT NEVER TOUCHES THE ARRAY
  logic macro_ren;
  logic macro_wen;

  assign macro_ren = ren & ~scan_en;
  assign macro_wen = wen & ~scan_en;

  fakeregfile_64x64 u_macro (
    .rclk      (rclk),
    .ren_in    (macro_ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wclk),
    .wen_in    (macro_wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
