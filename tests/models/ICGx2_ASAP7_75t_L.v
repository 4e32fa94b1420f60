// Behavioural model of the kit's integrated clock gate ICGx2_ASAP7_75t_L, for the project's own
// simulations; the kit has no Verilog model of its LVT cells. A latch, open while CLK is low, holds
// ENA | SE, and GCLK is CLK ANDed with it, as the cell's Liberty function states.
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg held;

  always_latch begin
    if (!CLK) held = ENA | SE;
  end

  assign GCLK = CLK & held;

endmodule
