// Two-input select whose select input passes only its last gate, kept as cells of its own by synthesis.
module dru_late_select (
  input  logic select,
  input  logic chosen,
  input  logic other,
  output logic out
);

  assign out = select ? chosen : other;

endmodule
