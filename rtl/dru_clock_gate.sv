// Wrapper of the kit's integrated clock gate: a latch, open while clk is low, holds the enable, and
// an AND passes clk only in cycles that start with the held enable at 1.
module dru_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // TEST ENABLE
  // scan_en opens the gate for the whole shift, so every flop behind it shifts; in capture
  // (scan_en = 0) the gate follows its functional enable, which is then tested like any other logic.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
