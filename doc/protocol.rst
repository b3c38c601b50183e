Protocol models
===============

The alignment of the 36 links and the bank write and readout pipeline are
checked as Murphi models with the Rumur model checker (Debian package
``rumur``). The aligner model (``protocol/aligner.m``) works on messages:
records that arrive, get lost or corrupted, and decisions of the aligner.
The timed aligner model (``protocol/aligner_timing.m``) steps the FIFOs and
the aligner one ``clk_core`` cycle at a time at full size, for the cases
whose outcome depends on time. The bank model (``protocol/bank_readout.m``)
steps the bank sequencer and the readout one ``clk_core`` cycle at a time.
All of them explore every reachable state and stop at the first broken
property with a trace that leads to it. A message that a state does not
expect is an error.

Running the models
------------------

Run ``make -C protocol`` (or ``make model`` from the top). It turns each
model into C with Rumur, compiles it with ``cc -O2 -mcx16``, runs it with
4 threads (set ``THREADS`` to change this) and fails when a model reports
an error or runs longer than 300 s. The aligner runs in four
configurations and the timed aligner in fourteen, all but the first of each
derived by the Makefile. Generated C, binaries and logs are in
``build/protocol/``, and a log holds the full trace of a failure.
The models are not part of CI.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time
     - Result
   * - ``aligner``
     - 2 links, skew 2, up to 3 faults
     - 7,580,774
     - 233 s
     - no error
   * - ``aligner_three_links``
     - 3 links, skew 1, 1 fault, age of exactly 3 records
     - 2,654,584
     - 122 s
     - no error
   * - ``aligner_all_faults``
     - 2 links, skew 2, up to 2 faults, hold and double tag corruption
       added
     - 3,396,571
     - 115 s
     - no error
   * - ``aligner_in_window``
     - 2 links, skew 1, up to 3 faults
     - 4,253,479
     - 117 s
     - no error
   * - ``aligner_timing``
     - full size, early links and a stopping link, up to 2 faults
     - 550,952
     - 41 s
     - no error
   * - ``aligner_timing_phases``
     - as above at every phase of the stopping link, 1 fault
     - 1,026,579
     - 76 s
     - no error
   * - ``aligner_timing_late``
     - full size, late minority, up to 2 resets or masks
     - 6,522,580
     - 106 s
     - no error
   * - ``aligner_timing_acquire``
     - full size, a link up to 2.47 crossings early at acquisition
     - 121,694
     - 2 s
     - no error
   * - ``aligner_timing_drain``
     - full size, masked links beside a hold of any length set while
       tracking
     - 3,333,696
     - 49 s
     - no error
   * - ``aligner_timing_drain_long``
     - full size, masked links unmasked inside a hold of 16 crossings
       or more
     - 2,840,045
     - 43 s
     - no error
   * - ``aligner_timing_silent``
     - full size, 27 links stop beside 9 and return
     - 1,115,342
     - 20 s
     - no error
   * - ``aligner_timing_stall``
     - full size, every link stops, 9 one crossing after 27
     - 74,245
     - 1 s
     - no error
   * - ``aligner_timing_quorum``
     - full size, 9 links wait for a quorum, step counter at every start
     - 154,544
     - 9 s
     - no error
   * - ``aligner_timing_quorum_vote``
     - as above, with the last link at any phase
     - 4,154,730
     - 102 s
     - no error
   * - ``aligner_timing_drain_vote``
     - full size, a hold set at any cycle, also in an acquisition, step
       counter at every start
     - 3,627,480
     - 60 s
     - no error
   * - ``aligner_timing_behind``
     - full size, a late link that can stop while behind, beside one
       locked link, up to 3 faults
     - 5,410,273
     - 74 s
     - no error
   * - ``aligner_timing_time_line``
     - full size, two groups that start together on one time line
     - 15,104
     - 1 s
     - no error
   * - ``aligner_timing_quorum_early``
     - full size, a link 1 to 2 crossings early waits for a quorum, step
       counter at every start
     - 4,297,980
     - 112 s
     - no error
   * - ``bank_readout``
     - full size, 64 crossings
     - 475,940
     - 8 s
     - no error

Run times are the models' own times with 3 threads on the project
machine, on the rules of release 1.4.2. ``aligner_timing_quorum_vote`` was
run alone first, and one run of ``make -k -C protocol THREADS=3`` then
checked every other configuration in 22 min 10 s with compilation. The
bank model was unchanged, so that run kept its log from an earlier run.
The aligner is the longest, and the liveness
proof after the search takes most of its time. The three-link
configuration is the one in which the backlog split can unlock the
backlogged group and a majority can outvote the lowest link.

``make -C protocol record`` reruns the earlier rules of both aligner models,
so that you can see their counterexamples again, the first wording of rule
1 in release 1.4, the two acquisitions that release 1.4 could not end, the
two acquisitions in which release 1.4.1 loses the voted crossing, and the
aligner model with a vote started at the decision whose mask write
abandons a vote (see Decisions). It also runs the late quorum under the first
wording of release 1.4.2's vote, and the late quorum with a link under a
crossing early under its second wording. Those runs are expected to fail.
They took 8 min 1 s in one run with 3 threads, without the four levels of
the earlier aligner rules, whose model is unchanged and whose results
were kept.

Aligner model
-------------

Contents
~~~~~~~~

Each link has a source that sends one record per crossing with the tag of
its crossing. In a step the source delivers the record, loses it, delivers
it with one tag corrupted, or stops. A stopped link may return on its own
time line until the faults end. The receiver applies the tag check of the
specification row by row, ``a == E + 1`` included, and writes accepted
records to a deskew FIFO, dropping them at a full FIFO. The aligner holds
``T``, the last issued tag ``L``, a state per link, the running vote, which
links were empty at the last decision, the count of stalled decisions, the
applied mask and the ``MASK`` register. A decision applies a mask change
first, then either acquires or applies tracking rules 1 to 5 in their
order. Acquisition discards every head that is not newer than ``L``,
starts a vote when at least one and at least half of the enabled links hold
a fresh head, and at the end of the vote locks the links whose head equals
the voted tag. The vote counts each link for the tag of its head, the
next tag for the record behind it and one tag more for the record that it
sends next. Among the tags that at least half of the enabled links hold
in this sense, or among all tags if none is held that widely, it takes the
tag that the most heads show, and a tie goes to the head of the lowest
link that shows a tied tag. Acquisition also trims the FIFOs to their newest records,
except those of the links that a running vote counted, and a link whose
head the trim takes at a decision takes no part in that decision. A vote
starts only at a decision that begins with the aligner acquiring and no
vote running.
Between decisions a head can be discarded for its age. ``rst_link_n`` and
``rst_core_n`` each clear what the Resets table of the specification
lists, so ``L`` survives a link reset and the receivers survive a core
reset.

A run starts with a number of faults. A lost record, a record with one tag
corrupted, a stopped link, a ``MASK`` write, ``rst_link_n`` alone and
``rst_core_n`` alone each count as one, and a return costs none. The
``aligner_all_faults`` configuration adds two more: a record whose two tags
are corrupted to the same wrong value, and a hold of one crossing. Once the
faults end, liveness is judged. Each record also carries the number of its
crossing modulo 8, which the aligner never reads.

Sizes
~~~~~

Every count is a quarter of the merger's, rounded as the table shows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Merger
     - Model
   * - links
     - 36
     - 2 (3 in ``aligner_three_links``)
   * - FIFO depth
     - 8 records
     - 2 records
   * - tag range, newer, older
     - 16, ``d`` = 1 to 7, 8 to 15
     - 4, ``d`` = 1, 2 to 3
   * - trigger of rule 3
     - 6 records
     - 2 records
   * - backlog level of rule 3
     - 4 records
     - 1 record
   * - stalled decisions in a row, rule 1
     - 10
     - 2
   * - decisions a silent link is empty
     - 2
     - 2
   * - length of the vote
     - 3 decisions
     - 1 decision
   * - longest hold
     - 5 crossings
     - 1 crossing
   * - record age at its discard
     - 218 to 290 ns (8.7 to 11.6 crossings)
     - 2 to 3 records of its link
   * - head taken by the trim of an acquisition
     - 3 records behind it before the decision phase, 4 in it
     - 2 records of its link sent behind it
   * - records behind a head that the vote counts
     - up to 3 two cycles after the decision phase that starts the vote,
       and the next record
     - up to 1 at the decision that starts the vote, and the next record

The trigger is rounded up to a full FIFO rather than down. The model has no
synchronizer between the two sides of a FIFO, so a decision sees a record
at once and frees its entry at once, and only one record per link arrives
between two decisions. A full FIFO at the trigger therefore still loses no
record, and the trigger stays above the backlog level. For the same
reason the vote counts the records behind a head as they stand at the
decision that starts it. The merger counts them two cycles later, in the
cycle before the vote's first decision, which has no counterpart here,
because the vote's one decision stands for three and only a record per
link arrives between decisions. A record that arrives in that time is
counted through the tag more for the next record. Where it becomes
visible within the two cycles, the merger also counts the record after it,
so the model's vote can count one tag fewer than the merger's and never
one more. The timed model checks the counting cycle itself.

Every step is atomic, and a reset takes effect at once. A decision reads
the FIFO state at its start. A stale head, one that is not fresh while the
aligner acquires or that is older than ``T`` on an unlocked link while it
tracks, is discarded at once after every step. No source runs more than the
skew of the table above ahead of another. Decisions are not tied to time: a
decision may follow another with no record in between, so rule 1 can also
give up a crossing whose records are merely slow, which only adds
behaviour. For the same reason ``L`` is never forgotten here, and its
expiry is checked in the timed model only. With four tags a fresh head is
``L + 1``, the quarter of the merger's window of 1 to 11.

The model has no clock, so a record's age is counted on its own link's
time line, as the records that the link has sent since, lost ones
included. This is a bound on how long a record may wait rather than the
merger's step counter, which the timed model follows. A head may be
discarded once its link has sent 2 more records, and it is discarded when
the link sends the third. At full size that is 8 to 12 crossings, which
contains the specified 218 to 290 ns. In ``aligner_three_links`` the head
goes exactly when the third record is sent, to keep the run below 300 s.

The trim takes a head once its link has sent 2 more records, lost ones
included. A quarter of the 3 records that the merger keeps behind a head
rounds to one, so a head with a record behind it stays. While the aligner
acquires, the trim may take such a head between decisions, which stands
for the cycle before the decision phase, and takes it at the next
decision, where its link then takes no part. A running vote keeps the
heads that it counted and lets the other links be trimmed. A vote
therefore counts heads whose link has sent at most one record since. The
link can send another in the vote's one decision, and the age limit of 2
records could then take the head, although the merger's counted head stays
well below the age limit until the first crossing after the vote. The
model therefore keeps a head that a running vote counted from the age
limit, provided that its link has delivered every crossing since the head
was written, so that its records run on from the head without a gap. The
head of any other counted link can go for its age, and the vote check then
leaves that link out, as the specification does. The timed model checks
the bound itself. The room that the
trim leaves a counted link after the vote is also checked in the timed
model only, because here the vote of one decision stands for three, and a
counted link can send two records before the first crossing after the
vote pops its head, more than its FIFO of 2 records has room for.

Under the rules of release 1.4.1 (``CHANGES`` 2) the trim takes a head
once its link has sent one more record, which stands for both of that
release's conditions: a record behind the head, and a mark 2 steps back.
A vote then counts heads whose link has sent nothing since, and needs no
shelter from the age limit.

To keep the state count down, every empty FIFO entry, every unset tag, the
vote's tag while no vote runs, ``T`` while the aligner acquires and the
state of a masked link are undefined, and each state is rotated so that
link 0 sends crossing 0 next. Rotation does not change a decision, because
tags are only compared modulo their range. Set ``ROTATE`` to false to get
traces in absolute crossing numbers.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - unexpected message
     - a pop from an empty FIFO is an error
   * - ownership
     - a pop takes the head of a FIFO that holds it, and a link pops at most
       once per decision, so a record leaves once, into at most one crossing
   * - data
     - every record popped into crossing ``T`` carries tag ``T``
   * - one crossing
     - with ``MERGE_CHECK``, no issued crossing takes records whose
       crossing numbers differ, which the tag alone cannot tell apart
   * - order
     - between two acquisitions the issued tags advance by one, and the
       first crossing issued after an acquisition is newer than the last
       issued tag, so no crossing is issued twice
   * - stall
     - the aligner never has more than 2 stalled decisions in a row
   * - vote
     - every link whose head showed the voted tag when the vote started
       locks at its end, unless a hold came before that decision or the age
       limit took the head of a link that had not delivered every crossing
       since it
   * - deadlock
     - after the faults end, while the running links are at least half of
       the enabled links, the aligner can always issue again, every running
       link can lock, and no stopped link stays locked

A stopped link never delivers another record. For such a link, liveness
means that it stops holding issue back: it leaves the locked state, and the
other links keep issuing without it. This can only be asked while the
running links still reach the acquisition quorum.

``MERGE_CHECK`` is set in the two configurations of skew 1, which keep
every link inside the window. With skew 2, 8 crossings at full size, the
check fails at once (6,060 states), as the specification allows for links
8 or more crossings apart.

With both parts of rule 1 removed by hand, the stall check fails at once
(3,455 states). Without that check the model then finds no error
(3,951,067 states, 85 s), because with two links rule 3 also releases a
stopped link once the other link's FIFO fills. ``make -C protocol record`` runs
``aligner_in_window`` under the rules of release 1.3.1
(``aligner_in_window_change0``, without the stall check). It fails the
merge check (48,068 states, below 1 s): a record of one link waits at its
head, here because the link has stopped, and it is issued beside the
other link's record of the crossing 4 later, which has the same tag.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- words, framing on ``lnk_sof`` and the primitives' contents other than the
  tag
- synchronizer latency between the FIFO's write and read sides, the time
  base and the step counter of the record age, which the timed model
  covers
- the vote's pipeline inside its decisions
- the counters of ``LINK_STAT`` and the crossing number
- throughput

Decisions
~~~~~~~~~

The model settles these points where the specification leaves a choice.

- The vote counts the fresh heads of the decision that starts it. At its
  last decision, the links whose fresh head equals the voted tag lock.
  While the vote runs the heads that it counted are never popped, and only
  a hold can let the age limit take them. A vote that has lost every head
  of its tag that way locks no link, and the aligner acquires again.
- The vote counts a link for the next tag for each record behind its head,
  whatever that record's own tag, so a link that has lost a record is
  counted for a tag that it does not hold. The oldest tag that half the
  links hold is a head, so some head shows a tag that ties, and the last
  rule of a tie always names one. The model asserts that it does.
- A mask change applies before the rules and abandons a running vote. No
  vote starts at that decision, nor at one whose mask change ends tracking.
  The trim at that decision takes the new mask. The specification leaves
  open whether the abandoned vote still keeps its heads there. The model
  keeps them, as ``merger_aligner.sv`` does, and the trim before the next
  decision takes them. With ``START_AT_MASK_WRITE`` set, the decision that
  abandons a vote may start a new one, and ``make -C protocol record`` runs
  that form as ``aligner_in_window_abandoned_vote``. It fails the vote check
  at once (96,277 states): a vote starts, link 0 is masked, and
  the decision that applies the mask starts a new vote on link 1's head of
  crossing ``c``. Link 0 is unmasked, and that decision starts a third vote
  on the same head. Link 1 then sends its third record since ``c``, the
  head is discarded for its age, and the vote ends with no link locked.
- The first part of rule 1 counts stalled decisions. A decision stalls
  when a link is locked once the mask change has applied, some locked link
  is empty, and no crossing is issued. Emptiness is taken before rule 1
  releases a silent link, so a decision that releases one and issues
  nothing still stalls. Every other decision, either reset and an
  acquisition clear the count, and a hold leaves it as it is. At the tenth
  stalled decision in a row (the second here) the rule gives up crossing
  ``T`` only if rules 1 to 4 would issue nothing at it, so the model works
  out rules 1 to 3 on a copy of the link states before it either gives up
  or applies them. A give-up pops the locked heads equal to ``T`` and does
  nothing else, so an older head waits for rule 2 at the next decision.
  ``L`` stays as it is. In the merger it has always expired by then,
  because 6 decision phases pass before the tenth decision.
- The second part of rule 1 compares a link's FIFO at this decision with
  the previous decision of any kind. A link that locked at the previous
  decision held a head there, so it is never silent at once. Either reset
  and every acquisition clear the record of empty decisions.
- A head discarded for its age leaves its link's state as it is, and the
  discard never happens at a decision. The trim can, and its link then
  takes no part in that decision.
- A seeking link whose head is older than ``T`` at a decision becomes
  behind in that decision, so its old head holds that decision's issue back
  even though the discard itself happens between decisions.
- A masked link's FIFO is flushed at the decision that applies the mask,
  and records written to it afterwards are discarded at once.
- With two links a split of rule 3 is always a tie, so the empty link is
  unlocked.

Decisions here are not tied to time, so a locked link whose record is
merely slow can be empty at every decision and have its crossing given
up, under the first wording of rule 1 as under the final one. This model
therefore cannot tell the two wordings apart. The timed model can (see
`Late link that stops`_).

Timed aligner model
-------------------

``protocol/aligner_timing.m`` steps the deskew FIFOs and the aligner one
``clk_core`` cycle at a time at full size: FIFOs of 8 records, 16 tags,
trigger 6, backlog level 4, a vote of 3 decisions and decisions every third
cycle on a fixed phase. Crossings last 3.75 cycles (25.0 ns instead of
24.95 ns), so 15 cycles hold 4 crossings and 5 decisions. Each link has a
lead over the latest link in quarter cycles, and the start state takes
every lead of the configuration and every decision phase. A record written
in cycle ``n`` is visible from cycle ``n + 2`` or ``n + 3``, chosen anew for
every record, and the write side sees a freed entry 4 cycles after a
discard and 5 after the decision that popped it. Both are one cycle later
than the plan's figures allow, so that a synchronizer stage that resolves
late is covered.

A link stands for a group of links of equal timing, and the vote, the
quorum and the split of rule 3 weigh each link by the size of its group.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Links
     - Faults
   * - ``aligner_timing``
     - 33 on time, one 3 and one 4 crossings early, one on time that may
       stop
     - up to 2 of: the last link stops, a record of a single link is lost
   * - ``aligner_timing_phases``
     - as above, with the stopping link at every quarter cycle of its
       crossing
     - 1 of the same
   * - ``aligner_timing_late``
     - 28 own links 4 crossings ahead of 8 neighbor copies, at every lead
       from 3.07 to 4 crossings
     - up to 2 of: a core reset, a link reset held for any time, every link
       masked for one decision
   * - ``aligner_timing_acquire``
     - 33 on time and one 2 to 2.47 crossings early, both from a core reset
     - none
   * - ``aligner_timing_drain``
     - 27 on time, and station 0's 9 links masked and up to one crossing
       earlier
     - one hold set while the aligner tracks and cleared at any cycle,
       station 0 unmasked at any cycle while the aligner tracks or holds
   * - ``aligner_timing_drain_long``
     - as above
     - one hold of 60 cycles (16 crossings) or more, station 0 unmasked
       inside it
   * - ``aligner_timing_drain_vote``
     - 27 on time, and station 0's 9 links masked and on time
     - one hold set at any cycle, also while the aligner acquires, station 0
       unmasked while the aligner tracks or holds
   * - ``aligner_timing_silent``
     - 27 and 9 on time, from a core reset
     - the 27 stop at any cycle and return at any later cycle
   * - ``aligner_timing_stall``
     - as above
     - every link stops at once, the 9 one crossing after the 27, and all
       return together at any later cycle
   * - ``aligner_timing_quorum``
     - of 19 enabled links, 9 that send from a core reset, one that comes up
       at any cycle and 9 that never send
     - none
   * - ``aligner_timing_quorum_vote``
     - as above, with the link that comes up 0 to 0.93 crossings earlier
       than the 9
     - none
   * - ``aligner_timing_behind``
     - one link locked alone, and one 2 to 2.93 crossings later, unmasked
       while the aligner tracks
     - up to 3 of: the late link stops, a record of the locked link is lost
   * - ``aligner_timing_time_line``
     - 27 and 9 that start together from a core reset, the 9 from 2
       ``clk_link`` cycles later to 2 earlier than the 27
     - none
   * - ``aligner_timing_quorum_early``
     - of 19 enabled links, one that sends from a core reset, 9 that come up
       together at any cycle 1 to 2 crossings later, and 9 that never send
     - none

In the first two configurations the early links stay masked until the
aligner tracks and every enabled FIFO holds at most one record, so that
the early links join behind no backlog. A stopped link in the silent,
stall and quorum configurations loses its records, and one that returns
sends on its own time line again, so after a silence of 16 crossings its
first record has the tag of the crossing at which it stopped.

The drain configurations model ``CTRL.hold``. While the hold stops the
decisions, the catch-up and acquisition discards and the masked flush stop
as well, and a masked FIFO keeps every record written to it up to its
depth. The drain starts one cycle after any FIFO, masked or not, shows 6
visible records, and from then on the aligner decides as without a hold.
A crossing popped in a drain is checked as an issued one, because the
model does not follow where it goes. The constant ``HOLD_RULES`` selects the rules of the hold:
0 for release 1.0, 1 for the first form of the change, in which the
enabled FIFOs are held flushed after 23 held cycles (about 6 crossings)
and the aligner acquires again at the release, and 2 for the drain.

Record age and trim
~~~~~~~~~~~~~~~~~~~

A head is discarded for its age in the cycle before a decision phase,
whatever its link's state and also in a hold. At most one record of a
link leaves in a cycle, so a catch-up discard or a masked flush waits for
the next cycle. Two forms of the rule are modelled.

- By its bounds, in every configuration but four. A head may be discarded
  once it is 129 quarter cycles (215 ns) old at the end of that cycle, and
  it is discarded if at the next check it would be older than 174 quarter
  cycles (290 ns).
- By the step counter (``AGE_STEPS``), as the specification states it.
  Each record is marked with its step of 30 quarter cycles (8 ``clk_link``
  cycles), and the read side compares the mark with the step of 8 or 12
  quarter cycles before the end of the cycle. The two cover the two-stage
  synchronizer and its late resolution, and a discard then comes 33
  ``clk_link`` and 2 ``clk_core`` cycles to 40 ``clk_link`` and 6
  ``clk_core`` cycles after the write. The steps start at any quarter
  cycle, chosen in the start state and again at a core reset.

While the aligner acquires, the FIFOs are also trimmed, in the decision
phase and in the cycle before it. A head goes when its FIFO shows 4 or more
visible records in the cycle before the decision phase or 5 or more in it.
From the cycle after a vote's first decision up to its third, the links
that the vote counted are not trimmed, so the decision that starts a vote
trims every enabled link and the one that ends it only those that the vote
did not count. In the decision phase the trim takes the mask that the
decision applies, and a head that it takes keeps its link out of that
decision. A hold that stops the decisions stops the trim, and a drain does
not.

The vote counts the links whose fresh head it finds at the decision that
starts it. Two cycles after that decision phase, in the cycle before the
next one, it counts each of them for its head, for each record behind the
head that is visible in that cycle, up to 3, the next tag, and for one tag
more, that of the record that it sends next. ``T`` is chosen in that cycle,
before the discards of the cycle, so a counted head that the age limit
takes there is still counted. A link whose head is older than ``T`` and
which holds ``T`` in this sense, by a visible record or by the next one,
catches up. After the vote it discards its older heads one a cycle from the
cycle after the vote's third decision, as the catch-up of tracking does,
and locks when its head equals ``T``.

Under the rules of release 1.4.1 (``CHANGES`` 5) the trim takes a head at
2 or more visible records in the cycle before the decision phase, at 3 or
more in it, or when the head is marked 2 steps back, and the vote counts
heads only. With the counter, a head is marked 2 steps back 39 to 71
quarter cycles (65 to 118 ns) after its write. By the bounds, the mark may
take it from 39 quarter cycles on and takes it once it is older than 71.

Because the steps start in any quarter cycle, a record written in the last
quarter cycle of a step can go at 129 quarter cycles rather than 131.75
(218 ns), and the bounds start there as well. The model asserts that every
discard by the counter, for its age or its mark, lies inside the bounds, so
the bounds cover the counter. The bounds add no state of their own, so the
checks use them. The three quorum configurations and
``aligner_timing_drain_vote`` use the counter, because there records grow
old and the bounds let each one go at any of several checks, which gives
too many states. The lag of the step's synchronizer is chosen at every
step. Every lead in ``aligner_timing_quorum`` and
``aligner_timing_drain_vote`` is 0, so every record is written at a
multiple of 15 quarter cycles, and a start at an odd quarter cycle other
than 15 behaves as the one after it. These two run each start of the steps
that behaves differently, and ``aligner_timing_quorum_vote`` and
``aligner_timing_quorum_early``, in which the links that come up do so at
any phase, run every start. ``aligner_timing_drain_vote`` keeps station 0
on the time line of the others to keep its state count down. Under the
rules of release 1.4.1, with station 0 at any phase and the steps starting
at quarter cycle 3, it found no error (3,749,915 states, 55 s), and with
every start it passed 42 million states in 600 s without an end. These two
runs were made once outside ``make model``.

Late link that stops
~~~~~~~~~~~~~~~~~~~~

In ``aligner_timing_behind`` each link stands for one link. The late link
stays masked until the locked link's FIFO holds at most one record, and is
unmasked at any cycle after that, so that its first records are older
than ``T`` and it falls behind. If it stops before its record of ``T``,
the locked link holds a head at every decision of the wait once its own
record of ``T`` is visible, so those decisions do not stall, and rule 3
ends the wait once the locked FIFO holds 6 records. Each record that the
locked link loses in the wait makes it one crossing longer.

With two records lost, 10 decisions in a row can pass without an issue at
150 MHz, and the first wording of rule 1 in release 1.4, which counted
every tracking decision without an issue, gives up ``T`` at the tenth.
``make -C protocol record`` runs the configuration under that wording
(``aligner_timing_behind_first``, with ``STALL_NEEDS_EMPTY`` false). It
fails because a crossing is given up while every locked link sends
(5,015,454 states, 60 s). In the trace the locked link loses its record
of ``T + 1``. The late link sends ``T - 2`` and ``T - 1``, discards both
and falls behind, and stops. The locked link then loses ``T + 6``, and at
the tenth decision without an issue, with 5 visible records in its FIFO,
it is unlocked and its record of ``T`` is discarded. Only the first of
those decisions found it empty, so under the final wording only that one
stalls, and ``aligner_timing_behind`` finds no error. With the FIFO stages
at the plan's figures, each one cycle shorter, the first wording fails in
the same way (3,140,616 states, run once outside ``make model``), so two
lost records are enough at 150 MHz and not only at 165 MHz. With one
record lost the first wording gives up no crossing in this configuration
(1,944,857 states, 42 s, run once outside ``make model``).

A locked link that has lost a record is not held to the no-loss check
here. When the crossing that rule 3 lets issue is one that it lost, it
pops nothing at that decision, and its FIFO, which can hold 7 records by
then, fills and drops a record. With the check kept, the configuration
fails this way after a single lost record (607,437 states, run once
outside ``make model``). The specification does not exclude such a drop,
and the testbench's ``behind_stop`` case allows it.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - no loss
     - a link that has locked since the last acquisition never meets a full
       FIFO, and in ``aligner_timing_acquire``, ``aligner_timing_time_line``
       and the three quorum configurations no link ever does. No link is
       checked after a stop, nor in ``aligner_timing_behind`` once it has
       lost a record, nor in the quorum configurations below level 5, where
       the links that wait for the quorum fill their FIFOs.
   * - catch-up
     - no running link is left idle at the end of a decision, except after
       a stop, and in the quorum configurations below level 5, where a link
       can join behind a backlog
   * - room
     - a link that a vote locked meets no full FIFO from the vote's end
       until the entry of its first pop after it is free at the write side,
       unless a hold is set in that time, stopped a decision of the vote,
       or found the link unlocked, which the specification lets drop
       records
   * - voted crossing kept
     - the links on the time line of the latest counted link that the vote
       counts as holding ``T``, from 2 ``clk_link`` cycles (7 quarter
       cycles) later to 2 crossings (30 quarter cycles) earlier, keep their
       record of ``T`` and of every later crossing. None of them has had
       such a record discarded while the aligner acquired, and from the
       cycle in which the vote counts the records none discards one or drops a record at a full
       FIFO until the entry of its first pop into a crossing is free at the
       write side. A hold, a mask change, a reset, a stop or a lost record
       ends the watch, and links that can lose records, or whose drops the
       hold allows, are not watched.
   * - catch-up lock
     - a counted link whose head is older than ``T`` locks no more than 22
       cycles after the cycle from which the quorum of visible fresh heads
       stands, with the exceptions of the quorum lock, if its records run
       on without a gap from the head to the record that it sends next and
       the vote counts it as holding ``T``, or if a record of ``T`` is
       visible behind its head when the vote counts
   * - counted head age
     - the age limit discards no head that a vote counted before the first
       crossing after the vote is issued, unless a hold is set or stops a
       decision of the vote. From level 6 this covers only the heads of
       links that have delivered every crossing since the head was written,
       that is whose records run on without a gap from the head to the
       record that the link sends next when the vote starts. A stop or a
       lost record after that ends the check.
   * - lock
     - every enabled running link is locked again within 90 cycles of the
       last time one was not, outside a link reset and while the running
       links reach the quorum
   * - quorum lock
     - the aligner tracks no more than 16 cycles after the cycle from which
       at least one and at least half of the enabled links, by weight, hold
       a visible fresh head, outside a link reset, a mask change and a
       hold. ``aligner_timing_drain_vote`` leaves this check out, because
       there the records that a hold leaves in an acquisition go first.
   * - vote
     - every link whose head showed the voted tag at the vote's first
       decision locks at its third, unless a hold stopped a decision in
       between. From level 6, with the exceptions of the quorum lock, so
       does every other enabled link whose head shows the voted tag at the
       third decision.
   * - order
     - every crossing takes records of one crossing only, and the issued
       crossing numbers advance by one between acquisitions and move forward
       across one. Records carry crossing numbers modulo 32, and the check
       forgets the last issued one 30 cycles after it. A crossing that no
       link fills counts as issued in the drain and stop configurations
       and in ``aligner_timing_behind``.
   * - stall
     - the aligner never has more than 10 stalled decisions in a row, and
       outside the silent, stall and quorum configurations rule 1 gives up
       a crossing only while a locked link has stopped
   * - tag
     - a locked aligner holds ``T``
   * - hold
     - no record 16 or more crossings older than its link's next record is
       popped, no locked link is unlocked in a drain, and the no-loss check
       holds through the hold for every link that was locked when it was
       set. The lock check pauses while a hold stops the decisions.

An aligner that stops issuing fills a locked FIFO, so the no-loss check
also covers the aligner issuing again. The constant ``CHANGES`` selects the
rules: 0 for those of the deskew revision, 1 with the silent minority of
rule 1, 2 with the discard of stale heads in every cycle, 3 with the fresh
window of 1 to 11 and the expiry of ``L``, 4, the rules of release 1.4,
with the give-up of rule 1 and the record age added, 5, the rules of
release 1.4.1, with the trim of an acquisition and a vote that starts only
at a decision that begins with the aligner acquiring and no vote running,
and 6, the rules of release 1.4.2, with the trim at 4 and 5 records and no
mark, and the vote over each counted link's head, the records behind it
and the record that it sends next, counted two cycles after the decision
phase. With ``VOTE_LATER`` set to false, level 6 counts the records of the
cycle before the decision phase, as the second wording of that vote did,
and with ``VOTE_NEXT`` also false it gives the first wording, which counted
the records visible at the decision and no record more. From level 4 on, ``STALL_NEEDS_EMPTY`` set to false gives the first
wording of rule 1. The quorum lock, room, vote, voted crossing, catch-up
lock and counted head age checks apply from level 5 on, so that the runs
of release 1.4.1 can show the loss that release 1.4.2 mends.

What the timed model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- the tag check of the receivers: a lost record and a record dropped for
  a tag error look the same to the FIFO, and a tag turned into ``E + 1`` is
  checked in the aligner model only
- a second hold. A hold that is set again right after a release, while a
  FIFO still holds 6 or more records, stops the decisions until the drain
  sets again, and the model then finds a record dropped at a full FIFO.
- a hold that meets an acquisition, outside ``aligner_timing_drain_vote``.
  The other drain configurations set the hold only while the aligner
  tracks. In the runs of the earlier hold rules, which set it at any
  cycle, drops are not errors from the hold until the aligner tracks with
  every FIFO below 6 records and the head of the other links at most 6
  crossings before their next record, and station 0 is not unmasked in
  that time.
- drops of a link that was not locked when the hold was set, such as one
  unmasked shortly before it behind the backlog. It can lock in the drain
  with a full FIFO, and its drops are not errors until it is locked below
  6 records after the release.
- a ``MASK`` write during a vote. With station 0 unmasked at any cycle,
  ``aligner_timing_drain`` finds a record dropped at a full FIFO
  (1,904,294 states, run once outside ``make model``). The unmask abandons
  a vote, station 0, one crossing earlier than the others, holds 7 records
  when it locks after the vote that follows, and a hold set right after
  that turns into a drain in which station 0's FIFO fills. Station 0 is
  therefore unmasked only while the aligner tracks or holds. The aligner
  model covers a vote abandoned this way (see its Decisions).
- links early or late by more than one crossing across a hold, resets in a
  hold, the one cycle by which the drain outlasts the write that clears
  the hold, ``STATUS.drain``, and the crossing number. Records carry
  crossing numbers modulo 32, so a record 32 crossings old passes the hold
  check. The hold may last any number of cycles, so the case of 16 is
  reached.
- a link that is unmasked alone, or while the locked FIFOs hold a backlog.
  ``T`` trails their newest record by the backlog, so a link 3 or more
  crossings early that joins behind a backlog of 5 shows heads 8 or more
  ahead of ``T``, which count as older. It is discarded and made idle until
  the backlog drains, as the specification states.
- the drift of 0.2% between 25.0 and 24.95 ns, and any spread of phase
  inside a group of links. The phase between the steps of the record age
  and the decisions is therefore fixed in a run.
- clocks other than 150 MHz. A crossing spans 1.25 decisions here and up
  to 1.37 at 165 MHz, so a wait for a behind link or for rule 3 covers
  more decisions there than the model shows.
- any spread of phase between the groups of the silent and stall
  configurations, whose leads are all 0
- the link and core resets' own length before their release, which the
  model takes as one step, except that a link reset may hold the aligner
  for any number of cycles
- the vote's pipeline, the counters and the contents of records

Results
~~~~~~~

Under the rules of release 1.4.2 every configuration finds no error (see
the table in Running the models).

In ``aligner_timing_quorum_vote`` the 9 links that waited write their
records of crossings ``c - 4`` to ``c - 1``, the last of them in cycle
``n``, visible from ``n + 3``. The link that comes up runs 0.6 crossings
earlier than the 9, so its first record is of ``c``, written in cycle
``n + 1`` and visible from ``n + 3`` as well, and the vote starts at the
decision in cycle ``n + 3``. The vote counts the records behind the heads
in cycle ``n + 5``, where the 9 show ``c - 4`` to ``c - 1`` and so hold
``c`` as the record that they send next. Half of the links hold ``c``, the
other link's head shows it, and the vote takes it. Counted in the cycle
before the decision phase, as the second wording of the vote had it, the
9 showed ``c - 4`` to ``c - 2`` and shared no tag with the other link. The
9's head ``c - 4`` then took the vote, and the 9 locked with 7 records from
``T`` on and dropped a record while the entries of their first pops were
still on their way to the write side. ``make -C protocol record`` runs that
form as ``aligner_timing_quorum_vote_before``, and it fails in this way.

``aligner_timing_quorum``, in which every lead is a whole number of
crossings, and ``aligner_timing_quorum_early`` pass as before. Under the
first wording of the vote, ``aligner_timing_quorum_first`` still fails the
no-loss check.

The catch-up lock check covers a link that holds ``T`` by position only
where its records run on from its head without a gap, which is the
condition that the interface now puts on the bound of 22 cycles, and every
link whose FIFO shows the record of ``T`` behind its head. Applied to
every link that the vote counted as holding ``T`` behind older records, it
failed ``aligner_timing_silent`` in an earlier run. There the 9 had dropped
records at their full FIFOs while the 27 were silent, were counted as
holding ``T`` while their record of ``T`` was the one missing, and locked
only when ``T`` reached their next record, 22 cycles after the quorum.

With the age check limited to the heads of links that have delivered
every crossing since the head was written, ``aligner_timing_silent`` and
``aligner_timing_stall`` find no error. Both count heads of links that
stopped or lost records.

``make -C protocol record`` runs the timed model under the earlier rules,
and each run fails as follows, with its trace in the log. The three runs
of release 1.3.1 show the faults that release 1.4 mends, the two runs of
release 1.4 those that release 1.4.1 mends, and the two runs of release
1.4.1 the loss of the voted crossing that release 1.4.2 mends. The runs of
the first two wordings of release 1.4.2's vote show the late quorums that
the tag more for the next record and the later counting cycle mend. The run of the first wording of rule 1 in release 1.4 is described in `Late link that
stops`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Result
     - States
   * - ``aligner_timing_change0``
     - deskew revision, one fault
     - record dropped at a full FIFO: the stopped link stays locked, the
       link 3 crossings early is split off as the smaller backlogged group,
       and the link 4 crossings early fills its FIFO (finding S1)
     - 54,243
   * - ``aligner_timing_late_change1``
     - silent minority of rule 1, older heads discarded one per decision,
       one fault
     - a neighbor link left idle after the core reset of the start state:
       the own links reach 6 records before the late links have discarded
       their older heads (finding S2)
     - 61,844
   * - ``aligner_timing_late_change2``
     - and discards every cycle, fresh window of 7, ``L`` never forgotten,
       one fault
     - records of two crossings merged after a long link reset: the own
       links' heads count as stale behind the old ``L``, and the late links
       alone, below the quorum, keep records until tags 16 crossings apart
       meet
     - 2,293,187
   * - ``aligner_timing_acquire_far``
     - a link 2.53 to 3 crossings early at acquisition
     - record dropped at a full FIFO, as the specification allows
     - 55,169
   * - ``aligner_timing_drain_first``
     - first form of the drain, on the long hold
     - records of two crossings merged. The hold is set after an
       acquisition with station 0 masked, the other FIFOs are flushed after
       23 cycles, and station 0's FIFO keeps its 8 records from the start
       of the hold. After 60 cycles station 0 is unmasked and the hold
       cleared. The vote takes the tag of the others' next record, which
       station 0's oldest record, 16 crossings older, also shows, and both
       lock and pop into one crossing (review case E1).
     - 1,281,585
   * - ``aligner_timing_drain_release0``
     - release 1.0, on the long hold
     - record from before a hold issued: the other links' FIFOs keep the
       8 records written at the start of the hold, and after the release
       the aligner locks on them and pops them 16 or more crossings late
     - 596,819
   * - ``aligner_timing_silent_change3``
     - release 1.3.1, the 27 stop
     - more than 10 stalled decisions in a row. The 27 stop
       after crossing ``c`` and stay locked and empty. They are not the
       fewer, so rule 1 does not release them. Rule 3 splits off the 9 once
       one of their FIFOs holds 6 records, and rule 5 locks the 9 again at
       the next decision, because their head equals ``T``. This repeats,
       and no crossing is issued.
     - 21,053
   * - ``aligner_timing_stall_change3``
     - release 1.3.1, every link stops, without the stall check
     - records of two crossings merged. The 27 send ``c`` last and the 9
       send ``c + 1`` last. Crossing ``c`` is issued, and the 9 then hold
       ``T = c + 1``. Rule 1 does not act, because the 9 are not empty and
       the 27 are not the fewer, and rule 3 does not act, because no FIFO
       reaches 6. All links return 16 crossings later, and crossing
       ``c + 1`` is issued with the 9's record of ``c + 1`` and the 27's of
       ``c + 17``.
     - 36,064
   * - ``aligner_timing_quorum_change3``
     - release 1.3.1
     - records of two crossings merged. The 9 send from crossing ``c``, no
       vote starts, and their FIFOs keep ``c`` to ``c + 7`` and drop every
       later record. The tenth link comes up 13 crossings later. The vote
       takes the tag of ``c``, the 9 lock, and the tenth link locks with
       its record of ``c + 16``, which is issued beside the 9's record of
       ``c``.
     - 186,565
   * - ``aligner_timing_quorum_vote_change4``
     - release 1.4, the last link on time and the steps starting at
       quarter cycle 3
     - running links lock fails. The 9 wait without a quorum and their
       FIFOs fill. Once the tenth link comes up, each vote takes the tag of
       the 9's heads, which are discarded for their age before the vote's
       third decision. The next vote starts on the 9's next heads, which
       are as old, and no link locks for 90 cycles. With the synchronizer
       held at its shorter lag and the lock limit raised to 2,000 cycles,
       11 of the 90 pairs of step start and decision phase, each run once
       by hand, never lock.
     - 47,676
   * - ``aligner_timing_drain_vote_change4``
     - release 1.4, station 0 at any phase and the steps starting at
       quarter cycle 3
     - running links lock fails. The hold is set while the aligner
       acquires, the FIFOs fill and the hold turns into a drain. Nothing is
       popped while the aligner acquires, so the FIFOs stay full, and
       every vote then ends with no link locked, as above.
     - 3,681,415
   * - ``aligner_timing_behind_first``
     - first wording of rule 1 in release 1.4
     - crossing given up while every locked link sends. The late link
       stops behind, and the locked link, which has lost two records, holds
       ``T`` through 10 decisions without an issue.
     - 5,015,454
   * - ``aligner_timing_time_line_change5``
     - release 1.4.1, links on one time line
     - record of the voted crossing discarded before the vote. The 9 run
       one cycle earlier than the 27. In the cycle before the first
       decision phase after a core reset the 9 show their records of ``c``
       and ``c + 1``, and the trim takes ``c``. At the decision the 27
       show ``c``, and the vote takes it.
     - 1,215
   * - ``aligner_timing_quorum_early_change5``
     - release 1.4.1, a link 2 crossings early in a late quorum
     - record of a crossing after the voted one discarded before the vote.
       The early link shows 2 records when the 9 come up, and the trim
       takes the older, of crossing ``c + 1``. The vote takes ``c``, the
       9's first record.
     - 166,699
   * - ``aligner_timing_quorum_first``
     - release 1.4.2 without the tag more for the next record
     - record dropped at a full FIFO. The 9 and the link that comes up
       write their records of ``c`` in one cycle, visible 3 and 2 cycles
       later, and the vote starts where the 9 show ``c - 3`` to ``c - 1``
       and the other link only ``c``. No tag is held by both, the 9's head
       ``c - 3`` takes the vote, and the 9 lock with 7 records.
     - 160,372
   * - ``aligner_timing_quorum_vote_before``
     - release 1.4.2 with the records counted in the cycle before the
       decision phase, the last link 0 to 0.93 crossings earlier
     - record dropped at a full FIFO, as described above
     - 3,657,470

A failing run stops at its first error, so its state count depends on the
order in which the threads search.

Earlier rules
-------------

The first version of the model was written against the first alignment
rules, and five faults were found in them. The rules were then changed one
at a time. ``protocol/aligner_earlier.m`` keeps that model unchanged, with
the constant ``CHANGES`` selecting how many of its changes apply, and
``make -C protocol record`` runs levels 0 to 3 again. The current
specification settles every fault, in places differently from those
changes, so ``aligner.m`` models the current rules and not a level of the
earlier model. Its own constant ``CHANGES`` gives the rules of release
1.4.2, at 2 those of release 1.4.1, at 1 those of release 1.4 and at 0
those of release 1.3.1.

.. list-table::
   :header-rows: 1

   * - Level
     - Result of ``make -C protocol record``
     - States
     - Run time
   * - 0 (first rules)
     - acquisition with no enabled link
     - 284
     - below 1 s
   * - 1
     - liveness fails: the aligner stops issuing, a stopped link stays
       locked, a running link never locks
     - 1,779,412
     - 72 s
   * - 2
     - order fails: crossing issued twice
     - 21,829
     - below 1 s
   * - 3
     - liveness fails, as for 1
     - 1,125,509
     - 22 s

A failing run stops at its first error, so its state count depends on the
order in which the threads search. The fifth fault is only seen with
``MERGE_CHECK`` set at level 4 and is not part of the record target.

.. list-table::
   :header-rows: 1

   * - Fault in the first rules
     - Trace
     - Current rule
   * - 1. Acquisition with no enabled link
     - both links masked, and the next decision acquires from no head
     - a vote needs at least one fresh head, so with every link masked the
       aligner waits
   * - 2. A full locked FIFO stops the aligner for good
     - link 1 masked, link 0 locked with the record of ``T``, and every
       later decision takes the full-FIFO rule without issuing
     - rule 3 only makes behind links idle and splits only when a locked
       link is empty, and rule 4 then issues
   * - 3. A crossing is issued twice after a mask change
     - after a core reset the aligner locks on link 1 and issues ``c``,
       link 0's late record of ``c`` arrives, link 1 is masked, and a new
       acquisition takes ``c`` again
     - acquisition discards every head that is not newer than ``L``, and
       ``L`` is kept through link resets and mask changes
   * - 4. Dead locked links stop the aligner
     - link 1 is locked and stops, and link 0, unlocked with heads newer
       than ``T``, is never reached
     - the decisions stall, because link 1 is locked and empty, and at the
       tenth stalled decision in a row rule 1 gives up ``T`` and unlocks the
       locked links, and the aligner acquires again
   * - 5. An idle link holds issue back
     - an idle link that discards at every decision stalls ``T`` until its
       stream comes round to ``T`` and merges a record of another crossing
     - rule 4 is held back only by a locked link popped by rule 2, or by a
       behind link

The earlier model also showed that a lost record cost the next record too,
because the receiver dropped the record after the gap. The tag check now
accepts ``a == E + 1``, so a lost record costs nothing more.

Bank readout model
------------------

The model is at full size: 64 crossings of 3 hits per bank, ``W`` and ``R``
counted modulo 128, and ``D`` either 1 or 62. The aligner may pop a
crossing on its fixed decision phase, so the three bank writes of a
crossing start on one phase of three. Each cycle the register file may
write ``DELAY``, and a core reset may occur. The model follows every word's
content as the number of the crossing written there, and a core reset
makes every word unknown to it. The pipeline between the pop and the bank
write is a fixed delay and is left out, as is the latency from the
readout's decision to ``ro_valid``.

The readout decides between crossings, that is in a cycle in which it
reads nothing or reads hit 2. It compares ``W - R`` (modulo 128) with
``DELAY + 1`` as it stands in that cycle and, when streaming starts,
advances ``R`` at once, so ``R`` counts the crossings whose streaming has
started. Hits 0 to 2 of the crossing are read in the next three cycles.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - no collision
     - a read never meets the bank write of the same address in one cycle
   * - data and order
     - every read word holds hit ``h`` of the crossing being streamed and
       was written since the last core reset, so every crossing is streamed
       once and in order
   * - bank depth
     - ``W - R`` never exceeds 63
   * - deadlock
     - from every state, the readout can start another crossing

No error was found. With ``LONGEST_DELAY`` raised to 63 the depth check
fails at once. A readout that advances ``R`` after hit 2 also passes the
collision and data checks, but ``W - R`` then reaches 64 for one cycle,
which is why the specification counts started crossings.

Bench tests
-----------

Each fault of the earlier rules, and each counterexample of the timed
model, is a test at full size. Crossings are named by their number ``c``,
and a tag is ``c mod 16``. Links not named carry records on time. Six
rows name the testbench's tests ``silent_majority``, ``stall_release``,
``age_limit``, ``behind_stop``, ``late_quorum`` and ``hold_acquire``. The
first three stand for the counterexamples of release 1.3.1 in the same
order, ``behind_stop`` for that of the first wording of rule 1 in release
1.4, and the last two for the counterexamples of release 1.4. The two rows
after them stand for the counterexamples of release 1.4.1 and have no test
in the testbench yet.

.. list-table::
   :header-rows: 1

   * - Fault
     - Link sequence
     - Expected
   * - 1
     - In traffic, write ``MASK_LO`` = 0xFFFFFFFF and ``MASK_HI`` = 0xF,
       wait 10 crossings, then clear both.
     - While masked, ``CROSSINGS`` does not change and ``STATUS.acquiring``
       reads 1. After the unmask the aligner acquires and streams again,
       and the first ``ro_tag`` is 1 to 7 ahead (modulo 16) of the last one
       streamed before the mask.
   * - 2
     - With every link locked, set ``CTRL.hold`` for 5 crossings and clear
       it. In a second run, link 5 runs 6 crossings ahead of the other 35
       from start-up.
     - After the hold, one crossing is issued every 3 ``clk_core`` cycles
       until the FIFOs are back to their normal level, no record is dropped
       at a full FIFO, and every crossing is streamed. In the second run
       link 5 may be unlocked and counted, and the others stream one
       crossing per crossing.
   * - 3
     - Mask every link except 0 and 1 (``MASK_LO`` = 0xFFFFFFFC,
       ``MASK_HI`` = 0xF), with link 0's records one crossing later than
       link 1's. After a core reset, wait for the first crossing ``c`` to
       stream with link 1's hits only, then write ``MASK_LO`` = 0xFFFFFFFE.
       Repeat with the write moved across one crossing in steps of one
       ``clk_core`` cycle.
     - No ``ro_tag`` repeats ``c``. Link 0's discarded count rises by one
       for its record of ``c``, and streaming resumes on link 0 with tags
       newer than ``c``.
   * - 4
     - Mask every link except 0 and 1. Keep link 0 masked until link 1 is
       locked and streaming, then unmask link 0, whose records run 3
       crossings ahead of link 1's, and stop ``lnk_sof`` on link 1 one
       crossing later.
     - At the second decision in a row at which link 1's FIFO is empty,
       link 1's unlock count rises and ``STATUS.acquiring`` reads 1.
       Streaming resumes on link 0 with tags newer than the last one
       streamed.
   * - 5
     - Link 9 runs 7 crossings behind the other 35 links from start-up.
     - Link 9 ends idle, with its discarded count rising by one per
       crossing. The other links stream every crossing with no record
       dropped at a full FIFO.
   * - lost record
     - In traffic, send no record on link 3 for crossing ``c``.
     - The record of ``c + 1`` is accepted with no tag error and streamed
       in crossing ``c + 1``. Link 3's missing count rises by one and it
       stays locked, or, when its FIFO is empty at two decisions in a row,
       its unlock count rises instead and it locks again with ``c + 1``.
   * - tag turned into ``E + 1``
     - In traffic, send link 3's record of ``c`` with both tags set to
       ``(c + 1) mod 16``.
     - It is accepted and streamed in crossing ``c + 1``. The record of
       ``c + 1`` is dropped with one tag error, link 3 is missing for
       ``c``, and the record of ``c + 2`` is accepted and streamed in
       crossing ``c + 2``. Link 3's unlock count may rise by one, as for a
       lost record.
   * - stop beside early links
     - Links 4 and 5 run 3 and 4 crossings ahead of the other 34. With
       every link locked, stop ``lnk_sof`` on link 3 after crossing ``c``.
       Repeat with link 3 as the latest link and with the stop moved
       across one crossing in steps of one ``clk_core`` cycle.
     - Link 3's unlock count rises by one at the second decision in a row
       at which its FIFO is empty. No link drops a record at a full FIFO,
       and every crossing from ``c + 1`` on is streamed once, in order.
   * - late neighbor copies
     - The 8 neighbor copies (links 0, 8, 9, 17, 18, 26, 27 and 35) run 4
       crossings behind the 28 own links. Apply ``rst_core_n`` alone in
       traffic. Repeat with ``rst_link_n`` alone, held for 30 ns and for
       1 us, and with a write of ``MASK_LO`` = 0xFFFFFFFF and
       ``MASK_HI`` = 0xF followed by a write of 0 to both.
     - After each event all 36 links lock (``LOCK_LO`` = 0xFFFFFFFF,
       ``LOCK_HI`` = 0xF), no link drops a record at a full FIFO, and the
       streamed crossings carry the hits of all 36 links from the first
       crossing that the neighbor copies deliver after the vote.
   * - early link at acquisition
     - Link 5 runs 2 crossings ahead of the other 35. Apply
       ``rst_core_n`` alone in traffic, then repeat with link 5 running 4
       crossings ahead.
     - With 2 crossings no link drops a record. With 4 crossings link 5 may
       drop records at its full FIFO before it locks, and the other links
       drop none.
   * - long hold beside masked links
     - Write ``MASK_LO`` = 0x1FF with every link locked, set ``CTRL.hold``,
       wait 80 crossings, write ``MASK_LO`` = 0 and clear ``CTRL.hold``.
       Repeat with the ``MASK_LO`` write after ``STATUS.drain`` reads 1,
       and with the hold 16 crossings long.
     - ``STATUS.drain`` reads 1 before the hold is cleared. Every streamed
       crossing holds hits of its own crossing only, links 0 to 8 lock
       with no record older than the release, and no link drops a record
       at a full FIFO.
   * - 27 links silent beside 9 (``silent_majority``)
     - With every link locked, stop ``lnk_sof`` on the 27 links of stations
       1 to 3 after crossing ``c`` while station 0 keeps sending. Resume
       them 30 crossings later, and in a second run 64 crossings later.
     - Within 10 decisions (200 ns) of the issue of ``c`` the aligner gives
       up ``c + 1``, ``STATUS.acquiring`` reads 1 and ``LOCK`` reads 0. The
       unlock count of each of the 27 links rises by exactly one. Station 0
       can be split off by rule 3 and counted before that, and can drop
       records at its full FIFO. Its records that wait are discarded and
       counted, and nothing is streamed while only station 0 sends. After
       the return no streamed crossing carries records of two crossings.
   * - every link stopped, a few one crossing later (``stall_release``)
     - With every link locked, stop ``lnk_sof`` on stations 1 to 3 after
       crossing ``c`` and on station 0 after ``c + 1``. Resume every link
       15 crossings later.
     - Within 10 decisions of the issue of ``c`` the aligner gives up
       ``c + 1``: station 0's records of it are discarded and counted, every
       link is unlocked and counted once, ``STATUS.acquiring`` reads 1 and
       ``LOCK`` reads 0. After the return the aligner votes on the new
       records, none of them is discarded as older, and no streamed
       crossing carries records of two crossings.
   * - links that come up apart with no quorum (``age_limit``)
     - After a core reset, mask 17 links so that 19 are enabled. Nine
       enabled links send from crossing 0 and the other ten send nothing.
       Around crossing 415 a tenth link starts on the same time line.
     - While only the nine send, no vote starts, the trim keeps their FIFOs
       at their newest records, and every record that it takes is
       discarded and counted. No streamed crossing carries records of two
       crossings.
   * - a late link that stops behind (``behind_stop``)
     - Mask every link except 22. While the aligner tracks, unmask link 5,
       whose records run two crossings late, and let it send only its
       records of ``T - 2`` and ``T - 1``. Link 22 sends no record for
       ``T + 2`` and ``T + 4``. Repeat with every link except 5 locked.
     - Link 5 discards both records and counts them. Once a locked FIFO
       holds 6 records, rule 3 makes link 5 idle and ``T`` is issued
       without it. No crossing is given up, no link is unlocked, and link
       22 is missing from ``T + 2`` and ``T + 4``. Link 22 can drop records
       at its full FIFO after ``T``, and each drop costs it one more
       crossing.
   * - a quorum that forms late (``late_quorum``)
     - After a core reset, ``MASK`` leaves N links enabled, and fewer than
       half of them send from crossing 0 while the others send nothing.
       After W crossings the others start on the same time line. Run N =
       29 with 14 first for 33 crossings, 35 with 17 first for 71, and 34
       with 16 first for 66, each at several phases of the late links and
       of ``clk_core``.
     - The links whose counted head showed ``T`` lock no more than 16
       ``clk_core`` cycles after the record that completes the half becomes
       visible, those that held ``T`` behind older records no more than 22,
       and every enabled link locks soon after. No link drops a record at a
       full FIFO, ``CROSSINGS`` then advances by one per crossing, and no
       streamed crossing carries records of two crossings.
   * - a hold set in an acquisition (``hold_acquire``)
     - Set ``CTRL.hold`` while the aligner acquires, before a vote and
       during one, keep it until it has turned into a drain, and clear it.
     - The aligner locks in the drain. After the hold is cleared every
       crossing is issued and counted, and no streamed crossing carries
       records of two crossings.
   * - links on one time line after a core reset
     - Links 0 to 8 run from 2 ``clk_link`` cycles later to 2 earlier than
       the other 27. Apply ``rst_core_n`` alone in traffic, at several
       phases of links 0 to 8 and of ``clk_core``.
     - Every link locks, and no link discards or drops a record of the
       first streamed crossing or a later one, so each link's hits are in
       every streamed crossing from the first whose record it sent after
       the reset.
   * - a link 2 crossings early in a late quorum
     - After a core reset, ``MASK`` leaves 19 links enabled. Link 5 sends
       from crossing 0, 9 links start 2 crossings behind it a few crossings
       later, and the other 9 send nothing. Repeat with the 9 at several
       phases between 1 and 2 crossings behind link 5.
     - Link 5 discards no record from the 9's first crossing on and drops
       no record at a full FIFO, and its hits are in the first crossing
       streamed after the vote and in every later one.

The late quorum of ``aligner_timing_quorum_vote``, which the second
wording of release 1.4.2's vote lost, needs a test as well. After a core
reset, ``MASK`` leaves 19 links enabled, 9 send from crossing 0 and 9 send
nothing. Once the 9 hold 4 records, one more link starts 0.6 crossings
earlier than the 9, so that its first record is of the crossing after
their newest, at several phases of ``clk_core``. The vote must take that
crossing, and no link may drop a record at a full FIFO.

The bank model found no counterexample, but these cases still need a test
each:

- ``D`` = 62 with back-to-back crossings for 200 crossings, where every
  streamed crossing carries its own hits and tag.
- ``D`` switched between 1 and 62 every 10 crossings in traffic, where no
  crossing is skipped or streamed twice.
- A core reset in the middle of a stream, after which nothing is streamed
  until ``D + 1`` crossings have been written.
