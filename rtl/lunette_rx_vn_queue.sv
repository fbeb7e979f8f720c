// VN0 and VN1 class queue

module lunette_rx_vn_queue
  import lunette_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             clear,

  // arrivals of this queue's network and class
  input  logic [3:0]       arrival_hit,
  input  logic [3:0][1:0]  arrival_index,
  input  logic [3:0]       arrival_stored,
  input  logic [3:0][63:0] arrival_body,

  // head flits for the output stage
  input  logic [2:0]       read_count,
  output logic [4:0]       flit_count,
  output logic [1:0]       read_bank,
  output logic [3:0][63:0] bank_head
);

  // Flit n of the queue sits in bank n mod 4, so four consecutive flits
  // always use four different banks.
  localparam int ROWS = DEPTH / 4;
  localparam int ROW_BITS = (ROWS > 2) ? 2 : 1;

  logic [ROW_BITS-1:0]      read_row;
  logic [ROW_BITS-1:0]      write_row;
  logic [1:0]               write_bank;
  logic [3:0][ROW_BITS-1:0] head_row;
  logic [3:0][ROW_BITS-1:0] load_row;
  logic [3:0][63:0]         bank_data;
  logic [3:0]               bank_load;
  logic [2:0]               arrivals;
  logic                     arrival_any;
  logic [3:0]               bank_free;
  logic [2:0]               stored;
  logic [2:0]               bypassed;
  logic [2:0]               read_advance;
  logic                     empty;
  logic [4:0]               next_count;
  logic [2:0]               read_sum;
  logic [2:0]               write_sum;

  // step a row pointer with wrap-around
  function automatic logic [ROW_BITS-1:0] step_row(input logic [ROW_BITS-1:0] row);
    return (row == ROW_BITS'(ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  // Route each arrival to its bank. While the stream has arrivals, each bank
  // loads its next write row if that row is free, whether or not a flit
  // lands there. A free row is written again before the read pointer
  // reaches it, and an empty queue's bypassed flits are skipped by both
  // pointers, so the gate enables need neither the arrival count nor the
  // bypass decision.
  always_comb begin
    arrival_any = |arrival_hit;
    for (int b = 0; b < 4; b++) begin
      bank_data[b] = '0;
      for (int j = 0; j < 4; j++) begin
        if (arrival_hit[j] && (2'(write_bank + arrival_index[j]) == 2'(b))) begin
          bank_data[b] = bank_data[b] | arrival_body[j];
        end
      end
      bank_free[b] = ({1'b0, flit_count} + 6'(2'(2'(b) - write_bank))) < 6'(DEPTH);
      bank_load[b] = arrival_any && bank_free[b];
      load_row[b] = (2'(b) < write_bank) ? step_row(write_row) : write_row;
      head_row[b] = (2'(b) < read_bank) ? step_row(read_row) : read_row;
    end
  end

  // store and read the banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [ROWS-1:0][63:0] entry;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic        entry_clock;
      logic [63:0] body_q;

      lunette_clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_load[b] && (load_row[b] == ROW_BITS'(r))),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        body_q <= bank_data[b];
      end

      assign entry[r] = body_q;
    end

    assign bank_head[b] = entry[head_row[b]];
  end

  // Bypassed arrivals are counted in as written and out as read, which
  // keeps both pointers in step while the queue is empty. Only an empty
  // queue can bypass, and a queue that holds flits stores all its arrivals,
  // so the bypass decision reaches only the empty branch.
  always_comb begin
    arrivals = '0;
    stored = '0;
    for (int j = 0; j < 4; j++) begin
      arrivals = arrivals + {2'b00, arrival_hit[j]};
      stored = stored + {2'b00, arrival_hit[j] && arrival_stored[j]};
    end
    bypassed = arrivals - stored;
    empty = (flit_count == 5'd0);
    read_advance = empty ? bypassed : read_count;
    read_sum = {1'b0, read_bank} + read_advance;
    write_sum = {1'b0, write_bank} + arrivals;
    next_count = empty ? 5'(stored) : (flit_count + 5'(arrivals) - 5'(read_count));
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_row <= '0;
      read_bank <= '0;
      write_row <= '0;
      write_bank <= '0;
      flit_count <= '0;
    end else begin
      read_bank <= read_sum[1:0];
      if (read_sum[2]) begin
        read_row <= step_row(read_row);
      end
      write_bank <= write_sum[1:0];
      if (write_sum[2]) begin
        write_row <= step_row(write_row);
      end
      flit_count <= next_count;
    end
  end

  // the credit rule keeps the queue within its depth
  no_overflow: assert property (@(posedge clk) disable iff (rst || clear)
    ({2'b00, flit_count} + 7'(stored) - 7'(read_count)) <= 7'(DEPTH));
  read_in_range: assert property (@(posedge clk) disable iff (rst || clear)
    {2'b00, read_count} <= flit_count);
  bypass_when_empty: assert property (@(posedge clk) disable iff (rst || clear)
    (bypassed == 3'd0) || (empty && (read_count == 3'd0)));

endmodule
