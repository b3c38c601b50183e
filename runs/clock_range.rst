Release 1.3.1's testbench across the core clock's range
=======================================================

The interface specification states the function for ``clk_core`` from 148.5
to 165 MHz (6.734 to 6.060 ns), with ``clk_link`` at 160.32 MHz and
``clk_ahb`` at 50 MHz, at any phase (``doc/interface.rst``, Clock range), and
the plan derives why the design holds there (``doc/plan.rst``, Core clock
range). Release 1.3.1's testbench, which had run only at 6.666 ns, was run at
other core periods through its ``+period_ns`` option. Every failure was
traced to its cause, and each one was a scenario, sweep or model window of
the testbench timed for 6.666 ns. No run found a design behaviour outside
the specification, at 150 MHz or elsewhere in the range. The changes are in
release 1.3.1's testbench and model (``eco/bench.patch``); the tree's locked
testbench and model are unchanged, and release 1.3.1's RTL, layout and views
are those of close13.

Results
-------

The runs are the 12 entries of release 1.3.1's design description, each at
the period and seed given, in the simulator (``make bench-range`` for the
five periods of the range).

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - ``clk_core`` period
     - Seeds
     - Before (patch of close13)
     - After
   * - 6.060 ns (165 MHz)
     - 1, 2
     - ``stop``, ``registers,drained`` fail
     - 12 of 12 pass
   * - 6.300 ns
     - 1, 2
     - ``stop``, ``registers,drained`` fail
     - 12 of 12 pass
   * - 6.600 ns
     - 1, 2
     - ``registers,drained`` fails
     - 12 of 12 pass
   * - 6.666 ns (150 MHz)
     - 1, 2
     - 12 of 12 pass
     - 12 of 12 pass
   * - 6.734 ns (148.5 MHz)
     - 1, 2
     - ``stop``, ``registers,drained`` fail
     - 12 of 12 pass
   * - 6.450 ns
     - 1, 2
     - ``skew`` fails
     - 12 of 12 pass
   * - 6.700 ns
     - 1, 2
     - not run
     - 12 of 12 pass
   * - 6.730 ns
     - 1, 2
     - ``registers,drained`` fails with seed 1
     - 12 of 12 pass
   * - 6.150, 6.380, 6.520, 6.640, 6.690, 6.720 ns
     - 3
     - not run
     - 12 of 12 pass
   * - 6.237 ns (the link period)
     - 1, 2, 3
     - ``registers,drained`` fails (cases 8 and 10)
     - ``registers,drained`` fails (case 10), 11 pass

The five periods of the range were run on commit 6554170, which holds
case 11 below. The other periods were run on commit 7be5de7, before case
11, and 6.450 and 6.700 ns again on 6554170 with seed 1. Before the change
the five periods gave 106 of 120 runs passing, and after it 120 of 120. The sign-off command's bench check, which runs the 12 entries
in Verilator at the nominal periods, passes with the changed testbench (17
of 17 items, ``bench_crossing_cycles`` 3 and ``bench_latency_cycles`` 14).
Its runs take 56 s in all, against 49 s before, 5 s of it for case 11.

At 6.666 ns the ``workload`` run's stimulus is unchanged: every crossing's
slot, tag and start edge is that of the old testbench, so the power window
of the sign-off command measures the same traffic. Of the other runs only
``registers,drained`` changes its stimulus at 6.666 ns, because its release
steps now wait longer (case 5) and set the hold after the FIFOs have emptied
(case 9).

Causes and fixes
----------------

Case 1, ``stop`` at 6.060, 6.300 and 6.734 ns. The check "links 2 and 4
crossings late through a drain" failed because the aligner models of the
ensemble disagreed among themselves, at 6.060 ns on link 30 with 1 to 2
records discarded. After a link reset the links on time end their first
record at 69,227.463 ns, seen at core edge 11,423, and the four links that
run four crossings late, 16 link cycles behind, at core edge 11,440, 17
edges later. A late link discards the heads of the crossings issued before
its own first head is visible, and with a lag of 17 edges that count
depends on the decision phase, which the specification leaves open: members
on phases 0 and 2 count 2 and those on phase 1 count 1. At 6.666 ns the lag
is 14.97 core cycles, 15 edges, a whole number of decisions, so every phase
gives one discard. The restart lead and the lag of the late links (at most
16 link cycles, the four crossings of the window) are now chosen on the core
clock so that their first record becomes visible a multiple of 3 core edges
(at least 15) after the on-time links'. At 6.666 ns this is the old stimulus
(lead 6, lag 16). At 6.060 ns it is lead 12 and lag 15.

Case 2, the release sweep's "no model agrees" at 6.060, 6.300, 6.730 and
6.734 ns. A member applied a ``CTRL`` or ``MASK`` write at a fixed number of
decisions after the core edge that followed the address phase. The core
takes the write data in the data phase, 20 ns later, which is 3.0003 core
cycles at 150 MHz, so there one fixed count fitted every write. At 6.060 ns
20 ns are 3.30 cycles and the data phase begins 3 or 4 core edges after the
address phase (4 in about 30% of writes), and at 6.734 ns 2 or 3 edges, so
the decision that applies the release moved against every member from step
to step. A member now applies a write from a lag of core edges after the
first core edge of the data phase, a lag that equals the old one at 150 MHz.

Case 3, the drain start sweep at 6.300 ns, "the level word lies 1.24 ns off
its place". Each step searched 16 ``clk_ahb`` edges for one at which a link
edge falls within 1.0 ns of the middle of the chosen core cycle. At 6.666 ns
the ``clk_ahb`` edges keep one phase against the core clock and the link
edges drift through it, so 16 were enough. At 6.300 ns no candidate came
nearer than 1.24, 1.50 and 1.46 ns for three steps. The search now goes on to
64 edges while the best is 0.5 ns or more off, and counts from the data
phase (case 2). The 1.0 ns check is unchanged.

Case 4, the release sweep at 6.600 ns, "model 6: the release sweep never
meets the drain level in the same cycle as the release" (models 20, 26 and
38 too). These members agreed with the design at every step, but the steps,
1 ns apart against the release's ``clk_ahb`` edge, aliased with that edge's
drift of 10.8 ns between steps against the 3-cycle decision pattern, and
skipped the same-cycle class (11, 0 and 11 steps before, in and after the
level's cycle for model 6). The sweep now places the level word 3 + c core
cycles before the first core edge of the release's data phase, c from -4.5
to 1.35 in steps of 0.15 (1 ns at 150 MHz, the old range), and keeps that
edge's place in the decision pattern from step to step.

Case 5, 6.730 ns, "release -30.30 ns after the level record: crossings 1069
of 1061 to 1069 not streamed". This was the one failure that could have been
the design's. Key edges: the level record (slot 1066) has its last word
sampled at 166,817.80 ns, and the release write's address phase is sampled
at 166,787.50 ns and completes at 166,907.50 ns (core edge 24,800). Nothing
is dropped, as the models give. The check ran at 167,204.5 ns, and crossing
1069 was streamed at core edges 24,842 to 24,844 (167,191.7 to 167,205.1
ns), so its last hit came 0.6 ns after the check, once and in order. In the
other three failing steps it came 0.2 to 4.1 ns late. After the release the
held crossings issue at one per decision, and crossing 1069 streams only
once crossing 1069 + ``D`` (``D`` = 8) has been written, about 70 core
cycles, so the stream time moves by 4.5 ns between 6.666 and 6.730 ns while
the check sat 12 link slots after the write. The check now also waits for
the later of two bounds that the specification gives: the write's
completion plus one crossing per decision for the crossings up to 1069 +
``D``, and the last word of that crossing plus its visibility and pop, each
followed by 16 cycles to readable and 7 to the last hit.

Case 6, ``skew`` at 6.450 ns. The early links' unlock count read 8 where the
models gave 6 to 7: the models were read when the ``LINK_STAT`` read starts,
and the design samples the counter when the core serves it, some
``clk_ahb`` cycles later. The range now takes the lower bound at the start
and the upper bound at the completion (8 to 9 at 6.450 ns). In the same run
link 8, which may drop records at its full FIFO while it runs 7 crossings
early, stopped being optional while that case's last crossings were still in
the readout. It now stays optional for the slots of that case.

Case 7, the ensemble's FIFO loop. The ensemble kept a member whose
visibility, decision and pop lag fitted 59.1 ns, the specification's figure
at 150 MHz. At 6.060 ns the loop is 54.9 ns and a member of 55.6 ns was too
slow for any design that meets the specification, and at 6.734 ns (59.6 ns)
allowed members were left out. The bound is now 7 core cycles and 2 link
cycles, and a member whose pop lag does not fit keeps its write lag with the
longest pop lag that fits. At 6.666 ns the 39 members are those of before.

Case 8, 6.237 ns, "crossing 0 starts at edge 42474 from an idle readout".
The testbench drew ``clk_core`` with half periods of ``core_period / 2``,
which a 1 ps time precision rounds, so the clock ran at 6.238 ns while the
models counted edges from 6.237 ns and fell 7 cycles behind by the end of
the run. The period is now taken in whole picoseconds and split into two
whole halves. At the five periods of the range the halves were whole
already.

Case 9, 6.640 ns, "no model agrees with the crossings dropped at every step
of the release sweep". At one step the hold reached the aligner before slot
``p - 1`` was popped, and that record stayed through the hold and brought
the level one record early for one member. The release step now sets the
hold 3 slots after it stalls the links, as the drain start step already did.

Case 10, open, 6.237 ns, "drain start -8 cycles before the read: the level
word lies 1.12 ns off its place" in every step. With the core period equal
to the link period, every link edge stays 2.001 ns before a core edge for
the whole run, because the testbench starts the clocks at fixed times, and
no link edge can come within 1.0 ns of the middle of a core cycle. The
sweep's ``STATUS`` checks pass; only the placement check fails. Periods
within a few picoseconds of 6.237 ns can fail the same way. A start phase of
``clk_link`` chosen by a plusarg, with today's phase as its default, would
let such a run place the word without changing the design description's
runs. It was not added, and the case is listed open.

Case 11, a sign-off mutant that survived at 6.060 ns. The sign-off
command's mutants check, run with every bench entry at 6.060 ns (section
Mutants below), left mutant 1 alive: link 35's FIFO inverted in rule 3's
test for an empty locked link, in a decision at which rule 1 releases
silent links. Only the "beside early links" part of ``test=stop`` reached
such a decision. There link 31 stops four times, and rule 1 releases it at
about 21.07, 21.64, 22.14 and 22.64 us (core edges 3,475 to 3,477 and on).
At 6.666 ns 26 of the 39 members hold 6 records in the fullest locked FIFO
at each release, so rule 3 acts. At 6.060 ns the design, like 26 of the
members, holds at most 5, so rule 3 stays idle and the fault never acts.
The case (``stop_beside_split``) is now placed from the links' own slots: one
link repeats an older record so that a decision pops it and issues nothing,
17 early links lock without a pop there and hold 6 records at the next
decision, and rule 1 releases the stopped link at that decision, for every
member at every period. ``test=stop`` runs it three times:

.. list-table::
   :header-rows: 1

   * - Stopped
     - Repeated
     - Repeated link skips two slots
     - Link 35 at the decision
     - Rule 3
   * - 35
     - 20
     - yes
     - released by rule 1
     - the early group is unlocked
   * - 20
     - 35
     - yes
     - kept, the only empty locked link
     - the early group is unlocked
   * - 20
     - 21
     - no
     - kept, one of the early links with 6 records
     - no split; crossing ``p`` carries every link but 20

The first row is the case as it was. With the mutant planted in a copy of
the RTL, ``test=stop`` now fails at 6.060, 6.300, 6.600, 6.666 and 6.734 ns
with seeds 1 and 2, and each new run fails on its own (every early link
unlocked once instead of twice, or twice instead of once). ``test=stop``
grew from 84 to 125 us of simulated time.

Changed checks
--------------

No check was dropped or skipped for a period. Each changed check:

.. list-table::
   :header-rows: 1
   :widths: 20 27 33 20

   * - Where
     - Before
     - After
     - Case
   * - Model ensemble
     - members with a loop over 59.1 ns left out
     - loop of 7 core and 2 link cycles; a member's pop lag cut to fit
     - 7
   * - Model register writes
     - applied a fixed number of decisions after the address phase
     - applied from a lag of core edges after the data phase's first edge
     - 2
   * - Release sweep
     - -30 to +9 ns in 1 ns steps against the release's ``clk_ahb`` edge
     - -4.5 to +1.35 core cycles in steps of 0.15 against the data phase
     - 2, 4
   * - Release step, crossings streamed
     - checked 12 slots after the write
     - checked after 12 slots and after the specification's bounds
     - 5
   * - Release step, hold
     - set right after the links stall
     - set 3 slots after the stall
     - 9
   * - Drain start sweep
     - best of 16 ``clk_ahb`` edges, against the address phase
     - up to 64 edges, against the data phase; the 1.0 ns bound unchanged
     - 3
   * - ``stop``, late links
     - lead 6 and lag 16 link cycles
     - lead and lag chosen on the core clock, the same at 6.666 ns
     - 1
   * - ``skew``, early links' unlocks
     - models' range at the read's start
     - lower bound at the start, upper bound at the completion
     - 6
   * - ``skew``, link 8
     - optional while its case runs
     - optional for the slots of its case
     - 6
   * - Clock generator
     - half periods of ``core_period / 2``
     - whole picoseconds, the same period in the models
     - 8
   * - ``stop``, split beside a stopped link
     - one case, timed in link slots
     - three cases placed from the links' slots; each link's ``LINK_STAT``
       unlock count read before the case, and its change held to the
       expected count
     - 11

The early links' unlock range is wider than before, by the unlocks that fall
between the start and the end of the read, which the specification allows.
A full product of write lags, visibilities, phases and pop lags (156
members) also passed every run, but made the Verilator runs take 153 s, so
the ensemble keeps its 39 members.

make bench-range
----------------

``make bench-range`` (``scripts/bench_range``) runs every entry of release
1.3.1's design description at 6.060, 6.300, 6.600, 6.666 and 6.734 ns with
seeds 1 and 2, six runs at a time at one thread each, and reports each run
as it ends. It fails on any run without ``BENCH PASS``, and it refuses a
period outside the specified range. ``make signoff`` runs it, and CI runs its
two ends with seed 1. It was seen to fail on both kinds of bad input:

.. code-block:: text

   $ make bench-range BENCH_RANGE_PERIODS=5.9 BENCH_RANGE_SEEDS=1
   bench-range: clk_core period 5.9 ns lies outside the specified range 6.060 to 6.734 ns

   planted fault: the drain level raised from 6 to 7 records in a copy of the RTL
   $ make bench-range BENCH_RANGE_DESIGN=<copy>/design.json BENCH_RANGE_PERIODS="6.060 6.734" BENCH_RANGE_SEEDS=1
   bench-range: FAIL 6.060 ns seed 1 +test=stop (5 s), see build/merger_1_3_1/bench_range/6.060_1__test=stop.log
   ...
   bench-range: 15 of 24 runs passed

Mutants
-------

The sign-off command's mutants check was also run with ``clk_core`` at 6.060
and at 6.734 ns in the design description of a copy of release 1.3.1's
sources (``runs/mutants.rst``, Release 1.3.1 across the core clock's range).
With the testbench of commit 7be5de7, mutant 1 survived at 6.060 ns, which
led to case 11. With that of commit 6554170 both ends catch 47 of the 50
mutants, the same as at 150 MHz, and the survivors are 6, 16 and 108 at
every period. No mutant is caught only at a period other than 150 MHz.

Not run or not checked
----------------------

- The timed aligner model of the protocol models steps a crossing as 3.75
  core cycles, the ratio at 150 MHz, and was not run at other ratios.
- Periods outside the five were run with one or two seeds only, and 6.237
  ns fails as case 10 says.
- The layout of release 1.3.1 is timed at 150 MHz only. The range is the
  function's, for the next implementation.
