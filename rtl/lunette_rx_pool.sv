// VNA pool row lists and access

module lunette_rx_pool
  import lunette_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             clear,
  input  logic [2:0]       width_count,
  input  logic [5:0]       ready_early,
  input  logic             stream_waiting,

  // row write from the staging store
  input  logic             write_request,
  input  logic [2:0]       write_class,
  input  logic [3:0][63:0] write_body,
  output logic             free_any,
  output logic [5:0]       class_busy,

  // rows shown in the next two cycles
  output logic             row_next,
  output logic             row_valid,
  output logic [1:0]       row_offset,
  output logic [2:0]       row_count,
  output logic [3:0][79:0] row_flit,

  // memory BIST
  input  bist_req_t        bist,
  output logic [4:0][63:0] bist_rdata
);

  localparam int STREAK_BITS = 5;

  // row lists
  logic [5:0]             nonempty;
  logic [5:0][6:0]        head;
  logic [5:0][6:0]        tail;
  logic [5:0][1:0]        offset;
  logic [127:0][6:0]      next_row;
  logic [127:0]           free_rows;
  logic [7:0]             free_count;
  logic                   free_any_q;

  // read choice
  logic [STREAK_BITS-1:0] streak;
  logic [STREAK_BITS-1:0] streak_next;
  logic                   streak_full;
  logic [5:0]             last_part;
  logic                   yield;
  logic [5:0]             read_request;
  logic [5:0]             grant;
  logic [5:0]             grant_q;
  logic                   read_go;
  logic [6:0]             read_row;
  logic [1:0]             read_offset;
  logic [2:0]             remaining;
  logic [2:0]             read_count;
  logic [5:0]             pop;
  logic                   read_last;
  logic [6:0]             pop_next;

  // read pipeline
  logic                   first_valid;
  logic [2:0]             first_class;
  logic [6:0]             first_row;
  logic [1:0]             first_offset;
  logic [2:0]             first_count;
  logic                   first_last;
  logic                   second_valid;
  logic [2:0]             second_class;
  logic [6:0]             second_row;
  logic [1:0]             second_offset;
  logic [2:0]             second_count;
  logic                   second_last;

  // rows cut short by a narrower width
  logic                   shortened;
  logic [5:0]             rewind_first;
  logic [5:0]             rewind_second;
  logic [1:0]             rewind_offset;
  logic                   row_done;
  logic [5:0]             row_freed;
  logic [5:0]             held;

  // write stage
  logic [6:0]             alloc_row;
  logic                   stage_valid;
  logic [2:0]             stage_class;
  logic [6:0]             stage_row;
  logic [3:0][63:0]       stage_body;
  logic                   stage_clock;
  logic [5:0]             append;
  logic [5:0]             single;
  logic                   link_write;
  logic [6:0]             stage_tail;
  logic [2:0]             grant_class;
  logic [319:0]           stage_bits;
  logic [319:0]           read_bits;
  logic [4:0][63:0]       read_data;

  // set every bit at and above the lowest set bit, in log depth
  function automatic logic [127:0] fill_up(input logic [127:0] bits);
    logic [127:0] result;
    result = bits;
    for (int step = 1; step < 128; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // index of the lowest set bit
  function automatic logic [6:0] lowest_index(input logic [127:0] bits);
    logic [127:0] one_hot;
    logic [6:0]   index;
    one_hot = bits & ~(fill_up(bits) << 1);
    index = '0;
    for (int i = 0; i < 128; i++) begin
      index = index | (one_hot[i] ? 7'(i) : 7'd0);
    end
    return index;
  endfunction

  // Give a mixed cycle after a long run of pool rows. A waiting queue is
  // still there when that cycle comes, because pool cycles cannot drain it
  // and the ready value used is the same.
  assign yield = stream_waiting && streak_full;
  assign read_request = nonempty & ready_early & {6{!yield && !shortened}};

  lunette_rx_arbiter #(
    .WIDTH (6)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (read_request),
    .served  (grant_q),
    .grant   (grant)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= '0;
    end else begin
      grant_q <= grant;
    end
  end

  // select the head row of the granted class
  always_comb begin
    read_row = '0;
    read_offset = '0;
    for (int c = 0; c < 6; c++) begin
      read_row = read_row | (grant[c] ? head[c] : 7'd0);
      read_offset = read_offset | (grant[c] ? offset[c] : 2'd0);
    end
  end

  // A row can be left part-read by a narrower width before a kept-state
  // re-init, so the count is limited by the flits left in the row.
  assign read_go = |grant;
  assign remaining = 3'd4 - {1'b0, read_offset};
  assign read_count = (width_count < remaining) ? width_count : remaining;

  // tell ahead of the grant which classes finish their head row
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      last_part[c] = ({1'b0, width_count} >= (4'd4 - {2'b00, offset[c]}));
    end
  end

  assign pop = grant & last_part;
  assign read_last = |pop;
  assign pop_next = next_row[read_row];

  // A row read at a wider width than the one now applied shows only the
  // width's flits. Its rest and the read behind it go back to the heads of
  // their lists, which still hold them, because rows are freed only after
  // their last flit is shown.
  assign shortened = second_valid && (second_count > width_count);
  assign rewind_offset = second_offset + width_count[1:0];
  assign row_done = second_valid && second_last && !shortened;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      rewind_second[c] = shortened && (second_class == 3'(c));
      rewind_first[c] = shortened && first_valid && (first_class == 3'(c));
      row_freed[c] = row_done && (second_class == 3'(c));
    end
  end

  // count pool rows taken while other sources wait
  always_comb begin
    if (!stream_waiting || yield) begin
      streak_next = '0;
    end else if (read_go) begin
      streak_next = streak + 1'b1;
    end else begin
      streak_next = streak;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      streak <= '0;
      streak_full <= 1'b0;
    end else begin
      streak <= streak_next;
      streak_full <= &streak_next;
    end
  end

  // update the list of each class
  assign alloc_row = lowest_index(free_rows);
  assign free_any = free_any_q;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      append[c] = stage_valid && (stage_class == 3'(c));
      single[c] = (head[c] == tail[c]);
    end
  end

  // Link the new row behind the tail while the class holds any row, also
  // one that has left the list but is not yet freed, so that a rewind finds
  // the link. When the last row is freed in the same cycle the link lands
  // on a row that is being freed, which is harmless because a free row's
  // link is rewritten before it is read.
  assign stage_tail = tail[stage_class];
  assign link_write = stage_valid && held[stage_class];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      held <= '0;
    end else begin
      for (int c = 0; c < 6; c++) begin
        if (append[c]) begin
          held[c] <= 1'b1;
        end else if (row_freed[c] && (second_row == tail[c])) begin
          held[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      nonempty <= '0;
      offset <= '0;
    end else begin
      for (int c = 0; c < 6; c++) begin
        if (append[c] || rewind_first[c] || rewind_second[c]) begin
          nonempty[c] <= 1'b1;
        end else if (pop[c] && single[c]) begin
          nonempty[c] <= 1'b0;
        end
        if (rewind_second[c]) begin
          offset[c] <= rewind_offset;
        end else if (rewind_first[c]) begin
          offset[c] <= first_offset;
        end else if (pop[c]) begin
          offset[c] <= '0;
        end else if (grant[c]) begin
          offset[c] <= offset[c] + width_count[1:0];
        end
      end
    end
  end

  // Pointers and links need no reset, because they are read only while the
  // list that holds them is not empty.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      if (append[c]) begin
        tail[c] <= stage_row;
      end
      if (rewind_second[c]) begin
        head[c] <= second_row;
      end else if (rewind_first[c]) begin
        head[c] <= first_row;
      end else if (append[c] && (!nonempty[c] || (pop[c] && single[c]))) begin
        head[c] <= stage_row;
      end else if (pop[c]) begin
        head[c] <= pop_next;
      end
    end
    if (link_write) begin
      next_row[stage_tail] <= stage_row;
    end
  end

  // take a free row for a write and return a row after its last flit is shown
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      free_rows <= '1;
    end else begin
      if (write_request) begin
        free_rows[alloc_row] <= 1'b0;
      end
      if (row_done) begin
        free_rows[second_row] <= 1'b1;
      end
    end
  end

  // Count the free rows and register whether one is left, since the map is
  // too wide to test at the start of the staging decision.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      free_count <= 8'd128;
      free_any_q <= 1'b1;
    end else begin
      free_count <= free_count + 8'(row_done) - 8'(write_request);
      free_any_q <= row_done || (free_count >= 8'd2) || ((free_count == 8'd1) && !write_request);
    end
  end

  // busy classes, so that no later flit overtakes a row
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      class_busy[c] = nonempty[c] || (first_valid && (first_class == 3'(c))) || append[c] || rewind_second[c];
    end
  end

  // follow each read to the wrapper register
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= read_go;
      second_valid <= first_valid && !shortened;
    end
  end

  always_comb begin
    grant_class = '0;
    for (int c = 0; c < 6; c++) begin
      grant_class = grant_class | (grant[c] ? 3'(c) : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    first_class <= grant_class;
    first_row <= read_row;
    first_offset <= read_offset;
    first_count <= read_count;
    first_last <= read_last;
    second_class <= first_class;
    second_row <= first_row;
    second_offset <= first_offset;
    second_count <= first_count;
    second_last <= first_last;
  end

  assign row_next = first_valid && !shortened;
  assign row_valid = second_valid;
  assign row_offset = second_offset;
  assign row_count = shortened ? width_count : second_count;

  // stage the row write
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= write_request;
    end
  end

  lunette_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_class <= write_class;
    stage_row <= alloc_row;
    stage_body <= write_body;
  end

  // add header and parity to each flit of the row
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      stage_bits[80*p +: 72] = {3'b000, VN_VNA, stage_class, stage_body[p]};
      stage_bits[80*p+72 +: 8] = parity8({3'b000, VN_VNA, stage_class, stage_body[p]});
    end
  end

  // five macros side by side hold one row
  for (genvar m = 0; m < 5; m++) begin : g_ram
    lunette_pool_ram u_ram (
      .clk          (clk),
      .read_enable  (read_go),
      .read_addr    (read_row),
      .read_data    (read_data[m]),
      .write_enable (stage_valid),
      .write_addr   (stage_row),
      .write_data   (stage_bits[64*m +: 64]),
      .write_mask   ('1),
      .bist         (bist),
      .bist_rdata   (bist_rdata[m])
    );
  end

  // split the row into its four flits
  assign read_bits = read_data;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      row_flit[p] = read_bits[80*p +: 80];
    end
  end

  // check the list invariants
  free_row_ready: assert property (@(posedge clk) disable iff (rst)
    !write_request || free_any);
  free_count_kept: assert property (@(posedge clk) disable iff (rst)
    free_any == (|free_rows));
  staged_row_unread: assert property (@(posedge clk) disable iff (rst)
    !(read_go && stage_valid && (read_row == stage_row)));
  freed_once: assert property (@(posedge clk) disable iff (rst || clear)
    !(row_done && free_rows[second_row]));
  listed_rows_held: assert property (@(posedge clk) disable iff (rst || clear)
    (nonempty & ~held) == 6'd0);

endmodule
