// Transmit path unit test

`timescale 1ps / 1ps

module tx_test;
  import lunette_pkg::*;

  localparam int LINK_PERIOD = 940;
  localparam int VN_QUEUE_DEPTH = 8;
  localparam int LATENCY = 6;
  localparam int WIRE_DELAY = 4;
  localparam int DEPTH = 65536;
  localparam logic [71:0] NULL_FLIT = {3'b000, VN_NULL, 67'b0};

  logic clk = 1'b0;

  always #(LINK_PERIOD / 2) clk = !clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 400) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // instantiate the transmit path

  logic                 rst = 1'b1;
  logic                 scan_en = 1'b0;
  link_config_t         link_config = '0;
  logic [1:0]           link_state = LINK_DOWN;
  logic                 state_reset = 1'b0;
  logic [3:0]           pl_tx_valid = '0;
  logic [3:0][71:0]     pl_tx_flit = '0;
  logic                 pl_tx_ready;
  logic [12:0]          pl_tx_credit;
  rx_remote_t           rx_remote = '0;
  logic [2:0]           rx_acks_owed = '0;
  logic [11:0]          rx_exp = '0;
  logic                 retry_req_needed = 1'b0;
  logic                 retry_req_sent;
  logic [2:0]           vna_release = '0;
  logic [1:0][5:0][2:0] vn_release = '0;
  init_fields_t         init_tx = '0;
  logic                 init_answer = 1'b0;
  logic                 init_seen_sent;
  bist_req_t            bist_retry = '0;
  logic [4:0][63:0]     bist_retry_rdata;
  logic [319:0]         phy_tx_data;
  logic                 phy_tx_valid;

  logic                 replay_busy;
  logic                 retry_room;
  logic                 control_stall;
  logic                 credit_busy;
  logic [3:0]           checked_valid;
  logic [3:0][71:0]     checked_flit;
  logic                 replay_next;
  logic                 replay_next_position;
  logic                 replay_valid;
  logic [3:0][71:0]     replay_flit;
  logic                 assembled_valid;
  logic [3:0][71:0]     assembled_flit;
  logic                 finished_valid;
  logic [3:0][79:0]     finished_flit;
  logic                 replay_event;
  logic                 proto_error_event;
  logic                 bad_retry_event;
  logic                 parity_error_event;

  lunette_tx_credit #(
    .VN_QUEUE_DEPTH (VN_QUEUE_DEPTH)
  ) u_credit (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .link_config       (link_config),
    .link_state        (link_state),
    .state_reset       (state_reset),
    .pl_tx_valid       (pl_tx_valid),
    .pl_tx_flit        (pl_tx_flit),
    .pl_tx_ready       (pl_tx_ready),
    .pl_tx_credit      (pl_tx_credit),
    .rx_remote         (rx_remote),
    .replay_busy       (replay_busy),
    .retry_room        (retry_room),
    .control_stall     (control_stall),
    .credit_busy       (credit_busy),
    .checked_valid     (checked_valid),
    .checked_flit      (checked_flit),
    .proto_error_event (proto_error_event)
  );

  lunette_tx_assemble u_assemble (
    .clk                  (clk),
    .rst                  (rst),
    .link_config          (link_config),
    .link_state           (link_state),
    .state_reset          (state_reset),
    .checked_valid        (checked_valid),
    .checked_flit         (checked_flit),
    .rx_acks_owed         (rx_acks_owed),
    .rx_exp               (rx_exp),
    .retry_req_needed     (retry_req_needed),
    .retry_req_sent       (retry_req_sent),
    .vna_release          (vna_release),
    .vn_release           (vn_release),
    .init_tx              (init_tx),
    .init_answer          (init_answer),
    .init_seen_sent       (init_seen_sent),
    .replay_busy          (replay_busy),
    .replay_next          (replay_next),
    .replay_next_position (replay_next_position),
    .replay_started       (replay_event),
    .control_stall        (control_stall),
    .assembled_valid      (assembled_valid),
    .assembled_flit       (assembled_flit)
  );

  lunette_retry_buffer u_retry (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .link_config          (link_config),
    .link_state           (link_state),
    .state_reset          (state_reset),
    .assembled_flit       (assembled_flit),
    .credit_busy          (credit_busy),
    .rx_remote            (rx_remote),
    .replay_busy          (replay_busy),
    .retry_room           (retry_room),
    .replay_next          (replay_next),
    .replay_next_position (replay_next_position),
    .replay_valid         (replay_valid),
    .replay_flit          (replay_flit),
    .bist_retry           (bist_retry),
    .bist_retry_rdata     (bist_retry_rdata),
    .replay_event         (replay_event),
    .bad_retry_event      (bad_retry_event),
    .parity_error_event   (parity_error_event)
  );

  lunette_tx_crc u_crc (
    .clk             (clk),
    .rst             (rst),
    .link_config     (link_config),
    .assembled_valid (assembled_valid),
    .assembled_flit  (assembled_flit),
    .replay_valid    (replay_valid),
    .replay_flit     (replay_flit),
    .finished_valid  (finished_valid),
    .finished_flit   (finished_flit)
  );

  lunette_tx_lanes u_lanes (
    .clk            (clk),
    .rst            (rst),
    .link_config    (link_config),
    .finished_valid (finished_valid),
    .finished_flit  (finished_flit),
    .phy_tx_data    (phy_tx_data),
    .phy_tx_valid   (phy_tx_valid)
  );

  // settings that the scenarios change

  int   slots = 4;
  bit   traffic_on = 1'b0;
  int   load_percent = 100;
  bit   full_groups = 1'b0;
  int   vn_percent = 0;
  bit   illegal_flits = 1'b0;
  bit   inject_errors = 1'b0;
  int   error_per_mille = 0;
  bit   own_side_on = 1'b0;
  int   own_rate = 4;
  int   return_percent = 100;
  bit   ack_slow = 1'b0;
  bit   vn_release_on = 1'b1;
  bit   acks_off = 1'b0;
  bit   vna_hold = 1'b0;
  bit   bad_requests_on = 1'b0;

  // present groups that follow the credit flags

  logic [12:0] credit_d1;
  logic [12:0] credit_d2;
  longint      accepted;
  logic [68:0] expected_body [DEPTH];
  int          expected_cycle [DEPTH];
  int          expected_slot [DEPTH];
  logic [71:0] sent_copy [DEPTH];
  int          consumed [13];
  int          returned [13];
  bit          expect_proto_error [64];
  int          proto_errors_expected;
  int          proto_errors_seen;

  function automatic int credit_type(input logic [71:0] flit);
    if (flit[68:67] == VN_VNA) begin
      return 0;
    end
    return 1 + 6 * int'(flit[67]) + int'(flit[66:64]);
  endfunction

  function automatic int credit_initial(input int kind);
    return kind == 0 ? VNA_CREDITS : VN_QUEUE_DEPTH;
  endfunction

  task automatic protocol_layer();
    logic [12:0] allowed;
    logic [3:0]  valid;
    logic [3:0][71:0] flit;
    logic [3:0]  illegal;
    bit          used [13];
    int          kind;

    // take the flags of two cycles before
    allowed = credit_d2;
    credit_d2 = credit_d1;
    credit_d1 = pl_tx_credit;

    valid = '0;
    flit = '0;
    illegal = '0;
    for (int k = 0; k < 13; k++) begin
      used[k] = 1'b0;
    end
    if (traffic_on && $urandom_range(99) < load_percent) begin
      for (int i = 0; i < slots; i++) begin
        logic [71:0] candidate;
        candidate = {$urandom_range(7) == 0 ? 3'($urandom) : 3'b000, VN_VNA,
                     3'($urandom_range(5)), $urandom, $urandom};
        if ($urandom_range(99) < vn_percent) begin
          candidate[68:67] = 2'($urandom_range(1));
        end
        kind = credit_type(candidate);
        if (kind != 0 && (used[kind] || !allowed[kind])) begin
          candidate[68:67] = VN_VNA;
          kind = 0;
        end
        if (kind == 0 && !allowed[0]) begin
          break;
        end
        if (i > 0 && !full_groups && $urandom_range(3) == 0) begin
          break;
        end
        used[kind] = 1'b1;
        valid[i] = 1'b1;
        flit[i] = candidate;
      end

      // now and then one flit that the credit check must turn into a null
      if (illegal_flits && $urandom_range(9) == 0) begin
        int          next;
        bit          made;
        logic [71:0] bad;
        next = 0;
        while (next < 4 && valid[next]) begin
          next++;
        end
        made = next < 4;
        bad = {3'b000, VN_VNA, 3'd0, 32'($urandom), 32'($urandom)};
        if (made && next < slots) begin
          case ($urandom_range(3))
            0: bad[68:67] = VN_NULL;
            1: bad[66:64] = 3'(6 + $urandom_range(1));
            2: begin
              made = 1'b0;
              for (int k = 0; k < next; k++) begin
                if (credit_type(flit[k]) != 0) begin
                  bad = flit[k];
                  made = 1'b1;
                end
              end
            end
            default: begin
              made = 1'b0;
              for (int k = 1; k < 13; k++) begin
                if (!allowed[k]) begin
                  bad[68:67] = k > 6 ? VN_VN1 : VN_VN0;
                  bad[66:64] = 3'((k - 1) % 6);
                  made = 1'b1;
                end
              end
            end
          endcase
        end
        if (made) begin
          valid[next] = 1'b1;
          flit[next] = bad;
          illegal[next] = 1'b1;
        end
      end
    end
    // the group is taken at the end of this cycle when pl_tx_ready is high
    if (valid[0] && pl_tx_ready) begin
      for (int i = 0; i < 4; i++) begin
        if (valid[i] && !illegal[i]) begin
          kind = credit_type(flit[i]);
          consumed[kind]++;
          check(consumed[kind] - returned[kind] <= credit_initial(kind),
                $sformatf("credit type %0d overdrawn", kind));
          expected_body[accepted % DEPTH] = flit[i][68:0];
          expected_cycle[accepted % DEPTH] = cycle;
          expected_slot[accepted % DEPTH] = i;
          accepted++;
        end
      end
      if (|illegal) begin
        expect_proto_error[(cycle + 2) % 64] = 1'b1;
        proto_errors_expected++;
      end
    end

    pl_tx_valid <= valid;
    pl_tx_flit <= flit;
  endtask

  // play the own receive side, which owes acknowledges and credits

  longint               own_acks;
  longint               own_vna;
  longint               own_vn [2][6];
  bit                   drop_request;
  logic [11:0]          own_request_seq;
  int                   own_requests_seen;
  int                   own_requests_sent;

  task automatic own_side();
    logic [2:0] acks;
    logic [2:0] vna;
    acks = '0;
    vna = '0;
    vn_release <= '0;
    if (own_side_on && !retry_req_needed) begin
      acks = 3'($urandom_range(own_rate));
      vna = 3'($urandom_range(own_rate));
      if (vn_release_on && $urandom_range(15) == 0) begin
        logic [1:0][5:0][2:0] release_vn;
        release_vn = '0;
        for (int n = 0; n < 2; n++) begin
          for (int c = 0; c < 6; c++) begin
            release_vn[n][c] = 3'($urandom_range(1));
            own_vn[n][c] += release_vn[n][c];
          end
        end
        vn_release <= release_vn;
      end
    end
    own_acks += acks;
    own_vna += vna;
    rx_acks_owed <= acks;
    vna_release <= vna;
    rx_exp <= rx_exp + 12'(acks);
    if (drop_request) begin
      retry_req_needed <= 1'b0;
      drop_request = 1'b0;
    end
    if (retry_req_sent) begin
      own_request_seq = rx_exp;
      own_requests_sent++;
      drop_request = 1'b1;
    end
  endtask

  // play the partner, which checks the wire and returns acknowledges and credits

  int          link_history [64];
  init_fields_t init_history [64];
  longint      wire_next;
  longint      replay_index;
  bit          replaying;
  bit          held_valid;
  logic [71:0] held_flit;
  logic [7:0]  held_crc;
  bit          discard;
  longint      rx_expect;
  longint      rx_high;
  longint      requested;
  longint      last_request;
  longint      previous_request;
  int          request_delay;
  int          discard_cycles;
  longint      partner_acks;
  longint      partner_vna;
  logic [1:0][5:0][4:0] partner_vn;
  int          retry_acks_seen;
  int          replay_events;
  int          answers_expected;
  int          answers_seen;
  int          init_seen_pulses;
  longint      acked;
  int          held_credits [13];
  logic [9:0]  vna_returned_total;
  logic [1:0][5:0][4:0] vn_returned_total;
  int          bad_requests;
  int          bad_retry_events;
  bit          bad_request;
  bit          relink_pending;
  bit          link_active;
  int          wire_state;
  int          control_seen [8];
  int          parity_errors_seen;
  int          stalls_seen;
  int          restarts_seen;
  bit          replay_was_busy;
  int          vna_low_cycles;
  int          vn_low_cycles;
  longint      corrupt_index = -1;

  task automatic receive_control(input logic [71:0] payload);
    logic [11:0] seq;
    longint      ack_abs;
    longint      vna_abs;
    logic [11:0] ack_gap;
    logic [9:0]  vna_gap;
    seq = payload[11:0];
    case (payload[70:68])
      CTL_INIT: begin
        if (link_history[(cycle - WIRE_DELAY) % 64] == LINK_UP) begin
          check(payload[47] && payload[42], "INIT answer without seen and answer");
          check(payload[46:43] == init_history[(cycle - WIRE_DELAY) % 64][4:1], "INIT answer fields differ");
          answers_seen++;
        end else begin
          check(payload[47:42] == init_history[(cycle - WIRE_DELAY) % 64], "INIT fields differ");
        end
      end
      CTL_RETRY_REQ: begin
        check(retry_req_needed || drop_request || own_requests_sent > own_requests_seen,
              "RETRY_REQ nobody asked for");
        check(seq == own_request_seq, "RETRY_REQ carries another sequence number");
        own_requests_seen++;
      end
      CTL_RETRY_ACK: begin
        retry_acks_seen++;
        check(seq == 12'(requested) || seq == 12'(previous_request),
              "RETRY_ACK for a sequence number that nobody asked for");
        replaying = 1'b1;
        replay_index = wire_next - longint'((12'(wire_next) - seq) % 4096);
        if (discard && seq == 12'(requested)) begin
          discard = 1'b0;
          rx_expect = replay_index;
        end
      end
      CTL_ACK_VNA: begin
        if (!discard && payload[47:36] == 12'(rx_expect)) begin
          ack_gap = 12'(own_acks) - payload[35:24];
          vna_gap = 10'(own_vna) - payload[9:0];
          ack_abs = own_acks - longint'(ack_gap);
          vna_abs = own_vna - longint'(vna_gap);
          check(ack_abs >= partner_acks, "ACK_VNA takes acknowledges back");
          check(vna_abs >= partner_vna, "ACK_VNA takes credits back");
          partner_acks = ack_abs;
          partner_vna = vna_abs;
        end
      end
      CTL_CREDIT_VN0, CTL_CREDIT_VN1: begin
        if (!discard) begin
          partner_vn[payload[68]] = payload[29:0];
        end
      end
      default: fail("reserved control type");
    endcase
  endtask

  task automatic receive_protocol(input logic [71:0] payload, input int slot);
    longint index;
    int     kind;
    if (replaying && replay_index < wire_next) begin
      index = replay_index;
      replay_index++;
      check(payload == sent_copy[index % DEPTH] || index == corrupt_index,
            $sformatf("replayed flit %0d differs", index));
    end else begin
      replaying = 1'b0;
      index = wire_next;
      wire_next++;
      check(index < accepted, "protocol flit that was never accepted");
      check(payload[71] == 1'b0 && payload[68:0] == expected_body[index % DEPTH],
            $sformatf("flit %0d differs", index));
      check(cycle - expected_cycle[index % DEPTH] == LATENCY,
            $sformatf("flit %0d took %0d cycles", index, cycle - expected_cycle[index % DEPTH]));
      check(slot == expected_slot[index % DEPTH], $sformatf("flit %0d changed slot", index));
      sent_copy[index % DEPTH] = payload;
    end
    if (!discard) begin
      check(index == rx_expect, $sformatf("flit %0d taken where %0d is expected", index, rx_expect));
      rx_expect++;

      // a flit taken once already, after a request from behind rx_expect,
      // counts nothing again
      if (rx_expect > rx_high) begin
        rx_high = rx_expect;
        partner_acks += longint'(payload[70]);
        partner_vna += longint'(payload[69]);
        check(partner_acks <= own_acks, "more acknowledges returned than owed");
        check(partner_vna <= own_vna, "more VNA credits returned than released");
        kind = credit_type(payload);
        held_credits[kind]++;
      end
    end
  endtask

  task automatic receive_flit(input logic [79:0] flit, input int slot);
    logic [71:0] payload;
    payload = flit[71:0];
    if (payload[71]) begin
      check(control_good(flit), $sformatf("control flit fails its checks: %h", flit));
      if (held_valid) begin
        check(payload[70:68] == CTL_RETRY_ACK || wire_state != LINK_UP,
              "control flit where a second flit is due");
        held_valid = 1'b0;
      end
      control_seen[payload[70:68]]++;
      receive_control(payload);
      return;
    end
    if (link_config.crc16) begin
      if (held_valid) begin
        check(crc16_pair(held_flit, payload) == {held_crc, flit[79:72]}, "pair CRC-16 is wrong");
        held_valid = 1'b0;
      end else begin
        held_valid = 1'b1;
        held_flit = payload;
        held_crc = flit[79:72];
      end
    end else begin
      check(crc8_payload(payload) == flit[79:72], "CRC-8 is wrong");
    end
    if (payload[68:67] == VN_NULL) begin
      check(payload == NULL_FLIT, "null flit with bits set");
    end else begin
      receive_protocol(payload, slot);
    end
  endtask

  task automatic partner();
    logic [LANES-1:0][15:0] physical;
    logic [LANES-1:0][15:0] logical;
    int                     state;

    link_history[cycle % 64] = link_state;
    init_history[cycle % 64] = init_tx;
    state = link_history[(cycle - WIRE_DELAY) % 64];

    // the partner leaves up with its own link, and asks for a replay when it
    // comes back, as every end does on entering up
    if (state != LINK_UP) begin
      if (!discard) begin
        discard = 1'b1;
        requested = rx_expect;
      end
      discard_cycles = 0;
      request_delay = 0;
      relink_pending = 1'b1;
      replaying = 1'b0;
    end else if (relink_pending) begin
      relink_pending = 1'b0;
      requested = rx_expect;
      request_delay = 2;
    end
    wire_state = state;

    // check the wire
    check(phy_tx_valid == (state != LINK_DOWN), "phy_tx_valid does not follow the link state");
    physical = phy_tx_data;
    for (int l = 0; l < LANES; l++) begin
      logical[l] = physical[link_config.tx_map[l]];
      if (l >= 5 * slots) begin
        check(logical[l] == 16'h0, "unused lane carries data");
      end
    end
    if (phy_tx_valid) begin
      for (int i = 0; i < slots; i++) begin
        logic [79:0] flit;
        flit = logical[5 * i +: 5];
        if (state == LINK_INIT) begin
          check(flit[71] ? flit[70:68] == CTL_INIT : flit[68:67] != VN_NULL,
                "link init slot without INIT");
        end
        receive_flit(flit, i);
      end
    end else begin
      held_valid = 1'b0;

      // Flits that slot assembly sequenced while the link was down are still
      // on phy_tx_data with phy_tx_valid low, so they are counted as sent.
      if (link_active) begin
        for (int i = 0; i < slots; i++) begin
          logic [79:0] flit;
          flit = logical[5 * i +: 5];
          if (!flit[71] && flit[68:67] != VN_NULL) begin
            receive_protocol(flit[71:0], i);
          end
        end
      end
    end
    if (state != LINK_DOWN) begin
      link_active = 1'b1;
    end

    // count the events
    if (replay_event) begin
      replay_events++;
    end
    if (bad_retry_event) begin
      bad_retry_events++;
    end
    if (init_seen_sent) begin
      init_seen_pulses++;
    end
    if (parity_error_event) begin
      parity_errors_seen++;
    end
    if (control_stall) begin
      stalls_seen++;
    end
    if (rx_remote.retry_req && replay_was_busy) begin
      restarts_seen++;
    end
    replay_was_busy = replay_busy || replay_valid;
    if (!pl_tx_credit[0]) begin
      vna_low_cycles++;
    end
    if (pl_tx_credit[12:1] != '1) begin
      vn_low_cycles++;
    end
    check(proto_error_event == expect_proto_error[cycle % 64], "proto_error pulse differs");
    if (proto_error_event) begin
      proto_errors_seen++;
    end
    expect_proto_error[cycle % 64] = 1'b0;

    // inject receive errors and send retry requests
    rx_remote <= '0;
    if (discard) begin
      discard_cycles++;
      check(discard_cycles < 400, "no RETRY_ACK after a retry request");
    end
    if (bad_request) begin
      bad_request = 1'b0;
      bad_requests++;
      rx_remote.retry_req <= 1'b1;
      rx_remote.retry_seq <= 12'(rx_expect + 2048);
    end else if (request_delay > 0) begin
      request_delay--;
      if (request_delay == 0) begin
        previous_request = last_request;
        last_request = requested;
        rx_remote.retry_req <= 1'b1;
        rx_remote.retry_seq <= 12'(requested);
      end
    end else if (bad_requests_on && state == LINK_UP && $urandom_range(999) < 2) begin
      bad_request = 1'b1;
    end else if (inject_errors && state == LINK_UP && !discard
                 && $urandom_range(999) < error_per_mille) begin
      discard = 1'b1;
      discard_cycles = 0;
      requested = rx_expect;
      request_delay = 1 + $urandom_range(8);
    end

    // acknowledge, now and then with a cumulative value
    if (!acks_off && (!ack_slow || $urandom_range(7) == 0)) begin
      if ($urandom_range(15) == 0) begin
        rx_remote.ack_set <= 1'b1;
        rx_remote.ack_value <= 12'(rx_high);
        acked = rx_high;
      end else begin
        int count;
        count = $urandom_range(4);
        if (count > rx_high - acked) begin
          count = int'(rx_high - acked);
        end
        rx_remote.ack_inc <= 3'(count);
        acked += count;
      end
    end

    // return credits
    if ($urandom_range(99) < return_percent && !vna_hold) begin
      if ($urandom_range(15) == 0) begin
        vna_returned_total = vna_returned_total + 10'(held_credits[0]);
        returned[0] += held_credits[0];
        held_credits[0] = 0;
        rx_remote.vna_set <= 1'b1;
        rx_remote.vna_value <= vna_returned_total;
      end else begin
        int count;
        count = $urandom_range(4);
        if (count > held_credits[0]) begin
          count = held_credits[0];
        end
        held_credits[0] -= count;
        returned[0] += count;
        vna_returned_total = vna_returned_total + 10'(count);
        rx_remote.vna_inc <= 3'(count);
      end
    end
    if ($urandom_range(99) < return_percent) begin
      for (int n = 0; n < 2; n++) begin
        if ($urandom_range(7) == 0) begin
          for (int c = 0; c < 6; c++) begin
            vn_returned_total[n][c] = vn_returned_total[n][c] + 5'(held_credits[1 + 6 * n + c]);
            returned[1 + 6 * n + c] += held_credits[1 + 6 * n + c];
            held_credits[1 + 6 * n + c] = 0;
          end
          rx_remote.vn_set[n] <= 1'b1;
          rx_remote.vn_total[n] <= vn_returned_total[n];
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      partner();
      own_side();
      protocol_layer();
    end
  end

  // Scenario steps

  task automatic clear_flits();
    accepted = 0;
    wire_next = 0;
    rx_expect = 0;
    rx_high = 0;
    replaying = 1'b0;
    held_valid = 1'b0;
    partner_acks = 0;
    partner_vna = 0;
    partner_vn = '0;
    acked = 0;
    own_acks = 0;
    own_vna = 0;
    rx_exp = '0;
    vna_returned_total = '0;
    vn_returned_total = '0;
    for (int k = 0; k < 13; k++) begin
      consumed[k] = 0;
      returned[k] = 0;
      held_credits[k] = 0;
    end
    for (int n = 0; n < 2; n++) begin
      for (int c = 0; c < 6; c++) begin
        own_vn[n][c] = 0;
      end
    end
  endtask

  task automatic clear_models();
    clear_flits();
    discard = 1'b0;
    request_delay = 0;
    link_active = 1'b0;
    for (int k = 0; k < 64; k++) begin
      expect_proto_error[k] = 1'b0;
      link_history[k] = LINK_DOWN;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #1;
  endtask

  task automatic bring_up(input logic [1:0] width, input bit crc16, input bit shuffle);
    logic [LANES-1:0][4:0] map;
    for (int l = 0; l < LANES; l++) begin
      map[l] = 5'(l);
    end
    if (shuffle) begin
      for (int l = LANES - 1; l > 0; l--) begin
        int j;
        logic [4:0] swap;
        j = $urandom_range(l);
        swap = map[l];
        map[l] = map[j];
        map[j] = swap;
      end
    end
    @(posedge clk);
    #1;
    rst = 1'b1;
    rx_remote = '0;
    pl_tx_valid = '0;
    rx_acks_owed = '0;
    vna_release = '0;
    vn_release = '0;
    retry_req_needed = 1'b0;
    traffic_on = 1'b0;
    own_side_on = 1'b0;
    inject_errors = 1'b0;
    illegal_flits = 1'b0;
    link_state = LINK_DOWN;
    link_config = '0;
    link_config.link_enable = 1'b1;
    link_config.crc16 = crc16;
    link_config.width = width;
    link_config.tx_map = map;
    slots = width == WIDTH_FULL ? 4 : (width == WIDTH_HALF ? 2 : 1);
    wait_cycles(4);
    clear_models();
    rst = 1'b0;
    wait_cycles(10);

    // run link init, first without and then with seen
    init_tx = '{seen: 1'b0, kept: 1'b0, crc16: crc16, width: width, answer: 1'b0};
    link_state = LINK_INIT;
    wait_cycles(12);
    init_seen_pulses = 0;
    init_tx.seen = 1'b1;
    wait_cycles(12);
    check(init_seen_pulses >= 10, "init_seen_sent does not pulse in link init");

    // go up, with the state reset in the first cycle
    link_state = LINK_UP;
    state_reset = 1'b1;
    wait_cycles(1);
    state_reset = 1'b0;
    wait_cycles(30);
    check(pl_tx_ready, "pl_tx_ready low after link up");
  endtask

  task automatic drain_and_check(input string name);
    traffic_on = 1'b0;
    inject_errors = 1'b0;
    illegal_flits = 1'b0;
    own_side_on = 1'b0;
    ack_slow = 1'b0;
    acks_off = 1'b0;
    vna_hold = 1'b0;
    bad_requests_on = 1'b0;
    full_groups = 1'b0;
    vn_release_on = 1'b1;
    return_percent = 100;
    wait_cycles(400);
    check(!discard, "partner still waits for a replay");
    check(wire_next == accepted, $sformatf("%0d flits accepted, %0d sent", accepted, wire_next));
    check(rx_expect == accepted, $sformatf("%0d flits accepted, %0d received", accepted, rx_expect));
    check(partner_acks == own_acks, $sformatf("%0d acknowledges owed, %0d returned", own_acks, partner_acks));
    check(partner_vna == own_vna, $sformatf("%0d VNA credits released, %0d returned", own_vna, partner_vna));
    for (int n = 0; n < 2; n++) begin
      for (int c = 0; c < 6; c++) begin
        check(partner_vn[n][c] == 5'(own_vn[n][c]), $sformatf("VN%0d class %0d total differs", n, c));
      end
    end
    check(pl_tx_ready, "pl_tx_ready low when idle");
    check(proto_errors_seen == proto_errors_expected, "protocol error count differs");
    check(replay_events == retry_acks_seen, "replay events differ from RETRY_ACK flits");
    check(bad_retry_events == bad_requests, "bad_retry pulses differ from invalid requests");
    check(answers_seen == answers_expected, "INIT answers differ");
    check(own_requests_seen == own_requests_sent, "RETRY_REQ flits differ from retry_req_sent");
    $display("tx_test: %s: %0d flits, %0d replays (%0d restarted), %0d protocol errors, %0d errors so far",
             name, accepted, retry_acks_seen, restarts_seen, proto_errors_seen, errors);
    $display("tx_test:   control flits INIT %0d RETRY_REQ %0d RETRY_ACK %0d ACK_VNA %0d CREDIT_VN %0d, stalls %0d, VNA flag low %0d cycles, VN flags low %0d cycles",
             control_seen[CTL_INIT], control_seen[CTL_RETRY_REQ], control_seen[CTL_RETRY_ACK],
             control_seen[CTL_ACK_VNA], control_seen[CTL_CREDIT_VN0] + control_seen[CTL_CREDIT_VN1],
             stalls_seen, vna_low_cycles, vn_low_cycles);
  endtask

  task automatic reset_counts();
    retry_acks_seen = 0;
    replay_events = 0;
    proto_errors_seen = 0;
    proto_errors_expected = 0;
    answers_expected = 0;
    answers_seen = 0;
    own_requests_seen = 0;
    own_requests_sent = 0;
    bad_requests = 0;
    bad_retry_events = 0;
    parity_errors_seen = 0;
    stalls_seen = 0;
    restarts_seen = 0;
    vna_low_cycles = 0;
    vn_low_cycles = 0;
    for (int k = 0; k < 8; k++) begin
      control_seen[k] = 0;
    end
  endtask

  // Scenarios

  task automatic test_random(input logic [1:0] width, input bit crc16, input string name);
    reset_counts();
    bring_up(width, crc16, 1'b1);
    traffic_on = 1'b1;
    own_side_on = 1'b1;
    own_rate = 3;
    load_percent = 70;
    vn_percent = 20;
    return_percent = 60;
    inject_errors = 1'b1;
    error_per_mille = 8;
    illegal_flits = 1'b1;
    wait_cycles(3000);
    drain_and_check(name);
  endtask

  task automatic test_credit();
    longint vn_before;
    reset_counts();
    bring_up(WIDTH_FULL, 1'b1, 1'b1);
    traffic_on = 1'b1;
    own_side_on = 1'b1;
    load_percent = 100;
    vn_percent = 30;
    vna_hold = 1'b1;
    wait_cycles(400);
    check(consumed[0] - returned[0] > 480, "VNA credits not used up");
    vn_before = 0;
    for (int k = 1; k < 13; k++) begin
      vn_before += consumed[k];
    end
    wait_cycles(200);
    for (int k = 1; k < 13; k++) begin
      vn_before -= consumed[k];
    end
    check(vn_before < -40, "VN0 and VN1 flits do not pass a VNA stream without credit");
    check(vna_low_cycles > 300, "VNA flag never fell");
    $display("tx_test: credit: %0d VNA credits out, VNA flag low %0d cycles, %0d VN flits while it was low",
             consumed[0] - returned[0], vna_low_cycles, -vn_before);
    vna_hold = 1'b0;
    wait_cycles(200);
    drain_and_check("VNA credit exhausted");
  endtask

  task automatic test_sustained();
    longint start;
    reset_counts();
    bring_up(WIDTH_FULL, 1'b1, 1'b0);
    traffic_on = 1'b1;
    own_side_on = 1'b1;
    own_rate = 4;
    load_percent = 100;
    full_groups = 1'b1;
    vn_release_on = 1'b0;
    vn_percent = 0;
    wait_cycles(50);
    start = accepted;
    wait_cycles(1000);
    check(accepted - start >= 3900, $sformatf("only %0d flits in 1000 cycles", accepted - start));
    $display("tx_test: sustained: %0d flits in 1000 cycles", accepted - start);
    full_groups = 1'b0;
    vn_release_on = 1'b1;
    drain_and_check("sustained");
  endtask

  task automatic test_control(input logic [1:0] width, input bit crc16, input string name);
    reset_counts();
    bring_up(width, crc16, 1'b1);
    traffic_on = 1'b1;
    own_side_on = 1'b1;
    own_rate = 4;
    load_percent = 100;
    full_groups = 1'b1;
    for (int round = 0; round < 8; round++) begin
      wait_cycles(100);
      retry_req_needed = 1'b1;
      wait_cycles(60);
      check(!retry_req_needed, "RETRY_REQ not sent within 60 cycles under full load");
      init_answer = 1'b1;
      answers_expected++;
      wait_cycles(1);
      init_answer = 1'b0;
    end
    drain_and_check(name);
  endtask

  // ask for a replay from an entry that the partner took already
  task automatic rewind(input longint from);
    discard = 1'b1;
    discard_cycles = 0;
    requested = from;
    request_delay = 2;
  endtask

  task automatic test_room(input logic [1:0] width, input int rounds, input string name);
    int low_cycles;
    int window;
    reset_counts();
    bring_up(width, 1'b1, 1'b1);
    window = 2400 / slots;
    traffic_on = 1'b1;
    own_side_on = 1'b1;
    load_percent = 100;
    full_groups = 1'b1;
    inject_errors = 1'b1;
    error_per_mille = 3;
    bad_requests_on = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      acks_off = 1'b1;
      low_cycles = 0;
      repeat (window) begin
        @(posedge clk);
        if (!pl_tx_ready) begin
          low_cycles++;
        end
      end
      #1;
      check(low_cycles > window / 2, "a full retry buffer does not hold the port");
      check(accepted - acked <= 1024, "more than 1024 flits outstanding");
      $display("tx_test: retry room: %0d flits outstanding, pl_tx_ready low %0d of %0d cycles",
               accepted - acked, low_cycles, window);
      // replay nearly the whole buffer, and restart that replay halfway
      rewind(acked + $urandom_range(20));
      wait_cycles((60 + $urandom_range(100)) * 4 / slots);
      rewind(acked + $urandom_range(200));
      wait_cycles(1200 / slots);
      acks_off = 1'b0;
      ack_slow = 1'b1;
      wait_cycles(400);
      ack_slow = 1'b0;
    end
    drain_and_check(name);
    $display("tx_test:   %0d invalid requests, %0d bad_retry pulses", bad_requests, bad_retry_events);
  endtask

  task automatic test_relink();
    reset_counts();
    bring_up(WIDTH_HALF, 1'b1, 1'b1);
    traffic_on = 1'b1;
    own_side_on = 1'b1;
    load_percent = 90;
    vn_percent = 20;
    inject_errors = 1'b1;
    error_per_mille = 4;
    for (int round = 0; round < 4; round++) begin
      wait_cycles(300 + $urandom_range(50));
      init_tx.kept = 1'b1;
      link_state = round == 2 ? LINK_DOWN : LINK_INIT;
      wait_cycles(20);
      link_state = LINK_INIT;
      wait_cycles(30);
      link_state = LINK_UP;
    end
    drain_and_check("link init with kept state");
  endtask

  task automatic test_state_loss();
    reset_counts();
    bring_up(WIDTH_FULL, 1'b1, 1'b1);
    traffic_on = 1'b1;
    own_side_on = 1'b1;
    load_percent = 90;
    vn_percent = 20;
    inject_errors = 1'b1;
    error_per_mille = 4;
    for (int round = 0; round < 2; round++) begin
      wait_cycles(300);
      own_side_on = 1'b0;
      init_tx.kept = 1'b0;
      link_state = LINK_INIT;
      wait_cycles(50);

      // both ends lost their state, so the flit counts start again
      check(accepted == wire_next, "flits left in the pipeline at the state reset");
      $display("tx_test: state reset after %0d flits", accepted);
      clear_flits();
      link_state = LINK_UP;
      state_reset = 1'b1;
      wait_cycles(1);
      state_reset = 1'b0;
      own_side_on = 1'b1;
    end
    wait_cycles(300);
    drain_and_check("state reset in link init");
  endtask

  task automatic flip_ram_bit(input longint index);
    int row;
    int position;
    int macro;
    row = int'((index % 1024) / 4);
    position = 80 * int'(index % 4) + 5;
    macro = position / 64;
    case (macro)
      0: u_retry.g_ram[0].u_ram.u_ram.mem[row][position % 64] ^= 1'b1;
      1: u_retry.g_ram[1].u_ram.u_ram.mem[row][position % 64] ^= 1'b1;
      2: u_retry.g_ram[2].u_ram.u_ram.mem[row][position % 64] ^= 1'b1;
      3: u_retry.g_ram[3].u_ram.u_ram.mem[row][position % 64] ^= 1'b1;
      default: u_retry.g_ram[4].u_ram.u_ram.mem[row][position % 64] ^= 1'b1;
    endcase
  endtask

  task automatic test_parity();
    reset_counts();
    bring_up(WIDTH_FULL, 1'b0, 1'b0);
    traffic_on = 1'b1;
    acks_off = 1'b1;
    load_percent = 100;
    full_groups = 1'b1;
    wait_cycles(100);
    traffic_on = 1'b0;
    wait_cycles(20);
    corrupt_index = rx_expect - 30;
    flip_ram_bit(corrupt_index);
    rewind(corrupt_index - 5);
    wait_cycles(200);
    check(parity_errors_seen == 1, $sformatf("%0d parity errors for one bad entry", parity_errors_seen));
    corrupt_index = -1;
    drain_and_check("parity of replayed entries");
  endtask

  task automatic test_bist();
    logic [63:0] pattern [256];
    @(posedge clk);
    #1;
    rst = 1'b1;
    link_state = LINK_DOWN;
    wait_cycles(4);
    clear_models();
    rst = 1'b0;
    for (int a = 0; a < 256; a++) begin
      pattern[a] = {$urandom, $urandom};
      bist_retry = '{enable: 1'b1, write: 1'b1, addr: 8'(a), wdata: pattern[a]};
      wait_cycles(1);
    end
    for (int a = 0; a < 258; a++) begin
      bist_retry = '{enable: a < 256, write: 1'b0, addr: 8'(a), wdata: '0};
      if (a >= 2) begin
        for (int m = 0; m < 5; m++) begin
          check(bist_retry_rdata[m] == pattern[a - 2], $sformatf("BIST read of row %0d, macro %0d", a - 2, m));
        end
      end
      wait_cycles(1);
    end
    bist_retry = '0;
    $display("tx_test: BIST port: 256 rows written and read back, %0d errors so far", errors);
  endtask

  initial begin
    $display("tx_test: start");
    test_sustained();
    test_random(WIDTH_FULL, 1'b1, "full width, CRC-16");
    test_random(WIDTH_FULL, 1'b0, "full width, CRC-8");
    test_random(WIDTH_HALF, 1'b1, "half width, CRC-16");
    test_random(WIDTH_QUARTER, 1'b1, "quarter width, CRC-16");
    test_random(WIDTH_QUARTER, 1'b0, "quarter width, CRC-8");
    test_credit();
    test_control(WIDTH_FULL, 1'b1, "control flits, full width");
    test_control(WIDTH_QUARTER, 1'b1, "control flits, quarter width");
    test_room(WIDTH_FULL, 3, "full retry buffer, long replays, full width");
    test_room(WIDTH_HALF, 1, "full retry buffer, long replays, half width");
    test_room(WIDTH_QUARTER, 1, "full retry buffer, long replays, quarter width");
    test_relink();
    test_state_loss();
    test_parity();
    test_bist();
    if (errors == 0) begin
      $display("tx_test: PASS");
    end else begin
      $display("tx_test: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("tx_test: FAIL, watchdog");
    $finish;
  end

endmodule
