// Test-mode bypass of a reset synchronizer, kept as cells of its own by synthesis.
module dru_reset_mux (
  input  logic scan_mode,
  input  logic pin_reset,
  input  logic sync_reset,
  output logic reset
);

  // One gate for each input, so that scan_mode = 0 alone holds the pin's gate at 0. A single
  // multiplexer gate may carry a consensus term that still passes the pin.
  logic pin_selected;
  logic sync_selected;

  assign pin_selected = scan_mode & pin_reset;
  assign sync_selected = ~scan_mode & sync_reset;
  assign reset = pin_selected | sync_selected;

endmodule
