Merger interface
================

The merger (top module ``merger``) takes the 36 chamber links of one endcap
sector, aligns their records on the crossing tag, converts every trigger
primitive to global phi and theta, keeps the three best hits of each station
and theta zone in twelve SRAM banks, and streams each crossing to the pattern
unit at a programmed delay. This document gives what you see at the ports and
in the registers, fully enough to build a testbench from. Sizes and margins
are derived in ``doc/plan.rst``.

The build parameter ``LANES`` (conversion lanes per station, 2 to 6) sets the
size. The default and the built value is 3, which came nearest the planned
110,000 instances at the first synthesis.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_link``
     - in
     - 1
     -
     - link clock, 160.32 MHz (6.237 ns)
   * - ``rst_link_n``
     - in
     - 1
     - async
     - link domain reset, active low
   * - ``lnk_data``
     - in
     - 576
     - clk_link
     - link ``i`` word at ``lnk_data[16i+15:16i]``, one word every cycle
   * - ``lnk_sof``
     - in
     - 36
     - clk_link
     - ``lnk_sof[i]`` marks word 0 of a record on link ``i``
   * - ``fwd_data``
     - out
     - 128
     - clk_link
     - forwarded word of edge link ``F(j)`` at ``fwd_data[16j+15:16j]``
   * - ``fwd_sof``
     - out
     - 8
     - clk_link
     - forwarded ``lnk_sof`` of edge link ``F(j)``
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 150 MHz (6.666 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``ro_valid``
     - out
     - 1
     - clk_core
     - readout word valid
   * - ``ro_hit``
     - out
     - 2
     - clk_core
     - hit index 0 to 2 within the crossing
   * - ``ro_tag``
     - out
     - 4
     - clk_core
     - crossing tag of the streamed crossing
   * - ``ro_data``
     - out
     - 384
     - clk_core
     - hit word of bank ``b`` at ``ro_data[32b+31:32b]``
   * - ``clk_ahb``
     - in
     - 1
     -
     - fabric clock, 50 MHz (20 ns)
   * - ``rst_ahb_n``
     - in
     - 1
     - async
     - fabric domain reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - clk_ahb
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - clk_ahb
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, low in functional operation
   * - ``scan_in``
     - in
     - 32
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     -
     - scan chain outputs; the RTL drives them low, and in the layout
       ``scan_out[k]`` shows the last flop of chain ``k``, so in functional
       operation their value is not specified beyond being known after reset

The three clocks are mutually asynchronous. ``scan_en`` and ``test_mode``
must be low in functional operation. Every output is registered, and the
outputs of a domain are low while that domain is in reset, except
``ahb_hreadyout``, which is high.

Clock range
-----------

The function specified here holds for ``clk_core`` from 148.5 to 165 MHz
(6.734 to 6.060 ns), with ``clk_link`` at 160.32 MHz and ``clk_ahb`` at
50 MHz, at any phase between the three clocks. The low end lies 1% below
the product clock and covers the chip's clock source and tests at a slower
clock. The high end is the speed grade planned next. ``doc/plan.rst``
(Core clock range) derives why the design holds over the range. Note that
the layout is timed at 150 MHz, so running it faster needs a layout timed
for that clock.

Times in this document are given at 150 MHz. Where a time follows from
``clk_core`` cycles it scales with the period, and the figures below give
the cycles and the times at both ends of the range.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles
     - 150 MHz
     - 165 MHz
     - 148.5 MHz
   * - record visible to the FIFO's read side, at most
     - 4 ``clk_core``
     - 26.7 ns
     - 24.2 ns
     - 26.9 ns
   * - FIFO loop, from a record's last word to its freed entry
     - 7 ``clk_core`` and 2 ``clk_link``
     - 59.1 ns
     - 54.9 ns
     - 59.6 ns
   * - decision to decision
     - 3 ``clk_core``
     - 20.0 ns
     - 18.2 ns
     - 20.2 ns
   * - ``L`` forgotten after 6 decision phases
     - 18 ``clk_core``
     - 120 ns
     - 109 ns
     - 121 ns
   * - 10 stalled decisions in a row (rule 1)
     - 30 ``clk_core``
     - 200 ns
     - 182 ns
     - 202 ns
   * - FIFOs shrink by one record in a drain or a catch-up, about every
     -
     - 100 ns
     - 67 ns
     - 106 ns

A link record still comes every 24.95 ns at every core clock, so the number
of crossings that a time in ``clk_core`` cycles spans changes over the
range. The rules that decide between two outcomes on a clock edge, such as
a hold cleared against the drain level, act on the ``clk_core`` edge at
which each event is seen, at any period.

Link records
------------

Each link carries one 16-bit word in every ``clk_link`` cycle. A record is
four consecutive words, the first marked by ``lnk_sof``. Words 0 and 1 form
primitive 0 and words 2 and 3 form primitive 1, the first word holding the
upper half. One record is sent for each 40.08 MHz crossing (24.95 ns), so a
link that is fully loaded asserts ``lnk_sof`` every fourth cycle.

A primitive is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - valid
     - the primitive carries a hit
   * - 30:27
     - quality
     - 0 to 15, higher is better
   * - 26:19
     - half_strip
     - 8-bit half-strip number
   * - 18:12
     - wire_group
     - 7-bit wire group
   * - 11:8
     - tag
     - crossing tag, sent in both primitives whether valid or not
   * - 7:0
     - reserved
     - ignored

Link ``i`` belongs to station ``s = i / 9`` with local link number
``i mod 9``. Local links 0 and 8 are copies from the neighbor sectors, and
local links 1 and 7 are the own edge chambers that are forwarded.

Framing. A word with ``lnk_sof`` high starts a record. The three words that
follow complete it, whatever ``lnk_sof`` shows on them, except that a
``lnk_sof`` on word 1, 2 or 3 abandons the partial record and starts a new
one. The abandoned record is counted as a tag error and leaves the tag
state as it was. Words outside a record are ignored.

Tag check. Each receiver checks a complete record before it is written to
its deskew FIFO. It keeps an expected tag ``E``, a flag that ``E`` is set,
and a candidate tag ``C`` with its own flag. Tags are 4-bit values and add
modulo 16.

.. list-table::
   :header-rows: 1

   * - Condition on a complete record with tags ``a`` (primitive 0) and ``b``
     - Result
     - Update
   * - ``a != b``
     - dropped, tag error counted
     - ``E = E + 1`` if set
   * - ``E`` not set
     - accepted
     - ``E = a + 1``, set
   * - ``a == E`` or ``a == E + 1``
     - accepted
     - ``E = a + 1``, candidate cleared
   * - candidate set and ``a == C``
     - accepted
     - ``E = a + 1``, candidate cleared
   * - otherwise
     - dropped, tag error counted
     - ``C = a + 1`` set, ``E = E + 1``

So one corrupted tag costs one record, one lost record costs nothing more,
and a link that restarts on a new tag sequence is followed again from the
second record of that sequence. A corruption that turns a tag into exactly
``E + 1`` is taken as a lost record: the corrupted record then stands in for
the next crossing, whose own record is dropped.

Deskew FIFO. Each link has a FIFO of 8 records. An accepted record is
written when the FIFO holds fewer than 8 records, and is otherwise dropped
and counted. The read side is in ``clk_core``. A record is visible to the
read side within 4 ``clk_core`` cycles after its last word was sampled,
and the FIFO reads and writes of one entry never meet, because the read
side only addresses entries that the synchronized write pointer shows as
written.

Record age. The write side counts ``clk_link`` cycles in steps of 8
(49.9 ns) and marks each record with the step in which it is written. The
read side sees the step through a two-stage synchronizer. In the
``clk_core`` cycle before each decision phase, a FIFO whose head is marked 5
or more steps before the current one discards that head. This happens
whatever the link's state, also while ``CTRL.hold`` holds the decisions,
and the record is counted as discarded unless the link is masked as the
aligner stands (a ``MASK`` write takes effect at the next decision). A head
that several rules discard in one cycle leaves once and is counted once. A record
is therefore discarded no earlier than 33 ``clk_link`` and 2 ``clk_core``
cycles (218 ns) after the ``clk_link`` edge that writes it, and no later
than 40 ``clk_link`` and 6 ``clk_core`` cycles (290 ns), over the whole
core clock range. A record that waited longer could be taken for the record
of the crossing 16 later, which has the same tag. With the bound, no
crossing carries records of crossings 16 apart while its links deliver
within 4 crossings of each other (Alignment), and a record that waits at a
head behind a stalled crossing, or in a hold, is discarded rather than
issued late. While the aligner acquires, heads go much earlier (Alignment,
Acquisition). For links 5 to 7 crossings apart, which are outside the
deskew window, the record 16 crossings later can come within the bound.

FIFO loop. The write side sees a pop only after the read pointer has
crossed back into ``clk_link``, and until then it counts the popped entry
as held. A record that is popped at the first decision at which it is
visible frees its entry for every record of the same link whose last word
is sampled 7 ``clk_core`` cycles and 2 ``clk_link`` cycles (59.1 ns) or
more after its own. This bound is the sum of the plan's FIFO stages, and
the drain level, the trigger of rule 3 and the deskew window below rest on
it. The bound includes the visibility, so a record that becomes visible
only after 4 cycles (26.7 ns) leaves 3 ``clk_core`` cycles and 2
``clk_link`` cycles (32.4 ns) for its decision and for the pop to reach the
write side.

Alignment
---------

The aligner holds an expected crossing tag ``T``, one state per link, and a
decision phase. It decides in every third ``clk_core`` cycle, on a fixed
phase, and issues at most one crossing per decision. Tags compare modulo 16:
with ``d = (head - T) mod 16``, a head is equal for ``d = 0``, newer for
``d`` in 1 to 7 and older for ``d`` in 8 to 15.

A link is enabled when its bit in ``MASK`` is clear. An enabled link is in
one of four states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - locked
     - takes part in every issued crossing
   * - seeking
     - unlocked, waits for a head equal to ``T``
   * - behind
     - unlocked, has delivered heads older than ``T``, holds issue back
   * - idle
     - unlocked after an abandoned catch-up, does not hold issue back

Acquisition. While no enabled link is locked the aligner acquires. A head
counts as fresh if it is 1 to 11 crossings ahead of the tag ``L`` of the
last issued crossing, that is for ``(head - L) mod 16`` in 1 to 11. ``L`` is
cleared by a core reset and kept through link resets and mask changes, but
it is forgotten once 6 decision phases (120 ns) pass without an issued
crossing. These phases are counted on the fixed decision phase, also while
``CTRL.hold`` or a link reset holds the decisions, and an issued crossing
starts the count again. While ``L`` is cleared every head is fresh. In
every ``clk_core`` cycle of an acquisition, each enabled link whose visible
head is not fresh discards it and counts it, one record per cycle, so that
a late copy of a crossing already issued can never set ``T`` again. An
acquisition also trims the FIFOs to their newest records. In the cycle
before each decision phase, each enabled link whose FIFO holds 4 or more
records discards its head and counts it. In the decision phase it does so
at 5 or more records, and a link whose head this discards there does not
take part in that decision. While a vote runs, the links that it counted
are not trimmed.

At a decision that begins with the aligner acquiring and no vote running,
where at least one enabled link, and at least half of the enabled links
(rounded up), hold a fresh head, the aligner takes a vote over those heads,
which runs from the next cycle up to and including the third decision
after. The vote takes a counted link to hold the tag of its head, the next
tag for each record behind the head two cycles after the decision phase
that starts the vote (up to 3), and one tag more for the record that the
link sends next. ``T`` is set to the
tag that the most counted heads show among the tags that at least half of
the enabled links (rounded up) hold in this sense, or among all tags if no
tag is held that widely. A tie goes to the tag of the
lowest-numbered link whose head shows one of the tied tags.
The links whose head equals ``T`` at that third decision become locked, and
every other enabled link becomes seeking. A link that holds ``T`` behind
older records discards them after the vote (Catch-up) and locks at a later
decision. The counted head of a link that has delivered a record every
crossing since that head was written has at most 3 records behind it at
the decision that starts the vote, and is then less than 108.5 ns old, so
the age limit cannot discard it before the first crossing after the vote,
and such a link locks if its head showed ``T``, unless a hold delays the
third decision. No vote starts at the decision at which a mask write ends
tracking or abandons a vote. If no link locks, the aligner acquires again
from the next cycle on. Nothing is issued while the vote runs, and a mask
change or a link reset abandons it. While fewer fresh heads are present, no
vote starts, and no crossing is issued while no link is locked, so with
every link masked the aligner waits.

Once half the enabled links deliver a record every crossing, the links
whose counted head showed ``T``, and every other link whose head equals
``T`` at the vote's third decision, lock no more than 16 ``clk_core``
cycles (107 ns) after the record that completes the half becomes visible,
and the links that held ``T`` behind older records, with a record every
crossing since their head, no more than 22 cycles (148 ns) after it, unless a hold, a drain or a mask write comes between. A
link that delivers on the time line of the counted links, or up to 2
crossings earlier, holds ``T`` when the vote starts and keeps its record of
``T`` and of every crossing after it. Records that a hold leaves behind go
first, two per decision.

Tracking. At a decision with at least one locked link, these rules apply in
order, all evaluated on the FIFO state at the start of the decision:

#. A decision stalls when the aligner tracks, some locked link is empty at
   it, and the rules below issue no crossing at it (a crossing dropped in a
   drain counts as issued). At the tenth stalled decision in a row, the
   aligner gives up crossing ``T`` instead: every locked link whose head
   equals ``T`` discards it and counts it as discarded, every locked link is
   unlocked, becomes seeking and is counted, and the aligner acquires again.
   Nothing else happens at this decision. A decision that does not stall
   starts the count again, and a hold, which makes no decisions, leaves it
   as it is. Otherwise, a
   locked link that is empty at this decision and was also empty at the
   previous decision is silent. If the silent links are fewer than the
   other locked links, every silent link is unlocked, becomes seeking, is
   counted, and takes no further part in this decision.
#. Every locked link whose head is older than ``T`` pops it. The record is
   discarded and counted. A seeking link whose head is older than ``T``
   becomes behind. A locked, behind or idle link keeps its state.
#. If any locked FIFO holds 6 or more records, every behind link becomes
   idle. If in addition some locked link is empty, the locked links are
   split into the backlogged group, whose FIFOs hold 4 or more records, and
   the rest. If the backlogged group is the smaller, it is unlocked.
   Otherwise, and on a tie, the empty locked links are unlocked. Each
   unlocked link becomes seeking, is counted, and takes no further part in
   this decision.
#. Then, if every locked link holds a head that is not older than ``T``,
   none of them was popped by rule 2, and every behind link holds a head
   equal to ``T``, crossing ``T`` is issued. Every locked link whose head
   equals ``T`` pops it into the crossing. A locked link whose head is newer
   is counted as missing for ``T`` and contributes invalid primitives. A
   seeking, behind or idle link whose head equals ``T`` becomes locked and
   pops it into the crossing. ``T`` then advances by one.
#. Otherwise, a seeking, behind or idle link whose head equals ``T``
   becomes locked without a pop, and a behind link whose head is newer than
   ``T`` becomes seeking.

Catch-up. While the aligner tracks, each enabled link that is not locked
discards its visible head in every ``clk_core`` cycle in which that head is
older than ``T``, one record per cycle, and counts it. A seeking link that
discards becomes behind. ``T`` and the link states used are those that
stand in that cycle, so the cycles of a decision take part as well, and a
decision still sees the heads that were present at its start.

A behind link is a late link inside the deskew window: the locked links wait
for it while it discards its older records, and it locks when its record of
crossing ``T`` arrives. If the wait fills a locked FIFO to 6 records, the
link is beyond the window and the catch-up is abandoned. A link on time is
empty after a pop for less than the 40 ns between a decision and the next
but one, so only a link that has stopped or lost a record is silent. Rule 1
releases such links before rule 3 can weigh them against a link that runs
early, as long as they are the fewer. When most locked links fall silent
together, the few that still deliver are the ones out of step, and rule 3
splits them off instead. A link that lost a single record is either counted
as missing for that crossing or, when the gap spans two decisions, unlocked
and counted, and in both cases it pops its next record into the next
crossing. A decision at which only a behind link holds issue back does not
stall, since every locked link holds a head and rule 3 ends that wait once
a locked FIFO holds 6 records. A locked link on time is never empty at two
decisions in a row, and rule 1 releases a silent minority at its second
empty decision, so ten stalled decisions in a row come only when most
locked links have stopped: all of them, a silent majority beside the links
that rule 3 splits off, or a majority that stopped before delivering
crossing ``T`` beside links that hold it. Ten decisions (200 ns) are eight
crossings (seven at 165 MHz). A crossing given up this way is discarded
rather than issued, since its missing records would otherwise be taken from
a crossing 16 later. The split of rule 3
compares backlog rather than emptiness because links on time are empty for
part of every crossing: a link that runs early beyond the window is then
outvoted by the links on time. The trigger is 6 and not 7 because
the FIFO loop takes up to 59.1 ns, and a
link delivers a record every 25 ns. A link whose FIFO is empty never holds
issue back unless it is locked or behind.

Mask. A write to ``MASK`` takes effect at the next decision, before the
rules above. A masked link is unlocked and its FIFO is held flushed: every
record that reaches the read side is discarded, one a cycle, without being
counted. The flush stops while a hold holds the decisions, and runs again
in a drain. An unmasked link starts seeking. If the mask leaves no locked link, the
aligner acquires again.

Hold. Setting ``CTRL.hold`` stops the decisions, mask changes included,
and the catch-up, acquisition and flush discards, so that records accumulate in the
FIFOs while software changes constants, zones or the delay. A hold that is
cleared before any FIFO reaches the drain level of 6 records is lossless:
the aligner then issues one crossing every 3 ``clk_core`` cycles while every
locked FIFO holds the crossing ``T``, and the held crossings are issued late.
At full link rate a FIFO reaches the level 125 to 150 ns after the hold
takes effect, about the time of one register access, so a hold that spans
any other access turns into a drain. A hold outlasts the age limit only
while links do not deliver. Records that wait in it 218 ns or more can be
discarded for their age and counted, so a hold is lossless only if it also
ends before the oldest held record has waited 218 ns, which links that
deliver every crossing always meet.

Drain. Once any FIFO, masked or not, holds 6 or more records while
``CTRL.hold`` is set, the hold turns into a drain, one ``clk_core`` cycle
later, and stays one until ``CTRL.hold`` is cleared or a core reset. In a
drain the aligner decides exactly as without a hold: mask changes, the
masked flush, catch-up discards, acquisition and the rules above all apply,
and ``LINK_STAT`` counts as usual. A crossing that rule 4 pops in a drain is
dropped: it goes to no station, is not written to the banks or streamed, is
not counted in ``CROSSINGS`` and does not advance the crossing number. ``T``
advances and ``L`` is set as for an issued crossing, so the links stay
locked, and when the hold is cleared no FIFO holds a record older than the
drain level. The readout sees a gap in time and none in the crossing
numbers. ``STATUS.drain`` reads 1 while the drain lasts, so software that
reads ``STATUS`` before it clears the hold learns whether crossings were
dropped. From release 1.3.1 on, ``STATUS.drained`` keeps that record after
the hold is cleared: it is set at each ``clk_core`` edge at which the drain
state is active and stays set until the next hold write (a write to
``CTRL`` with bit 0 set) or a core reset, so software that sets a hold,
reloads constants and clears the hold can read afterwards whether crossings
were dropped in the meantime. The number of dropped crossings is not
counted. A link reset in a
drain acts as in any decision cycle, and the drain goes on after it.

The drain level follows from the FIFO loop, with the drain
state register adding one ``clk_core`` cycle to it. Let the record that
brings the fullest FIFO to the level be written at time 0. The first pop of
the drain is seen by the write side at most 59.1 + 6.7 = 65.8 ns later. At
a level of 6 the next two records fill the FIFO, and the third, written at
74.9 ns, finds the entry freed, so no link on time drops a record. At a
level of 7 the second record after it, written at 49.9 ns, would be
dropped. The level can be no lower either: a locked link 4 crossings later
than the earliest holds at least one visible record when the earliest holds
6, so it is never empty at the first decision of a drain and rule 1 cannot
take it for a silent link. In a drain the aligner pops one crossing per
decision while records arrive once every 25 ns, so the FIFOs shrink by about
one record every 100 ns, as after a hold of release 1.0. A drain that starts
while the aligner acquires first trims the FIFOs, two records per decision
down to 4 and one per decision below that, and issues nothing until a vote
locks links. A hold is lossless only while
the aligner tracks: a hold set while a vote runs adds its records to the
vote's backlog, and a link that is not
locked when the hold is set, such as one unmasked just before it, can lock
in the drain with a full FIFO. Both can drop records at full FIFOs even
when the hold ends before the drain level.

Release 1.0 has no drain: there a hold of 6 or more crossings (150 ns)
drops records at full FIFOs, and after one of more than 15 crossings records
16 crossings apart share a tag, so that after such a hold every link must be
masked and unmasked to acquire again.

The order in which the 36 links' records arrive within a crossing is free.
Once locked, links whose records of one crossing arrive within 4 crossings
(100 ns) of each other are aligned without loss, and a locked link that
stops costs the other links no record. After an acquisition, a link up to
4 crossings later than the voted crossing catches up and locks without
loss. A link earlier than the voted crossing waits for ``T`` to reach its
head, and a link more than 2 crossings earlier can drop records at its full
FIFO until it locks.

``T`` trails the newest record of the locked links by their backlog, which
is 3 to 5 records after an acquisition and drains by about one record every
100 ns. A link that is unmasked while the backlog lasts and runs 3 or more
crossings early can show heads 8 or more crossings ahead of ``T``. These
count as older, so the link discards them and becomes idle, and it locks
once the backlog has drained far enough for its heads to count as newer.
Unmask such a link while the aligner streams steadily to avoid the loss.
A link 8 or more crossings from the others is beyond the range of the tag
and is not supported: its records can join a crossing 16 crossings away.

Stations and lanes
------------------

Ranking. Each station's 18 primitives of an issued crossing are ranked
among the valid ones by quality, highest first. Ties go to the lower local
link, then to primitive 0. Issue cycle ``c`` (0 to 2) sends ranks
``c*LANES`` to ``c*LANES + LANES - 1`` to lanes 0 to ``LANES - 1``. Valid
primitives of rank ``3*LANES`` or more are dropped and counted in the
station's ``STATION_DROP`` register. With ``LANES = 3`` a station converts
the 9 best of its up to 18 primitives in each crossing, and with 6 it would
convert all of them.

Conversion. Each lane converts a primitive with the constants of its
chamber (link ``i``):

.. code-block:: text

   product_phi   = half_strip * phi_slope                  (16 bits)
   phi           = (phi_offset + (product_phi >> 4))  mod 8192   when phi_dir = 0
                   (phi_offset - (product_phi >> 4))  mod 8192   when phi_dir = 1
   product_theta = wire_group * theta_slope                (13 bits)
   theta         = min(theta_offset + (product_theta >> 5), 127)

Zones. Each station has three theta zones, zone ``z`` covering
``zone_low[z] <= theta <= zone_high[z]``. A hit is sent to every zone whose
range holds its theta. The copy for the lowest such zone has the duplicate
flag clear, and every other copy has it set. A hit in no zone is dropped
without a count.

Selection. The zone selector of station ``s`` and zone ``z`` keeps the
three best hits of the crossing over its three issue cycles, by the same
order as the ranking (quality, then lower local link, then primitive 0).
Hit 0 is the best. A slot with no hit holds an all-zero word.

Hit word
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - reserved, 0
   * - 30
     - valid
   * - 29:17
     - phi
   * - 16:10
     - theta
   * - 9:6
     - quality
   * - 5:2
     - local link, 0 to 8
   * - 1
     - primitive index
   * - 0
     - duplicate

Banks and readout
-----------------

Bank ``b = 3s + z`` holds the last 64 crossings of its zone at word address
``{crossing[5:0], hit[1:0]}``, hits 0 to 2 (word 3 is unused). The crossing
number counts issued crossings from 0 after a core reset, through link
resets. A crossing's hits are readable in every bank 14 ``clk_core`` cycles
after its pop, and never later than 16.

The readout holds a read pointer ``R`` and the count ``W`` of crossings
written to all banks, both cleared by a core reset. Between crossings it
samples the delay ``D`` from ``DELAY``, and streams crossing ``R`` once
``W >= R + D + 1``, where ``R`` counts the crossings whose streaming has
started. Streaming takes three consecutive cycles with
``ro_valid`` high, ``ro_hit`` = 0, 1, 2 and ``ro_data`` holding hit
``ro_hit`` of all twelve banks. ``ro_tag`` is the tag ``T`` with which the
crossing was issued, on all three cycles. Crossings follow each other with
no gap when they are ready. From an idle readout, hit 0 appears 5 cycles
after the cycle in which ``W >= R + D + 1`` first holds. When ``ro_valid`` is low, ``ro_hit``,
``ro_tag`` and ``ro_data`` are 0.

Every crossing is streamed exactly once and in order. After ``D`` is
raised, streaming pauses until the crossing ``D`` back has been written;
after it is lowered, crossings follow back to back until the delay is ``D``
again. After a core reset nothing is streamed until ``D + 1`` crossings have
been written. Because crossings are written at most once every three cycles
and streamed in three, ``W - R`` never exceeds 63, so a read never meets the
bank write of the same address. A link reset does not interrupt the readout:
crossings already issued are written and streamed with their own tags.

Forwarded links
---------------

The raw words of the own edge links ``F = (1, 7, 10, 16, 19, 25, 28, 34)``
are forwarded unchanged. ``fwd_data[16j+15:16j]`` and ``fwd_sof[j]`` show
``lnk_data`` and ``lnk_sof`` of link ``F(j)`` exactly 4 ``clk_link`` cycles
after they were sampled. The forward pipes are cleared by ``rst_link_n``.
Words sampled while ``rst_link_n`` is low, or at the first 2 ``clk_link``
edges after it rises, are forwarded as 0.

AHB-Lite registers
------------------

The bridge is an AHB-Lite slave on ``clk_ahb``. A transfer starts when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ).
IDLE and BUSY transfers get a zero-wait OKAY. Every transfer must be a word
(``ahb_hsize = 2``); any other size gets an ERROR response. ``ahb_haddr[1:0]``,
``ahb_hburst`` and ``ahb_hprot`` are ignored, so a burst is served beat by
beat. ``ahb_hreadyout`` stays low in the data phase until the access has
completed in the core, for at most 7 ``clk_ahb`` cycles with ``clk_core``
anywhere in its range. An ERROR
takes the usual two cycles, the first with ``ahb_hreadyout`` low.

Reads of unmapped addresses return 0 and writes to them or to read-only
registers are ignored, both with OKAY. Counters saturate at their largest
value. A write of any data to a counter register clears it, and a clear
wins over an event in the same cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D524731
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] hold: the aligner makes no decision until a FIFO holds 6
       records, and then drains
   * - 0x008
     - ``DELAY``
     - RW
     - 8
     - [5:0] readout delay ``D`` in crossings, from bits [5:0] of the
       write; a write of 0 stores 1 and one of 63 stores 62
   * - 0x00C
     - ``MASK_LO``
     - RW
     - 0
     - [31:0] mask of links 0 to 31, 1 disables a link
   * - 0x010
     - ``MASK_HI``
     - RW
     - 0
     - [3:0] mask of links 32 to 35
   * - 0x014
     - ``STATUS``
     - RO
     - 1
     - [0] acquiring, no enabled link is locked; [1] drain, the hold has
       turned into a drain (release 1.1); [2] drained, a drain has been
       active since the last hold write or core reset, read as the sticky
       bit OR the drain state (release 1.3.1; earlier releases read 0)
   * - 0x018
     - ``LOCK_LO``
     - RO
     - 0
     - [31:0] locked state of links 0 to 31
   * - 0x01C
     - ``LOCK_HI``
     - RO
     - 0
     - [3:0] locked state of links 32 to 35
   * - 0x020
     - ``LATENCY_MAX``
     - RO, clear on write
     - 0
     - [7:0] largest pop-to-readable latency in ``clk_core`` cycles
   * - 0x024
     - ``CROSSINGS``
     - RO, clear on write
     - 0
     - [31:0] crossings issued, wraps
   * - 0x028
     - ``REVISION``
     - RO
     - 0x00010402
     - [23:16] major 1, [15:8] minor 4, [7:0] revision 2 (release 1.4.2;
       release 1.4.1 reads 0x00010401, release 1.4 0x00010400, release
       1.3.1 0x00010301, and earlier releases read 0, as at an unmapped
       address)
   * - 0x040 + 4s
     - ``STATION_DROP[s]``
     - RO, clear on write
     - 0
     - [15:0] valid primitives of station ``s`` dropped at rank ``3*LANES``
   * - 0x100 + 4i
     - ``LINK_STAT[i]``
     - RO, clear on write
     - 0
     - [7:0] missing, [15:8] discarded heads, [23:16] records dropped
       at a full FIFO, [27:24] tag errors, [31:28] unlocks, for link ``i``
   * - 0x200 + 8i
     - ``PHI_CONST[i]``
     - RW
     - 0
     - [12:0] phi_offset, [23:16] phi_slope, [31] phi_dir, for link ``i``
   * - 0x204 + 8i
     - ``THETA_CONST[i]``
     - RW
     - 0
     - [6:0] theta_offset, [13:8] theta_slope, for link ``i``
   * - 0x380 + 16s + 4z
     - ``ZONE[s][z]``
     - RW
     - 0
     - [6:0] zone_low, [14:8] zone_high, for station ``s`` and zone ``z``

Unused bits read as 0. ``LATENCY_MAX`` counts from the decision that pops a
crossing (cycle 0) to the first cycle in which all its hits are readable in
every bank. The missing, discarded and unlock counts of ``LINK_STAT`` count
only while the link is enabled; the dropped and tag error counts count in
any state. A record is dropped, or its tag error found, at the ``clk_link``
edge after the one that samples its last word (the event). The event is
reported to the core through a synchronizer and counted 4 to 5 ``clk_core``
cycles after it.

``STATUS.drained`` (release 1.3.1). The sticky bit is a register in the
``clk_core`` domain. At each ``clk_core`` edge at which the drain state is
active it is set. At an edge at which the core serves a write to ``CTRL``
with bit 0 set (a hold write, whether it starts a hold or repeats one) and
the drain state is not active, it is cleared; when such a write meets an
active drain in the same cycle, the set wins. A write to ``CTRL`` with bit 0
clear leaves it. A core reset clears it and a link reset leaves it. A read
of ``STATUS`` returns in bit 2 the sticky bit OR the drain state, both as
they stand at the edge that serves the read, so that ``STATUS[2]`` is 1 in
every read in which ``STATUS[1]`` is, the read in the cycle in which the
drain begins included, and it stays 1 after the drain ends until the next
hold write or core reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB write to a chamber constant or zone bound while a lane uses it
     - The register changes at one ``clk_core`` edge. A primitive converted in
       that crossing may use the old or the new value, and the order is free.
       Write constants while the link is masked to avoid mixed crossings.
   * - Readout read against a bank write
     - Never the same address, since ``W - R`` is at most 63.
   * - FIFO read and write of one entry
     - Never the same entry: the read side sees an entry only after its write
       is complete and synchronized.
   * - Pop against a link reset
     - The link reset wins: the FIFO is cleared and nothing is popped.
       A crossing popped before the synchronized reset reaches the aligner is
       completed and streamed.
   * - Drop or tag error report against a link reset
     - The link reset discards the reports on their way to the core. An
       event at least 2 ``clk_core`` cycles (13.3 ns) before ``rst_link_n``
       is asserted is counted, one less than 1 ``clk_core`` cycle (6.7 ns)
       before it is not, and one in between may be either. Counted from
       the edge that samples the last word, these are 19.6 ns and 12.9 ns.
       At most one count results from each event, and the link reset
       itself counts nothing.
   * - Drop or tag error report against a core reset
     - The core reset clears the counts and every report on its way. No
       event from before the core reset or during it is counted after it.
   * - ``MASK`` write against an aligner decision
     - The new mask applies from the next decision on, never within one.
   * - ``DELAY`` write in traffic
     - Sampled between crossings; every crossing is streamed once, in order.
   * - ``CTRL.hold`` set during a decision
     - That decision completes; the next is held.
   * - ``CTRL.hold`` cleared in a drain
     - The drain ends one cycle after the write reaches the aligner. A
       crossing popped in that cycle's decision is dropped, and those of later
       decisions are issued. ``STATUS.drained`` stays 1 (release 1.3.1).
   * - Hold write (``CTRL`` written with bit 0 set) against an active drain
       (release 1.3.1)
     - The set wins: ``STATUS.drained`` stays 1, and the drain goes on.
   * - Hold write with no drain active (release 1.3.1)
     - ``STATUS.drained`` is cleared at the edge that serves the write, and
       reads 0 from the next read on until a drain begins.
   * - Core reset in a drain (release 1.3.1)
     - The core reset ends the drain and clears ``STATUS.drained``; the first
       read after the reset returns ``STATUS`` = 0x1.
   * - Link reset in a drain (release 1.3.1)
     - The drain goes on, and ``STATUS.drained`` is left as it is.
   * - ``STATUS`` read in the first cycle of a drain (release 1.3.1)
     - ``STATUS[2:1]`` reads 11: bit 2 carries the drain state as well as
       the sticky bit, which is set one edge later.
   * - ``STATUS`` read in the first cycle after a core reset ends (release 1.3.1)
     - ``STATUS[2]`` reads 0, whatever the sticky bit held before or during
       the reset.
   * - AHB access while the core is in reset
     - ERROR response, with no effect.
   * - AHB access while the bridge itself is in reset
     - Not accepted: ``ahb_hreadyout`` high, OKAY, read data 0, no effect.
   * - Counter clear against a counter event
     - The clear wins.

Resets
------

Each domain's reset is asserted asynchronously and released through a
two-stage synchronizer in its own clock. A reset that another domain must
see is passed through a two-stage synchronizer there as well.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it leaves
     - Minimum length
   * - ``rst_link_n``
     - link receivers and their tag state, the records in the FIFOs,
       ``T``, link states and the aligned register (the aligner acquires
       again), forward pipes
     - crossings already popped, the crossing number, banks, readout,
       registers and counters, ``STATUS.drained`` and a drain in progress
     - 30 ns, with ``clk_link`` and ``clk_core`` running
   * - ``rst_core_n``
     - FIFO read and write sides, aligner, allocators, lanes, selectors,
       bank sequencers, readout (``R`` and ``W``), crossing number, all
       registers and counters, ``STATUS.drained`` (release 1.3.1), the
       bridge's handshake state
     - link receivers and their tag state, forward pipes, SRAM contents
       (never read before they are written again)
     - 80 ns, with all three clocks running
   * - ``rst_ahb_n``
     - the bridge and its handshake state on both sides
     - all core and link state
     - 80 ns, with ``clk_ahb`` and ``clk_core`` running

The minimum lengths cover four cycles of the slowest clock that each reset
must cross, so every synchronizer, pipeline and handshake that it clears has
seen it from any start state.

A link reset empties each FIFO from its read side: the write pointer keeps
its value, and while the link reset is seen in ``clk_core`` the read side
takes every record written before it as read, without counting it. The
levels that the aligner sees never count a record that is not there, so a
link reset alone never starts a drain.

Ports in and after reset:

- Records whose ``lnk_sof`` is sampled while ``rst_link_n`` is low, or in
  the first 2 ``clk_link`` edges after it rises, are ignored. Records whose
  ``lnk_sof`` is sampled while ``rst_core_n`` is low, or at the first 2
  ``clk_link`` edges after it rises, are framed and pass the tag check, so
  the receiver keeps its tag state, but they are not written to the FIFO, so
  none of them is dropped at a full FIFO or counted as a drop. Their tag
  check counts like any other once the core reset has reached the link
  side: a tag error whose event (the ``clk_link`` edge after the one that
  samples the record's last word) falls at the third ``clk_link`` edge after
  ``rst_core_n`` rises, or later, is counted in ``LINK_STAT``, whether the
  record started before, in or after the reset; one whose event falls
  while ``rst_core_n`` is low or at the first two ``clk_link`` edges after
  it rises is not. From the third cycle on, links are framed normally.
- ``ro_*`` outputs are low during a core reset. Streaming starts once
  ``D + 1`` crossings have been written.
- An AHB transfer whose address phase is sampled while ``rst_ahb_n`` is low
  or in the first 2 ``clk_ahb`` cycles after it rises is not accepted.
- An AHB transfer that starts while the core is in reset, or within 2
  ``clk_ahb`` cycles after ``rst_core_n`` rises, gets ERROR. One that starts
  5 or more ``clk_ahb`` cycles after ``rst_core_n`` rises is served. Between
  the two, either outcome is allowed, and an ERROR always means no effect.
- An access in progress when ``rst_core_n`` is asserted ends with ERROR
  unless the bridge had already seen its acknowledge. A read that ends with
  OKAY returns the value that the register held at the ``clk_core`` edge
  that served it, and is not the first read after the reset. An access is never
  performed twice, and an OKAY write is never lost by a one-sided reset.
- An access in progress when ``rst_ahb_n`` is asserted is abandoned. If the
  core had already performed it, it stays performed and is not repeated.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core cycles per crossing while every locked FIFO holds a crossing
     - 3
   * - pop to hits readable in every bank
     - 14 ``clk_core`` cycles (limit 16)
   * - link word to forwarded word
     - 4 ``clk_link`` cycles

Properties
----------

The interface and latency rules are stated below as properties in the
temporal layer of the Property Specification Language, as the PSL tutorial
(part 3, verification layer) directs them with ``assert``. The testbench
carries them as SystemVerilog assertions on the ports.

.. code-block:: text

   -- readout: three words per crossing, in order
   assert always (rose(ro_valid) -> ro_hit == 0) @(posedge clk_core);
   assert always (ro_valid && ro_hit == 0 -> next (ro_valid && ro_hit == 1)) @(posedge clk_core);
   assert always (ro_valid && ro_hit == 1 -> next (ro_valid && ro_hit == 2)) @(posedge clk_core);
   assert always (ro_valid && ro_hit != 0 -> stable(ro_tag)) @(posedge clk_core);
   assert always (!ro_valid -> ro_data == 0 && ro_hit == 0 && ro_tag == 0) @(posedge clk_core);

   -- readout: throughput and latency
   assert always (ro_valid && ro_hit == 2 && next ro_valid -> next ro_hit == 0) @(posedge clk_core);

   -- forward pipes: a fixed delay of four link cycles, for words sampled
   -- from the third clk_link edge after rst_link_n rises
   assert always ({rst_link_n[*7]} |-> fwd_data[16*j+15:16*j] == prev(lnk_data[16*F(j)+15:16*F(j)], 4)) @(posedge clk_link);

   -- AHB-Lite: a completed ERROR takes two cycles
   assert always (ahb_hresp && !ahb_hreadyout -> next (ahb_hresp && ahb_hreadyout)) @(posedge clk_ahb);

   -- reset: no output toggles while its domain is in reset
   assert always (!rst_core_n -> !ro_valid) @(posedge clk_core);

   -- STATUS.drained (release 1.3.1), over completed AHB accesses in their
   -- order: status_read is an OKAY read of STATUS with data rd, hold_write an
   -- OKAY write to CTRL with bit 0 set, hold_clear one with bit 0 clear, and
   -- core_reset a low rst_core_n between two accesses
   -- never below the drain bit
   assert always (status_read && rd[1] -> rd[2]);
   -- cleared only by a hold write or the core reset
   assert always ({status_read && rd[2]; (!hold_write && !core_reset)[*]; status_read} |-> rd[2]);
   -- set wins: hold writes that meet a drain leave it set past the drain
   assert always ({status_read && rd[1]; (!hold_clear && !core_reset)[*]; hold_clear;
                   (!hold_write && !core_reset)[*]; status_read} |-> rd[2]);
