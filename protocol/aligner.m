-- Link alignment protocol

-- Every count is a quarter of the merger's: FIFO 8 to 2 records, tags 16
-- to 4, backlog level 4 to 1, stalled decisions 10 to 2, the vote 3 to 1
-- decision, the record age of 8.7 to 11.6 crossings to 2 to 3, the trim of
-- an acquisition, which keeps 3 records before a decision and 4 at it, to
-- a head whose link has sent 2 more, and the 3 records behind a head that
-- a vote counts to 1. A decision here sees every record that has arrived,
-- so the vote counts the records behind a head at the decision, and then
-- one tag more for the record that the link sends next. Release 1.4.1's trim, which took a head marked 2.7
-- to 4.8 crossings back or with a record behind it, takes a head whose link
-- has sent 1 more.
-- The trigger of 6 is rounded up to a full FIFO, because a decision here
-- sees a record at once and pops it at once, so a full FIFO still loses no
-- record, and the trigger stays above the backlog level.
const
  LINK_COUNT: 2;
  DEPTH: 2;
  TAG_COUNT: 4;
  NEWER_LAST: 1;
  TRIGGER_LEVEL: 2;
  BACKLOG_LEVEL: 1;
  STALL_LIMIT: 2;
  VOTE_DECISIONS: 1;
  CROSSING_COUNT: 8;
  SKEW: 2;
  FAULTS: 3;
  ROTATE: true;

  -- A head may be discarded for its age once its link has sent AGE_FIRST
  -- more records, and is discarded when the link sends more than AGE_LAST
  AGE_FIRST: 2;
  AGE_LAST: 2;

  -- 0: rules of release 1.3.1
  -- 1: crossing T is given up at the last of STALL_LIMIT stalled decisions
  --    in a row, and a head is discarded for its age
  -- 2: and while the aligner acquires, a head whose link has sent
  --    MARKED_TRIM_AGE more records is trimmed before a decision or at it,
  --    except on the links that a running vote counted, and a vote starts
  --    only at a decision that begins in an acquisition with no vote running
  -- 3: and the trim takes a head whose link has sent TRIM_AGE more records,
  --    the vote counts each link for its head, the next tag for each record
  --    behind it, up to VOTE_BEHIND, and one tag more, and the age limit
  --    does not take the counted head of a link that has sent every record
  --    since it while its vote runs
  CHANGES: 3;
  TRIM_AGE: 2;
  MARKED_TRIM_AGE: 1;
  VOTE_BEHIND: 1;

  -- Also start a vote at the decision whose mask write abandons a vote or
  -- ends tracking
  START_AT_MASK_WRITE: false;

  -- Faults beyond the lost and corrupted record, the stopped link, the mask
  -- write and the resets
  BOTH_TAGS_FAULT: false;
  HOLD_FAULT: false;

  -- Also fail when one crossing takes records of crossings that are a
  -- multiple of the tag range apart, which the tag cannot tell apart
  MERGE_CHECK: false;

  -- Fail on more than STALL_LIMIT stalled decisions in a row
  STALL_CHECK: true;

type
  link_t: 0..LINK_COUNT - 1;
  tag_t: 0..TAG_COUNT - 1;
  distance_t: 0..TAG_COUNT - 1;
  crossing_t: 0..CROSSING_COUNT - 1;
  level_t: 0..DEPTH;
  slot_t: 0..DEPTH - 1;
  count_t: 0..LINK_COUNT;
  fault_t: 0..FAULTS;
  stall_t: 0..STALL_LIMIT;
  vote_t: 0..VOTE_DECISIONS;

  record_t: record
    tag: tag_t;
    crossing: crossing_t;
  end;

  fifo_t: record
    level: level_t;
    entry: array [slot_t] of record_t;
  end;

  receiver_t: record
    expected_set: boolean;
    expected: tag_t;
    candidate_set: boolean;
    candidate: tag_t;
  end;

  source_t: record
    next: crossing_t;
    sent: boolean;
    dead: boolean;
  end;

  link_state_t: enum { Locked, Seeking, Behind, Idle };

var
  source: array [link_t] of source_t;
  receiver: array [link_t] of receiver_t;
  fifo: array [link_t] of fifo_t;
  mask_register: array [link_t] of boolean;
  mask: array [link_t] of boolean;
  link_state: array [link_t] of link_state_t;
  was_empty: array [link_t] of boolean;
  expected_tag: tag_t;
  last_tag: tag_t;
  vote_left: vote_t;
  vote_tag: tag_t;
  stalled: stall_t;
  held: boolean;

  -- Observer state
  popped: array [link_t] of boolean;
  reacquired: boolean;
  just_issued: boolean;
  stall_run: stall_t;
  faults_left: fault_t;
  steady: boolean;

  -- Links whose fresh head the running vote counted, and those of them
  -- whose head showed its tag, unset once a hold delays its decision
  counted: array [link_t] of boolean;
  counted_tag: array [link_t] of boolean;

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
    (distance(tag, last_tag) >= 1 & distance(tag, last_tag) <= NEWER_LAST);
end;

function lead(a: crossing_t; b: crossing_t): crossing_t;
begin
  return (a + CROSSING_COUNT - b) % CROSSING_COUNT;
end;

function is_locked(i: link_t): boolean;
begin
  return !mask[i] & link_state[i] = Locked;
end;

-- Move the FIFO head out

procedure remove_head(i: link_t);
begin
  assert fifo[i].level > 0 "pop from an empty FIFO";
  for s: slot_t do
    if s + 1 < fifo[i].level then
      fifo[i].entry[s] := fifo[i].entry[s + 1];
    end;
  end;
  undefine fifo[i].entry[fifo[i].level - 1];
  fifo[i].level := fifo[i].level - 1;
end;

procedure pop(i: link_t);
begin
  assert !popped[i] "two pops of one link at one decision";
  popped[i] := true;
  remove_head(i);
end;

procedure flush(i: link_t);
begin
  fifo[i].level := 0;
  undefine fifo[i].entry;
end;

-- Discard of stale heads between decisions

function stale(i: link_t): boolean;
begin
  if mask[i] | fifo[i].level = 0 then
    return false;
  end;
  if exists j: link_t do is_locked(j) end then
    return link_state[i] != Locked & is_older(fifo[i].entry[0].tag);
  end;
  return !is_fresh(fifo[i].entry[0].tag);
end;

-- Every stale head goes at once. One a cycle is fast against a record a
-- crossing, and the timed model checks that rate.
procedure discard_stale();
begin
  for i: link_t do
    while stale(i) do
      remove_head(i);
      if link_state[i] = Seeking & exists j: link_t do is_locked(j) end then
        link_state[i] := Behind;
      end;
    end;
  end;
end;

-- Record age, counted in records that the link has sent since

function age(i: link_t; crossing: crossing_t): crossing_t;
begin
  return (source[i].next + CROSSING_COUNT - 1 - crossing) % CROSSING_COUNT;
end;

-- The trim of an acquisition, on the links enabled by the given mask. A
-- running vote keeps the heads that it counted.
function trimmed(i: link_t; masked: boolean): boolean;
begin
  return CHANGES >= 2 & !masked & fifo[i].level > 0 &
    !(vote_left > 0 & counted[i]) &
    !(exists j: link_t do is_locked(j) end) &
    age(i, fifo[i].entry[0].crossing) >= (CHANGES = 2 ? MARKED_TRIM_AGE : TRIM_AGE);
end;

-- A link whose records run on from its head without a gap to the next one
function delivered(i: link_t): boolean;
begin
  return fifo[i].level > 0 &
    (fifo[i].entry[0].crossing + fifo[i].level) % CROSSING_COUNT = source[i].next &
    forall s: slot_t do
      s >= fifo[i].level |
      fifo[i].entry[s].crossing = (fifo[i].entry[0].crossing + s) % CROSSING_COUNT
    end;
end;

-- Keep a counted head from the age limit of 2 records while its vote runs,
-- if its link has delivered every crossing since. Its link can send another
-- record in the vote's one decision here, while the merger's counted head
-- stays below the age limit until the first crossing after the vote, which
-- the timed model checks.
function kept_for_vote(i: link_t): boolean;
begin
  return CHANGES >= 3 & vote_left > 0 & !isundefined(counted[i]) & counted[i] &
    delivered(i);
end;

procedure discard_aged(i: link_t);
begin
  if CHANGES >= 1 then
    while fifo[i].level > 0 & age(i, fifo[i].entry[0].crossing) > AGE_LAST do
      remove_head(i);
    end;
    discard_stale();
  end;
end;

-- Write side of a link after the tag check

procedure write_fifo(i: link_t; tag: tag_t; crossing: crossing_t);
begin
  if mask[i] then
    return;
  end;
  if fifo[i].level < DEPTH then
    fifo[i].entry[fifo[i].level].tag := tag;
    fifo[i].entry[fifo[i].level].crossing := crossing;
    fifo[i].level := fifo[i].level + 1;
  end;
  discard_stale();
end;

procedure clear_candidate(i: link_t);
begin
  receiver[i].candidate_set := false;
  undefine receiver[i].candidate;
end;

procedure receive(i: link_t; a: tag_t; b: tag_t; crossing: crossing_t);
begin
  alias r: receiver[i] do
    if a != b then
      if r.expected_set then
        r.expected := (r.expected + 1) % TAG_COUNT;
      end;
    elsif !r.expected_set then
      r.expected_set := true;
      r.expected := (a + 1) % TAG_COUNT;
      write_fifo(i, a, crossing);
    elsif a = r.expected | a = (r.expected + 1) % TAG_COUNT then
      r.expected := (a + 1) % TAG_COUNT;
      clear_candidate(i);
      write_fifo(i, a, crossing);
    elsif r.candidate_set & a = r.candidate then
      r.expected := (a + 1) % TAG_COUNT;
      clear_candidate(i);
      write_fifo(i, a, crossing);
    else
      r.candidate_set := true;
      r.candidate := (a + 1) % TAG_COUNT;
      r.expected := (r.expected + 1) % TAG_COUNT;
    end;
  end;
end;

-- Move a head into the issued crossing

procedure pop_into_crossing(i: link_t; var filled: boolean; var crossing: crossing_t);
begin
  assert fifo[i].entry[0].tag = expected_tag "record of another tag in the crossing";
  if filled & MERGE_CHECK then
    assert fifo[i].entry[0].crossing = crossing "records of two crossings merged";
  end;
  filled := true;
  crossing := fifo[i].entry[0].crossing;
  pop(i);
end;

-- Acquisition

-- Tags that the vote counts for a link from its head on: the head and, from
-- level 3, the records behind it up to VOTE_BEHIND and one tag more
function vote_span(i: link_t): 0..VOTE_BEHIND + 2;
begin
  if CHANGES < 3 then
    return 1;
  elsif fifo[i].level > VOTE_BEHIND then
    return VOTE_BEHIND + 2;
  end;
  return fifo[i].level + 1;
end;

function holds(i: link_t; tag: tag_t): boolean;
begin
  return distance(tag, fifo[i].entry[0].tag) < vote_span(i);
end;

procedure start_vote(var fresh: array [link_t] of boolean);
var
  enabled_count: count_t;
  head_count: count_t;
  best_heads: count_t;
  tag_heads: array [tag_t] of count_t;
  tag_holders: array [tag_t] of count_t;
  ranked: array [tag_t] of boolean;
  widely_held: boolean;
begin
  enabled_count := 0;
  head_count := 0;
  for t: tag_t do
    tag_heads[t] := 0;
    tag_holders[t] := 0;
  end;
  for i: link_t do
    if !mask[i] then
      enabled_count := enabled_count + 1;
      if fresh[i] then
        head_count := head_count + 1;
        tag_heads[fifo[i].entry[0].tag] := tag_heads[fifo[i].entry[0].tag] + 1;
        for t: tag_t do
          if holds(i, t) then
            tag_holders[t] := tag_holders[t] + 1;
          end;
        end;
      end;
    end;
  end;
  if head_count = 0 | head_count * 2 < enabled_count then
    return;
  end;

  -- rank by heads the tags that half the enabled links hold, or all tags
  widely_held := exists t: tag_t do tag_holders[t] * 2 >= enabled_count end;
  best_heads := 0;
  for t: tag_t do
    ranked[t] := !widely_held | tag_holders[t] * 2 >= enabled_count;
    if ranked[t] & tag_heads[t] > best_heads then
      best_heads := tag_heads[t];
    end;
  end;

  -- break a tie by the lowest link whose head shows a tied tag
  for i: link_t do
    if isundefined(vote_tag) & fresh[i] & ranked[fifo[i].entry[0].tag] &
       tag_heads[fifo[i].entry[0].tag] = best_heads then
      vote_tag := fifo[i].entry[0].tag;
    end;
  end;
  assert !isundefined(vote_tag) "vote finds no head of a ranked tag";
  vote_left := VOTE_DECISIONS;
  if CHANGES >= 2 then
    for i: link_t do
      counted[i] := fresh[i];
      counted_tag[i] := fresh[i] & fifo[i].entry[0].tag = vote_tag;
    end;
  end;
end;

-- A head that the trim takes at this decision keeps its link out of it. A
-- vote starts only where the decision began in an acquisition with no vote
-- running.
procedure acquire(var withheld: array [link_t] of boolean; may_start: boolean);
var
  fresh: array [link_t] of boolean;
  locked_count: count_t;
begin
  stalled := 0;
  undefine expected_tag;

  -- discard every head that is not fresh, and the trimmed heads
  for i: link_t do
    fresh[i] := false;
    if !mask[i] & fifo[i].level > 0 then
      if withheld[i] | !is_fresh(fifo[i].entry[0].tag) then
        pop(i);
      else
        fresh[i] := true;
      end;
    end;
  end;

  if vote_left = 0 then
    if may_start | CHANGES < 2 then
      start_vote(fresh);
    end;
    return;
  end;

  vote_left := vote_left - 1;
  if vote_left > 0 then
    return;
  end;

  -- end the vote
  expected_tag := vote_tag;
  undefine vote_tag;
  reacquired := true;
  locked_count := 0;
  for i: link_t do
    if !mask[i] then
      if fresh[i] & fifo[i].entry[0].tag = expected_tag then
        link_state[i] := Locked;
        locked_count := locked_count + 1;
      else
        link_state[i] := Seeking;
      end;
    end;
  end;
  assert locked_count > 0 | CHANGES >= 1 "vote ends with no head of its tag";

  -- every link whose counted head showed T locks
  for i: link_t do
    if !isundefined(counted_tag[i]) then
      assert !counted_tag[i] | link_state[i] = Locked "counted link not locked by its vote";
    end;
  end;
  undefine counted;
  undefine counted_tag;
end;

-- Tracking rules 1 to 5

-- Give up crossing T: the locked heads equal to T are discarded and every
-- locked link is unlocked
procedure give_up(var equal: array [link_t] of boolean);
begin
  for i: link_t do
    if is_locked(i) then
      if equal[i] then
        pop(i);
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
  trigger: boolean;
  ready: boolean;
  backlog_count: count_t;
  rest_count: count_t;
  silent_count: count_t;
  unlock_backlog: boolean;
  filled: boolean;
  crossing: crossing_t;
  locked_empty: boolean;
begin
  for i: link_t do
    level[i] := fifo[i].level;
    older[i] := false;
    equal[i] := false;
    newer[i] := false;
    unlocked[i] := false;
    discard[i] := false;
    if !mask[i] then
      state[i] := link_state[i];
    end;
    if !mask[i] & fifo[i].level > 0 then
      older[i] := is_older(fifo[i].entry[0].tag);
      newer[i] := is_newer(fifo[i].entry[0].tag);
      equal[i] := fifo[i].entry[0].tag = expected_tag;
    end;
  end;

  -- rule 1 of release 1.3.1: release every locked link after a long
  -- silence of all of them
  if CHANGES = 0 then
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
  locked_empty := exists i: link_t do is_locked(i) & level[i] = 0 end;

  -- rule 1: release links empty at two decisions in a row when they are
  -- the fewer
  silent_count := 0;
  rest_count := 0;
  for i: link_t do
    if is_locked(i) then
      if level[i] = 0 & empty_before[i] then
        silent_count := silent_count + 1;
      else
        rest_count := rest_count + 1;
      end;
    end;
  end;
  if silent_count > 0 & silent_count < rest_count then
    for i: link_t do
      if is_locked(i) & level[i] = 0 & empty_before[i] then
        state[i] := Seeking;
        unlocked[i] := true;
      end;
    end;
  end;

  -- rule 2: discard older heads of locked links, the others' in between
  for i: link_t do
    if older[i] then
      if state[i] = Locked then
        discard[i] := true;
      elsif state[i] = Seeking then
        state[i] := Behind;
      end;
    end;
  end;

  -- rule 3: give up a catch-up and split off a group
  trigger := exists i: link_t do !mask[i] & state[i] = Locked & level[i] >= TRIGGER_LEVEL end;
  if trigger then
    for i: link_t do
      if !mask[i] & state[i] = Behind then
        state[i] := Idle;
      end;
    end;
    if exists i: link_t do !mask[i] & state[i] = Locked & level[i] = 0 end then
      backlog_count := 0;
      rest_count := 0;
      for i: link_t do
        if !mask[i] & state[i] = Locked then
          if level[i] >= BACKLOG_LEVEL then
            backlog_count := backlog_count + 1;
          else
            rest_count := rest_count + 1;
          end;
        end;
      end;
      unlock_backlog := backlog_count < rest_count;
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
  ready := forall i: link_t do
    mask[i] |
    ((state[i] != Locked | (level[i] > 0 & !older[i])) &
     (state[i] != Behind | equal[i]))
  end;

  -- rule 1: give up crossing T at the last of STALL_LIMIT stalled decisions
  if CHANGES >= 1 & !ready & locked_empty & stalled + 1 = STALL_LIMIT then
    give_up(equal);
    return;
  end;

  -- apply rules 1 to 3
  for i: link_t do
    if !mask[i] then
      link_state[i] := state[i];
      if discard[i] then
        pop(i);
      end;
    end;
  end;

  -- rule 4: issue
  if ready then
    filled := false;
    for i: link_t do
      if !mask[i] & !unlocked[i] & equal[i] then
        link_state[i] := Locked;
        pop_into_crossing(i, filled, crossing);
      end;
    end;

    -- Check the issued tag against the last one. After an acquisition it
    -- only has to be newer, because a reset or a lost record can skip
    -- crossings.
    if !isundefined(last_tag) then
      if reacquired then
        assert is_fresh(expected_tag) "crossing issued twice";
      else
        assert (last_tag + 1) % TAG_COUNT = expected_tag "issued tags out of order";
      end;
    end;
    reacquired := false;
    just_issued := true;
    if CHANGES >= 1 then
      stalled := 0;
    end;
    last_tag := expected_tag;
    expected_tag := (expected_tag + 1) % TAG_COUNT;
    return;
  end;
  if CHANGES >= 1 then
    stalled := locked_empty ? stalled + 1 : 0;
  end;

  -- rule 5: lock without a pop
  for i: link_t do
    if !mask[i] & !unlocked[i] then
      if link_state[i] != Locked & equal[i] then
        link_state[i] := Locked;
      elsif link_state[i] = Behind & newer[i] then
        link_state[i] := Seeking;
      end;
    end;
  end;
end;

-- Initial state

procedure clear_aligner();
begin
  for i: link_t do
    flush(i);
    if mask[i] then
      undefine link_state[i];
    else
      link_state[i] := Seeking;
    end;
  end;
  undefine expected_tag;
  vote_left := 0;
  undefine vote_tag;
  undefine counted;
  undefine counted_tag;
  stalled := 0;
  stall_run := 0;
  reacquired := false;
  for i: link_t do
    was_empty[i] := false;
  end;
end;

procedure clear_receiver(i: link_t);
begin
  receiver[i].expected_set := false;
  undefine receiver[i].expected;
  clear_candidate(i);
end;

startstate
begin
  for i: link_t do
    popped[i] := false;
    source[i].next := 0;
    source[i].sent := false;
    source[i].dead := false;
    clear_receiver(i);
    mask_register[i] := false;
    mask[i] := false;
  end;
  clear_aligner();
  undefine last_tag;
  held := false;
  just_issued := false;
  faults_left := FAULTS;
  steady := false;
end;

-- Rotate every crossing number and tag so that link 0 sends crossing 0
-- next. Every rule compares them modulo their range only, so the rotated
-- state behaves the same, and the state count falls eightfold.

function rotate_tag(tag: tag_t; shift: crossing_t): tag_t;
begin
  return (tag + TAG_COUNT - shift % TAG_COUNT) % TAG_COUNT;
end;

function rotate_crossing(crossing: crossing_t; shift: crossing_t): crossing_t;
begin
  return (crossing + CROSSING_COUNT - shift) % CROSSING_COUNT;
end;

procedure normalize();
var
  shift: crossing_t;
begin
  shift := ROTATE ? source[0].next : 0;
  for i: link_t do
    source[i].next := rotate_crossing(source[i].next, shift);
    if receiver[i].expected_set then
      receiver[i].expected := rotate_tag(receiver[i].expected, shift);
    end;
    if receiver[i].candidate_set then
      receiver[i].candidate := rotate_tag(receiver[i].candidate, shift);
    end;
    for s: slot_t do
      if s < fifo[i].level then
        fifo[i].entry[s].tag := rotate_tag(fifo[i].entry[s].tag, shift);
        fifo[i].entry[s].crossing := rotate_crossing(fifo[i].entry[s].crossing, shift);
      end;
    end;
  end;
  if !isundefined(expected_tag) then
    expected_tag := rotate_tag(expected_tag, shift);
  end;
  if !isundefined(last_tag) then
    last_tag := rotate_tag(last_tag, shift);
  end;
  if !isundefined(vote_tag) then
    vote_tag := rotate_tag(vote_tag, shift);
  end;
end;

-- Link sources

function may_send(i: link_t): boolean;
begin
  return !source[i].sent & forall j: link_t do
    j = i | lead((source[i].next + 1) % CROSSING_COUNT, source[j].next) <= SKEW |
    lead((source[i].next + 1) % CROSSING_COUNT, source[j].next) > CROSSING_COUNT / 2
  end;
end;

function may_fault(): boolean;
begin
  return !steady & faults_left > 0;
end;

procedure spend_fault();
begin
  faults_left := faults_left - 1;
  just_issued := false;
end;

procedure advance(i: link_t);
begin
  source[i].next := (source[i].next + 1) % CROSSING_COUNT;
  source[i].sent := true;
  just_issued := false;
  discard_aged(i);
  normalize();
end;

ruleset i: link_t do

  rule "record arrives"
    may_send(i) & !source[i].dead
  ==>
  begin
    receive(i, source[i].next % TAG_COUNT, source[i].next % TAG_COUNT, source[i].next);
    advance(i);
  end;

  rule "record of a stopped link lost"
    may_send(i) & source[i].dead
  ==>
  begin
    advance(i);
  end;

  rule "record lost"
    may_send(i) & !source[i].dead & may_fault()
  ==>
  begin
    spend_fault();
    advance(i);
  end;

  rule "record with one tag corrupted"
    may_send(i) & !source[i].dead & may_fault()
  ==>
  begin
    spend_fault();
    receive(i, source[i].next % TAG_COUNT, (source[i].next + 1) % TAG_COUNT, source[i].next);
    advance(i);
  end;

  rule "link stops"
    !source[i].dead & may_fault()
  ==>
  begin
    spend_fault();
    source[i].dead := true;
  end;

  -- A stopped link returns on its own time line, but only before the
  -- faults end, so that liveness is judged with it stopped for good
  rule "stopped link returns"
    source[i].dead & !steady
  ==>
  begin
    source[i].dead := false;
    just_issued := false;
  end;

  -- The lock of a counted link is checked only where its link has
  -- delivered every crossing since its head
  rule "head discarded for its age"
    CHANGES >= 1 & fifo[i].level > 0 & age(i, fifo[i].entry[0].crossing) >= AGE_FIRST &
    !kept_for_vote(i)
  ==>
  begin
    just_issued := false;
    if CHANGES >= 3 & vote_left > 0 & !isundefined(counted_tag[i]) then
      undefine counted_tag[i];
    end;
    remove_head(i);
    discard_stale();
  end;

  -- in the cycle before a decision
  rule "head trimmed"
    trimmed(i, mask[i])
  ==>
  begin
    just_issued := false;
    remove_head(i);
    discard_stale();
  end;

  rule "mask written"
    may_fault()
  ==>
  begin
    spend_fault();
    mask_register[i] := !mask_register[i];
  end;

end;

-- Both tags corrupted to one wrong value pass the tag check
ruleset i: link_t; wrong: 1..TAG_COUNT - 1 do
  rule "record with both tags corrupted"
    BOTH_TAGS_FAULT & may_send(i) & !source[i].dead & may_fault()
  ==>
  var
    tag: tag_t;
  begin
    spend_fault();
    tag := (source[i].next + wrong) % TAG_COUNT;
    receive(i, tag, tag, source[i].next);
    advance(i);
  end;
end;

-- Aligner decision

rule "decision"
  true
==>
var
  mask_changed: boolean;
  empty_before: array [link_t] of boolean;
  tracked: boolean;
  locked_empty: boolean;
  withheld: array [link_t] of boolean;
  may_start: boolean;
begin
  -- Trim with the mask that this decision applies, while a vote that its
  -- mask change abandons still keeps its heads
  for i: link_t do
    withheld[i] := trimmed(i, mask_register[i]);
  end;
  may_start := START_AT_MASK_WRITE | (vote_left = 0 & !(exists i: link_t do is_locked(i) end));

  just_issued := false;
  held := false;
  mask_changed := false;
  for i: link_t do
    source[i].sent := false;
    popped[i] := false;
    if mask_register[i] != mask[i] then
      mask_changed := true;
      mask[i] := mask_register[i];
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
  end;

  for i: link_t do
    empty_before[i] := was_empty[i];
    was_empty[i] := is_locked(i) & fifo[i].level = 0;
  end;

  locked_empty := exists i: link_t do was_empty[i] end;
  tracked := exists i: link_t do is_locked(i) end;
  if tracked then
    track(empty_before);
  else
    acquire(withheld, may_start);
  end;
  discard_stale();

  -- count stalled decisions
  if STALL_CHECK then
    if tracked & locked_empty & !just_issued then
      assert stall_run < STALL_LIMIT "more than 2 stalled decisions in a row";
      stall_run := stall_run + 1;
    else
      stall_run := 0;
    end;
  end;

  for i: link_t do
    popped[i] := false;
  end;
end;

-- A hold of one crossing lets every link deliver once more before the next
-- decision. Two in a row would stand for a hold longer than the limit.
rule "crossing passes in a hold"
  HOLD_FAULT & may_fault() & !held
==>
begin
  spend_fault();
  held := true;
  for i: link_t do
    source[i].sent := false;
  end;

  -- The hold delays the last decision of a running vote, and the age
  -- limit can then take the heads that it counted
  undefine counted_tag;
end;

-- Resets

rule "link reset"
  may_fault()
==>
begin
  spend_fault();
  for i: link_t do
    clear_receiver(i);
  end;
  clear_aligner();
end;

rule "core reset"
  may_fault()
==>
begin
  spend_fault();
  for i: link_t do
    mask_register[i] := false;
    mask[i] := false;
  end;
  clear_aligner();
  undefine last_tag;
end;

rule "faults end"
  !steady
==>
begin
  steady := true;
  just_issued := false;
  held := false;
end;

-- Properties

-- A stopped link never delivers, so the aligner can only be asked to go on
-- while the running links can still acquire, that is while they are at
-- least half of the enabled links.
function quorum(): boolean;
var
  enabled_count: count_t;
  running_count: count_t;
begin
  enabled_count := 0;
  running_count := 0;
  for i: link_t do
    if !mask[i] then
      enabled_count := enabled_count + 1;
      if !source[i].dead then
        running_count := running_count + 1;
      end;
    end;
  end;
  return running_count > 0 & running_count * 2 >= enabled_count;
end;

invariant "tracking holds a tag"
  (exists i: link_t do is_locked(i) end) -> !isundefined(expected_tag);

invariant "a vote holds a tag"
  (vote_left > 0) = !isundefined(vote_tag);

liveness "links keep sending"
  exists i: link_t do source[i].sent end;

liveness "aligner keeps issuing"
  !steady | just_issued | !quorum();

liveness "stopped link is unlocked"
  !steady | !quorum() | forall i: link_t do
    mask[i] | !source[i].dead | link_state[i] != Locked
  end;

liveness "running links lock"
  !steady | !quorum() | forall i: link_t do
    mask[i] | source[i].dead | link_state[i] = Locked
  end;
