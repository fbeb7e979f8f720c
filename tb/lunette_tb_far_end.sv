// Far-end link model

module lunette_tb_far_end
  import lunette_tb_pkg::*;
(
  input  logic         link_clk,
  input  logic         rst_n,
  input  logic [31:0]  cycle,

  // PHY side, physical lanes of this end
  input  logic [319:0] rx_data,
  input  logic         rx_valid,
  output logic [319:0] tx_data,
  output logic         tx_valid,

  // new flits as first sent, for the receive scoreboard
  output logic [3:0]   sent_valid,
  output logic [287:0] sent_flit,
  output logic [31:0]  sent_cycle,

  // flits taken from the other end in sequence, for the transmit scoreboard
  output logic [3:0]   taken_valid,
  output logic [287:0] taken_flit,
  output logic [127:0] taken_cycle,
  output logic [7:0]   taken_slot,

  // deliveries seen at the other end's protocol port, for the running totals
  input  logic [31:0]  peer_vna_delivered,
  input  logic [59:0]  peer_vn_delivered
);

  localparam int S_DOWN = 0;
  localparam int S_INIT = 1;
  localparam int S_UP = 2;

  // transmit injections, applied to this end's own output
  localparam int TX_FLIP_FRESH = 1;
  localparam int TX_FLIP_NULL = 2;
  localparam int TX_RESERVED_CLASS = 3;
  localparam int TX_CTL_FLIP = 4;
  localparam int TX_RESERVED_TYPE = 5;
  localparam int TX_NONZERO_HEADER = 6;
  localparam int TX_CTL_AT_SECOND = 7;
  localparam int TX_LOSE_RETRY_REQ = 8;
  localparam int TX_LOSE_RETRY_ACK = 9;
  localparam int TX_BAD_RETRY_REQ = 10;
  localparam int TX_FLIP_CONTROL = 11;
  localparam int TX_BAD_INIT = 12;
  localparam int TX_FLIP_AFTER_ACK = 13;
  localparam int TX_FLIP_SECOND_AFTER_ACK = 14;

  // receive injections, applied to flits as they arrive
  localparam int RX_FLIP_FRESH = 1;
  localparam int RX_FLIP_NULL = 2;
  localparam int RX_LOSE_RETRY_REQ = 3;
  localparam int RX_LOSE_RETRY_ACK = 4;
  localparam int RX_FLIP_CONTROL = 5;

  typedef struct packed {
    logic [79:0] flit;
    logic        pair;
    logic        first;
    logic        fresh;
  } slot_t;

  typedef struct {
    logic [1:0] vn;
    logic [2:0] flit_class;
    bit         last;
  } script_t;

  // configuration, written by the testbench
  logic       cfg_enable = 1'b0;
  logic       cfg_crc16 = 1'b0;
  logic [1:0] cfg_width = 2'd0;
  logic [4:0] cfg_rx_map [20];
  logic [4:0] cfg_tx_map [20];
  int         commit_requests = 0;
  int         commit_done = 0;

  // traffic and checks, written by the testbench
  int         gen_percent = 0;
  int         gen_weight [3] = '{0, 0, 100};
  logic [5:0] gen_classes = 6'h3F;
  script_t    script [$];
  int         retry_ack_slot = 0;
  bit         hold_vna = 1'b0;
  logic [5:0] hold_vn [2] = '{6'h0, 6'h0};
  int         idle_cycles = 0;
  int         tx_inject = 0;
  int         rx_inject = 0;
  bit         expect_errors = 1'b0;
  bit         strict = 1'b1;
  bit         check_totals = 1'b0;
  int         expect_peer_kept = -1;
  bit         request_retry = 1'b0;
  bit         repeat_request = 1'b0;
  int         answer_slot = 0;
  int         inject_slot = 0;
  bit         bad_init_crc8 = 1'b0;
  bit         lose_seen_init = 1'b0;
  int         sprinkle_period = 0;
  bit         slow_answer = 1'b0;
  int         answer_delay = 0;
  int         sprinkle_types [$];

  // applied configuration
  logic       crc16;
  logic [1:0] width;
  int         slots;
  logic [4:0] rx_map [20];
  logic [4:0] tx_map [20];

  // link state
  int         state;
  logic       kept_flag;
  logic       init_kept;
  logic       own_seen;
  logic       sent_seen;
  logic       peer_seen;
  logic       peer_kept;
  int         idle_run;
  int         quiet_left;
  bit         init_answer_pending;
  int         plain_seen_sent;
  int         peer_answers;
  int         peer_low_run;
  bit         peer_seen_valid;

  // transmit state
  logic [11:0] tx_seq;
  logic [11:0] ack_ptr;
  logic [71:0] retry_buffer [RETRY_ENTRIES];
  logic [9:0]  vna_consumed;
  logic [9:0]  vna_received;
  logic [4:0]  vn_consumed [2][6];
  logic [4:0]  vn_received [2][6];
  bit          replay_pending;
  logic [11:0] replay_from;
  bit          replay_active;
  logic [11:0] replay_next;
  logic [11:0] replay_end;
  bit          tx_pair_open;
  bit          retry_req_pending;
  bit          bad_req_pending;
  bit          held_request;
  logic [11:0] held_from;
  int          second_answer_at;
  logic [11:0] second_from;
  int          late_answer_at = -1;
  logic [11:0] late_from;

  // returns owed to the other end
  int          owed_ack;
  int          owed_vcr;
  logic [9:0]  vna_released;
  logic [4:0]  vn_released [2][6];
  logic [4:0]  vn_sent_total [2][6];
  int          vn_changed_at [2];
  bit          totals_due;
  int          ack_waiting_since;
  int          sprinkled_at = -1;

  // receive state
  logic [11:0] rx_exp;
  bit          discard;
  int          req_sent_at;
  bit          req_in_flight;
  bit          rx_pair_open;
  logic [79:0] rx_first;
  int          rx_first_slot;
  int          rx_first_cycle;
  int          vna_stored;
  int          vn_stored [2][6];
  int          last_rx_inject_cycle;
  int          ack_cycle;
  int          ack_slot;
  bit          nulls_after_ack;

  // transmit pipeline, one group ahead for pairs that straddle cycles
  slot_t       cur_group [4];
  bit          cur_valid;
  bit          cur_straddle;
  bit          deferred_valid;
  logic [71:0] deferred_flit;

  // retry timer of the other end
  bit          peer_timer_armed;
  int          peer_timer_from;
  int          cause_at;
  int          reopened_at = -1;
  // the number that the other end's request for an error right behind a
  // RETRY_ACK carries, and the cycle in which that request arrived
  logic [11:0] reopen_seq;
  int          reopen_request_at = -1;
  // The other end sends its own RETRY_REQ only after a replay that it is
  // giving, and each new request restarts that replay, so its request can
  // follow the cause by several replays. The flits dropped in the discard
  // window are replayed, and each one taken counts as a fresh cause.
  int          replay_left = 0;

  // observations for the testbench
  int          state_losses = 0;
  int          link_drops = 0;
  int          rx_errors = 0;
  int          peer_requests = 0;
  int          peer_acks = 0;
  int          replays_sent = 0;
  int          acks_lost = 0;
  int          requests_lost = 0;
  int          peer_init_width = -1;

  // outputs built each cycle
  logic [71:0]  sent_queue [$];
  logic [3:0]   sent_valid_next;
  logic [287:0] sent_flit_next;
  logic [3:0]   taken_valid_next;
  logic [287:0] taken_flit_next;
  logic [127:0] taken_cycle_next;
  logic [7:0]   taken_slot_next;
  int           taken_count;

  initial begin
    for (int l = 0; l < 20; l++) begin
      cfg_rx_map[l] = 5'(l);
      cfg_tx_map[l] = 5'(l);
    end
  end

  // testbench controls
  task automatic commit();
    commit_requests++;
  endtask

  task automatic add_group(input logic [1:0] vn [], input logic [2:0] flit_class []);
    script_t s;
    for (int i = 0; i < vn.size(); i++) begin
      s.vn = vn[i];
      s.flit_class = flit_class[i];
      s.last = (i == vn.size() - 1);
      script.push_back(s);
    end
  endtask

  function automatic int outstanding();
    return int'(12'(tx_seq - ack_ptr));
  endfunction

  function automatic bit replay_busy();
    return replay_pending || replay_active;
  endfunction

  function automatic int vna_available();
    return POOL_FLITS - int'(10'(vna_consumed - vna_received));
  endfunction

  function automatic int vn_available(input int v, input int c);
    return VN_QUEUE_DEPTH - int'(5'(vn_consumed[v][c] - vn_received[v][c]));
  endfunction

  function automatic bit has_credit(input logic [1:0] vn, input logic [2:0] flit_class);
    return vn == VNA ? vna_available() > 0 : vn_available(int'(vn), int'(flit_class)) > 0;
  endfunction

  function automatic string flit_text(input logic [79:0] f);
    return $sformatf("%h_%h", f[79:72], f[71:0]);
  endfunction

  // state reset when either end lost its state
  function automatic void reset_link_state();
    tx_seq = '0;
    ack_ptr = '0;
    vna_consumed = '0;
    vna_received = '0;
    owed_ack = 0;
    owed_vcr = 0;
    vna_released = '0;
    rx_exp = '0;
    vna_stored = 0;
    for (int v = 0; v < 2; v++) begin
      for (int c = 0; c < 6; c++) begin
        vn_consumed[v][c] = '0;
        vn_received[v][c] = '0;
        vn_released[v][c] = '0;
        vn_sent_total[v][c] = '0;
        vn_stored[v][c] = 0;
      end
      vn_changed_at[v] = -1;
    end
    totals_due = 1'b0;
    ack_waiting_since = -1;
    replay_pending = 1'b0;
    replay_active = 1'b0;
    bad_req_pending = 1'b0;
    held_request = 1'b0;
    second_answer_at = -1;
    late_answer_at = -1;
  endfunction

  function automatic void push_sent(input logic [71:0] payload);
    sent_queue.push_back(payload);
  endfunction

  // flits already sequenced stay in the retry buffer and still go to the scoreboard
  function automatic void flush_pipeline();
    if (deferred_valid) begin
      push_sent(deferred_flit);
      deferred_valid = 1'b0;
    end
    if (cur_valid) begin
      for (int k = 0; k < slots; k++) begin
        if (cur_group[k].fresh) begin
          push_sent(cur_group[k].flit[71:0]);
        end
      end
    end
    cur_valid = 1'b0;
    cur_straddle = 1'b0;
  endfunction

  function automatic void apply_config();
    crc16 = cfg_crc16;
    width = cfg_width;
    slots = width_slots(cfg_width);
    for (int l = 0; l < 20; l++) begin
      rx_map[l] = cfg_rx_map[l];
      tx_map[l] = cfg_tx_map[l];
    end
  endfunction

  function automatic void enter_init();
    flush_pipeline();
    held_request = 1'b0;
    second_answer_at = -1;
    late_answer_at = -1;
    state = S_INIT;
    own_seen = 1'b0;
    sent_seen = 1'b0;
    peer_seen = 1'b0;
    peer_kept = 1'b1;
    init_kept = kept_flag;
    replay_pending = 1'b0;
    replay_active = 1'b0;
    retry_req_pending = 1'b0;
    req_in_flight = 1'b0;
    discard = 1'b0;
    replay_left = 0;
    rx_pair_open = 1'b0;
    tx_pair_open = 1'b0;
    init_answer_pending = 1'b0;
    peer_timer_armed = 1'b0;
    idle_run = 0;
  endfunction

  // down, with the lanes quiet before link init
  function automatic void go_quiet();
    flush_pipeline();
    held_request = 1'b0;
    second_answer_at = -1;
    late_answer_at = -1;
    state = S_DOWN;
    quiet_left = QUIET_CYCLES;
    replay_pending = 1'b0;
    replay_active = 1'b0;
    retry_req_pending = 1'b0;
    req_in_flight = 1'b0;
    discard = 1'b0;
    rx_pair_open = 1'b0;
    idle_run = 0;
  endfunction

  function automatic void link_lost(input string reason);
    link_drops++;
    cause_at = int'(cycle);
    $display("far end: link lost (%s) @%0t", reason, $time);
    go_quiet();
  endfunction

  function automatic void come_up();
    bit lost;
    lost = !(init_kept && peer_kept);
    if (lost) begin
      reset_link_state();
      state_losses++;
    end
    kept_flag = 1'b1;
    state = S_UP;
    discard = 1'b1;
    replay_left = 0;
    retry_req_pending = 1'b1;
    req_in_flight = 1'b0;
    rx_pair_open = 1'b0;
    tx_pair_open = 1'b0;
    idle_run = 0;
    cause_at = int'(cycle);
    $display("far end: up at width %0d crc16 %0d, state %s @%0t", width, crc16, lost ? "reset" : "kept", $time);
  endfunction

  // receive errors
  function automatic void rx_error(input string reason, input logic [79:0] f);
    rx_errors++;
    if (!expect_errors && int'(cycle) - last_rx_inject_cycle > 3) begin
      tb_error($sformatf("far end: unexpected receive error (%s) on %s", reason, flit_text(f)));
    end
    if (!discard) begin
      discard = 1'b1;
      replay_left = 0;
      retry_req_pending = 1'b1;
      rx_pair_open = 1'b0;
    end
  endfunction

  // a good protocol or null flit, in wire order
  function automatic void take(output bit ok, input logic [79:0] f, input int slot, input int wire_cycle);
    logic [1:0] vn;
    logic [2:0] flit_class;
    bit after_ack;
    vn = f[68:67];
    flit_class = f[66:64];
    after_ack = wire_cycle == ack_cycle && slot > ack_slot;
    if (vn == VN_NULL) begin
      if (strict && f[71:0] != NULL_PAYLOAD) begin
        tb_error($sformatf("far end: malformed null %s", flit_text(f)));
      end
      if (after_ack) begin
        nulls_after_ack = 1'b1;
      end
      ok = 1'b1;
      return;
    end
    if (flit_class > 3'd5) begin
      rx_error("reserved class", f);
      ok = 1'b0;
      return;
    end
    if (after_ack && nulls_after_ack && strict) begin
      tb_error($sformatf("far end: protocol flit after the nulls that close a replay, %s", flit_text(f)));
    end
    rx_exp = rx_exp + 1'b1;
    owed_ack++;
    if (replay_left > 0) begin
      replay_left--;
      cause_at = int'(cycle);
    end

    // apply the piggybacked increments
    if (f[ACK]) begin
      if (outstanding() == 0) begin
        tb_error("far end: acknowledge beyond the last flit sent");
      end else begin
        ack_ptr = ack_ptr + 1'b1;
      end
    end
    if (f[VCR]) begin
      if (vna_consumed == vna_received) begin
        tb_error("far end: VNA credit returned that was never used");
      end else begin
        vna_received = vna_received + 1'b1;
      end
    end

    // store, with the capacity that the other end was given
    if (vn == VNA) begin
      vna_stored++;
      if (vna_stored > POOL_FLITS) begin
        tb_error("far end: VNA pool overrun, a flit was sent without credit");
      end
    end else begin
      vn_stored[vn][flit_class]++;
      if (vn_stored[vn][flit_class] > VN_QUEUE_DEPTH) begin
        tb_error($sformatf("far end: VN%0d class %0d queue overrun", vn, flit_class));
      end
    end

    taken_valid_next[taken_count] = 1'b1;
    taken_flit_next[72*taken_count +: 72] = f[71:0];
    taken_cycle_next[32*taken_count +: 32] = 32'(wire_cycle);
    taken_slot_next[2*taken_count +: 2] = 2'(slot);
    taken_count++;
    ok = 1'b1;
  endfunction

  function automatic void check_unused_fields(input logic [79:0] f);
    logic [47:0] x;
    x = f[47:0];
    case (f[70:68])
      INIT: if (x[41:0] != 0) tb_error($sformatf("far end: INIT with unused bits set, %s", flit_text(f)));
      RETRY_REQ, RETRY_ACK: if (x[47:12] != 0) tb_error($sformatf("far end: retry flit with unused bits set, %s", flit_text(f)));
      ACK_VNA: if (x[23:10] != 0) tb_error($sformatf("far end: ACK_VNA with unused bits set, %s", flit_text(f)));
      default: if (x[47:30] != 0) tb_error($sformatf("far end: CREDIT_VN with unused bits set, %s", flit_text(f)));
    endcase
  endfunction

  function automatic void handle_init(input logic [79:0] f);
    peer_init_width = int'(f[44:43]);

    if (state == S_UP) begin
      if (f[47] && !f[42]) begin
        init_answer_pending = 1'b1;
      end else if (f[47]) begin
        // every answer needs a good INIT of this end with seen set and answer clear
        peer_answers++;
        if (strict && peer_answers > plain_seen_sent) begin
          tb_error("far end: the other end sent an INIT answer that no INIT of this end asked for");
        end
      end else begin
        link_lost("INIT with seen clear");
      end
      return;
    end

    if (f[45] != crc16 || f[44:43] != width) begin
      if (strict && !expect_errors) begin
        tb_error($sformatf("far end: INIT with crc16 %0d width %0d, expected %0d and %0d", f[45], f[44:43], crc16, width));
      end
      return;
    end
    if (expect_peer_kept >= 0 && int'(f[46]) != expect_peer_kept) begin
      tb_error($sformatf("far end: INIT with kept %0d, expected %0d", f[46], expect_peer_kept));
    end
    own_seen = 1'b1;
    peer_kept = peer_kept & f[46];
    if (f[47]) begin
      peer_seen = 1'b1;
    end
  endfunction

  function automatic void handle_control(input logic [79:0] f, input int slot);
    logic [47:0] x;
    x = f[47:0];
    if (strict) begin
      check_unused_fields(f);
    end
    case (f[70:68])
      INIT: handle_init(f);
      RETRY_REQ: begin
        peer_requests++;
        if (reopened_at >= 0 && reopen_request_at < 0 && x[11:0] == reopen_seq) begin
          reopen_request_at = int'(cycle);
        end
        if (strict && !expect_errors && !peer_timer_armed && int'(cycle) - cause_at > 300) begin
          tb_error($sformatf("far end: retry request RETRY_REQ(%0d) with no error or link init before it", x[11:0]));
        end
        // An error sent right after a RETRY_ACK opens the other end's window
        // again, and its request for that error may come at once.
        if (peer_timer_armed && !(reopened_at >= 0 && int'(cycle) - reopened_at <= RETRY_TIMEOUT)) begin
          int gap;
          gap = int'(cycle) - peer_timer_from;
          if (gap < RETRY_TIMEOUT - 4 || gap > RETRY_TIMEOUT + 24) begin
            tb_error($sformatf("far end: retry request repeated after %0d cycles, expected about %0d", gap, RETRY_TIMEOUT));
          end
        end
        peer_timer_armed = 1'b0;
        // A late answer holds one request for answer_delay cycles, as a long
        // wire would, and answers it then.
        // A slow answer holds the first request until the retry timer repeats
        // it, then answers both, two cycles apart.
        if (12'(x[11:0] - ack_ptr) <= 12'(tx_seq - ack_ptr) && answer_delay > 0 && late_answer_at < 0) begin
          late_answer_at = int'(cycle) + answer_delay;
          late_from = x[11:0];
          answer_delay = 0;
          peer_timer_from = int'(cycle);
          $display("far end: answering RETRY_REQ(%0d) in %0d cycles @%0t", x[11:0], late_answer_at - int'(cycle), $time);
        end else if (12'(x[11:0] - ack_ptr) <= 12'(tx_seq - ack_ptr) && slow_answer && !held_request) begin
          held_request = 1'b1;
          held_from = x[11:0];
          $display("far end: holding RETRY_REQ(%0d) @%0t", x[11:0], $time);
        end else if (12'(x[11:0] - ack_ptr) <= 12'(tx_seq - ack_ptr) && held_request) begin
          held_request = 1'b0;
          slow_answer = 1'b0;
          replay_pending = 1'b1;
          replay_from = held_from;
          second_from = x[11:0];
          second_answer_at = int'(cycle) + 2;
          peer_timer_from = int'(cycle);
        end else if (12'(x[11:0] - ack_ptr) <= 12'(tx_seq - ack_ptr)) begin
          replay_pending = 1'b1;
          replay_from = x[11:0];
          peer_timer_from = int'(cycle);
        end else begin
          if (strict) begin
            tb_error($sformatf("far end: invalid RETRY_REQ(%0d) with ack_ptr %0d tx_seq %0d", x[11:0], ack_ptr, tx_seq));
          end
        end
      end
      RETRY_ACK: begin
        peer_acks++;
        if (x[11:0] != rx_exp && !discard) begin
          rx_error("RETRY_ACK with another number outside the discard window", f);
        end else if (x[11:0] == rx_exp) begin
          discard = 1'b0;
          req_in_flight = 1'b0;
          rx_pair_open = 1'b0;
          ack_cycle = int'(cycle);
          ack_slot = slot;
          nulls_after_ack = 1'b0;
        end
      end
      ACK_VNA: begin
        if (!discard && x[47:36] == rx_exp) begin
          if (12'(x[35:24] - ack_ptr) > 12'(tx_seq - ack_ptr)) begin
            tb_error($sformatf("far end: ACK_VNA ack_through %0d outside %0d to %0d", x[35:24], ack_ptr, tx_seq));
          end else begin
            ack_ptr = x[35:24];
          end
          if (10'(x[9:0] - vna_received) > 10'(vna_consumed - vna_received)) begin
            tb_error($sformatf("far end: ACK_VNA vna_total %0d beyond the %0d credits used", x[9:0], vna_consumed));
          end else begin
            vna_received = x[9:0];
          end
          if (check_totals && 10'(peer_vna_delivered[9:0] - x[9:0]) > 10'd64) begin
            tb_error($sformatf("far end: ACK_VNA vna_total %0d but %0d VNA flits delivered", x[9:0], peer_vna_delivered[9:0]));
          end
        end
      end
      default: begin
        if (!discard) begin
          int v;
          v = (f[70:68] == CREDIT_VN0) ? 0 : 1;
          for (int c = 0; c < 6; c++) begin
            logic [4:0] total;
            total = x[5*c +: 5];
            if (5'(total - vn_received[v][c]) > 5'(vn_consumed[v][c] - vn_received[v][c])) begin
              tb_error($sformatf("far end: CREDIT_VN%0d class %0d total %0d beyond the credits used", v, c, total));
            end else begin
              vn_received[v][c] = total;
            end
            if (check_totals && 5'(peer_vn_delivered[5 * (6 * v + c) +: 5] - total) > 5'(VN_QUEUE_DEPTH)) begin
              tb_error($sformatf("far end: CREDIT_VN%0d class %0d total %0d lags the deliveries", v, c, total));
            end
          end
        end
      end
    endcase
  endfunction

  // receive injections, as corruption on the wire
  function automatic void rx_injection(inout logic [79:0] f);
    bit hit;
    case (rx_inject)
      RX_FLIP_FRESH: hit = !f[CTL] && f[68:67] != VN_NULL;
      RX_FLIP_NULL: hit = !f[CTL] && f[68:67] == VN_NULL;
      RX_LOSE_RETRY_REQ: hit = f[CTL] && f[70:68] == RETRY_REQ;
      RX_LOSE_RETRY_ACK: hit = f[CTL] && f[70:68] == RETRY_ACK;
      RX_FLIP_CONTROL: hit = f[CTL] && f[70:68] >= ACK_VNA && f[70:68] <= CREDIT_VN1;
      default: hit = 1'b0;
    endcase
    if (!hit) begin
      return;
    end
    if (rx_inject == RX_LOSE_RETRY_REQ) begin
      requests_lost++;
      // the other end asked in time; the wire lost the request
      if (reopened_at >= 0 && reopen_request_at < 0 && f[11:0] == reopen_seq) begin
        reopen_request_at = int'(cycle);
      end
      peer_timer_armed = 1'b1;
      peer_timer_from = int'(cycle);
    end
    if (rx_inject == RX_LOSE_RETRY_ACK) begin
      acks_lost++;
    end
    last_rx_inject_cycle = int'(cycle);
    $display("far end: corrupted a received flit (kind %0d) @%0t", rx_inject, $time);

    // in the 8-bit mode a lost control flit becomes a good null, so the loss raises no error of its own
    if ((rx_inject == RX_LOSE_RETRY_REQ || rx_inject == RX_LOSE_RETRY_ACK) && !crc16) begin
      rx_inject = 0;
      f = with_crc8(NULL_PAYLOAD);
      return;
    end
    rx_inject = 0;
    f[13] = ~f[13];
  endfunction

  function automatic void receive_flit(input logic [79:0] raw, input int slot);
    logic [79:0] f;
    bit ok;
    f = raw;
    if (state == S_DOWN) begin
      return;
    end
    if (rx_inject != 0) begin
      rx_injection(f);
    end

    if (state == S_INIT) begin
      if (f[CTL] && f[70:68] == INIT && control_good(f)) begin
        if (strict) begin
          check_unused_fields(f);
        end
        handle_init(f);
      end
      return;
    end

    // inside the discard window only retry and init control flits count
    if (discard) begin
      if (f[CTL] && control_good(f) && f[70:68] <= RETRY_ACK) begin
        handle_control(f, slot);
      end else if (!f[CTL] && f[68:67] != VN_NULL) begin
        replay_left++;
      end
      return;
    end

    if (crc16) begin
      if (rx_pair_open) begin
        rx_pair_open = 1'b0;
        if (f[CTL]) begin
          rx_error("control flit where a pair's second flit is due", f);
          return;
        end
        if ({rx_first[79:72], f[79:72]} != crc16_pair(rx_first[71:0], f[71:0])) begin
          rx_error("pair CRC-16", f);
          return;
        end
        take(ok, rx_first, rx_first_slot, rx_first_cycle);
        if (ok) begin
          take(ok, f, slot, int'(cycle));
        end
        return;
      end
      if (f[CTL]) begin
        if (control_good(f)) begin
          handle_control(f, slot);
        end else begin
          rx_error("control flit check", f);
        end
        return;
      end
      rx_first = f;
      rx_first_slot = slot;
      rx_first_cycle = int'(cycle);
      rx_pair_open = 1'b1;
      return;
    end

    if (f[CTL]) begin
      if (control_good(f)) begin
        handle_control(f, slot);
      end else begin
        rx_error("control flit check", f);
      end
      return;
    end
    if (f[79:72] != crc8(f[71:0])) begin
      rx_error("CRC-8", f);
      return;
    end
    take(ok, f, slot, int'(cycle));
  endfunction

  function automatic void receive_cycle();
    logic [319:0] logical;
    logic [19:0] used;

    // every gap in the other end's output is a quiet time of at least 128 cycles
    if (!rx_valid) begin
      peer_low_run++;
    end else begin
      if (strict && peer_seen_valid && peer_low_run > 0 && peer_low_run < QUIET_CYCLES) begin
        tb_error($sformatf("far end: the other end's valid was low for only %0d cycles", peer_low_run));
      end
      peer_low_run = 0;
      peer_seen_valid = 1'b1;
    end
    if (state == S_DOWN) begin
      return;
    end
    if (!rx_valid) begin
      if (state == S_UP) begin
        idle_run++;
        if (idle_run >= 8) begin
          link_lost("receive valid low for 8 cycles");
        end
      end
      return;
    end
    idle_run = 0;

    // lane map, then the check of physical lanes that carry nothing
    logical = '0;
    used = '0;
    for (int l = 0; l < 5 * slots; l++) begin
      if (rx_map[l] < 20) begin
        logical[16*l +: 16] = rx_data[16*rx_map[l] +: 16];
        used[rx_map[l]] = 1'b1;
      end
    end
    if (strict && state == S_UP) begin
      for (int p = 0; p < 20; p++) begin
        if (!used[p] && rx_data[16*p +: 16] != 16'h0) begin
          tb_error($sformatf("far end: unused physical lane %0d carries %h", p, rx_data[16*p +: 16]));
        end
      end
    end

    // link init sends INIT in every slot, so only answers share a cycle
    if (strict && rx_inject == 0) begin
      int inits;
      bit plain;
      inits = 0;
      plain = 1'b0;
      for (int k = 0; k < slots; k++) begin
        logic [79:0] f;
        f = logical[80*k +: 80];
        if (f[CTL] && f[70:68] == INIT && control_good(f)) begin
          inits++;
          plain = plain | !f[42];
        end
      end
      if (plain && inits != slots) begin
        tb_error($sformatf("far end: link init cycle of the other end with INIT in %0d of %0d slots", inits, slots));
      end
    end

    for (int k = 0; k < slots; k++) begin
      receive_flit(logical[80*k +: 80], k);
    end
    if (state == S_INIT && peer_seen && sent_seen) begin
      come_up();
    end
  endfunction

  // credit release by this end's protocol layer
  function automatic void release_credits();
    if (!hold_vna && vna_stored > 0) begin
      vna_released = vna_released + 10'(vna_stored);
      owed_vcr += vna_stored;
      vna_stored = 0;
    end
    for (int v = 0; v < 2; v++) begin
      for (int c = 0; c < 6; c++) begin
        if (!hold_vn[v][c] && vn_stored[v][c] > 0) begin
          vn_released[v][c] = vn_released[v][c] + 5'(vn_stored[v][c]);
          vn_stored[v][c] = 0;
          if (vn_changed_at[v] < 0) begin
            vn_changed_at[v] = int'(cycle);
          end
        end
      end
    end
  endfunction

  function automatic slot_t control_slot(input logic [71:0] payload);
    slot_t s;
    s.flit = {8'h0, payload};
    s.pair = 1'b0;
    s.first = 1'b0;
    s.fresh = 1'b0;
    return s;
  endfunction

  function automatic void pair_slot(output slot_t s, input logic [71:0] payload, input bit fresh);
    s.flit = {8'h0, payload};
    s.pair = 1'b1;
    s.first = crc16 && !tx_pair_open;
    s.fresh = fresh;
    if (crc16) begin
      tx_pair_open = !tx_pair_open;
    end
  endfunction

  function automatic void ack_vna_slot(output slot_t s);
    logic [47:0] x;
    x = '0;
    x[47:36] = tx_seq;
    x[35:24] = rx_exp;
    x[9:0] = vna_released;
    owed_ack = 0;
    owed_vcr = 0;
    ack_waiting_since = -1;
    s = control_slot(control_payload(ACK_VNA, x));
  endfunction

  function automatic void credit_vn_slot(output slot_t s, input int v);
    logic [47:0] x;
    x = '0;
    for (int c = 0; c < 6; c++) begin
      x[5*c +: 5] = vn_released[v][c];
      vn_sent_total[v][c] = vn_released[v][c];
    end
    vn_changed_at[v] = -1;
    s = control_slot(control_payload(v == 0 ? CREDIT_VN0 : CREDIT_VN1, x));
  endfunction

  function automatic bit vn_changed(input int v);
    for (int c = 0; c < 6; c++) begin
      if (vn_released[v][c] != vn_sent_total[v][c]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a new protocol flit: credit, increments, sequence number, retry buffer
  function automatic void make_fresh(output logic [71:0] payload, input logic [1:0] vn, input logic [2:0] flit_class);
    payload = random_body(vn, flit_class);
    if (vn == VNA) begin
      vna_consumed = vna_consumed + 1'b1;
    end else begin
      vn_consumed[vn][flit_class] = vn_consumed[vn][flit_class] + 1'b1;
    end
    if (owed_ack > 0) begin
      payload[ACK] = 1'b1;
      owed_ack--;
    end
    if (owed_vcr > 0) begin
      payload[VCR] = 1'b1;
      owed_vcr--;
    end
    retry_buffer[tx_seq[9:0]] = payload;
    tx_seq = tx_seq + 1'b1;
  endfunction

  // a random type with credit, as 8 * vn + class, or -1
  function automatic void pick_random(output int choice);
    int pick;
    logic [1:0] vn;
    logic [2:0] flit_class;
    choice = -1;
    if (gen_percent == 0 || $urandom_range(99) >= gen_percent) begin
      return;
    end
    pick = $urandom_range(gen_weight[0] + gen_weight[1] + gen_weight[2] - 1);
    vn = pick < gen_weight[0] ? VN0 : pick < gen_weight[0] + gen_weight[1] ? VN1 : VNA;
    do begin
      flit_class = 3'($urandom_range(5));
    end while (!gen_classes[flit_class]);

    // now and then one flit of a listed type among the random ones
    if (sprinkle_period > 0 && sprinkle_types.size() > 0 && int'(cycle) % sprinkle_period == 0
        && int'(cycle) != sprinkled_at) begin
      int pick_type;
      int index;
      sprinkled_at = int'(cycle);
      index = int'(cycle) / sprinkle_period;
      index = index % sprinkle_types.size();
      pick_type = sprinkle_types[index];
      vn = 2'(pick_type / 8);
      flit_class = 3'(pick_type % 8);
    end
    if (has_credit(vn, flit_class)) begin
      choice = 8 * int'(vn) + int'(flit_class);
    end
  endfunction

  function automatic bit retry_room();
    return outstanding() < RETRY_ENTRIES - RETRY_MARGIN - 4;
  endfunction

  // the scripted group at the head of the script, sent whole from slot 0
  function automatic void place_script(output bit placed, inout slot_t group [4]);
    logic [71:0] payload;
    int count;
    int vna_need;
    int k;
    placed = 1'b0;
    count = 0;
    vna_need = 0;
    while (count < script.size()) begin
      if (script[count].vn == VNA) begin
        vna_need++;
      end else if (!has_credit(script[count].vn, script[count].flit_class)) begin
        return;
      end
      count++;
      if (script[count - 1].last) begin
        break;
      end
    end
    if (count > slots || tx_pair_open || vna_need > vna_available() || !retry_room()) begin
      return;
    end
    for (k = 0; k < count; k++) begin
      script_t s;
      s = script.pop_front();
      make_fresh(payload, s.vn, s.flit_class);
      pair_slot(group[k], payload, 1'b1);
    end
    for (; k < slots; k++) begin
      pair_slot(group[k], NULL_PAYLOAD, 1'b0);
    end
    placed = 1'b1;
  endfunction

  // an ACK_VNA takes a slot after 32 cycles of waiting, unless it owes fewer than 8 of each kind
  function automatic bit ack_forced();
    return ack_waiting_since >= 0 && int'(cycle) - ack_waiting_since >= 32 && (owed_ack >= 8 || owed_vcr >= 8);
  endfunction

  function automatic bit credit_due(input int v);
    return vn_changed_at[v] >= 0 && int'(cycle) - vn_changed_at[v] >= 32;
  endfunction

  function automatic void build_group(output slot_t group [4]);
    int k;
    logic [71:0] payload;
    k = 0;
    for (int i = 0; i < 4; i++) begin
      group[i] = control_slot(NULL_PAYLOAD);
    end

    if (state == S_INIT) begin
      for (int i = 0; i < slots; i++) begin
        group[i] = control_slot(control_payload(INIT, init_fields(own_seen, init_kept, crc16, width, 1'b0)));
      end
      if (own_seen) begin
        sent_seen = 1'b1;
      end
      return;
    end

    // replay start, with the RETRY_ACK on a pair boundary
    if (replay_pending) begin
      while (k < slots && (tx_pair_open || k < retry_ack_slot)) begin
        pair_slot(group[k], NULL_PAYLOAD, 1'b0);
        k++;
      end
      if (k < slots) begin
        group[k] = control_slot(control_payload(RETRY_ACK, {36'b0, replay_from}));
        k++;
        tx_pair_open = 1'b0;
        replay_pending = 1'b0;
        replay_active = 1'b1;
        replay_next = replay_from;
        replay_end = tx_seq;
        replays_sent++;
      end
    end
    if (replay_active) begin
      while (k < slots && replay_next != replay_end) begin
        pair_slot(group[k], retry_buffer[replay_next[9:0]], 1'b0);
        replay_next = replay_next + 1'b1;
        k++;
      end
      if (replay_next == replay_end) begin
        replay_active = 1'b0;
        totals_due = 1'b1;
      end
      while (k < slots) begin
        pair_slot(group[k], NULL_PAYLOAD, 1'b0);
        k++;
      end
      return;
    end
    if (replay_pending) begin
      while (k < slots) begin
        pair_slot(group[k], NULL_PAYLOAD, 1'b0);
        k++;
      end
      return;
    end

    // control flits that must go first
    if (!init_answer_pending && !retry_req_pending && !bad_req_pending && script.size() > 0) begin
      bit placed;
      place_script(placed, group);
      if (placed) begin
        return;
      end
    end

    while (k < slots) begin
      bit boundary;
      int fresh_type;
      boundary = !crc16 || !tx_pair_open;
      fresh_type = -1;
      if ((owed_ack > 0 || owed_vcr > 0) && ack_waiting_since < 0) begin
        ack_waiting_since = int'(cycle);
      end
      if (script.size() == 0 && retry_room() && !(boundary && (init_answer_pending || retry_req_pending
          || bad_req_pending || tx_inject == TX_RESERVED_TYPE || tx_inject == TX_NONZERO_HEADER
          || ack_forced() || credit_due(0) || credit_due(1)))) begin
        pick_random(fresh_type);
      end
      if (boundary && init_answer_pending && k < answer_slot && k < slots - 1 && tx_inject != TX_BAD_INIT) begin
        pair_slot(group[k], NULL_PAYLOAD, 1'b0);
      end else if (boundary && init_answer_pending) begin
        group[k] = control_slot(control_payload(INIT, init_fields(1'b1, init_kept, crc16, width, 1'b1)));
        init_answer_pending = 1'b0;
      end else if (boundary && retry_req_pending) begin
        group[k] = control_slot(control_payload(RETRY_REQ, {36'b0, rx_exp}));
        retry_req_pending = 1'b0;
        req_in_flight = 1'b1;
        req_sent_at = int'(cycle);
      end else if (boundary && bad_req_pending) begin
        group[k] = control_slot(control_payload(RETRY_REQ, {36'b0, 12'(rx_exp + 12'd2048)}));
        bad_req_pending = 1'b0;
        $display("far end: sent an invalid RETRY_REQ @%0t", $time);
      end else if (boundary && tx_inject == TX_BAD_INIT && k < inject_slot && k < slots - 1) begin
        pair_slot(group[k], NULL_PAYLOAD, 1'b0);
      end else if (boundary && tx_inject == TX_BAD_INIT) begin
        logic [71:0] p;
        p = control_payload(INIT, init_fields(1'b0, 1'b0, crc16, width, 1'b0));
        if (!bad_init_crc8) begin
          p[7] = ~p[7];
        end
        group[k] = control_slot(p);
        cause_at = int'(cycle);
        $display("far end: sent a corrupted INIT in slot %0d @%0t", k, $time);
        tx_inject = 0;
      end else if (boundary && (tx_inject == TX_RESERVED_TYPE || tx_inject == TX_NONZERO_HEADER)) begin
        logic [71:0] p;
        p = control_payload(CREDIT_VN1, '0);
        if (tx_inject == TX_RESERVED_TYPE) begin
          p[70:68] = 3'd6 + 3'($urandom_range(1));
        end else begin
          int position;
          position = 64 + $urandom_range(3);
          p[position] = 1'b1;
        end
        p[63:48] = crc16_control(p);
        group[k] = control_slot(p);
        $display("far end: sent a control flit of a reserved form (kind %0d) @%0t", tx_inject, $time);
        cause_at = int'(cycle);
        tx_inject = 0;
      end else if (boundary && credit_due(0)) begin
        credit_vn_slot(group[k], 0);
      end else if (boundary && credit_due(1)) begin
        credit_vn_slot(group[k], 1);
      end else if (boundary && ack_forced()) begin
        ack_vna_slot(group[k]);
      end else if (fresh_type >= 0) begin
        make_fresh(payload, 2'(fresh_type / 8), 3'(fresh_type % 8));
        pair_slot(group[k], payload, 1'b1);
      end else if (boundary && (owed_ack > 0 || owed_vcr > 0 || totals_due)) begin
        ack_vna_slot(group[k]);
        if (totals_due) begin
          totals_due = 1'b0;
          vn_changed_at[0] = int'(cycle) - 32;
          vn_changed_at[1] = int'(cycle) - 32;
        end
      end else if (boundary && vn_changed(0)) begin
        credit_vn_slot(group[k], 0);
      end else if (boundary && vn_changed(1)) begin
        credit_vn_slot(group[k], 1);
      end else begin
        pair_slot(group[k], NULL_PAYLOAD, 1'b0);
      end
      k++;
    end
  endfunction

  // CRC fields, with the pair that straddles from the group on its way out
  function automatic void finish_crc(inout slot_t group [4]);
    for (int k = 0; k < slots; k++) begin
      logic [15:0] c;
      if (!group[k].pair || !crc16) begin
        group[k].flit[79:72] = crc8(group[k].flit[71:0]);
      end else if (group[k].first && k + 1 < slots) begin
        c = crc16_pair(group[k].flit[71:0], group[k + 1].flit[71:0]);
        group[k].flit[79:72] = c[15:8];
        group[k + 1].flit[79:72] = c[7:0];
      end else if (k == 0 && !group[k].first && cur_valid && cur_straddle) begin
        c = crc16_pair(cur_group[slots - 1].flit[71:0], group[0].flit[71:0]);
        cur_group[slots - 1].flit[79:72] = c[15:8];
        group[0].flit[79:72] = c[7:0];
      end
    end
  endfunction

  // transmit injections on the group about to leave
  function automatic void tx_injection();
    if (bad_init_crc8 && state == S_UP) begin
      for (int k = 0; k < slots; k++) begin
        if (cur_group[k].flit[CTL] && cur_group[k].flit[70:68] == INIT && !cur_group[k].flit[47]) begin
          cur_group[k].flit[75] = ~cur_group[k].flit[75];
        end
      end
    end
    if (lose_seen_init) begin
      for (int k = 0; k < slots; k++) begin
        if (cur_group[k].flit[CTL] && cur_group[k].flit[70:68] == INIT && cur_group[k].flit[47] && !cur_group[k].flit[42]) begin
          cur_group[k].flit[30] = ~cur_group[k].flit[30];
        end
      end
    end
    for (int k = inject_slot; k < slots && tx_inject != 0; k++) begin
      logic [79:0] f;
      bit hit;
      f = cur_group[k].flit;
      case (tx_inject)
        TX_FLIP_FRESH: hit = cur_group[k].fresh;
        TX_FLIP_NULL: hit = !f[CTL] && f[68:67] == VN_NULL;
        TX_RESERVED_CLASS: hit = cur_group[k].fresh && (!crc16 || (k > 0 && cur_group[k - 1].first));
        TX_CTL_FLIP: hit = cur_group[k].fresh && (!crc16 || cur_group[k].first);
        TX_CTL_AT_SECOND: hit = crc16 && cur_group[k].pair && !cur_group[k].first && k > 0;
        TX_LOSE_RETRY_REQ: hit = f[CTL] && f[70:68] == RETRY_REQ;
        TX_LOSE_RETRY_ACK: hit = f[CTL] && f[70:68] == RETRY_ACK;
        TX_FLIP_CONTROL: hit = f[CTL] && f[70:68] >= ACK_VNA;
        TX_FLIP_AFTER_ACK: hit = k > 0 && cur_group[k - 1].flit[CTL] && cur_group[k - 1].flit[70:68] == RETRY_ACK;
        TX_FLIP_SECOND_AFTER_ACK: hit = k > 1 && cur_group[k - 2].flit[CTL] && cur_group[k - 2].flit[70:68] == RETRY_ACK
                                        && !cur_group[k - 1].flit[CTL] && cur_group[k - 1].flit[68:67] != VN_NULL;
        default: hit = 1'b0;
      endcase
      if (!hit) begin
        continue;
      end
      case (tx_inject)
        TX_RESERVED_CLASS: begin
          f[66:64] = 3'd6 + 3'($urandom_range(1));
          f[79:72] = crc8(f[71:0]);

          // redo the pair CRC, so that only the class of the second flit is wrong
          if (crc16) begin
            logic [15:0] c;
            c = crc16_pair(cur_group[k - 1].flit[71:0], f[71:0]);
            cur_group[k - 1].flit[79:72] = c[15:8];
            f[79:72] = c[7:0];
          end
        end
        TX_CTL_FLIP: begin
          // the CRC-8 matches, so only the body CRC-16 can reject it
          f[CTL] = 1'b1;
          f[70:68] = 3'($urandom_range(5));
          f[67:64] = 4'b0;
          f[79:72] = crc8(f[71:0]);
        end
        TX_CTL_AT_SECOND: begin
          f = with_crc8(control_payload(CREDIT_VN0, '0));
        end
        TX_LOSE_RETRY_REQ, TX_LOSE_RETRY_ACK: begin
          if (crc16) begin
            f[20] = ~f[20];
          end else begin
            f = with_crc8(NULL_PAYLOAD);
          end
          if (tx_inject == TX_LOSE_RETRY_ACK) begin
            peer_timer_armed = 1'b1;
          end
        end
        default: begin
          int position;
          position = 5 + $urandom_range(60);
          f[position] = ~f[position];
        end
      endcase
      if (tx_inject == TX_FLIP_AFTER_ACK) begin
        reopened_at = int'(cycle);
        reopen_seq = cur_group[k - 1].flit[11:0];
        reopen_request_at = -1;
      end
      if (tx_inject == TX_FLIP_SECOND_AFTER_ACK) begin
        reopened_at = int'(cycle);
        reopen_seq = cur_group[k - 2].flit[11:0] + 12'd1;
        reopen_request_at = -1;
      end
      $display("far end: injected kind %0d in slot %0d @%0t", tx_inject, k, $time);
      cause_at = int'(cycle);
      cur_group[k].flit = f;
      tx_inject = 0;
    end
  endfunction

  function automatic void transmit_cycle();
    slot_t group [4];
    bit straddle_next;
    logic [319:0] logical;
    logic [319:0] physical;

    if (state == S_DOWN) begin
      tx_valid <= 1'b0;
      tx_data <= '0;
      return;
    end
    if (idle_cycles > 0) begin
      idle_cycles--;
      tx_valid <= 1'b0;
      tx_data <= '0;
      return;
    end

    build_group(group);
    finish_crc(group);
    straddle_next = crc16 && group[slots - 1].pair && group[slots - 1].first;

    // the group after a flush waits one cycle for its successor
    if (!cur_valid) begin
      cur_group = group;
      cur_valid = 1'b1;
      cur_straddle = straddle_next;
      tx_valid <= 1'b0;
      tx_data <= '0;
      return;
    end

    // scoreboard entries once a flit's pair is complete on the wire
    if (deferred_valid) begin
      push_sent(deferred_flit);
      deferred_valid = 1'b0;
    end
    for (int k = 0; k < slots; k++) begin
      if (cur_group[k].fresh) begin
        if (k == slots - 1 && cur_straddle) begin
          deferred_valid = 1'b1;
          deferred_flit = cur_group[k].flit[71:0];
        end else begin
          push_sent(cur_group[k].flit[71:0]);
        end
      end
    end

    tx_injection();
    for (int k = 0; k < slots; k++) begin
      if (cur_group[k].flit[CTL] && cur_group[k].flit[70:68] == INIT && cur_group[k].flit[47]
          && !cur_group[k].flit[42] && control_good(cur_group[k].flit)) begin
        plain_seen_sent++;
      end
    end

    // slots to logical lanes, then the lane map
    logical = '0;
    for (int k = 0; k < slots; k++) begin
      logical[80*k +: 80] = cur_group[k].flit;
    end
    physical = '0;
    for (int l = 0; l < 5 * slots; l++) begin
      if (tx_map[l] < 20) begin
        physical[16*tx_map[l] +: 16] = physical[16*tx_map[l] +: 16] | logical[16*l +: 16];
      end
    end
    tx_valid <= 1'b1;
    tx_data <= physical;

    cur_group = group;
    cur_straddle = straddle_next;
  endfunction

  always @(posedge link_clk) begin
    taken_valid_next = '0;
    taken_flit_next = '0;
    taken_cycle_next = '0;
    taken_slot_next = '0;
    taken_count = 0;

    if (!rst_n) begin
      state = S_DOWN;
      kept_flag = 1'b0;
      apply_config();
      reset_link_state();
      cur_valid = 1'b0;
      cur_straddle = 1'b0;
      deferred_valid = 1'b0;
      discard = 1'b0;
      rx_pair_open = 1'b0;
      tx_pair_open = 1'b0;
      retry_req_pending = 1'b0;
      req_in_flight = 1'b0;
      idle_run = 0;
      init_answer_pending = 1'b0;
      peer_timer_armed = 1'b0;
      quiet_left = QUIET_CYCLES;
      peer_low_run = 0;
      peer_seen_valid = 1'b0;
      plain_seen_sent = 0;
      peer_answers = 0;
      last_rx_inject_cycle = -100;
      cause_at = int'(cycle);
      ack_cycle = -1;
      commit_done = commit_requests;
      tx_valid <= 1'b0;
      tx_data <= '0;
    end else begin
      // a commit takes the link down and starts init with the new settings
      if (commit_done != commit_requests) begin
        commit_done = commit_requests;
        flush_pipeline();
        apply_config();
        go_quiet();
      end else if (state == S_DOWN && quiet_left > 0) begin
        quiet_left--;
      end else if (state == S_DOWN && cfg_enable) begin
        enter_init();
      end

      receive_cycle();
      release_credits();

      // answer a held request a second time
      if (second_answer_at >= 0 && int'(cycle) >= second_answer_at) begin
        second_answer_at = -1;
        if (state == S_UP) begin
          replay_pending = 1'b1;
          replay_from = second_from;
        end
      end

      // answer a late request
      if (late_answer_at >= 0 && int'(cycle) >= late_answer_at) begin
        late_answer_at = -1;
        if (state == S_UP) begin
          replay_pending = 1'b1;
          replay_from = late_from;
        end
      end

      // retry timer
      if (state == S_UP && discard && req_in_flight && int'(cycle) - req_sent_at >= RETRY_TIMEOUT) begin
        retry_req_pending = 1'b1;
        req_in_flight = 1'b0;
      end
      // a retry request as after a receive error, without one
      if (request_retry && state == S_UP && !discard) begin
        request_retry = 1'b0;
        discard = 1'b1;
        replay_left = 0;
        retry_req_pending = 1'b1;
        rx_pair_open = 1'b0;
      end
      // send a second request, as a retry timer does that fires while the first answer is on its way
      if (repeat_request && state == S_UP && !retry_req_pending) begin
        repeat_request = 1'b0;
        retry_req_pending = 1'b1;
      end
      if (tx_inject == TX_BAD_RETRY_REQ && state == S_UP && !discard) begin
        bad_req_pending = 1'b1;
        tx_inject = 0;
      end

      transmit_cycle();
    end

    // new flits for the scoreboard, four per cycle at most
    sent_valid_next = '0;
    sent_flit_next = '0;
    for (int i = 0; i < 4 && sent_queue.size() > 0; i++) begin
      sent_valid_next[i] = 1'b1;
      sent_flit_next[72*i +: 72] = sent_queue.pop_front();
    end
    sent_valid <= sent_valid_next;
    sent_flit <= sent_flit_next;
    sent_cycle <= cycle + 1;
    taken_valid <= taken_valid_next;
    taken_flit <= taken_flit_next;
    taken_cycle <= taken_cycle_next;
    taken_slot <= taken_slot_next;
  end

endmodule
