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
4 threads and fails when a model reports an error or runs longer than
300 s. The aligner runs in three configurations and the timed aligner in
six, all but the first of each derived by the Makefile. Generated C,
binaries and logs are in ``build/protocol/``, and a log holds the full
trace of a failure.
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
     - 2,457,193
     - 31 s
     - no error
   * - ``aligner_three_links``
     - 3 links, skew 1, 1 fault
     - 3,573,582
     - 91 s
     - no error
   * - ``aligner_all_faults``
     - 2 links, skew 2, up to 2 faults, hold and double tag corruption added
     - 1,953,706
     - 33 s
     - no error
   * - ``aligner_timing``
     - full size, early links and a stopping link, up to 2 faults
     - 544,168
     - 53 s
     - no error
   * - ``aligner_timing_phases``
     - as above at every phase of the stopping link, 1 fault
     - 1,005,265
     - 98 s
     - no error
   * - ``aligner_timing_late``
     - full size, late minority, up to 2 resets or masks
     - 4,772,718
     - 55 s
     - no error
   * - ``aligner_timing_acquire``
     - full size, a link up to 2.47 crossings early at acquisition
     - 109,203
     - 3 s
     - no error
   * - ``aligner_timing_drain``
     - full size, masked links beside a hold of any length
     - 3,684,506
     - 48 s
     - no error
   * - ``aligner_timing_drain_long``
     - full size, masked links unmasked inside a hold of 16 crossings or more
     - 3,002,736
     - 39 s
     - no error
   * - ``bank_readout``
     - full size, 64 crossings
     - 475,940
     - 5 s
     - no error

Run times are wall-clock times with 4 threads on the project machine, from
one run of ``make model``, which took 8 min 10 s. The liveness proof after
the search takes most of the aligner's time. The three-link configuration
is the one in which the backlog split can unlock the backlogged group and
a majority can outvote the lowest link, and both were seen to be reached.

``make -C protocol record`` reruns the earlier rules of the aligner, kept in
``protocol/aligner_earlier.m``, so that you can see their counterexamples
again. Those runs are expected to fail (see `Earlier rules`_).

Aligner model
-------------

Contents
~~~~~~~~

Each link has a source that sends one record per crossing with the tag of
its crossing. In a step the source delivers the record, loses it, delivers
it with one tag corrupted, or stops for good. The receiver applies the tag
check of the specification row by row, ``a == E + 1`` included, and writes
accepted records to a deskew FIFO, dropping them at a full FIFO. The
aligner holds ``T``, the last issued tag ``L``, a state per link, the
running vote, which links were empty at the last decision, the applied
mask and the ``MASK`` register. A decision applies a mask change first, then either
acquires or applies tracking rules 1 to 5 in their order. Acquisition
discards every head that is not newer than ``L``, starts a vote when at
least one and at least half of the enabled links hold a fresh head, and at
the end of the vote locks the links whose head equals the voted tag.
``rst_link_n`` and ``rst_core_n`` each clear what the Resets table of the
specification lists, so ``L`` survives a link reset and the receivers
survive a core reset.

A run starts with a number of faults. A lost record, a record with one tag
corrupted, a stopped link, a ``MASK`` write, ``rst_link_n`` alone and
``rst_core_n`` alone each count as one. The ``aligner_all_faults``
configuration adds two more: a record whose two tags are corrupted to the
same wrong value, and a hold of one crossing. Once the faults end, liveness
is judged. Each record also carries the number of its crossing modulo 8,
which the aligner never reads.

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
   * - silent decisions of rule 1, every locked link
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

The trigger is rounded up to a full FIFO rather than down. The model has no
synchronizer between the two sides of a FIFO, so a decision sees a record
at once and frees its entry at once, and only one record per link arrives
between two decisions. A full FIFO at the trigger therefore still loses no
record, and the trigger stays above the backlog level as it does in the
merger.

Every step is atomic, and a reset takes effect at once. A decision reads
the FIFO state at its start. A stale head, one that is not fresh while the
aligner acquires or that is older than ``T`` on an unlocked link while it
tracks, is discarded at once after every step. No source runs more than the
skew of the table above ahead of another. Decisions are not tied to time: a
decision may follow another with no record in between, so rule 1 can also
release a link that is merely slow, which only adds behaviour. For the same
reason ``L`` is never forgotten here, and its expiry is checked in the timed
model only. With four tags a fresh head is ``L + 1``, the quarter of the
merger's window of 1 to 11.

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
     - a pop from an empty FIFO, or a vote that ends with no head of its
       tag, is an error
   * - ownership
     - a pop takes the head of a FIFO that holds it, and a link pops at most
       once per decision, so a record leaves once, into at most one crossing
   * - data
     - every record popped into crossing ``T`` carries tag ``T``
   * - order
     - between two acquisitions the issued tags advance by one, and the
       first crossing issued after an acquisition is newer than the last
       issued tag, so no crossing is issued twice
   * - deadlock
     - after the faults end, while the running links are at least half of
       the enabled links, the aligner can always issue again, every running
       link can lock, and no stopped link stays locked

A stopped link never delivers another record. For such a link, liveness
means that it stops holding issue back: it leaves the locked state, and the
other links keep issuing without it. This can only be asked while the
running links still reach the acquisition quorum.

To see that the checks can fail, rule 1 was removed by hand and the model
rerun. The liveness checks then fail (954,274 states, 13 s).

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- words, framing on ``lnk_sof`` and the primitives' contents other than the
  tag
- synchronizer latency between the FIFO's write and read sides and the
  time base, which the timed model covers
- the vote's pipeline inside its decisions
- the counters of ``LINK_STAT`` and the crossing number
- throughput
- the identity of a crossing. The tag is all that the aligner sees, so a
  record 4 crossings (16 at full size) from ``T`` is taken as current. Set
  ``MERGE_CHECK`` to make this an error. It then fails at once
  (44,893 states), as a limit of the tag and not of the rules.

Decisions
~~~~~~~~~

The model settles these points where the specification leaves a choice.

- The vote counts the fresh heads of the decision that starts it. At its
  last decision, the links whose fresh head equals the voted tag lock.
  Fresh heads are never popped while the aligner acquires, so at least the
  voting link locks.
- A mask change applies before the rules, abandons a running vote, and the
  same decision may start a new one.
- The count of the first part of rule 1 runs only over decisions with a
  locked link, includes the current decision, and is cleared by any
  decision at which a locked link holds a head, by an acquisition and by
  either reset.
- The second part of rule 1 compares a link's FIFO at this decision with
  the previous decision of any kind. A link that locked at the previous
  decision held a head there, so it is never silent at once. Either reset
  and every acquisition clear the record of empty decisions.
- A seeking link whose head is older than ``T`` at a decision becomes
  behind in that decision, so its old head holds that decision's issue back
  even though the discard itself happens between decisions.
- A masked link's FIFO is flushed at the decision that applies the mask,
  and records written to it afterwards are discarded at once.
- With two links a split of rule 3 is always a tie, so the empty link is
  unlocked.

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
     - one hold set and cleared at any cycle, station 0 unmasked at any
       cycle while the aligner tracks or holds
   * - ``aligner_timing_drain_long``
     - as above
     - one hold of 60 cycles (16 crossings) or more, station 0 unmasked
       inside it

In the first two configurations the early links stay masked until the
others are locked and their FIFOs hold at most one record, so that the
early links join while the aligner tracks.

The last two configurations model ``CTRL.hold``. While the hold stops the
decisions, the catch-up discards and the masked flush stop as well, and a
masked FIFO keeps every record written to it up to its depth. The drain
starts one cycle after any FIFO, masked or not, shows 6 visible records,
and from then on the aligner decides as without a hold. A crossing popped
in a drain is checked as an issued one, because the model does not follow
where it goes. The constant ``HOLD_RULES`` selects the rules of the hold:
0 for release 1.0, 1 for the first form of the change, in which the
enabled FIFOs are held flushed after 23 held cycles (about 6 crossings)
and the aligner acquires again at the release, and 2 for the drain.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - no loss
     - a link that has locked since the last acquisition never meets a full
       FIFO, and in ``aligner_timing_acquire`` no link ever does
   * - catch-up
     - no running link is left idle at the end of a decision
   * - lock
     - every enabled running link is locked again within 90 cycles of the
       last time one was not, outside a link reset
   * - order
     - every crossing takes records of one crossing only, and the issued
       crossing numbers advance by one between acquisitions and move forward
       across one. Records carry crossing numbers modulo 32, and the check
       forgets the last issued one 30 cycles after it.
   * - tag
     - a locked aligner holds ``T``
   * - hold
     - no record 16 or more crossings older than its link's next record is
       popped, no locked link is unlocked in a drain, and the no-loss check
       holds through the hold for every link that was locked when it was
       set. The lock check pauses while a hold stops the decisions.

A stalled aligner fills a locked FIFO, so the no-loss check also covers the
aligner issuing again. The constant ``CHANGES`` selects the rules: 0 for
those of the deskew revision, 1 with the silent minority of rule 1, 2 with
the discard of stale heads in every cycle, and 3, the current rules, with
the fresh window of 1 to 11 and the expiry of ``L`` added.

What the timed model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- the tag check of the receivers: a lost record and a record dropped for
  a tag error look the same to the FIFO, and a tag turned into ``E + 1`` is
  checked in the aligner model only
- a second hold. A hold that is set again right after a release, while a
  FIFO still holds 6 or more records, stops the decisions until the drain
  sets again, and the model then finds a record dropped at a full FIFO.
- a hold that meets an acquisition. Its records add to the 3 or 4 of the
  vote, so the locked FIFOs can fill and drop records after the vote even
  when the hold is cleared before the drain level. Drops are not errors
  from then until the aligner tracks with every FIFO below 6 records, and
  station 0 is not unmasked in that time.
- drops of a link that was not locked when the hold was set, such as one
  unmasked shortly before it behind the backlog. It can lock in the drain
  with a full FIFO, and its drops are not errors until it is locked below
  6 records after the release.
- a ``MASK`` write during a vote. It abandons the vote, and the FIFOs on
  time reach 7 records in the vote that follows, so station 0 is unmasked
  only while the aligner tracks or holds.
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
  inside a group of links
- the link and core resets' own length before their release, which the
  model takes as one step, except that a link reset may hold the aligner
  for any number of cycles
- the vote's pipeline, the counters and the contents of records

Results
~~~~~~~

The six configurations find no error (see the table in Running the
models). ``make -C protocol record`` runs the timed model under the earlier
rules, and each run fails as follows, with its trace in the log.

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
     - 7,027
   * - ``aligner_timing_late_change1``
     - silent minority of rule 1, older heads discarded one per decision,
       one fault
     - a neighbor link left idle after the core reset of the start state:
       the own links reach 6 records before the late links have discarded
       their older heads (finding S2)
     - 63,024
   * - ``aligner_timing_late_change2``
     - and discards every cycle, fresh window of 7, ``L`` never forgotten,
       one fault
     - records of two crossings merged after a long link reset: the own
       links' heads count as stale behind the old ``L``, and the late links
       alone, below the quorum, keep records until tags 16 crossings apart
       meet
     - 2,252,906
   * - ``aligner_timing_acquire_far``
     - current rules, a link 2.53 to 3 crossings early at acquisition
     - record dropped at a full FIFO, as the specification allows
     - 42,751
   * - ``aligner_timing_drain_first``
     - first form of the drain, on the long hold
     - records of two crossings merged. The hold is set after an
       acquisition with station 0 masked, the other FIFOs are flushed after
       23 cycles, and station 0's FIFO keeps its 8 records from the start
       of the hold. After 60 cycles station 0 is unmasked and the hold
       cleared. The vote takes the tag of the others' next record, which
       station 0's oldest record, 16 crossings older, also shows, and both
       lock and pop into one crossing (review case E1).
     - 1,288,780
   * - ``aligner_timing_drain_release0``
     - release 1.0, on the long hold
     - record from before a hold issued: the other links' FIFOs keep the
       8 records written at the start of the hold, and after the release
       the aligner locks on them and pops them 16 or more crossings late
     - 605,932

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
earlier model.

.. list-table::
   :header-rows: 1

   * - Level
     - Result of ``make -C protocol record``
     - States
     - Run time
   * - 0 (first rules)
     - acquisition with no enabled link
     - 224
     - below 1 s
   * - 1
     - liveness fails: the aligner stops issuing, a stopped link stays
       locked, a running link never locks
     - 1,779,412
     - 50 s
   * - 2
     - order fails: crossing issued twice
     - 19,321
     - below 1 s
   * - 3
     - liveness fails, as for 1
     - 1,125,509
     - 15 s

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
     - rule 1 unlocks the locked links after 10 decisions at which every
       one of them was empty, and the aligner acquires again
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
and a tag is ``c mod 16``. Links not named carry records on time.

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

The bank model found no counterexample, but these cases still need a test
each:

- ``D`` = 62 with back-to-back crossings for 200 crossings, where every
  streamed crossing carries its own hits and tag.
- ``D`` switched between 1 and 62 every 10 crossings in traffic, where no
  crossing is skipped or streamed twice.
- A core reset in the middle of a stream, after which nothing is streamed
  until ``D + 1`` crossings have been written.
