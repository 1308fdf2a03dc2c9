const
  GROUPS: 3;
  ENTRIES: 6;
  FLITS: 7;
  QUEUE: 4;
  BUFFER: 2;
  DEPTH: 2;
  MAX_SKEW: 2;
  HEALTHY_BEATS: 4;
  FALLBACK_BEATS: 8;
  DUPLICATE_RULE: true;

type
  group_t: 0..GROUPS-1;
  mode_t: enum { DOWN, FALLBACK, HEALTHY };
  entry_t: 0..ENTRIES-1;
  weight_t: 0..ENTRIES;
  seq_t: 0..FLITS-1;
  count_t: 0..FLITS;
  skew_t: 0..MAX_SKEW;
  beat_t: 0..FALLBACK_BEATS-1;
  window_t: array [0..3] of group_t;
  pair_t: array [0..1] of seq_t;

var
  mode: array [group_t] of mode_t;
  skew: array [group_t] of skew_t;
  table: array [entry_t] of group_t;
  weight: weight_t;

  sent: count_t;
  input: pair_t;
  input_count: 0..2;
  queue: array [0..QUEUE-1] of seq_t;
  queue_count: 0..QUEUE;
  deal_pointer: entry_t;
  deal_window: window_t;

  buffer: array [group_t] of pair_t;
  buffer_count: array [group_t] of 0..BUFFER;
  beat: array [group_t] of beat_t;
  wire: array [group_t] of array [skew_t] of seq_t;

  fifo: array [group_t] of array [0..DEPTH-1] of seq_t;
  fifo_count: array [group_t] of 0..DEPTH;
  merge_pointer: entry_t;
  merge_window: window_t;
  expected: count_t;

function beats(g: group_t): beat_t;
begin
  if mode[g] = HEALTHY then
    return HEALTHY_BEATS - 1;
  endif;
  return FALLBACK_BEATS - 1;
end;

function entry(base: entry_t; offset: 0..5): group_t;
begin
  return table[(base + offset) % weight];
end;

-- the pop or deal count selects among the precomputed successors of a window
procedure Advance(var window: window_t; var pointer: entry_t; step: 0..2);
var
  next: window_t;
begin
  if step = 1 then
    next[0] := window[1];
    next[1] := window[2];
    next[2] := window[3];
    next[3] := entry(pointer, 4);
    window := next;
  elsif step = 2 then
    next[0] := window[2];
    next[1] := window[3];
    next[2] := entry(pointer, 4);
    next[3] := entry(pointer, 5);
    window := next;
  endif;
  pointer := (pointer + step) % weight;
end;

-- copy a slot that may be empty
procedure Move(var target: seq_t; var source: seq_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  endif;
end;

procedure Deliver(seq: seq_t);
begin
  assert seq = expected "flit out of order, lost or duplicated";
  expected := expected + 1;
end;

procedure Cycle(arrivals: 0..2);
var
  pops: 0..2;
  first: group_t;
  second: group_t;
  room: array [group_t] of 0..BUFFER;
  candidates: pair_t;
  candidate_count: 0..2;
  dealt: 0..2;
  need: 1..2;
  seq: seq_t;
begin
  -- merger pops on the registered counts
  pops := 0;
  first := merge_window[0];
  second := merge_window[1];
  if fifo_count[first] >= 1 then
    pops := 1;
    if second != first then
      if fifo_count[second] >= 1 then
        pops := 2;
      endif;
    elsif fifo_count[first] >= 2 | !DUPLICATE_RULE then
      pops := 2;
    endif;
  endif;
  for i := 0 to 1 do
    if i < pops then
      first := merge_window[i];
      assert fifo_count[first] >= 1 "merger pops an empty FIFO";
      Deliver(fifo[first][0]);
      for j := 0 to DEPTH-2 do
        Move(fifo[first][j], fifo[first][j+1]);
      endfor;
      undefine fifo[first][DEPTH-1];
      fifo_count[first] := fifo_count[first] - 1;
    endif;
  endfor;
  Advance(merge_window, merge_pointer, pops);

  -- receive groups write their FIFOs
  for g: group_t do
    if !isundefined(wire[g][0]) then
      assert fifo_count[g] < DEPTH "deskew FIFO overflow";
      fifo[g][fifo_count[g]] := wire[g][0];
      fifo_count[g] := fifo_count[g] + 1;
    endif;
    for j := 0 to MAX_SKEW-1 do
      Move(wire[g][j], wire[g][j+1]);
    endfor;
    undefine wire[g][MAX_SKEW];
  endfor;

  -- serializers; a buffer slot frees when its last beat loads
  for g: group_t do
    room[g] := BUFFER - buffer_count[g];
    if buffer_count[g] > 0 then
      if beat[g] = beats(g) then
        wire[g][skew[g]] := buffer[g][0];
        Move(buffer[g][0], buffer[g][1]);
        undefine buffer[g][1];
        buffer_count[g] := buffer_count[g] - 1;
        beat[g] := 0;
      else
        beat[g] := beat[g] + 1;
      endif;
    endif;
  endfor;

  -- distributor, queue bypassed when empty
  undefine candidates;
  if queue_count > 0 then
    candidate_count := (queue_count >= 2) ? 2 : 1;
    candidates[0] := queue[0];
    if candidate_count = 2 then
      candidates[1] := queue[1];
    endif;
  else
    candidate_count := input_count;
    Move(candidates[0], input[0]);
    Move(candidates[1], input[1]);
  endif;
  dealt := 0;
  first := deal_window[0];
  second := deal_window[1];
  if candidate_count >= 1 & room[first] >= 1 then
    dealt := 1;
    if candidate_count = 2 then
      need := (second = first & DUPLICATE_RULE) ? 2 : 1;
      if room[second] >= need then
        dealt := 2;
      endif;
    endif;
  endif;
  for i := 0 to 1 do
    if i < dealt then
      first := deal_window[i];
      assert buffer_count[first] < BUFFER "group buffer overflow";
      buffer[first][buffer_count[first]] := candidates[i];
      buffer_count[first] := buffer_count[first] + 1;
    endif;
  endfor;
  Advance(deal_window, deal_pointer, dealt);

  -- queue and input register
  if queue_count > 0 then
    for i := 0 to 1 do
      if i < dealt then
        for j := 0 to QUEUE-2 do
          Move(queue[j], queue[j+1]);
        endfor;
        undefine queue[QUEUE-1];
        queue_count := queue_count - 1;
      endif;
    endfor;
    for i := 0 to 1 do
      if i < input_count then
        assert queue_count < QUEUE "queue overflow";
        queue[queue_count] := input[i];
        queue_count := queue_count + 1;
      endif;
    endfor;
  else
    for i := 0 to 1 do
      if i >= dealt & i < input_count then
        assert queue_count < QUEUE "queue overflow";
        queue[queue_count] := input[i];
        queue_count := queue_count + 1;
      endif;
    endfor;
  endif;

  -- the stop sends while it holds credits
  undefine input;
  input_count := arrivals;
  for i := 0 to 1 do
    if i < arrivals then
      input[i] := sent;
      sent := sent + 1;
    endif;
  endfor;
end;

ruleset m0: mode_t; m1: mode_t; m2: mode_t; s0: skew_t; s1: skew_t; s2: skew_t do
  startstate "maps and skews"
  var
    position: weight_t;
  begin
    mode[0] := m0;
    mode[1] := m1;
    mode[2] := m2;
    skew[0] := s0;
    skew[1] := s1;
    skew[2] := s2;

    -- schedule: every group of weight 1 or more, then every group of weight 2
    undefine table;
    position := 0;
    for g: group_t do
      if mode[g] != DOWN then
        table[position] := g;
        position := position + 1;
      endif;
    endfor;
    for g: group_t do
      if mode[g] = HEALTHY then
        table[position] := g;
        position := position + 1;
      endif;
    endfor;
    weight := position;

    sent := 0;
    undefine input;
    input_count := 0;
    undefine queue;
    queue_count := 0;
    undefine buffer;
    undefine wire;
    undefine fifo;
    for g: group_t do
      buffer_count[g] := 0;
      beat[g] := 0;
      fifo_count[g] := 0;
    endfor;
    expected := 0;
    deal_pointer := 0;
    merge_pointer := 0;
    if weight > 0 then
      for i := 0 to 3 do
        deal_window[i] := entry(0, i);
        merge_window[i] := entry(0, i);
      endfor;
    else
      undefine deal_window;
      undefine merge_window;
    endif;
  end;
end;

assume "direction not down" weight > 0;

ruleset arrivals: 0..2 do
  rule "clock"
    sent + arrivals <= FLITS & queue_count + input_count + arrivals <= QUEUE
  ==>
  begin
    Cycle(arrivals);
  end;
end;

invariant "distributor window follows the schedule"
  forall i: 0..3 do deal_window[i] = entry(deal_pointer, i) end;

invariant "merger window follows the schedule"
  forall i: 0..3 do merge_window[i] = entry(merge_pointer, i) end;

liveness "every flit delivered" expected = FLITS;
