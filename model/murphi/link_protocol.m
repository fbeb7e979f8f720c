-- Lunette-LL link protocol

const
  SEQ_MOD : 4;
  RETRY_DEPTH : 2;
  VNA_CREDITS : 2;
  VNA_MOD : 4;
  VN_DEPTH : 1;
  VN_MOD : 2;
  CHANNEL_DEPTH : 2;
  FAULT_EVENTS : 1;
  CORRUPTION : true;
  VN0_TRAFFIC : false;
  FLITS_PER_END : 1;

  -- Rule changes found by this model; false gives the rule as first written.
  FIX_INIT_KEPT : true;
  FIX_INIT_ANSWER : true;
  FIX_DOWN_SILENCE : true;
  FIX_RETRY_ACK_CHECK : true;
  FIX_TOTALS_AFTER_REPLAY : true;

  -- With EXACT_TIMER the retry timer fires only once the request or its
  -- RETRY_ACK is gone, as a timer longer than any round trip would.
  EXACT_TIMER : true;

  -- Rumur proves liveness slowly on large state spaces. Without it a
  -- non-quiet end state is still caught as a deadlock, since traffic is
  -- finite and only the idle rule may remain.
  CHECK_LIVENESS : true;

type
  end_t : 0..1;
  seq_t : 0..SEQ_MOD-1;
  entry_index_t : 0..RETRY_DEPTH-1;
  owed_t : 0..RETRY_DEPTH;
  vna_t : 0..VNA_CREDITS;
  vna_total_t : 0..VNA_MOD-1;
  vn_t : 0..VN_DEPTH;
  vn_total_t : 0..VN_MOD-1;
  fault_t : 0..FAULT_EVENTS;
  budget_t : 0..FLITS_PER_END;
  link_t : enum { DOWN, INIT, UP };
  kind_t : enum { PROTO, INIT_FLIT, RETRY_REQ, RETRY_ACK, ACK_VNA, CREDIT_VN };
  net_t : enum { NET_VNA, NET_VN0 };

  flit_t : record
    kind : kind_t;
    seq : seq_t;
    epoch : boolean;
    net : net_t;
    ack : boolean;
    vcr : boolean;
    ack_through : seq_t;
    vna_total : vna_total_t;
    vn_total : vn_total_t;
    seen : boolean;
    kept : boolean;
    answer : boolean;
  end;

  channel_t : record
    count : 0..CHANNEL_DEPTH;
    flit : array [0..CHANNEL_DEPTH-1] of flit_t;
  end;

  entry_t : record
    net : net_t;
    ack : boolean;
    vcr : boolean;
    epoch : boolean;
  end;

  end_state_t : record
    link : link_t;

    seen : boolean;
    seen_rcvd : boolean;
    seen_sent : boolean;
    kept : boolean;
    kept_sent : boolean;
    partner_kept : boolean;
    answer_due : boolean;
    silent : boolean;
    stale_ahead : 0..CHANNEL_DEPTH;

    tx_seq : seq_t;
    ack_ptr : seq_t;
    retry : array [entry_index_t] of entry_t;
    replay_due : boolean;
    replay_from : seq_t;
    replaying : boolean;
    replay_ptr : seq_t;
    req_due : boolean;
    acks_owed : owed_t;
    vcr_owed : vna_t;
    ack_vna_forced : boolean;
    credit_vn_forced : boolean;
    vna_released : vna_total_t;
    vn_released : vn_total_t;
    vn_sent : vn_total_t;
    vna_credit : vna_t;
    vna_received : vna_total_t;
    vn_credit : vn_t;
    vn_received : vn_total_t;

    rx_exp : seq_t;
    discard : boolean;
    waiting : boolean;
    vna_stored : vna_t;
    vn_stored : vn_t;

    -- Ghost state for the checks, not part of the design
    epoch : boolean;
    flits_left : budget_t;
  end;

var
  node : array [end_t] of end_state_t;
  wire : array [end_t] of channel_t;
  faults_left : fault_t;
  faults_on : boolean;

-- Modular helpers

function other(e : end_t) : end_t;
begin
  return 1 - e;
end;

function distance(first : seq_t; last : seq_t) : seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function next_seq(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function room(e : end_t) : boolean;
begin
  return wire[e].count < CHANNEL_DEPTH;
end;

-- Channel

procedure clear_flit(var f : flit_t);
begin
  undefine f;
end;

procedure push(e : end_t; f : flit_t);
begin
  assert wire[e].count < CHANNEL_DEPTH "channel overflow";
  wire[e].flit[wire[e].count] := f;
  wire[e].count := wire[e].count + 1;
end;

procedure pop(e : end_t);
begin
  for i : 0..CHANNEL_DEPTH-2 do
    if i + 1 < wire[e].count then
      wire[e].flit[i] := wire[e].flit[i + 1];
    end;
  end;
  wire[e].count := wire[e].count - 1;
  undefine wire[e].flit[wire[e].count];
end;

-- Freed entries keep their data until overwritten, and no new flit is
-- written during a replay, so a replay may still read an entry that an
-- acknowledge freed after the replay began.
procedure tidy_retry(e : end_t);
var
  s : seq_t;
  keep : boolean;
begin
  for i : entry_index_t do
    keep := false;
    for k : 0..RETRY_DEPTH-1 do
      s := (node[e].tx_seq + SEQ_MOD - 1 - k) % SEQ_MOD;
      if s % RETRY_DEPTH = i then
        if k < distance(node[e].ack_ptr, node[e].tx_seq) then
          keep := true;
        end;
        if node[e].replaying then
          if k < distance(node[e].replay_ptr, node[e].tx_seq) then
            keep := true;
          end;
        end;
        if node[e].replay_due then
          if k < distance(node[e].replay_from, node[e].tx_seq) then
            keep := true;
          end;
        end;
      end;
    end;
    if !keep then
      undefine node[e].retry[i];
    end;
  end;
end;

-- State reset at link up without kept state

procedure reset_state(e : end_t);
begin
  node[e].tx_seq := 0;
  node[e].ack_ptr := 0;
  undefine node[e].retry;
  node[e].replay_due := false;
  undefine node[e].replay_from;
  node[e].replaying := false;
  undefine node[e].replay_ptr;
  node[e].req_due := false;
  node[e].acks_owed := 0;
  node[e].vcr_owed := 0;
  node[e].ack_vna_forced := false;
  node[e].credit_vn_forced := false;
  node[e].vna_released := 0;
  node[e].vn_released := 0;
  node[e].vn_sent := 0;
  node[e].vna_credit := VNA_CREDITS;
  node[e].vna_received := 0;
  node[e].vn_credit := VN_DEPTH;
  node[e].vn_received := 0;
  node[e].rx_exp := 0;
  node[e].discard := false;
  node[e].waiting := false;
  node[e].vna_stored := 0;
  node[e].vn_stored := 0;
end;

procedure leave_up(e : end_t);
begin
  node[e].replay_due := false;
  undefine node[e].replay_from;
  node[e].replaying := false;
  undefine node[e].replay_ptr;
  node[e].req_due := false;
  node[e].waiting := false;
  node[e].discard := false;
  node[e].answer_due := false;
  tidy_retry(e);
end;

procedure start_init(e : end_t);
begin
  node[e].link := INIT;
  node[e].seen := false;
  node[e].seen_rcvd := false;
  node[e].seen_sent := false;
  node[e].kept_sent := node[e].kept;
  undefine node[e].partner_kept;
end;

procedure go_up(e : end_t);
begin
  if !(node[e].kept_sent & node[e].partner_kept) then
    reset_state(e);
    node[e].epoch := !node[e].epoch;
  end;
  node[e].kept := true;
  node[e].link := UP;
  node[e].discard := true;
  node[e].req_due := true;
  node[e].waiting := false;
  node[e].answer_due := false;
end;

procedure free_through(e : end_t; through : seq_t);
begin
  node[e].ack_ptr := through;
  tidy_retry(e);
end;

procedure open_window(e : end_t);
begin
  node[e].discard := true;
  node[e].req_due := true;
  node[e].waiting := false;
end;

-- Receive of one good flit

procedure receive(r : end_t; f : flit_t);
var
  s : end_t;
  delta : 0..VNA_MOD;
begin
  s := other(r);

  -- Link down and link init
  if node[r].link = DOWN then
    return;
  end;

  if node[r].link = INIT then
    if f.kind = INIT_FLIT then
      node[r].seen := true;
      node[r].partner_kept := f.kept;
      if f.seen then
        node[r].seen_rcvd := true;
      end;
      if node[r].seen_rcvd & node[r].seen_sent then
        go_up(r);
      end;
    end;
    return;
  end;

  -- Up
  switch f.kind
  case INIT_FLIT:
    if !f.seen then
      leave_up(r);
      start_init(r);
      node[r].seen := true;
      node[r].partner_kept := f.kept;
    elsif !(FIX_INIT_ANSWER & f.answer) then
      node[r].answer_due := true;
    end;

  case RETRY_REQ:
    assert distance(node[r].ack_ptr, f.seq) <= distance(node[r].ack_ptr, node[r].tx_seq)
      "invalid RETRY_REQ";
    node[r].replay_due := true;
    node[r].replay_from := f.seq;
    node[r].replaying := false;
    undefine node[r].replay_ptr;
    tidy_retry(r);
    if FIX_TOTALS_AFTER_REPLAY then
      node[r].ack_vna_forced := true;
      node[r].credit_vn_forced := VN0_TRAFFIC;
    end;

  case RETRY_ACK:
    if node[r].discard then
      if f.seq = node[r].rx_exp then
        node[r].discard := false;
        node[r].waiting := false;
        node[r].req_due := false;
      end;
    elsif FIX_RETRY_ACK_CHECK & f.seq != node[r].rx_exp then
      open_window(r);
    end;

  case PROTO:
    if node[r].discard then
      return;
    end;
    assert f.epoch = node[s].epoch "flit from before a state reset taken";
    assert f.seq = node[r].rx_exp "flit taken under a wrong sequence number";
    node[r].rx_exp := next_seq(node[r].rx_exp);
    assert node[r].acks_owed < RETRY_DEPTH "owed acknowledges overflow";
    node[r].acks_owed := node[r].acks_owed + 1;
    if f.ack then
      assert node[r].ack_ptr != node[r].tx_seq "ack increment past tx_seq";
      free_through(r, next_seq(node[r].ack_ptr));
    end;
    if f.vcr then
      assert node[r].vna_credit < VNA_CREDITS "VNA credit counter overflow";
      node[r].vna_credit := node[r].vna_credit + 1;
      node[r].vna_received := (node[r].vna_received + 1) % VNA_MOD;
    end;
    if f.net = NET_VNA then
      assert node[r].vna_stored < VNA_CREDITS "VNA pool overflow";
      node[r].vna_stored := node[r].vna_stored + 1;
    else
      assert node[r].vn_stored < VN_DEPTH "VN0 queue overflow";
      node[r].vn_stored := node[r].vn_stored + 1;
    end;

  case ACK_VNA:
    if node[r].discard | f.seq != node[r].rx_exp then
      return;
    end;
    assert distance(node[r].ack_ptr, f.ack_through) <= distance(node[r].ack_ptr, node[r].tx_seq)
      "ACK_VNA moves ack_ptr back or past tx_seq";
    free_through(r, f.ack_through);
    delta := (f.vna_total + VNA_MOD - node[r].vna_received) % VNA_MOD;
    assert node[r].vna_credit + delta <= VNA_CREDITS "VNA credit counter overflow";
    node[r].vna_credit := node[r].vna_credit + delta;
    node[r].vna_received := f.vna_total;

  case CREDIT_VN:
    if node[r].discard then
      return;
    end;
    delta := (f.vn_total + VN_MOD - node[r].vn_received) % VN_MOD;
    assert node[r].vn_credit + delta <= VN_DEPTH "VN0 credit counter overflow";
    node[r].vn_credit := node[r].vn_credit + delta;
    node[r].vn_received := f.vn_total;

  else
    error "unexpected flit kind";
  endswitch;
end;

-- Receive of a flit that fails its check

procedure receive_error(r : end_t);
begin
  if node[r].link = UP & !node[r].discard then
    open_window(r);
  end;
end;

-- Timer condition for EXACT_TIMER: the request and its answer are gone

function request_lost(r : end_t) : boolean;
var
  s : end_t;
begin
  s := other(r);
  if node[s].link = UP & node[s].replay_due then
    return false;
  end;
  for i : 0..CHANNEL_DEPTH-1 do
    if i < wire[r].count then
      if wire[r].flit[i].kind = RETRY_REQ then
        return false;
      end;
    end;
    if i < wire[s].count then
      if wire[s].flit[i].kind = RETRY_ACK then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Quiescent link

function quiet(e : end_t) : boolean;
begin
  return node[e].link = UP
       & !node[e].discard
       & !node[e].req_due
       & !node[e].replay_due
       & !node[e].replaying
       & !node[e].answer_due
       & wire[e].count = 0
       & node[e].ack_ptr = node[e].tx_seq
       & node[e].vna_credit = VNA_CREDITS
       & node[e].vn_credit = VN_DEPTH
       & node[e].vna_stored = 0
       & node[e].vn_stored = 0
       & node[e].acks_owed = 0
       & node[e].vcr_owed = 0;
end;

startstate "both ends down after reset"
  for e : end_t do
    undefine node[e];
    node[e].link := DOWN;
    node[e].kept := false;
    node[e].kept_sent := false;
    node[e].seen := false;
    node[e].seen_rcvd := false;
    node[e].seen_sent := false;
    node[e].answer_due := false;
    node[e].silent := false;
    node[e].stale_ahead := 0;
    reset_state(e);
    node[e].epoch := false;
    node[e].flits_left := FLITS_PER_END;
    wire[e].count := 0;
    undefine wire[e].flit;
  end;
  faults_left := FAULT_EVENTS;
  faults_on := true;
end;

ruleset e : end_t do

  -- Link bring-up

  rule "start link init"
    node[e].link = DOWN
    & (!node[e].silent
       | (wire[e].count = 0 & node[other(e)].link != UP & node[e].stale_ahead = 0))
  ==>
    node[e].silent := false;
    start_init(e);
  end;

  rule "send INIT"
    node[e].link = INIT & room(e)
  ==>
  var f : flit_t;
  begin
    clear_flit(f);
    f.kind := INIT_FLIT;
    f.seen := node[e].seen;
    f.kept := node[e].kept_sent;
    f.answer := false;
    push(e, f);
    if node[e].seen then
      node[e].seen_sent := true;
      if node[e].seen_rcvd then
        go_up(e);
      end;
    end;
  end;

  -- Control flits in priority order, never during a replay

  rule "send control flit"
    node[e].link = UP & room(e) & !node[e].replaying
    & (node[e].answer_due | node[e].req_due | node[e].replay_due)
  ==>
  var f : flit_t;
  begin
    clear_flit(f);
    if node[e].answer_due then
      f.kind := INIT_FLIT;
      f.seen := true;
      f.answer := true;
      if FIX_INIT_KEPT then
        f.kept := node[e].kept_sent;
      else
        f.kept := node[e].kept;
      end;
      node[e].answer_due := false;
    elsif node[e].req_due then
      f.kind := RETRY_REQ;
      f.seq := node[e].rx_exp;
      node[e].req_due := false;
      node[e].waiting := true;
    else
      f.kind := RETRY_ACK;
      f.seq := node[e].replay_from;
      node[e].replay_due := false;
      node[e].replaying := node[e].replay_from != node[e].tx_seq;
      if node[e].replaying then
        node[e].replay_ptr := node[e].replay_from;
      end;
      undefine node[e].replay_from;
    end;
    push(e, f);
  end;

  rule "send ACK_VNA"
    node[e].link = UP & room(e) & !node[e].replaying
    & !node[e].answer_due & !node[e].req_due & !node[e].replay_due
    & (node[e].acks_owed > 0 | node[e].vcr_owed > 0 | node[e].ack_vna_forced)
  ==>
  var f : flit_t;
  begin
    clear_flit(f);
    f.kind := ACK_VNA;
    f.seq := node[e].tx_seq;
    f.ack_through := node[e].rx_exp;
    f.vna_total := node[e].vna_released;
    node[e].acks_owed := 0;
    node[e].vcr_owed := 0;
    node[e].ack_vna_forced := false;
    push(e, f);
  end;

  rule "send CREDIT_VN0"
    node[e].link = UP & room(e) & !node[e].replaying
    & !node[e].answer_due & !node[e].req_due & !node[e].replay_due
    & !(node[e].acks_owed > 0 | node[e].vcr_owed > 0 | node[e].ack_vna_forced)
    & (node[e].vn_released != node[e].vn_sent | node[e].credit_vn_forced)
  ==>
  var f : flit_t;
  begin
    clear_flit(f);
    f.kind := CREDIT_VN;
    f.vn_total := node[e].vn_released;
    node[e].vn_sent := node[e].vn_released;
    node[e].credit_vn_forced := false;
    push(e, f);
  end;

  -- Replay of one stored entry

  rule "replay entry"
    node[e].link = UP & room(e) & node[e].replaying
  ==>
  var f : flit_t;
  begin
    clear_flit(f);
    f.kind := PROTO;
    f.seq := node[e].replay_ptr;
    f.net := node[e].retry[node[e].replay_ptr % RETRY_DEPTH].net;
    f.ack := node[e].retry[node[e].replay_ptr % RETRY_DEPTH].ack;
    f.vcr := node[e].retry[node[e].replay_ptr % RETRY_DEPTH].vcr;
    f.epoch := node[e].retry[node[e].replay_ptr % RETRY_DEPTH].epoch;
    push(e, f);
    node[e].replay_ptr := next_seq(node[e].replay_ptr);
    if node[e].replay_ptr = node[e].tx_seq then
      node[e].replaying := false;
      undefine node[e].replay_ptr;
    end;
    tidy_retry(e);
  end;

  -- New protocol flit from the protocol layer

  ruleset n : net_t do
    rule "send new protocol flit"
      node[e].link = UP & room(e)
      & !node[e].replaying & !node[e].replay_due
      & node[e].flits_left > 0
      & distance(node[e].ack_ptr, node[e].tx_seq) < RETRY_DEPTH
      & (n = NET_VNA -> node[e].vna_credit > 0)
      & (n = NET_VN0 -> VN0_TRAFFIC & node[e].vn_credit > 0)
    ==>
    var f : flit_t;
    begin
      clear_flit(f);
      f.kind := PROTO;
      f.seq := node[e].tx_seq;
      f.net := n;
      f.epoch := node[e].epoch;
      f.ack := node[e].acks_owed > 0;
      f.vcr := node[e].vcr_owed > 0;
      if f.ack then
        node[e].acks_owed := node[e].acks_owed - 1;
      end;
      if f.vcr then
        node[e].vcr_owed := node[e].vcr_owed - 1;
      end;
      if n = NET_VNA then
        node[e].vna_credit := node[e].vna_credit - 1;
      else
        node[e].vn_credit := node[e].vn_credit - 1;
      end;
      node[e].retry[node[e].tx_seq % RETRY_DEPTH].net := f.net;
      node[e].retry[node[e].tx_seq % RETRY_DEPTH].ack := f.ack;
      node[e].retry[node[e].tx_seq % RETRY_DEPTH].vcr := f.vcr;
      node[e].retry[node[e].tx_seq % RETRY_DEPTH].epoch := f.epoch;
      node[e].tx_seq := next_seq(node[e].tx_seq);
      node[e].flits_left := node[e].flits_left - 1;
      push(e, f);
    end;
  end;

  -- Delivery to the protocol layer releases credit

  rule "deliver VNA flit"
    node[e].vna_stored > 0
  ==>
  begin
    node[e].vna_stored := node[e].vna_stored - 1;
    assert node[e].vcr_owed < VNA_CREDITS "owed VNA credits overflow";
    node[e].vcr_owed := node[e].vcr_owed + 1;
    node[e].vna_released := (node[e].vna_released + 1) % VNA_MOD;
  end;

  rule "deliver VN0 flit"
    node[e].vn_stored > 0
  ==>
  begin
    node[e].vn_stored := node[e].vn_stored - 1;
    node[e].vn_released := (node[e].vn_released + 1) % VN_MOD;
  end;

  -- Retry timer

  rule "retry timer expires"
    node[e].link = UP & node[e].discard & node[e].waiting & !node[e].req_due
    & (!EXACT_TIMER | request_lost(e))
  ==>
  begin
    node[e].req_due := true;
    node[e].waiting := false;
  end;

  -- Receive from the partner

  rule "receive good flit"
    wire[other(e)].count > 0
  ==>
  var f : flit_t;
  begin
    f := wire[other(e)].flit[0];
    pop(other(e));
    if node[e].stale_ahead > 0 then
      node[e].stale_ahead := node[e].stale_ahead - 1;
    end;
    receive(e, f);
  end;

  rule "receive flit with CRC error"
    faults_on & CORRUPTION & wire[other(e)].count > 0
  ==>
  begin
    pop(other(e));
    if node[e].stale_ahead > 0 then
      node[e].stale_ahead := node[e].stale_ahead - 1;
    end;
    receive_error(e);
  end;

  -- Link reset, commit and memory BIST of one end in mid-traffic

  rule "link reset"
    faults_on & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    reset_state(e);
    leave_up(e);
    node[e].link := DOWN;
    node[e].kept := false;
    node[e].kept_sent := false;
    node[e].seen := false;
    node[e].seen_rcvd := false;
    node[e].seen_sent := false;
    undefine node[e].partner_kept;
    node[e].silent := FIX_DOWN_SILENCE;
  end;

  rule "commit"
    faults_on & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    leave_up(e);
    node[e].link := DOWN;
    node[e].silent := FIX_DOWN_SILENCE;
  end;

  -- Memory BIST runs for thousands of cycles, so the partner always sees
  -- the loss of signal before link init starts again.
  rule "commit with memory BIST"
    faults_on & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    leave_up(e);
    node[e].link := DOWN;
    node[e].kept := false;
    node[e].silent := true;
  end;

  -- Loss of signal: phy_rx_valid low for 8 cycles while up
  rule "partner silent"
    node[e].link = UP & node[other(e)].link = DOWN & wire[other(e)].count = 0
  ==>
  begin
    leave_up(e);
    start_init(e);
    node[other(e)].stale_ahead := wire[e].count;
  end;

end;

rule "faults stop"
  faults_on
==>
begin
  faults_on := false;
end;

-- The finished link has no work left, and only this rule is enabled.
rule "link idle"
  !faults_on & quiet(0) & quiet(1) & node[0].flits_left = 0 & node[1].flits_left = 0
==>
begin
end;

-- Properties

invariant "ack_ptr never passes what the partner received"
  forall e : end_t do
    (node[e].link = UP & node[other(e)].link = UP)
    -> distance(node[e].ack_ptr, node[other(e)].rx_exp) <= distance(node[e].ack_ptr, node[e].tx_seq)
  end;

invariant "retry buffer within its depth"
  forall e : end_t do
    distance(node[e].ack_ptr, node[e].tx_seq) <= RETRY_DEPTH
  end;

liveness "link settles once faults stop"
  !CHECK_LIVENESS | (!faults_on & quiet(0) & quiet(1));
