Merger design review
====================

The plan was reviewed against the requirements alone, by reviewers who had no
part in it. Each finding below came with a failing case worked through the
plan, and the plan was fixed before design work went on. A second review of
the revised plan followed, and its cases are settled by rules now in the
interface specification. Tests are bench runs selected with ``+test=NAME``.
Runs are reports of the flow and of sign-off.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two crossings popped three cycles apart, which happens often at 3.74
       cycles a crossing and always when the FIFOs are backed up, put the
       second crossing into the aligned register before the first one's third
       issue slot read it, so that slot sent the wrong primitives.
     - serious
     - Each allocator copies its station's primitives with their ranks at c2
       and issues only from that copy.
     - ``+test=backtoback``, back-to-back crossings with 18 valid
       primitives in every station, every hit checked against the reference
       model
   * - R2
     - The selector held a crossing's final hits for one cycle and then took
       the next crossing, while the bank still had two hits of the first to
       write.
     - moderate
     - A three-word hand-off register beside each macro is loaded when the
       selector finishes.
     - ``+test=backtoback``, back-to-back crossings with three hits in every
       bank
   * - R3
     - After a lost or corrupted record, or a link reset alone, heads newer
       than ``T`` matched no rule. Nothing was popped and every FIFO filled
       for good.
     - serious
     - Crossing ``T`` is issued once every locked head is ``T`` or newer, and
       a newer head is counted as missing. ``T`` and the link states are
       also cleared by the synchronized link reset.
     - ``+test=linkfaults``, ``+test=linkfaults`` and the aligner model
       (``make model``)
   * - R4
     - With one link dead, the aligner unlocked it only at a full FIFO, and
       the full state and the freed entry each crossed two synchronizer
       stages, so the next record met a full FIFO on every healthy link.
     - serious
     - A locked link that is empty while a locked FIFO holds 6 records is
       split off, and a record that meets a full FIFO is dropped and counted.
       The loop budget (plan, section Deskew FIFO and window) showed that the
       plan's level of 7 still lost a record in the worst clock phase, so the
       level is 6 and the lossless window is 4 crossings.
     - ``+test=stop``
   * - R5
     - The AHB toggle handshake replayed a held write after a core reset
       alone, ended a write cut by a core reset with OKAY and lost it, and
       let the core write reset data after a bridge reset alone.
     - serious
     - A four-phase level handshake, cleared by either reset. ERROR is
       decided from the synchronized core reset, and the core acts only on a
       request that rises after its own reset.
     - ``+test=ahbresets``, each of the three sequences and an access in
       the first cycle after each reset
   * - R6
     - A masked FIFO filled and was never popped. Unmasked much later, its
       old records matched ``T`` modulo 16 and were merged as current hits.
     - serious
     - A masked FIFO is held flushed, mask changes apply between decisions,
       and an unmasked link starts unlocked.
     - ``+test=mask``, one link masked and unmasked in traffic after
       more than 16 crossings
   * - R7
     - At start-up, one neighbor link several crossings early filled its FIFO
       while the others were empty. The others were unlocked and the sector
       ran on one link.
     - moderate
     - ``T`` is acquired by majority, and the smaller group is unlocked when
       skew exceeds the window.
     - ``+test=skew``
   * - R8
     - A clock port on an ordinary edge pin (Metal3 on the west, Metal2 on
       the south) put trunk wire off Metal4 and Metal5 in every layout.
     - serious
     - ``clk_core`` and ``clk_ahb`` on Metal4, ``clk_link`` on an unreserved
       Metal5 track, each with its root buffer at the pin.
     - the conformance report
   * - R9
     - The trunk definition let a net that drives a FIFO's entry clock gates
       and a few flops route on Metal2 and Metal3, although 512 storage flops
       hang below it.
     - moderate
     - A trunk net is every clock net that drives a buffer, an inverter or a
       clock gate, and clock gates are clustered apart from flops.
     - the conformance report
   * - R10
     - Cell rails fell on reserved Metal5 tracks at regular intervals, and
       every via stack from a rail to TopMetal1 left a Metal5 pad there.
     - serious
     - Rails reach the grid only through Metal5 straps laid over them, the
       phase of the reserved tracks is fixed in the floorplan script, and the
       conformance report counts every shape.
     - the conformance report, also run once on a database with a shape on a
       reserved track
   * - R11
     - The link band needs about 1.0 mm, not 0.85 mm, and the region east of
       links 18 to 26 then had to hold a station and all twelve selectors at
       more than 100%.
     - serious
     - The selectors are split across the inner corner, and the band depth
       is set from the synthesized area.
     - per-region utilization at placement, the congestion map at global
       route
   * - R12
     - The SRAM read path leaves less than the clock skew allowance after
       clock-to-output, setup and uncertainty, so a macro clock that arrives
       late by the full skew fails.
     - moderate
     - Capture flops at the pins, and each macro's clock no later than its
       capture flops and within 0.3 ns of them.
     - the slow-corner ``B_DOUT`` paths and the clock offset of each bank
   * - R13
     - The chamber constants sat in the register file in the south-east,
       about 7 m of wire away from their lanes across the west half.
     - moderate
     - Station registers beside each allocator, written over a narrow bus.
     - the congestion map at global route
   * - R14
     - The macro's supply stripes span its width in separate VDD! and
       VDDARRAY! bands, so a coarse Metal5 strap pitch could leave VDDARRAY!
       unconnected.
     - moderate
     - Metal5 straps over each bank at 40 um or less for each net.
     - the grid and macros checks of sign-off

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A link two crossings late at start-up was left unlocked. The others
       issued without it, so each of its records was older than ``T`` by the
       time it arrived and was discarded, for good.
     - serious
     - A seeking link that discards older heads becomes behind and holds
       issue back until its head reaches ``T``. The catch-up is abandoned
       when a locked FIFO holds 7 records (Alignment, Tracking).
     - ``+test=skew``
   * - 2
     - A link more than six crossings early reached 7 records just after the
       healthy links had issued and emptied, and every healthy link was
       unlocked.
     - serious
     - Only locked FIFOs can trigger an unlock. The locked links are split
       into an empty group and a group that holds records, and the smaller
       group is unlocked, the empty one on a tie (Alignment, Tracking).
     - ``+test=skew``
   * - 3
     - After a link reset alone, bank addresses and tags that followed the
       new ``T`` gave wrong tags on the readout, skipped crossings and
       replayed hits from 64 crossings earlier.
     - serious
     - The crossing number counts issued crossings from a core reset, runs
       on through link resets and addresses the banks. ``ro_tag`` is the tag
       with which the crossing was issued (Banks and readout).
     - ``+test=linkfaults``
   * - 4
     - One flipped tag bit made a record look newer. The link was counted
       missing for several crossings, then its record went out under the
       wrong crossing, and the good records queued behind it were discarded.
     - serious
     - Each receiver keeps an expected and a candidate tag. A record whose
       two tags differ or that misses the expected tag is dropped and
       counted, and a new tag sequence is followed from its second record
       (Link records, Tag check).
     - ``+test=linkfaults``
   * - 5
     - With every link unlocked after a mask change, the aligner either hung
       on newer heads or issued empty crossings every three cycles, depending
       on the reading.
     - serious
     - Nothing is issued while no enabled link is locked, and ``T`` is
       acquired again once half of the enabled links hold a head (Alignment,
       Acquisition).
     - ``+test=mask``
   * - 6
     - A change of the readout delay in traffic either repeated or skipped
       crossings, depending on the reading.
     - moderate
     - The delay is sampled between crossings and every crossing is streamed
       once, in order, with a pause after an increase and back-to-back
       crossings after a decrease (Banks and readout).
     - ``+test=delay``

Floorplan revision
------------------

The plan's floorplan failed at the first global route of the full-size
layout (run r0), and the plan was revised with the case below. The revision
has not had an outside review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan hung the bank stack from the channel with 64 um streets and
       a strip of register file and AHB logic below it. Nothing crosses a
       bank row from north to south, because only Metal5 is free over a
       bank and it runs east to west, but the placer does not know it. In
       run r0 it put the register file (7,798 cells), the selectors and
       lanes of stations 2 and 3 and the hand-off logic of banks 7 to 11
       into the strip and into the wrong streets, and seeded link 0's FIFO
       at y 95 um while its pins are at y 2,968 um. Global routing stopped
       with an overflow of 72,723 and 9% of the die over capacity, worst
       255%, with 1,505 nets for 863 tracks across the strip.
     - serious
     - The bank pairs stand on the south edge with 159 um streets and a
       120 um channel under the notch. The register file and the bridge lie
       in the south-east corner of the south-west quarter, beside the AHB
       pins, which moved west of the middle of the south edge. Each link is
       seeded beside its own pins with its slice of the crossing register
       just east of the band. During global placement each street is fenced
       with its own four banks' logic and every other cell except the
       readout registers into the west half. The route stage repairs timing
       on the global routes.
     - run r6 (routed, no router violation), and
       ``scripts/check_floorplan.tcl``, which fails when the lowest bank
       stands more than 20 um above the core's south edge or cells fill
       more than 30% of the bank quarter's free area

Deskew revision
---------------

When the alignment rules were settled for the RTL, the split of rule 3 was
changed from the form given in row 2 of the second review. The trigger
level of 6 records is covered by R4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The split compared the empty locked links with those that held
       records. Links on time are empty for part of every crossing, so when
       a link early beyond the window brought its FIFO to the trigger, the
       links on time that happened to be empty could form the smaller group
       and be unlocked, although they were healthy.
     - serious
     - The split counts the locked links whose FIFOs hold 4 or more records
       as backlogged, and unlocks them only when they are the smaller
       group. Otherwise, and on a tie, the empty locked links are unlocked.
     - ``+test=skew`` (a link that joins 6.5 crossings early, with the
       other 35 staying locked), ``+test=stop`` and the three-link aligner
       model

Review of the floorplan and deskew revisions
--------------------------------------------

The floorplan revision and the deskew revision above had an outside review
of their own, against the requirements, the plan and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A link stops after crossing T-1 while another locked link runs 3
       crossings early. Issue waits for the stopped link, the early link
       reaches 6 records while the links on time hold 3, and the split of
       rule 3 unlocks the early link as the smaller backlogged group. The
       stopped link is only released after ten silent decisions, and the
       early link's full FIFO drops one to three records, more at 4
       crossings early.
     - serious
     - Tracking rule 1 unlocks the locked links that are empty at two
       decisions in a row, before rule 3 runs, while they are fewer than the
       other locked links. A link on time is empty after a pop for less than
       the 40 ns to the next decision but one, so only a stopped link, or
       one that lost a record, is released this way. When most locked links
       fall silent together, rule 3 splits off the few that still deliver,
       and the release of every locked link after ten silent decisions
       stays.
     - ``+test=stop`` (one link 3 and one 4 crossings early, another link
       stopping, no record dropped on a healthy link), the timed aligner
       model (``protocol/aligner_timing.m``)
   * - S2
     - After ``rst_core_n`` alone, ``rst_link_n`` alone, or a ``MASK`` write
       that leaves no link locked, the 8 neighbor copies run 4 crossings
       behind the 28 own links. The vote takes ``T`` from the majority, the
       minority discards its older heads at one per decision, the majority
       reaches 6 records first, the minority goes idle, and its later
       records all arrive older than ``T``, so it never locks again.
     - serious
     - Links that are not locked discard heads older than ``T`` in every
       core cycle, and so do links in acquisition with stale heads. A head
       counts as fresh up to 11 crossings past ``L``, and ``L`` is
       forgotten 6 decision phases after the last issued crossing. The
       window budget of the plan counts acquisition.
     - ``+test=skew`` (the neighbor copies 4 crossings late after each
       reset alone and after the mask case), the timed aligner model
   * - S3
     - A bank's 32 capture flops span about 700 um along ``B_DOUT`` on leaf
       buffers of the general tree, so their own spread can fill the
       0.3 ns window of R12, and the macro's tap was chosen on placement
       parasitics while the window is judged on the routed layout. Five
       banks missed it on run full3.
     - moderate
     - The window is derived from the read budget (at most 0.35 ns after
       the earliest capture flop, at most 1.5 ns ahead of the latest), and
       each bank has a clock subtree of its own below one bank buffer, with
       the macro and its capture flops parting only below it.
     - ``make clock-report`` at both corners on routed parasitics, runs s3
       and m1 (``runs/s3_bank_clock.rst``)

Resolution: S1 fixed, S2 fixed and S3 fixed. The rules of S1 and S2 are
settled together in the interface specification (section Alignment), the
reference model and the Murphi models (``protocol.rst``), and the timed
model fails under each earlier rule set. In the closing run
(``runs/closing_run.rst``) ``+test=stop`` and ``+test=skew`` passed on the
RTL and on both netlists, and the clock report met the bank window at both
corners.

Review of the release 1.1 change
--------------------------------

Release 1.1 changes what ``CTRL.hold`` does once it lasts longer than the
FIFOs can hold. Its first form, a hold-length counter after which every
enabled FIFO was flushed and the aligner acquired afresh at the release, had
an outside review against the requirements, the plan and the released
specification. The five findings below replaced it with the drain of the
interface specification (section Alignment, paragraphs Hold and Drain). The
change is made as a functional ECO on release 1.0's layout
(``doc/release.rst``, release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Station 0's links are masked, the hold is set at crossing X and 18
       constants are written, about 80 crossings. ``MASK_LO`` is then
       cleared and the hold released. The masked flush stops in a hold and
       the first form flushed only enabled links, so links 0 to 8 still
       hold crossings X to X+7. The others show X+80, equal to X modulo 16,
       the vote takes that tag, and links 0 to 8 lock on records 80
       crossings old without any count.
     - serious
     - The drain is triggered by any FIFO, masked or not, and runs the
       masked flush, so no FIFO holds a record older than the drain level
       when the hold ends.
     - ``+test=mask`` (this sequence, and an unmask inside the drain, with
       every streamed crossing checked for records of its own crossing),
       ``aligner_timing_drain_long`` and the record run
       ``aligner_timing_drain_first``, which fails on this case
   * - E2
     - The change rewrites the flush and pop control of all 36 links with
       four- and five-input cells. In an ECO the free site beside a fixed
       padded cell is its keep-clear site, so an ECO placer fills it, and
       new wide cells get no padding.
     - serious
     - The ECO's placement blocks the padding sites of every fixed cell,
       pads every added or resized flop, clock gate and four-input cell,
       and the ECO's routing keeps the reserved Metal5 tracks and the trunk
       layers.
     - the conformance report on the ECO's database
   * - E3
     - A hold-length threshold ignores how full the FIFOs are. After an
       acquisition the backlog is 3 or 4 records, so a hold of 5 crossings
       counts as short but fills the FIFO at 100 ns and drops a crossing,
       and every long hold adds 3 or 4 full-FIFO drops to all 36 links'
       counts, which saturate after about 70 reloads.
     - moderate
     - The drain is triggered by the FIFO level of 6 records, which the
       specification derives from the FIFO loop.
     - ``+test=registers`` (holds that start at levels 0 to 5 and end one
       record below and at the drain level, with STATUS, the streamed and
       dropped crossings and ``LINK_STAT`` checked against the model, and a
       sweep of the write that clears the hold in steps of 1 ns across the
       record that brings the FIFOs to the drain level, in which every
       aligner model that agrees with the design at all 40 steps sees the
       release one core cycle before, in and one cycle after that record's
       cycle)
   * - E4
     - With 9 links 2 crossings early, the first form flushed their
       records of Y and Y+1, the vote took ``T`` = Y from the links on
       time, and crossings Y and Y+1 were issued without the early links,
       which were seeking and never counted missing.

       The test of the drain then passed the RTL with no count while 21
       of the bench's 72 aligner models counted one dropped and one
       missing record on each link 4 crossings ahead of the latest. In
       these models a record's pop reached the write side 76 to 96 ns
       after the record, so the first pop of the drain came after the
       third record past the drain level (74.9 ns), which was dropped.
       The FIFO loop allows 59.1 ns, and 65.8 ns to the first pop of a
       drain.
     - moderate
     - In a drain the aligner decides as without a hold with the issue
       suppressed, so links stay locked and nothing is acquired again.

       The interface specification states the FIFO loop of 59.1 ns as a
       bound, and the bench builds no aligner model beyond it (33 of 72
       go). The drain level of 6 stands.
     - ``+test=stop`` (links 2 and 4 crossings early and late across a
       long hold, every crossing after the release complete, ``LINK_STAT``
       of every link equal to the models' count, which must agree and be
       clean, and the dropped crossings one run that starts and ends as
       in the models)
   * - E5
     - The 1.0 bench's hold-until-overflow step fails against the ECO's
       netlist, because the 1.0 model keeps the held records, and the
       frozen placement check fails on the removed cells.
     - moderate
     - The bench and model changes are a patch in ``eco/`` beside the RTL
       patch, and the ECO's sign-off configuration names the added,
       removed and resized cells as exceptions of its ``[frozen]`` table.
     - the ECO's sign-off run with its frozen check

Resolution: E1 to E5 fixed. The drain is settled in the interface
specification (section Alignment) and modelled in the timed aligner model,
where the first form fails on E1 (``aligner_timing_drain_first``). The tests
of E1, E3 and E4 failed when the patched bench ran on release 1.0's RTL,
except the holds of E3 that end below the drain level, which are lossless
in both releases. In the closing run close3 the bench, with these tests,
passed on the patched RTL and, in sign-off's gate simulation, on the ECO's
synthesized and final netlists; the conformance report on the ECO's
database was clean (E2); and the ECO's frozen check passed, with the added
register and the nine removed gates as its exceptions (E5). The ECO's own
runs are recorded in ``runs/eco_release_1_1.rst``, and its closing run in
``runs/closing_run.rst``.

E4 was reopened after the closing run, because the bench accepted a drain
with no count on the RTL while its slowest aligner models predicted drops.
Those models broke the FIFO loop, so the case stays fixed and the level as
derived. With the narrower model set the E4 checks are exact. They passed
on the patched RTL and, in sign-off's gate simulation, on the ECO's
synthesized and final netlists, in the bench and gatesim groups run after
the change. The narrower set also showed that ``+test=skew`` had required
link 8's records in three crossings in which link 8, 7 crossings early and
beyond the window, drops them at its full FIFO, which the specification
allows until the link locks. Only the removed models had predicted those
drops, so the word check now leaves link 8's records optional while it
waits there.

The release sweep of E3 was added after the closing run. On the patched RTL
six of the 39 aligner models (6, 9, 18, 26, 30 and 38) agree with the
design at every step, and each of them sees 6 to 8 steps in each of the
three cycles. On release 1.0's RTL no model agrees, because without a drain
no crossing is dropped at any step.

Two further findings came from the bench after close3, and neither changed
the RTL or the drain level. The rule for a drop or tag error report that
meets a link reset was first stated from the edge at which the record is
dropped, which the ports do not show. The report test, timed from the edge
that samples the record's last word, found the design losing reports up to
18.9 ns before the reset, which the first statement's 13.3 ns allows only
when the event is taken one link cycle later. The specification now names the event as the link edge after the
last word and gives both forms of the bounds (lost below 12.9 ns from the
last word, counted from 19.6 ns), and the model and the test follow it.
The scoreboard finds a streamed crossing by its 4-bit tag, and one mask
case's drain dropped 48 crossings, so that the first crossing after it was
taken for the first one dropped whenever the case started later. Both mask
cases now end their holds clear of a multiple of 16 crossings and check
that their drains stay so; the other drain cases have no such check.

In the closing run close4 (``runs/closing_run.rst``) the bench with all of
these tests passed on both releases' RTL and, in sign-off's gate
simulation, on release 1.1's golden and final netlists, and both releases
ended with SIGNOFF PASS.

Review of the release 1.2 plan
------------------------------

Release 1.2 is the next full implementation of the block from RTL, and its
one purpose is lower power at the same function, outline, pins, clock
insertion and timing margins (``doc/release.rst``). Its plan had one outside
review against the requirements, the plan and the project as released, by
reading only. The four findings below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A selector gate on the lane valid bits alone leaves stale hits. A
       hit slot loads ``keep ? hit : incoming`` in every cycle, so after
       the last cycle of crossing k a slot with no new member reloads zero.
       Gated on the valid bits, crossing k+1 with no member in the zone
       keeps k's three hits, and the bank writes them at k+1's address.
       From an all-ones start the slots are not flushed in reset either.
     - serious
     - A gate's enable is the condition under which release 1.1's RTL
       changes its registers, reset included. A hit slot's gate is open
       whenever the slot is not kept, so the slot reloads zero after a
       crossing and in reset. The gate of every register with a reset is
       open in reset too, and such a register keeps its write condition
       on its data.
     - The locked bench, the gate-level runs from random starts and from
       all ones (sign-off ``gatesim``), and ``make equiv-release``
   * - P2
     - The power goal would be measured mostly on an idle block. About
       65% of the workload run writes constants and reads status with no
       crossing in flight, so gates that shut while idle meet a goal on
       the whole-run average while the traffic power barely moves.
     - moderate
     - The power check counts the traffic window only, 11,987.5 to
       21,807.5 ns of the workload run, from its log. Release 1.1 measured
       on that window draws 305.29 mW, and the goal is 268.65 mW, 12% below.
       The whole-run figure is reported beside it.
     - Run base_window (``runs/power_baseline.rst``) and the power check
       of release 1.2 on the same window
   * - P3
     - The drop-in check left out the clock insertion that the chip
       balances to, about 2.50 ns at slow and 1.10 ns at fast for
       ``clk_core``. A gate level on some 7,000 core registers and the
       rebalancing would make ``ro_*`` reach the pattern unit later than
       its budget assumes.
     - moderate
     - ``make drop-in`` compares the mean insertion of ``clk_core`` and
       ``clk_link`` at slow and fast with release 1.1's
       (``views/release_1_1/merger_clock_report.txt``), within 50 ps,
       beside the outline, pins, pin order, supply pins and reserved
       tracks. The clock tree stage holds each clock's mean at release
       1.1's figure for that stage, with buffers at the clock pin and the
       size of the cluster buffers, and each bank street gets a subtree of
       its own. The floorplan holds the frozen outline also where the
       netlist needs less, which the check found in run a9.
     - ``make drop-in`` in ``make signoff``, and the sign-off faults
       ``drop_in_pin_moved`` and ``drop_in_insertion_shifted``
   * - P4
     - The RTL-to-RTL proof could not run as written. The equivalence tool
       reads word-level cells on the golden side only, and a newly gated
       register's clock differs from its release 1.1 form unless clock
       gates are read as enables.
     - minor
     - ``make equiv-release`` proves release 1.2's synthesized netlist
       against release 1.1's RTL, taken from commit 9cb7ab3, with clock
       gates read as the enables of their registers, which the proof's
       verdict line states.
     - ``make equiv-release`` in ``make signoff``, seen to fail once with
       one gate's enable tied low (``tests/cases/gate_enable_fault.py``)

Resolution: P1 to P4 fixed. Two points of the fixes differ from the plan's
wording and had no outside review. First, the gates of registers with a
reset are open in reset, and these registers keep their write condition on
their data: a gate shut in reset left the link receivers' tag state at its
start value in the bench's random-start run, since a reset that is low from
the start meets no clock edge there, and without the write condition the
proof found the mask words different. Second, the proof matches registers
as the project's other proofs do, not one to one by name. Strict pairing
does not run on this design: synthesis removes 6,912 register bits of
release 1.1's RTL that nothing reads (FIFO entry and aligned crossing bits
of the unused half of word 1), the reference and the netlist name the bits
of vectors that do not start at 0 differently (``cfg_addr[11:2]``), and the
tool spares unread registers only with registers matched freely.

The layout work of release 1.2 also changed the plan's clock trees beyond
these findings (``doc/plan.rst``, Clock trees): one subtree for each bank
street in place of one for each bank, every cluster buffer resized to
``sg13g2_buf_4`` after the tree, and the mean insertion held at release
1.1's by buffers at the clock pin or by cluster buffers restored to their
size. These changes had no outside review. They are covered by the clock
report, the drop-in check and the bank clock window of the closing run.

Review of the release 1.3 plan
------------------------------

Release 1.3 adds spare cells for metal-only changes and takes the hold
multiplexers off the gated registers. Its plan, and the choices of release
1.2 listed above that differ from release 1.2's plan (gates open in reset
with hold multiplexers, registers matched freely in the proof, the street
subtrees and the insertion steps), had an outside review against the
requirements, the plan and the project's documents and run records, by
reading only. It found the four faults below, all in the release 1.3 plan,
and the plan was changed for each. It showed no fault in the removal of the
hold multiplexers or in release 1.2's as-built choices.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - Spare flops with tied clock pins fail sign-off's ``constrained``
       check. The timer lists every register clock pin that no clock
       reaches, with no exception for a tied pin and no allow list, so
       about 100 groups with a flop each give unclocked register pins in
       both modes at every corner. A clock defined on the tie pins times
       no path and gets no tree.
     - serious
     - The spare flops hang behind a spare ``merger_clock_gate`` whose
       enable is tied low and whose test enable is ``scan_en``, on their
       domain's clock tree.
     - The timer's setup check on the first placed database, and
       sign-off's ``constrained`` and ``clocks`` checks
   * - T2
     - The power goal leaves no room for a spare clock. Release 1.2 meets
       the 12% goal by 0.36 mW. An ungated flop's clock pin draws about
       7 uW and a shut gate's about 2.4 uW, so one ungated spare flop in
       each of about 93 groups would add 0.65 mW, and a goal at release
       1.2's 268.29 mW could not be met.
     - serious
     - Spare flops and their gate go in one group in four (40 gates, about
       0.1 mW), that load is budgeted and reported beside the goal, and the
       goal stays 12% below release 1.1 (268.65 mW) with no second goal.
     - Sign-off's power check on the traffic window, with the spares' row
       of ``make power-table``
   * - T3
     - A register added by a metal-only change would fall out of full
       scan. Spare flops kept off the chains stay plain flops, so a flop
       added in metal cannot be stitched without a spare multiplexer, a
       ``scan_en`` tap and a chain break, and the floorplan check counts
       unchained flops only among scan flops, so nothing reports the loss.
     - moderate
     - The spare flops are scan flops on their domain's chains, stitched
       by location; their gate opens in shift through ``scan_en``. A
       metal-only change rewires only data, output and enable.
     - The scan chain description and its check, which count the spare
       flops and fail on one off every chain, and the scan shift simulation
   * - T4
     - Spare cells against the rule that every cell serves the function:
       about 2,200 cells that no output depends on, in the release that
       removes multiplexers because they serve no function.
     - moderate
     - The specification states spare cells as the block's provision for
       metal-only revision, with count, mix and spacing, the size figures
       count them apart from the function's cells, and each sign-off
       listing that names them gives that reason.
     - The size figures of synthesis (``counts.txt``) and of the release
       notes, with spare and function cells apart


Resolution: T1 to T4 fixed, with two points that differ from the plan's
wording and had no outside review. First, a spare gate with its enable tied
low did not time the spare flops: the timer takes a clock gate whose enable
and test enable are both constants as shut, in shift mode too, so the scan
input after each spare flop went untimed in both modes (run b1, sign-off's
``constrained`` check, 49 inputs). Making the enables don't-care in the
constraints left the 52 enables themselves unconstrained (closing run
close7), and giving the tie outputs an input delay is refused by sign-off's
``sdc`` check. The gate now takes its enable from its group's first flop,
whose data is tied low, so it is shut in operation and every spare pin is
timed. Second, the spacing asked for more groups than
the plan's estimate: 208 groups, 52 of them with flops (32 on ``clk_core``
and 20 on ``clk_link``), so that every cell lies within 150 um of a spare cell
and 300 um of a spare flop on the routed layout, with 11 gates a group to
keep the spare cells near 2% of the block. The 52 spare gates drew
0.119 mW on the traffic window in run b4, against 0.125 mW budgeted at
2.4 uW a gate. A ``clk_core`` cell can still lie up to 437 um from a spare
flop of its own clock (the placement's own figure on its seeds in run b3),
since the reach is held to a spare flop of either clock. The power goal
(T2) was missed by the closing run close9 at 269.38 mW, with the spare cells
within their budget: the excess lay in the tree builder's trees for the
final netlist. The routed-design repair now sizes the trees for power and
trims each clock's mean insertion (``doc/plan.rst``, Clock trees), and the
closing run close10 met the goal at 268.15 mW.

The cause of release 1.2's proof difference, which had led to the hold
multiplexers, was found (``runs/release_1_3.rst``): the equivalence tool let
a clock edge that meets the end of an asynchronous clear load the data pin.
The proof now states that assumption (``race: hold``), which the timer's
removal checks hold in the hardware, and the hold multiplexers are gone.

Review of the release 1.3.1 plan
--------------------------------

Release 1.3.1 adds a sticky record of a drain in ``STATUS[2]`` and a
``REVISION`` register, made on release 1.3's routed database with spare cells
only. Its plan, and the two choices of release 1.3 that differ from its plan,
had one outside review against the requirements, the plan, the project's
specification and the register file, aligner, spare group and metal-only
stage sources, by reading only. It found four faults in the plan and one in
an as-built choice, and the plan was changed for each. It showed no fault in
the spare gate taking its enable from its group's first flop.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - U1
     - The shipped netlist would not be the one that CI runs. With release
       1.3.1's RTL at the head, CI synthesizes and places it, a base-layer
       revision that is never shipped, and the metal-only netlist gets no
       CI run; ``make`` no longer rebuilds release 1.3.
     - serious
     - The tree stays release 1.3's. Release 1.3.1's RTL, model and
       testbench are patches in ``eco/`` applied to a copy, the metal-only
       stage runs on the database that ``make`` builds from the tree, and
       CI runs that stage and its checks (``make ci-metal``).
     - ``make check-base`` against the release notes' checksums in the
       closing run; CI's frozen, bench, equivalence and reach checks on the
       changed netlist
   * - U2
     - The sticky bit's gate had no reset term: a gate-level run whose core
       reset is low from time zero gives the spare flop no edge in reset, so
       a start state of 1 would read back as 0x5.
     - serious
     - The spare gate takes draining OR hold write OR NOT ``rst_n``, with
       data ``draining``, and the flop's reset pin moves to the core reset.
     - ``make reset-start`` (each reset alone and together, from all ones
       and random starts, reads in the first cycles served); the bench's
       ``drained`` test. The kit's flop model clears on any input change in
       reset, so the runs do not separate a gate without the term
       (``runs/metal_release_1_3_1.rst``).
   * - U3
     - The used group's other three flops would fail a one-to-one proof: the
       RTL's group keeps its first flop on the gate's enable, while the
       netlist puts the new enable there.
     - moderate
     - The 1.3.1 RTL takes the group's first flop out (``TAKEN``) and gives
       its gate the register file's ``drained_enable``.
     - Sign-off ``rtl`` and ``equiv`` on the changed layout
   * - U4
     - A read in the cycle in which a drain begins gave ``STATUS[2:1] = 01``,
       since the sticky bit is set one edge after the drain state.
     - moderate
     - ``STATUS[2]`` reads ``drained`` OR the drain state.
     - The bench's reads in each of the first four cycles of a drain (0x6 in
       each) and the property that ``STATUS[2]`` is never below ``STATUS[1]``
   * - U5
     - A ``clk_core`` change can find no ``clk_core`` spare flop within the
       stage's reach: a ``clk_link`` spare flop cannot serve it, so the reach
       that counts is 437 um, against the stage's default of 300 um.
     - moderate
     - The change file states its reach (440 um), and ``make check-spares``
       gives the reach per clock over each clock's registers, which the
       specification lists.
     - ``make check-spares`` on the changed layout and the stage's report
       (the drained flop 199.1 um from its pins)

Resolution: U1 to U5 fixed. Two results differ from the plan. The reach per
clock, measured over each clock's registers, is 904.9 um for ``clk_core`` (a
synchronizer in the link band, where the flop groups are ``clk_link``'s),
not 437 um, which was the placement's figure over the cells outside the
band. And the change's address decode is new rather than release 1.3's: a
load on release 1.3's own decode terms cost up to 0.6 ns of setup on the
read data's critical paths (runs m1 and m2).

Review of the release 1.4 amendment
-----------------------------------

Release 1.4 mends five faults of release 1.3.1 with a record age limit, a
new first part of rule 1, a link reset that empties the FIFOs from their
read side, and read data without a reset in the bridge. The amended
interface specification and the plan of release 1.3.1 had one outside
review, on paper, with concrete cases worked at ``clk_core`` periods of
6.060, 6.666 and 6.734 ns. It found one serious fault and nine smaller
ones. The specification was changed for each, except where the table says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - The first wording counted every decision without an issue. A behind
       link that stops before delivering ``T``, beside a locked link whose
       FIFO lost two records, makes the locked FIFOs reach 6 records only
       after the tenth decision at 6.060 ns, so rule 1 gave up crossing
       ``T`` on every healthy link before rule 3 could end the wait.
     - serious
     - A decision stalls only when a locked link is empty. A wait for a
       behind link, at which every locked link holds a head, is left to
       rule 3.
     - The bench's ``behind_stop``
   * - V2
     - A hold cleared before the drain level, with links that paused in it,
       loses its records to the age limit, against "lossless".
     - moderate
     - The hold is lossless only if it also ends before the oldest held
       record has waited 218 ns, which links that deliver every crossing
       always meet.
     - The bench's ``delay`` and ``registers`` runs, whose holds with
       paused links now lose the held records
   * - V3
     - Whether a hold's decision phases count toward rule 1 was not said.
     - moderate
     - A hold makes no decisions and leaves the count as it is.
     - None of its own; the RTL and the model keep the count through a hold
   * - V4
     - Which value an OKAY read returns when the core reset follows the
       acknowledge was not said.
     - moderate
     - The value that the register held at the edge that served the read;
       such a read is not the first read after the reset.
     - The bench's ``core_reset_read``
   * - V5
     - Whether the records that a link reset empties are counted was not
       said, and the drain sentence said nothing.
     - moderate
     - Not counted; a link reset alone never starts a drain.
     - The bench's ``link_reset_hold``
   * - V6
     - The new bounds had no row in the plan's core clock range table.
     - moderate
     - Rows for the age limit against the window's oldest record and
       against a mix of crossings 16 apart; the give-up is derived in the
       plan's Give-up paragraph.
     - ``make bench-range``; the timed aligner model steps a crossing at
       the 150 MHz ratio only
   * - V7
     - "The step in which it is written" allowed a write on the advancing
       edge to take the old step, which gives 211.7 ns.
     - minor
     - The bounds in cycles (33 ``clk_link`` and 2 ``clk_core`` cycles, 40
       and 6) are the rule.
     - Ages measured from 219.7 to 283.2 ns over the range on the RTL
       (a probe run, not in the bench)
   * - V8
     - Which mask counts an aged head, and how discards that meet in one
       cycle count, were not said.
     - minor
     - The mask as the aligner stands; one record and one count a cycle.
     - The bench's ``age_limit`` counts
   * - V9
     - "Never carries records of two crossings" overstated the bound, and
       links 5 to 7 crossings apart were not mentioned.
     - minor
     - "Crossings 16 apart" for links within the window; links 5 to 7
       apart are stated to be outside what the limit keeps apart.
     - None; outside the window
   * - V10
     - A vote could end with no link locked once the age limit discarded
       its heads, which no sentence allowed.
     - minor
     - Stated: no link locks and the aligner acquires again.
     - None of its own

Resolution: V1 to V10 answered as above.

Review of the release 1.4.1 amendment
-------------------------------------

Release 1.4.1 mends release 1.4's acquisition, whose votes could end with
no link locked once the age limit took the heads that they counted (case
V10 above, which that review rated minor). The amendment had two outside
reviews on paper, each worked at ``clk_core`` periods of 6.060, 6.666 and
6.734 ns and checked with a simulation of the receivers, FIFOs, age clock,
vote and aligner of the RTL under review. The first looked at the form with
the two-step mark alone (commits 0936351 and 135505b), the second at the
form with the trim to the newest records (86b9d1f and e2555fa).

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - With the mark alone, the FIFOs of a late quorum held up to 5 records
       when the vote started, and the first crossing popped 13 to 16 cycles
       later. At 6.734 ns, 14 of 29 links first for 33 crossings, 5 to 8
       records were dropped at full FIFOs after the lock in every phase
       tried.
     - serious
     - The trim to the newest records (one behind the head before the
       decision phase, two in it), and the plan's Room bullet.
     - The bench's ``late_quorum`` checks that no link drops a record
   * - W2
     - A mask write that abandoned a vote let a new vote start at that
       decision on heads that no trim had touched. At 6.734 ns five links
       reached 8 records and dropped one each, and the lock came 19 to 21
       cycles after the quorum.
     - serious
     - A vote starts only at a decision that begins with the aligner
       acquiring and no vote running; the lock bound excludes mask writes.
     - The protocol models' record run ``aligner_in_window_abandoned_vote``
       fails with the rule off; the bench's model passes with and without it
   * - W3
     - In a drain after a hold during an acquisition, the links that sat
       out the vote's first decision kept their backlog through the vote
       and dropped one record each after joining.
     - moderate
     - A running vote keeps only the heads that it counted, and the other
       links are trimmed.
     - The bench's ``hold_acquire``
   * - W4
     - The trim takes records of the crossing that the vote then chooses,
       from links that run earlier than the voters, or from links on their
       time line that saw their next record first, where release 1.4 kept
       them.
     - moderate
     - Release 1.4.2: the trim keeps 3 records before the decision phase
       and 4 in it, and the vote counts each link for its head, the
       records behind it and its next record, and takes the tag that the
       most heads show among those that half the enabled links hold.
     - The bench's ``one_time_line`` and ``early_link``, which fail on
       release 1.4.1's RTL
   * - W5
     - In the decision phase at which a mask write takes effect, the trim
       counted a discard of a link that the write masks.
     - moderate
     - The trim uses the mask that takes effect at that decision. The
       not-fresh discard of an acquisition keeps release 1.4's behaviour
       there and is left open.
     - None
   * - W6
     - ``REVISION``'s row, the backlog of "3 or 4" records after an
       acquisition, a drain in an acquisition that "pops nothing", "a head
       that this discards", 108 ns at 148.5 MHz beside figures at 150 MHz,
       and 26.7 + 20.2 ns.
     - minor
     - Each restated.
     - None

Resolution: W1 to W6 answered as above, W4 in release 1.4.2.
