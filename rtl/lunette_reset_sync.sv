// Reset synchronizer

module lunette_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  logic rst_n_meta;
  logic rst_n_sync;

  // Sample the reset like any asynchronous input, since no scan flop has an
  // asynchronous reset. Assertion reaches the domain within two cycles.
  always_ff @(posedge clk) begin
    rst_n_meta <= rst_n_async;
    rst_n_sync <= rst_n_meta;
  end

  // bypass in scan mode
  assign rst = scan_mode ? !rst_n_async : !rst_n_sync;

endmodule
