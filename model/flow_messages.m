-- SIZES
const
  SEGMENTS: 4;                  -- one byte each
  SEQ_SPAN: 16;                 -- stands for 2^32
  SEQ_HALF: 8;
  FIRST_SEQ: 14;                -- the flow crosses the wrap of the sequence space
  INTERVALS: 1;                 -- SACK_INTERVALS, scaled with SEGMENTS
  BLOCKS: 2;                    -- most runs a receiver can hold above its ACK
  AGE_MAX: 2;                   -- elapsed / 64 saturates here
  DATA_SLOTS: 2;
  ACK_SLOTS: 2;
  RETRANSMIT_MAX: 2;
  DROP_MAX: 2;
  DUPLICATE_MAX: 1;             -- acknowledgments only
  REMOVALS_MAX: 1;              -- evictions and resets together

-- RULES UNDER TEST
-- Each switch holds the rule that the model checks. Setting it to false gives
-- the rule as the specification first stated it, which the checks reject.
  CREATE_DATA_UNKNOWN_ACK: true;   -- creation by data does not claim the bytes below seq
  HIGH_SEQ_COVERS_SACK: true;      -- high_seq is raised to the highest stored right edge

type
  Position: 0..SEGMENTS;
  Segment: 0..SEGMENTS-1;
  Wire: 0..SEQ_SPAN-1;
  Offset: 0..SEGMENTS;
  Age: 0..AGE_MAX;
  FlowState: enum {INVALID, OPEN, RECOVERY, LOSS};
  Class: enum {NONE, FAST, TIMEOUT, SPURIOUS};
  Kind: enum {DATA, ACK, RESET};
  Bitmap: array [Segment] of boolean;

  Interval: record
    left: Offset;
    right: Offset;
  end;

  Entry: record
    state: FlowState;
    dupack: 0..3;
    age: Age;                   -- timestamp - last_ack_time, in 64 us units
    rto_est: Age;
    cum_ack: Wire;
    high_seq: Wire;
    ack_seen: boolean;          -- only with CREATE_DATA_UNKNOWN_ACK
    intervals: array [0..INTERVALS-1] of Interval;
  end;

  Descriptor: record
    kind: Kind;
    seq: Wire;
    ack: Wire;
    length: 0..2;
    count: 0..BLOCKS;
    blocks: array [0..BLOCKS-1] of Interval;
  end;

  DataSlot: scalarset(DATA_SLOTS);
  AckSlot: scalarset(ACK_SLOTS);

  DataMessage: record
    start: Segment;
    length: 1..2;
  end;

  AckMessage: record
    ack: Position;
    sack: Bitmap;
  end;

var
  -- sender
  next_new: Position;
  retransmits_left: 0..RETRANSMIT_MAX;

  -- network after the monitor
  data_net: array [DataSlot] of DataMessage;
  ack_net: array [AckSlot] of AckMessage;
  drops_left: 0..DROP_MAX;
  duplicates_left: 0..DUPLICATE_MAX;

  -- receiver
  received: Bitmap;

  -- classifier
  entry: Entry;
  removals_left: 0..REMOVALS_MAX;

-- SEQUENCE ARITHMETIC
function wire(p: Position): Wire;
begin
  return (FIRST_SEQ + p) % SEQ_SPAN;
end;

function distance(a: Wire; b: Wire): Wire;
begin
  return (a - b + SEQ_SPAN) % SEQ_SPAN;
end;

function before(a: Wire; b: Wire): boolean;
begin
  return distance(a, b) >= SEQ_HALF;
end;

function after(a: Wire; b: Wire): boolean;
begin
  return before(b, a);
end;

function floor_eighth(x: -AGE_MAX..AGE_MAX): -1..AGE_MAX;
begin
  if x >= 0 then
    return x / 8;
  else
    return -((-x + 7) / 8);
  endif;
end;

-- SCOREBOARD INTERVALS
function interval_empty(i: Interval): boolean;
begin
  return i.left = 0 & i.right = 0;
end;

function highest_right(): Offset;
var top: Offset;
begin
  top := 0;
  for k: 0..INTERVALS-1 do
    if entry.intervals[k].right > top then
      top := entry.intervals[k].right;
    endif;
  endfor;
  return top;
end;

procedure clear_intervals();
begin
  for k: 0..INTERVALS-1 do
    entry.intervals[k].left := 0;
    entry.intervals[k].right := 0;
  endfor;
end;

procedure rebase(shift: Wire);
var
  kept: array [0..INTERVALS-1] of Interval;
  n: 0..INTERVALS;
begin
  n := 0;
  for k: 0..INTERVALS-1 do
    kept[k].left := 0;
    kept[k].right := 0;
  endfor;
  for k: 0..INTERVALS-1 do
    if !interval_empty(entry.intervals[k]) & entry.intervals[k].right > shift then
      if entry.intervals[k].left < shift then
        kept[n].left := 0;
      else
        kept[n].left := entry.intervals[k].left - shift;
      endif;
      kept[n].right := entry.intervals[k].right - shift;
      n := n + 1;
    endif;
  endfor;
  entry.intervals := kept;
end;

-- Union as a map of offsets, then the lowest INTERVALS runs are kept.
procedure merge(d: Descriptor);
var
  covered: array [0..SEGMENTS-1] of boolean;
  n: 0..INTERVALS;
  o: 0..SEGMENTS;
  start: Offset;
begin
  for k: 0..SEGMENTS-1 do
    covered[k] := false;
  endfor;
  for k: 0..INTERVALS-1 do
    if !interval_empty(entry.intervals[k]) then
      for b: 0..SEGMENTS-1 do
        if b >= entry.intervals[k].left & b < entry.intervals[k].right then
          covered[b] := true;
        endif;
      endfor;
    endif;
  endfor;
  for k: 0..BLOCKS-1 do
    if k < d.count & d.blocks[k].left < d.blocks[k].right then
      for b: 0..SEGMENTS-1 do
        if b >= d.blocks[k].left & b < d.blocks[k].right then
          covered[b] := true;
        endif;
      endfor;
    endif;
  endfor;

  clear_intervals();
  n := 0;
  o := 0;
  while o < SEGMENTS do
    if covered[o] then
      start := o;
      while o < SEGMENTS & covered[o] do
        o := o + 1;
      endwhile;
      if n < INTERVALS then
        entry.intervals[n].left := start;
        entry.intervals[n].right := o;
        n := n + 1;
      endif;
    else
      o := o + 1;
    endif;
  endwhile;

  if HIGH_SEQ_COVERS_SACK & highest_right() > 0 then
    if before(entry.high_seq, (entry.cum_ack + highest_right()) % SEQ_SPAN) then
      entry.high_seq := (entry.cum_ack + highest_right()) % SEQ_SPAN;
    endif;
  endif;
end;

-- CLASSIFIER
procedure create(d: Descriptor);
begin
  entry.state := OPEN;
  entry.dupack := 0;
  entry.age := 0;
  entry.rto_est := 0;
  clear_intervals();
  switch d.kind
  case DATA:
    entry.cum_ack := d.seq;
    entry.high_seq := (d.seq + d.length) % SEQ_SPAN;
    entry.ack_seen := !CREATE_DATA_UNKNOWN_ACK;
  case ACK:
    entry.cum_ack := d.ack;
    entry.high_seq := d.ack;
    entry.ack_seen := true;
    merge(d);
  else
    error "creation by a reset";
  endswitch;
end;

procedure acknowledge(d: Descriptor);
var
  shift: Wire;
begin
  shift := distance(d.ack, entry.cum_ack);
  if !entry.ack_seen then
    -- first acknowledgment of a flow created by data
    entry.cum_ack := d.ack;
    entry.ack_seen := true;
    entry.dupack := 0;
    entry.age := 0;
    if before(entry.high_seq, d.ack) then
      entry.high_seq := d.ack;
    endif;
    clear_intervals();
    if (entry.state = RECOVERY | entry.state = LOSS) & !after(entry.high_seq, d.ack) then
      entry.state := OPEN;
    endif;
    merge(d);
  elsif shift >= SEQ_HALF then
    -- old acknowledgment
  elsif shift = 0 then
    if d.length = 0 & entry.high_seq != entry.cum_ack & entry.dupack < 3 then
      entry.dupack := entry.dupack + 1;
    endif;
    merge(d);
  else
    entry.cum_ack := d.ack;
    entry.dupack := 0;
    entry.age := 0;
    if before(entry.high_seq, d.ack) then
      entry.high_seq := d.ack;
    endif;
    rebase(shift);
    if (entry.state = RECOVERY | entry.state = LOSS) & !after(entry.high_seq, d.ack) then
      entry.state := OPEN;
    endif;
    merge(d);
  endif;
end;

function stored_covers(low: Wire; high: Wire): boolean;
begin
  for k: 0..INTERVALS-1 do
    if !interval_empty(entry.intervals[k])
       & entry.intervals[k].left <= low & high <= entry.intervals[k].right then
      return true;
    endif;
  endfor;
  return false;
end;

function stored_above(high: Wire): boolean;
begin
  for k: 0..INTERVALS-1 do
    if !interval_empty(entry.intervals[k]) & entry.intervals[k].left >= high then
      return true;
    endif;
  endfor;
  return false;
end;

procedure segment(d: Descriptor; var result: Class);
var
  finish: Wire;
  sample: Age;
begin
  finish := (d.seq + d.length) % SEQ_SPAN;
  result := NONE;
  if d.length = 0 then
    return;
  endif;
  if !before(d.seq, entry.high_seq) then
    entry.high_seq := finish;
    return;
  endif;
  if after(finish, entry.high_seq) then
    entry.high_seq := finish;
  endif;

  if entry.ack_seen & !after(finish, entry.cum_ack) then
    result := SPURIOUS;
  elsif !before(d.seq, entry.cum_ack)
        & stored_covers(distance(d.seq, entry.cum_ack), distance(finish, entry.cum_ack)) then
    result := SPURIOUS;
  elsif entry.state = LOSS then
    result := TIMEOUT;
  elsif entry.state = RECOVERY | entry.dupack = 3
        | stored_above(distance(finish, entry.cum_ack))
        | (entry.rto_est != 0 & entry.age < entry.rto_est / 2) then
    result := FAST;
  else
    result := TIMEOUT;
  endif;

  if result = TIMEOUT & entry.state != LOSS then
    sample := entry.age;
    if entry.rto_est = 0 then
      entry.rto_est := sample;
    else
      entry.rto_est := entry.rto_est + floor_eighth(sample - entry.rto_est);
    endif;
  endif;
  if result = FAST then
    entry.state := RECOVERY;
  elsif result = TIMEOUT then
    entry.state := LOSS;
  endif;
end;

-- Every pair of flow state and descriptor kind is named here.
procedure classify(d: Descriptor; var result: Class);
begin
  result := NONE;
  switch entry.state
  case INVALID:
    switch d.kind
    case RESET:
    case DATA, ACK:
      create(d);
    else
      error "unexpected descriptor on a miss";
    endswitch;
  case OPEN, RECOVERY, LOSS:
    switch d.kind
    case RESET:
      undefine entry;
      entry.state := INVALID;
    case ACK:
      acknowledge(d);
    case DATA:
      segment(d, result);
    else
      error "unexpected descriptor on a hit";
    endswitch;
  else
    error "unexpected flow state";
  endswitch;
end;

-- GROUND TRUTH
-- What the scoreboard claims the receiver holds, in segments.
function scoreboard_holds(): Bitmap;
var
  held: Bitmap;
  base: Wire;
begin
  for s: Segment do
    held[s] := false;
  endfor;
  if entry.state = INVALID then
    return held;
  endif;
  base := distance(entry.cum_ack, wire(0));
  for s: Segment do
    if entry.ack_seen & s < base then
      held[s] := true;
    endif;
    for k: 0..INTERVALS-1 do
      if !interval_empty(entry.intervals[k])
         & s >= base + entry.intervals[k].left & s < base + entry.intervals[k].right then
        held[s] := true;
      endif;
    endfor;
  endfor;
  return held;
end;

-- NETWORK SLOTS
function data_slot_free(): boolean;
begin
  return exists s: DataSlot do isundefined(data_net[s].start) endexists;
end;

procedure put_data(m: DataMessage);
begin
  for s: DataSlot do
    if isundefined(data_net[s].start) then
      data_net[s] := m;
      return;
    endif;
  endfor;
  error "no free data slot";
end;

-- An ACK that finds the return path full is lost.
procedure put_ack(m: AckMessage);
begin
  for a: AckSlot do
    if isundefined(ack_net[a].ack) then
      ack_net[a] := m;
      return;
    endif;
  endfor;
end;

function claims_held(): boolean;
var claimed: Bitmap;
begin
  claimed := scoreboard_holds();
  return forall s: Segment do claimed[s] -> received[s] endforall;
end;

procedure send_segment(start: Segment; length: 1..2);
var
  message: DataMessage;
  d: Descriptor;
  result: Class;
  was: FlowState;
  dupack_before: 0..3;
  claimed: Bitmap;
  known: boolean;
  held: boolean;
begin
  clear d;
  d.kind := DATA;
  d.seq := wire(start);
  d.length := length;

  claimed := scoreboard_holds();
  known := true;
  held := true;
  for s: Segment do
    if s >= start & s < start + length then
      known := known & claimed[s];
      held := held & received[s];
    endif;
  endfor;
  was := entry.state;
  if was != INVALID then
    dupack_before := entry.dupack;
  endif;

  classify(d, result);

  -- classification against the receiver
  assert (result != SPURIOUS | held) "spurious class for a segment that the receiver lacks";
  assert (was = INVALID | !known | result = SPURIOUS) "segment held per the scoreboard not classed spurious";

  -- state machine
  assert (was != INVALID | result = NONE) "event on a miss";
  assert (result != FAST | entry.state = RECOVERY) "fast retransmit without RECOVERY";
  assert (result != TIMEOUT | entry.state = LOSS) "timeout without LOSS";
  assert (result != FAST | was != LOSS) "fast retransmit in LOSS";
  assert (result != SPURIOUS | entry.state = was) "spurious retransmission changed the state";
  assert (result = NONE | entry.dupack = dupack_before) "data changed the duplicate ACK count";

  message.start := start;
  message.length := length;
  put_data(message);
end;

procedure receive_ack(m: AckMessage);
var
  d: Descriptor;
  result: Class;
  o: Position;
  start: Position;
  n: 0..BLOCKS;
begin
  clear d;
  d.kind := ACK;
  d.ack := wire(m.ack);
  n := 0;
  o := m.ack;
  while o < SEGMENTS do
    if m.sack[o] then
      start := o;
      while o < SEGMENTS & m.sack[o] do
        o := o + 1;
      endwhile;
      assert n < BLOCKS "receiver holds more runs than BLOCKS";
      d.blocks[n].left := start - m.ack;
      d.blocks[n].right := o - m.ack;
      n := n + 1;
    else
      o := o + 1;
    endif;
  endwhile;
  d.count := n;
  classify(d, result);
  assert result = NONE "event on an acknowledgment";
end;

-- INVARIANTS OF THE ENTRY
invariant "idle entry undefined"
  entry.state = INVALID ->
    (isundefined(entry.dupack) & isundefined(entry.age) & isundefined(entry.rto_est)
     & isundefined(entry.cum_ack) & isundefined(entry.high_seq) & isundefined(entry.ack_seen));

invariant "high_seq not before cum_ack"
  entry.state != INVALID -> !before(entry.high_seq, entry.cum_ack);

invariant "intervals sorted, apart and above cum_ack"
  entry.state != INVALID ->
    forall k: 0..INTERVALS-1 do
      (interval_empty(entry.intervals[k]) ->
         forall j: 0..INTERVALS-1 do j > k -> interval_empty(entry.intervals[j]) endforall)
      & (!interval_empty(entry.intervals[k]) ->
           (entry.intervals[k].left >= 1 & entry.intervals[k].left < entry.intervals[k].right
            & forall j: 0..INTERVALS-1 do
                (j > k & !interval_empty(entry.intervals[j])) -> entry.intervals[j].left > entry.intervals[k].right
              endforall))
    endforall;

invariant "intervals below high_seq"
  (HIGH_SEQ_COVERS_SACK & entry.state != INVALID) ->
    distance(entry.high_seq, entry.cum_ack) >= highest_right();

invariant "scoreboard claims only what the receiver holds"
  claims_held();

-- START
startstate "idle"
begin
  next_new := 0;
  retransmits_left := RETRANSMIT_MAX;
  undefine data_net;
  undefine ack_net;
  drops_left := DROP_MAX;
  duplicates_left := DUPLICATE_MAX;
  for s: Segment do
    received[s] := false;
  endfor;
  undefine entry;
  entry.state := INVALID;
  removals_left := REMOVALS_MAX;
end;

-- SENDER
rule "send new segment"
  next_new < SEGMENTS & data_slot_free()
==>
begin
  send_segment(next_new, 1);
  next_new := next_new + 1;
end;

-- Any segment already sent may go again, whatever the reason, so the
-- sender covers fast retransmit, timeout, probes and ACKs that cross it.
ruleset start: Segment; length: 1..2 do
  rule "retransmit"
    retransmits_left > 0 & start + length <= next_new & data_slot_free()
  ==>
  begin
    retransmits_left := retransmits_left - 1;
    send_segment(start, length);
  end;
end;

rule "sender reset"
  removals_left > 0 & next_new > 0
==>
var
  d: Descriptor;
  result: Class;
begin
  removals_left := removals_left - 1;
  clear d;
  d.kind := RESET;
  d.seq := wire(next_new);
  classify(d, result);
  assert result = NONE "event on a reset";
end;

-- NETWORK AND RECEIVER
ruleset s: DataSlot do
  rule "deliver segment"
    !isundefined(data_net[s].start)
  ==>
  var
    m: AckMessage;
  begin
    for k: Segment do
      if k >= data_net[s].start & k < data_net[s].start + data_net[s].length then
        received[k] := true;
      endif;
    endfor;
    undefine data_net[s];

    m.ack := SEGMENTS;
    for k: Segment do
      if !received[k] & m.ack = SEGMENTS then
        m.ack := k;
      endif;
    endfor;
    for k: Segment do
      m.sack[k] := received[k] & k > m.ack;
    endfor;
    put_ack(m);
  end;

  rule "drop segment"
    !isundefined(data_net[s].start) & drops_left > 0
  ==>
  begin
    drops_left := drops_left - 1;
    undefine data_net[s];
  end;
end;

ruleset a: AckSlot do
  rule "deliver acknowledgment"
    !isundefined(ack_net[a].ack)
  ==>
  var m: AckMessage;
  begin
    m := ack_net[a];
    undefine ack_net[a];
    receive_ack(m);
  end;

  rule "drop acknowledgment"
    !isundefined(ack_net[a].ack) & drops_left > 0
  ==>
  begin
    drops_left := drops_left - 1;
    undefine ack_net[a];
  end;

  rule "duplicate acknowledgment"
    !isundefined(ack_net[a].ack) & duplicates_left > 0
    & exists b: AckSlot do isundefined(ack_net[b].ack) endexists
  ==>
  begin
    duplicates_left := duplicates_left - 1;
    put_ack(ack_net[a]);
  end;
end;

-- TABLE
rule "time passes"
  entry.state != INVALID & entry.age < AGE_MAX
==>
begin
  entry.age := entry.age + 1;
end;

rule "flow complete"
  next_new = SEGMENTS
  & forall s: DataSlot do isundefined(data_net[s].start) endforall
  & forall a: AckSlot do isundefined(ack_net[a].ack) endforall
==>
begin
end;

rule "evicted by another flow"
  entry.state != INVALID & removals_left > 0
==>
begin
  removals_left := removals_left - 1;
  undefine entry;
  entry.state := INVALID;
end;
