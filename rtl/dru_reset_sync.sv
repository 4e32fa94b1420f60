// Two-flop synchronizer from an active-low reset pin to an active-high synchronous reset.
module dru_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_n,
  output logic reset
);

  // Assertion and release both pass the two stages, because no scan flop has an asynchronous clear.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  // Test mode takes the reset pin directly
  assign reset = scan_mode ? ~rst_n : stage2;

endmodule
