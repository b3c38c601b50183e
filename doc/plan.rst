Merger plan
===========

The merger is the front end of the track-finder chip for one endcap sector.
It takes 36 chamber links, aligns their records on the crossing tag, converts
every trigger primitive to global phi and theta, keeps the three best hits of
each station and theta zone in twelve SRAM banks, and streams each crossing to
the pattern unit at a programmed delay. What you see at the ports and in the
registers is specified in the interface specification (``interface.rst``).
This plan gives the units, the floorplan, the clock and power structure, and
the sizes and margins that follow from them.

The block is built in IHP SG13G2 as one flat level, ``merger``, with 106,343
cells at synthesis (103,067 of the function and 3,276 spare cells, release
1.3) and twelve ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros. One
level fits the sign-off command, so no partition is hardened, and flat timing
across a hierarchy does not apply while the block stays one level.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Function
     - Instances (estimate)
   * - link receiver
     - 36
     - input register, framing on ``lnk_sof``, tag check, 64-bit record
     - 36 x 150
   * - deskew FIFO
     - 36
     - 8 records in ``clk_link`` flops with one clock gate per entry, Gray
       pointers through two-stage synchronizers, read side in ``clk_core``
     - 36 x 750
   * - aligner
     - 1
     - decision rule, 2,304-bit aligned crossing register, link counters
     - 3,000
   * - allocator
     - 4
     - copy of the station's 576 bits with their ranks, issue over three
       cycles, drop count
     - 4 x (3,600 + 820 L)
   * - station registers
     - 4
     - chamber constants and zone bounds of one station
     - 4 x 700
   * - conversion lane
     - 4 L
     - phi, theta, zone membership and overlap duplicate, three stages
     - 4 L x 600
   * - zone selector
     - 12
     - three best hits of a crossing, one-cycle update
     - 12 x (700 + 130 L)
   * - bank
     - 12
     - SRAM wrapper, three-word hand-off register, write sequencer, read
       capture flops
     - 12 x 250
   * - readout
     - 1
     - delay, read pointer, output registers
     - 1,000
   * - forward pipe
     - 8
     - four ``clk_link`` stages for an edge link
     - 8 x 50
   * - AHB bridge and register file
     - 1
     - AHB-Lite slave, level handshake into ``clk_core``, decode, counters
     - 3,000

L is the build parameter ``LANES``, accepted from 2 to 6, and the block is
built with ``LANES = 3``. The first synthesis at every lane count
(``runs/sizing.rst``) gave 110,036 cells at 3, nearest the planned 110,000,
and 130,159 at 6. With three lanes a station converts the 9 best of its up
to 18 primitives in each crossing, and the lowest-quality remainder is
counted and dropped. At 6 every primitive would be converted. The SRAMs, the
clock gate (``sg13g2_slgcp_1``) and the synchronizer each sit behind a
wrapper module.

Pipeline and latency
--------------------

A crossing lasts four link words, 4 x 6.237 ns = 24.95 ns, which is
24.95 / 6.666 = 3.74 core cycles. The core issues a crossing in three cycles,
so it keeps up with (3.74 - 3) / 3.74 = 20% spare.

The table counts core cycles from the aligner decision that pops a crossing
(c0). Each row names the cycle in which the register holds that crossing's
data.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - c0
     - decision, every locked head equal to ``T`` is popped
   * - c1
     - aligned crossing register
   * - c2
     - allocator copy of the station's primitives with their ranks
   * - c3 to c5
     - issue slots 0, 1 and 2 at the lane inputs
   * - c6 to c8
     - lane outputs of slots 0 to 2, after three lane stages
   * - c7 to c9
     - transport registers at the selectors
   * - c8 to c10
     - selector state after each slot, final in c10, when the hand-off
       register beside the macro is loaded
   * - c11 to c13
     - port A writes hits 0, 1 and 2
   * - c14
     - hits readable in every bank
   * - c15, c16
     - spare

Readable at c14 leaves two cycles against the limit of 16. The allocator
copies its 576 bits at c2 because the next crossing can reach the aligned
register at c4, before slot 2 has been issued. The selector update is a
one-cycle loop, and no stage can be added to it or to the budget above.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Setup uncertainty
     - Domain
   * - ``clk_core``
     - 6.666 ns (150 MHz)
     - 0.200 ns
     - FIFO read sides, aligner, allocators, lanes, selectors, banks,
       readout, register file
   * - ``clk_link``
     - 6.237 ns (160.32 MHz)
     - 0.188 ns
     - receivers, FIFO write sides and storage, forward pipes
   * - ``clk_ahb``
     - 20 ns (50 MHz)
     - 0.600 ns
     - AHB bridge, fabric side

The clocks are mutually asynchronous. Setup uncertainty is 3% of the period,
and hold uncertainty is 50 ps. Every crossing between domains goes through a
two-stage synchronizer, on a Gray pointer or on a level held stable for the
whole handshake.

The block has two modes. In ``func``, ``scan_en`` and ``test_mode`` are low.
In ``shift``, all three clock ports run at 40 ns (25 MHz), ``scan_en`` and
``test_mode`` are high, the clock gates are held open through their test
enable, and the reset synchronizers are bypassed.

Resets
------

Each domain has an active-low reset that is asserted asynchronously and
released through a two-stage synchronizer in its own clock. A core reset
clears a deskew FIFO on both sides, the write side through the core reset's
copy in ``clk_link``, and the block stays in reset long after both pointers
are zero. A link reset leaves the write pointer as it is. While the link
reset's copy in ``clk_core`` is set, the read pointer takes the
synchronized write pointer, so the FIFO is empty and every level that the
aligner reads is a difference of two pointers that only step by one. A link
reset that cleared the write pointer would reach the read side through the
pointer's synchronizer and through the reset's own, which can resolve a
cycle apart, and for that cycle the aligner would read the new write
pointer against the old read pointer. The record age's step counter is
cleared by the core reset's copy only, for the same reason. That copy has
no reset of its own, so that a core reset that falls inside a link reset
still clears the write pointers. ``T``, the link states and the
aligned register are cleared by ``rst_core_n`` and by a copy of
``rst_link_n`` synchronized into ``clk_core``. The AHB handshake registers
are cleared by ``rst_ahb_n`` and by a synchronized ``rst_core_n``, so a reset
on one side can neither replay nor lose an access. What each reset clears and
its minimum length are given in the interface specification, section Resets.

Deskew FIFO and window
----------------------

The depth of 8 records, the unlock level of 6 and the backlog level of 4
follow from the loop between the two sides of a FIFO. These stages enter it:

- The write pointer passes two ``clk_core`` synchronizer stages, so a record
  is visible to the read side between one and two core cycles after it is
  written (6.7 to 13.3 ns). The spread between two links is therefore at most
  6.7 ns, well inside the 4 core cycles that the specification allows.
- A decision samples the FIFOs in its first cycle and pops at the end of its
  third. The next first cycle comes within 2 core cycles, so a visible head is
  popped within 13.3 + 20.0 = 33.3 ns.
- The read pointer passes two ``clk_link`` stages, so a freed entry reaches
  the write side within 12.5 ns.

From the write of a record to the write side seeing it popped therefore takes
at most 13.3 + 33.3 + 12.5 = 59.1 ns.

Silent link. A locked link on time is empty only between the pop of a
record and the visibility of the next one. The popped record was visible at
the sample of the decision that popped it. Records come every 24.95 ns and
the visibility varies by at most 6.7 ns, so the next record is visible at
most 31.6 ns later, before the next decision but one samples (40 ns). A link
on time is therefore never empty at two decisions in a row. A link that
stops, or loses a record, can be, and rule 1 unlocks it at its second empty
decision as long as the silent links are fewer than the other locked links. That decision comes at most 13.3 + 20 + 40 =
73.3 ns after the stopped link wrote its last record (crossing ``T - 1``).
A link 4 crossings early wrote crossing ``T + 3`` at about the same time,
so at that decision it holds at most ``T`` to ``T + 5``, and rule 1
acts before rule 3 can weigh its backlog against the stopped link. The
other locked links hold ``T`` by then, so the decision issues, and the
early FIFO drains by the loop of the next paragraph.

Stopped link. The aligner issues nothing while a stopped link is locked, so
the FIFOs grow until rule 1 releases it. In the worst case a healthy FIFO
reaches 6 records at that decision. Records 7 and 8 fit, and the ninth
arrives 3 x 24.95 = 74.9 ns after the sixth, 15.8 ns after the freed entry
in the worst clock phase, so no healthy link drops a record. With the
trigger at 7 the ninth record would come 49.9 ns after the seventh, 9.2 ns
before the freed entry, and every healthy link could drop one record. That
case is why the trigger is 6. Before rule 1, a link 3 or 4 crossings early
reached 6 records while the others held 3, the split of rule 3 unlocked the
early link as the smaller backlogged group, and the stopped link stayed
locked until the others reached 6 too, by which time the early FIFO had
dropped one to three records.

Window. Let the latest link lag the earliest by s crossings. A locked link is
split off only if a decision sees 6 records in some locked FIFO while it is
empty. When the latest link writes its record of crossing ``T``, the earliest
FIFO holds s + 1 records, and the visibility spread between links is at most
6.7 ns. For s = 4 the sixth record is written a crossing after the late one,
so 24.95 - 6.7 = 18.3 ns are left and nothing is split. Once locked, links
whose records of one crossing arrive within 4 crossings (100 ns) of each other
are therefore aligned without loss. On the write side, the earliest FIFO then
peaks at s + 3 = 7 records, one below its depth.

Split. Links on time are empty for part of every crossing, because their
records arrive at different times within it. The split of rule 3 therefore
counts the locked links that hold 4 or more records. Once rule 1 has
released a silent minority, only a link early beyond the window reaches
that level, and it is outvoted by the links on time. When most links fall
silent together, rule 1 leaves them locked, and the few that still deliver
form the smaller backlogged group. If the silent majority does not come
back, nothing is issued, and the first part of rule 1 gives up crossing
``T`` and releases every locked link 10 decisions after the last issue.

Give-up. A decision stalls when the aligner tracks, some locked link is
empty and nothing is issued, and rule 1 gives up crossing ``T`` at the tenth
stalled decision in a row. A locked link on time is never empty at two
decisions in a row (Silent link above), and rule 1 releases a silent
minority at its second empty decision, so a run of stalled decisions needs
a silent majority: links that stopped, beside links that hold ``T`` or that
rule 3 splits off and rule 5 locks again. The wait for a behind link does
not stall, because every locked link then holds a head, and rule 3 ends it
once a locked FIFO holds 6 records, however many records that FIFO lost on
the way. Counting every decision without an issue instead would give up a
crossing in that wait when the locked FIFO has lost two records, where the
sixth record comes after the tenth decision; the timed protocol model
reaches that at 150 MHz (``aligner_timing_behind_first``). The
crossing given up is discarded, not issued with the others counted as
missing, because the records that it lacks would come from links that
return after a pause and carry the tag of a crossing 16 or more later.

Record age. Each FIFO entry holds, beside the record, the 3-bit step of a
counter of 8 ``clk_link`` cycles (49.9 ns) at its write, and the read side
discards a head marked 5 or more steps before the step that its synchronizer
shows, in the decision period's third cycle. A record written in the last
cycle of a step waits 33 link cycles for the fifth step after, and the
synchronizer and the cycle show it 2 to 6 core cycles later, so a record is
discarded between 33 x 6.237 + 2 x 6.060 = 217.9 ns and 40 x 6.237 + 6 x
6.734 = 289.9 ns after its write over the core clock range. A record that
waits 12 crossings (299.4 ns) or more would be needed to meet the record of
the crossing 16 later from a link 4 crossings away, so no crossing mixes
records of two crossings inside the window. The oldest record that a link
inside the window holds is the head of the earliest FIFO, written at most 6
crossings before the newest record (the earliest FIFO peaks at 7), and it
is popped within 150 + 13.5 + 20.2 = 183.7 ns of its write, 34 ns before
the earliest discard. A hold cleared before the drain level and a drain keep
every FIFO below 7 records as well. Records wait longer only behind a
crossing that rule 1 gives up, in a hold while links do not
deliver, and at the head of a link early beyond the window, which can drop
records at its full FIFO anyway. The marks take 3 x 8 x 36 = 864 flops in
the FIFOs. The step counts in the modulus of 8 only while every head is
checked at least every 3 core cycles, which the read side does in every
state but a reset, and a reset empties the FIFO.

Acquisition. A vote starts at the first decision after half the enabled
links hold a fresh head, at most 20 ns after the majority's first record is
visible, and ends 3 decisions (60 ns) later. The majority's FIFOs then hold
3 or 4 records, and up to 7 where the trim has left 4 (below), so ``T``
starts that far behind their newest record.

- A link s crossings later than the voted crossing holds up to s older
  records when the vote ends, and its record of ``T`` is visible at most
  100 + 13.3 ns after the majority's. Discarded at one a cycle, 4 older
  records are gone 26.7 ns after the vote ends, and the link holds ``T``
  at a decision no later than the one at which the majority's sixth record
  (written 125 ns after its first) is seen, so rule 3 never gives it up for
  s up to 4. At one discard per decision the last of the 4 went 80 ns
  after the vote ended, the majority reached 6 records first, and the late
  links stayed idle until they were masked and unmasked.
- A link s crossings earlier than the voted crossing waits with its head
  until ``T`` reaches it. ``T`` advances by one per decision from the
  decision after the vote, while the early link writes a record every
  24.95 ns, so it reaches 8 records before it locks for s above 2.
- ``L`` is forgotten after 6 decision phases without an issued crossing
  (120 ns, 4.8 crossings). A record of a crossing already issued comes at
  most 4 crossings after it, and a late copy of ``L`` is therefore 0 to 4
  crossings behind ``L`` and never fresh. After a link reset or a mask of
  every link, the majority's next record is its backlog (up to 5), plus
  one, plus the pause, ahead of ``L``. The pause is below 4.8 crossings
  while ``L`` is kept, so fresh heads reach up to 11 crossings ahead of
  ``L``. With the earlier window of 7, the majority's heads counted as stale
  after a pause of two crossings, and the minority alone, below the quorum,
  filled its FIFO.

Trim. Heads that wait for a quorum in FIFOs that have filled are near the
age limit, and a vote over them could end after the age limit had
discarded every counted head, with no link locked, while the counted links
kept delivering into full FIFOs. While the aligner acquires, each FIFO is
therefore kept to its newest 3 records in the cycle before the decision
phase and to 4 in the decision phase, except the heads that a running vote
counted. A link on time, and one up to 2 crossings early, holds every
record from the crossing that the vote will choose, so the vote counts
each link for its head and the records behind it, and ``T`` is the tag
that the most heads show among those that half the links hold.

- Level. A link's records become visible at least 11.5 ns apart, so at
  most one arrives between the two checks, and a link that delivers every
  crossing never holds 5 records in the decision phase. The check there
  only serves a FIFO that a hold has filled. A link 2 crossings early
  holds ``T`` and 2 records behind it when ``T``'s record of the others
  becomes visible, and its third record behind ``T`` comes a crossing
  later, so the trim never takes its record of ``T``.
- Vote. In a late quorum the links that came first hold 3 or 4 records
  each, and the record that completes the half is the first of its link,
  so only that tag and the ones after it are held by half the links. A
  first link up to 2 ``clk_link`` cycles behind that record shows at least
  the record before its own record of that tag two cycles after the
  decision phase, when the vote counts, so each link also counts for the
  record that it sends next. The vote therefore takes that tag, not
  the head of the early majority, and a link whose next record became
  visible first keeps its record of ``T``.
  Among the tags that half the links hold, the one that the most heads
  show is the crossing that the links on time started with, so a link
  that runs a crossing early, and holds only the later tags, does not move
  ``T`` past it. The oldest such tag is the head of some link, because a
  link that holds it and not the tag before starts there, so the vote
  always finds a tag at which a link locks.
- Age. A counted head of a link that delivers every crossing has at most 3
  records behind it at the decision, and its fourth was invisible in the
  cycle before, so it was written less than 3 x 24.95 + 5 x 6.734 =
  108.5 ns before the decision started. The
  first crossing after the vote pops it 13 cycles later, or 16 when links
  behind it catch up first, and the last age check before that comes 14
  cycles in, at most 108.5 + 15 x 6.734 = 209.5 ns after the head was
  written, before the earliest age discard at 217.9 ns.
- Room. A counted head with at most one record behind it at the decision
  was written no earlier than 4 + 2 x 3.7 = 11.4 cycles (76.8 ns) before
  the decision ended. The first crossing pops it 14 cycles after the
  decision started, and the write side sees the pop 2 ``clk_link`` cycles
  later, 14 x 6.734 + 12.5 = 106.8 ns after the decision started, while the
  head's eighth successor comes 199.6 - 76.8 = 122.8 ns after it. A link up
  to 2 crossings early holds ``T`` with 2 records behind it, written 49.9 ns
  before the record of the others that completes the half, which the
  decision sees at most 40.4 ns after its last word, so its eighth
  successor comes 199.6 - 49.9 - 40.4 = 109.3 ns after the decision, 2.5 ns
  after the pop. A link whose counted head is older than ``T`` discards the
  older records, one a cycle from the cycle after the vote, and its record
  of ``T`` is younger than the head.
- Start. The vote starts at the first decision after the record that
  completes the quorum becomes visible, at most 2 cycles later, since no
  link on time is trimmed in the decision phase. The lock takes effect 11
  cycles after the vote's first decision starts, so at most 13 cycles after
  that record is visible, within the stated 16 cycles (107 ns). A link that
  holds ``T`` behind up to 3 older records, with no record missing since
  its head, has discarded them 3 cycles after the lock and locks at the next decision but one, 6 cycles later, 19
  cycles after the record, within the stated 22 (148 ns).
- Hold. A hold stops the trim. When it turns into a drain, two discards per
  decision against 0.81 records per decision take every FIFO down to 4
  records within a few decisions. A vote that the links without a backlog
  start meanwhile leaves the others to the trim, so their FIFOs do not
  fill while it runs. A hold that delays the vote's third decision by more
  than about 40 ns can let the age limit take the counted heads. That vote
  then locks no link, and the aligner acquires again.

The timed aligner model (``protocol/aligner_timing.m``, described in the
protocol models document) checks these cases cycle by cycle, with each
record's visibility and each freed entry up to one cycle later than the
figures above, and finds no dropped record and no link left idle.

Core clock range
----------------

The interface specification states the function for ``clk_core`` from
148.5 to 165 MHz (6.734 to 6.060 ns) at any phase against ``clk_link``
and ``clk_ahb``. The bounds above are sums of core cycles and link cycles
set against the 24.95 ns between a link's records, and the table gives the
period at which each of them would break. With ``T`` the core period, 6.237
ns the link period and 24.95 ns the record interval, every bound holds over
the range, and the nearest is the stopped link at the low end.

.. list-table::
   :header-rows: 1
   :widths: 22 36 14 14 14

   * - Bound
     - Condition
     - 165 MHz
     - 148.5 MHz
     - Breaks at
   * - Issue rate
     - a decision every 3 ``T`` keeps up with a record every 24.95 ns
     - 18.2 ns
     - 20.2 ns
     - ``T`` = 8.32 ns
   * - Drain level 6 (depth 8)
     - the drain's first pop, 8 ``T`` + 2 x 6.237 ns after the level record,
       frees an entry before the third record after it (74.9 ns)
     - 61.0 ns
     - 66.3 ns
     - ``T`` = 7.80 ns
   * - Trigger and drain level not 7
     - the second record after a level of 7 (49.9 ns) would come before the
       freed entry
     - 61.0 ns
     - 66.3 ns
     - holds at every ``T`` above 4.68 ns
   * - Silent link
     - a link on time is visible again within 24.95 ns + ``T``, before the
       next decision but one (6 ``T``)
     - 31.0 of 36.4 ns
     - 31.7 of 40.4 ns
     - ``T`` = 4.99 ns
   * - Stopped link
     - rule 1 acts within 11 ``T`` of the stopped link's last record, before
       a link 4 crossings early writes its third record after it (74.9 ns)
     - 66.7 ns
     - 74.1 ns
     - ``T`` = 6.80 ns
   * - Stopped link, healthy FIFO
     - the ninth record, 74.9 ns after the sixth, finds the entry that the
       loop (7 ``T`` + 2 x 6.237 ns) frees
     - 54.9 ns
     - 59.6 ns
     - ``T`` = 8.91 ns
   * - Window of 4 crossings
     - the early FIFO's sixth record comes 24.95 ns after the late one, more
       than the visibility spread ``T``
     - 18.9 ns left
     - 18.2 ns left
     - ``T`` = 24.95 ns
   * - Late copy never fresh
     - ``L`` is kept for 18 ``T``, longer than the 4 crossings (99.8 ns)
       within which a late copy comes
     - 109 ns
     - 121 ns
     - ``T`` = 5.54 ns
   * - Fresh window of 11
     - a backlog of 5, one record and a pause shorter than 18 ``T`` stay
       within 11 crossings
     - 10.4
     - 10.9
     - ``T`` = 6.93 ns
   * - Record age above the window
     - the earliest discard (33 link cycles + 2 ``T``) comes after the pop
       of the window's oldest record (149.7 ns + 5 ``T``)
     - 217.9 against 180.0 ns
     - 219.3 against 183.4 ns
     - ``T`` = 18.7 ns
   * - Record age below a mix
     - the latest discard (40 link cycles + 6 ``T``) comes before a record
       could meet the crossing 16 later from a link 4 crossings away
       (12 crossings, 299.4 ns)
     - 285.9 ns
     - 289.9 ns
     - ``T`` = 8.32 ns
   * - Minimum link reset
     - 30 ns cover 4 core cycles
     - 24.2 ns
     - 26.9 ns
     - ``T`` = 7.5 ns

The deskew FIFO depth needs no more than the loop: the window's earliest
FIFO peaks at 7 records at any period, since it depends on the 24.95 ns
between records and on a visibility spread of one core cycle. The
synchronizers have two stages at every clock of the range, and the AHB
handshake crosses on levels held for the whole exchange, so the ratio of
``clk_ahb`` to ``clk_core`` changes only the number of cycles that an
access takes. The readout bound of 16 core cycles is counted in core cycles
and does not depend on the period.

The drain's level record and its release are decided on ``clk_core``
edges. The drain starts one cycle after an edge at which ``CTRL.hold`` is
set and some FIFO shows 6 records to the read side, and the hold write
reaches the aligner at a ``clk_core`` edge. So whether a hold cleared near
the level is lossless depends only on the order of those two edges, at any
period, and a testbench that releases a hold near the level must place the
release against the core edge at which the level is seen.

At the low end the stopped-link bound leaves 0.78 ns (11 x 6.734 = 74.07 ns
against 74.85 ns). The derivation therefore carries the function down to
147.0 MHz, and below that it no longer covers a stopped link beside a link
four crossings early.
The timed aligner model of the protocol models steps a crossing as 3.75
core cycles, the ratio at 150 MHz, and was not run at other ratios. The
range rests on the bounds above and on ``make bench-range``, which runs
the release's testbench at 6.060, 6.300, 6.600, 6.666 and 6.734 ns.

Floorplan
---------

Outline. The outline is an L, a bounding box W by H with the north-east
quarter (W/2 by H/2) notched out for the pattern unit. The core lies 20 um
inside every edge of the die, the notch included, so with W = H its area is
(W - 40 um)^2 - (W/2)^2. The floorplan script measures the synthesized
netlist, counting every flop at the area of its scan version, sizes the core
so that cells and SRAMs fill 60% of it, and rounds W up to 10 um.

For the netlist of runs r0 to r6 (``LANES = 3``, 111,909 cells) the script
measured 2,757,353 um2 of cells and 12 x 702.83 um x 136.97 um =
1,155,200 um2 of SRAM, so the core needs (2.757 + 1.155) / 0.60 =
6.52 mm2. Solving gives W = 3,002 um, which is rounded up to
W = H = 3,010 um with a notch of 1,505 um. Snapped to sites and rows, the core
runs from (20.16, 22.68) um to (2,989.92, 2,989.98) um with its inner corner
at (1,484.64, 1,481.76) um. It holds 6,541,875 um2, and the cells and SRAMs
fill 59.8% of it.

.. code-block:: text

   y=H   +-----------+--------------+
         | link band | station 0    |
         | links     |              |            notch
         | 0 to 17   | station 1    |        (pattern unit)
         |           |   sel 0,1 ro | <- ro: banks 0-5, sideband
   y=H/2 |           +--------------+--------------------------------+
         |           |   sel 2,3    | channel   ^ ro: banks 6-11     |
         |           | station 2    | [bank 0  ] [bank 2  ]          |
         | link band |              |   street 0                     |
         | links     |              | [bank 1  ] [bank 3  ]          |
         | 18 to 35  |              | [bank 4  ] [bank 6  ]          |
         |           | station 3    |   street 1                     |
         |           |              | [bank 5  ] [bank 7  ]          |
         |           |     +--------+ [bank 8  ] [bank 10 ]          |
         |           |     | fabric |   street 2                     |
         |           |     |        | [bank 9  ] [bank 11 ]          |
   y=0   +-----------+-----+--------+--------------------------------+
           fwd     scan  clk_ahb, AHB  clk_core

Regions. The table gives each region's size in the built outline and its
utilization after placement in run r6. The whole L was 61.8% used.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Size
     - Utilization at placement
   * - link band, along the west edge
     - receivers and FIFOs in link order, aligned crossing register on its
       east side
     - 0.684 x 2.967 mm = 2.03 mm2
     - 64.3%
   * - north-west quarter, east of the band
     - stations 0 and 1, their selectors, readout registers of banks 0 to 5
       and the sideband
     - 0.780 x 1.508 mm = 1.18 mm2
     - 59.5%
   * - south-west quarter, east of the band
     - stations 2 and 3, their selectors, register file and AHB bridge
     - 0.780 x 1.459 mm = 1.14 mm2
     - 61.9%
   * - south-east quarter
     - twelve banks, their streets, the channel with the readout registers
       of banks 6 to 11
     - 1.505 x 1.459 mm = 2.20 mm2
     - 60.8% with the SRAMs, cells in 17.3% of the free area

Link band. The receivers and FIFOs of the 36 links hold 1.218 mm2 of cells,
which at 60% over the core height of 2,967 um gives a band 684 um deep. Each
link is seeded in the slice of the band beside its own pins, and its 64 bits
of the aligned crossing register in a strip just east of the band at the
same height. A link's words and its part of the crossing therefore never run
along the band.

Stations. Each station is seeded across its quarter at the height of its
nine links: station 0 from the top down to y = 2,238 um, station 1 from there
to the inner corner, station 2 from the corner down to y = 752 um and
station 3 below it. Each station's part of the 2,304-bit crossing thus runs
east from the band at the height of its links, to the allocator and on to
the lanes. The station
registers lie beside their allocator and are written over a narrow bus from
the register file.

Selectors, register file and readout registers. The selectors of stations 0
and 1 are seeded in a box of about 330 by 330 um in the south-east corner of
the north-west quarter, and those of stations 2 and 3 in a box of the same
size in the north-east corner of the south-west quarter. Only their hand-off
buses, about 45 wires a bank, run into the streets. The register file and
the AHB bridge lie in a 500 um square in the south-east corner of the
south-west quarter, beside the AHB pins. Every register that drives a
readout port is moved before global placement to the row nearest its pin
and held there, so that the logic in front of it is placed for it. Those of
banks 0 to 5 and the sideband (199) stand in a 46 um column west of the
notch's vertical edge, and those of banks 6 to 11 (192) in the channel below
its horizontal edge.

Banks. The twelve macros form three pairs of rows in two columns, standing
on the south edge of the south-east quarter. The west column is at
x = 1,553.76 um and the east column at x = 2,276.64 um, 20 um apart and 10 um
inside the core's east edge. The signal pins lie on one long edge, so each
pair faces a horizontal street, the lower macro placed MX and the upper R0.
Both orientations keep the Metal4 supply stripes vertical.

.. list-table::
   :header-rows: 1

   * - Street
     - Lower row (MX)
     - Upper row (R0)
     - Street between the rows (y)
   * - 0
     - banks 1 and 3
     - banks 0 and 2
     - 1,063.07 to 1,224.72 um
   * - 1
     - banks 5 and 7
     - banks 4 and 6
     - 617.03 to 778.68 um
   * - 2
     - banks 9 and 11
     - banks 8 and 10
     - 170.99 to 332.64 um

The street height follows from the quarter's height. The stack starts
10 um above the core's south edge, at y = 34.02 um on the row grid, so no
strip of cells is left under it. The script takes from the 1,448 um above
that a channel of at least 100 um, six macro heights of 136.97 um with one
row each for snapping, and 10 um between pairs for the halos. The 483 um
left are shared by the three streets, which gives 42 rows (158.76 um) each,
while the four banks' registers need only 64 um at 45%. The rest is wiring
room, because a street's mouth carries the hand-off buses and read data of
four banks, and over the macros only Metal5 is free. After snapping, the
channel between the top row (y = 1,361.69 um) and the notch edge is 120 um.

Fences. Metal1 to Metal4 are blocked over a bank and Metal5 runs east to
west, so no wire crosses a bank row from north to south. The placer does not
know this, and in run r0 it filled the strip under the banks and the wrong
streets with station and register file logic. During global placement each
street is therefore an exclusive region that holds its own four banks'
logic, and every other cell except the readout registers is fenced into the
west half of the L. The fences are lifted after global placement, so that
repair buffers and the clock tree can enter the streets. Fencing the streets
alone let the placer fill them with other logic (run r4).

Pins. The links are on the west edge with link 0 at the north, links 0 to 17
above the middle and 18 to 35 below it, with ``clk_link`` and ``rst_link_n``
between the two halves. The readout pins of banks 0 to 5 and the sideband run
north from 40 um above the inner corner on the notch's vertical edge, and
those of banks 6 to 11 east from 40 um beyond it on the horizontal edge, both
at a 2 um pitch. On the south edge, from west to east, the forwards take
40 um to 0.22 W, scan 0.24 W to 0.32 W, ``clk_ahb`` and ``rst_ahb_n`` stand
just west of 0.34 W, the AHB port takes 0.34 W to 20 um short of W/2, and
``clk_core`` and ``rst_core_n`` stand at W/2, below the inner corner. Signal
pins use Metal3 on vertical edges and Metal2 and Metal4 in turn on
horizontal edges. ``clk_core`` and ``clk_ahb`` are on Metal4 and ``clk_link``
on an unreserved Metal5 track. The positions in microns are in the
integration notes (``integration.rst``).

Clock trees
-----------

Each clock port drives a root buffer (``sg13g2_buf_16``) in the first row
inside its pin, and the tree builder builds the whole tree below it, with at
most 8 sinks to a cluster because the kit's fanout limit holds on clock nets
too. A trunk planned by hand from the pin to the centroid of the L, with taps
for the FIFO read sides, stations, selectors, banks and fabric, was tried
first. The builder then built each tap separately and left 1.6 to 2.5 ns of
skew (run c1), so the trunk is now left to it. The builder treats the root
buffer as one of its own cells and may move or copy it. In run s3 the
``clk_core`` pin drives three levels of the builder's buffers ahead of the
root buffer, which stands at (1143, 1667) um.

``clk_core`` enters at the middle of the south edge, below the inner corner.
``clk_link`` enters at the middle of the west edge and covers the link band
and the forward pipes. ``clk_ahb`` stays local to the bridge beside the AHB
pins.

Each bank street, the channel between two rows of bank macros, has a
subtree of its own, built before the rest of the tree. A street is open only
at its west and east ends, and only Metal5 crosses a macro, running east to
west, so a tree net that clocks registers in two streets runs round a macro
on the trunk layers. In release 1.2's first layouts such nets ran 2 to 3 mm
and left the latest registers 0.7 to 1.0 ns behind the others. Every
register and clock gate on the ``clk_core`` root net inside a street, about
570, and the clock pins of its four macros therefore hang on one street
buffer (``sg13g2_buf_16``) 15 um west of the macros: the flops on leaf
buffers (``sg13g2_buf_4``) in runs of eight along the street, each macro on a
buffer beside its clock pins (``sg13g2_buf_8``), and these under two levels
of middle buffers of up to eight. The tree builder takes each street buffer
as one sink with the delay below it, so each bank and its read capture flops
part only below the street buffer, and the bank clock window (see Timing
margins) holds by this construction on any placement.

The chip balances its own tree to the block's mean insertion, so each clock
keeps release 1.1's mean. After the tree, every cluster buffer, which drives
only register clock pins, goes down to ``sg13g2_buf_4`` for power. A clock
whose mean at the slow corner then lies more than 20 ps below release 1.1's
at this stage (``clk_core`` 2.354 ns, ``clk_link`` 1.861 ns; in release 1.3
``clk_link`` aims at 1.800 ns, ``flow/settings.tcl``) gets buffers at
its clock pin, and one that lies more than 20 ps above gets cluster buffers
back at the builder's size, those behind clock gates first, in steps spread
over the die. The tree uses ``sg13g2_buf_4`` to ``sg13g2_buf_16``, no
``sg13g2_buf_2``.

On the routed wires, the routed-design repair sizes the trees once more,
before its timing repairs (release 1.3). Each buffer that a clock gate
drives and that drives only tree buffers goes from ``sg13g2_buf_16`` to
``sg13g2_buf_8``: the builder gives most gates one such buffer for three to
eight tree buffers nearby, and in run b6 these 644 buffers drew 2.9 mW on
the traffic window. At ``sg13g2_buf_8`` the gated registers come no later
(run b10); at ``sg13g2_buf_4`` they came up to 90 ps later and ``clk_core``
missed setup (run b11). Every cluster buffer of ``clk_core`` and
``clk_link`` then goes back to ``sg13g2_buf_4``, and the buffers at each
clock pin take the size, ``sg13g2_buf_4``, ``sg13g2_buf_8`` or
``sg13g2_buf_16``, whose routed mean insertion at slow and fast lies nearest
to release 1.1's routed clock report (``views/release_1_1``), by the larger
of the two differences. The tree stage's figures are aims with estimated
wires; this step sets the means that the chip balances to.

Trunk nets get no non-default routing rule. With the builder's double
spacing, a trunk could not reach a crowded buffer input beside a neighbour's
Metal4 wire, and the router stepped 2.84 um along Metal3 to a free track (run
full3).

The figures below were measured on the routed layout of run s3 with extracted
parasitics, against 0.6 ns of skew and 3.0 ns of insertion at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion, slow
     - Skew, slow
     - Insertion, fast
     - Skew, fast
   * - ``clk_core``
     - 14,558
     - 2.228 to 2.721 ns
     - 0.493 ns
     - 0.956 to 1.231 ns
     - 0.275 ns
   * - ``clk_link``
     - 16,568
     - 1.662 to 1.864 ns
     - 0.202 ns
     - 0.716 to 0.799 ns
     - 0.083 ns
   * - ``clk_ahb``
     - 87
     - 0.471 to 0.476 ns
     - 0.006 ns
     - 0.204 to 0.207 ns
     - 0.003 ns

In run s3, before the street subtrees, the latest ``clk_core`` registers
stood in the street under bank 0, whose tree came from a buffer in the
channel above the bank, and that net went round the macro (1,298 um routed).

Clock gates
-----------

Release 1.2 stops the clock of each register group that its release 1.1 RTL
loads only under a condition, and leaves groups that load in every cycle
alone. Every gate is a ``merger_clock_gate`` (``sg13g2_slgcp_1``) with
``scan_en`` on its test enable, so shift mode clocks every register. A gate's
enable is the condition under which release 1.1 changes its registers,
built from registers of the same clock.

A gate is also open in reset where its registers have a reset. The
testbench's random-start runs hold the reset low from time zero, and an
asynchronous-reset register that sees no clock edge then keeps its start
value in simulation (in release 1.2's run a2, link 6's first record was lost
to the tag state). A gate of registers without a reset keeps the bare
condition, which is exactly when release 1.1 loads them, in reset as well.
The selector slots' condition is open in reset, because ``keep`` is cleared
there.

Since release 1.3 the data pin of a gated register carries no hold of its
own. Out of reset the gate opens only under the write condition, and in
reset the asynchronous clear holds the register, so a hold multiplexer would
never be selected. Release 1.2 had one on about 4,000 flops.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Enable
     - In reset
   * - chamber constants and zone bounds
     - one for each constant word and zone
     - AHB write to that word
     - open (reset)
   * - station drop totals
     - one for each station
     - clear or drop report
     - open (reset)
   * - link receivers' record slices
     - one for each slice
     - the slice's word position
     - condition only (no reset)
   * - link receivers' tag state
     - one for each link
     - a record completes
     - open (reset)
   * - FIFO write pointers
     - one for each link
     - a write or a clear
     - open (reset)
   * - link counters
     - one for each link
     - clear or any counted event
     - open (reset)
   * - ``MASK_LO``, ``MASK_HI``
     - one for each word
     - AHB write to that word
     - open (reset)
   * - readout ``CROSSINGS``
     - one
     - clear or crossing
     - open (reset)
   * - readout pending entries, tag table
     - one for each entry, one for each eight entries
     - issue into the entry, write into the group
     - condition only (no reset)
   * - selector hit slots
     - one for each slot
     - the slot is not kept, so it reloads zero after a crossing
     - open, since ``keep`` is cleared (no reset)
   * - aligner decision snapshot
     - one
     - the decision cycle
     - open (reset)
   * - vote heads
     - one
     - a vote launch
     - open (reset)

The groups that release 1.1 already gated (FIFO entries, the aligned
crossing, the allocators' copies) keep their gates. Gates of three to eight
flops on the link receivers' framing, the FIFO event counts and the banks'
crossing counts were tried and taken out: each adds a level that the tree
builder balances the other registers to, and the link tree came out 0.09 ns
slower for about 1 mW.

Yield rules
-----------

A build-time script makes a run-time copy of the platform outside the
repository and only adds restrictions to it, so the kit's DRC and LVS decks
stand. It applies three rules:

- Trunk clock nets route on Metal4 and Metal5 only. A trunk net is every clock
  net that drives a buffer, an inverter or a clock gate. The tree builder
  clusters clock gates apart from flops, so no net drives both.
- Every flop, clock gate and cell with four or more inputs gets one site of
  placement padding on each side.
- Every fourth Metal5 track outside the power straps carries no shape (wire,
  via, pad or pin) and is left for the chip's own nets. The phase of these
  tracks is fixed in the floorplan script.

A conformance report read from the routed database shows all three, and it is
seen to fail once on a database that breaks each rule.

Power grid
----------

The standard-cell rails are on Metal1, 0.44 um wide. A Metal5 strap 0.8 um
wide lies over every rail, and TopMetal1 carries vertical straps 6 um wide
and 40 um apart for each net, VSS centred at x = 27.16 + 40k um and VDD 20 um
east of each. The TopMetal1 straps are the block's supply pins, and
TopMetal2 is left to the chip. The rails reach TopMetal1 only through the
Metal5 straps over them, so every via pad on Metal5 lies inside a strap and
none lands on a reserved track. The via stacks from the rails are single
stacks 20 um apart. Left whole, a stack along a rail would become one long
via array whose Metal2 to Metal4 pads close every vertical track across the
rail.

The macros have no rails, so a separate set of Metal5 straps, 0.8 um wide,
crosses each bank's Metal4 stripes 34 um apart for each net. They are laid
out at 10, 44, 78 and 112 um above the macro's lower edge for VDD and 17 um
higher for VSS, and snapping to the track grid moves them by up to 2 um from
bank to bank. VSS! runs the full height of the macro.
In an R0 bank VDD! covers 0 to 47 um and VDDARRAY! 53 to 137 um, so two VDD
straps cross each. In an MX bank the bands are mirrored (VDD! from 90 to
137 um), so one VDD strap crosses VDD! and three cross VDDARRAY!.

The static IR drop is held to 3% on each rail, measured from the block's
TopMetal1 pins with the chip grid of the integration notes. It has not been
measured yet, because sign-off has not run on a routed layout.

Metal5 capacity
---------------

Metal5 is horizontal. The floorplan lays its tracks on the cells' grid at the
technology LEF's pitch of 0.42 um, nine to a 3.78 um row, rather than at the
0.48 um of the platform's track file
(``$FLOW_HOME/platforms/ihp-sg13g2/make_tracks.tcl``).

A strap of width w blocks every track within w/2 + 0.24 + 0.10 um of its
centre line, which is its spacing to a wide strap and half of a 0.20 um wire.
That makes n = 1 + 2 x floor((w/2 + 0.34 um) / 0.42 um) tracks, and the
0.8 um straps (n = 3) each block their own track and one on each side.

In the cell area a strap lies over every rail, so each row keeps 6 of its 9
tracks, and with every fourth track reserved 4.5 of them carry signals. That
is 45 of every 90 tracks over ten rows (37.8 um), or 1.19 tracks per um of
height, against 1.79 per um if every fourth track were left out but no
straps laid. Over a bank,
the 327 tracks that cross it meet eight straps, which leaves 303 tracks, and
227 of them carry signals, 1.66 per um. Since Metal5 is the only layer over a
bank and it runs east to west, this is the capacity across a bank row, and
nothing crosses a row from north to south.

Scan
----

The design has full scan with 32 chains, each within one clock domain. The
counts follow the flop count of each domain, so the chains come out near one
length. They are stitched by location after global placement. Clock gates
take ``scan_en`` on their test enable, and ``scan_en`` gets a buffer tree.
Every chain ends on a flop with a reset that is not a synchronizer's first
stage, so each ``scan_out`` is known after reset. The flops of a bank
street form one run of a chain, which enters and leaves the street once,
since the street's mouth has no tracks to spare. The SRAMs are not scanned,
and their BIST inputs are tied inactive. A scan shift simulation flushes
every chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain (release 1.4)
   * - 0 to 18
     - ``clk_link``
     - 914 or 915
   * - 19 to 30
     - ``clk_core``
     - 1,234 or 1,235
   * - 31
     - ``clk_ahb``
     - 87

The 32 chains hold all 32,281 flops, 208 of them spare flops.

Spare cells
-----------

The block carries spare cells in its base layers, so that a later functional
change can be made in the metal layers alone. They serve no function in this
release: every input is tied by a tie cell of its group and no output is
connected. The top instantiates them in the RTL as ``merger_spare_group``, so
synthesis, the equivalence checks and the gate-level runs see them, and the
size figures count them apart from the function's cells.

.. list-table::
   :header-rows: 1

   * - Group
     - Count
     - Cells in each group
   * - ``g_spare[0..155]``
     - 156
     - 11 gates and 3 tie-low cells
   * - ``g_spare_core[0..31]``
     - 32
     - the same, and 4 flops on ``clk_core`` behind a spare clock gate, with
       a tie-low and a tie-high cell
   * - ``g_spare_link[0..19]``
     - 20
     - the same, and 4 flops on ``clk_link`` behind a spare clock gate, with
       a tie-low and a tie-high cell

The 11 gates follow the kinds of cell that release 1.1's drain change added:
two ``sg13g2_nand2_2`` and one each of ``sg13g2_nor2_2``, ``sg13g2_and2_2``,
``sg13g2_or2_2``, ``sg13g2_xor2_1``, ``sg13g2_inv_2``, ``sg13g2_mux2_2``,
``sg13g2_a21oi_2``, ``sg13g2_a22oi_1`` and ``sg13g2_buf_4``. No tie cell
drives more than eight pins. In all there are 2,288 spare gates, 208 spare
flops, 52 spare clock gates and 728 tie cells, 3,276 cells or about 2% of the
placed block. The counts follow from the spacing below: 208 groups keep every
cell within reach, and 32 ``clk_core`` and 20 ``clk_link`` flop groups, one
group in four, put a ``clk_link`` spare flop within 300 um of every cell of
the link band and a ``clk_core`` one within about 440 um of every other cell.

The spare flops are ``sg13g2_dfrbp_1`` in the RTL, with data tied low and the
reset tied high. Scan insertion swaps them for scan flops and stitches them
into their own clock's chains by location like every other flop. Their gate
has ``scan_en`` on its test enable and takes its enable from the group's
first flop, so it is shut in operation (from a start state of one it opens
for one edge, which loads that flop's zero). A tied enable would not do: the
timer takes a gate whose enable and test enable are both constants as shut,
in shift mode too, and the flops behind it and the gate's enable were then
untimed (runs b1 and close7). The spare flops shift in scan mode, hold in
functional mode, and are clocked and timed in both modes. The spare
gates hang on the clock trees like the other gates and count in the
mean insertion. A flop group lies in its clock's area: ``clk_link`` groups
over the link band and ``clk_core`` groups elsewhere.

Spacing. The placement script places the groups by query before global
placement and fixes them, spread by the function's cell density, so that
every placed cell lies within 150 um of a spare cell and within 300 um of a
spare flop. ``make check-spares`` measures both distances on the final layout.
The spare cells are padded by the yield rule like any flop, clock gate or
four-input cell.

A metal-only change rewires a spare gate's inputs from its tie cell to the
change's nets, and its output to its load. A spare flop gets its data, its
output and its gate's enable, and stays on its chain. The change is made by
the layout's metal-only stage on the routed database with every cell in its
place, and is signed off with the base layers, pins and outline frozen.

Timing margins
--------------

Port budgets. Sign-off counts a port budget from the mean clock arrival at the
port registers, so the insertion delay does not enter it. What is left inside
the block is the period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Left inside the block
     - Covers
   * - ``lnk_*`` in
     - ``clk_link``
     - 2.8 ns
     - 6.237 - 2.8 - 0.188 = 3.25 ns
     - pin to the receiver's input register, with its setup
   * - ``ro_*`` out
     - ``clk_core``
     - 2.7 ns
     - 6.666 - 2.7 - 0.200 = 3.77 ns
     - output register at the inner corner to its pin
   * - ``fwd_*`` out
     - ``clk_link``
     - 3.1 ns
     - 6.237 - 3.1 - 0.188 = 2.95 ns
     - last forward stage to its pin
   * - ``ahb_*`` in and out
     - ``clk_ahb``
     - 11 ns
     - 20 - 11 - 0.600 = 8.4 ns
     - pin to the first and from the last bridge register

Every output is driven straight from a register, so no port path passes
logic from one port to another.

Bank clock window. The macro's clock-to-output on ``B_DOUT`` is 5.3 to 5.5 ns
at the slow corner over its load and clock-slew range, and about 5.35 ns into
one capture flop at the pin. With the 5% OCV derate that is 5.62 ns. The
capture flop's setup is about 0.28 ns and the setup uncertainty is 0.20 ns,
so

   6.666 - 5.62 - 0.28 - 0.20 = 0.566 ns

is left for the wire from the pin to the flop, the derate on the clock paths
that the macro and the flop do not share, and any lateness of the macro's
clock against the flop's. The read data goes straight into capture flops at
the pins with no logic between, so the wire and a flop setup above 0.28 ns
take at most 0.05 ns. The unshared clock paths are the bank's subtree, under
0.5 ns each, and their derate costs at most 0.05 ns. With 0.1 ns kept for
the difference between the flow's extraction and sign-off's, the macro's
clock may arrive at most 0.35 ns after its earliest capture flop.

An early macro clock adds to the read margin and is bounded by two other
paths. On the write side, the registers beside the macro launch about 0.5 ns
after their clock at the slow corner, and the macro needs at most 0.97 ns of
setup (``A_WEN``, ``A_MEN``), which leaves 6.666 - 0.20 - 0.5 - 0.97, about
5 ns. Read hold at the fast corner is closer. ``B_DOUT`` changes no sooner
than 1.87 ns after the macro's clock, 1.78 ns with the derate, against at
most 0.10 ns of flop hold and 0.05 ns of hold uncertainty. The macro's clock
may therefore be at most 1.5 ns ahead of its latest capture flop.

The clock report (``make clock-report``) checks both bounds for every bank at
the slow and the fast corner, on extracted parasitics of the routed layout.
Each bound is conservative at the other corner, where the path that sets it
has more room. In run s3 the worst read setup slack was +0.742 ns at the
slow corner and the worst read hold slack +1.722 ns at the fast corner.

SRAM input hold. The macro needs up to 1.0 ns of hold on its inputs at the
slow corner. Every write and read input is therefore launched from a register
beside the macro, and hold is fixed on that short path, where the added delay
cannot spill onto a long route.

Forward pipes. Each edge link's words pass four ``clk_link`` stages after the
receiver's input register, the last beside its ``fwd`` pin. The ``fwd`` pins
lie on the south edge within 0.66 mm (0.22 W) of the west corner, and the
farthest pipe is link 1's, whose pins lie about 2.85 mm above the south edge,
so no pipe spans more than 2.85 + 0.66 = 3.5 mm. Four hops make at most
about 0.9 mm each. A hop of 1 mm, from a flop through a ``sg13g2_buf_4``
driving the wire to the next flop's setup, takes about 1.3 ns at the slow
corner with the platform's wire RC, against 6.237 - 0.188 = 6.05 ns. Four
stages therefore cover the distance without repeaters on the way, and each
hop leaves room for a detour through the crowded link band. Every pipe has
the same four stages, and the nearer links place them closer together.
