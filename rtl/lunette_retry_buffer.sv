// Retry buffer and replay reads

module lunette_retry_buffer
  import lunette_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  link_config_t           link_config,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]             link_state,
  input  logic                   state_reset,

  // assembled group from stage 3
  input  logic [SLOTS-1:0][71:0] assembled_flit,

  // groups still on their way to stage 3
  input  logic                   credit_busy,

  // acknowledges and retry requests from the receive side
  // verilator lint_off UNUSEDSIGNAL
  input  rx_remote_t             rx_remote,
  // verilator lint_on UNUSEDSIGNAL

  // to the credit check
  output logic                   replay_busy,
  output logic                   retry_room,

  // to and from slot assembly
  output logic                   replay_next,
  output logic                   replay_next_position,
  input  logic                   pair_position,

  // replay group into stage 4
  output logic                   replay_valid,
  output logic [SLOTS-1:0][71:0] replay_flit,

  // memory BIST
  input  bist_req_t              bist_retry,
  output logic [4:0][63:0]       bist_retry_rdata,

  // events
  output logic                   replay_event,
  output logic                   bad_retry_event,
  output logic                   parity_error_event
);

  localparam logic [71:0] NULL_FLIT = {3'b000, VN_NULL, 67'b0};

  // a row is four entries of 72 payload bits and 8 parity bits
  localparam int ENTRY_BITS = 80;

  // free entries below which pl_tx_ready falls
  localparam int RETRY_MARGIN = 48;

  logic             link_up;
  logic [2:0]       slots_per_cycle;

  assign link_up = link_state == LINK_UP;

  always_comb begin
    case (link_config.width)
      WIDTH_HALF: slots_per_cycle = 3'd2;
      WIDTH_QUARTER: slots_per_cycle = 3'd1;
      default: slots_per_cycle = 3'd4;
    endcase
  end

  // rank the sequenced flits of stage 3

  logic [SLOTS-1:0]      assembled_protocol;
  logic [SLOTS-1:0][1:0] assembled_rank;
  logic [2:0]            assembled_count;

  always_comb begin
    assembled_count = 3'd0;
    for (int i = 0; i < SLOTS; i++) begin
      assembled_protocol[i] = !assembled_flit[i][71] && assembled_flit[i][68:67] != VN_NULL;
      assembled_rank[i] = assembled_count[1:0];
      assembled_count = assembled_count + 3'(assembled_protocol[i]);
    end
  end

  // stage two rows of four entries

  // Both rows share one data path per entry position, because one group
  // never writes the same position in both rows.
  logic [11:0]            write_seq;
  logic [7:0]             staging_load;
  logic                   protocol_any;
  logic [3:0][71:0]       position_payload;
  logic [3:0][7:0]        position_parity;
  logic [ENTRY_BITS-1:0]  staging_entry [8];
  logic                   row_complete;
  logic [7:0]             row_complete_row;
  logic                   row_complete_half;

  always_comb begin
    logic [9:0] seq;
    position_payload = '0;
    row_complete = 1'b0;
    row_complete_row = '0;
    row_complete_half = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      seq = write_seq[9:0] + 10'(assembled_rank[i]);
      if (assembled_protocol[i]) begin
        position_payload[seq[1:0]] = assembled_flit[i];
        if (seq[1:0] == 2'd3) begin
          row_complete = 1'b1;
          row_complete_row = seq[9:2];
          row_complete_half = seq[2];
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      position_parity[k] = parity8(position_payload[k]);
    end
  end

  // Open the four entries from write_seq while protocol flits arrive.
  // Entries past the group's flits take don't-care values that no RAM row
  // keeps, so the enables stay clear of the flit ranks and the adders.
  always_comb begin
    protocol_any = |assembled_protocol;
    for (int e = 0; e < 8; e++) begin
      staging_load[e] = protocol_any && (3'(3'(e) - write_seq[2:0]) < 3'd4);
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_staging
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    lunette_clock_gate u_gate (
      .clk         (clk),
      .enable      (staging_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {position_parity[e % 4], position_payload[e % 4]};
    end

    assign staging_entry[e] = entry;
  end

  // track ack_ptr and the free entries

  logic [11:0] ack_ptr;
  logic [11:0] outstanding;

  assign outstanding = write_seq - ack_ptr;

  always_ff @(posedge clk) begin
    if (rst || state_reset) begin
      write_seq <= '0;
      ack_ptr <= '0;
      retry_room <= 1'b1;
    end else begin
      write_seq <= write_seq + 12'(assembled_count);
      if (rx_remote.ack_set) begin
        ack_ptr <= rx_remote.ack_value;
      end else begin
        ack_ptr <= ack_ptr + 12'(rx_remote.ack_inc);
      end
      retry_room <= outstanding <= 12'(1024 - RETRY_MARGIN);
    end
  end

  // control the replay

  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_DRAIN,
    REPLAY_READ
  } replay_state_t;

  replay_state_t replay_state;
  logic [11:0]   replay_start;
  logic [11:0]   replay_start_q;
  logic [11:0]   request_seq;
  logic          request_taken;
  logic          request_valid;
  logic          drained;
  logic          row_write_pending;
  logic [7:0]    row_write_row;
  logic          row_write_half;

  // RETRY_REQ(s) is valid for s from ack_ptr up to the next new sequence number
  assign request_valid = (rx_remote.retry_seq - ack_ptr) <= outstanding;
  assign drained = !credit_busy && assembled_count == 3'd0 && !row_write_pending;

  // issue state, two cycles ahead of stage 4
  logic [11:0] issue_base;
  logic [10:0] issue_remaining;
  logic        issue_first;
  logic [1:0]  issue_lead;
  logic        issue_position;
  logic        row_loaded;
  logic [7:0]  row_last_read;

  logic [9:0]  issue_last;
  logic [7:0]  issue_row;
  logic        issue_has_entry;
  logic        entries_span;
  logic        lead_only;
  logic [1:0]  next_lead;
  logic [1:0]  next_offset;
  logic        next_has_entry;
  logic        next_span;
  logic        issue_prime;
  logic        issue_read;
  logic        issue_group;
  logic        issue_done;
  logic        issue_end_position;
  logic        start_open;
  logic [1:0]  start_lead;
  logic        flush;

  // Each group needs the row of its last entry in the wrappers and the row
  // before it in previous_row. Rows are read in order, each once, and the
  // first row of the first group with entries is read a cycle early when
  // its entries span two rows: in the cycle of the lead group before it
  // where there is one (at half width with two lead slots), else in a
  // cycle of its own before the first group. A partly filled staging row is
  // flushed to the RAM before the reads, and written again in full once it
  // fills.
  // The lead slots come before the entry at replay_start: the RETRY_ACK,
  // and in the 16-bit mode a null ahead of it when a pair is open, so that
  // the RETRY_ACK goes where a pair starts. At quarter width each lead slot
  // is a group of its own. The pair position after the RETRY_ACK counts from
  // it, and other groups change it at quarter width only.
  always_comb begin
    issue_last = issue_base[9:0] + 10'(slots_per_cycle) - 10'd1;
    issue_has_entry = 3'(issue_lead) < slots_per_cycle && 11'(issue_lead) < issue_remaining;
    entries_span = 3'(issue_base[1:0]) + 3'(issue_lead) < 3'd4
                && 3'(issue_base[1:0]) + slots_per_cycle > 3'd4;
    lead_only = !issue_has_entry && 11'(issue_lead) < issue_remaining;
    next_lead = 3'(issue_lead) > slots_per_cycle ? issue_lead - 2'(slots_per_cycle) : 2'd0;
    next_offset = issue_base[1:0] + 2'(slots_per_cycle);
    next_has_entry = 3'(next_lead) < slots_per_cycle
                  && 11'(next_lead) + 11'(slots_per_cycle) < issue_remaining;
    next_span = 3'(next_offset) + 3'(next_lead) < 3'd4 && 3'(next_offset) + slots_per_cycle > 3'd4;
    issue_prime = !row_loaded && ((issue_has_entry && entries_span)
                                  || (lead_only && next_has_entry && next_span));
    issue_read = replay_state == REPLAY_READ
              && (issue_prime || (issue_has_entry && (!row_loaded || row_last_read != issue_row)));
    issue_group = replay_state == REPLAY_READ && !(issue_prime && issue_has_entry);
    issue_done = issue_group && issue_remaining <= 11'(slots_per_cycle);
    if (issue_lead == 2'd0) begin
      issue_end_position = issue_position ^ (slots_per_cycle == 3'd1);
    end else begin
      issue_end_position = issue_lead == 2'd1 && slots_per_cycle != 3'd1;
    end
    flush = replay_state == REPLAY_DRAIN && drained && write_seq[1:0] != 2'd0;
  end

  always_ff @(posedge clk) begin
    if (rst || state_reset || !link_up) begin
      replay_state <= REPLAY_IDLE;
      replay_busy <= 1'b0;
      row_loaded <= 1'b0;
    end else begin
      if (rx_remote.retry_req && request_valid) begin
        replay_state <= REPLAY_DRAIN;
        replay_busy <= 1'b1;
      end else if (replay_state == REPLAY_DRAIN && drained) begin
        replay_state <= REPLAY_READ;
      end else if (issue_done) begin
        replay_state <= REPLAY_IDLE;
        replay_busy <= 1'b0;
      end
      if (replay_state == REPLAY_DRAIN) begin
        row_loaded <= 1'b0;
      end else if (issue_read) begin
        row_loaded <= 1'b1;
      end
    end
  end

  // Take the sequence number of every request, and keep it as the replay
  // start a cycle later once the request is known to be valid. The window
  // check is too deep for the clock gate enable of the start register.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_taken <= 1'b0;
    end else begin
      request_taken <= rx_remote.retry_req && request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_remote.retry_req) begin
      request_seq <= rx_remote.retry_seq;
    end
    if (request_taken) begin
      replay_start_q <= request_seq;
    end
  end

  assign replay_start = request_taken ? request_seq : replay_start_q;

  // The row of each group's last entry is registered with the group's base,
  // which keeps the row adder off the enables of the issue registers.
  always_ff @(posedge clk) begin
    if (replay_state == REPLAY_DRAIN) begin
      issue_base <= replay_start - 12'(start_lead);
      issue_row <= 8'((replay_start[9:0] + 10'(slots_per_cycle) - 10'(start_lead) - 10'd1) >> 2);
      issue_remaining <= 11'(write_seq - replay_start) + 11'(start_lead);
      issue_first <= 1'b1;
      issue_lead <= start_lead;
    end else if (issue_group) begin
      issue_base <= issue_base + 12'(slots_per_cycle);
      issue_row <= 8'((issue_last + 10'(slots_per_cycle)) >> 2);
      issue_remaining <= issue_remaining - 11'(slots_per_cycle);
      issue_first <= 1'b0;
      issue_lead <= 3'(issue_lead) > slots_per_cycle ? issue_lead - 2'(slots_per_cycle) : 2'd0;
    end
    if (issue_read) begin
      row_last_read <= issue_prime ? replay_start[9:2] : issue_row;
    end
    if (issue_group) begin
      issue_position <= issue_end_position;
    end
  end

  // pick the source of each slot of the issued group
  logic [SLOTS-1:0]      issue_entry;
  logic [SLOTS-1:0]      issue_ack;
  logic [SLOTS-1:0]      issue_from_previous;
  logic [SLOTS-1:0][1:0] issue_offset;

  always_comb begin
    logic [2:0] position;
    logic       spans;
    spans = 3'(issue_base[1:0]) + slots_per_cycle > 3'd4;
    for (int i = 0; i < SLOTS; i++) begin
      position = 3'(issue_base[1:0]) + 3'(i);
      issue_entry[i] = i < 32'(slots_per_cycle) && 11'(i) < issue_remaining
                    && i >= 32'(issue_lead);
      issue_ack[i] = i < 32'(slots_per_cycle) && i + 1 == 32'(issue_lead);
      issue_from_previous[i] = spans && position < 3'd4;
      issue_offset[i] = position[1:0];
    end
  end

  // write a row, flush the staging or read for a replay

  logic           ram_enable;
  logic           ram_write;
  logic [7:0]     ram_addr;
  logic [319:0]   ram_write_data;
  logic [319:0]   ram_read_data;
  logic           ram_write_half;

  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_addr = row_write_row;
    ram_write_half = row_write_half;
    if (row_write_pending) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
    end else if (flush) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_addr = write_seq[9:2];
      ram_write_half = write_seq[2];
    end else if (issue_read) begin
      ram_enable = 1'b1;
      ram_addr = issue_prime ? replay_start[9:2] : issue_row;
    end
    for (int k = 0; k < 4; k++) begin
      ram_write_data[ENTRY_BITS*k +: ENTRY_BITS] = staging_entry[{ram_write_half, 2'(k)}];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_write_pending <= 1'b0;
    end else begin
      row_write_pending <= row_complete;
    end
    row_write_row <= row_complete_row;
    row_write_half <= row_complete_half;
  end

  for (genvar m = 0; m < 5; m++) begin : g_ram
    lunette_retry_ram u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (ram_enable),
      .write      (ram_write),
      .addr       (ram_addr),
      .write_data (ram_write_data[64*m +: 64]),
      .read_data  (ram_read_data[64*m +: 64]),
      .bist       (bist_retry),
      .bist_rdata (bist_retry_rdata[m])
    );
  end

  // carry each group along its read

  logic                  read_valid;
  logic                  read_group;
  logic [SLOTS-1:0]      read_ack;
  logic                  read_position;
  logic [11:0]           read_start;
  logic [SLOTS-1:0]      read_entry;
  logic [SLOTS-1:0]      read_from_previous;
  logic [SLOTS-1:0][1:0] read_offset;

  logic                  form_group;
  logic [SLOTS-1:0]      form_ack;
  logic [11:0]           form_start;
  logic [SLOTS-1:0]      form_entry;
  logic [SLOTS-1:0]      form_from_previous;
  logic [SLOTS-1:0][1:0] form_offset;

  always_ff @(posedge clk) begin
    if (rst || state_reset || !link_up) begin
      read_valid <= 1'b0;
      read_group <= 1'b0;
      form_group <= 1'b0;
    end else begin
      read_valid <= issue_read;
      read_group <= issue_group;
      form_group <= read_group;
    end
  end

  always_ff @(posedge clk) begin
    read_ack <= issue_ack;
    read_position <= issue_end_position;
    read_start <= replay_start;
    read_entry <= issue_entry;
    read_from_previous <= issue_from_previous;
    read_offset <= issue_offset;
    form_ack <= read_ack;
    form_start <= read_start;
    form_entry <= read_entry;
    form_from_previous <= read_from_previous;
    form_offset <= read_offset;
  end

  assign replay_next = read_group && link_up;
  assign replay_next_position = read_position;

  // Find whether a pair is open where the first group starts. It issues in
  // the cycle after the drain and reaches stage 4 behind two groups, the
  // replay group in the read stage or the one that slot assembly makes now,
  // and then a group of nulls. No control flit is placed during a drain, so
  // only the quarter width changes the position across these groups.
  always_comb begin
    if (read_group) begin
      start_open = read_position ^ (slots_per_cycle == 3'd1);
    end else begin
      start_open = pair_position;
    end
    start_lead = link_config.crc16 && start_open ? 2'd2 : 2'd1;
  end

  // keep the tail of the row before the one in the wrappers
  logic [3:1][ENTRY_BITS-1:0] previous_row;
  logic                       previous_clk;

  lunette_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_row <= ram_read_data[319:ENTRY_BITS];
  end

  // form the replay group

  logic [SLOTS-1:0][ENTRY_BITS-1:0] form_source;
  logic [SLOTS-1:0]                 form_parity_error;

  always_comb begin
    logic [3:0][ENTRY_BITS-1:0] current_row;
    current_row = ram_read_data;
    for (int i = 0; i < SLOTS; i++) begin
      if (form_from_previous[i] && form_offset[i] != 2'd0) begin
        form_source[i] = previous_row[form_offset[i]];
      end else begin
        form_source[i] = current_row[form_offset[i]];
      end
      form_parity_error[i] = form_entry[i]
                          && parity8(form_source[i][71:0]) != form_source[i][79:72];
      if (form_ack[i]) begin
        replay_flit[i] = control_payload(CTL_RETRY_ACK, {36'b0, form_start});
      end else if (form_entry[i]) begin
        replay_flit[i] = form_source[i][71:0];
      end else begin
        replay_flit[i] = NULL_FLIT;
      end
    end
  end

  assign replay_valid = form_group;

  // pulse the events

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_event <= 1'b0;
      bad_retry_event <= 1'b0;
      parity_error_event <= 1'b0;
    end else begin
      replay_event <= issue_group && issue_first;
      bad_retry_event <= link_up && rx_remote.retry_req && !request_valid;
      parity_error_event <= form_group && |form_parity_error;
    end
  end

  // check the registered row of the issued group and the first group's base
  assert property (@(posedge clk) disable iff (rst)
    replay_state != REPLAY_READ || issue_row == 8'(issue_last >> 2));
  assert property (@(posedge clk) disable iff (rst)
    replay_state != REPLAY_READ || !issue_first || (issue_base == replay_start - 12'(issue_lead)));

  // check that nothing is staged while a replay reads the RAM
  assert property (@(posedge clk) disable iff (rst)
    replay_state != REPLAY_READ || (assembled_count == 3'd0 && !row_write_pending));

endmodule
