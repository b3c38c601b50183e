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

  -- 0: rules of the deskew revision
  -- 1: locked links empty at two decisions in a row are unlocked when they
  --    are fewer than the other locked links
  -- 2: and stale heads of unlocked links are discarded every cycle
  -- 3: and a head is fresh up to 11 ahead of L, which is forgotten after
  --    EXPIRY decisions without an issue
  CHANGES: 3;
  FRESH_LAST: 11;
  EXPIRY: 6;

  LINK_COUNT: 4;
  DEPTH: 8;
  TAG_COUNT: 16;
  NEWER_LAST: 7;
  TRIGGER_LEVEL: 6;
  BACKLOG_LEVEL: 4;
  SILENCE_LIMIT: 10;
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
  LOCK_LIMIT: 90;

  -- Write MASK in scenario 2
  MASK_FAULT: true;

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
  silence_t: 0..SILENCE_LIMIT - 1;
  vote_t: 0..VOTE_DECISIONS;
  choice_t: 0..(1 << LINK_COUNT) - 1;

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
  end;

  link_state_t: enum { Locked, Seeking, Behind, Idle };

var
  now: cycle_t;
  decision_phase: phase_t;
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
  silence: silence_t;
  quiet: 0..EXPIRY;

  -- Observer state
  issued_crossing: crossing_t;
  issued_age: 0..ISSUED_MEMORY;
  reacquired: boolean;
  aligned: array [link_t] of boolean;
  just_issued: boolean;
  waiting: 0..LOCK_LIMIT;
  faults_left: fault_t;

  -- CTRL.hold, the drain, the held cycles of the first form, and the
  -- links that were not locked when the hold was set
  hold: boolean;
  drain: boolean;
  held_cycles: 0..HOLD_SHORTEST;
  joined_in_hold: array [link_t] of boolean;

-- Links of each scenario

function weight(i: link_t): weight_t;
begin
  if SCENARIO = 1 then
    return i = 0 ? 33 : 1;
  elsif SCENARIO = 2 then
    return i = 0 ? 28 : 8;
  else
    return i = 0 ? 27 : 9;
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
  else
    return i = 0 ? LEAD_OTHERS : LEAD_STATION;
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
  else
    return i = 0 ? LEAD_OTHERS + SPREAD_OTHERS : LEAD_STATION + SPREAD_STATION;
  end;
end;

function starts_masked(i: link_t): boolean;
begin
  return (SCENARIO = 1 & JOIN_LATE & (i = 1 | i = 2)) |
    (SCENARIO = 3 & STATION_MASKED & i = 1);
end;

function may_stop(i: link_t): boolean;
begin
  return SCENARIO = 1 & i = LINK_COUNT - 1;
end;

function may_lose(i: link_t): boolean;
begin
  return SCENARIO = 1 & i > 0;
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

function tracking(): boolean;
begin
  return exists i: link_t do is_locked(i) end;
end;

-- A hold that has not turned into a drain stops decisions and discards
function held(): boolean;
begin
  return hold & !drain;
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
end;

procedure flush(i: link_t);
begin
  fifo[i].level := 0;
  fifo[i].hidden := 0;
  undefine fifo[i].entry;
  for d: delay_t do
    fifo[i].freeing[d] := 0;
  end;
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
    (held() & HOLD_RULES < 2) | joined_in_hold[i]
    "record dropped at a full FIFO";
  if occupancy(i) = DEPTH then
    return;
  end;
  fifo[i].entry[fifo[i].level] := source[i].next;
  fifo[i].level := fifo[i].level + 1;
  fifo[i].hidden := latency;
end;

-- Acquisition

procedure start_vote(var fresh: array [link_t] of boolean);
var
  enabled_weight: weight_t;
  fresh_weight: weight_t;
  best_weight: weight_t;
  tag_weight: array [tag_t] of weight_t;
  found: boolean;
begin
  enabled_weight := 0;
  fresh_weight := 0;
  for t: tag_t do
    tag_weight[t] := 0;
  end;
  for i: link_t do
    if !mask[i] then
      enabled_weight := enabled_weight + weight(i);
      if fresh[i] then
        fresh_weight := fresh_weight + weight(i);
        tag_weight[head(i)] := tag_weight[head(i)] + weight(i);
      end;
    end;
  end;
  if fresh_weight = 0 | fresh_weight * 2 < enabled_weight then
    return;
  end;

  -- take the tag of most heads, a tie to the lowest link
  best_weight := 0;
  for t: tag_t do
    if tag_weight[t] > best_weight then
      best_weight := tag_weight[t];
    end;
  end;
  found := false;
  for i: link_t do
    if !found & fresh[i] then
      if tag_weight[head(i)] = best_weight then
        vote_tag := head(i);
        found := true;
      end;
    end;
  end;
  vote_left := VOTE_DECISIONS;
end;

procedure acquire();
var
  fresh: array [link_t] of boolean;
  locked_count: 0..LINK_COUNT;
begin
  silence := 0;
  undefine expected_tag;

  -- discard the heads that are not fresh
  for i: link_t do
    fresh[i] := false;
    if !mask[i] & visible(i) > 0 then
      if is_fresh(head(i)) then
        fresh[i] := true;
      elsif CHANGES < 2 then
        pop(i, DECISION_FREE);
      end;
    end;
  end;

  if vote_left = 0 then
    start_vote(fresh);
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
  assert locked_count > 0 "vote ends with no head of its tag";
end;

-- Tracking rules 1 to 5

procedure track(var empty_before: array [link_t] of boolean);
var
  level: array [link_t] of level_t;
  older: array [link_t] of boolean;
  equal: array [link_t] of boolean;
  newer: array [link_t] of boolean;
  unlocked: array [link_t] of boolean;
  popped_locked: boolean;
  ready: boolean;
  backlog_weight: weight_t;
  rest_weight: weight_t;
  silent_weight: weight_t;
  unlock_backlog: boolean;
  filled: boolean;
  crossing: crossing_t;
begin
  for i: link_t do
    level[i] := mask[i] ? 0 : visible(i);
    older[i] := false;
    equal[i] := false;
    newer[i] := false;
    unlocked[i] := false;
    if level[i] > 0 then
      older[i] := is_older(head(i));
      newer[i] := is_newer(head(i));
      equal[i] := head(i) = expected_tag;
    end;
  end;

  -- rule 1: release silent locked links, all of them after a long silence
  if forall i: link_t do !is_locked(i) | level[i] = 0 end then
    if silence + 1 = SILENCE_LIMIT then
      for i: link_t do
        aligned[i] := false;
        if is_locked(i) then
          link_state[i] := Seeking;
        end;
      end;
      silence := 0;
      undefine expected_tag;
      return;
    end;
    silence := silence + 1;
  else
    silence := 0;
  end;

  -- and those empty at two decisions in a row when they are the fewer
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
          assert !drain "locked link unlocked in a drain";
          link_state[i] := Seeking;
          unlocked[i] := true;
        end;
      end;
    end;
  end;

  -- rule 2: discard older heads, those of unlocked links between decisions
  popped_locked := false;
  for i: link_t do
    if older[i] then
      if CHANGES < 2 | is_locked(i) then
        pop(i, DECISION_FREE);
      end;
      if is_locked(i) then
        popped_locked := true;
      end;
      if link_state[i] = Seeking then
        link_state[i] := Behind;
      end;
    end;
  end;

  -- rule 3: give up a catch-up and split off a group
  if exists i: link_t do is_locked(i) & level[i] >= TRIGGER_LEVEL end then
    for i: link_t do
      if !mask[i] & link_state[i] = Behind then
        link_state[i] := Idle;
      end;
    end;
    if exists i: link_t do is_locked(i) & level[i] = 0 end then
      backlog_weight := 0;
      rest_weight := 0;
      for i: link_t do
        if is_locked(i) then
          if level[i] >= BACKLOG_LEVEL then
            backlog_weight := backlog_weight + weight(i);
          else
            rest_weight := rest_weight + weight(i);
          end;
        end;
      end;
      unlock_backlog := backlog_weight < rest_weight;
      for i: link_t do
        if is_locked(i) then
          if (unlock_backlog & level[i] >= BACKLOG_LEVEL) |
             (!unlock_backlog & level[i] = 0) then
            assert !drain "locked link unlocked in a drain";
            link_state[i] := Seeking;
            unlocked[i] := true;
          end;
        end;
      end;
    end;
  end;

  -- rule 4: issue
  ready := !popped_locked & forall i: link_t do
    (!is_locked(i) | (level[i] > 0 & !older[i])) &
    (mask[i] | link_state[i] != Behind | equal[i])
  end;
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
      end;
    end;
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
    -- enabled link
    if !filled & SCENARIO = 3 & !isundefined(issued_crossing) then
      issued_crossing := (issued_crossing + 1) % CROSSING_COUNT;
      issued_age := 0;
    end;
    quiet := 0;
    just_issued := true;
    last_tag := expected_tag;
    expected_tag := (expected_tag + 1) % TAG_COUNT;
    return;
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

procedure decide();
var
  mask_changed: boolean;
  empty_before: array [link_t] of boolean;
begin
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
  end;

  for i: link_t do
    empty_before[i] := was_empty[i];
    was_empty[i] := CHANGES > 0 & !mask[i] & visible(i) = 0;
  end;

  if tracking() then
    track(empty_before);
  else
    acquire();
  end;

  age_last_tag();

  -- An idle link can still lock in the decision that made it idle
  for i: link_t do
    assert mask[i] | source[i].dead | link_state[i] != Idle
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
          pop(i, DISCARD_FREE);
          if link_state[i] = Seeking then
            link_state[i] := Behind;
          end;
        end;
      elsif !is_fresh(head(i)) then
        pop(i, DISCARD_FREE);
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
  silence := 0;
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
        offset2: 0..CROSSING; offset3: 0..CROSSING do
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
    for i: link_t do
      source[i].lead := lead_low(i);
      if lead_low(i) + offset[i] <= lead_high(i) then
        source[i].lead := lead_low(i) + offset[i];
      end;
      source[i].next := (source[i].lead + CROSSING - 1) / CROSSING;
      source[i].dead := false;
      source[i].lose := false;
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
    faults_left := FAULTS;
    hold := false;
    drain := false;
    undefine held_cycles;
    for i: link_t do
      joined_in_hold[i] := false;
    end;
    normalize();
  end;
end;

-- One core cycle

ruleset late: choice_t do
  rule "cycle"
    true
  ==>
  var
    before: array [link_t] of level_t;
    popped: array [link_t] of boolean;
    full: boolean;
  begin
    just_issued := false;

    -- records become visible and freed entries reach the write side
    for i: link_t do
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
    end;

    -- sample the drain level
    full := hold & exists i: link_t do visible(i) >= DRAIN_LEVEL end;

    -- decide on the heads of this cycle
    for i: link_t do
      before[i] := fifo[i].level;
    end;
    if now % 3 = decision_phase & (link_reset | held()) then
      age_last_tag();
    elsif now % 3 = decision_phase then
      decide();
      if unmask_pending & forall j: link_t do mask[j] end then
        unmask_pending := false;
        for j: link_t do
          mask_register[j] := false;
        end;
      end;
    end;

    -- discard stale heads of unlocked links
    if CHANGES >= 2 & !held() then
      for i: link_t do
        popped[i] := fifo[i].level < before[i];
      end;
      discard_stale(popped);
    end;

    -- flush masked FIFOs that a hold has filled
    for i: link_t do
      if mask[i] & !held() & visible(i) > 0 then
        pop(i, DISCARD_FREE);
      end;
    end;

    -- Unmask the early links once the locked FIFOs have drained after the
    -- acquisition. Tags are compared with T, which trails the newest record
    -- by the backlog, so a link early by 4 crossings that joins behind a
    -- backlog of 4 records shows heads 8 ahead of T, which count as older.
    if SCENARIO = 1 & tracking() & forall j: link_t do !is_locked(j) | visible(j) <= 1 end then
      for j: link_t do
        if starts_masked(j) & mask_register[j] then
          mask_register[j] := false;
        end;
      end;
    end;

    -- write the records of this cycle
    for i: link_t do
      if writes(i) then
        if !source[i].dead & !source[i].lose & !link_reset then
          write_fifo(i, ((late >> i) & 1) = 1 ? VISIBLE_LAST : VISIBLE_FIRST);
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
    -- full FIFO and drop records until it is below the drain level again
    for i: link_t do
      if !hold & is_locked(i) & occupancy(i) < DRAIN_LEVEL then
        joined_in_hold[i] := false;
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

    -- count the cycles that a running link stays unlocked, not those of a
    -- hold
    if !held() then
      if !link_reset & exists i: link_t do !mask[i] & !source[i].dead & link_state[i] != Locked end then
        waiting := waiting + 1;
      else
        waiting := 0;
      end;
    end;
  end;
end;

-- Faults

ruleset i: link_t do

  rule "link stops"
    may_stop(i) & !source[i].dead & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    source[i].dead := true;
  end;

  rule "next record lost"
    may_lose(i) & !source[i].dead & !source[i].lose & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    source[i].lose := true;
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

rule "core reset"
  SCENARIO = 2 & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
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

-- Hold and unmask

rule "hold set"
  SCENARIO = 3 & faults_left > 0 & !hold
==>
begin
  faults_left := faults_left - 1;
  hold := true;
  for i: link_t do
    if !is_locked(i) then
      joined_in_hold[i] := true;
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
  SCENARIO = 3 & mask_register[1] & (tracking() | hold) & !joined_in_hold[0] &
  (!LONG_HOLD | hold)
==>
begin
  mask_register[1] := false;
end;

-- Properties

invariant "tracking holds a tag"
  tracking() -> !isundefined(expected_tag);

invariant "running links lock"
  waiting < LOCK_LIMIT;
