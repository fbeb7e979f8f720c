// Receive CRC and sequence check

module lunette_rx_check
  import lunette_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  link_config_t link_config,

  // link control
  input  logic [1:0]   link_state,
  input  logic         state_reset,
  input  logic         enter_up,

  // stage 3 register
  input  rx_group_t    rx_group,

  // to steering
  output rx_deliver_t  rx_deliver,

  // to the transmit side
  output rx_remote_t   rx_remote,
  output logic [2:0]   rx_acks_owed,
  output logic [11:0]  rx_exp,
  output logic         retry_req_needed,
  input  logic         retry_req_sent,

  // to link control
  output logic         init_rx_valid,
  output init_fields_t init_rx,
  output logic         rx_lost,

  // to the status counters
  output link_events_t events
);

  // A pair is good when the first flit's check term XOR the second flit's
  // equals the CRC-16 of two zero payloads (0x45AB).
  localparam logic [15:0] PAIR_ZERO = crc16_pair(72'h0, 72'h0);
  localparam int SOURCES = SLOTS + 1;
  localparam int TIMER_BITS = $clog2(RETRY_TIMEOUT);
  localparam logic [TIMER_BITS-1:0] TIMER_LAST = TIMER_BITS'(RETRY_TIMEOUT - 1);
  localparam logic [2:0] LOST_LAST = 3'd7;

  // stage 4: CRC terms and decode of each slot

  logic [SLOTS-1:0]        slot_crc8_good;
  logic [SLOTS-1:0]        slot_control_ok;
  logic [SLOTS-1:0][15:0]  slot_first_check;
  logic [SLOTS-1:0][15:0]  slot_second_check;
  logic [SLOTS-1:0]        slot_control;
  logic [SLOTS-1:0]        slot_protocol;
  logic [SLOTS-1:0]        slot_reserved;
  logic [SLOTS-1:0][2:0]   slot_kind;
  logic [1:0]              last_slot;

  logic                    check_valid;
  logic [SLOTS-1:0]        check_slot_valid;
  logic [SLOTS-1:0][71:0]  check_payload;
  logic [SLOTS-1:0]        check_control;
  logic [SLOTS-1:0]        check_protocol;
  logic [SLOTS-1:0]        check_reserved;
  logic [SLOTS-1:0]        check_control_bad;
  logic [SLOTS-1:0]        check_single_error;
  logic [SLOTS-1:1]        check_close_error;
  logic [SLOTS-1:0]        check_init;
  logic [SLOTS-1:0]        check_request;
  logic [SLOTS-1:0]        check_retry_ack;
  logic [SLOTS-1:0]        check_ack_vna;
  logic [SLOTS-1:0][1:0]   check_credit;
  logic [15:0]             check_last_first;
  logic [15:0]             check_head_second;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    lunette_rx_crc_slot u_crc (
      .flit         (rx_group.flit[k]),
      .crc8_good    (slot_crc8_good[k]),
      .control_ok   (slot_control_ok[k]),
      .first_check  (slot_first_check[k]),
      .second_check (slot_second_check[k])
    );
  end

  // decode the header of each slot
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_control[k] = rx_group.flit[k][HDR_CTL];
      slot_protocol[k] = !rx_group.flit[k][HDR_CTL] && rx_group.flit[k][68:67] != VN_NULL;
      slot_reserved[k] = slot_protocol[k] && rx_group.flit[k][66:65] == 2'b11;
      slot_kind[k] = rx_group.flit[k][70:68];
    end
  end

  // find the last slot in use, which may open a pair
  always_comb begin
    case (link_config.width)
      WIDTH_HALF: last_slot = 2'd1;
      WIDTH_QUARTER: last_slot = 2'd0;
      default: last_slot = 2'd3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_slot_valid <= '0;
    end else begin
      check_valid <= rx_group.valid;
      check_slot_valid <= rx_group.slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      check_payload[k] <= rx_group.flit[k][71:0];
      check_control[k] <= slot_control[k];
      check_protocol[k] <= slot_protocol[k];
      check_reserved[k] <= slot_reserved[k];
      check_control_bad[k] <= slot_control[k] && !slot_control_ok[k];
      check_single_error[k] <= slot_control[k] ? !slot_control_ok[k]
                                               : !slot_crc8_good[k] || slot_reserved[k];
      check_init[k] <= slot_control_ok[k] && slot_kind[k] == CTL_INIT;
      check_request[k] <= slot_control_ok[k] && slot_kind[k] == CTL_RETRY_REQ;
      check_retry_ack[k] <= slot_control_ok[k] && slot_kind[k] == CTL_RETRY_ACK;
      check_ack_vna[k] <= slot_control_ok[k] && slot_kind[k] == CTL_ACK_VNA;
      check_credit[k][0] <= slot_control_ok[k] && slot_kind[k] == CTL_CREDIT_VN0;
      check_credit[k][1] <= slot_control_ok[k] && slot_kind[k] == CTL_CREDIT_VN1;
    end

    // A pair within the group fails on its CRC, on a control flit in second
    // place or on a reserved class in its first flit.
    for (int k = 1; k < SLOTS; k++) begin
      check_close_error[k] <= slot_control[k] || slot_reserved[k-1]
                              || (slot_first_check[k-1] ^ slot_second_check[k]) != PAIR_ZERO;
    end
    check_last_first <= slot_first_check[last_slot];
    check_head_second <= slot_second_check[0];
  end

  // stage 5: pair check, sequence and control decode

  logic                    link_up;
  logic                    taking;
  logic                    discard;
  logic                    pair_open;
  logic [71:0]             held_payload;
  logic                    held_protocol;
  logic                    held_reserved;
  logic [15:0]             held_first_check;
  logic                    held_clk;

  // The held flit is the last slot of the latest valid group. It only counts
  // while pair_open is set, and it must survive invalid cycles.
  lunette_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (check_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_payload <= check_payload[last_slot];
    held_protocol <= check_protocol[last_slot];
    held_reserved <= check_reserved[last_slot];
    held_first_check <= check_last_first;
  end

  // Link control signals come from far away, so they only qualify the
  // results of the slot walk. In the cycle of enter_up the group is handled
  // as before the link is up.
  assign link_up = link_state == LINK_UP;
  assign taking = link_up && !enter_up;

  // flits in wire order: source 0 is the held flit, source k+1 is slot k
  logic [SOURCES-1:0][71:0] source_payload;
  logic [SOURCES-1:0]       source_protocol;
  logic [SOURCES-1:0]       source_ack;
  logic [SOURCES-1:0]       source_credit;
  logic [SLOTS-1:0]         close_error;

  always_comb begin
    source_payload[0] = held_payload;
    source_protocol[0] = held_protocol;
    for (int k = 0; k < SLOTS; k++) begin
      source_payload[k+1] = check_payload[k];
      source_protocol[k+1] = check_protocol[k];
    end
    for (int i = 0; i < SOURCES; i++) begin
      source_ack[i] = source_payload[i][HDR_ACK];
      source_credit[i] = source_payload[i][HDR_VCR];
    end
  end

  // close_error[k]: the pair that ends in slot k fails
  always_comb begin
    close_error[0] = check_control[0] || held_reserved
                     || (held_first_check ^ check_head_second) != PAIR_ZERO;
    for (int k = 1; k < SLOTS; k++) begin
      close_error[k] = check_close_error[k];
    end
  end

  // compare sequence fields with rx_exp plus the flits taken before them
  logic [SOURCES-1:0][11:0]      exp_plus;
  logic [SLOTS-1:0][SOURCES-1:0] retry_ack_match;
  logic [SLOTS-1:0][SOURCES-1:0] position_match;

  always_comb begin
    for (int t = 0; t < SOURCES; t++) begin
      exp_plus[t] = rx_exp + 12'(t);
    end
    for (int k = 0; k < SLOTS; k++) begin
      for (int t = 0; t < SOURCES; t++) begin
        retry_ack_match[k][t] = check_payload[k][11:0] == exp_plus[t];
        position_match[k][t] = check_payload[k][47:36] == exp_plus[t];
      end
    end
  end

  // walk the slots in wire order
  // The count of taken flits is one-hot. Inside the window no flit is taken
  // and pair_open stays clear.
  logic                    window;
  logic                    open;
  logic [SOURCES-1:0]      count;
  logic [SOURCES-1:0]      accepted;
  logic                    error_found;
  logic [SLOTS-1:0]        act_init;
  logic [SLOTS-1:0]        act_request;
  logic [SLOTS-1:0]        act_ack_vna;
  logic [SLOTS-1:0][1:0]   act_credit;

  always_comb begin
    window = discard;
    open = pair_open;
    count = SOURCES'(1);
    accepted = '0;
    error_found = 1'b0;
    act_init = '0;
    act_request = '0;
    act_ack_vna = '0;
    act_credit = '0;

    for (int k = 0; k < SLOTS; k++) begin
      if (check_slot_valid[k]) begin

        // Inside the discard window only INIT, RETRY_REQ and RETRY_ACK act,
        // checked as control flits at any position.
        if (window) begin
          act_init[k] = check_init[k];
          act_request[k] = check_request[k];
          if (check_retry_ack[k] && |(count & retry_ack_match[k])) begin
            window = 1'b0;
          end

        // close a pair, the first flit is slot k-1 or the held flit
        end else if (open) begin
          open = 1'b0;
          if (close_error[k]) begin
            window = 1'b1;
            error_found = 1'b1;
          end else begin
            accepted[k] = source_protocol[k];
            count = count << source_protocol[k];
            if (check_reserved[k]) begin
              window = 1'b1;
              error_found = 1'b1;
            end else begin
              accepted[k+1] = source_protocol[k+1];
              count = count << source_protocol[k+1];
            end
          end

        // control flit where a pair may start
        end else if (check_control[k]) begin
          // A RETRY_ACK that does not match rx_exp here heads a replay of
          // flits already taken, as after a repeated request.
          if (check_control_bad[k]) begin
            window = 1'b1;
            error_found = 1'b1;
          end else if (check_retry_ack[k] && !(|(count & retry_ack_match[k]))) begin
            window = 1'b1;
            error_found = 1'b1;
          end else begin
            act_init[k] = check_init[k];
            act_request[k] = check_request[k];
            act_ack_vna[k] = check_ack_vna[k] && |(count & position_match[k]);
            act_credit[k] = check_credit[k];
          end

        // open a pair in the 16-bit mode
        end else if (link_config.crc16) begin
          open = 1'b1;

        // single flit in the 8-bit mode
        end else if (check_single_error[k]) begin
          window = 1'b1;
          error_found = 1'b1;
        end else begin
          accepted[k+1] = source_protocol[k+1];
          count = count << source_protocol[k+1];
        end
      end
    end
  end

  // keep the last action of each kind in the group
  // Before the link is up only INIT flits count, at any position.
  logic [SLOTS-1:0]        last_init;
  logic [SLOTS-1:0]        last_request;
  logic [SLOTS-1:0]        last_ack_vna;
  logic [SLOTS-1:0][1:0]   last_credit;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      last_init[k] = taking ? act_init[k] : check_slot_valid[k] && check_init[k];
      last_request[k] = act_request[k];
      last_ack_vna[k] = act_ack_vna[k];
      last_credit[k] = act_credit[k];
      for (int later = k + 1; later < SLOTS; later++) begin
        last_init[k] = last_init[k] && !(taking ? act_init[later] : check_slot_valid[later] && check_init[later]);
        last_request[k] = last_request[k] && !act_request[later];
        last_ack_vna[k] = last_ack_vna[k] && !act_ack_vna[later];
        last_credit[k] = last_credit[k] & ~act_credit[later];
      end
    end
  end

  // count the increments, and those after each slot
  // ACK_VNA values include the increments of later flits in the group. The
  // candidate sums are formed for every slot so that only a select follows
  // the walk.
  logic [2:0]                   ack_count;
  logic [2:0]                   credit_count;
  logic [SLOTS-1:0][1:0]        ack_after;
  logic [SLOTS-1:0][1:0]        credit_after;
  logic [SLOTS-1:0][SLOTS-1:0][11:0] ack_candidate;
  logic [SLOTS-1:0][SLOTS-1:0][9:0]  vna_candidate;
  logic [11:0]                  ack_value;
  logic [9:0]                   vna_value;

  always_comb begin
    ack_count = 3'd0;
    credit_count = 3'd0;
    for (int i = 0; i < SOURCES; i++) begin
      ack_count = ack_count + 3'(accepted[i] && source_ack[i]);
      credit_count = credit_count + 3'(accepted[i] && source_credit[i]);
    end
    for (int k = 0; k < SLOTS; k++) begin
      ack_after[k] = 2'd0;
      credit_after[k] = 2'd0;
      for (int i = k + 2; i < SOURCES; i++) begin
        ack_after[k] = ack_after[k] + 2'(accepted[i] && source_ack[i]);
        credit_after[k] = credit_after[k] + 2'(accepted[i] && source_credit[i]);
      end
    end
  end

  always_comb begin
    ack_candidate = '0;
    vna_candidate = '0;
    for (int k = 0; k < SLOTS; k++) begin
      for (int c = 0; c < SLOTS - k; c++) begin
        ack_candidate[k][c] = check_payload[k][35:24] + 12'(c);
        vna_candidate[k][c] = check_payload[k][9:0] + 10'(c);
      end
    end
    ack_value = 12'd0;
    vna_value = 10'd0;
    for (int k = 0; k < SLOTS; k++) begin
      for (int c = 0; c < SLOTS - k; c++) begin
        if (last_ack_vna[k] && ack_after[k] == 2'(c)) begin
          ack_value = ack_value | ack_candidate[k][c];
        end
        if (last_ack_vna[k] && credit_after[k] == 2'(c)) begin
          vna_value = vna_value | vna_candidate[k][c];
        end
      end
    end
  end

  // select the fields of the last action of each kind
  logic [5:0]              init_fields;
  logic [11:0]             request_seq;
  logic [1:0][29:0]        credit_totals;

  always_comb begin
    init_fields = 6'd0;
    request_seq = 12'd0;
    credit_totals = '0;
    for (int k = 0; k < SLOTS; k++) begin
      init_fields = init_fields | ({6{last_init[k]}} & check_payload[k][47:42]);
      request_seq = request_seq | ({12{last_request[k]}} & check_payload[k][11:0]);
      for (int n = 0; n < 2; n++) begin
        credit_totals[n] = credit_totals[n] | ({30{last_credit[k][n]}} & check_payload[k][29:0]);
      end
    end
  end

  // place the taken flits, leaving gaps
  // With a held flit in place 0 and slot 0 in place 1, slots 1 to 3 share
  // places 2 and 3. When slot 1 is a protocol or null flit, slot 2 takes
  // place 3 and slot 3 opens the next pair, so it is never taken. When slot 1
  // is a control flit, slots 2 and 3 take places 2 and 3.
  logic [SLOTS-1:0]              place_valid;
  logic [SLOTS-1:0][SOURCES-1:0] place_source;
  logic [SLOTS-1:0][68:0]        place_body;

  always_comb begin
    if (pair_open) begin
      place_source[0] = 5'b00001;
      place_source[1] = 5'b00010;
      place_source[2] = check_control[1] ? 5'b01000 : 5'b00100;
      place_source[3] = check_control[1] ? 5'b10000 : 5'b01000;
    end else begin
      place_source[0] = 5'b00010;
      place_source[1] = 5'b00100;
      place_source[2] = 5'b01000;
      place_source[3] = 5'b10000;
    end
    for (int p = 0; p < SLOTS; p++) begin
      place_valid[p] = |(accepted & place_source[p]);
      place_body[p] = 69'b0;
      for (int i = 0; i < SOURCES; i++) begin
        place_body[p] = place_body[p] | ({69{place_source[p][i]}} & source_payload[i][68:0]);
      end
    end
  end

  // taken flits as a number
  logic [2:0] taken;

  always_comb begin
    taken = 3'd0;
    for (int t = 0; t < SOURCES; t++) begin
      taken = taken | ({3{count[t]}} & 3'(t));
    end
  end

  // stage 5 registers

  logic [SLOTS-1:0]          deliver_valid;
  logic [SLOTS-1:0][71:0]    deliver_flit;
  logic                      discard_next;
  logic                      request_next;
  logic [TIMER_BITS-1:0]     retry_timer;
  logic                      timer_expired;
  logic [2:0]                invalid_run;
  logic                      exp_moved;

  logic [11:0]               exp_next;

  // select rx_exp plus the taken flits
  always_comb begin
    exp_next = 12'd0;
    for (int t = 0; t < SOURCES; t++) begin
      exp_next = exp_next | ({12{count[t]}} & exp_plus[t]);
    end
  end

  // A request that has not left yet is dropped when a RETRY_ACK closes the
  // window, because a replay arriving outside the window would be taken as
  // new flits.
  assign discard_next = enter_up || (taking ? window : discard);
  assign timer_expired = link_up && discard && !retry_req_needed && retry_timer == TIMER_LAST;
  // A RETRY_REQ placed in a cycle in which rx_exp moved carries the number
  // from before the move, so an error found in that cycle still needs a
  // request of its own after retry_req_sent.
  assign request_next = discard_next
                        && (enter_up || (taking && error_found) || timer_expired
                            || (retry_req_needed && (!retry_req_sent || exp_moved)));

  // receive state
  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= 1'b0;
      pair_open <= 1'b0;
      rx_exp <= 12'd0;
      retry_req_needed <= 1'b0;
      exp_moved <= 1'b0;
    end else begin
      discard <= discard_next;
      exp_moved <= state_reset ? rx_exp != 12'd0 : taking && exp_next != rx_exp;
      pair_open <= taking && !state_reset && open;
      if (state_reset) begin
        rx_exp <= 12'd0;
      end else if (taking) begin
        rx_exp <= exp_next;
      end
      retry_req_needed <= request_next;
    end
  end

  // The timer counts the cycles since the last RETRY_REQ left, so that the
  // request is due again in the 128th cycle after retry_req_sent.
  always_ff @(posedge clk) begin
    if (rst) begin
      retry_timer <= '0;
    end else if (retry_req_sent) begin
      retry_timer <= TIMER_BITS'(1);
    end else if (state_reset || !discard || retry_req_needed || !link_up) begin
      retry_timer <= '0;
    end else begin
      retry_timer <= retry_timer + TIMER_BITS'(1);
    end
  end

  // count invalid cycles while up
  always_ff @(posedge clk) begin
    if (rst) begin
      invalid_run <= 3'd0;
      rx_lost <= 1'b0;
    end else if (!link_up || rx_group.valid) begin
      invalid_run <= 3'd0;
      rx_lost <= 1'b0;
    end else begin
      if (invalid_run != LOST_LAST) begin
        invalid_run <= invalid_run + 3'd1;
      end
      rx_lost <= invalid_run == LOST_LAST;
    end
  end

  // delivered flits, with the link-owned header bits cleared
  always_ff @(posedge clk) begin
    if (rst) begin
      deliver_valid <= '0;
    end else begin
      deliver_valid <= taking ? place_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < SLOTS; p++) begin
      deliver_flit[p] <= {3'b000, place_body[p]};
    end
  end

  assign rx_deliver.valid = deliver_valid;
  assign rx_deliver.flit = deliver_flit;

  // increments and cumulative values for the transmit side
  logic             remote_ack_set;
  logic             remote_vna_set;
  logic [1:0]       remote_vn_set;
  logic             remote_retry_req;
  logic [2:0]       remote_ack_inc;
  logic [2:0]       remote_vna_inc;
  logic [11:0]      remote_ack_value;
  logic [9:0]       remote_vna_value;
  logic [1:0][5:0][4:0] remote_vn_total;
  logic [11:0]      remote_retry_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      remote_ack_inc <= 3'd0;
      remote_vna_inc <= 3'd0;
      remote_ack_set <= 1'b0;
      remote_vna_set <= 1'b0;
      remote_vn_set <= '0;
      remote_retry_req <= 1'b0;
      rx_acks_owed <= 3'd0;
    end else begin
      remote_ack_inc <= taking ? ack_count : 3'd0;
      remote_vna_inc <= taking ? credit_count : 3'd0;
      remote_ack_set <= taking && |act_ack_vna;
      remote_vna_set <= taking && |act_ack_vna;
      remote_vn_set[0] <= taking && |(act_credit & {SLOTS{2'b01}});
      remote_vn_set[1] <= taking && |(act_credit & {SLOTS{2'b10}});
      remote_retry_req <= taking && |act_request;
      rx_acks_owed <= taking ? taken : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    remote_ack_value <= ack_value;
    remote_vna_value <= vna_value;
    remote_vn_total <= credit_totals;
    remote_retry_seq <= request_seq;
  end

  assign rx_remote.ack_inc = remote_ack_inc;
  assign rx_remote.ack_set = remote_ack_set;
  assign rx_remote.ack_value = remote_ack_value;
  assign rx_remote.vna_inc = remote_vna_inc;
  assign rx_remote.vna_set = remote_vna_set;
  assign rx_remote.vna_value = remote_vna_value;
  assign rx_remote.vn_set = remote_vn_set;
  assign rx_remote.vn_total = remote_vn_total;
  assign rx_remote.retry_req = remote_retry_req;
  assign rx_remote.retry_seq = remote_retry_seq;

  // INIT fields for link control
  always_ff @(posedge clk) begin
    if (rst) begin
      init_rx_valid <= 1'b0;
    end else begin
      init_rx_valid <= |last_init;
    end
  end

  always_ff @(posedge clk) begin
    init_rx <= init_fields;
  end

  // receive error pulse, the other events come from other units
  logic crc_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_error <= 1'b0;
    end else begin
      crc_error <= taking && error_found;
    end
  end

  always_comb begin
    events = '0;
    events.crc_error = crc_error;
  end

  // invariants

  logic [2:0] placed_count;

  always_comb begin
    placed_count = 3'd0;
    for (int p = 0; p < SLOTS; p++) begin
      placed_count = placed_count + 3'(place_valid[p]);
    end
  end

  // every taken flit finds its own place
  assert property (@(posedge clk) disable iff (rst)
    !taking || $countones(accepted) == 32'(placed_count));

  // at most four flits are taken in a cycle
  assert property (@(posedge clk) disable iff (rst)
    count != '0);

  // a pair is never open inside the window
  assert property (@(posedge clk) disable iff (rst)
    !(pair_open && discard));

  // only a protocol or null flit opens a pair
  assert property (@(posedge clk) disable iff (rst)
    !pair_open || !held_payload[HDR_CTL]);

endmodule
