// Lunette-LL bench: clock gate check
//
// Registers that share a load enable are clocked through the
// lunette_clock_gate wrapper (specification, Clock gating): its gated clock
// is its clock with the disabled pulses left out, so every rising edge of
// the gated clock comes with a rising edge of the clock. The check is bound
// into every wrapper and fails the run at a gated edge while the clock is
// low. It has no target in a flattened netlist.

module lunette_tb_clock_gate_check (
  input logic clk,
  input logic gated_clk
);

  always @(posedge gated_clk) begin
    if (clk !== 1'b1) begin
      $display("BENCH FAIL clock gate %m: gated clock rose while its clock was %b at %0t", clk, $time);
    end
  end

endmodule

bind lunette_clock_gate lunette_tb_clock_gate_check u_tb_clock_gate_check (
  .clk (clk),
  .gated_clk (gated_clk)
);
