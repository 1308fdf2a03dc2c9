const
  GROUPS: 2;
  FLITS: 6;
  CREDITS: 3;
  DEPTH: 2;
  BOND_SLOTS: 3;
  FLIT_SLOTS: 2;
  CREDIT_SLOTS: 4;
  DISTURBANCES: 6;
  SEARCH_ARMED: true;

type
  group_t: 0..GROUPS-1;
  seq_t: 0..FLITS-1;
  count_t: 0..FLITS;

  -- map 0: group 0 healthy, group 1 in fallback; map 1: the reverse; map 2: cleared (both healthy)
  map_t: 0..2;
  entry_t: 0..3;

  -- consecutive link-downs without a marker between them are one period
  period_t: 0..1;

  kind_t: enum { DOWN, MARK, FLIT };
  message_t: record
    kind: kind_t;
    map: map_t;
    seq: seq_t;
    period: period_t;
  end;
  bond_t: record
    slot: array [0..BOND_SLOTS-1] of message_t;
    count: 0..BOND_SLOTS;
  end;

  credit_kind_t: enum { CREDIT, READY_LOW };
  credit_wire_t: record
    slot: array [0..CREDIT_SLOTS-1] of credit_kind_t;
    count: 0..CREDIT_SLOTS;
  end;
  flit_wire_t: record
    slot: array [0..FLIT_SLOTS-1] of seq_t;
    count: 0..FLIT_SLOTS;
  end;

  tx_state_t: enum { TX_DOWN, TX_TRAIN, TX_RUN };
  rx_state_t: enum { RX_DISABLED, RX_WAIT_DOWN, RX_WAIT_MARK, RX_RUN };
  training_t: enum { SEARCH, TRAINED, MISTAKEN };
  status_t: enum { UNSENT, FLYING, DROPPED, DELIVERED };
  phase_t: enum { DISTURB, RECOVER_MAPS, RECOVER_RECEIVER, RECOVER_TRANSMITTER, CALM };

  entry_flit_t: record
    seq: seq_t;
    framed: boolean;
  end;

var
  -- mesh stop
  sent: count_t;
  credits: 0..CREDITS;
  final_credits: boolean;
  flit_wire: flit_wire_t;
  credit_wire: credit_wire_t;

  -- transmit tile
  tx_enable: boolean;
  tx_state: tx_state_t;
  tx_map: map_t;
  tx_period: period_t;
  owed: 0..CREDITS;
  queue: array [0..CREDITS-1] of seq_t;
  queue_count: 0..CREDITS;
  deal_pointer: entry_t;
  buffer: array [group_t] of seq_t;
  bond: array [group_t] of bond_t;

  -- receive tile
  rx_enable: boolean;
  rx_state: rx_state_t;
  rx_map: map_t;
  training: array [group_t] of training_t;
  armed: array [group_t] of boolean;
  seen: array [group_t] of period_t;
  fifo: array [group_t] of array [0..DEPTH-1] of entry_flit_t;
  fifo_count: array [group_t] of 0..DEPTH;
  merge_pointer: entry_t;

  -- host and checker
  phase: phase_t;
  budget: 0..DISTURBANCES;
  status: array [seq_t] of status_t;
  final: array [seq_t] of boolean;

-- schedule

function weight(map: map_t): 3..4;
begin
  if map = 2 then
    return 4;
  endif;
  return 3;
end;

function entry(map: map_t; position: entry_t): group_t;
begin
  if position = 0 | (position = 2 & map = 2) then
    return 0;
  elsif position = 1 | position = 3 then
    return 1;
  endif;
  -- entry 2 of a map with one healthy group names that group again
  if map = 0 then
    return 0;
  endif;
  return 1;
end;

-- checker

procedure Drop(seq: seq_t);
begin
  assert !final[seq] "a flit sent after recovery was dropped";
  assert status[seq] = FLYING "a flit dropped twice";
  status[seq] := DROPPED;
end;

procedure Deliver(item: entry_flit_t);
begin
  assert item.framed "a flit framed on a false marker was delivered";
  assert status[item.seq] = FLYING "a flit delivered twice or after its drop";
  for older: seq_t do
    if older < item.seq then
      assert status[older] != FLYING "a flit delivered ahead of an older one, or an older one lost";
    endif;
  endfor;
  status[item.seq] := DELIVERED;
end;

-- wires

procedure PushBond(g: group_t; kind: kind_t; map: map_t; seq: seq_t);
begin
  assert bond[g].count < BOND_SLOTS "bond wire full";
  bond[g].slot[bond[g].count].kind := kind;
  if kind = DOWN then
    bond[g].slot[bond[g].count].period := tx_period;
  endif;
  if kind = MARK then
    bond[g].slot[bond[g].count].map := map;
  endif;
  if kind = FLIT then
    bond[g].slot[bond[g].count].seq := seq;
  endif;
  bond[g].count := bond[g].count + 1;
end;

procedure PopBond(g: group_t);
begin
  for i := 0 to BOND_SLOTS-2 do
    if i + 1 < bond[g].count then
      bond[g].slot[i] := bond[g].slot[i+1];
    endif;
  endfor;
  bond[g].count := bond[g].count - 1;
  undefine bond[g].slot[bond[g].count];
end;

procedure PushCredit(kind: credit_kind_t);
begin
  assert credit_wire.count < CREDIT_SLOTS "credit wire full";
  credit_wire.slot[credit_wire.count] := kind;
  credit_wire.count := credit_wire.count + 1;
end;

function ReadyLowPending(): boolean;
begin
  for i := 0 to CREDIT_SLOTS-1 do
    if i < credit_wire.count then
      if credit_wire.slot[i] = READY_LOW then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- transmit tile

-- every data and control bond high, ready low, queue and buffers dropped
procedure GoDown();
begin
  if tx_state = TX_RUN then
    PushCredit(READY_LOW);
  endif;
  if tx_state != TX_DOWN then
    tx_period := 1 - tx_period;
  endif;
  for i := 0 to CREDITS-1 do
    if i < queue_count then
      Drop(queue[i]);
    endif;
  endfor;
  undefine queue;
  queue_count := 0;
  for g: group_t do
    if !isundefined(buffer[g]) then
      Drop(buffer[g]);
    endif;
    undefine buffer[g];
    if bond[g].count = 0 then
      PushBond(g, DOWN, 0, 0);
    elsif bond[g].slot[bond[g].count - 1].kind != DOWN then
      PushBond(g, DOWN, 0, 0);
    else
      bond[g].slot[bond[g].count - 1].period := tx_period;
    endif;
  endfor;
  owed := 0;
  deal_pointer := 0;
  tx_state := TX_DOWN;
end;

-- receive tile

procedure Flush();
begin
  for g: group_t do
    for i := 0 to DEPTH-1 do
      if i < fifo_count[g] then
        Drop(fifo[g][i].seq);
      endif;
    endfor;
    fifo_count[g] := 0;
  endfor;
  undefine fifo;
  merge_pointer := 0;
end;

procedure Restart();
begin
  Flush();
  for g: group_t do
    training[g] := SEARCH;
    armed[g] := false;
  endfor;
end;

procedure Push(g: group_t; seq: seq_t);
begin
  assert fifo_count[g] < DEPTH "deskew FIFO overflow";
  fifo[g][fifo_count[g]].seq := seq;
  fifo[g][fifo_count[g]].framed := training[g] = TRAINED;
  fifo_count[g] := fifo_count[g] + 1;
end;

function FirstMark(): boolean;
begin
  return exists g: group_t do training[g] != SEARCH end;
end;

function Searching(g: group_t): boolean;
begin
  return rx_state = RX_WAIT_MARK & (armed[g] | !SEARCH_ARMED);
end;

function InDown(g: group_t; period: period_t): boolean;
begin
  if isundefined(seen[g]) then
    return false;
  endif;
  return seen[g] = period;
end;

-- the link-down lasts the specification's minimum, longer than the skew, so
-- a receiver that passes through wait down sees it again and every group
-- still shows it
procedure EnterWaitMark(period: period_t);
begin
  Restart();
  rx_state := RX_WAIT_MARK;
  for g: group_t do
    armed[g] := InDown(g, period);
  endfor;
end;

procedure CheckTrained();
begin
  if rx_state = RX_WAIT_MARK & forall g: group_t do training[g] != SEARCH end then
    rx_state := RX_RUN;
    merge_pointer := 0;
  endif;
end;

procedure Receive(g: group_t);
begin
  alias message: bond[g].slot[0] do
  if message.kind = DOWN then
    seen[g] := message.period;
  else
    undefine seen[g];
  endif;
  switch rx_state
  case RX_DISABLED:
    if message.kind = FLIT then
      Drop(message.seq);
    endif;

  case RX_WAIT_DOWN:
    if message.kind = FLIT then
      Drop(message.seq);
    elsif message.kind = DOWN then
      EnterWaitMark(message.period);
    endif;

  case RX_WAIT_MARK:
    if message.kind = DOWN then
      if !SEARCH_ARMED then
        Flush();
      elsif FirstMark() then
        EnterWaitMark(message.period);
      else
        armed[g] := true;
      endif;
    elsif message.kind = MARK then
      if Searching(g) then
        assert training[g] = SEARCH "training marker on a trained group";
        if message.map = rx_map then
          training[g] := TRAINED;
          CheckTrained();
        else
          Restart();
          rx_state := RX_WAIT_DOWN;
        endif;
      endif;
    elsif training[g] != SEARCH then
      Push(g, message.seq);
    else
      assert !armed[g] "flit between a group's link-down and its marker";
      Drop(message.seq);
    endif;

  case RX_RUN:
    if message.kind = DOWN then
      EnterWaitMark(message.period);
    elsif message.kind = MARK then
      error "training marker while running";
    else
      Push(g, message.seq);
    endif;
  endswitch;
  end;
  PopBond(g);
end;

-- start

startstate "idle link"
begin
  sent := 0;
  credits := 0;
  final_credits := false;
  undefine flit_wire;
  flit_wire.count := 0;
  undefine credit_wire;
  credit_wire.count := 0;

  tx_enable := false;
  tx_state := TX_DOWN;
  tx_map := 2;
  tx_period := 0;
  owed := 0;
  undefine queue;
  queue_count := 0;
  deal_pointer := 0;
  undefine buffer;
  undefine bond;
  for g: group_t do
    bond[g].count := 0;
    PushBond(g, DOWN, 0, 0);
  endfor;

  rx_enable := false;
  rx_state := RX_DISABLED;
  rx_map := 2;
  undefine seen;
  for g: group_t do
    training[g] := SEARCH;
    armed[g] := false;
    fifo_count[g] := 0;
  endfor;
  undefine fifo;
  merge_pointer := 0;

  phase := DISTURB;
  budget := DISTURBANCES;
  for s: seq_t do
    status[s] := UNSENT;
    final[s] := false;
  endfor;
end;

-- mesh stop

rule "stop sends a flit"
  credits > 0 & sent < FLITS & flit_wire.count < FLIT_SLOTS
==>
begin
  flit_wire.slot[flit_wire.count] := sent;
  flit_wire.count := flit_wire.count + 1;
  status[sent] := FLYING;
  final[sent] := final_credits;
  credits := credits - 1;
  sent := sent + 1;
end;

rule "stop takes a credit or ready low"
  credit_wire.count > 0
==>
begin
  if credit_wire.slot[0] = CREDIT then
    assert credits < CREDITS "stop holds more credits than the queue has slots";
    credits := credits + 1;
  else
    credits := 0;
  endif;
  for i := 0 to CREDIT_SLOTS-2 do
    if i + 1 < credit_wire.count then
      credit_wire.slot[i] := credit_wire.slot[i+1];
    endif;
  endfor;
  credit_wire.count := credit_wire.count - 1;
  undefine credit_wire.slot[credit_wire.count];
  if phase != DISTURB & !ReadyLowPending() then
    final_credits := true;
  endif;
end;

-- transmit tile

rule "tile takes a flit"
  flit_wire.count > 0
==>
begin
  if tx_state = TX_RUN then
    assert queue_count < CREDITS "transmit queue overflow";
    queue[queue_count] := flit_wire.slot[0];
    queue_count := queue_count + 1;
  else
    Drop(flit_wire.slot[0]);
  endif;
  for i := 0 to FLIT_SLOTS-2 do
    if i + 1 < flit_wire.count then
      flit_wire.slot[i] := flit_wire.slot[i+1];
    endif;
  endfor;
  flit_wire.count := flit_wire.count - 1;
  undefine flit_wire.slot[flit_wire.count];
end;

rule "tile grants a credit"
  owed > 0 & credit_wire.count < CREDIT_SLOTS
==>
begin
  PushCredit(CREDIT);
  owed := owed - 1;
end;

rule "distributor deals"
  tx_state = TX_RUN & queue_count > 0 & isundefined(buffer[entry(tx_map, deal_pointer)])
==>
begin
  buffer[entry(tx_map, deal_pointer)] := queue[0];
  for i := 0 to CREDITS-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  deal_pointer := (deal_pointer + 1) % weight(tx_map);
  assert owed < CREDITS "credit returned twice";
  owed := owed + 1;
end;

ruleset g: group_t do
  rule "group sends a flit"
    tx_state = TX_RUN & !isundefined(buffer[g]) & bond[g].count < BOND_SLOTS - 1
  ==>
  begin
    PushBond(g, FLIT, 0, buffer[g]);
    undefine buffer[g];
  end;
end;

rule "transmitter starts training"
  tx_enable & tx_state = TX_DOWN
==>
begin
  tx_state := TX_TRAIN;
end;

-- training waits until every group has seen the link-down and the stop has
-- seen ready low, which the minimum down time and ready low time guarantee
rule "transmitter sends the training sequence"
  tx_state = TX_TRAIN
  & forall g: group_t do bond[g].count = 0 end
  & flit_wire.count = 0 & !ReadyLowPending()
==>
begin
  for g: group_t do
    PushBond(g, MARK, tx_map, 0);
  endfor;
  tx_state := TX_RUN;
  owed := CREDITS;
end;

-- receive tile

ruleset g: group_t do
  rule "group receives"
    bond[g].count > 0
    & !(bond[g].slot[0].kind = FLIT & training[g] != SEARCH & fifo_count[g] = DEPTH
        & (rx_state = RX_WAIT_MARK | rx_state = RX_RUN))
  ==>
  begin
    Receive(g);
  end;

  -- a receiver enabled while the far transmitter is down sees the bonds high
  rule "group sees the link held down"
    rx_state = RX_WAIT_DOWN & bond[g].count = 0 & tx_state = TX_DOWN
  ==>
  begin
    seen[g] := tx_period;
    EnterWaitMark(tx_period);
  end;

  -- a flit of all ones after an idle cycle shows the marker, and the idle
  -- frame-valid lane after it can match a checksum of 0
  rule "group takes a flit for the marker"
    Searching(g) & training[g] = SEARCH & bond[g].count > 0 & bond[g].slot[0].kind = FLIT
  ==>
  begin
    Drop(bond[g].slot[0].seq);
    PopBond(g);
    undefine seen[g];
    training[g] := MISTAKEN;
    CheckTrained();
  end;
end;

rule "merger pops"
  rx_state = RX_RUN & fifo_count[entry(rx_map, merge_pointer)] > 0
==>
var
  g: group_t;
begin
  g := entry(rx_map, merge_pointer);
  Deliver(fifo[g][0]);
  for i := 0 to DEPTH-2 do
    if i + 1 < fifo_count[g] then
      fifo[g][i] := fifo[g][i+1];
    endif;
  endfor;
  fifo_count[g] := fifo_count[g] - 1;
  undefine fifo[g][fifo_count[g]];
  merge_pointer := (merge_pointer + 1) % weight(rx_map);
end;

-- host

rule "host enables the transmitter"
  phase = DISTURB & budget > 0 & !tx_enable
==>
begin
  budget := budget - 1;
  tx_enable := true;
end;

rule "host disables the transmitter"
  phase = DISTURB & budget > 0 & tx_enable
==>
begin
  budget := budget - 1;
  tx_enable := false;
  GoDown();
end;

rule "host enables the receiver"
  phase = DISTURB & budget > 0 & !rx_enable
==>
begin
  budget := budget - 1;
  rx_enable := true;
  rx_state := RX_WAIT_DOWN;
end;

rule "host disables the receiver"
  phase = DISTURB & budget > 0 & rx_enable
==>
begin
  budget := budget - 1;
  rx_enable := false;
  rx_state := RX_DISABLED;
  Restart();
end;

ruleset map: 0..1 do
  rule "host writes the receive map"
    phase = DISTURB & budget > 0 & !rx_enable & rx_map != map
  ==>
  begin
    budget := budget - 1;
    rx_map := map;
  end;
end;

rule "host copies the receive map to the far transmit map"
  phase = DISTURB & budget > 0 & !tx_enable & tx_map != rx_map
==>
begin
  budget := budget - 1;
  tx_map := rx_map;
end;

-- a fabric reset of the transmitting die also clears the strip's spine
-- registers, so flits and credits in flight are lost and the stop sees ready low
rule "fabric reset of the transmitting die"
  phase = DISTURB & budget > 0
==>
begin
  budget := budget - 1;
  tx_enable := false;
  GoDown();
  tx_map := 2;
  for i := 0 to FLIT_SLOTS-1 do
    if i < flit_wire.count then
      Drop(flit_wire.slot[i]);
    endif;
  endfor;
  undefine flit_wire;
  flit_wire.count := 0;
  undefine credit_wire;
  credit_wire.count := 0;
  PushCredit(READY_LOW);
end;

rule "fabric reset of the receiving die"
  phase = DISTURB & budget > 0
==>
begin
  budget := budget - 1;
  rx_enable := false;
  rx_state := RX_DISABLED;
  Restart();
  rx_map := 2;
end;

-- recovery in the host's order: far transmitter disabled, receiver enabled,
-- far transmitter enabled

rule "recovery disables the far transmitter"
  phase = DISTURB
==>
begin
  tx_enable := false;
  GoDown();
  if !ReadyLowPending() then
    final_credits := true;
  endif;
  phase := RECOVER_MAPS;
end;

ruleset map: 0..1 do
  rule "recovery writes the maps"
    phase = RECOVER_MAPS & (rx_map = 2 | rx_map = map)
  ==>
  begin
    if rx_map != map then
      rx_enable := false;
      rx_state := RX_DISABLED;
      Restart();
      rx_map := map;
    endif;
    tx_map := rx_map;
    phase := RECOVER_RECEIVER;
  end;
end;

rule "recovery enables the receiver"
  phase = RECOVER_RECEIVER
==>
begin
  if !rx_enable then
    rx_enable := true;
    rx_state := RX_WAIT_DOWN;
  endif;
  phase := RECOVER_TRANSMITTER;
end;

-- a ring access lasts far longer than the two cycles in which the enabled
-- receiver sees the bonds held high
rule "recovery enables the far transmitter"
  phase = RECOVER_TRANSMITTER & rx_state != RX_WAIT_DOWN
==>
begin
  tx_enable := true;
  phase := CALM;
end;

invariant "merger pointer inside the schedule" merge_pointer < weight(rx_map);

liveness "after recovery every flit is delivered or was dropped before it"
  phase != CALM | sent = FLITS & forall s: seq_t do status[s] != FLYING end;

cover "a flit sent after recovery is delivered"
  exists s: seq_t do final[s] & status[s] = DELIVERED end;

cover "a receiver enabled while the far transmitter runs"
  rx_state = RX_WAIT_DOWN & tx_state = TX_RUN & phase = DISTURB;

cover "the stop holds credits when the transmitting die is reset"
  credits > 0 & tx_state = TX_DOWN & !tx_enable & credit_wire.count = 1 & credit_wire.slot[0] = READY_LOW;
