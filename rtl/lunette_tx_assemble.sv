// Transmit slot assembly

module lunette_tx_assemble
  import lunette_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  // verilator lint_off UNUSEDSIGNAL
  input  link_config_t           link_config,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]             link_state,
  input  logic                   state_reset,

  // checked group from stage 2
  input  logic [SLOTS-1:0]       checked_valid,
  input  logic [SLOTS-1:0][71:0] checked_flit,

  // receive side
  input  logic [2:0]             rx_acks_owed,
  input  logic [11:0]            rx_exp,
  input  logic                   retry_req_needed,
  output logic                   retry_req_sent,
  input  logic [2:0]             vna_release,
  input  logic [1:0][5:0][2:0]   vn_release,

  // link control
  input  init_fields_t           init_tx,
  input  logic                   init_answer,
  output logic                   init_seen_sent,

  // replay
  input  logic                   replay_busy,
  input  logic                   replay_next,
  input  logic                   replay_next_position,
  input  logic                   replay_started,
  output logic                   pair_position,

  // to the credit check
  output logic                   control_stall,

  // assembled group into stage 4 and the retry staging
  output logic                   assembled_valid,
  output logic [SLOTS-1:0][71:0] assembled_flit
);

  localparam logic [71:0] NULL_FLIT = {3'b000, VN_NULL, 67'b0};

  // cycles that a control flit other than RETRY_REQ waits before it stalls
  localparam int CONTROL_WAIT = 32;

  // A smaller debt of acknowledges or VNA credits rides on later protocol
  // flits or the next free slot, and never stalls the port. Otherwise every
  // stall for a credit flit at quarter width, which leaves one acknowledge
  // behind, would be followed by a second stall for an ACK_VNA.
  localparam int ACK_VNA_URGENT = 8;

  // cycles between two stalls; an odd period alternates the pair position
  // that the bubble meets at quarter width
  localparam logic [2:0] STALL_HOLDOFF = 3'd4;

  logic             link_up;
  logic             link_init;
  logic [SLOTS-1:0] slot_used;

  assign link_up = link_state == LINK_UP;
  assign link_init = link_state == LINK_INIT;
  assign slot_used = width_slots(link_config.width);

  // state kept across groups
  // tx_seq and the three sequence numbers after it
  logic [3:0][11:0]     seq_ahead;
  logic [10:0]          ack_owed;
  logic [9:0]           vna_owed;
  logic [11:0]          ack_total;
  logic [9:0]           vna_total;
  logic [1:0][5:0][4:0] vn_total;
  logic [1:0]           vn_changed;
  logic                 ack_forced;
  logic                 credit_turn;
  logic                 vn_turn;
  logic                 answer_pending;
  logic [5:0]           control_wait;
  logic [2:0]           stall_holdoff;

  // rank the protocol flits of the group

  logic [SLOTS-1:0][1:0] rank;
  logic [2:0]            protocol_count;

  always_comb begin
    protocol_count = 3'd0;
    for (int i = 0; i < SLOTS; i++) begin
      rank[i] = protocol_count[1:0];
      protocol_count = protocol_count + 3'(checked_valid[i]);
    end
  end

  // choose a control flit

  typedef enum logic [2:0] {
    CHOICE_NONE,
    CHOICE_INIT,
    CHOICE_RETRY_REQ,
    CHOICE_ACK_VNA,
    CHOICE_CREDIT_VN0,
    CHOICE_CREDIT_VN1
  } choice_t;

  logic             hold_control;
  logic             due_answer;
  logic             due_request;
  logic             due_ack_vna;
  logic             urgent_ack_vna;
  logic             due_credit;
  logic [SLOTS-1:0] candidate;
  logic             candidate_found;
  logic [1:0]       control_slot;
  choice_t          choice;
  logic             place;

  // Hold control flits in the first cycle up as well. The RETRY_REQ is due
  // only from the next cycle, and a state reset clears the totals, seq_ahead
  // and rx_exp only at the end of this one.
  logic link_up_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_before <= 1'b0;
    end else begin
      link_up_before <= link_up;
    end
  end

  assign hold_control = !link_up || !link_up_before || replay_busy || replay_next;
  assign due_answer = answer_pending;
  // A RETRY_REQ placed in one cycle reaches the receive check as
  // retry_req_sent in the next, and retry_req_needed answers it one cycle
  // later. Only in that cycle does the old request still show as needed; a
  // request needed after it is a new one (an error in that same cycle keeps
  // retry_req_needed high) and is due.
  assign due_request = retry_req_needed && !retry_req_sent;
  assign urgent_ack_vna = ack_forced || ack_owed >= 11'(ACK_VNA_URGENT) || vna_owed >= 10'(ACK_VNA_URGENT);
  assign due_ack_vna = urgent_ack_vna || ack_owed > 11'(protocol_count) || vna_owed > 10'(protocol_count);
  assign due_credit = |vn_changed;

  // find the first free slot where a pair may start
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      candidate[i] = slot_used[i] && !checked_valid[i]
                  && (!link_config.crc16 || pair_position == i[0]);
    end
    candidate_found = |candidate;
    control_slot = 2'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (candidate[i]) begin
        control_slot = 2'(i);
      end
    end
  end

  always_comb begin
    choice = CHOICE_NONE;
    if (due_answer) begin
      choice = CHOICE_INIT;
    end else if (due_request) begin
      choice = CHOICE_RETRY_REQ;
    end else if (urgent_ack_vna && !(due_credit && credit_turn)) begin
      choice = CHOICE_ACK_VNA;
    end else if (vn_changed[0] && (!vn_changed[1] || !vn_turn)) begin
      choice = CHOICE_CREDIT_VN0;
    end else if (vn_changed[1]) begin
      choice = CHOICE_CREDIT_VN1;
    end else if (due_ack_vna) begin
      choice = CHOICE_ACK_VNA;
    end
  end

  assign place = !hold_control && candidate_found && choice != CHOICE_NONE;

  // only a flit that may stall the port counts its waiting
  logic waiting;

  assign waiting = due_answer || urgent_ack_vna || due_credit;

  // build the control flits

  // The body CRC-16 is affine in the type and the fields, so each bit is a
  // constant XOR a balanced tree. Every flit is built from registers before
  // the choice, and the ACK_VNA position, which depends on the slot, only
  // adds its own share of the CRC at the end.
  function automatic logic [15:0][50:0] body_masks();
    logic [15:0][50:0] masks;
    logic [15:0]       column;
    logic [71:0]       unit;
    for (int i = 0; i < 51; i++) begin
      unit = {1'b1, 71'b0};
      if (i < 48) begin
        unit[i] = 1'b1;
      end else begin
        unit[20 + i] = 1'b1;
      end
      column = crc16_control(unit) ^ crc16_control({1'b1, 71'b0});
      for (int b = 0; b < 16; b++) begin
        masks[b][i] = column[b];
      end
    end
    return masks;
  endfunction

  localparam logic [15:0][50:0] BODY_MASK = body_masks();
  localparam logic [15:0]       BODY_OFFSET = crc16_control({1'b1, 71'b0});

  function automatic logic [15:0] body_share(input logic [2:0] kind, input logic [47:0] fields);
    logic [15:0] share;
    for (int b = 0; b < 16; b++) begin
      share[b] = ^({kind, fields} & BODY_MASK[b]);
    end
    return share;
  endfunction

  function automatic logic [71:0] control_flit_of(input logic [2:0] kind, input logic [47:0] fields);
    return {1'b1, kind, 4'b0, BODY_OFFSET ^ body_share(kind, fields), fields};
  endfunction

  logic [71:0]       init_flit;
  logic [71:0]       answer_flit;
  logic [71:0]       request_flit;
  logic [71:0]       ack_vna_flit;
  logic [1:0][71:0]  credit_flit;
  logic [3:0][15:0]  position_share;
  logic [11:0]       position;
  logic [71:0]       control_flit;

  always_comb begin
    init_flit = control_flit_of(CTL_INIT, {init_tx, 42'b0});
    answer_flit = control_flit_of(CTL_INIT, {1'b1, init_tx.kept, init_tx.crc16, init_tx.width, 1'b1, 42'b0});
    request_flit = control_flit_of(CTL_RETRY_REQ, {36'b0, rx_exp});
    credit_flit[0] = control_flit_of(CTL_CREDIT_VN0, {18'b0, vn_total[0]});
    credit_flit[1] = control_flit_of(CTL_CREDIT_VN1, {18'b0, vn_total[1]});
    for (int r = 0; r < 4; r++) begin
      position_share[r] = body_share(3'b000, {seq_ahead[r], 36'b0});
    end

    // add the sequence number of the next protocol flit to ACK_VNA
    position = seq_ahead[rank[control_slot]];
    ack_vna_flit = control_flit_of(CTL_ACK_VNA, {12'b0, ack_total, 14'b0, vna_total});
    ack_vna_flit[63:48] = ack_vna_flit[63:48] ^ position_share[rank[control_slot]];
    ack_vna_flit[47:36] = position;

    case (choice)
      CHOICE_RETRY_REQ: control_flit = request_flit;
      CHOICE_ACK_VNA: control_flit = ack_vna_flit;
      CHOICE_CREDIT_VN0: control_flit = credit_flit[0];
      CHOICE_CREDIT_VN1: control_flit = credit_flit[1];
      default: control_flit = answer_flit;
    endcase
    if (link_init) begin
      control_flit = init_flit;
    end
  end

  // fill the slots

  logic             place_ack_vna;
  logic [SLOTS-1:0] ack_bit;
  logic [SLOTS-1:0] vcr_bit;
  logic [10:0]      acks_left;
  logic [9:0]       credits_left;
  logic [SLOTS-1:0][71:0] slot_flit;

  // An ACK_VNA returns all that is owed, so later flits of its group carry
  // no increments.
  assign place_ack_vna = place && choice == CHOICE_ACK_VNA;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      ack_bit[i] = checked_valid[i] && 11'(rank[i]) < ack_owed
                && !(place_ack_vna && 2'(i) > control_slot);
      vcr_bit[i] = checked_valid[i] && 10'(rank[i]) < vna_owed
                && !(place_ack_vna && 2'(i) > control_slot);
      if (checked_valid[i]) begin
        slot_flit[i] = {1'b0, ack_bit[i], vcr_bit[i], checked_flit[i][68:0]};
      end else if (slot_used[i] && link_init) begin
        slot_flit[i] = control_flit;
      end else if (place && 2'(i) == control_slot) begin
        slot_flit[i] = control_flit;
      end else begin
        slot_flit[i] = NULL_FLIT;
      end
    end
  end

  // Without an ACK_VNA every protocol flit returns what it can, so the
  // owed counts drop by the flit count and stop at zero.
  assign acks_left = ack_owed > 11'(protocol_count) ? ack_owed - 11'(protocol_count) : 11'd0;
  assign credits_left = vna_owed > 10'(protocol_count) ? vna_owed - 10'(protocol_count) : 10'd0;

  // Pair position after the group, as stage 4 will count it. While up, every
  // used slot counts except the one control flit, which only goes where a
  // pair starts. A group of link init ends with INIT, which restarts the
  // count. In the 8-bit mode the position is not used.
  logic pair_position_next;

  always_comb begin
    if (replay_next) begin
      pair_position_next = replay_next_position;
    end else if (link_up) begin
      pair_position_next = pair_position ^ (^slot_used) ^ place;
    end else begin
      pair_position_next = 1'b0;
    end
  end

  // stall the port when a control flit finds no slot

  logic control_blocked;
  logic stall_wanted;

  assign control_blocked = !hold_control && (due_request || waiting) && !candidate_found;
  assign stall_wanted = control_blocked && stall_holdoff == 3'd0
                     && (due_request || control_wait == 6'(CONTROL_WAIT));

  // register the group and the control state

  always_ff @(posedge clk) begin
    if (rst) begin
      assembled_valid <= 1'b0;
      retry_req_sent <= 1'b0;
      init_seen_sent <= 1'b0;
      control_stall <= 1'b0;
      answer_pending <= 1'b0;
      control_wait <= '0;
      stall_holdoff <= '0;
      pair_position <= 1'b0;
    end else begin
      assembled_valid <= link_state != LINK_DOWN;
      retry_req_sent <= place && choice == CHOICE_RETRY_REQ;
      init_seen_sent <= (place && choice == CHOICE_INIT)
                     || (link_init && init_tx.seen && |(slot_used & ~checked_valid));
      control_stall <= stall_wanted;
      if (place && choice == CHOICE_INIT) begin
        answer_pending <= 1'b0;
      end else if (init_answer && link_up) begin
        answer_pending <= 1'b1;
      end else if (!link_up) begin
        answer_pending <= 1'b0;
      end
      if (place || !waiting || hold_control) begin
        control_wait <= '0;
      end else if (control_wait != 6'(CONTROL_WAIT)) begin
        control_wait <= control_wait + 6'd1;
      end
      if (stall_wanted) begin
        stall_holdoff <= STALL_HOLDOFF;
      end else if (stall_holdoff != 3'd0) begin
        stall_holdoff <= stall_holdoff - 3'd1;
      end
      pair_position <= pair_position_next;
    end
  end

  always_ff @(posedge clk) begin
    assembled_flit <= slot_flit;
  end

  // count sequence numbers, owed increments and totals
  always_ff @(posedge clk) begin
    if (rst || state_reset) begin
      seq_ahead <= {12'd3, 12'd2, 12'd1, 12'd0};
      ack_owed <= '0;
      vna_owed <= '0;
      ack_total <= '0;
      vna_total <= '0;
      vn_total <= '0;
      vn_changed <= '0;
      ack_forced <= 1'b0;
      credit_turn <= 1'b0;
      vn_turn <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        seq_ahead[k] <= seq_ahead[0] + 12'(protocol_count) + 12'(k);
      end
      ack_total <= ack_total + 12'(rx_acks_owed);
      vna_total <= vna_total + 10'(vna_release);
      if (place_ack_vna) begin
        ack_owed <= 11'(rx_acks_owed);
        vna_owed <= 10'(vna_release);
      end else begin
        ack_owed <= acks_left + 11'(rx_acks_owed);
        vna_owed <= credits_left + 10'(vna_release);
      end
      for (int n = 0; n < 2; n++) begin
        for (int c = 0; c < 6; c++) begin
          vn_total[n][c] <= vn_total[n][c] + 5'(vn_release[n][c]);
        end
      end
      // After every replay send the totals again, because the other end
      // may have dropped the last ones in its discard window.
      vn_changed[0] <= (vn_changed[0] && !(place && choice == CHOICE_CREDIT_VN0))
                    || |vn_release[0] || replay_started;
      vn_changed[1] <= (vn_changed[1] && !(place && choice == CHOICE_CREDIT_VN1))
                    || |vn_release[1] || replay_started;
      ack_forced <= (ack_forced && !place_ack_vna) || replay_started;

      // Let a waiting credit flit go before the next ACK_VNA. Otherwise an
      // ACK_VNA in every free slot would hold the VN credits back for good.
      if (place_ack_vna) begin
        credit_turn <= 1'b1;
      end else if (place && choice != CHOICE_INIT && choice != CHOICE_RETRY_REQ) begin
        credit_turn <= 1'b0;
      end
      if (place && (choice == CHOICE_CREDIT_VN0 || choice == CHOICE_CREDIT_VN1)) begin
        vn_turn <= choice == CHOICE_CREDIT_VN0;
      end
    end
  end

endmodule
