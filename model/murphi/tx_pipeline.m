-- Lunette-LL transmit credit check and retry pipeline

const
  SLOTS : 2;
  VNA_CREDITS : 9;
  VN_CREDITS : 4;
  VNA_THRESHOLD : 8;
  VN_THRESHOLD : 4;
  RETURN_MAX : 2;

  RETRY_DEPTH : 8;
  SEQ_MOD : 16;
  ROOM_MARGIN : 6;

  -- The credit part and the replay part do not interact except through
  -- pl_tx_ready, so each can be checked alone to keep the state count low.
  CHECK_CREDITS : true;
  CHECK_REPLAY : true;

  -- The replay runs to the tx_seq reached when its RETRY_ACK leaves slot
  -- assembly. True ends it at the tx_seq seen when the request arrived.
  REPLAY_END_AT_REQUEST : false;

  CHECK_LIVENESS : true;

type
  vna_t : 0..VNA_CREDITS;
  vn_t : 0..VN_CREDITS;
  slot_count_t : 0..SLOTS;
  seq_t : 0..SEQ_MOD-1;
  entry_index_t : 0..RETRY_DEPTH-1;
  phase_t : enum { IDLE, DRAIN, REPLAY };

  group_t : record
    valid : boolean;
    vna : slot_count_t;
    vn : 0..1;
    first_id : seq_t;
  end;

var
  -- credit check
  vna_credit : vna_t;
  vn_credit : vn_t;
  vna_flag : boolean;
  vn_flag : boolean;
  vna_flag_d1 : boolean;
  vn_flag_d1 : boolean;
  vna_flag_d2 : boolean;
  vn_flag_d2 : boolean;

  -- pipeline registers: input register and credit-checked group
  input_reg : group_t;
  checked_reg : group_t;
  tx_ready : boolean;

  -- slot assembly and retry buffer
  tx_seq : seq_t;
  ack_ptr : seq_t;
  retry : array [entry_index_t] of seq_t;
  phase : phase_t;
  replay_from : seq_t;
  replay_ptr : seq_t;
  replay_end : seq_t;
  request_tx_seq : seq_t;

  -- partner receiver and ghost counters
  accept_id : seq_t;
  partner_exp : seq_t;
  partner_discard : boolean;

function distance(first : seq_t; last : seq_t) : seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function group_size(g : group_t) : 0..SLOTS+1;
begin
  if !g.valid then
    return 0;
  end;
  return g.vna + g.vn;
end;

procedure tidy_retry();
var
  s : seq_t;
  keep : boolean;
begin
  for i : entry_index_t do
    keep := false;
    for k : 0..RETRY_DEPTH-1 do
      s := (tx_seq + SEQ_MOD - 1 - k) % SEQ_MOD;
      if s % RETRY_DEPTH = i then
        if k < distance(ack_ptr, tx_seq) then
          keep := true;
        end;
        if phase = REPLAY then
          if k < distance(replay_ptr, tx_seq) then
            keep := true;
          end;
        end;
        if phase = DRAIN then
          if k < distance(replay_from, tx_seq) then
            keep := true;
          end;
        end;
      end;
    end;
    if !keep then
      undefine retry[i];
    end;
  end;
end;

-- Partner receive of one protocol flit

procedure partner_take(seq : seq_t; id : seq_t);
begin
  if partner_discard then
    return;
  end;
  assert seq = partner_exp "flit sent under a sequence number the partner does not expect";
  assert id = seq "flit payload does not match its sequence number";
  partner_exp := (partner_exp + 1) % SEQ_MOD;
end;

procedure partner_retry_ack(s : seq_t);
begin
  if partner_discard & s = partner_exp then
    partner_discard := false;
  end;
end;

startstate "after reset with the link up"
  vna_credit := VNA_CREDITS;
  vn_credit := VN_CREDITS;
  vna_flag := true;
  vn_flag := true;
  vna_flag_d1 := true;
  vn_flag_d1 := true;
  vna_flag_d2 := true;
  vn_flag_d2 := true;
  undefine input_reg;
  input_reg.valid := false;
  undefine checked_reg;
  checked_reg.valid := false;
  tx_ready := true;
  tx_seq := 0;
  ack_ptr := 0;
  undefine retry;
  phase := IDLE;
  undefine replay_from;
  undefine replay_ptr;
  undefine replay_end;
  undefine request_tx_seq;
  accept_id := 0;
  partner_exp := 0;
  partner_discard := false;
end;

-- One link clock cycle. The rulesets give the group at the port, the
-- credits returned, the acknowledges and whether a RETRY_REQ arrives.
ruleset vna_n : slot_count_t; vn_n : 0..1;
        vna_return : 0..RETURN_MAX; vn_return : 0..1;
        ack_step : 0..SLOTS; request : boolean do
  rule "link clock"
    -- Present only what pl_tx_credit of cycle t-2 allowed
    vna_n + vn_n <= SLOTS
    & (CHECK_CREDITS | (vna_n = 0 | vn_n = 0))
    & (vna_n > 0 -> vna_flag_d2)
    & (vn_n > 0 -> vn_flag_d2)
    & vna_return <= VNA_CREDITS - vna_credit
    & vn_return <= VN_CREDITS - vn_credit
    & (!CHECK_CREDITS -> (vna_return = 0 & vn_return = 0))
    & (ack_step <= distance(ack_ptr, partner_exp))
    & (!CHECK_REPLAY -> (ack_step = 0 & !request))
  ==>
  var
    next_input : group_t;
    charge_vna : 0..SLOTS;
    charge_vn : 0..1;
    new_vna : 0..VNA_CREDITS + RETURN_MAX;
    new_vn : 0..VN_CREDITS + 1;
    s : seq_t;
    request_valid : boolean;
    room_ok : boolean;
    id : seq_t;
  begin
    -- Accept the group at the port
    undefine next_input;
    next_input.valid := false;
    if tx_ready & vna_n + vn_n > 0 then
      next_input.valid := true;
      next_input.vna := vna_n;
      next_input.vn := vn_n;
      next_input.first_id := accept_id;
      accept_id := (accept_id + vna_n + vn_n) % SEQ_MOD;
    end;

    -- Charge the group in the input register and add returned credits
    charge_vna := 0;
    charge_vn := 0;
    if input_reg.valid then
      charge_vna := input_reg.vna;
      charge_vn := input_reg.vn;
    end;
    new_vna := vna_credit + vna_return;
    new_vn := vn_credit + vn_return;
    assert new_vna >= charge_vna "VNA credit counter underflow";
    assert new_vn >= charge_vn "VN credit counter underflow";
    new_vna := new_vna - charge_vna;
    new_vn := new_vn - charge_vn;

    -- Slot assembly: the RETRY_ACK waits until the accepted groups have left
    if phase = DRAIN & !checked_reg.valid & !input_reg.valid then
      partner_retry_ack(replay_from);
      if REPLAY_END_AT_REQUEST then
        replay_end := request_tx_seq;
      else
        replay_end := tx_seq;
      end;
      undefine request_tx_seq;
      phase := REPLAY;
      replay_ptr := replay_from;
      undefine replay_from;
      -- first replay group: RETRY_ACK in slot 0, entries after it
      for k : 1..SLOTS-1 do
        if phase = REPLAY & replay_ptr != replay_end then
          partner_take(replay_ptr, retry[replay_ptr % RETRY_DEPTH]);
          replay_ptr := (replay_ptr + 1) % SEQ_MOD;
        end;
      end;
      if replay_ptr = replay_end then
        phase := IDLE;
        undefine replay_ptr;
        undefine replay_end;
      end;
    elsif phase = REPLAY then
      for k : 0..SLOTS-1 do
        if phase = REPLAY & replay_ptr != replay_end then
          partner_take(replay_ptr, retry[replay_ptr % RETRY_DEPTH]);
          replay_ptr := (replay_ptr + 1) % SEQ_MOD;
        end;
      end;
      if replay_ptr = replay_end then
        phase := IDLE;
        undefine replay_ptr;
        undefine replay_end;
      end;
    elsif checked_reg.valid then
      id := checked_reg.first_id;
      for k : 0..SLOTS-1 do
        if k < checked_reg.vna + checked_reg.vn then
          assert distance(ack_ptr, tx_seq) < RETRY_DEPTH "retry buffer overwrites an unacknowledged entry";
          assert id = tx_seq "sequence numbers not contiguous with acceptance";
          retry[tx_seq % RETRY_DEPTH] := id;
          partner_take(tx_seq, id);
          tx_seq := (tx_seq + 1) % SEQ_MOD;
          id := (id + 1) % SEQ_MOD;
        end;
      end;
    end;

    -- Acknowledges from the partner. Without the replay part every flit is
    -- acknowledged at once, so retry room never throttles the credit check.
    ack_ptr := (ack_ptr + ack_step) % SEQ_MOD;
    if !CHECK_REPLAY then
      ack_ptr := tx_seq;
    end;

    -- RETRY_REQ from the partner, which asks for its own rx_exp
    if request then
      s := partner_exp;
      partner_discard := true;
      request_valid := distance(ack_ptr, s) <= distance(ack_ptr, tx_seq);
      assert request_valid "partner request is invalid";
      if phase != DRAIN then
        request_tx_seq := tx_seq;
      end;
      phase := DRAIN;
      replay_from := s;
      undefine replay_ptr;
      undefine replay_end;
    end;
    tidy_retry();

    -- Pipeline registers
    checked_reg := input_reg;
    input_reg := next_input;
    vna_credit := new_vna;
    vn_credit := new_vn;

    -- Registered outputs: flags after the charge, ready from room and replay
    vna_flag_d2 := vna_flag_d1;
    vn_flag_d2 := vn_flag_d1;
    vna_flag_d1 := vna_flag;
    vn_flag_d1 := vn_flag;
    vna_flag := new_vna >= VNA_THRESHOLD;
    vn_flag := new_vn >= VN_THRESHOLD;
    room_ok := RETRY_DEPTH - distance(ack_ptr, tx_seq) >= ROOM_MARGIN;
    tx_ready := phase = IDLE & !request & room_ok;
  end;
end;

-- Properties

invariant "credit counters within the pool"
  vna_credit <= VNA_CREDITS & vn_credit <= VN_CREDITS;

invariant "accepted flits are all in flight or sent"
  (accept_id + SEQ_MOD - tx_seq) % SEQ_MOD = group_size(input_reg) + group_size(checked_reg);

invariant "retry buffer within its depth"
  distance(ack_ptr, tx_seq) <= RETRY_DEPTH;

liveness "replay completes"
  !CHECK_LIVENESS | (phase = IDLE & !partner_discard);
