-- Link alignment in core cycles

-- One step is one clk_core cycle. A crossing is 3.75 cycles (15 quarter
-- cycles), so four crossings take 15 cycles and 5 decisions. A record is
-- visible to the read side 2 or 3 cycles after the cycle in which it was
-- written, and the write side sees a pop 4 cycles after a discard and 5
-- after a decision, the later end of each range.
const
  -- 1: links early by 3 and 4 crossings beside a link that stops
  -- 2: a minority late by 4 crossings after each re-acquisition
  -- 3: station 0's links masked beside the others, with CTRL.hold set and
  --    cleared at any cycle
  -- 4: groups of links that stop and return, as STOPS selects
  -- 5: a late link, unmasked while the aligner tracks, that may stop
  --    before it delivers T, beside a locked link that may lose records
  SCENARIO: 1;

  -- Rules of CTRL.hold in scenario 3
  -- 0: release 1.0, the hold stops every decision and discard
  -- 1: and the enabled FIFOs are held flushed after FLUSH_CYCLES held
  --    cycles, and the aligner acquires again at the release
  -- 2: the hold turns into a drain once a FIFO holds DRAIN_LEVEL records
  HOLD_RULES: 2;
  FLUSH_CYCLES: 23;
  DRAIN_LEVEL: 6;

  -- Clear the hold only after HOLD_SHORTEST held cycles (16 crossings, so
  -- that tags repeat) and unmask only inside it
  LONG_HOLD: false;
  HOLD_SHORTEST: 60;

  -- Also set the hold while the aligner acquires. Its FIFOs then fill to
  -- the age limit before the vote ends.
  HOLD_IN_ACQUISITION: false;

  -- 0: rules of the deskew revision
  -- 1: locked links empty at two decisions in a row are unlocked when they
  --    are fewer than the other locked links
  -- 2: and stale heads of unlocked links are discarded every cycle
  -- 3: and a head is fresh up to 11 ahead of L, which is forgotten after
  --    EXPIRY decisions without an issue
  -- 4: and crossing T is given up at the last of STALL_LIMIT stalled
  --    decisions in a row, and a head is discarded for its age
  -- 5: and while the aligner acquires, the FIFOs are trimmed to their
  --    newest records in the decision phase and the cycle before it, except
  --    the links that a running vote counted, and a vote starts only at a
  --    decision that begins in an acquisition with no vote running
  -- 6: and the trim keeps more records and takes no marked head, and the
  --    vote counts each link for its head, the records behind it and the
  --    record that it sends next
  CHANGES: 6;
  FRESH_LAST: 11;
  EXPIRY: 6;

  -- A decision stalls only when a locked link is empty at its start. Set
  -- to false for the first wording of release 1.4, which counted every
  -- tracking decision without an issue.
  STALL_NEEDS_EMPTY: true;

  -- Record age by the bounds alone: the age of a head in quarter cycles
  -- from its write to the end of the cycle before a decision phase. It may
  -- be discarded there from AGE_FIRST on, and is before it would pass
  -- AGE_LAST (40 clk_link and 6 clk_core cycles). AGE_FIRST lies 3 below
  -- 33 clk_link and 2 clk_core cycles, as in the step counter below.
  AGE_FIRST: 129;
  AGE_LAST: 174;

  -- Or by the step counter: a record is marked with the step of 30 quarter
  -- cycles in which it is written, and the read side sees the step of 1 or
  -- 2 cycles before. The steps start at any quarter cycle, so a record
  -- written in the last quarter cycle of a step can go at 129.
  AGE_STEPS: false;
  STEP: 30;
  AGE_STEPS_LIMIT: 5;
  STEP_START_FIRST: 0;
  STEP_START_LAST: 29;

  -- The trim takes the head of a FIFO that shows TRIM_BEFORE records in
  -- the cycle before a decision phase, or TRIM_AT in it. At level 5 it does
  -- so at MARKED_TRIM_BEFORE and MARKED_TRIM_AT, and also takes a head
  -- marked MARK_STEPS steps before the one that the read side sees. By the
  -- bounds the mark may take a head from MARK_FIRST quarter cycles of age
  -- and takes it past MARK_LAST, the oldest that the step counter keeps.
  TRIM_BEFORE: 4;
  TRIM_AT: 5;
  MARKED_TRIM_BEFORE: 2;
  MARKED_TRIM_AT: 3;
  MARK_STEPS: 2;
  MARK_FIRST: 39;
  MARK_LAST: 71;

  -- From level 6 the vote counts a link for the tag of its head, the next
  -- tag for each record behind it two cycles after the decision phase that
  -- starts the vote, up to VOTE_BEHIND, and one tag more for the record
  -- that it sends next. T is chosen in that cycle. Without VOTE_LATER the
  -- records are those of the cycle before the decision phase, and without
  -- VOTE_NEXT those visible at the decision with no tag more, as the
  -- earlier wordings of release 1.4.2 had it.
  VOTE_BEHIND: 3;
  VOTE_NEXT: true;
  VOTE_LATER: true;

  -- Take a start at an odd quarter cycle other than 15 as one a quarter
  -- cycle later. Where every lead is a whole number of crossings, every
  -- record is written at a multiple of 15 quarter cycles and the step is
  -- sampled at whole cycles, so the two behave the same.
  STEP_START_MERGED: false;

  -- Choose the lag of the step's synchronizer once for the run rather
  -- than at every step
  LAG_PER_RUN: false;

  LINK_COUNT: 4;
  DEPTH: 8;
  TAG_COUNT: 16;
  NEWER_LAST: 7;
  TRIGGER_LEVEL: 6;
  BACKLOG_LEVEL: 4;
  STALL_LIMIT: 10;
  VOTE_DECISIONS: 3;
  CYCLES: 15;
  CROSSING: 15;
  CROSSING_COUNT: 32;
  WINDOW: 60;
  VISIBLE_FIRST: 2;
  VISIBLE_LAST: 3;
  DISCARD_FREE: 4;
  DECISION_FREE: 5;
  FAULTS: 2;

  -- Also fail on a drop before the link has locked since the last
  -- acquisition
  ACQUISITION_CHECK: false;

  -- Keep the early links masked until the others are locked, so that they
  -- join in tracking rather than in an acquisition
  JOIN_LATE: true;

  -- Cycles within which every running link is locked again. The aligner
  -- keeps issuing, or a locked FIFO fills and drops a record.
  LOCK_CHECK: true;
  LOCK_LIMIT: 90;

  -- Cycles from the visible record that completes the quorum of fresh
  -- heads to the lock, and to the lock of a counted link that held T behind
  -- older records, outside a hold that meets an acquisition
  QUORUM_LOCK_CHECK: true;
  QUORUM_LOCK_LIMIT: 16;
  CATCH_UP_LOCK_LIMIT: 22;

  -- A vote watches the links from TIME_LINE quarter cycles (2 clk_link
  -- cycles) later to EARLY_KEPT (2 crossings) earlier than the latest
  -- counted link that it counts as holding T
  TIME_LINE: 7;
  EARLY_KEPT: 30;

  -- Write MASK in scenario 2
  MASK_FAULT: true;

  -- Groups of scenario 4
  -- 0: no link stops
  -- 1: link 0 stops at any cycle and returns at any later cycle
  -- 2: every link stops at once, link 1 one crossing after link 0, and all
  --    return together at any later cycle
  -- 3: link 1 comes up at any cycle beside link 0, and link 2 never sends
  STOPS: 1;
  WEIGHT_FIRST: 27;
  WEIGHT_SECOND: 9;
  WEIGHT_THIRD: 9;
  LEAD_FIRST: 0;
  LEAD_SECOND: 0;
  SPREAD_SECOND: 0;

  -- Fail on more than STALL_LIMIT stalled decisions in a row
  STALL_CHECK: true;

  -- Cycles (8 crossings) for which the order check remembers the last
  -- issued crossing. Crossing numbers repeat every 32 crossings, and a
  -- late copy inside the window comes within 5 crossings of the issue.
  ISSUED_MEMORY: 30;

  -- Leads in quarter cycles over the latest link: the link 3 crossings
  -- early, the range of the others' phases, and the majority of scenario 2
  LEAD_EARLY: 45;
  SPREAD_EARLY: 0;
  SPREAD_ON_TIME: 0;
  SPREAD_STOPPING: 0;
  LEAD_MAJORITY: 46;

  -- Leads in scenario 3: the 27 other links, and station 0's links, which
  -- are unmasked once at any cycle when they start masked
  LEAD_OTHERS: 0;
  SPREAD_OTHERS: 0;
  LEAD_STATION: 0;
  SPREAD_STATION: 15;
  STATION_MASKED: true;

  -- Lead in scenario 5 of the locked link over the late one, 2 to 2.93
  -- crossings
  LEAD_LOCKED: 30;
  SPREAD_LOCKED: 14;

type
  link_t: 0..LINK_COUNT - 1;
  tag_t: 0..TAG_COUNT - 1;
  crossing_t: 0..CROSSING_COUNT - 1;
  distance_t: 0..TAG_COUNT - 1;
  level_t: 0..DEPTH;
  slot_t: 0..DEPTH - 1;
  cycle_t: 0..CYCLES - 1;
  phase_t: 0..2;
  lead_t: 0..WINDOW;
  hidden_t: 0..VISIBLE_LAST;
  delay_t: 1..DECISION_FREE;
  free_t: 0..2;
  weight_t: 0..36;
  fault_t: 0..FAULTS;
  stall_t: 0..STALL_LIMIT;
  vote_t: 0..VOTE_DECISIONS;
  choice_t: 0..(1 << LINK_COUNT) - 1;
  aged_t: 0..(AGE_STEPS ? 0 : (1 << LINK_COUNT) - 1);
  lag_t: 0..(AGE_STEPS ? 1 : 0);
  span_t: 0..VOTE_BEHIND + 2;
  step_phase_t: (AGE_STEPS ? STEP_START_FIRST : 0)..(AGE_STEPS ? STEP_START_LAST : 0);

  fifo_t: record
    level: level_t;
    hidden: hidden_t;
    entry: array [slot_t] of crossing_t;
    freeing: array [delay_t] of free_t;
  end;

  source_t: record
    lead: lead_t;
    next: crossing_t;
    dead: boolean;
    lose: boolean;
    paused: boolean;
    stopping: boolean;
  end;

  link_state_t: enum { Locked, Seeking, Behind, Idle };

var
  now: cycle_t;
  decision_phase: phase_t;
  step_phase: step_phase_t;
  run_lag: lag_t;
  source: array [link_t] of source_t;
  fifo: array [link_t] of fifo_t;
  mask_register: array [link_t] of boolean;
  mask: array [link_t] of boolean;
  unmask_pending: boolean;
  link_reset: boolean;
  link_state: array [link_t] of link_state_t;
  was_empty: array [link_t] of boolean;
  expected_tag: tag_t;
  last_tag: tag_t;
  vote_left: vote_t;
  vote_tag: tag_t;
  stalled: stall_t;
  quiet: 0..EXPIRY;

  -- Observer state
  issued_crossing: crossing_t;
  issued_age: 0..ISSUED_MEMORY;
  reacquired: boolean;
  aligned: array [link_t] of boolean;
  just_issued: boolean;
  waiting: 0..LOCK_LIMIT;
  stall_run: stall_t;
  faults_left: fault_t;

  -- Links whose fresh head the running vote counted, those of them whose
  -- head showed its tag, unset once a hold stops one of its decisions, and
  -- the cycles since the visible fresh heads reached the quorum in an
  -- acquisition
  counted: array [link_t] of boolean;
  counted_tag: array [link_t] of boolean;
  quorum_wait: 0..CATCH_UP_LOCK_LIMIT;

  -- Links that a vote locked, watched for drops until the entry of their
  -- first pop after it is free at the write side, with the cycles left
  -- once they have popped
  room_left: array [link_t] of 1..DECISION_FREE + 1;

  -- Links that a vote watches from the choice of its tag, for a discard of a
  -- record of its tag or a later one and for drops, until the entry of
  -- their first pop into a crossing is free at the write side, and that
  -- tag
  kept_left: array [link_t] of 1..DECISION_FREE + 1;
  kept_tag: tag_t;

  -- Counted links that held T behind older records, until they lock, and
  -- counted heads, until they leave or the first crossing after the vote
  -- is issued. From level 6 a link held T also by its next record, but
  -- only where its records run on from its head without a gap, since the
  -- vote counts a link after a gap for tags that it does not hold.
  catching: array [link_t] of boolean;
  age_watch: array [link_t] of boolean;

  -- The newest record that the aligner discarded from each link while it
  -- acquired, since the last vote started
  discarded: array [link_t] of crossing_t;

  -- Links whose drops are not errors: until they are locked below the
  -- drain level for those not locked when a hold was set, every link after
  -- a stop in scenario 4, every link of the quorum configuration below
  -- level 5, and a link that has lost a record in scenario 5
  loss_allowed: array [link_t] of boolean;

  -- CTRL.hold, the drain and the held cycles of the first form
  hold: boolean;
  drain: boolean;
  held_cycles: 0..HOLD_SHORTEST;

-- Links of each scenario

function weight(i: link_t): weight_t;
begin
  if SCENARIO = 1 then
    return i = 0 ? 33 : 1;
  elsif SCENARIO = 2 then
    return i = 0 ? 28 : 8;
  elsif SCENARIO = 3 then
    return i = 0 ? 27 : 9;
  elsif SCENARIO = 5 then
    return 1;
  elsif i = 0 then
    return WEIGHT_FIRST;
  elsif i = 1 then
    return WEIGHT_SECOND;
  else
    return WEIGHT_THIRD;
  end;
end;

-- Each link's lead over the latest possible link, in quarter cycles
function lead_low(i: link_t): lead_t;
begin
  if SCENARIO = 1 then
    if i = 1 then return LEAD_EARLY; end;
    if i = 2 then return WINDOW; end;
    return 0;
  elsif SCENARIO = 2 then
    return i = 0 ? LEAD_MAJORITY : 0;
  elsif SCENARIO = 3 then
    return i = 0 ? LEAD_OTHERS : LEAD_STATION;
  elsif SCENARIO = 5 then
    return i = 0 ? LEAD_LOCKED : 0;
  elsif i = 0 then
    return LEAD_FIRST;
  else
    return i = 1 ? LEAD_SECOND : 0;
  end;
end;

function lead_high(i: link_t): lead_t;
begin
  if SCENARIO = 1 then
    if i = 1 then return LEAD_EARLY + SPREAD_EARLY; end;
    if i = 2 then return WINDOW; end;
    if i = 3 then return SPREAD_STOPPING; end;
    return SPREAD_ON_TIME;
  elsif SCENARIO = 2 then
    return i = 0 ? WINDOW : 0;
  elsif SCENARIO = 3 then
    return i = 0 ? LEAD_OTHERS + SPREAD_OTHERS : LEAD_STATION + SPREAD_STATION;
  elsif SCENARIO = 5 then
    return i = 0 ? LEAD_LOCKED + SPREAD_LOCKED : 0;
  elsif i = 0 then
    return LEAD_FIRST;
  else
    return i = 1 ? LEAD_SECOND + SPREAD_SECOND : 0;
  end;
end;

function starts_masked(i: link_t): boolean;
begin
  return (SCENARIO = 1 & JOIN_LATE & (i = 1 | i = 2)) |
    (SCENARIO = 3 & STATION_MASKED & i = 1) | (SCENARIO = 5 & i = 1);
end;

function may_stop(i: link_t): boolean;
begin
  return (SCENARIO = 1 | SCENARIO = 5) & i = LINK_COUNT - 1;
end;

function may_lose(i: link_t): boolean;
begin
  return (SCENARIO = 1 & i > 0) | (SCENARIO = 5 & i = 0);
end;

function starts_paused(i: link_t): boolean;
begin
  return SCENARIO = 4 & STOPS = 3 & i = 1;
end;

function never_sends(i: link_t): boolean;
begin
  return SCENARIO = 4 & STOPS = 3 & i = 2;
end;

function running(i: link_t): boolean;
begin
  return !mask[i] & !source[i].dead & !source[i].paused;
end;

-- The running links can acquire: at least one, and at least half of the
-- enabled links by weight
function quorum(): boolean;
var
  enabled_weight: weight_t;
  running_weight: weight_t;
begin
  enabled_weight := 0;
  running_weight := 0;
  for i: link_t do
    if !mask[i] then
      enabled_weight := enabled_weight + weight(i);
      if running(i) then
        running_weight := running_weight + weight(i);
      end;
    end;
  end;
  return running_weight > 0 & running_weight * 2 >= enabled_weight;
end;

-- Compare tags

function distance(tag: tag_t; base: tag_t): distance_t;
begin
  return (tag + TAG_COUNT - base) % TAG_COUNT;
end;

function is_older(tag: tag_t): boolean;
begin
  return distance(tag, expected_tag) > NEWER_LAST;
end;

function is_newer(tag: tag_t): boolean;
begin
  return distance(tag, expected_tag) >= 1 & distance(tag, expected_tag) <= NEWER_LAST;
end;

function is_fresh(tag: tag_t): boolean;
begin
  return isundefined(last_tag) |
    (distance(tag, last_tag) >= 1 &
     distance(tag, last_tag) <= (CHANGES >= 3 ? FRESH_LAST : NEWER_LAST));
end;

function visible(i: link_t): level_t;
begin
  return fifo[i].hidden > 0 ? fifo[i].level - 1 : fifo[i].level;
end;

function head(i: link_t): tag_t;
begin
  return fifo[i].entry[0] % TAG_COUNT;
end;

function is_locked(i: link_t): boolean;
begin
  return !mask[i] & link_state[i] = Locked;
end;

-- Record age

-- Quarter cycles from the write of a link's head to the end of this cycle.
-- The link writes crossing next at quarter cycle r of this cycle or later.
function head_age(i: link_t): 0..15 * CROSSING_COUNT;
begin
  return 15 * ((source[i].next + CROSSING_COUNT - fifo[i].entry[0]) % CROSSING_COUNT) + 4 -
    (10 * CROSSING - source[i].lead - 4 * now) % CROSSING;
end;

function age_check_cycle(): boolean;
begin
  return CHANGES >= 4 & (now + 1) % 3 = decision_phase;
end;

-- Steps from the mark of a link's head to the step that the read side
-- sees, which is that of the quarter cycle 8 or, with lag, 12 before the
-- end of this cycle
function head_steps(i: link_t; lag: lag_t): 0..15 * CROSSING_COUNT;
var
  age: -16..15 * CROSSING_COUNT;
  into_step: 0..STEP - 1;
begin
  age := head_age(i) - 8 - 4 * lag;
  into_step := (4 * now - 4 - 4 * lag - step_phase + 4 * STEP) % STEP;
  return age > into_step ? (age - into_step + STEP - 1) / STEP : 0;
end;

function aged_by_steps(i: link_t; lag: lag_t): boolean;
begin
  return AGE_STEPS & age_check_cycle() & fifo[i].level > 0 &
    head_steps(i, lag) >= AGE_STEPS_LIMIT;
end;

function may_age(i: link_t): boolean;
begin
  return !AGE_STEPS & age_check_cycle() & fifo[i].level > 0 & head_age(i) >= AGE_FIRST;
end;

-- The next check comes 12 quarter cycles later
function must_age(i: link_t): boolean;
begin
  return may_age(i) & head_age(i) + 12 > AGE_LAST;
end;

function tracking(): boolean;
begin
  return exists i: link_t do is_locked(i) end;
end;

-- A hold that has not turned into a drain stops decisions and discards
function held(): boolean;
begin
  return hold & !drain;
end;

-- The trim acts in the two cycles up to a decision phase while the
-- aligner acquires, but not while a hold stops the decisions or a link
-- reset holds the aligner. In the decision phase it takes the mask that
-- the decision applies, and a running vote keeps the heads that it
-- counted. The cheaper terms come first, since every rule of a cycle
-- evaluates these.
function trims(i: link_t): boolean;
begin
  return CHANGES >= 5 & now % 3 != (decision_phase + 1) % 3 &
    !(vote_left > 0 & counted[i]) &
    (now % 3 = decision_phase ? !mask_register[i] : !mask[i]) &
    !link_reset & !held() & !tracking();
end;

function marked_by_steps(i: link_t; lag: lag_t): boolean;
begin
  return AGE_STEPS & CHANGES = 5 & fifo[i].level > 0 & trims(i) &
    head_steps(i, lag) >= MARK_STEPS;
end;

function may_mark(i: link_t): boolean;
begin
  return !AGE_STEPS & CHANGES = 5 & fifo[i].level > 0 & trims(i) &
    head_age(i) >= MARK_FIRST;
end;

function must_mark(i: link_t): boolean;
begin
  return may_mark(i) & head_age(i) > MARK_LAST;
end;

-- The level of the trim, on the records visible in this cycle
function trim_level(): 0..DEPTH + 1;
begin
  if CHANGES = 5 then
    return now % 3 = decision_phase ? MARKED_TRIM_AT : MARKED_TRIM_BEFORE;
  end;
  return now % 3 = decision_phase ? TRIM_AT : TRIM_BEFORE;
end;

function crowded(i: link_t): boolean;
begin
  return CHANGES >= 5 & visible(i) >= trim_level() & trims(i);
end;

-- At least one and at least half of the enabled links by weight hold a
-- visible fresh head
function heads_quorum(): boolean;
var
  enabled_weight: weight_t;
  fresh_weight: weight_t;
begin
  enabled_weight := 0;
  fresh_weight := 0;
  for i: link_t do
    if !mask[i] then
      enabled_weight := enabled_weight + weight(i);
      if visible(i) > 0 & is_fresh(head(i)) then
        fresh_weight := fresh_weight + weight(i);
      end;
    end;
  end;
  return fresh_weight > 0 & fresh_weight * 2 >= enabled_weight;
end;

function enabled_flushed(i: link_t): boolean;
begin
  return !mask[i] & hold & HOLD_RULES = 1 & held_cycles >= FLUSH_CYCLES;
end;

-- FIFO

procedure pop(i: link_t; delay: delay_t);
begin
  assert visible(i) > 0 "pop from an empty FIFO";
  for s: slot_t do
    if s + 1 < fifo[i].level then
      fifo[i].entry[s] := fifo[i].entry[s + 1];
    end;
  end;
  undefine fifo[i].entry[fifo[i].level - 1];
  fifo[i].level := fifo[i].level - 1;
  fifo[i].freeing[delay] := fifo[i].freeing[delay] + 1;
  if !isundefined(room_left[i]) & room_left[i] > DECISION_FREE then
    room_left[i] := delay;
  end;
  undefine age_watch[i];
end;

-- Pop a head that goes into no crossing. A watched link keeps every record
-- from the voted crossing on.
procedure discard_head(i: link_t; delay: delay_t);
begin
  if !isundefined(kept_left[i]) then
    assert distance(head(i), kept_tag) > NEWER_LAST
      "record of the voted crossing or a later one discarded";
  end;
  if CHANGES >= 5 & !tracking() then
    discarded[i] := fifo[i].entry[0];
  end;
  pop(i, delay);
end;

-- Stop watching the links of the last vote
procedure end_watch();
begin
  undefine kept_left;
  undefine kept_tag;
  undefine catching;
  undefine age_watch;
end;

procedure flush(i: link_t);
begin
  fifo[i].level := 0;
  fifo[i].hidden := 0;
  undefine fifo[i].entry;
  for d: delay_t do
    fifo[i].freeing[d] := 0;
  end;
  undefine room_left[i];
  undefine kept_left[i];
  undefine catching[i];
  undefine age_watch[i];
  undefine discarded[i];
end;

function occupancy(i: link_t): 0..DEPTH + 10;
var
  count: 0..DEPTH + 10;
begin
  count := fifo[i].level;
  for d: delay_t do
    count := count + fifo[i].freeing[d];
  end;
  return count;
end;

procedure write_fifo(i: link_t; latency: hidden_t);
begin
  -- A masked FIFO keeps its records while a hold stops the flush. Once
  -- the flush runs, a record that would reach an empty masked FIFO is
  -- discarded at once.
  if mask[i] & fifo[i].level = 0 & !held() then
    return;
  end;
  if enabled_flushed(i) then
    return;
  end;
  assert occupancy(i) < DEPTH | mask[i] | !(aligned[i] | ACQUISITION_CHECK) |
    (held() & HOLD_RULES < 2) | loss_allowed[i]
    "record dropped at a full FIFO";
  assert occupancy(i) < DEPTH | mask[i] | isundefined(room_left[i])
    "record dropped at a full FIFO before the first crossing after the vote";
  assert occupancy(i) < DEPTH | mask[i] | isundefined(kept_left[i])
    "record dropped at a full FIFO after the vote started";
  if occupancy(i) = DEPTH then
    return;
  end;
  fifo[i].entry[fifo[i].level] := source[i].next;
  fifo[i].level := fifo[i].level + 1;
  fifo[i].hidden := latency;
end;

-- Acquisition

-- Tags that the vote counts for a link from its head on: the head and,
-- from level 6, the records behind it up to VOTE_BEHIND and the record that
-- it sends next
function vote_span(records: level_t): span_t;
var
  counted_records: level_t;
begin
  if CHANGES < 6 then
    return 1;
  end;
  counted_records := records;
  if counted_records > VOTE_BEHIND + 1 then
    counted_records := VOTE_BEHIND + 1;
  end;
  if counted_records = 0 then
    counted_records := 1;
  end;
  return VOTE_NEXT ? counted_records + 1 : counted_records;
end;

function holds(i: link_t; tag: tag_t; span: span_t): boolean;
begin
  return distance(tag, head(i)) < span;
end;

-- A counted link that has delivered every crossing since its head was
-- written, so that its records run on without a gap to the next one
function delivered(i: link_t): boolean;
begin
  return (fifo[i].entry[0] + fifo[i].level) % CROSSING_COUNT = source[i].next &
    forall s: slot_t do
      s >= fifo[i].level | fifo[i].entry[s] = (fifo[i].entry[0] + s) % CROSSING_COUNT
    end;
end;

-- Watch the running links from the time line of the latest counted link
-- that holds T to 2 crossings earlier. None of them has had its record of
-- T or a later one discarded. Links that can lose a record are left out.
procedure watch(var fresh: array [link_t] of boolean; var span: array [link_t] of span_t);
var
  latest: lead_t;
  voted: crossing_t;
  found: boolean;
  voted_found: boolean;
begin
  found := false;
  voted_found := false;
  for i: link_t do
    if fresh[i] & holds(i, vote_tag, span[i]) & (!found | source[i].lead < latest) then
      latest := source[i].lead;
      found := true;
    end;
    if fresh[i] & head(i) = vote_tag then
      voted := fifo[i].entry[0];
      voted_found := true;
    end;
  end;
  if !found | !voted_found then
    return;
  end;
  kept_tag := vote_tag;
  for i: link_t do
    if !mask[i] & !source[i].dead & !source[i].paused & !loss_allowed[i] &
       !(may_lose(i) & FAULTS > 0) &
       source[i].lead + TIME_LINE >= latest & source[i].lead <= latest + EARLY_KEPT then
      assert isundefined(discarded[i]) |
        ((voted + CROSSING_COUNT - discarded[i]) % CROSSING_COUNT > 0 &
         (voted + CROSSING_COUNT - discarded[i]) % CROSSING_COUNT < CROSSING_COUNT / 2)
        "record of the voted crossing or a later one discarded before the vote";
      kept_left[i] := DECISION_FREE + 1;
    end;
  end;
end;

-- Choose T over the links of the vote, with the records that each shows
procedure choose_tag(var fresh: array [link_t] of boolean; var seen: array [link_t] of level_t);
var
  enabled_weight: weight_t;
  best_heads: weight_t;
  head_weight: array [tag_t] of weight_t;
  hold_weight: array [tag_t] of weight_t;
  ranked: array [tag_t] of boolean;
  span: array [link_t] of span_t;
  widely_held: boolean;
begin
  enabled_weight := 0;
  for t: tag_t do
    head_weight[t] := 0;
    hold_weight[t] := 0;
  end;
  for i: link_t do
    span[i] := 0;
    if !mask[i] then
      enabled_weight := enabled_weight + weight(i);
      if fresh[i] then
        span[i] := vote_span(seen[i]);
        head_weight[head(i)] := head_weight[head(i)] + weight(i);
        for t: tag_t do
          if holds(i, t, span[i]) then
            hold_weight[t] := hold_weight[t] + weight(i);
          end;
        end;
      end;
    end;
  end;

  -- rank by heads the tags that half the enabled links hold, or all tags
  widely_held := exists t: tag_t do hold_weight[t] * 2 >= enabled_weight end;
  best_heads := 0;
  for t: tag_t do
    ranked[t] := !widely_held | hold_weight[t] * 2 >= enabled_weight;
    if ranked[t] & head_weight[t] > best_heads then
      best_heads := head_weight[t];
    end;
  end;

  -- break a tie by the lowest link whose head shows a tied tag
  for i: link_t do
    if isundefined(vote_tag) & fresh[i] & ranked[head(i)] & head_weight[head(i)] = best_heads then
      vote_tag := head(i);
    end;
  end;
  assert !isundefined(vote_tag) "vote finds no head of a ranked tag";

  -- count the heads and the links that catch up, and watch the links
  if CHANGES >= 5 then
    for i: link_t do
      counted[i] := !mask[i] & fresh[i];
      counted_tag[i] := counted[i] & head(i) = vote_tag;
      if counted[i] & (CHANGES < 6 | delivered(i)) then
        age_watch[i] := true;
      end;
      if counted[i] & head(i) != vote_tag & holds(i, vote_tag, span[i]) &
         ((CHANGES >= 6 & delivered(i)) |
          exists s: slot_t do s > 0 & s < visible(i) & fifo[i].entry[s] % TAG_COUNT = vote_tag end) then
        catching[i] := true;
      end;
    end;
    watch(fresh, span);
    undefine discarded;
  end;
end;

-- Start a vote where the fresh heads reach the quorum. From level 6 it
-- counts the records later, and only the counted links are set here.
procedure start_vote(var fresh: array [link_t] of boolean; var shown: array [link_t] of level_t);
var
  enabled_weight: weight_t;
  fresh_weight: weight_t;
  seen: array [link_t] of level_t;
begin
  enabled_weight := 0;
  fresh_weight := 0;
  for i: link_t do
    if !mask[i] then
      enabled_weight := enabled_weight + weight(i);
      if fresh[i] then
        fresh_weight := fresh_weight + weight(i);
      end;
    end;
  end;
  if fresh_weight = 0 | fresh_weight * 2 < enabled_weight then
    return;
  end;
  vote_left := VOTE_DECISIONS;

  if CHANGES >= 6 & VOTE_LATER then
    for i: link_t do
      counted[i] := !mask[i] & fresh[i];
    end;
    return;
  end;

  for i: link_t do
    seen[i] := VOTE_NEXT ? shown[i] : visible(i);
  end;
  choose_tag(fresh, seen);
end;

-- A link whose head the trim takes in this decision phase does not take
-- part. A vote starts only where the decision began in an acquisition with
-- no vote running.
procedure acquire(var withheld: array [link_t] of boolean; may_start: boolean;
                  var shown: array [link_t] of level_t);
var
  fresh: array [link_t] of boolean;
  locked_count: 0..LINK_COUNT;
begin
  stalled := 0;
  undefine expected_tag;

  -- discard the heads that are not fresh
  for i: link_t do
    fresh[i] := false;
    if !mask[i] & visible(i) > 0 then
      if is_fresh(head(i)) then
        fresh[i] := !withheld[i];
      elsif CHANGES < 2 then
        discard_head(i, DECISION_FREE);
      end;
    end;
  end;

  if vote_left = 0 then
    if may_start | CHANGES < 5 then
      start_vote(fresh, shown);
    end;
    return;
  end;

  vote_left := vote_left - 1;
  if vote_left > 0 then
    return;
  end;

  -- end the vote
  reacquired := true;
  expected_tag := vote_tag;
  undefine vote_tag;
  locked_count := 0;
  for i: link_t do
    if !mask[i] then
      if fresh[i] & head(i) = expected_tag then
        link_state[i] := Locked;
        aligned[i] := true;
        locked_count := locked_count + 1;
      else
        link_state[i] := Seeking;
      end;
    end;
  end;
  assert locked_count > 0 | CHANGES >= 4 "vote ends with no head of its tag";

  -- Every link whose counted head showed T locks, and the links that lock
  -- are watched until their first pop is free at the write side, except
  -- those that a hold may leave with a full FIFO
  for i: link_t do
    if !isundefined(counted_tag[i]) then
      assert !counted_tag[i] | link_state[i] = Locked "counted link not locked by its vote";
      if is_locked(i) & !loss_allowed[i] then
        room_left[i] := DECISION_FREE + 1;
      end;
    end;
  end;
  undefine counted;
  undefine counted_tag;

  -- So does every other link whose head shows T, outside a hold, a drain
  -- or a mask write
  if CHANGES >= 6 & !isundefined(quorum_wait) then
    for i: link_t do
      assert mask[i] | visible(i) = 0 | head(i) != expected_tag | link_state[i] = Locked
        "link whose head shows T not locked by the vote";
    end;
  end;

  -- A vote that locks no link leaves nothing to watch
  if locked_count = 0 then
    end_watch();
  end;
end;

-- Tracking rules 1 to 5

-- Give up crossing T: the locked heads equal to T are discarded and every
-- locked link is unlocked
procedure give_up(var equal: array [link_t] of boolean);
begin
  for i: link_t do
    aligned[i] := false;
    if is_locked(i) then
      assert !drain "locked link unlocked in a drain";
      if equal[i] then
        discard_head(i, DECISION_FREE);
      end;
      link_state[i] := Seeking;
    end;
  end;
  stalled := 0;
  undefine expected_tag;
end;

procedure track(var empty_before: array [link_t] of boolean);
var
  level: array [link_t] of level_t;
  older: array [link_t] of boolean;
  equal: array [link_t] of boolean;
  newer: array [link_t] of boolean;
  state: array [link_t] of link_state_t;
  unlocked: array [link_t] of boolean;
  discard: array [link_t] of boolean;
  popped_locked: boolean;
  ready: boolean;
  backlog_weight: weight_t;
  rest_weight: weight_t;
  silent_weight: weight_t;
  unlock_backlog: boolean;
  filled: boolean;
  crossing: crossing_t;
  stalling: boolean;
begin
  for i: link_t do
    level[i] := mask[i] ? 0 : visible(i);
    older[i] := false;
    equal[i] := false;
    newer[i] := false;
    unlocked[i] := false;
    discard[i] := false;
    if !mask[i] then
      state[i] := link_state[i];
    end;
    if level[i] > 0 then
      older[i] := is_older(head(i));
      newer[i] := is_newer(head(i));
      equal[i] := head(i) = expected_tag;
    end;
  end;

  -- rule 1 before release 1.4: release every locked link after a long
  -- silence of all of them
  if CHANGES < 4 then
    if forall i: link_t do !is_locked(i) | level[i] = 0 end then
      if stalled + 1 = STALL_LIMIT then
        give_up(equal);
        return;
      end;
      stalled := stalled + 1;
    else
      stalled := 0;
    end;
  end;

  -- Rules 1 to 3 act on the copied states, so that the give-up of rule 1
  -- can still see whether rule 4 would issue. The decision stalls if it
  -- issues nothing and a locked link is empty at its start, before rule 1
  -- releases any silent link.
  stalling := !STALL_NEEDS_EMPTY |
    exists i: link_t do is_locked(i) & level[i] = 0 end;

  -- rule 1: release silent locked links when they are the fewer
  if CHANGES > 0 then
    silent_weight := 0;
    rest_weight := 0;
    for i: link_t do
      if is_locked(i) then
        if level[i] = 0 & empty_before[i] then
          silent_weight := silent_weight + weight(i);
        else
          rest_weight := rest_weight + weight(i);
        end;
      end;
    end;
    if silent_weight > 0 & silent_weight < rest_weight then
      for i: link_t do
        if is_locked(i) & level[i] = 0 & empty_before[i] then
          state[i] := Seeking;
          unlocked[i] := true;
        end;
      end;
    end;
  end;

  -- rule 2: discard older heads, those of unlocked links between decisions
  popped_locked := false;
  for i: link_t do
    if older[i] then
      if state[i] = Locked then
        discard[i] := true;
        popped_locked := true;
      elsif CHANGES < 2 then
        discard[i] := true;
      end;
      if state[i] = Seeking then
        state[i] := Behind;
      end;
    end;
  end;

  -- rule 3: give up a catch-up and split off a group
  if exists i: link_t do !mask[i] & state[i] = Locked & level[i] >= TRIGGER_LEVEL end then
    for i: link_t do
      if !mask[i] & state[i] = Behind then
        state[i] := Idle;
      end;
    end;
    if exists i: link_t do !mask[i] & state[i] = Locked & level[i] = 0 end then
      backlog_weight := 0;
      rest_weight := 0;
      for i: link_t do
        if !mask[i] & state[i] = Locked then
          if level[i] >= BACKLOG_LEVEL then
            backlog_weight := backlog_weight + weight(i);
          else
            rest_weight := rest_weight + weight(i);
          end;
        end;
      end;
      unlock_backlog := backlog_weight < rest_weight;
      for i: link_t do
        if !mask[i] & state[i] = Locked then
          if (unlock_backlog & level[i] >= BACKLOG_LEVEL) |
             (!unlock_backlog & level[i] = 0) then
            state[i] := Seeking;
            unlocked[i] := true;
          end;
        end;
      end;
    end;
  end;

  -- rule 4: ready to issue
  ready := !popped_locked & forall i: link_t do
    mask[i] |
    ((state[i] != Locked | (level[i] > 0 & !older[i])) &
     (state[i] != Behind | equal[i]))
  end;

  -- rule 1: give up crossing T at the last of STALL_LIMIT stalled decisions
  if CHANGES >= 4 & !ready & stalling & stalled + 1 = STALL_LIMIT then
    assert SCENARIO = 4 | exists i: link_t do is_locked(i) & source[i].dead end
      "crossing given up while every locked link sends";
    give_up(equal);
    return;
  end;

  -- apply rules 1 to 3
  for i: link_t do
    if !mask[i] then
      if unlocked[i] then
        assert !drain "locked link unlocked in a drain";
      end;
      link_state[i] := state[i];
      if discard[i] then
        discard_head(i, DECISION_FREE);
      end;
    end;
  end;

  -- rule 4: issue
  if ready then
    filled := false;
    for i: link_t do
      if !mask[i] & !unlocked[i] & equal[i] then
        link_state[i] := Locked;
        aligned[i] := true;
        if filled then
          assert fifo[i].entry[0] = crossing "records of two crossings merged";
        end;
        assert SCENARIO != 3 |
          (source[i].next + CROSSING_COUNT - fifo[i].entry[0]) % CROSSING_COUNT < TAG_COUNT
          "record from before a hold issued";
        filled := true;
        crossing := fifo[i].entry[0];
        pop(i, DECISION_FREE);
        if !isundefined(kept_left[i]) & kept_left[i] > DECISION_FREE then
          kept_left[i] := DECISION_FREE;
        end;
      end;
    end;
    undefine age_watch;
    if filled & !isundefined(issued_crossing) then
      if reacquired then
        assert (crossing + CROSSING_COUNT - issued_crossing) % CROSSING_COUNT < CROSSING_COUNT / 2 &
          crossing != issued_crossing "crossing issued twice";
      else
        assert (issued_crossing + 1) % CROSSING_COUNT = crossing "issued crossings out of order";
      end;
    end;
    if filled then
      reacquired := false;
      issued_crossing := crossing;
      issued_age := 0;
    end;

    -- A crossing that no link fills follows the last one in scenario 3,
    -- where a hold that meets an acquisition can drop a record of every
    -- enabled link, in scenario 4, where every locked head can be discarded
    -- for its age, and in scenario 5, where the only locked link can lose
    -- its record
    if !filled & SCENARIO >= 3 & !isundefined(issued_crossing) then
      issued_crossing := (issued_crossing + 1) % CROSSING_COUNT;
      issued_age := 0;
    end;
    quiet := 0;
    if CHANGES >= 4 then
      stalled := 0;
    end;
    just_issued := true;
    last_tag := expected_tag;
    expected_tag := (expected_tag + 1) % TAG_COUNT;
    return;
  end;
  if CHANGES >= 4 then
    stalled := stalling ? stalled + 1 : 0;
  end;

  -- rule 5: lock without a pop
  for i: link_t do
    if !mask[i] & !unlocked[i] then
      if link_state[i] != Locked & equal[i] then
        link_state[i] := Locked;
        aligned[i] := true;
      elsif link_state[i] = Behind & newer[i] then
        link_state[i] := Seeking;
      end;
    end;
  end;
end;

-- Forget L after a long time without an issue. The count runs on the
-- decision phase, also while a link reset holds the decisions.
procedure age_last_tag();
begin
  if CHANGES >= 3 & !just_issued & !isundefined(last_tag) then
    if quiet + 1 = EXPIRY then
      undefine last_tag;
      quiet := 0;
    else
      quiet := quiet + 1;
    end;
  end;
end;

procedure decide(var withheld: array [link_t] of boolean; var shown: array [link_t] of level_t);
var
  mask_changed: boolean;
  empty_before: array [link_t] of boolean;
  tracked: boolean;
  locked_empty: boolean;
  acquiring: boolean;
begin
  acquiring := !tracking() & vote_left = 0;
  mask_changed := false;
  for i: link_t do
    if mask_register[i] != mask[i] then
      mask_changed := true;
      mask[i] := mask_register[i];
      aligned[i] := false;
      if mask[i] then
        undefine link_state[i];
        flush(i);
      else
        link_state[i] := Seeking;
      end;
    end;
  end;

  -- A mask change abandons a running vote
  if mask_changed then
    vote_left := 0;
    undefine vote_tag;
    undefine counted;
    undefine counted_tag;
    undefine quorum_wait;
    end_watch();
  end;

  for i: link_t do
    empty_before[i] := was_empty[i];
    was_empty[i] := CHANGES > 0 & !mask[i] & visible(i) = 0;
  end;

  locked_empty := exists i: link_t do is_locked(i) & visible(i) = 0 end;
  tracked := tracking();
  if tracked then
    track(empty_before);
  else
    acquire(withheld, acquiring, shown);
  end;

  age_last_tag();

  -- count stalled decisions
  if STALL_CHECK then
    if tracked & locked_empty & !just_issued then
      assert stall_run < STALL_LIMIT "more than 10 stalled decisions in a row";
      stall_run := stall_run + 1;
    else
      stall_run := 0;
    end;
  end;

  -- An idle link can still lock in the decision that made it idle. In
  -- scenario 4 a link that joins behind a backlog may stay idle.
  for i: link_t do
    assert mask[i] | source[i].dead | source[i].paused |
      (SCENARIO = 4 & loss_allowed[i]) | link_state[i] != Idle
      "link inside the window left idle";
  end;
end;

-- Discard of stale heads between decisions

procedure discard_stale(var popped: array [link_t] of boolean);
begin
  for i: link_t do
    if !popped[i] & !mask[i] & visible(i) > 0 then
      if tracking() then
        if link_state[i] != Locked & is_older(head(i)) then
          discard_head(i, DISCARD_FREE);
          if link_state[i] = Seeking then
            link_state[i] := Behind;
          end;
        end;
      elsif !is_fresh(head(i)) then
        discard_head(i, DISCARD_FREE);
      end;
    end;
  end;
end;

-- Acquire again at the release of a hold in the first form

procedure restart_acquisition();
begin
  for i: link_t do
    aligned[i] := false;
    was_empty[i] := false;
    if !mask[i] then
      link_state[i] := Seeking;
    end;
  end;
  undefine expected_tag;
  vote_left := 0;
  undefine vote_tag;
  undefine counted;
  undefine counted_tag;
  undefine room_left;
  end_watch();
  stalled := 0;
  stall_run := 0;
end;

-- Initial state

procedure clear_aligner();
begin
  for i: link_t do
    flush(i);
    if mask[i] then
      undefine link_state[i];
    end;
  end;
  restart_acquisition();
end;

-- Rotate every crossing and tag so that link 0 sends crossing 0 next.
-- Rules compare them modulo their range only, so the rotated state behaves
-- the same.
function rotate(value: crossing_t; shift: crossing_t; range: 1..CROSSING_COUNT): crossing_t;
begin
  return (value + CROSSING_COUNT - shift) % range;
end;

procedure normalize();
var
  shift: crossing_t;
begin
  shift := source[0].next;
  for i: link_t do
    source[i].next := rotate(source[i].next, shift, CROSSING_COUNT);
    for s: slot_t do
      if s < fifo[i].level then
        fifo[i].entry[s] := rotate(fifo[i].entry[s], shift, CROSSING_COUNT);
      end;
    end;
  end;
  if !isundefined(expected_tag) then
    expected_tag := rotate(expected_tag, shift, TAG_COUNT);
  end;
  if !isundefined(last_tag) then
    last_tag := rotate(last_tag, shift, TAG_COUNT);
  end;
  if !isundefined(vote_tag) then
    vote_tag := rotate(vote_tag, shift, TAG_COUNT);
  end;
  if !isundefined(kept_tag) then
    kept_tag := rotate(kept_tag, shift, TAG_COUNT);
  end;
  for i: link_t do
    if !isundefined(discarded[i]) then
      discarded[i] := rotate(discarded[i], shift, CROSSING_COUNT);
    end;
  end;
  if !isundefined(issued_crossing) then
    issued_crossing := rotate(issued_crossing, shift, CROSSING_COUNT);
  end;
end;

-- A link writes the record of crossing c in the cycle that holds quarter
-- cycle 15c - lead.
function writes(i: link_t): boolean;
begin
  return (10 * CROSSING - source[i].lead - 4 * now) % CROSSING <= 3;
end;

ruleset phase: phase_t; offset0: 0..CROSSING; offset1: 0..CROSSING;
        offset2: 0..(LINK_COUNT > 2 ? CROSSING : 0);
        offset3: 0..(LINK_COUNT > 3 ? CROSSING : 0); first_step: step_phase_t;
        start_lag: 0..(LAG_PER_RUN ? 1 : 0) do
  startstate
  var
    offset: array [0..3] of 0..CROSSING;
  begin
    offset[0] := offset0;
    offset[1] := offset1;
    offset[2] := offset2;
    offset[3] := offset3;
    now := 0;
    decision_phase := phase;
    step_phase := first_step;
    run_lag := start_lag;
    if STEP_START_MERGED & first_step % 2 = 1 & first_step != CROSSING then
      step_phase := (first_step + 1) % STEP;
    end;
    for i: link_t do
      source[i].lead := lead_low(i);
      if lead_low(i) + offset[i] <= lead_high(i) then
        source[i].lead := lead_low(i) + offset[i];
      end;
      source[i].next := (source[i].lead + CROSSING - 1) / CROSSING;
      source[i].dead := never_sends(i);
      source[i].lose := false;
      source[i].paused := starts_paused(i);
      source[i].stopping := false;
      mask_register[i] := starts_masked(i);
      mask[i] := starts_masked(i);
    end;
    unmask_pending := false;
    link_reset := false;
    clear_aligner();
    undefine last_tag;
    quiet := 0;
    undefine issued_crossing;
    issued_age := 0;
    reacquired := false;
    just_issued := false;
    waiting := 0;
    undefine quorum_wait;
    faults_left := FAULTS;
    hold := false;
    drain := false;
    undefine held_cycles;
    for i: link_t do
      loss_allowed[i] := CHANGES < 5 & exists j: link_t do starts_paused(j) end;
    end;
    normalize();
  end;
end;

-- One core cycle

-- Counted links that held T behind older records and have not locked
function catching_up(): boolean;
begin
  return exists i: link_t do
    !isundefined(catching[i]) & !mask[i] & link_state[i] != Locked
  end;
end;

-- A head inside the bounds of its age or of its mark is discarded for a
-- choice of links. The later visibility is chosen only for the links that
-- write a record in this cycle, and the lag of the step's synchronizer only
-- where it changes a discard, since other choices repeat a successor.
ruleset late: choice_t; aged: aged_t; lag: lag_t do
  rule "cycle"
    forall i: link_t do
      (((late >> i) & 1) = 0 |
       (writes(i) & !source[i].dead & !source[i].paused & !source[i].lose & !link_reset)) &
      (((aged >> i) & 1) = 0 | (may_age(i) & head_age(i) + 12 <= AGE_LAST) |
       (may_mark(i) & head_age(i) <= MARK_LAST))
    end &
    (LAG_PER_RUN ? lag = run_lag :
     lag = 0 | exists i: link_t do
       aged_by_steps(i, 0) != aged_by_steps(i, 1) |
       marked_by_steps(i, 0) != marked_by_steps(i, 1)
     end)
  ==>
  var
    before: array [link_t] of level_t;
    shown: array [link_t] of level_t;
    popped: array [link_t] of boolean;
    too_old: array [link_t] of boolean;
    marked: array [link_t] of boolean;
    trimmed: array [link_t] of boolean;
    counting: array [link_t] of boolean;
    levels: array [link_t] of level_t;
    full: boolean;
  begin
    just_issued := false;
    for i: link_t do
      too_old[i] := must_age(i) | (((aged >> i) & 1) = 1 & may_age(i)) | aged_by_steps(i, lag);
      marked[i] := must_mark(i) | (((aged >> i) & 1) = 1 & may_mark(i)) | marked_by_steps(i, lag);
    end;

    -- The step counter discards within the bounds
    for i: link_t do
      if AGE_STEPS & age_check_cycle() & fifo[i].level > 0 then
        assert too_old[i] -> head_age(i) >= AGE_FIRST "head discarded before its age";
        assert !too_old[i] -> head_age(i) + 12 <= AGE_LAST "head kept past its age";
      end;
      if AGE_STEPS & CHANGES = 5 & fifo[i].level > 0 & trims(i) then
        assert marked[i] -> head_age(i) >= MARK_FIRST "head trimmed before its mark";
        assert !marked[i] -> head_age(i) <= MARK_LAST "marked head kept";
      end;
    end;

    -- records become visible and freed entries reach the write side
    for i: link_t do
      shown[i] := visible(i);
      if fifo[i].hidden > 0 then
        fifo[i].hidden := fifo[i].hidden - 1;
      end;
      for d: delay_t do
        if d < DECISION_FREE then
          fifo[i].freeing[d] := fifo[i].freeing[d + 1];
        else
          fifo[i].freeing[d] := 0;
        end;
      end;
      if !isundefined(room_left[i]) & room_left[i] <= DECISION_FREE then
        if room_left[i] = 1 then
          undefine room_left[i];
        else
          room_left[i] := room_left[i] - 1;
        end;
      end;
      if !isundefined(kept_left[i]) & kept_left[i] <= DECISION_FREE then
        if kept_left[i] = 1 then
          undefine kept_left[i];
        else
          kept_left[i] := kept_left[i] - 1;
        end;
      end;
    end;

    -- count the records behind the heads of a vote that started two
    -- cycles ago, before this cycle's discards
    if CHANGES >= 6 & VOTE_LATER & vote_left = VOTE_DECISIONS & isundefined(vote_tag) &
       now % 3 = (decision_phase + 2) % 3 then
      for i: link_t do
        counting[i] := !isundefined(counted[i]) & counted[i] & !mask[i] & visible(i) > 0;
        levels[i] := visible(i);
      end;
      choose_tag(counting, levels);
    end;

    -- trim the heads marked back or with records behind them
    for i: link_t do
      trimmed[i] := marked[i] | crowded(i);
    end;

    -- sample the drain level
    full := hold & exists i: link_t do visible(i) >= DRAIN_LEVEL end;

    -- count the cycles since the visible fresh heads reached the quorum,
    -- and on while a link that held T behind older records catches up
    if CHANGES >= 5 & QUORUM_LOCK_CHECK & !HOLD_IN_ACQUISITION then
      if link_reset | held() | (tracking() ? !catching_up() : !heads_quorum()) then
        undefine quorum_wait;
      elsif !isundefined(quorum_wait) then
        quorum_wait := quorum_wait + 1;
      elsif !tracking() then
        quorum_wait := 0;
      end;
    end;

    -- decide on the heads of this cycle. A hold that stops a decision
    -- lets the age limit take the heads that a running vote counted.
    for i: link_t do
      before[i] := fifo[i].level;
    end;
    if now % 3 = decision_phase & (link_reset | held()) then
      age_last_tag();
      undefine counted_tag;
      undefine age_watch;
    elsif now % 3 = decision_phase then
      decide(trimmed, shown);
      if unmask_pending & forall j: link_t do mask[j] end then
        unmask_pending := false;
        for j: link_t do
          mask_register[j] := false;
        end;
      end;
    end;

    -- check the locks against their bounds after the quorum
    for i: link_t do
      if is_locked(i) then
        undefine catching[i];
      end;
    end;
    if !isundefined(quorum_wait) then
      assert tracking() | quorum_wait < QUORUM_LOCK_LIMIT "no lock within the bound after the quorum";
      assert !catching_up() | quorum_wait < CATCH_UP_LOCK_LIMIT
        "link that held T behind older records not locked within the bound";
      if tracking() & !catching_up() then
        undefine quorum_wait;
      end;
    end;

    -- discard heads for their age, also in a hold, in a cycle without a
    -- decision, and trimmed heads
    for i: link_t do
      if too_old[i] then
        assert isundefined(age_watch[i]) "counted head discarded for its age before the first crossing after the vote";
      end;

      -- drop the vote check of a counted link that no age watch covers
      if too_old[i] & CHANGES >= 6 & !isundefined(counted_tag[i]) then
        undefine counted_tag[i];
      end;
      if too_old[i] | (trimmed[i] & !mask[i] & fifo[i].level = before[i] & visible(i) > 0) then
        discard_head(i, DISCARD_FREE);
      end;
      popped[i] := fifo[i].level < before[i];
    end;

    -- discard stale heads of unlocked links
    if CHANGES >= 2 & !held() then
      discard_stale(popped);
    end;

    -- flush masked FIFOs that a hold has filled
    for i: link_t do
      if mask[i] & !held() & !popped[i] & visible(i) > 0 then
        pop(i, DISCARD_FREE);
      end;
    end;
    if forall i: link_t do isundefined(kept_left[i]) end then
      undefine kept_tag;
    end;

    -- Unmask the early links once the enabled FIFOs have drained after the
    -- acquisition, those of links that still catch up included. Tags are
    -- compared with T, which trails the newest record by the backlog, so a
    -- link early by 4 crossings that joins behind a backlog of 4 records
    -- shows heads 8 ahead of T, which count as older.
    if SCENARIO = 1 & tracking() & forall j: link_t do mask[j] | visible(j) <= 1 end then
      for j: link_t do
        if starts_masked(j) & mask_register[j] then
          mask_register[j] := false;
        end;
      end;
    end;

    -- write the records of this cycle
    for i: link_t do
      if writes(i) then
        if !source[i].dead & !source[i].paused & !source[i].lose & !link_reset then
          write_fifo(i, ((late >> i) & 1) = 1 ? VISIBLE_LAST : VISIBLE_FIRST);
        end;
        if source[i].stopping then
          source[i].stopping := false;
          source[i].paused := true;
        end;
        source[i].lose := false;
        source[i].next := (source[i].next + 1) % CROSSING_COUNT;
      end;
    end;

    -- turn the hold into a drain, or count it in the first form
    if HOLD_RULES = 2 & full then
      drain := true;
    end;
    if (HOLD_RULES = 1 | LONG_HOLD) & hold &
       held_cycles < (LONG_HOLD ? HOLD_SHORTEST : FLUSH_CYCLES) then
      held_cycles := held_cycles + 1;
      if HOLD_RULES = 1 & held_cycles = FLUSH_CYCLES then
        for i: link_t do
          if !mask[i] then
            flush(i);
          end;
        end;
      end;
    end;

    -- A link that was not locked when the hold was set can lock with a
    -- full FIFO and drop records until it is below the drain level again,
    -- with its head at most 6 crossings before its next record. A stop of
    -- most links lets the others drop records for good, and so do lost
    -- records beside a link that holds issue back.
    for i: link_t do
      if !hold & is_locked(i) & occupancy(i) < DRAIN_LEVEL & SCENARIO < 4 &
         (fifo[i].level = 0 |
          (source[i].next + CROSSING_COUNT - fifo[i].entry[0]) % CROSSING_COUNT <= 6) then
        loss_allowed[i] := false;
      end;
    end;

    now := (now + 1) % CYCLES;
    normalize();

    -- forget the last issued tag of the order check
    if !isundefined(issued_crossing) then
      if issued_age + 1 = ISSUED_MEMORY then
        undefine issued_crossing;
        issued_age := 0;
      else
        issued_age := issued_age + 1;
      end;
    end;

    -- count the cycles that a running link stays unlocked while the
    -- running links can acquire, not those of a hold
    if !held() then
      if LOCK_CHECK & !link_reset & quorum() &
         exists i: link_t do running(i) & link_state[i] != Locked end then
        waiting := waiting + 1;
      else
        waiting := 0;
      end;
    end;
  end;
end;

-- Faults

ruleset i: link_t do

  -- A stop or a lost record ends the watch of the last vote, since the
  -- links then no longer deliver every crossing
  rule "link stops"
    may_stop(i) & !source[i].dead & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    source[i].dead := true;
    end_watch();
  end;

  rule "next record lost"
    may_lose(i) & !source[i].dead & !source[i].lose & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    source[i].lose := true;
    end_watch();
    if SCENARIO = 5 then
      loss_allowed[i] := true;
    end;
  end;

end;

-- Mask every link and clear the mask again after the decision that applies
-- it, so that no link is locked and all of them acquire together
rule "every link masked for one decision"
  SCENARIO = 2 & MASK_FAULT & faults_left > 0 & !unmask_pending
==>
begin
  faults_left := faults_left - 1;
  unmask_pending := true;
  for i: link_t do
    mask_register[i] := true;
  end;
end;

-- Stops of scenario 4. A stopped link loses its records, and one that
-- returns sends on its own time line again.
procedure stop_links();
begin
  faults_left := faults_left - 1;
  end_watch();
  for i: link_t do
    loss_allowed[i] := true;
  end;
end;

rule "link 0 stops"
  SCENARIO = 4 & STOPS = 1 & faults_left > 0 & !source[0].paused
==>
begin
  stop_links();
  source[0].paused := true;
end;

rule "link 0 returns"
  SCENARIO = 4 & STOPS = 1 & source[0].paused
==>
begin
  source[0].paused := false;
end;

-- Link 1 sends the crossing after link 0's last record and then stops
rule "every link stops"
  SCENARIO = 4 & STOPS = 2 & faults_left > 0 & !source[0].paused & !source[1].paused
==>
begin
  stop_links();
  source[0].paused := true;
  if source[1].next = source[0].next then
    source[1].stopping := true;
  else
    source[1].paused := true;
  end;
end;

rule "every link returns"
  SCENARIO = 4 & STOPS = 2 & source[0].paused & source[1].paused
==>
begin
  source[0].paused := false;
  source[1].paused := false;
end;

rule "link 1 comes up"
  SCENARIO = 4 & STOPS = 3 & source[1].paused
==>
begin
  source[1].paused := false;
end;

rule "link reset"
  SCENARIO = 2 & faults_left > 0 & !link_reset
==>
begin
  faults_left := faults_left - 1;
  link_reset := true;
  clear_aligner();
end;

rule "link reset released"
  link_reset
==>
begin
  link_reset := false;
end;

-- The step counter starts again at the core reset
ruleset first_step: step_phase_t do
rule "core reset"
  SCENARIO = 2 & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  step_phase := first_step;
  unmask_pending := false;
  link_reset := false;
  for i: link_t do
    mask_register[i] := false;
    mask[i] := false;
  end;
  clear_aligner();
  undefine last_tag;
  quiet := 0;
  undefine issued_crossing;
  issued_age := 0;
end;
end;

-- Hold and unmask

rule "hold set"
  SCENARIO = 3 & faults_left > 0 & !hold & (HOLD_IN_ACQUISITION | tracking())
==>
begin
  faults_left := faults_left - 1;
  hold := true;
  undefine room_left;
  end_watch();
  for i: link_t do
    if !is_locked(i) then
      loss_allowed[i] := true;
    end;
  end;
  if HOLD_RULES = 1 | LONG_HOLD then
    held_cycles := 0;
  end;
end;

rule "hold cleared"
  hold & (!LONG_HOLD | held_cycles >= HOLD_SHORTEST)
==>
begin
  if HOLD_RULES = 1 & held_cycles >= FLUSH_CYCLES then
    restart_acquisition();
  end;
  hold := false;
  drain := false;
  undefine held_cycles;
end;

-- Unmask only while the aligner tracks or holds, and not after a hold
-- that met an acquisition. A mask change abandons a running vote, and the
-- vote that follows lets the FIFOs fill. A hold in a vote leaves a backlog
-- of up to 8 records, behind which the unmasked links show older heads.
rule "station links unmasked"
  SCENARIO = 3 & mask_register[1] & (tracking() | hold) & !loss_allowed[0] &
  (!LONG_HOLD | hold)
==>
begin
  mask_register[1] := false;
end;

-- Unmask the late link at any cycle once the locked FIFO has drained after
-- the acquisition, so that its heads are older than T
rule "late link unmasked"
  SCENARIO = 5 & mask_register[1] & tracking() &
  forall j: link_t do !is_locked(j) | visible(j) <= 1 end
==>
begin
  mask_register[1] := false;
end;

-- Properties

invariant "tracking holds a tag"
  tracking() -> !isundefined(expected_tag);

invariant "running links lock"
  !LOCK_CHECK | waiting < LOCK_LIMIT;
