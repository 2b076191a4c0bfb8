-- SIZES
const
  DESC_CREDITS: 2;              -- partition FIFO slots
  EVENT_CREDITS: 2;             -- top event queue entries
  BUFFER_DEPTH: 1;              -- event buffer and evt_ output register together
  DESCRIPTORS: 3;               -- descriptors in one run, after any table
  TIME_SPAN: 4;                 -- stands for 2^22
  TIME_HALF: 2;
  TIMES: 2;                     -- timestamps used, so that no compare wraps
  VALUE_SPAN: 2;                -- stands for the scoreboard

-- RULES UNDER TEST
-- Each switch holds the rule that the model checks. The other setting gives
-- a rule that the checks must reject.
  VICTIM_FROM_MACRO: false;     -- lookup picks the victim from the macro data
  OLDER_WAY_MOST_RECENT: false; -- the older descriptor's way counts as valid and most recent
  LOOKUP_SET_MATCH: true;       -- the lookup bypass needs the older descriptor's set

type
  -- A, B and C share set 0. D is in set 1 with the tag of A.
  Flow: enum {FLOW_A, FLOW_B, FLOW_C, FLOW_D};
  Tag: enum {TAG_A, TAG_B, TAG_C};
  SetIndex: 0..1;
  Way: 0..1;
  Time: 0..TIME_SPAN-1;
  Stamp: 0..TIMES-1;
  Value: 0..VALUE_SPAN-1;
  Kind: enum {ACK, DATA, RESET};
  Count: 0..DESCRIPTORS;
  Index: 1..DESCRIPTORS;

  Entry: record
    valid: boolean;
    tag: Tag;
    last_ack_time: Time;
    value: Value;
  end;

  Ways: array [Way] of Entry;
  Table: array [SetIndex] of Ways;

  Descriptor: record
    flow: Flow;
    kind: Kind;
    time: Time;
    index: Index;
  end;

  Event: Index;

  LookupStage: record
    valid: boolean;
    desc: Descriptor;
    read: Ways;                 -- macro output of the read slot
  end;

  CompareStage: record
    valid: boolean;
    desc: Descriptor;
    hit: boolean;
    way: Way;                   -- hit way, or the victim with VICTIM_FROM_MACRO
    read: Ways;
  end;

  WriteStage: record
    valid: boolean;
    desc: Descriptor;
    hit: boolean;
    writes: boolean;
    way: Way;                   -- chosen way, registered at edge 2
    old: Entry;                 -- corrected entry of the chosen way
  end;

  WriteBack: record
    valid: boolean;
    set: SetIndex;
    way: Way;
    entry: Entry;
  end;

  EventRegister: record
    valid: boolean;
    item: Event;
  end;

  Pipeline: record
    read_slot: boolean;         -- the coming edge is a read slot
    accepted: Count;
    issued: Count;
    top_credits: 0..DESC_CREDITS;
    broadcast: boolean;
    fifo: 0..DESC_CREDITS;
    credit_return: boolean;
    event_credits: 0..EVENT_CREDITS;
    event_credit_return: boolean;
    macro: Table;
    lookup: LookupStage;
    compare: CompareStage;
    write: WriteStage;
    writeback: WriteBack;
    event: EventRegister;
    queue: array [0..EVENT_CREDITS-1] of Event;
    queue_count: 0..EVENT_CREDITS;
    buffer: array [0..BUFFER_DEPTH-1] of Event;
    buffer_count: 0..BUFFER_DEPTH;
  end;

var
  p: Pipeline;
  reference: Table;             -- serial result, one descriptor at a time
  delivered: Count;             -- index of the last event taken

-- FLOWS
function set_of(f: Flow): SetIndex;
begin
  if f = FLOW_D then
    return 1;
  else
    return 0;
  endif;
end;

function tag_of(f: Flow): Tag;
begin
  switch f
  case FLOW_B:
    return TAG_B;
  case FLOW_C:
    return TAG_C;
  else
    return TAG_A;
  endswitch;
end;

-- RULES OF THE SPECIFICATION
function holds(e: Entry; t: Tag): boolean;
begin
  if e.valid then
    return e.tag = t;
  else
    return false;
  endif;
end;

function victim(ways: Ways): Way;
begin
  if !ways[0].valid then
    return 0;
  elsif !ways[1].valid then
    return 1;
  elsif (ways[1].last_ack_time + TIME_SPAN - ways[0].last_ack_time) % TIME_SPAN >= TIME_HALF then
    return 1;
  else
    return 0;
  endif;
end;

-- Entry after the descriptor. A miss with RST never gets here.
procedure update(d: Descriptor; old: Entry; hit: boolean;
                 var fresh: Entry; var event: boolean; var payload: Value);
begin
  event := false;
  undefine payload;
  if !hit then
    fresh.valid := true;
    fresh.tag := tag_of(d.flow);
    fresh.last_ack_time := d.time;
    fresh.value := 0;
    return;
  endif;
  switch d.kind
  case RESET:
    undefine fresh;
    fresh.valid := false;
  case ACK:
    fresh := old;
    fresh.last_ack_time := d.time;
    fresh.value := (old.value + 1) % VALUE_SPAN;
  case DATA:
    fresh := old;
    fresh.value := (old.value + 1) % VALUE_SPAN;
    if old.value = VALUE_SPAN - 1 then
      event := true;
      payload := old.value;
    endif;
  endswitch;
end;

procedure serial(d: Descriptor; var hit: boolean; var event: boolean; var payload: Value);
var
  s: SetIndex;
  way: Way;
  fresh: Entry;
begin
  s := set_of(d.flow);
  hit := false;
  for w: Way do
    if holds(reference[s][w], tag_of(d.flow)) then
      assert !hit "two ways hold one flow";
      hit := true;
      way := w;
    endif;
  endfor;
  if !hit & d.kind = RESET then
    event := false;
    undefine payload;
    return;
  endif;
  if !hit then
    way := victim(reference[s]);
  endif;
  update(d, reference[s][way], hit, fresh, event, payload);
  reference[s][way] := fresh;
end;

-- ONE CLOCK EDGE
function can_issue(): boolean;
begin
  return p.read_slot & p.fifo > 0 & p.event_credits > 0;
end;

function can_accept(): boolean;
begin
  return p.top_credits > 0 & p.accepted < DESCRIPTORS;
end;

procedure edge(offer: boolean; ready: boolean; flow: Flow; kind: Kind; time: Time);
var
  n: Pipeline;
  d: Descriptor;
  s: SetIndex;
  ways: Ways;
  hit: boolean;
  way: Way;
  fresh: Entry;
  event: boolean;
  payload: Value;
  expected_hit: boolean;
  expected_event: boolean;
  expected_payload: Value;
  item: Event;
  credits: 0..EVENT_CREDITS + 2;
  merged: boolean;
  issue: boolean;
begin
  n := p;
  n.read_slot := !p.read_slot;
  credits := p.event_credits;

  -- CONSUMER
  if ready & p.buffer_count > 0 then
    item := p.buffer[0];
    -- one partition retires in issue order, which is stronger than per flow
    assert item > delivered "events out of order";
    delivered := item;
    for k: 0..BUFFER_DEPTH-1 do
      if k + 1 < p.buffer_count then
        n.buffer[k] := p.buffer[k + 1];
      else
        undefine n.buffer[k];
      endif;
    endfor;
    n.buffer_count := p.buffer_count - 1;
  endif;

  -- MERGE INTO THE EVENT BUFFER
  merged := p.queue_count > 0 & p.buffer_count < BUFFER_DEPTH;
  if merged then
    n.buffer[n.buffer_count] := p.queue[0];
    n.buffer_count := n.buffer_count + 1;
    for k: 0..EVENT_CREDITS-1 do
      if k + 1 < p.queue_count then
        n.queue[k] := p.queue[k + 1];
      else
        undefine n.queue[k];
      endif;
    endfor;
    n.queue_count := p.queue_count - 1;
  endif;
  n.event_credit_return := merged;
  if p.event_credit_return then
    credits := credits + 1;
  endif;

  -- TOP EVENT QUEUE
  if p.event.valid then
    assert n.queue_count < EVENT_CREDITS "top event queue overflow";
    n.queue[n.queue_count] := p.event.item;
    n.queue_count := n.queue_count + 1;
  endif;

  -- WRITE STAGE, EDGE 3
  undefine n.event;
  n.event.valid := false;
  undefine n.writeback;
  n.writeback.valid := false;
  if p.write.valid then
    assert !p.read_slot "write in a read slot";
    d := p.write.desc;
    s := set_of(d.flow);
    if p.write.writes then
      update(d, p.write.old, p.write.hit, fresh, event, payload);
      n.macro[s][p.write.way] := fresh;
      n.writeback.valid := true;
      n.writeback.set := s;
      n.writeback.way := p.write.way;
      n.writeback.entry := fresh;
    else
      event := false;
      undefine payload;
    endif;

    serial(d, expected_hit, expected_event, expected_payload);
    assert p.write.hit = expected_hit "flow found other than in the serial result";
    assert n.macro = reference "table differs from the serial result";
    assert event = expected_event "event differs from the serial result";
    assert (!event | payload = expected_payload) "event data differs from the serial result";

    if event then
      n.event.valid := true;
      n.event.item := d.index;
    else
      credits := credits + 1;
    endif;
  endif;

  -- COMPARE STAGE, EDGE 2
  undefine n.write;
  n.write.valid := false;
  if p.compare.valid then
    d := p.compare.desc;
    s := set_of(d.flow);
    ways := p.compare.read;
    if p.writeback.valid & p.writeback.set = s then
      ways[p.writeback.way] := p.writeback.entry;
    endif;
    n.write.valid := true;
    n.write.desc := d;
    n.write.hit := p.compare.hit;
    if p.compare.hit then
      n.write.writes := true;
      n.write.way := p.compare.way;
      n.write.old := ways[p.compare.way];
    elsif d.kind = RESET then
      n.write.writes := false;
    else
      n.write.writes := true;
      if VICTIM_FROM_MACRO then
        n.write.way := p.compare.way;
      elsif OLDER_WAY_MOST_RECENT & p.writeback.valid & p.writeback.set = s then
        n.write.way := 1 - p.writeback.way;
      else
        n.write.way := victim(ways);
      endif;
    endif;
  endif;

  -- LOOKUP STAGE, EDGE 1
  undefine n.compare;
  n.compare.valid := false;
  if p.lookup.valid then
    d := p.lookup.desc;
    s := set_of(d.flow);
    hit := false;
    for w: Way do
      if p.write.valid & p.write.writes & p.write.way = w
         & (!LOOKUP_SET_MATCH | set_of(p.write.desc.flow) = s) then
        -- older descriptor's chosen way and tag, registered at edge 2
        if p.write.desc.kind != RESET & tag_of(p.write.desc.flow) = tag_of(d.flow) then
          assert !hit "lookup hits both ways";
          hit := true;
          way := w;
        endif;
      elsif holds(p.lookup.read[w], tag_of(d.flow)) then
        assert !hit "lookup hits both ways";
        hit := true;
        way := w;
      endif;
    endfor;
    n.compare.valid := true;
    n.compare.desc := d;
    n.compare.hit := hit;
    n.compare.read := p.lookup.read;
    if hit then
      n.compare.way := way;
    elsif VICTIM_FROM_MACRO then
      n.compare.way := victim(p.lookup.read);
    endif;
  endif;

  -- ISSUE, EDGE 0
  issue := can_issue();
  undefine n.lookup;
  n.lookup.valid := false;
  if issue then
    assert !p.write.valid "read in a write slot";
    n.issued := p.issued + 1;
    n.lookup.valid := true;
    n.lookup.desc.flow := flow;
    n.lookup.desc.kind := kind;
    n.lookup.desc.time := time;
    n.lookup.desc.index := n.issued;
    n.lookup.read := p.macro[set_of(flow)];
    n.fifo := n.fifo - 1;
    credits := credits - 1;
  endif;
  n.credit_return := issue;
  n.event_credits := credits;

  -- TOP INGRESS AND PARTITION FIFO
  if p.broadcast then
    n.fifo := n.fifo + 1;
  endif;
  if p.credit_return then
    n.top_credits := n.top_credits + 1;
  endif;
  n.broadcast := offer & can_accept();
  if n.broadcast then
    n.top_credits := n.top_credits - 1;
    n.accepted := p.accepted + 1;
  endif;

  p := n;
end;

-- START FROM ANY TABLE
-- Earlier traffic can leave any table with distinct tags in a set, so the
-- run starts from each of them.
ruleset
  valid0: boolean; tag0: Tag; time0: Stamp; value0: Value;
  valid1: boolean; tag1: Tag; time1: Stamp; value1: Value;
  valid_d: boolean; time_d: Stamp; value_d: Value
do
  startstate "any table"
    undefine p;
    p.read_slot := true;
    p.accepted := 0;
    p.issued := 0;
    p.top_credits := DESC_CREDITS;
    p.broadcast := false;
    p.fifo := 0;
    p.credit_return := false;
    p.event_credits := EVENT_CREDITS;
    p.event_credit_return := false;
    p.lookup.valid := false;
    p.compare.valid := false;
    p.write.valid := false;
    p.writeback.valid := false;
    p.event.valid := false;
    p.queue_count := 0;
    p.buffer_count := 0;

    p.macro[0][0].valid := valid0;
    p.macro[0][1].valid := valid1;
    p.macro[1][0].valid := valid_d;
    p.macro[1][1].valid := false;
    if valid0 then
      p.macro[0][0].tag := tag0;
      p.macro[0][0].last_ack_time := time0;
      p.macro[0][0].value := value0;
    endif;
    if valid1 then
      p.macro[0][1].tag := tag1;
      p.macro[0][1].last_ack_time := time1;
      p.macro[0][1].value := value1;
    endif;
    if valid_d then
      p.macro[1][0].tag := TAG_A;
      p.macro[1][0].last_ack_time := time_d;
      p.macro[1][0].value := value_d;
    endif;
    -- a set never holds one tag twice
    if valid0 & valid1 & tag0 = tag1 then
      undefine p.macro[0][1];
      p.macro[0][1].valid := false;
    endif;
    reference := p.macro;
    delivered := 0;
  endstartstate;
end;

-- CLOCK
-- The source offers a descriptor and the consumer takes an event at will.
-- The issued descriptor's content is chosen at issue, since the FIFO only
-- keeps order.
ruleset offer: boolean; ready: boolean do
  rule "edge"
    !can_issue()
    & (!offer | can_accept()) & (ready | p.buffer_count > 0)
  ==>
  begin
    edge(offer, ready, FLOW_A, ACK, 0);
  end;
end;

ruleset offer: boolean; ready: boolean; flow: Flow; kind: Kind; time: Stamp do
  rule "edge with issue"
    can_issue()
    & (!offer | can_accept()) & (ready | p.buffer_count > 0)
    & (kind != RESET | time = 0)
  ==>
  begin
    edge(offer, ready, flow, kind, time);
  end;
end;

-- CHECKS
invariant "descriptor credits conserved"
  p.top_credits + (p.broadcast ? 1 : 0) + p.fifo + (p.credit_return ? 1 : 0) = DESC_CREDITS;

invariant "event credits conserved"
  p.event_credits + (p.lookup.valid ? 1 : 0) + (p.compare.valid ? 1 : 0) + (p.write.valid ? 1 : 0)
    + (p.event.valid ? 1 : 0) + p.queue_count + (p.event_credit_return ? 1 : 0) = EVENT_CREDITS;

invariant "one way per flow"
  forall s: SetIndex do
      !(p.macro[s][0].valid & p.macro[s][1].valid & p.macro[s][0].tag = p.macro[s][1].tag)
    endforall;

liveness "every credit comes home"
  (p.top_credits = DESC_CREDITS & p.event_credits = EVENT_CREDITS
     & !p.broadcast & p.fifo = 0 & !p.lookup.valid & !p.compare.valid & !p.write.valid
     & !p.event.valid & p.queue_count = 0 & p.buffer_count = 0
     & !p.credit_return & !p.event_credit_return);
