-- SIZES AND SWITCHES

const
  BEATS: 4;              -- 16 / LANES, 2 or 4
  ORIGINS: 2;
  ADDRESSES: 3;          -- the last one belongs to a group of one contributor
  LINES: 2;              -- line table entries and partial-sum rows
  SLOTS: 3;              -- reorder slots, and the sender's credits
  QUEUE_DEPTH: 3;        -- ingress queue entries
  DRAIN_DEPTH: 1;        -- line buffers in slice_drain
  LINE_CREDITS: 1;       -- line buffers at the top
  REUSE_WORDS: true;     -- second contributions to an open line
  REVISION_B: false;     -- slots held back for next fragments, split credits
  RESERVED: 1;           -- revision B: held-back slots, and the sender's last credits
  CHECK_LIVENESS: false; -- full liveness, slow; the stall check runs always
  STALL_LIMIT: QUEUE_DEPTH + 2;

  -- Set one of these to false to reach a known failure.
  PICK_BYPASS: true;             -- S2 classifies against the pick register
  SPACING_RULE: true;            -- re-pick at age 4 or from the settle age
  BUFFER_COMPARE: true;          -- a read takes its line's full write buffer
  DRAIN_ROOM: true;              -- last contribution waits for a line buffer
  FREE_ON_FORWARD: true;         -- forwarded fragments free their slot
  REFUSED_TO_TAIL: true;         -- refused word goes to the lookup tail
  REFUSED_KEEP_ORDER: true;      -- a word waits behind a refused one of its line
  READ_PRIORITY: true;           -- release reads before queue writes
  KEEP_RULE_5: true;             -- sender rule 5
  KEEP_CREDIT_SPLIT: true;       -- revision B sender rule 1
  SLICE_RESERVES: true;          -- revision B slice holds back its last slots

  HALF_BEATS: BEATS / 2;
  SETTLE: 6 + HALF_BEATS - 1;    -- age from which the sum is in the buffer or RAM
  SETTLED: 9;                    -- age of a line with no pick in flight

type
  origin_t: 0..ORIGINS-1;
  count_t: 0..ORIGINS;
  address_t: 0..ADDRESSES-1;
  line_t: 0..LINES-1;
  line_or_none_t: 0..LINES;
  slot_t: 0..SLOTS-1;
  slot_or_none_t: 0..SLOTS;
  half_t: 0..1;
  beat_index_t: 0..BEATS-1;
  half_beat_t: 0..HALF_BEATS-1;
  age_t: 1..SETTLED;
  credit_t: 0..SLOTS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  word_t: 0..ORIGINS*ADDRESSES;  -- the last value means no word

  fate_t: enum { COMBINE, REUSE_DROP };
  source_t: enum { FROM_ZERO, FROM_FORWARD, FROM_RAM };

  -- fragment data, kept only to check that the right half is read
  data_t: record
    address: address_t;
    origin: origin_t;
  end;

  entry_t: record
    origin: origin_t;
    address: address_t;
    count: count_t;
    fate: fate_t;
    admitted: boolean;
    refused: boolean;                    -- refused for lack of a line entry
    forwarding: boolean;                 -- taken from the queue by its pick
    released: boolean;                   -- forwarding has ended
    slot: slot_t;
    written: array[half_t] of boolean;   -- half is in the reorder RAM
  end;

  -- Partial sums are the number of origins added, in canonical order. Every
  -- addition checks that its operand holds exactly the origins below the
  -- contribution, so any other sum is caught where it is made. Each use of a
  -- line entry has a generation, and a sum of another generation reads as
  -- undefined.
  beat_t: record
    valid: boolean;
    slot: slot_t;
    line: line_t;
    generation: boolean;
    beat: beat_index_t;
    source: source_t;
    last: boolean;
    forward: boolean;        -- fragment data from the queue
    origin: origin_t;        -- fragment data of this beat's half
    read: count_t;           -- partial-sum read of this beat
    sum: count_t;            -- S7 to S10
  end;

  -- sums of one half of a fragment that does not complete its line
  buffer_t: record
    valid: boolean;
    line: line_t;
    generation: boolean;
    filled: 0..HALF_BEATS;
    sum: array[half_beat_t] of count_t;
  end;

var
  -- SENDER AND HOST
  credits: credit_t;
  sent: array[address_t] of array[origin_t] of boolean;
  line_credits: 0..LINE_CREDITS;

  -- SLICE_CREDIT
  credits_pending: 0..SLOTS;

  -- SLICE_INGRESS
  queue_count: 0..QUEUE_DEPTH;
  queue: array[queue_index_t] of entry_t;   -- in lookup order

  -- SLICE_LINES
  lines: array[line_t] of record
    valid: boolean;
    address: address_t;
    count: count_t;
    pointer: count_t;
  end;
  generation: array[line_t] of boolean;

  -- SLICE_PICK
  slots: array[slot_t] of record
    valid: boolean;
    line: line_t;
    address: address_t;      -- kept to check the reorder RAM data
    origin: origin_t;
    ready: boolean;
    taken: boolean;
  end;

  -- PICK REGISTER TO S10, ONE BEAT EACH
  s4: beat_t;                -- pick register, beat 0 before issue
  issue: beat_t;             -- RAM reads
  fetch: beat_t;
  s6: beat_t;                -- operand select
  s7: beat_t;
  s8: beat_t;
  s9: beat_t;
  s10: beat_t;               -- forwarding register

  -- SLICE_ROB
  rob: array[slot_t] of array[half_t] of data_t;

  -- SLICE_PSUM
  psum: array[line_t] of array[beat_index_t] of count_t;
  psum_generation: array[line_t] of array[half_t] of boolean;
  buffer: array[half_t] of buffer_t;

  -- cycles in a row in which the slice holds work that nobody can move
  stalled: 0..STALL_LIMIT;

  -- SLICE_DRAIN
  drain_count: 0..DRAIN_DEPTH;
  drain: array[0..DRAIN_DEPTH-1] of record
    address: address_t;
    count: count_t;
    beats: 0..BEATS;
  end;


-- FUNCTIONS

function half_of(b: beat_index_t): half_t;
begin
  return b / HALF_BEATS;
end;

function opens_half(b: beat_index_t): boolean;
begin
  return b % HALF_BEATS = 0;
end;

function count_of(a: address_t): count_t;
begin
  if a = ADDRESSES - 1 then
    return 1;
  end;
  return ORIGINS;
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

function opened(b: beat_t; l: line_t): boolean;
begin
  return b.valid & b.line = l & b.beat = 0;
end;

-- cycles since the line entry was last picked
function age(l: line_t): age_t;
begin
  if s4.valid & s4.line = l then return 1; end;
  if opened(issue, l) then return 2; end;
  if opened(fetch, l) then return 3; end;
  if opened(s6, l) then return 4; end;
  if opened(s7, l) then return 5; end;
  if opened(s8, l) then return 6; end;
  if opened(s9, l) then return 7; end;
  if opened(s10, l) then return 8; end;
  return SETTLED;
end;

-- At age 4 the previous sum is in the forwarding register when the beat
-- reaches the adder. From the settle age it is in the write buffer or RAM
-- when the half is read. In between it is still inside the adders.
function spacing_allows(l: line_t): boolean;
var a: age_t;
begin
  a := age(l);
  if !SPACING_RULE then
    return a >= 4;
  end;
  return a = 4 | a >= SETTLE;
end;

-- One beat is issued per cycle, so picks are BEATS cycles apart.
function issue_free(): boolean;
begin
  return !s4.valid & !(issue.valid & issue.beat + 2 < BEATS);
end;

function line_leaves(): boolean;
begin
  return drain_count > 0 & line_credits > 0 & drain[0].beats = BEATS;
end;

-- Lines held in the drain or between S3 and the drain, not counting one that
-- leaves in this cycle.
function drain_allows(): boolean;
var n: 0..DRAIN_DEPTH+1;
begin
  if !DRAIN_ROOM then
    return true;
  end;
  n := drain_count;
  if s4.valid & s4.last then
    n := n + 1;
  end;
  if line_leaves() then
    n := n - 1;
  end;
  return n < DRAIN_DEPTH;
end;

function is_first(s: slot_t): boolean;
begin
  return slots[s].origin = 0;
end;

function is_last(s: slot_t): boolean;
begin
  return slots[s].origin + 1 = lines[slots[s].line].count;
end;

function eligible(s: slot_t): boolean;
begin
  return slots[s].valid & slots[s].ready & !slots[s].taken & issue_free()
       & (is_first(s) | spacing_allows(slots[s].line))
       & (!is_last(s) | drain_allows());
end;

function round_started(a: address_t): boolean;
begin
  return exists o: origin_t do sent[a][o] end;
end;

function round_sent(a: address_t): boolean;
begin
  return forall o: origin_t do sent[a][o] = (o < count_of(a)) end;
end;

-- Sender rule 4, widened: a line beyond the table may be opened when every
-- started line has all its contributions sent, so that refusals occur.
function rule_4_holds(a: address_t): boolean;
var started: 0..ADDRESSES;
begin
  if round_started(a) then
    return true;
  end;
  started := 0;
  for b: address_t do
    if round_started(b) then
      started := started + 1;
    end;
  end;
  return started < LINES | (forall b: address_t do round_started(b) -> round_sent(b) end);
end;

function next_origin(a: address_t): count_t;
var l: line_or_none_t;
begin
  l := line_of(a);
  if l = LINES then
    return 0;
  end;
  if s4.valid & s4.line = l then
    return lines[l].pointer + 1;
  end;
  return lines[l].pointer;
end;

-- Sender rule 5, for a word about to be sent.
function rule_5_holds(o: origin_t; a: address_t; fate: fate_t): boolean;
begin
  if !KEEP_RULE_5 | credits > 1 | credits_pending > 0 | fate = REUSE_DROP | o = next_origin(a) then
    return true;
  end;
  return (exists i: queue_index_t do
            i < queue_count & !queue[i].admitted
            & (queue[i].fate = REUSE_DROP | queue[i].origin = next_origin(queue[i].address))
          end)
       | (exists s: slot_t do
            slots[s].valid
            & (slots[s].taken | slots[s].origin = next_origin(slots[s].address))
          end);
end;

-- Revision B sender rule 1, for a word about to take one of the last
-- RESERVED credits.
function split_holds(o: origin_t; a: address_t): boolean;
begin
  if !REVISION_B | !KEEP_CREDIT_SPLIT | credits > RESERVED then
    return true;
  end;
  return forall p: origin_t do p < o -> sent[a][p] end;
end;

function word_allowed(w: word_t): boolean;
var o: origin_t;
    a: address_t;
begin
  if w = ORIGINS * ADDRESSES then
    return true;
  end;
  o := w % ORIGINS;
  a := w / ORIGINS;
  if queue_count = QUEUE_DEPTH | credits = 0 | o >= count_of(a) then
    return false;
  end;
  if !sent[a][o] then
    return rule_4_holds(a) & rule_5_holds(o, a, COMBINE) & split_holds(o, a);
  end;
  -- a second contribution, only while the line cannot complete
  return REUSE_WORDS & (exists p: origin_t do p < count_of(a) & !sent[a][p] end)
       & rule_5_holds(o, a, REUSE_DROP) & split_holds(o, a);
end;

-- the sender can still send a missing contribution of a started line
function sender_can_help(): boolean;
begin
  return exists w: word_t do
           w != ORIGINS * ADDRESSES & word_allowed(w)
           & round_started(w / ORIGINS) & !sent[w / ORIGINS][w % ORIGINS]
         end;
end;

function pipeline_empty(): boolean;
begin
  return !s4.valid & !issue.valid & !fetch.valid & !s6.valid & !s7.valid
       & !s8.valid & !s9.valid & !s10.valid;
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

-- Revision B admission: a word that is not next stays out of the last
-- RESERVED slots. The count is the one at the start of the cycle, so a slot
-- freed in this cycle still counts.
function held_back(next: boolean): boolean;
begin
  return REVISION_B & SLICE_RESERVES & !next & slots_used() + RESERVED >= SLOTS;
end;

function entry_of(s: slot_t): 0..QUEUE_DEPTH;
var found: 0..QUEUE_DEPTH;
begin
  found := QUEUE_DEPTH;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].admitted & queue[i].slot = s then
        found := i;
      end;
    end;
  end;
  return found;
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_buffer(var b: buffer_t);
begin
  undefine b;
  b.valid := false;
end;

procedure remove_entry(i: queue_index_t);
begin
  for k: queue_index_t do
    if k >= i & k + 1 < QUEUE_DEPTH then
      queue[k] := queue[k + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure add_credit();
begin
  assert credits_pending < SLOTS "slice returns more credits than it has slots";
  credits_pending := credits_pending + 1;
end;


-- START

startstate "after reset"
begin
  credits := SLOTS;
  for a: address_t do
    for o: origin_t do
      sent[a][o] := false;
    end;
  end;
  line_credits := LINE_CREDITS;
  credits_pending := 0;
  queue_count := 0;
  undefine queue;
  for l: line_t do
    undefine lines[l];
    lines[l].valid := false;
    generation[l] := false;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].valid := false;
  end;
  clear_beat(s4);
  clear_beat(issue);
  clear_beat(fetch);
  clear_beat(s6);
  clear_beat(s7);
  clear_beat(s8);
  clear_beat(s9);
  clear_beat(s10);
  undefine rob;
  undefine psum;
  undefine psum_generation;
  for h: half_t do
    clear_buffer(buffer[h]);
  end;
  drain_count := 0;
  undefine drain;
  stalled := 0;
end;


-- ONE CLOCK CYCLE

ruleset w: word_t; returned: boolean; pick: slot_or_none_t do
  rule "clock"
    word_allowed(w)
    & (!returned | line_credits < LINE_CREDITS)
    & (pick = SLOTS -> !(exists s: slot_t do eligible(s) end))
    & (pick != SLOTS -> eligible(pick))
  ==>
  var operand: count_t;
      waits: boolean;
      forward: boolean;
      drops: 0..1;
      held: boolean;
      head: 0..QUEUE_DEPTH;
      refused: 0..QUEUE_DEPTH;
      admitted: slot_or_none_t;
      entry: entry_t;
      e: 0..QUEUE_DEPTH;
      l: line_or_none_t;
      p: count_t;
      h: half_t;
      rob_read: array[half_t] of boolean;
      selector_busy: array[half_t] of boolean;
      psum_read: array[half_t] of boolean;
      wrote: boolean;
      next_issue: beat_t;
      half_origin: origin_t;
      half_read: array[half_beat_t] of count_t;
      chosen: beat_t;
  begin

    -- STALL CHECK
    -- Work is held, the sender cannot add what it lacks, and the slice
    -- neither picks nor drains. A line held back by the host does not count.
    waits := (exists a: address_t do round_started(a) end) & !sender_can_help()
           & credits_pending = 0 & pipeline_empty() & pick = SLOTS
           & !(drain_count > 0 & line_credits = 0);

    -- RAM USE IN THIS CYCLE
    -- The pick register decides whether its fragment comes from the queue.
    forward := false;
    if s4.valid then
      e := entry_of(s4.slot);
      if e != QUEUE_DEPTH then
        forward := !(queue[e].written[0] & queue[e].written[1]);
      end;
    end;
    drops := 0;
    for k: half_t do
      rob_read[k] := issue.valid & issue.beat = k * HALF_BEATS & !issue.forward;
      selector_busy[k] := issue.valid & half_of(issue.beat) = k & issue.forward;
      psum_read[k] := issue.valid & issue.beat = k * HALF_BEATS & issue.source = FROM_RAM;
    end;

    -- CREDIT PULSE
    if credits_pending > 0 then
      credits_pending := credits_pending - 1;
      assert credits < SLOTS "credit returned to a sender that holds all its credits";
      credits := credits + 1;
    end;

    -- DRAIN TO THE HOST
    if line_leaves() then
      assert round_sent(drain[0].address) "line written that the sender did not complete";
      for o: origin_t do
        sent[drain[0].address][o] := false;
      end;
      line_credits := line_credits - 1;
      for i: 0..DRAIN_DEPTH-1 do
        if i + 1 < DRAIN_DEPTH then
          drain[i] := drain[i + 1];
        end;
      end;
      undefine drain[DRAIN_DEPTH - 1];
      drain_count := drain_count - 1;
    end;
    if returned then
      line_credits := line_credits + 1;
    end;

    -- S6 OPERAND
    undefine operand;
    if s6.valid then
      if s6.source = FROM_FORWARD then
        -- age 4: the forwarding register
        assert s10.valid & s10.line = s6.line & s10.beat = s6.beat
          "forwarding register holds another beat";
        if s10.generation = s6.generation then
          operand := s10.sum;
        end;
      elsif s6.source = FROM_RAM then
        if !isundefined(s6.read) then
          operand := s6.read;
        end;
      else
        operand := 0;
      end;
      assert !isundefined(operand) "operand is not the line's own partial sum";
      assert operand = s6.origin
        "partial sum does not hold exactly the origins below the contribution";
    end;

    -- S2 LOOKUP
    head := QUEUE_DEPTH;
    refused := QUEUE_DEPTH;
    admitted := SLOTS;
    held := false;
    for i: queue_index_t do
      if head = QUEUE_DEPTH & i < queue_count then
        if !queue[i].admitted then
          head := i;
        end;
      end;
    end;
    if head != QUEUE_DEPTH then
      entry := queue[head];
      l := line_of(entry.address);
      if REFUSED_KEEP_ORDER
         & (exists i: queue_index_t do
              i < queue_count & i != head & !queue[i].admitted & queue[i].refused
              & queue[i].address = entry.address
            end) then
        -- behind an earlier word of its line that found no line entry
        l := LINES;
        p := 0;
      elsif l != LINES then
        p := lines[l].pointer;
        if PICK_BYPASS & s4.valid & s4.line = l then
          p := p + 1;
        end;
        if entry.origin < p
           | (exists t: slot_t do
                slots[t].valid & !slots[t].taken & slots[t].line = l
                & slots[t].origin = entry.origin
              end) then
          assert entry.fate = REUSE_DROP "fragment dropped as a reuse";
          cover entry.origin >= lines[l].pointer "reuse caught by the pick register compare";
          remove_entry(head);
          add_credit();
          drops := 1;
          head := QUEUE_DEPTH;
        elsif held_back(entry.origin = p) then
          l := LINES;
          held := true;
        end;
      elsif held_back(entry.origin = 0) then
        p := 0;
        held := true;
      else
        p := 0;
        l := free_line();
        if l = LINES then
          cover true "word refused for lack of a line entry";
          entry.refused := true;
        else
          cover exists k: half_t do buffer[k].valid & buffer[k].line = l end
            "line entry reused with a write pending";
          lines[l].valid := true;
          lines[l].address := entry.address;
          lines[l].count := entry.count;
          lines[l].pointer := 0;
          -- The previous line of the entry may still read its own sums, so
          -- only sums two generations old are dropped.
          generation[l] := !generation[l];
          for k: half_t do
            if !isundefined(psum_generation[l][k]) then
              if psum_generation[l][k] = generation[l] then
                undefine psum_generation[l][k];
              end;
            end;
          end;
        end;
      end;
      if head != QUEUE_DEPTH & l = LINES then
        -- only a refusal for a line entry keeps the line's order
        queue[head].refused := entry.refused & !held;
        refused := head;
        head := QUEUE_DEPTH;
      end;

      if head != QUEUE_DEPTH then
        cover !REVISION_B | slots_used() + RESERVED >= SLOTS
          "next word takes a held-back slot";
        assert entry.fate = COMBINE "fragment admitted";
        admitted := free_slot();
        assert admitted != SLOTS "credited fragment finds no free slot";
        slots[admitted].valid := true;
        slots[admitted].line := l;
        slots[admitted].address := entry.address;
        slots[admitted].origin := entry.origin;
        slots[admitted].ready := entry.origin = p;
        slots[admitted].taken := false;
        cover entry.origin = p & p > lines[l].pointer "admitted ready by the pick register compare";
        queue[head].admitted := true;
        queue[head].slot := admitted;
      end;
    end;

    cover !REVISION_B | !SLICE_RESERVES | held "word refused a held-back slot";

    -- S4 MARK, POINTER AND RELEASE
    -- The slot admitted in this cycle is not in the table yet.
    if s4.valid then
      for t: slot_t do
        if t != admitted & slots[t].valid & !slots[t].taken & slots[t].line = s4.line
           & slots[t].origin = lines[s4.line].pointer + 1 then
          slots[t].ready := true;
        end;
      end;
      lines[s4.line].pointer := lines[s4.line].pointer + 1;
      if s4.last then
        -- the host address goes with the reservation to the drain
        assert drain_count < DRAIN_DEPTH "completed line meets a full drain";
        drain[drain_count].address := lines[s4.line].address;
        drain[drain_count].count := lines[s4.line].count;
        drain[drain_count].beats := 0;
        drain_count := drain_count + 1;
        undefine lines[s4.line];
        lines[s4.line].valid := false;
      end;
    end;

    -- S10 TO THE DRAIN
    if s10.valid & s10.last then
      wrote := false;
      for i: 0..DRAIN_DEPTH-1 do
        if !wrote & i < drain_count then
          if drain[i].beats < BEATS then
            assert s10.sum = drain[i].count "line written with a partial sum";
            drain[i].beats := drain[i].beats + 1;
            wrote := true;
          end;
        end;
      end;
      assert wrote "last beat finds no line buffer";
    end;

    -- ISSUE: RELEASE AND PARTIAL-SUM READS
    -- Both halves are read on their first beat. A read that meets the full
    -- write buffer of its own line takes the buffer, captured in this cycle.
    undefine half_origin;
    undefine half_read;
    if issue.valid & opens_half(issue.beat) then
      h := half_of(issue.beat);
      if issue.forward then
        e := entry_of(issue.slot);
        assert e != QUEUE_DEPTH "forwarded fragment is no longer in the queue";
        half_origin := queue[e].origin;
      else
        assert !isundefined(rob[issue.slot][h].origin) "reorder RAM read of an empty row";
        assert rob[issue.slot][h].origin = slots[issue.slot].origin
             & rob[issue.slot][h].address = slots[issue.slot].address
          "reorder RAM returns another fragment";
        half_origin := rob[issue.slot][h].origin;
      end;
      if psum_read[h] then
        if BUFFER_COMPARE & buffer[h].valid & buffer[h].filled = HALF_BEATS
           & buffer[h].line = issue.line then
          cover true "read takes the write buffer";
          if buffer[h].generation = issue.generation then
            half_read := buffer[h].sum;
          end;
        elsif !isundefined(psum_generation[issue.line][h]) then
          if psum_generation[issue.line][h] = issue.generation then
            for b: half_beat_t do
              half_read[b] := psum[issue.line][issue.beat + b];
            end;
          end;
        end;
      end;
    end;

    -- PARTIAL-SUM RAM WRITES
    -- A full buffer is written in a cycle without a read of its RAM.
    for k: half_t do
      if buffer[k].valid & buffer[k].filled = HALF_BEATS & !psum_read[k] then
        for b: half_beat_t do
          psum[buffer[k].line][k * HALF_BEATS + b] := buffer[k].sum[b];
        end;
        psum_generation[buffer[k].line][k] := buffer[k].generation;
        clear_buffer(buffer[k]);
      end;
    end;

    -- FETCH OF THE LAST BEAT ENDS THE SLOT
    if fetch.valid & fetch.beat = BEATS - 1 then
      if FREE_ON_FORWARD | !fetch.forward then
        undefine slots[fetch.slot];
        slots[fetch.slot].valid := false;
        undefine rob[fetch.slot];
        add_credit();
        cover drops = 1 "freed slot and reuse drop in one cycle";
      end;
      if fetch.forward then
        e := entry_of(fetch.slot);
        queue[e].released := true;
      end;
    end;

    -- QUEUE WRITES INTO THE REORDER RAMS
    -- A half is written in a cycle without a release read of its RAM or a
    -- forwarded beat on its write selector. The fragment in the pick
    -- register is left out.
    for k: half_t do
      if !(READ_PRIORITY & rob_read[k]) & !selector_busy[k] then
        wrote := false;
        for i: queue_index_t do
          if !wrote & i < queue_count & i != head then
            if queue[i].admitted & !queue[i].forwarding & !queue[i].written[k]
               & !(s4.valid & queue[i].slot = s4.slot) then
              rob[queue[i].slot][k].address := queue[i].address;
              rob[queue[i].slot][k].origin := queue[i].origin;
              queue[i].written[k] := true;
              wrote := true;
            end;
          end;
        end;
        assert !(wrote & rob_read[k]) "queue write takes the RAM from a release read";
      end;
    end;
    if forward then
      cover true "fragment forwarded from the queue";
      queue[entry_of(s4.slot)].forwarding := true;
    end;

    -- S3 CHOOSE
    clear_beat(chosen);
    if pick != SLOTS then
      chosen.valid := true;
      chosen.slot := pick;
      chosen.line := slots[pick].line;
      chosen.generation := generation[slots[pick].line];
      chosen.beat := 0;
      chosen.last := is_last(pick);
      if is_first(pick) then
        chosen.source := FROM_ZERO;
      elsif age(slots[pick].line) = 4 then
        chosen.source := FROM_FORWARD;
        cover true "line picked again at age 4";
      else
        chosen.source := FROM_RAM;
        cover age(slots[pick].line) = SETTLE "line picked again at the settle age";
      end;
      slots[pick].taken := true;
      slots[pick].ready := false;
    end;

    -- SHIFT
    -- The write buffer is loaded at the same edge as the forwarding register.
    if s9.valid & !s9.last then
      h := half_of(s9.beat);
      if opens_half(s9.beat) then
        assert !buffer[h].valid "write buffer overflows";
        buffer[h].valid := true;
        buffer[h].line := s9.line;
        buffer[h].generation := s9.generation;
        buffer[h].filled := 0;
        undefine buffer[h].sum;
      else
        assert buffer[h].valid & buffer[h].line = s9.line
             & buffer[h].generation = s9.generation "half assembled from two lines";
      end;
      buffer[h].sum[s9.beat % HALF_BEATS] := s9.sum;
      buffer[h].filled := buffer[h].filled + 1;
    end;
    s10 := s9;
    s9 := s8;
    s8 := s7;
    if s6.valid then
      s7 := s6;
      undefine s7.slot;
      undefine s7.source;
      undefine s7.forward;
      undefine s7.origin;
      undefine s7.read;
      s7.sum := s6.origin + 1;
    else
      clear_beat(s7);
    end;
    s6 := fetch;
    if s6.valid then
      undefine s6.slot;
      undefine s6.forward;
    end;
    fetch := issue;

    -- the next beat issued, with the data of its half
    next_issue := issue;
    if issue.valid & issue.beat + 1 < BEATS then
      next_issue.beat := issue.beat + 1;
      if opens_half(next_issue.beat) then
        undefine next_issue.origin;
        undefine next_issue.read;
      end;
    elsif s4.valid then
      next_issue := s4;
      next_issue.forward := forward;
    else
      clear_beat(next_issue);
    end;
    if issue.valid & opens_half(issue.beat) then
      fetch.origin := half_origin;
      if isundefined(half_read[0]) then
        undefine fetch.read;
      else
        fetch.read := half_read[0];
      end;
      if next_issue.valid & !opens_half(next_issue.beat) then
        next_issue.origin := half_origin;
        if isundefined(half_read[HALF_BEATS - 1]) then
          undefine next_issue.read;
        else
          next_issue.read := half_read[HALF_BEATS - 1];
        end;
      end;
    end;
    issue := next_issue;
    s4 := chosen;

    -- S1 ARRIVAL
    if w != ORIGINS * ADDRESSES then
      queue[queue_count].origin := w % ORIGINS;
      queue[queue_count].address := w / ORIGINS;
      queue[queue_count].count := count_of(w / ORIGINS);
      if sent[w / ORIGINS][w % ORIGINS] then
        queue[queue_count].fate := REUSE_DROP;
      else
        queue[queue_count].fate := COMBINE;
        sent[w / ORIGINS][w % ORIGINS] := true;
      end;
      queue[queue_count].admitted := false;
      queue[queue_count].refused := false;
      queue[queue_count].forwarding := false;
      queue[queue_count].released := false;
      for k: half_t do
        queue[queue_count].written[k] := false;
      end;
      queue_count := queue_count + 1;
      credits := credits - 1;
    end;

    -- the lookup moved a word on, or the stall goes on
    if waits & admitted = SLOTS & drops = 0 then
      assert stalled + 1 < STALL_LIMIT "the slice stalls for good";
      stalled := stalled + 1;
    else
      stalled := 0;
    end;

    -- REFUSED WORD TO THE TAIL
    -- It goes behind a word arriving in the same cycle.
    if REFUSED_TO_TAIL & refused != QUEUE_DEPTH then
      entry := queue[refused];
      remove_entry(refused);
      queue[queue_count] := entry;
      queue_count := queue_count + 1;
    end;

    -- QUEUE ENTRIES DONE
    for i := QUEUE_DEPTH - 1 to 0 by -1 do
      if i < queue_count then
        if queue[i].admitted
           & (queue[i].forwarding -> queue[i].released)
           & (!queue[i].forwarding -> queue[i].written[0] & queue[i].written[1]) then
          remove_entry(i);
        end;
      end;
    end;

  end;
end;


-- PROPERTIES

function waiting(): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i: queue_index_t do
    if i < queue_count then
      if !queue[i].admitted then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "credits are conserved"
  credits + credits_pending + waiting() + slots_used() = SLOTS;

invariant "a waiting slot belongs to an open line and is not yet combined"
  forall s: slot_t do
    slots[s].valid & !slots[s].taken ->
      lines[slots[s].line].valid & slots[s].origin >= lines[slots[s].line].pointer
  end;

invariant "a line has at most one waiting fragment per origin"
  forall s: slot_t do forall t: slot_t do
    s != t & slots[s].valid & slots[t].valid & !slots[s].taken & !slots[t].taken
    & slots[s].line = slots[t].line
      -> slots[s].origin != slots[t].origin
  end end;

invariant "a ready slot is next for its line"
  forall s: slot_t do
    slots[s].valid & slots[s].ready ->
      slots[s].origin = lines[slots[s].line].pointer
  end;

function slots_not_next(): credit_t;
var n: credit_t;
begin
  n := 0;
  for s: slot_t do
    if slots[s].valid & !slots[s].taken then
      if slots[s].origin != next_origin(slots[s].address) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "words that are not next stay out of the held-back slots"
  !REVISION_B | !SLICE_RESERVES | slots_not_next() + RESERVED <= SLOTS;

invariant "an address has at most one open line"
  forall k: line_t do forall l: line_t do
    k != l & lines[k].valid & lines[l].valid -> lines[k].address != lines[l].address
  end end;

liveness "every started line is written"
  !CHECK_LIVENESS | forall a: address_t do !round_started(a) end;
