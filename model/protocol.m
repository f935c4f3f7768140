-- SIZES AND SWITCHES

const
  ORIGINS: 2;
  ADDRESSES: 3;          -- line addresses of one group, all in slice 0
  LINES: 2;              -- line table entries
  SLOTS: 2;              -- reorder slots, and the sender's credits
  SEQUENCE_MOD: 4;
  TOP_DEPTH: 1;          -- pins to the sequence check
  QUEUE_DEPTH: 2;        -- spine and ingress queue
  WRITE_DEPTH: 1;        -- drain, merge buffer and lw
  CORE_RESETS: 1;
  APB_RESETS: 1;
  FAULTS: true;          -- duplicates, gaps, group drops and reuses
  REVISION_B: false;     -- slots held back for next fragments, split credits
  RESERVED: 1;           -- revision B: held-back slots, and the sender's last credits

  -- Set one of these to false to reach a known failure.
  KEEP_RULE_4: true;             -- sender rule 4
  KEEP_RULE_5: true;             -- sender rule 5
  CORE_RESET_COVERS_APB: true;   -- minimum core reset seen by the APB side
  ACKNOWLEDGE_RESETS_HIGH: true; -- APB side's acknowledge synchronizer
  APB_COPY_RELEASES_LAST: true;  -- APB copy of rst_n releases after the core
  REQUEST_LOW_SEEN: true;        -- a request level held for a pclk is seen
  KEEP_CREDIT_SPLIT: true;       -- revision B sender rule 1
  SLICE_RESERVES: true;          -- revision B slice holds back its last slots
  READY_PER_INSTANCE: true;      -- readiness counts sends since the line's last write
  READY_RESTARTS: true;          -- readiness record cleared when rst_n rises

type
  origin_t: 0..ORIGINS-1;
  count_t: 0..ORIGINS;
  address_t: 0..ADDRESSES-1;
  line_t: 0..LINES-1;
  line_or_none_t: 0..LINES;
  slot_t: 0..SLOTS-1;
  slot_or_none_t: 0..SLOTS;
  sequence_t: 0..SEQUENCE_MOD-1;
  credit_t: 0..SLOTS;

  -- what the sender meant the fragment to be; checked against the outcome
  fate_t: enum { COMBINE, DUPLICATE, GAP, GROUP_DROP, REUSE_DROP };

  fragment_t: record
    origin: origin_t;
    address: address_t;
    sequence: sequence_t;
    count: count_t;      -- attached by the group lookup
    fate: fate_t;
  end;

  core_t: enum { CORE_RUN, CORE_RESET, CORE_WALK };
  apb_t: enum { APB_IDLE, APB_WAIT };

var
  -- SENDER
  credits: credit_t;
  next_sequence: array[origin_t] of sequence_t;
  sent: array[address_t] of array[origin_t] of boolean;
  counted: array[address_t] of array[origin_t] of boolean;  -- sends that make a fragment ready
  known: boolean;                    -- software knows the descriptor
  known_count: count_t;

  -- TOP
  top_count: 0..TOP_DEPTH;
  top: array[0..TOP_DEPTH-1] of fragment_t;
  expected: array[origin_t] of sequence_t;
  descriptor: count_t;               -- 0 disables the group
  returning: credit_t;               -- credits on their way to the sender

  -- SLICE
  queue_count: 0..QUEUE_DEPTH;
  queue: array[0..QUEUE_DEPTH-1] of fragment_t;
  lines: array[line_t] of record
    valid: boolean;
    address: address_t;
    count: count_t;
    pointer: count_t;                -- next origin in canonical order
    sum: count_t;                    -- origins 0 to sum-1, added in order
  end;
  slots: array[slot_t] of record
    valid: boolean;
    line: line_t;
    origin: origin_t;
  end;
  write_count: 0..WRITE_DEPTH;
  writes: array[0..WRITE_DEPTH-1] of record
    address: address_t;
    count: count_t;
    sum: count_t;
  end;

  -- RESETS
  core_reset_pin: boolean;
  core: core_t;
  apb_sees_core_reset: boolean;
  core_resets_left: 0..CORE_RESETS;
  apb_reset_pin: boolean;
  apb_resets_left: 0..APB_RESETS;

  -- APB TO CORE HANDSHAKE
  apb: apb_t;
  request: boolean;
  request_count: count_t;            -- held with the request
  acknowledge_seen: boolean;         -- APB side, synchronized
  request_seen: boolean;             -- core side, synchronized
  armed: boolean;                    -- core has seen the request low since its reset
  acknowledge: boolean;
  acknowledge_error: boolean;
  performed: boolean;                -- the core acted on the current access


-- FUNCTIONS

function increment(s: sequence_t): sequence_t;
begin
  return (s + 1) % SEQUENCE_MOD;
end;

function line_of(a: address_t): line_or_none_t;
var found: line_or_none_t;
begin
  found := LINES;
  for l: line_t do
    if lines[l].valid & lines[l].address = a then
      found := l;
    end;
  end;
  return found;
end;

function free_line(): line_or_none_t;
var found: line_or_none_t;
begin
  found := LINES;
  for l: line_t do
    if !lines[l].valid then
      found := l;
    end;
  end;
  return found;
end;

function free_slot(): slot_or_none_t;
var found: slot_or_none_t;
begin
  found := SLOTS;
  for s: slot_t do
    if !slots[s].valid then
      found := s;
    end;
  end;
  return found;
end;

function parked(l: line_t; o: origin_t): boolean;
begin
  return exists s: slot_t do slots[s].valid & slots[s].line = l & slots[s].origin = o end;
end;

function slots_used(): credit_t;
var n: credit_t;
begin
  n := 0;
  for s: slot_t do
    if slots[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function round_started(a: address_t): boolean;
begin
  return exists o: origin_t do sent[a][o] end;
end;

function rounds_started(): 0..ADDRESSES;
var n: 0..ADDRESSES;
begin
  n := 0;
  for a: address_t do
    if round_started(a) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- next origin of a line as the slice would see it now
function next_origin(a: address_t): count_t;
var l: line_or_none_t;
begin
  l := line_of(a);
  if l = LINES then
    return 0;
  end;
  return lines[l].pointer;
end;

-- a held fragment that will free its credit without help from the sender
function progresses(f: fragment_t): boolean;
begin
  return f.fate != COMBINE | f.origin = next_origin(f.address);
end;

-- Sender rule 5, for a fragment about to be sent.
function rule_5_holds(o: origin_t; a: address_t; fate: fate_t): boolean;
begin
  if !KEEP_RULE_5 | credits > 1 | returning > 0 then
    return true;
  end;
  if fate != COMBINE | o = next_origin(a) then
    return true;
  end;
  return (exists i: 0..TOP_DEPTH-1 do i < top_count & progresses(top[i]) end)
       | (exists i: 0..QUEUE_DEPTH-1 do i < queue_count & progresses(queue[i]) end)
       | (exists s: slot_t do slots[s].valid & slots[s].origin = lines[slots[s].line].pointer end);
end;

-- Sender rule 4, for a contribution that may open a line.
function rule_4_holds(a: address_t): boolean;
begin
  return !KEEP_RULE_4 | round_started(a) | rounds_started() < LINES;
end;

-- Revision B sender rule 1, for a fragment about to take one of the last
-- RESERVED credits. The top returns the credit of a sequence or group drop
-- by itself, so those fragments are free. A lower origin counts only if it
-- was sent since the line's last write and since rst_n last rose.
function split_holds(o: origin_t; a: address_t; fate: fate_t): boolean;
begin
  if !REVISION_B | !KEEP_CREDIT_SPLIT | credits > RESERVED then
    return true;
  end;
  if fate = DUPLICATE | fate = GAP | fate = GROUP_DROP then
    return true;
  end;
  return forall p: origin_t do p < o -> counted[a][p] end;
end;

function can_send(): boolean;
begin
  return core = CORE_RUN & top_count < TOP_DEPTH & credits > 0 & apb = APB_IDLE;
end;

function group_idle(): boolean;
begin
  return top_count = 0 & queue_count = 0 & write_count = 0
       & (forall l: line_t do !lines[l].valid end)
       & (forall a: address_t do !round_started(a) end);
end;

procedure send(o: origin_t; a: address_t; s: sequence_t; fate: fate_t);
begin
  top[top_count].origin := o;
  top[top_count].address := a;
  top[top_count].sequence := s;
  top[top_count].fate := fate;
  top_count := top_count + 1;
  credits := credits - 1;
end;

procedure pop_top();
begin
  for i: 0..TOP_DEPTH-1 do
    if i + 1 < TOP_DEPTH then
      top[i] := top[i + 1];
    end;
  end;
  undefine top[TOP_DEPTH - 1];
  top_count := top_count - 1;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < QUEUE_DEPTH then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure return_credit();
begin
  assert returning < SLOTS "more credits returning than the slice has";
  returning := returning + 1;
end;

procedure clear_core();
begin
  undefine top;
  top_count := 0;
  undefine queue;
  queue_count := 0;
  for l: line_t do
    undefine lines[l];
    lines[l].valid := false;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].valid := false;
  end;
  undefine writes;
  write_count := 0;
  returning := 0;
  for o: origin_t do
    expected[o] := 0;
  end;
  descriptor := 0;
  acknowledge := false;
  armed := false;
end;

procedure restart_sender();
begin
  credits := SLOTS;
  for o: origin_t do
    next_sequence[o] := 0;
  end;
  for a: address_t do
    for o: origin_t do
      sent[a][o] := false;
      if READY_RESTARTS then
        counted[a][o] := false;
      end;
    end;
  end;
  known := true;
  known_count := 0;
end;

procedure end_access();
begin
  apb := APB_IDLE;
  request := false;
end;


-- START

startstate "after both resets"
begin
  clear_core();
  for a: address_t do
    for o: origin_t do
      counted[a][o] := false;
    end;
  end;
  restart_sender();
  core := CORE_RUN;
  core_reset_pin := false;
  apb_sees_core_reset := false;
  core_resets_left := CORE_RESETS;
  apb_reset_pin := false;
  apb_resets_left := APB_RESETS;
  apb := APB_IDLE;
  request := false;
  undefine request_count;
  acknowledge_seen := false;
  request_seen := false;
  armed := true;
  performed := false;
end;


-- SENDER

ruleset o: origin_t; a: address_t do

  rule "send a contribution"
    can_send() & known & o < known_count & !sent[a][o]
    & rule_4_holds(a) & rule_5_holds(o, a, COMBINE) & split_holds(o, a, COMBINE)
  ==>
  begin
    send(o, a, next_sequence[o], COMBINE);
    next_sequence[o] := increment(next_sequence[o]);
    sent[a][o] := true;
    counted[a][o] := true;
  end;

  -- A second contribution is sent only while another contributor is
  -- missing, so the line is still open when it arrives.
  rule "send a second contribution to an open line"
    FAULTS & can_send() & known & o < known_count & sent[a][o]
    & (exists p: origin_t do p < known_count & !sent[a][p] end)
    & rule_5_holds(o, a, REUSE_DROP) & split_holds(o, a, REUSE_DROP)
  ==>
  begin
    send(o, a, next_sequence[o], REUSE_DROP);
    next_sequence[o] := increment(next_sequence[o]);
  end;

  rule "send to a disabled group or above the count"
    FAULTS & a = 0 & can_send() & known & o >= known_count
    & rule_5_holds(o, a, GROUP_DROP) & split_holds(o, a, GROUP_DROP)
  ==>
  begin
    send(o, a, next_sequence[o], GROUP_DROP);
    next_sequence[o] := increment(next_sequence[o]);
  end;

  -- Distances 1 to SEQUENCE_MOD/2 behind the expected value are duplicates,
  -- the rest are gaps, as 1 to 2^15 are for 16-bit sequences.
  ruleset d: 1..SEQUENCE_MOD-1 do
    rule "send a wrong sequence"
      FAULTS & a = 0 & can_send()
      & rule_5_holds(o, a, d <= SEQUENCE_MOD / 2 ? DUPLICATE : GAP)
    ==>
    begin
      send(o, a, (next_sequence[o] + SEQUENCE_MOD - d) % SEQUENCE_MOD,
           d <= SEQUENCE_MOD / 2 ? DUPLICATE : GAP);
    end;
  end;

end;

rule "sender takes a credit"
  returning > 0
==>
begin
  returning := returning - 1;
  -- Pulses seen while rst_n is low are dropped, because the count is
  -- reloaded when rst_n rises.
  cover core_reset_pin "credit pulse while rst_n is low";
  if !core_reset_pin then
    assert credits < SLOTS "credit returned to a sender that holds all its credits";
    credits := credits + 1;
  end;
end;

rule "host takes a line"
  write_count > 0
==>
var w: address_t;
begin
  w := writes[0].address;
  assert writes[0].sum = writes[0].count "line written with a partial sum";
  cover writes[0].count = 1 "line of one contributor written";
  cover writes[0].count = ORIGINS "line of every origin written";
  assert forall o: origin_t do sent[w][o] = (o < writes[0].count) end
    "line written that the sender did not complete";
  for o: origin_t do
    sent[w][o] := false;
    if READY_PER_INSTANCE then
      counted[w][o] := false;
    end;
  end;
  for i: 0..WRITE_DEPTH-1 do
    if i + 1 < WRITE_DEPTH then
      writes[i] := writes[i + 1];
    end;
  end;
  undefine writes[WRITE_DEPTH - 1];
  write_count := write_count - 1;
end;


-- TOP

rule "check sequence and group"
  core = CORE_RUN & top_count > 0 & queue_count < QUEUE_DEPTH
==>
var f: fragment_t;
    distance: sequence_t;
begin
  f := top[0];
  pop_top();
  distance := (expected[f.origin] + SEQUENCE_MOD - f.sequence) % SEQUENCE_MOD;
  if distance = 0 then
    expected[f.origin] := increment(expected[f.origin]);
    cover expected[f.origin] = 0 "expected sequence wraps";
    cover core_reset_pin "fragment checked while rst_n is low";
    if descriptor = 0 | f.origin >= descriptor then
      assert f.fate = GROUP_DROP "fragment dropped by the group check";
      cover descriptor > 0 "origin at or above the count dropped";
      return_credit();
    else
      assert f.fate = COMBINE | f.fate = REUSE_DROP "fragment passed the checks";
      f.count := descriptor;
      queue[queue_count] := f;
      queue_count := queue_count + 1;
    end;
  elsif distance <= SEQUENCE_MOD / 2 then
    assert f.fate = DUPLICATE "fragment dropped as a duplicate";
    cover distance = SEQUENCE_MOD / 2 "duplicate at the far end of the window";
    cover distance = 1 "duplicate of the last sequence";
    return_credit();
  else
    assert f.fate = GAP "fragment dropped as a gap";
    return_credit();
  end;
end;


-- SLICE

rule "look up the head of the ingress queue"
  core = CORE_RUN & queue_count > 0
==>
var f: fragment_t;
    l: line_or_none_t;
    s: slot_or_none_t;
    next: boolean;
    held_back: boolean;
begin
  f := queue[0];
  l := line_of(f.address);
  if l != LINES then
    if f.origin < lines[l].pointer | parked(l, f.origin) then
      assert f.fate = REUSE_DROP "fragment dropped as a reuse";
      cover f.origin < lines[l].pointer "reuse of an origin already added";
      cover f.origin >= lines[l].pointer "reuse of an origin still parked";
      return_credit();
      pop_queue();
      return;
    end;
    next := f.origin = lines[l].pointer;
  else
    next := f.origin = 0;
  end;

  -- revision B: a fragment that is not next stays out of the last slots
  held_back := REVISION_B & SLICE_RESERVES & !next & slots_used() + RESERVED >= SLOTS;
  cover !REVISION_B | !SLICE_RESERVES | held_back "fragment refused a held-back slot";
  if held_back | l = LINES & free_line() = LINES then
    -- refused: back to the tail of the lookup order
    pop_queue();
    queue[queue_count] := f;
    queue_count := queue_count + 1;
    return;
  end;
  cover !REVISION_B | slots_used() + RESERVED >= SLOTS "next fragment takes a held-back slot";

  -- Two copies of one contribution can wait together when the first was
  -- refused. Whichever is looked up first is added.
  for i: 1..QUEUE_DEPTH-1 do
    if i < queue_count & f.fate = REUSE_DROP then
      if queue[i].origin = f.origin & queue[i].address = f.address
         & queue[i].fate = COMBINE then
        queue[i].fate := REUSE_DROP;
        f.fate := COMBINE;
      end;
    end;
  end;

  if l = LINES then
    l := free_line();
    lines[l].valid := true;
    lines[l].address := f.address;
    lines[l].count := f.count;
    lines[l].pointer := 0;
    lines[l].sum := 0;
  end;
  assert f.fate = COMBINE "fragment admitted";
  s := free_slot();
  assert s != SLOTS "credited fragment finds no free slot";
  slots[s].valid := true;
  slots[s].line := l;
  slots[s].origin := f.origin;
  pop_queue();
end;

ruleset s: slot_t do
  rule "combine the next fragment of a line"
    core = CORE_RUN & slots[s].valid
    & slots[s].origin = lines[slots[s].line].pointer
    & (lines[slots[s].line].pointer + 1 < lines[slots[s].line].count
       | write_count < WRITE_DEPTH)
  ==>
  var l: line_t;
  begin
    l := slots[s].line;
    assert lines[l].sum = slots[s].origin "contribution added out of canonical order";
    lines[l].sum := lines[l].sum + 1;
    lines[l].pointer := lines[l].pointer + 1;
    undefine slots[s];
    slots[s].valid := false;
    return_credit();
    if lines[l].pointer = lines[l].count then
      writes[write_count].address := lines[l].address;
      writes[write_count].count := lines[l].count;
      writes[write_count].sum := lines[l].sum;
      write_count := write_count + 1;
      undefine lines[l];
      lines[l].valid := false;
    end;
  end;
end;


-- CORE RESET

rule "rst_n falls"
  !core_reset_pin & core_resets_left > 0
==>
begin
  core_reset_pin := true;
  core_resets_left := core_resets_left - 1;
end;

rule "core domain enters reset"
  core_reset_pin & core != CORE_RESET
==>
begin
  clear_core();
  core := CORE_RESET;
end;

rule "APB side sees the core reset"
  core_reset_pin & !apb_sees_core_reset
==>
begin
  apb_sees_core_reset := true;
end;

-- The minimum length lets both domains see the reset, and the APB side end
-- a waiting access, before rst_n rises.
rule "rst_n rises"
  core_reset_pin & core = CORE_RESET
  & (!CORE_RESET_COVERS_APB | apb_sees_core_reset & apb = APB_IDLE)
==>
begin
  core_reset_pin := false;
  restart_sender();
end;

rule "core domain leaves reset"
  !core_reset_pin & core = CORE_RESET
==>
begin
  core := CORE_WALK;
  armed := !request_seen;
end;

rule "reset walk ends"
  core = CORE_WALK
==>
begin
  core := CORE_RUN;
end;

-- The APB copy releases after the core domain has left reset, because the
-- core's synchronizer releases within three clk edges, less than one
-- apb_pclk period. A request raised earlier would be ignored for good.
rule "APB side sees the core reset end"
  !core_reset_pin & apb_sees_core_reset & (core != CORE_RESET | !APB_COPY_RELEASES_LAST)
==>
begin
  apb_sees_core_reset := false;
end;


-- APB RESET

rule "apb_presetn falls"
  !apb_reset_pin & apb_resets_left > 0
==>
begin
  apb_reset_pin := true;
  apb_resets_left := apb_resets_left - 1;
  if apb = APB_WAIT then
    known := false;
  end;
  end_access();
  -- The synchronizer resets to 1, so a new request waits until the
  -- acknowledge of an access that the core saw before the reset has fallen.
  acknowledge_seen := ACKNOWLEDGE_RESETS_HIGH;
end;

-- The reset lasts longer than the core's request synchronizer, so the core
-- has seen the request fall before the APB side runs again.
rule "apb_presetn rises"
  apb_reset_pin & (!REQUEST_LOW_SEEN | !request_seen)
==>
begin
  apb_reset_pin := false;
end;


-- APB TO CORE HANDSHAKE

-- A request stays low for at least one apb_pclk period between accesses,
-- longer than the core's synchronizer, so the core always sees it low.
ruleset v: count_t do
  rule "software writes the descriptor"
    !apb_reset_pin & apb = APB_IDLE & !acknowledge_seen
    & (!request_seen | !REQUEST_LOW_SEEN)
    & group_idle()
  ==>
  begin
    known := false;
    performed := false;
    cover apb_sees_core_reset "access during the core reset ends at once";
    if !apb_sees_core_reset then
      apb := APB_WAIT;
      request := true;
      request_count := v;
    end;
  end;
end;

rule "APB side ends the access on the core reset"
  !apb_reset_pin & apb = APB_WAIT & apb_sees_core_reset
==>
begin
  cover performed "access ended by the core reset after the core acted";
  cover !performed "access ended by the core reset before the core acted";
  end_access();
end;

rule "APB side takes the acknowledge"
  !apb_reset_pin & apb = APB_WAIT & acknowledge_seen
==>
begin
  assert performed "acknowledge of another access completes this one";
  if !acknowledge_error then
    assert descriptor = request_count | core_reset_pin | core != CORE_RUN
      "descriptor write acknowledged but not done";
    known := true;
    known_count := request_count;
  end;
  end_access();
end;

rule "core samples the request"
  request_seen != request
==>
begin
  request_seen := request;
  if !request_seen & core != CORE_RESET then
    armed := true;
  end;
end;

rule "APB side samples the acknowledge"
  !apb_reset_pin & acknowledge_seen != acknowledge
==>
begin
  acknowledge_seen := acknowledge;
end;

rule "core performs the access"
  core != CORE_RESET & armed & request_seen & !acknowledge
==>
begin
  acknowledge := true;
  performed := true;
  cover apb_reset_pin "core acts on a request while the APB side is in reset";
  if core = CORE_WALK then
    cover true "descriptor write refused during the walk";
    acknowledge_error := true;
  else
    acknowledge_error := false;
    descriptor := request_count;
  end;
end;

rule "core drops the acknowledge"
  core != CORE_RESET & acknowledge & !request_seen
==>
begin
  acknowledge := false;
  undefine acknowledge_error;
end;


-- PROPERTIES

cover "two lines open"
  forall l: line_t do lines[l].valid end;

cover "every slot in use"
  slots_used() = SLOTS;

invariant "credits are conserved"
  core_reset_pin | core != CORE_RUN
  | credits + top_count + queue_count + slots_used() + returning = SLOTS;

invariant "a slot belongs to an open line and is not yet combined"
  forall s: slot_t do
    slots[s].valid ->
      lines[slots[s].line].valid & slots[s].origin >= lines[slots[s].line].pointer
  end;

invariant "a line has at most one fragment per origin"
  forall s: slot_t do forall t: slot_t do
    s != t & slots[s].valid & slots[t].valid & slots[s].line = slots[t].line
      -> slots[s].origin != slots[t].origin
  end end;

function slots_not_next(): credit_t;
var n: credit_t;
begin
  n := 0;
  for s: slot_t do
    if slots[s].valid then
      if slots[s].origin != lines[slots[s].line].pointer then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "fragments that are not next stay out of the held-back slots"
  !REVISION_B | !SLICE_RESERVES | slots_not_next() + RESERVED <= SLOTS;

invariant "an address has at most one open line"
  forall k: line_t do forall l: line_t do
    k != l & lines[k].valid & lines[l].valid -> lines[k].address != lines[l].address
  end end;

invariant "no line is lost"
  core_reset_pin | core != CORE_RUN
  | top_count + queue_count + slots_used() + write_count > 0
  | (exists l: line_t do lines[l].valid end)
  | (forall a: address_t do !round_started(a) end);

liveness "every started line is written"
  forall a: address_t do !round_started(a) end;

liveness "every APB access ends"
  apb = APB_IDLE;
