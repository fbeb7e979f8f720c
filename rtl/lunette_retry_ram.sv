// Retry buffer SRAM wrapper

module lunette_retry_ram
  import lunette_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  // functional port
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // memory BIST
  input  bist_req_t   bist,
  output logic [63:0] bist_rdata
);

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  // give the port to BIST while it asks
  assign macro_enable = bist.enable || enable;
  assign macro_write = bist.enable ? bist.write : write;
  assign macro_addr = bist.enable ? bist.addr : addr;
  assign macro_write_data = bist.enable ? bist.wdata : write_data;

  fakeram_256x64 u_ram (
    .rd_out  (macro_read_data),
    .addr_in (macro_addr),
    .we_in   (macro_write),
    .wd_in   (macro_write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

  // Register the read data only after a read. The register then holds the
  // row until the next read, which the replay relies on, because a write
  // also changes the macro output.
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_pending <= macro_enable && !macro_write;
  end

  lunette_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

  assign bist_rdata = read_data;

endmodule
