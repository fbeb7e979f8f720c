// Receive front end unit test

module rx_front_test;
  import lunette_pkg::*;

  localparam int RUN_CYCLES = 15000;
  localparam int OUTSTANDING_LIMIT = 1000;
  localparam int MAX_MISMATCHES = 10;

  typedef enum int {
    ITEM_PROTOCOL,
    ITEM_NULL,
    ITEM_CONTROL,
    ITEM_RAW
  } item_kind_t;

  typedef struct {
    item_kind_t  kind;
    logic [79:0] flit;
  } item_t;

  logic clk;
  logic rst = 1'b1;

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // units under test
  link_config_t link_config;
  logic [319:0] phy_rx_data;
  logic         phy_rx_valid;
  rx_group_t    rx_group;
  logic [1:0]   link_state;
  logic         state_reset;
  logic         enter_up;
  logic         retry_req_sent;
  rx_deliver_t  rx_deliver;
  rx_remote_t   rx_remote;
  logic [2:0]   rx_acks_owed;
  logic [11:0]  rx_exp;
  logic         retry_req_needed;
  logic         init_rx_valid;
  init_fields_t init_rx;
  logic         rx_lost;
  link_events_t events;

  lunette_rx_lanes u_lanes (
    .clk          (clk),
    .rst          (rst),
    .link_config  (link_config),
    .phy_rx_data  (phy_rx_data),
    .phy_rx_valid (phy_rx_valid),
    .rx_group     (rx_group)
  );

  lunette_rx_check u_check (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .link_config      (link_config),
    .link_state       (link_state),
    .state_reset      (state_reset),
    .enter_up         (enter_up),
    .rx_group         (rx_group),
    .rx_deliver       (rx_deliver),
    .rx_remote        (rx_remote),
    .rx_acks_owed     (rx_acks_owed),
    .rx_exp           (rx_exp),
    .retry_req_needed (retry_req_needed),
    .retry_req_sent   (retry_req_sent),
    .init_rx_valid    (init_rx_valid),
    .init_rx          (init_rx),
    .rx_lost          (rx_lost),
    .events           (events)
  );

  // one CRC slot on its own
  logic [79:0] probe_flit;
  logic        probe_crc8_good;
  logic        probe_control_ok;
  logic [15:0] probe_first;
  logic [15:0] probe_second;

  lunette_rx_crc_slot u_probe (
    .flit         (probe_flit),
    .crc8_good    (probe_crc8_good),
    .control_ok   (probe_control_ok),
    .first_check  (probe_first),
    .second_check (probe_second)
  );

  int mismatches = 0;
  int cycle = 0;

  // coverage of the cases that must occur
  int seen_held = 0;
  int seen_full_group = 0;
  int seen_error = 0;
  int seen_window_end = 0;
  int seen_ack_vna = 0;
  int seen_credit = 0;
  int seen_request = 0;
  int seen_init = 0;
  int seen_timer = 0;
  int seen_lost = 0;
  int seen_skip_in_pair = 0;
  int seen_late_window_end = 0;

  task automatic fail(input string what);
    mismatches++;
    $display("FAIL cycle %0d: %s", cycle, what);
    if (mismatches >= MAX_MISMATCHES) begin
      $display("FAIL: stopping after %0d mismatches", mismatches);
      $finish;
    end
  endtask

  function automatic logic [79:0] random_flit();
    logic [95:0] bits;
    for (int w = 0; w < 3; w++) begin
      bits[32*w +: 32] = $urandom();
    end
    return bits[79:0];
  endfunction

  function automatic logic [71:0] random_payload();
    logic [79:0] bits;
    bits = random_flit();
    return bits[71:0];
  endfunction

  function automatic logic [79:0] control_flit(input logic [2:0] kind, input logic [47:0] fields);
    logic [71:0] payload;
    payload = control_payload(kind, fields);
    return {crc8_payload(payload), payload};
  endfunction

  // CRC slot against the package functions and the check values

  task automatic check_crc_slot();
    logic [71:0] first;
    logic [71:0] second;
    logic [15:0] first_term;
    logic [15:0] pair;
    logic [79:0] flit;
    logic [15:0] expected;
    int          bit_index;

    $display("crc slot: check values");
    probe_flit = {8'h0F, 72'h0};
    #1;
    if (!probe_crc8_good) begin
      fail("CRC-8 of the zero payload is not 0x0F");
    end
    probe_flit = {8'hCA, 72'h12_3456_789A_BCDE_F012};
    #1;
    if (!probe_crc8_good) begin
      fail("CRC-8 check value 0xCA");
    end
    probe_flit = {8'h26, 72'hFE_DCBA_9876_5432_10AB};
    #1;
    if (!probe_crc8_good) begin
      fail("CRC-8 check value 0x26");
    end

    // The pair terms give the CRC-16 of a pair when the CRC fields are 0.
    probe_flit = {8'h00, 72'h12_3456_789A_BCDE_F012};
    #1;
    first_term = probe_first;
    probe_flit = {8'h00, 72'hFE_DCBA_9876_5432_10AB};
    #1;
    pair = first_term ^ probe_second ^ 16'h45AB;
    if (pair != 16'hF211) begin
      fail($sformatf("CRC-16 pair check value %h, expected F211", pair));
    end
    probe_flit = 80'h0;
    #1;
    pair = probe_first ^ probe_second ^ 16'h45AB;
    if (pair != 16'h45AB) begin
      fail($sformatf("CRC-16 of two zero payloads %h, expected 45AB", pair));
    end

    $display("crc slot: random flits against the package functions");
    for (int n = 0; n < 4000; n++) begin
      first = random_payload();
      second = random_payload();
      flit = {$urandom_range(255, 0) == 0 ? crc8_payload(first) : 8'($urandom()), first};
      if (n % 4 == 1) begin
        flit = control_flit(3'($urandom_range(7, 0)), 48'(random_flit()));
        if ($urandom_range(1, 0) == 1) begin
          bit_index = $urandom_range(79, 0);
          flit[bit_index] ^= 1'b1;
        end
      end
      probe_flit = flit;
      #1;
      if (probe_crc8_good != (crc8_payload(flit[71:0]) == flit[79:72])) begin
        fail($sformatf("crc8_good differs for %h", flit));
      end
      if (probe_control_ok != control_good(flit)) begin
        fail($sformatf("control_ok differs for %h", flit));
      end
      first_term = probe_first ^ {flit[79:72], 8'h00};
      probe_flit = {8'h00, second};
      #1;
      expected = crc16_pair(flit[71:0], second);
      if ((first_term ^ probe_second ^ 16'h45AB) != expected) begin
        fail($sformatf("pair terms differ for %h %h", flit[71:0], second));
      end
    end
  endtask

  // transmit side: flit stream, pairs and replays

  logic        mode_crc16;
  int          slots_used;
  int          error_percent;

  item_t       items[$];
  logic [71:0] history[4096];
  logic [11:0] tx_seq;
  logic        generator_open;
  logic        pack_open;
  logic [71:0] pack_first;
  int          replay_due;
  logic [11:0] replay_seq;
  logic [4:0]  lane_of[LANES];

  function automatic logic [71:0] protocol_payload();
    logic [71:0] payload;
    payload = random_payload();
    payload[HDR_CTL] = 1'b0;
    payload[68:67] = 2'($urandom_range(2, 0));
    payload[66:64] = 3'($urandom_range(5, 0));
    return payload;
  endfunction

  function automatic logic [71:0] null_payload();
    return {3'b000, VN_NULL, 67'h0};
  endfunction

  task automatic push_item(input item_kind_t kind, input logic [79:0] flit);
    item_t item;
    item.kind = kind;
    item.flit = flit;
    items.push_back(item);
  endtask

  // close an open pair before a control flit
  task automatic close_pair();
    if (generator_open) begin
      push_item(ITEM_NULL, {8'h00, null_payload()});
      generator_open = 1'b0;
    end
  endtask

  task automatic push_counted(input item_kind_t kind, input logic [71:0] payload);
    push_item(kind, {8'h00, payload});
    if (mode_crc16) begin
      generator_open = !generator_open;
    end
  endtask

  task automatic push_control(input logic [2:0] kind, input logic [47:0] fields);
    close_pair();
    push_item(ITEM_CONTROL, control_flit(kind, fields));
  endtask

  task automatic push_init();
    logic [47:0] fields;
    fields = 48'(random_flit());
    fields[42:0] = '0;
    push_item(ITEM_CONTROL, control_flit(CTL_INIT, fields));
  endtask

  // start a replay with RETRY_ACK and every flit from the requested number
  // A number beyond tx_seq can only follow a RETRY_ACK that closed the
  // window by chance, and then the replay is left empty.
  task automatic push_replay(input logic [11:0] seq);
    close_pair();
    push_item(ITEM_CONTROL, control_flit(CTL_RETRY_ACK, {36'h0, seq}));
    if (12'(tx_seq - seq) <= 12'(OUTSTANDING_LIMIT + 16)) begin
      for (logic [11:0] s = seq; s != tx_seq; s++) begin
        push_counted(ITEM_PROTOCOL, history[s]);
      end
    end
    if ($urandom_range(1, 0) == 1) begin
      while (items.size() % slots_used != 0) begin
        push_counted(ITEM_NULL, null_payload());
      end
    end
  endtask

  // A protocol flit, a failing control flit and a RETRY_ACK for the number
  // after the protocol flit. In one group the window opens and closes again
  // with a flit already taken in that group.
  task automatic push_error_and_ack();
    logic [71:0] payload;
    logic [79:0] bad;
    close_pair();
    payload = protocol_payload();
    history[tx_seq] = payload;
    tx_seq++;
    push_counted(ITEM_PROTOCOL, payload);
    close_pair();
    bad = control_flit(CTL_CREDIT_VN0, 48'(random_flit()));
    bad[79:72] = ~bad[79:72];
    push_item(ITEM_RAW, bad);
    push_item(ITEM_CONTROL, control_flit(CTL_RETRY_ACK, {36'h0, tx_seq}));
  endtask

  // add one random item of link traffic
  task automatic push_traffic();
    int pick;
    logic [71:0] payload;
    logic [47:0] fields;
    pick = $urandom_range(999, 0);
    fields = 48'(random_flit());
    if (pick < 520) begin
      if (12'(tx_seq - rx_exp) >= 12'(OUTSTANDING_LIMIT)) begin
        push_counted(ITEM_NULL, null_payload());
      end else begin
        payload = protocol_payload();
        history[tx_seq] = payload;
        tx_seq++;
        push_counted(ITEM_PROTOCOL, payload);
      end
    end else if (pick < 850) begin
      push_counted(ITEM_NULL, null_payload());
    end else if (pick < 900) begin
      if ($urandom_range(9, 0) < 7) begin
        fields[47:36] = tx_seq;
      end
      push_control(CTL_ACK_VNA, fields);
    end else if (pick < 930) begin
      push_control(3'($urandom_range(1, 0) + 4), fields);
    end else if (pick < 950) begin
      push_control(CTL_RETRY_REQ, fields);
    end else if (pick < 960) begin
      fields[42:0] = '0;
      push_control(CTL_INIT, fields);
    end else if (pick < 970) begin
      push_control(CTL_RETRY_ACK, fields);
    end else if (pick < 975) begin
      push_control(3'($urandom_range(7, 6)), fields);
    end else if (pick < 980) begin
      payload = protocol_payload();
      payload[66:64] = 3'($urandom_range(7, 6));
      push_counted(ITEM_PROTOCOL, payload);
    end else if (pick < 985 && mode_crc16) begin
      close_pair();
      push_item(ITEM_RAW, random_flit());
    end else if (pick < 990 && 12'(tx_seq - rx_exp) < 12'(OUTSTANDING_LIMIT)) begin
      push_error_and_ack();
    end else if (pick < 993 && generator_open) begin
      push_counted(ITEM_PROTOCOL, control_payload(CTL_CREDIT_VN1, fields));
    end else begin
      push_counted(ITEM_NULL, null_payload());
    end
  endtask

  // fill in the CRC field of the next item as it goes on the wire
  function automatic logic [79:0] pack_item(input int index);
    item_t item;
    logic [15:0] pair;
    item = items[index];
    if (item.kind == ITEM_CONTROL) begin
      if (item.flit[70:68] == CTL_RETRY_ACK) begin
        pack_open = 1'b0;
      end
      return item.flit;
    end
    if (item.kind == ITEM_RAW) begin
      return item.flit;
    end
    if (!mode_crc16) begin
      return {crc8_payload(item.flit[71:0]), item.flit[71:0]};
    end
    if (!pack_open) begin
      pack_open = 1'b1;
      pack_first = item.flit[71:0];
      pair = crc16_pair(item.flit[71:0], items[index+1].flit[71:0]);
      return {pair[15:8], item.flit[71:0]};
    end
    pack_open = 1'b0;
    pair = crc16_pair(pack_first, item.flit[71:0]);
    return {pair[7:0], item.flit[71:0]};
  endfunction

  // place logical lanes on their physical lanes
  function automatic logic [319:0] to_physical(input logic [319:0] logical);
    logic [319:0] physical;
    for (int w = 0; w < 10; w++) begin
      physical[32*w +: 32] = $urandom();
    end
    for (int l = 0; l < slots_used * 5; l++) begin
      physical[16*lane_of[l] +: 16] = logical[16*l +: 16];
    end
    return physical;
  endfunction

  // receive model, flit by flit in wire order

  logic        delay_valid[8];
  logic [319:0] delay_logical[8];
  logic [319:0] delay_physical[8];

  logic [11:0] model_exp;
  logic        model_discard;
  logic        model_open;
  logic [79:0] model_held;
  logic        model_needed;
  int          model_timer;
  int          model_invalid_run;
  logic        model_timer_fired;
  int          model_sent_cycle;

  logic [71:0] expect_deliver[$];
  int          expect_ack_inc;
  int          expect_vna_inc;
  logic        expect_ack_set;
  logic [11:0] expect_ack_value;
  logic [9:0]  expect_vna_value;
  logic [1:0]  expect_vn_set;
  logic [1:0][29:0] expect_vn_total;
  logic        expect_retry_req;
  logic [11:0] expect_retry_seq;
  logic        expect_init_valid;
  logic [5:0]  expect_init;
  logic        expect_crc_error;
  logic        expect_lost;

  function automatic logic is_protocol(input logic [71:0] payload);
    return !payload[HDR_CTL] && payload[68:67] != VN_NULL;
  endfunction

  function automatic logic is_reserved(input logic [71:0] payload);
    return is_protocol(payload) && payload[66:64] >= 3'd6;
  endfunction

  task automatic model_reset();
    model_exp = 12'd0;
    model_discard = 1'b0;
    model_open = 1'b0;
    model_held = '0;
    model_needed = 1'b0;
    model_timer = 0;
    model_invalid_run = 0;
    expect_lost = 1'b0;
    for (int d = 0; d < 8; d++) begin
      delay_valid[d] = 1'b0;
    end
  endtask

  task automatic take(input logic [71:0] payload, inout logic [11:0] exp);
    if (is_protocol(payload)) begin
      expect_deliver.push_back({3'b000, payload[68:0]});
      exp++;
      expect_ack_inc += int'(payload[HDR_ACK]);
      expect_vna_inc += int'(payload[HDR_VCR]);
      if (expect_ack_set) begin
        expect_ack_value += 12'(payload[HDR_ACK]);
        expect_vna_value += 10'(payload[HDR_VCR]);
      end
    end
  endtask

  // one clock edge of the receive check
  task automatic model_step(input logic up, input logic enter, input logic reset_state,
                            input logic sent, input logic group_valid,
                            input logic [319:0] logical, input logic lost_valid);
    logic        quiet;
    logic        discard;
    logic        open;
    logic [79:0] held;
    logic [11:0] exp;
    logic        error_found;
    logic        expired;
    logic [79:0] flit;
    logic [71:0] payload;
    logic [15:0] pair;

    quiet = !up || enter;
    discard = model_discard;
    open = model_open;
    held = model_held;
    exp = model_exp;
    error_found = 1'b0;
    expect_deliver = {};
    expect_ack_inc = 0;
    expect_vna_inc = 0;
    expect_ack_set = 1'b0;
    expect_vn_set = '0;
    expect_retry_req = 1'b0;
    expect_init_valid = 1'b0;

    for (int k = 0; k < slots_used && group_valid; k++) begin
      flit = logical[80*k +: 80];
      payload = flit[71:0];

      // INIT flits only before the link is up
      if (quiet) begin
        if (control_good(flit) && payload[70:68] == CTL_INIT) begin
          expect_init_valid = 1'b1;
          expect_init = payload[47:42];
        end
        continue;
      end

      // discard window
      if (discard) begin
        if (control_good(flit)) begin
          if (payload[70:68] == CTL_INIT) begin
            expect_init_valid = 1'b1;
            expect_init = payload[47:42];
          end else if (payload[70:68] == CTL_RETRY_REQ) begin
            expect_retry_req = 1'b1;
            expect_retry_seq = payload[11:0];
          end else if (payload[70:68] == CTL_RETRY_ACK && payload[11:0] == exp) begin
            discard = 1'b0;
            open = 1'b0;
            seen_window_end++;
            if (exp != model_exp) begin
              seen_late_window_end++;
            end
          end
        end
        continue;
      end

      // second flit of a pair
      if (open) begin
        open = 1'b0;
        pair = crc16_pair(held[71:0], payload);
        if (payload[HDR_CTL] || pair != {held[79:72], flit[79:72]} || is_reserved(held[71:0])) begin
          discard = 1'b1;
          error_found = 1'b1;
          continue;
        end
        if (is_protocol(held[71:0]) && k == 0) begin
          seen_held++;
        end
        take(held[71:0], exp);
        if (is_reserved(payload)) begin
          discard = 1'b1;
          error_found = 1'b1;
          continue;
        end
        take(payload, exp);
        continue;
      end

      // control flit
      if (payload[HDR_CTL]) begin
        if (!control_good(flit)) begin
          discard = 1'b1;
          error_found = 1'b1;
          continue;
        end
        case (payload[70:68])
          CTL_INIT: begin
            expect_init_valid = 1'b1;
            expect_init = payload[47:42];
          end
          CTL_RETRY_REQ: begin
            expect_retry_req = 1'b1;
            expect_retry_seq = payload[11:0];
          end
          CTL_RETRY_ACK: begin
            if (payload[11:0] != exp) begin
              discard = 1'b1;
              error_found = 1'b1;
              continue;
            end
          end
          CTL_ACK_VNA: begin
            if (payload[47:36] == exp) begin
              expect_ack_set = 1'b1;
              expect_ack_value = payload[35:24];
              expect_vna_value = payload[9:0];
            end
          end
          CTL_CREDIT_VN0: begin
            expect_vn_set[0] = 1'b1;
            expect_vn_total[0] = payload[29:0];
          end
          CTL_CREDIT_VN1: begin
            expect_vn_set[1] = 1'b1;
            expect_vn_total[1] = payload[29:0];
          end
          default: begin
          end
        endcase
        continue;
      end

      // first flit of a pair
      if (mode_crc16) begin
        open = 1'b1;
        held = flit;
        continue;
      end

      // single flit
      if (crc8_payload(payload) != flit[79:72] || is_reserved(payload)) begin
        discard = 1'b1;
        error_found = 1'b1;
        continue;
      end
      take(payload, exp);
    end

    if (quiet) begin
      expect_deliver = {};
      expect_ack_inc = 0;
      expect_vna_inc = 0;
      expect_ack_set = 1'b0;
      expect_vn_set = '0;
      expect_retry_req = 1'b0;
      error_found = 1'b0;
    end
    expect_crc_error = error_found;
    if (error_found) begin
      seen_error++;
    end
    if (expect_ack_set) begin
      seen_ack_vna++;
    end
    if (expect_vn_set != 0) begin
      seen_credit++;
    end
    if (expect_retry_req) begin
      seen_request++;
    end
    if (expect_init_valid) begin
      seen_init++;
    end
    if (expect_deliver.size() == 4) begin
      seen_full_group++;
    end

    // retry request and its timer
    expired = up && model_discard && !model_needed && model_timer == RETRY_TIMEOUT - 1;
    model_timer_fired = expired;
    if (sent) begin
      model_timer = 1;
    end else if (reset_state || !model_discard || model_needed || !up) begin
      model_timer = 0;
    end else begin
      model_timer++;
    end
    if (enter) begin
      discard = 1'b1;
    end else if (!up) begin
      discard = model_discard;
    end
    model_needed = discard && (enter || error_found || expired || (model_needed && !sent));
    model_discard = discard;

    // pair state and sequence number
    model_open = open && !quiet && !reset_state;
    model_held = held;
    if (reset_state) begin
      model_exp = 12'd0;
    end else if (!quiet) begin
      model_exp = exp;
    end

    // lost input, one cycle ahead of the check
    if (!up || lost_valid) begin
      model_invalid_run = 0;
      expect_lost = 1'b0;
    end else begin
      expect_lost = model_invalid_run == 7;
      if (model_invalid_run < 7) begin
        model_invalid_run++;
      end
    end
    if (expect_lost) begin
      seen_lost++;
    end
  endtask

  // compare the outputs with the model

  // The gearbox output is checked in every slot, used or not, so that
  // unused lanes and map entries of 20 or more are covered too.
  task automatic compare_group();
    logic [319:0] mapped;
    logic [4:0]   lane;
    mapped = '0;
    for (int l = 0; l < LANES; l++) begin
      lane = link_config.rx_map[l];
      if (lane < 5'(LANES)) begin
        mapped[16*l +: 16] = delay_physical[2][16*lane +: 16];
      end
    end
    if (rx_group.valid != delay_valid[2]) begin
      fail($sformatf("rx_group.valid %b, expected %b", rx_group.valid, delay_valid[2]));
    end
    if (rx_group.slot_valid != (delay_valid[2] ? width_slots(link_config.width) : 4'b0000)) begin
      fail($sformatf("rx_group.slot_valid %b", rx_group.slot_valid));
    end
    if (delay_valid[2] && rx_group.flit != mapped) begin
      fail("rx_group flits differ from the mapped lanes");
    end
  endtask

  task automatic compare();
    logic [71:0] got[$];
    link_events_t others;
    got = {};
    for (int p = 0; p < SLOTS; p++) begin
      if (rx_deliver.valid[p]) begin
        got.push_back(rx_deliver.flit[p]);
      end
    end
    if (got.size() != expect_deliver.size()) begin
      fail($sformatf("delivered %0d flits, expected %0d", got.size(), expect_deliver.size()));
    end else begin
      for (int i = 0; i < got.size(); i++) begin
        if (got[i] != expect_deliver[i]) begin
          fail($sformatf("delivered flit %0d is %h, expected %h", i, got[i], expect_deliver[i]));
        end
      end
    end
    if (rx_remote.ack_inc != 3'(expect_ack_inc) || rx_remote.vna_inc != 3'(expect_vna_inc)) begin
      fail($sformatf("increments ack %0d vna %0d, expected %0d %0d",
                     rx_remote.ack_inc, rx_remote.vna_inc, expect_ack_inc, expect_vna_inc));
    end
    if (rx_remote.ack_set != expect_ack_set || rx_remote.vna_set != expect_ack_set) begin
      fail($sformatf("ACK_VNA set %b %b, expected %b", rx_remote.ack_set, rx_remote.vna_set, expect_ack_set));
    end else if (expect_ack_set
                 && (rx_remote.ack_value != expect_ack_value || rx_remote.vna_value != expect_vna_value)) begin
      fail($sformatf("ACK_VNA values %h %h, expected %h %h", rx_remote.ack_value,
                     rx_remote.vna_value, expect_ack_value, expect_vna_value));
    end
    if (rx_remote.vn_set != expect_vn_set) begin
      fail($sformatf("credit set %b, expected %b", rx_remote.vn_set, expect_vn_set));
    end
    for (int n = 0; n < 2; n++) begin
      if (expect_vn_set[n] && rx_remote.vn_total[n] != expect_vn_total[n]) begin
        fail($sformatf("VN%0d totals %h, expected %h", n, rx_remote.vn_total[n], expect_vn_total[n]));
      end
    end
    if (rx_remote.retry_req != expect_retry_req
        || (expect_retry_req && rx_remote.retry_seq != expect_retry_seq)) begin
      fail($sformatf("retry_req %b %h, expected %b %h", rx_remote.retry_req, rx_remote.retry_seq,
                     expect_retry_req, expect_retry_seq));
    end
    if (rx_acks_owed != 3'(expect_deliver.size())) begin
      fail($sformatf("rx_acks_owed %0d, expected %0d", rx_acks_owed, expect_deliver.size()));
    end
    if (rx_exp != model_exp) begin
      fail($sformatf("rx_exp %h, expected %h", rx_exp, model_exp));
    end
    if (retry_req_needed != model_needed) begin
      fail($sformatf("retry_req_needed %b, expected %b", retry_req_needed, model_needed));
    end
    if (init_rx_valid != expect_init_valid || (expect_init_valid && init_rx != expect_init)) begin
      fail($sformatf("init %b %h, expected %b %h", init_rx_valid, init_rx, expect_init_valid, expect_init));
    end
    if (events.crc_error != expect_crc_error) begin
      fail($sformatf("crc_error %b, expected %b", events.crc_error, expect_crc_error));
    end
    others = events;
    others.crc_error = 1'b0;
    if (others != '0) begin
      fail("events other than crc_error are driven");
    end
    if (rx_lost != expect_lost) begin
      fail($sformatf("rx_lost %b, expected %b", rx_lost, expect_lost));
    end
  endtask

  // one configuration

  task automatic run_config(input logic crc16, input logic [1:0] width, input int cycles);
    int          up_at;
    int          silent_until;
    logic        drive_valid;
    logic [319:0] logical;
    logic        enter_next;
    logic [4:0]  lanes[LANES];
    int          slot;
    int          bit_index;
    logic        timer_pending;

    mode_crc16 = crc16;
    slots_used = width == WIDTH_FULL ? 4 : width == WIDTH_HALF ? 2 : 1;
    error_percent = 3;
    $display("run: crc16 %0d, %0d slots per cycle, %0d cycles", crc16, slots_used, cycles);

    // random lane map, unused logical lanes point anywhere
    for (int p = 0; p < LANES; p++) begin
      lanes[p] = 5'(p);
    end
    lanes.shuffle();
    link_config = '0;
    link_config.crc16 = crc16;
    link_config.width = width;
    link_config.link_enable = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      lane_of[l] = lanes[l];
      link_config.rx_map[l] = l < slots_used * 5 ? lanes[l] : 5'($urandom_range(31, 0));
      link_config.tx_map[l] = 5'(l);
    end

    // reset
    rst = 1'b1;
    link_state = LINK_DOWN;
    enter_up = 1'b0;
    state_reset = 1'b0;
    retry_req_sent = 1'b0;
    phy_rx_valid = 1'b0;
    phy_rx_data = '0;
    items = {};
    tx_seq = 12'd0;
    generator_open = 1'b0;
    pack_open = 1'b0;
    replay_due = -1;
    model_reset();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    cycle++;

    link_state = LINK_INIT;
    up_at = cycle + 40;
    silent_until = -1;
    enter_next = 1'b0;
    timer_pending = 1'b0;

    for (int n = 0; n < cycles; n++) begin
      if (n > 0) begin
        compare();
      end
      if (n > 2) begin
        compare_group();
      end

      // link state: init, up, sometimes down again
      enter_up = 1'b0;
      state_reset = 1'b0;
      if (enter_next) begin
        link_state = LINK_UP;
        enter_next = 1'b0;
      end
      if (link_state != LINK_UP && !enter_next && cycle == up_at) begin
        enter_up = 1'b1;
        if ($urandom_range(1, 0) == 1) begin
          link_state = LINK_UP;
        end else begin
          enter_next = 1'b1;
        end
        if (tx_seq == 12'd0 || $urandom_range(2, 0) == 0) begin
          state_reset = 1'b1;
          tx_seq = 12'd0;
        end
        items = {};
        generator_open = 1'b0;
        replay_due = -1;
      end
      if (link_state == LINK_UP && $urandom_range(3999, 0) == 0) begin
        $display("cycle %0d: link down", cycle);
        link_state = LINK_INIT;
        up_at = cycle + $urandom_range(60, 20);
        items = {};
        generator_open = 1'b0;
        replay_due = -1;
      end

      // answer a retry request, sometimes losing it
      retry_req_sent = 1'b0;
      if (retry_req_needed && link_state == LINK_UP && !enter_up && $urandom_range(2, 0) == 0) begin
        retry_req_sent = 1'b1;
        model_sent_cycle = cycle;
        replay_seq = rx_exp;
        if ($urandom_range(9, 0) == 0) begin
          replay_due = -1;
          timer_pending = 1'b1;
        end else begin
          replay_due = cycle + $urandom_range(30, 3);
          timer_pending = 1'b0;
        end
      end
      // A window closed by a RETRY_ACK of another replay would take the
      // scheduled replay as new flits, so it is dropped.
      if (replay_due >= 0 && !model_discard) begin
        replay_due = -1;
      end
      if (replay_due == cycle) begin
        if ($urandom_range(19, 0) == 0) begin
          push_control(CTL_RETRY_ACK, {36'h0, replay_seq + 12'd1});
        end
        push_replay(replay_seq);
        replay_due = -1;
      end

      // fill the stream
      while (items.size() < slots_used + 2) begin
        if (link_state == LINK_UP || enter_next) begin
          push_traffic();
        end else if ($urandom_range(3, 0) == 0) begin
          push_item(ITEM_RAW, random_flit());
        end else begin
          push_init();
        end
      end

      // drive the PHY, with gaps and now and then a long silence
      if (link_state == LINK_UP && silent_until < cycle && $urandom_range(1499, 0) == 0) begin
        silent_until = cycle + $urandom_range(12, 6);
      end
      drive_valid = cycle > silent_until && $urandom_range(9, 0) != 0;
      for (int w = 0; w < 10; w++) begin
        logical[32*w +: 32] = $urandom();
      end
      if (!drive_valid && pack_open && link_state == LINK_UP) begin
        seen_skip_in_pair++;
      end
      if (drive_valid) begin
        for (int k = 0; k < slots_used; k++) begin
          logical[80*k +: 80] = pack_item(k);
        end
        for (int k = 0; k < slots_used; k++) begin
          void'(items.pop_front());
        end
        if ($urandom_range(99, 0) < error_percent) begin
          slot = $urandom_range(slots_used - 1, 0);
          bit_index = 80 * slot + $urandom_range(79, 0);
          logical[bit_index] ^= 1'b1;
        end
      end
      phy_rx_valid = drive_valid;
      phy_rx_data = to_physical(logical);

      // model the clock edge
      @(posedge clk);
      cycle++;
      for (int d = 7; d > 0; d--) begin
        delay_valid[d] = delay_valid[d-1];
        delay_logical[d] = delay_logical[d-1];
        delay_physical[d] = delay_physical[d-1];
      end
      delay_valid[0] = drive_valid;
      delay_logical[0] = logical;
      delay_physical[0] = phy_rx_data;
      model_step(link_state == LINK_UP, enter_up, state_reset, retry_req_sent,
                 delay_valid[4], delay_logical[4], delay_valid[3]);
      @(negedge clk);

      // the request is due again exactly 128 cycles after it was sent
      if (model_timer_fired) begin
        seen_timer++;
        if (timer_pending && cycle - model_sent_cycle != RETRY_TIMEOUT) begin
          fail($sformatf("retry timer fired %0d cycles after the request", cycle - model_sent_cycle));
        end
        timer_pending = 1'b0;
      end
    end
  endtask

  // run every configuration

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("rx_front_test: seed %0d", seed);

    check_crc_slot();

    run_config(1'b1, WIDTH_FULL, RUN_CYCLES);
    run_config(1'b0, WIDTH_FULL, RUN_CYCLES);
    run_config(1'b1, WIDTH_HALF, RUN_CYCLES / 2);
    run_config(1'b0, WIDTH_HALF, RUN_CYCLES / 2);
    run_config(1'b1, WIDTH_QUARTER, RUN_CYCLES / 2);
    run_config(1'b0, WIDTH_QUARTER, RUN_CYCLES / 2);

    $display("seen: held %0d, full groups %0d, errors %0d, window ends %0d, ACK_VNA %0d",
             seen_held, seen_full_group, seen_error, seen_window_end, seen_ack_vna);
    $display("seen: credits %0d, RETRY_REQ %0d, INIT %0d, timer %0d, lost %0d, gaps in pairs %0d",
             seen_credit, seen_request, seen_init, seen_timer, seen_lost, seen_skip_in_pair);
    $display("seen: window ends after a flit taken in the same group %0d", seen_late_window_end);
    if (seen_held == 0 || seen_full_group == 0 || seen_error == 0 || seen_window_end == 0
        || seen_ack_vna == 0 || seen_credit == 0 || seen_request == 0 || seen_init == 0
        || seen_timer == 0 || seen_lost == 0 || seen_skip_in_pair == 0
        || seen_late_window_end == 0) begin
      fail("a required case never occurred");
    end
    if (mismatches == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
