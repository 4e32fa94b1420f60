// Open cycles of every clock gate over a testbench run, bound into each gate.
module dru_gate_duty (
  input logic clk,
  input logic enable
);

  longint unsigned cycles;
  longint unsigned open_cycles;

  initial begin
    cycles = 0;
    open_cycles = 0;
  end

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1)
      open_cycles++;
  end

  final $display("GATE_DUTY %m %0d %0d", open_cycles, cycles);

endmodule

bind dru_clock_gate dru_gate_duty u_duty (
  .clk    (clk),
  .enable (enable)
);
