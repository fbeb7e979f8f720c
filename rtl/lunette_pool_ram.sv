// VNA pool SRAM wrapper

module lunette_pool_ram
  import lunette_pkg::*;
(
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  bist_req_t   bist,
  output logic [63:0] bist_rdata
);

  logic        macro_read_enable;
  logic [6:0]  macro_read_addr;
  logic        macro_write_enable;
  logic [6:0]  macro_write_addr;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;
  logic [63:0] macro_read_data;
  logic [63:0] data_q;
  logic        unused_bist_addr;

  // give both ports to BIST while it runs
  assign macro_read_enable = bist.enable ? !bist.write : read_enable;
  assign macro_read_addr = bist.enable ? bist.addr[6:0] : read_addr;
  assign macro_write_enable = bist.enable ? bist.write : write_enable;
  assign macro_write_addr = bist.enable ? bist.addr[6:0] : write_addr;
  assign macro_write_data = bist.enable ? bist.wdata : write_data;
  assign macro_write_mask = bist.enable ? '1 : write_mask;
  assign unused_bist_addr = bist.addr[7];

  fakeregfile_128x64 u_macro (
    .rdata_out (macro_read_data),
    .raddr_in  (macro_read_addr),
    .ren_in    (macro_read_enable),
    .rclk      (clk),
    .waddr_in  (macro_write_addr),
    .wen_in    (macro_write_enable),
    .wclk      (clk),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask)
  );

  // Load the data register every cycle. The macro holds its output between
  // reads, so the register keeps the last word read without an enable.
  always_ff @(posedge clk) begin
    data_q <= macro_read_data;
  end

  assign read_data = data_q;
  assign bist_rdata = data_q;

endmodule
