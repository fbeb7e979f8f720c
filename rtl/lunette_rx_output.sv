// Receive output selection and register

module lunette_rx_output
  import lunette_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic [2:0]             width_count,
  input  logic [5:0]             ready_middle,
  input  logic [5:0]             ready_late,

  // arrivals in slot order, with the stream of each valid one
  input  logic [3:0]             arrival_valid,
  input  logic [3:0][17:0]       arrival_stream,
  input  logic [3:0][71:0]       arrival_flit,

  // stored flits
  input  logic [11:0][4:0]       queue_count,
  input  logic [11:0][1:0]       queue_read_bank,
  input  logic [11:0][3:0][63:0] queue_head,
  input  logic [5:0][4:0]        staging_count,
  input  logic [3:0][63:0]       staging_body,
  input  logic [5:0]             pool_busy,
  input  logic                   free_any,

  // pool rows shown in the next two cycles
  input  logic                   row_next,
  input  logic                   row_valid,
  input  logic [1:0]             row_offset,
  input  logic [2:0]             row_count,
  input  logic [3:0][79:0]       row_flit,

  // decisions for the storage
  output logic [17:0]            stored_choice,
  output logic [2:0]             stored_count,
  output logic [3:0]             bypass,
  output logic                   stream_waiting,

  // protocol layer
  output logic [3:0]             pl_rx_valid,
  output logic [287:0]           pl_rx_flit,
  output logic [2:0]             vna_release,
  output logic [1:0][5:0][2:0]   vn_release,
  output logic                   parity_error
);

  // Streams are numbered network times six plus class: VN0 0 to 5, VN1 6
  // to 11 and VNA 12 to 17. Streams below 12 are the flip-flop queues.
  logic [4:0]        stream_count [18];
  logic [17:0]       stream_empty;
  logic [17:0]       stream_request;
  logic [7:0]        class_wait [6];
  logic [5:0]        class_stale;

  // stored stream, chosen a cycle ahead
  logic [17:0]       candidate;
  logic [17:0]       durable;
  logic [17:0]       choice_request;
  logic [17:0]       choice;
  logic [17:0]       stored_grant;
  logic [4:0]        stream_left [18];
  logic [2:0]        left_avail [18];
  logic [2:0]        choice_count;
  logic [2:0]        planned_count;

  // mixed cycle
  logic [17:0]       stream_open;
  logic [2:0]        room;
  logic [3:0]        room_above;
  logic [3:0]        eligible;
  logic [1:0]        ahead [4];
  logic [3:0]        packed_valid;
  logic [68:0]       packed_flit [4];
  logic [3:0][63:0]  queue_bank;
  logic [1:0]        queue_bank_first;
  logic              grant_vna;
  logic [4:0]        grant_header;
  logic [68:0]       stored_flit [4];
  logic [68:0]       mixed_flit [4];
  logic [3:0]        mixed_valid;

  // pool cycle
  logic [79:0]       pool_flit [4];
  logic [3:0]        pool_valid;
  logic [3:0]        parity_mismatch;

  // next output
  logic [3:0]        next_valid;
  logic [68:0]       next_flit [4];
  logic [2:0]        release_count [18];
  logic              arrival_any;
  logic [3:0]        slot_open;
  logic [2:0]        next_vna_release;
  logic [35:0]       next_vn_release;
  logic [71:0]       arrival_word [4];
  logic [17:0]       arrival_hit [4];

  // copy the arrivals into plain arrays
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      arrival_word[j] = arrival_flit[j];
      arrival_hit[j] = arrival_stream[j];
    end
  end

  // describe each stream
  always_comb begin
    for (int s = 0; s < 18; s++) begin
      stream_count[s] = (s < 12) ? queue_count[s % 12] : staging_count[s % 6];
      stream_empty[s] = (stream_count[s] == 5'd0) && ((s < 12) || !pool_busy[s % 6]);
      stream_request[s] = (stream_count[s] != 5'd0) && ready_late[s % 6];
      // A VNA class with a full row waits for its row write while a pool row
      // is free. With no row free it is read directly, so that it cannot
      // wait for rows held by classes that are not ready.
      if (s >= 12) begin
        stream_request[s] = stream_request[s] && !pool_busy[s % 6] && !((stream_count[s] >= 5'd4) && free_any);
      end
    end
  end

  // Time how long each VNA class has waited for a mixed cycle. The timer
  // advances by the width, so that a class turns stale after 32, 64 or 128
  // cycles. A class that waits this long gets few flits, so it will rarely
  // fill a row and vanish before the cycle given up for it arrives.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      if (rst || clear || !stream_request[12 + c]) begin
        class_wait[c] <= '0;
      end else if (!class_wait[c][7]) begin
        class_wait[c] <= class_wait[c] + 8'(width_count);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      class_stale[c] = class_wait[c][7];
    end
  end

  // Choose the stored stream of the next mixed cycle now, with the ready
  // value that the output stage will use then, and fix how many of its
  // flits go. The count left after this cycle's read is a lower bound for
  // the next cycle, since flits only arrive in between. Queues and stale
  // classes go first, because a pool cycle is given up only for them: a
  // queue cannot empty before that cycle, and a stale class rarely does.
  always_comb begin
    for (int s = 0; s < 18; s++) begin
      stream_left[s] = stream_count[s] - (stored_grant[s] ? 5'(stored_count) : 5'd0);
      left_avail[s] = (stream_left[s] < 5'(width_count)) ? stream_left[s][2:0] : width_count;
      candidate[s] = (stream_left[s] != 5'd0) && ready_middle[s % 6] && !row_next;
      if (s >= 12) begin
        candidate[s] = candidate[s] && !pool_busy[s % 6] && !((stream_count[s] >= 5'd4) && free_any);
        durable[s] = class_stale[s % 6];
      end else begin
        durable[s] = 1'b1;
      end
    end
    choice_request = (|(candidate & durable)) ? (candidate & durable) : candidate;
  end

  lunette_rx_arbiter #(
    .WIDTH (18)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (choice_request),
    .served  (stored_grant),
    .grant   (choice)
  );

  always_comb begin
    choice_count = '0;
    for (int s = 0; s < 18; s++) begin
      choice_count = choice_count | (choice[s] ? left_avail[s] : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      stored_choice <= '0;
      planned_count <= '0;
    end else begin
      stored_choice <= choice;
      planned_count <= choice_count;
    end
  end

  // Serve the chosen stream unless its VNA class now has a full row, which
  // the staging store may be writing to the pool in this cycle. A count
  // planned before the width narrowed is cut to the width, and the flits
  // left over stay in their queue or staging class.
  always_comb begin
    for (int s = 0; s < 18; s++) begin
      stored_grant[s] = stored_choice[s];
      if (s >= 12) begin
        stored_grant[s] = stored_grant[s] && !((stream_count[s] >= 5'd4) && free_any);
      end
    end
    stored_count = '0;
    if (|stored_grant) begin
      stored_count = (planned_count < width_count) ? planned_count : width_count;
    end
    grant_header = '0;
    for (int s = 0; s < 18; s++) begin
      grant_header = grant_header | (stored_choice[s] ? {2'(s / 6), 3'(s % 6)} : 5'd0);
    end
    grant_vna = |stored_choice[17:12];
  end

  // read the chosen queue's banks from its head
  always_comb begin
    queue_bank = '0;
    queue_bank_first = '0;
    for (int q = 0; q < 12; q++) begin
      queue_bank = queue_bank | (stored_choice[q] ? queue_head[q] : '0);
      queue_bank_first = queue_bank_first | (stored_choice[q] ? queue_read_bank[q] : 2'd0);
    end
    for (int m = 0; m < 4; m++) begin
      stored_flit[m][68:64] = grant_header;
      stored_flit[m][63:0] = grant_vna ? staging_body[m] : queue_bank[2'(queue_bank_first + 2'(m))];
    end
  end

  // Find the arrivals that can pass storage. Stream state, ready and the
  // room left after the stored flits are all known before the arrivals, so
  // each arrival only tests its place among the eligible ones.
  always_comb begin
    for (int s = 0; s < 18; s++) begin
      stream_open[s] = stream_empty[s] && ready_late[s % 6] && !row_valid;
    end
    room = width_count - stored_count;
    for (int k = 0; k < 4; k++) begin
      room_above[k] = (room > 3'(k));
    end
    for (int j = 0; j < 4; j++) begin
      eligible[j] = |(arrival_stream[j] & stream_open);
    end
    for (int j = 0; j < 4; j++) begin
      ahead[j] = '0;
      for (int i = 0; i < j; i++) begin
        ahead[j] = ahead[j] + {1'b0, eligible[i]};
      end
      bypass[j] = eligible[j] && room_above[ahead[j]];
    end
  end

  // pack the eligible arrivals, then place them behind the stored flits
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      packed_valid[p] = 1'b0;
      packed_flit[p] = '0;
      for (int j = 0; j < 4; j++) begin
        if (eligible[j] && (ahead[j] == 2'(p))) begin
          packed_valid[p] = 1'b1;
          packed_flit[p] = packed_flit[p] | arrival_word[j][68:0];
        end
      end
    end
    for (int m = 0; m < 4; m++) begin
      mixed_valid[m] = 1'b0;
      mixed_flit[m] = stored_flit[m];
      if (3'(m) >= stored_count) begin
        mixed_valid[m] = packed_valid[2'(3'(m) - stored_count)] && (3'(m) < width_count);
        mixed_flit[m] = packed_flit[2'(3'(m) - stored_count)];
      end else begin
        mixed_valid[m] = 1'b1;
      end
    end
  end

  // take the pool row from its offset and check its parity
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      pool_flit[m] = row_flit[2'(row_offset + 2'(m))];
      pool_valid[m] = (3'(m) < row_count);
      parity_mismatch[m] = pool_valid[m] && (parity8(pool_flit[m][71:0]) != pool_flit[m][79:72]);
    end
  end

  // choose the cycle's source
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      next_valid[m] = row_valid ? pool_valid[m] : mixed_valid[m];
      next_flit[m] = row_valid ? pool_flit[m][68:0] : mixed_flit[m];
    end
  end

  // count the flits shown per stream
  always_comb begin
    for (int s = 0; s < 18; s++) begin
      release_count[s] = stored_grant[s] ? stored_count : 3'd0;
      for (int j = 0; j < 4; j++) begin
        release_count[s] = release_count[s] + {2'b00, bypass[j] && arrival_hit[j][s]};
      end
    end
    next_vna_release = grant_vna ? stored_count : 3'd0;
    for (int j = 0; j < 4; j++) begin
      next_vna_release = next_vna_release + {2'b00, bypass[j] && arrival_word[j][68]};
    end
    if (row_valid) begin
      next_vna_release = row_count;
    end
    for (int q = 0; q < 12; q++) begin
      next_vn_release[3*q +: 3] = row_valid ? 3'd0 : release_count[q];
    end
  end

  // register the outputs
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pl_rx_valid <= '0;
      vna_release <= '0;
      vn_release <= '0;
      parity_error <= 1'b0;
      stream_waiting <= 1'b0;
    end else begin
      pl_rx_valid <= next_valid;
      vna_release <= next_vna_release;
      vn_release <= next_vn_release;
      parity_error <= row_valid && (|parity_mismatch);
      stream_waiting <= (|stream_request[11:0]) || (|class_stale);
    end
  end

  // Open a slot register in every cycle that may fill it, from registered
  // state and the presence of arrivals. Only pl_rx_valid waits for the
  // bypass decision, so a slot that is not valid may show a stale or unused
  // payload.
  assign arrival_any = |arrival_valid;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      slot_open[m] = row_valid ? pool_valid[m] : ((3'(m) < planned_count) || ((3'(m) < width_count) && arrival_any));
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_slot
    logic        slot_clock;
    logic [68:0] flit_q;

    lunette_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_open[m]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      flit_q <= next_flit[m];
    end

    assign pl_rx_flit[72*m +: 72] = {3'b000, flit_q};
  end

  // check the width limit and the slot enables
  slot_open_cover: assert property (@(posedge clk) disable iff (rst || clear)
    (next_valid & ~slot_open) == 4'd0);
  width_limit: assert property (@(posedge clk) disable iff (rst || clear)
    row_valid ? (row_count <= width_count) : ({1'b0, stored_count} + 4'($countones(bypass)) <= {1'b0, width_count}));
  valid_within_width: assert property (@(posedge clk) disable iff (rst || clear)
    4'($countones(next_valid)) <= {1'b0, width_count});

endmodule
