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
  logic pin_reset;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  // Test mode takes the reset pin directly. Synthesis keeps the bypass apart from the reset logic, so
  // that with scan_mode held at 0 the pin reaches no flop but the first stage.
  assign pin_reset = ~rst_n;

  dru_reset_mux u_bypass (
    .scan_mode  (scan_mode),
    .pin_reset  (pin_reset),
    .sync_reset (stage2),
    .reset      (reset)
  );

endmodule
