// VNA write staging store

module lunette_rx_staging
  import lunette_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             clear,

  // VNA arrivals in slot order
  input  logic [3:0]       arrival_valid,
  input  logic [3:0][2:0]  arrival_class,
  input  logic [3:0][1:0]  arrival_index,
  input  logic [3:0]       arrival_stored,
  input  logic [3:0][63:0] arrival_body,

  // direct read by the output stage
  input  logic [5:0]       read_grant,
  input  logic [2:0]       read_count,
  output logic [3:0][63:0] read_body,

  // row write into the pool
  input  logic             free_any,
  output logic             write_request,
  output logic [2:0]       write_class,
  output logic [3:0][63:0] write_body,
  output logic [5:0][4:0]  class_count
);

  // Arrivals of a row-write cycle go to free entries and never to the four
  // entries being written, so each entry's gate enable is its own valid bit.
  // At most 22 flits are staged, so 26 entries leave four free in every cycle.
  localparam int ENTRIES = 26;

  // Each entry carries a tag that counts flits of its class in arrival
  // order. Its rank within the class is the tag less the class head tag, so
  // no entry changes when flits ahead of it leave.
  logic [ENTRIES-1:0]        valid;
  logic [2:0]                entry_class [ENTRIES];
  logic [4:0]                entry_tag [ENTRIES];
  logic [63:0]               entry_body [ENTRIES];
  logic [5:0][4:0]           head_tag;
  logic [5:0][4:0]           tail_tag;

  logic [4:0]                rank [ENTRIES];
  logic [5:0]                class_hit [ENTRIES];
  logic [5:0]                full_row;
  logic [5:0]                winner;
  logic [ENTRIES-1:0]        write_hit;
  logic [ENTRIES-1:0]        read_select;
  logic [ENTRIES-1:0]        read_remove;

  // arrivals by their order among VNA arrivals
  logic [1:0]                arrival_rank [4];
  logic [3:0]                rank_hit [4];
  logic [3:0]                rank_valid;
  logic [3:0]                rank_stored;
  logic [2:0]                rank_class [4];
  logic [4:0]                rank_tag [4];
  logic [63:0]               rank_body [4];

  // free entries in index order
  logic [3:0]                free_prefix [ENTRIES];
  logic [3:0]                free_before [ENTRIES];
  logic [ENTRIES-1:0]        free_target;
  logic [1:0]                free_order [ENTRIES];

  // entry loads
  logic                      arrival_any;
  logic [ENTRIES-1:0]        entry_open;
  logic [1:0]                slot [ENTRIES];
  logic [ENTRIES-1:0]        load;
  logic [ENTRIES-1:0]        load_stored;
  logic [ENTRIES-1:0]        entry_clock;

  // per-class bookkeeping
  logic [2:0]                arrivals [6];
  logic [2:0]                stored [6];
  logic [2:0]                bypassed [6];
  logic [2:0]                removed [6];
  logic [5:0]                read_fits;
  logic [5:0]                exclusive;

  // add two counts held as thermometer codes, saturating at four
  function automatic logic [3:0] add_thermometer(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return sum;
  endfunction

  // rank each entry within its class
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      rank[e] = entry_tag[e] - head_tag[entry_class[e]];
      for (int c = 0; c < 6; c++) begin
        class_hit[e][c] = valid[e] && (entry_class[e] == 3'(c));
      end
    end
  end

  // pick the class with the most staged flits, lowest class on a tie
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      full_row[c] = (class_count[c] >= 5'd4);
      winner[c] = full_row[c];
      for (int d = 0; d < 6; d++) begin
        if (d < c) begin
          winner[c] = winner[c] && (class_count[c] > class_count[d]);
        end else if (d > c) begin
          winner[c] = winner[c] && (class_count[c] >= class_count[d]);
        end
      end
    end
  end

  assign write_request = (|full_row) && free_any;

  always_comb begin
    write_class = '0;
    for (int c = 0; c < 6; c++) begin
      write_class = write_class | (winner[c] ? 3'(c) : 3'd0);
    end
  end

  // gather the four oldest flits of the row class
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_hit[e] = write_request && (|(class_hit[e] & winner)) && (rank[e] < 5'd4);
    end
    for (int p = 0; p < 4; p++) begin
      write_body[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        write_body[p] = write_body[p] | ((write_hit[e] && (rank[e][1:0] == 2'(p))) ? entry_body[e] : 64'd0);
      end
    end
  end

  // gather the oldest flits of the class read directly
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      read_select[e] = |(class_hit[e] & read_grant);
      read_remove[e] = read_select[e] && (rank[e] < {2'b00, read_count});
    end
    for (int p = 0; p < 4; p++) begin
      read_body[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        read_body[p] = read_body[p] | ((read_select[e] && (rank[e] == 5'(p))) ? entry_body[e] : 64'd0);
      end
    end
  end

  // order the arrivals
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      arrival_rank[j] = '0;
      for (int i = 0; i < j; i++) begin
        arrival_rank[j] = arrival_rank[j] + {1'b0, arrival_valid[i]};
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        rank_hit[i][j] = arrival_valid[j] && (arrival_rank[j] == 2'(i));
      end
    end
    for (int i = 0; i < 4; i++) begin
      rank_valid[i] = |rank_hit[i];
      rank_stored[i] = |(rank_hit[i] & arrival_stored);
      rank_class[i] = '0;
      rank_tag[i] = '0;
      rank_body[i] = '0;
      for (int j = 0; j < 4; j++) begin
        rank_class[i] = rank_class[i] | (rank_hit[i][j] ? arrival_class[j] : 3'd0);
        rank_tag[i] = rank_tag[i] | (rank_hit[i][j] ? tail_tag[arrival_class[j]] + 5'(arrival_index[j]) : 5'd0);
        rank_body[i] = rank_body[i] | (rank_hit[i][j] ? arrival_body[j] : 64'd0);
      end
    end
  end

  // number the free entries, in log depth
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_prefix[e] = {3'b000, !valid[e]};
    end
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      for (int e = ENTRIES - 1; e >= step; e--) begin
        free_prefix[e] = add_thermometer(free_prefix[e], free_prefix[e - step]);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      free_before[e] = (e == 0) ? 4'b0000 : free_prefix[e - 1];
      free_target[e] = !valid[e] && !free_before[e][3];
      free_order[e] = {free_before[e][1], (free_before[e][0] && !free_before[e][1]) || free_before[e][2]};
    end
  end

  // Clock every free entry while VNA flits arrive, whether or not it is given
  // one. Only the valid bit waits for the free numbering and the bypass
  // decision, which keeps those off the gate enable.
  assign arrival_any = |arrival_valid;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_open[e] = !valid[e] && arrival_any;
      slot[e] = free_order[e];
      load[e] = free_target[e] && rank_valid[slot[e]];
      load_stored[e] = rank_stored[slot[e]];
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    lunette_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_open[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [2:0]  class_q;
    logic [4:0]  tag_q;
    logic [63:0] body_q;

    always_ff @(posedge entry_clock[e]) begin
      class_q <= rank_class[slot[e]];
      tag_q <= rank_tag[slot[e]];
      body_q <= rank_body[slot[e]];
    end

    assign entry_class[e] = class_q;
    assign entry_tag[e] = tag_q;
    assign entry_body[e] = body_q;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~write_hit & ~read_remove) | (load & load_stored);
    end
  end

  // count arrivals and departures per class
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      arrivals[c] = '0;
      stored[c] = '0;
      bypassed[c] = '0;
      for (int j = 0; j < 4; j++) begin
        arrivals[c] = arrivals[c] + {2'b00, arrival_valid[j] && (arrival_class[j] == 3'(c))};
        stored[c] = stored[c] + {2'b00, arrival_valid[j] && arrival_stored[j] && (arrival_class[j] == 3'(c))};
        bypassed[c] = bypassed[c] + {2'b00, arrival_valid[j] && !arrival_stored[j] && (arrival_class[j] == 3'(c))};
      end
      removed[c] = (write_request && winner[c]) ? 3'd4 : (read_grant[c] ? read_count : 3'd0);
      read_fits[c] = ({2'b00, read_count} <= class_count[c]);
      exclusive[c] = (removed[c] == 3'd0) || (bypassed[c] == 3'd0);
    end
  end

  // Bypassed arrivals pass through the class order like stored ones, so the
  // head tag also moves past them. A class bypasses only while it is empty
  // and loses flits only while it is not, so the two counts never add, and
  // a class that holds flits stores all its arrivals.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      class_count <= '0;
      head_tag <= '0;
      tail_tag <= '0;
    end else begin
      for (int c = 0; c < 6; c++) begin
        if (class_count[c] == 5'd0) begin
          class_count[c] <= 5'(stored[c]);
        end else begin
          class_count[c] <= class_count[c] + 5'(arrivals[c]) - 5'(removed[c]);
        end
        head_tag[c] <= head_tag[c] + 5'(removed[c] | bypassed[c]);
        tail_tag[c] <= tail_tag[c] + 5'(arrivals[c]);
      end
    end
  end

  // check capacity and exclusive use of each class
  no_overflow: assert property (@(posedge clk) disable iff (rst || clear)
    $countones(arrival_valid) <= $countones(~valid));
  read_not_written: assert property (@(posedge clk) disable iff (rst || clear)
    !(write_request && |(read_grant & winner) && (read_count != 3'd0)));
  remove_or_bypass: assert property (@(posedge clk) disable iff (rst || clear)
    &exclusive);
  read_in_range: assert property (@(posedge clk) disable iff (rst || clear)
    !(|(read_grant & ~read_fits)));

endmodule
