// Behavioural model of fakeregfile_128x64

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic        wclk,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  // Place an optional cell fault, given for macro N (numbered as in
  // BIST_RESULT) as +sram_faultN=KIND,ROW,BIT,VICTIM. KIND 0 and 1 hold
  // the bit at that value, in every row when ROW is -1. KIND 2 sets the bit
  // in row VICTIM whenever a write raises it in ROW (a coupling fault).
  // KIND 3 reads the bit as bit VICTIM of the same word (a bridge), which
  // March C- with solid data cannot see.
  int fault_kind = -1;
  int fault_row = 0;
  /* verilator lint_off UNUSEDSIGNAL */
  int fault_bit = 0;
  int fault_victim = 0;
  /* verilator lint_on UNUSEDSIGNAL */

  initial begin
    string path;
    string text;
    int number;
    path = $sformatf("%m");
    number = -1;
    for (int i = 0; i + 5 < path.len(); i++) begin
      if (number < 0 && path.substr(i, i + 5) == "g_ram[") begin
        number = int'(path[i + 6]) - int'("0");
      end
    end
    if (number >= 0 && $value$plusargs($sformatf("sram_fault%0d=%%s", number), text)) begin
      if ($sscanf(text, "%d,%d,%d,%d", fault_kind, fault_row, fault_bit, fault_victim) != 4) begin
        $fatal(1, "unreadable +sram_fault%0d=%s", number, text);
      end
      $display("sram model: fault %s in macro %0d (%s)", text, number, path);
    end
  end

  function automatic logic [63:0] stuck(input int row, input logic [63:0] word);
    logic [63:0] result;
    result = word;
    if ((fault_kind == 0 || fault_kind == 1) && (fault_row < 0 || fault_row == row)) begin
      result[fault_bit] = fault_kind[0];
    end
    if (fault_kind == 3 && (fault_row < 0 || fault_row == row)) begin
      result[fault_bit] = word[fault_victim];
    end
    return result;
  endfunction

  // write the bits that the mask selects
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (fault_kind == 2 && int'(waddr_in) == fault_row && wmask_in[fault_bit] && wdata_in[fault_bit]
          && !mem[waddr_in][fault_bit]) begin
        mem[fault_victim][fault_bit] <= 1'b1;
      end
    end
  end

  // read on the rising edge; a read of the row being written returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= stuck(int'(raddr_in), mem[raddr_in]);
    end
  end

endmodule
