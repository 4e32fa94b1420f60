// Clock gate as a plain wire, for the RTL-to-RTL proof where the banks load by enable.
module dru_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
