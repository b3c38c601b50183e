Mutant survivors of run full3
=============================

The mutants check of sign-off run full3 drew 30 mutants over all modules and
20 in control logic, and six of them survived every run of the testbench.
Three of them pointed at behaviour that the specification states but that no
run looked at, and now have tests. The other three change nothing at the
ports while the design is operated as the specification requires, which is
argued below for each.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 1
     - ``u_aligner.snap_tag`` of link 0, bit 0 inverted
     - caught by ``test=skew``
   * - 25
     - ``u_aligner.snap_backlog`` of link 34 held at 0
     - caught by ``test=skew``
   * - 99
     - ``g_link[34].u_rx.candidate`` loaded as if every cycle completed a
       record
     - caught by ``test=linkfaults``
   * - 7
     - ``u_bridge.ahb_running`` held at 1
     - equivalent in specified operation
   * - 14
     - ``u_back.cfg_rdata`` loaded whether or not ``cfg_re`` is set
     - equivalent in specified operation
   * - 106
     - ``g_link[20].u_fifo.drop_event`` without its reset
     - equivalent in specified operation

Each new test was first run on a copy of the RTL with its mutant written in
by hand, outside the repository, and failed there, then passed on the
unchanged RTL. The sign-off command then caught all three on its own draw.

Mutant 1, a link one tag ahead at the vote
------------------------------------------

The inverted bit shows in the comparison of each link's head with the voted
tag, which decides the links that the vote locks. The vote itself reads the
snapshot one cycle later, when the inverted flop has toggled back, so the
tally is right and every tie case passed. With the mutant, link 0 is locked
when its head is ``T xor 1`` and left seeking when its head is ``T``. The
second case does no harm, because a seeking link whose head equals ``T``
joins at the next decision. The first case does: with ``T`` even, a head one
crossing ahead is locked, and the next crossing counts it as missing.

The skew run now starts link 0 one crossing ahead of the others at an even
``T``, beside link 8 seven crossings early. By the specification link 0 is
seeking after the vote and joins one crossing later without being counted.
The run checks that ``LINK_STAT[0]`` shows no missing and no discarded
record, as every aligner model gives.

.. code-block:: text

   CHECK FAIL 15947.5 ns: link 0 one crossing early at the vote: missing 1, discarded 0, the models give 0 and 0

Mutant 25, an early link that is never unlocked
-----------------------------------------------

``snap_backlog`` names the links of the backlogged group in rule 3. Held at
0 for link 34, that link is never unlocked when the backlogged group is the
smaller. The acquisition run covered the split with link 34 in the early
group, but the early links stopped soon after, so link 34 was unlocked a
little later as an empty link, and the models' range of unlock counts
allowed both orders.

The skew run now lets links 17 and 34 join 6.5 crossings early, beyond the
deskew window. Each of them locks when ``T`` reaches its held records and is
then unlocked as the smaller backlogged group. The run checks that every
aligner model counts at least one unlock for each link and that
``LINK_STAT`` lies within the models' range.

.. code-block:: text

   CHECK FAIL 14487.5 ns: early link 34 unlocked 0 times, the models give 2 to 6, at most 0 before

Mutant 99, the candidate tag across an abandoned record
-------------------------------------------------------

With the mutant, the candidate of link 34 is loaded with the tag of word 1
plus one in every cycle in which the incoming word matches that tag and the
tag is not known, not only when a record completes. After a rejected record
such cycles only rewrite the same value, so the tag check rows of the link
fault run did not see it. An abandoned record in between does change it:
its word 3 always matches its own word 1, so the candidate moves on by the
abandoned record's tag.

The link fault run now sends, on every link, three records five tags ahead
of the sequence with the middle one abandoned. The first sets the candidate
``C``, the abandoned one must leave it as it was, so the third, whose tag is
``C + 1``, is dropped as well, and the link is taken again on its own
sequence with the next record. The run checks the three lost records, the
receiver model's 11 tag errors and the exact ``LINK_STAT`` of every link.

.. code-block:: text

   CHECK FAIL 14516.5 ns: link 34 misses 17 crossings in slots 8 to 72, expected 12
   CHECK FAIL 19407.5 ns: after the tag faults: LINK_STAT[34] 0b000410, expected 0b00000c (unlocks 0, tag errors 11, dropped 0, discarded 0, missing 12)

Equivalent mutants
------------------

The arguments below take the operation that the specification allows: the
three clocks at their stated periods (``clk_ahb`` 20 ns, ``clk_core``
6.666 ns), and, only where ``test_mode`` is high and the reset synchronizers
are bypassed, each reset at least its stated minimum length. With
``test_mode`` low any reset pulse is stretched by the synchronizer, so no
length is assumed there. Outside that operation, with a much faster
``clk_ahb`` or in test mode with a reset pulse shorter than about 33 ns,
mutants 7 and 14 can be told apart from the RTL, so they are equivalent
under the specification and not under any waveform at the ports.

Mutant 7 (``ahb_running`` held at 1). ``ahb_running`` is read only through
its synchronizer in the core domain (``ahb_running_core``). With the mutant
that signal rises two ``clk_core`` edges after the core reset and stays
high, as it does in the RTL whenever the fabric side is out of reset. The
two differ only while the fabric side is in reset or has just left it.

#. ``request`` and ``ahb_running`` are reset by the same reset, and
   ``request`` can rise only at an edge at which the state is already
   ``WAIT``, which is at least one ``clk_ahb`` cycle after ``ahb_running``
   rose. So ``request`` is never high while ``ahb_running`` is low, and the
   two identical synchronizers carry that over: ``request_core`` is low in
   every cycle in which the RTL's ``ahb_running_core`` is low, and stays low
   for at least two cycles after it rises.
#. In those cycles ``start`` is low in both. The RTL loads ``request_last``
   with 1 and ``ack`` with 0. The mutant loads ``request_last`` with
   ``request_core``, which is 0, and ``ack`` with ``access_issued``.
#. ``request_last`` agrees again in the first cycle after ``ahb_running_core``
   rises, where both load ``request_core``, still 0, and no start can come
   before that.
#. ``ack`` differs only when ``access_issued`` is high in such a cycle, that
   is when the fabric reset came within two cycles after a start. The
   mutant then raises ``ack`` for exactly one cycle, which ends by the fifth
   ``clk_core`` edge after the reset was asserted (33.3 ns), and lowers it
   again because ``request_core`` is low. The fabric reads ``ack`` only
   through its synchronizer, which is held in reset until the second
   ``clk_ahb`` edge after the reset port rises and first samples at the
   edge after that, at least 40 ns after the assertion (80 ns in test
   mode). The one-cycle pulse is gone by then. In the core, ``ack`` also
   gates ``start``, which is low anyway in that cycle.

No strobe to the registers and no fabric-side flop differs, so every output
is the same in every cycle.

Mutant 14 (``cfg_rdata`` of the back end loaded without ``cfg_re``). The
back end's read data is ORed into the register file's and read only by the
bridge, which loads ``read_data`` in the cycle after a ``cfg_re`` or
``cfg_we`` strobe. After ``cfg_re`` the mutant loads the same value. After
``cfg_we`` the bridge's ``read_data`` holds the back-end register at
``cfg_addr`` instead of 0. ``read_data`` reaches a port only as
``ahb_hrdata`` at a completion with ``hold_write`` low, that is a read.

#. ``read_data`` is loaded in the same cycle that ``ack`` rises, and no new
   start comes while ``ack`` is high, so at a completion ``read_data`` holds
   the data of the access whose acknowledge completed it.
#. Without a fabric reset, a request is raised only after ``ack_ahb`` has
   fallen, which happens only after the core lowered ``ack`` for the
   previous request. The acknowledge that completes an access therefore
   belongs to that access, whose direction the core took from
   ``hold_write``, which does not change while the state is ``WAIT``. A read
   completes only on the acknowledge of a read.
#. After a fabric reset asserted at ``t0`` the core lowers a stale ``ack``
   by 33.3 ns after ``t0``. With ``test_mode`` low, a new request is raised
   at the earliest at the fourth ``clk_ahb`` edge after the reset port
   rises, and its completion needs ``ack`` as sampled at the third, at least
   40 ns after ``t0``. In test mode that sample is taken after the port
   rises, at least 80 ns after ``t0``. A stale acknowledge cannot complete
   it.
#. A core reset clears ``read_data``, ``ack`` and the core side of the
   handshake, and the fabric answers the access in progress with ERROR.

So the value that the mutant leaves after a write is replaced by the next
access before any read can return it.

Mutant 106 (``drop_event`` of link 20 without its reset). Its only reader is
the drop count of ``LINK_STAT[20]``, which is held at 0 while the core reset
is asserted. Without its reset, ``drop_event`` takes ``drop_pending`` and not
``core_clear`` at every ``clk_core`` edge, and ``drop_pending`` is held at 0
by the reset. The internal core reset spans at least two ``clk_core`` edges
(the synchronizer releases it at the second edge after the port rises, and
in test mode the port's 80 ns span twelve), so ``drop_event`` is 0 when the
counter leaves reset, as in the RTL. Out of reset the two have the same
logic. From a start of zeros both hold 0 until the first reset.

Mutant 107 against the report rule
----------------------------------

The specification states when a drop or tag error report that is on its way
to the core meets a link reset or a core reset, and the resets run now tests
that rule. Sixteen links fill their FIFOs without a vote, and links 10 to 17
drop a record at the full FIFO while links 18 to 25 send one with a tag
error, 0.2 to 24.5 ns before ``rst_link_n`` is asserted in eight rounds and
before ``rst_core_n`` in a ninth. Release 1.1's draw keeps the change of
mutant 106 as mutant 107, and sign-off's mutants run ``drain_mut`` on the
bench of commit bb5537e leaves it alive, as did a hand-mutated copy of
release 1.1's RTL in the resets, registers and acquisition runs. The rule's
test cannot see it, for two reasons:

#. A link reset reaches ``drop_event`` only through ``core_clear``, which the
   mutant keeps. A report met by a link reset is lost or counted exactly as
   in the RTL, in every round of the sweep.
#. The mutant removes only the asynchronous clear by the core reset, which
   the argument for mutant 106 above covers. A report that sits in
   ``drop_event`` when the core reset is asserted meets a counter that is
   held at 0, and ``drop_pending`` is 0 from the first edge of the reset on,
   so ``drop_event`` is 0 again before the counter leaves reset. The ninth
   round, with reports on their way at the assertion, reads 0 in every
   ``LINK_STAT`` with the mutant as without it.

The same run caught mutant 96 (``snap_older`` never loaded) in the
registers run. For the release sweep of review finding E3 that run now
stops the links after the holds from levels 0 to 5, in which links 4, 13,
22 and 31 run four crossings ahead, and restarts all of them on time after
a link reset. On a hand-mutated copy of release 1.1's RTL those four links
do not lock again, and the first failure is the lock check before the
sweep:

.. code-block:: text

   CHECK FAIL 159547.5 ns: before the release sweep: LOCK f7fbfdfef, expected fffffffff

The report of ``drain_mut``, with the paths shortened:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1259 s
           note: survivor 7 (all): rtl/merger_ahb_bridge.sv:135: u_bridge.ahb_running stuck at 1
           note: survivor 9 (all): rtl/merger_pkg.sv:76: bit 0 of '{1'b0, bits[0]} + {1'b0, bits[1]}' stuck at 0 [...]
           note: survivor 15 (all): rtl/merger_back.sv:280: u_bridge.cfg_re stuck at 1 as the condition of 'cfg_re ? read_data : 32'd0' [...]
           note: survivor 25 (all): rtl/merger_aligner.sv:122: g_link[32].u_fifo.head_tag[1] stuck at 0 [...]
           note: survivor 98 (control): rtl/merger_aligner.sv:278: 'kept_split && unlock_empty_kept' stuck at 1 [...]
           note: survivor 107 (control): rtl/merger_deskew_fifo.sv:207: g_link[20].u_fifo.drop_event is never reset

That is 26 of 30 over all modules and 18 of 20 in control logic, against 26
of 30 and 17 of 20 for the bench before these tests.

Revised aligner
---------------

The aligner revision for review findings S1 and S2 (commit fd00d34) added
expressions, so the draw changed its numbers and took in new places. Mutants
1, 25 and 99 of the first draw are 20, 27 and 100 now, and their tests still
catch them. Mutants 7, 14 and 106 are 7, 15 and 107, in code that the
revision left as it was, so the arguments above stand. The first run on the
revised RTL caught 25 of 30 and 16 of 20, below the bar of 85% for all
mutants. Two of its new survivors got tests, again checked first on a hand
mutated copy:

- 22, ``unlocked_kept`` of link 28 inverted in part. At a decision that
  releases silent links it unlocks link 28 whenever it is backlogged. The
  stop case now runs link 28 four crossings ahead (link 22 before), and its
  unlock count rises with every release of the stopped link.
- 102, the clear of the discarded count of ``LINK_STAT[11]`` lost. The
  revision forgets the last issued tag after a silence, so the link fault
  run no longer discarded any head before it clears every ``LINK_STAT``.
  Links 3, 7, 11 and every fourth on are now held back by two crossings
  before the silences. Each is unlocked as silent, discards the heads that
  ``T`` has passed and locks again, so its discarded count is not 0 when it
  is cleared.

Four survivors of the revised draw remained. None is equivalent, and each
needed a case that the bench did not build then:

- 9, one bit of a ``count3`` in the kept links' backlog balance. It shifts
  the balance by one only in a decision that releases silent links and
  splits the rest, and changes the outcome only where the backlogged group
  and the others differ by one.
- 24, bit 1 of link 32's head cleared in the freshness distance. Freshness
  matters only while ``L`` is known, and after every link reset in the
  bench the heads come back 4 to 9 crossings past ``L`` within the two
  decisions before ``L`` is forgotten. A test needs an acquisition in which
  link 32's head is 1 or 2 crossings past ``L``, for example a mask write
  that ends tracking in the decision where link 32 waits one crossing ahead.
- 96, ``snap_older`` never loaded, so a locked link never discards an older
  head. That needs a locked link with a backlog that repeats a crossing. A
  case with link 5 restarted two crossings back was tried in the stop run,
  but the decision that discards issues nothing, link 28 then reached 6
  records and was split off, so the case was dropped.
- 98, an issue at every decision that releases silent links, even when a
  kept link is not ready. That needs a healthy link that is empty at the
  decision that releases another. A link three link cycles late beside the
  stop was tried, but holding it back with the others unlocked it as well,
  so that case was dropped too.

Tests for the four survivors
----------------------------

Three cases now reach them, two at the end of the ``stop`` run and one at
the end of the ``mask`` run. Each was first run on a copy of the RTL of
both releases with the mutant written in by hand, outside the repository,
and failed there, then passed on the unchanged RTL. The sign-off draws of
both releases then caught all four: mutants 9, 24, 96 and 98 of
``signoff/merger.toml`` in run mut10, and mutants 9, 25, 96 and 98 of
``signoff/merger_eco.toml`` in run mut11.

.. list-table::
   :header-rows: 1

   * - Mutant (release 1.0, 1.1)
     - Run
     - Case
   * - 9, 9
     - ``test=stop``
     - stop beside a split
   * - 24, 25
     - ``test=mask``
     - link 32 unmasked as link 33 is masked
   * - 96, 96
     - ``test=stop``
     - older heads beside a stop (the split case fails as well)
   * - 98, 98
     - ``test=stop``
     - older heads beside a stop

Older heads beside a stop. Link 20 runs three crossings early and then
sends its records of crossings ``p-3`` to ``p-1`` again, while link 35
stops after ``p-1``. The receiver drops the repeat of ``p-3`` with a tag
error and takes the other two. They reach the head of link 20's FIFO at the
two decisions after crossing ``p-1``, both older than ``T``, so rule 2 pops
each as discarded and neither decision issues. The second of them finds
link 35 empty for the second time and releases it. Crossing ``p`` follows
at the next decision and carries link 20. The case checks that every aligner
model discards exactly two records on link 20, that ``LINK_STAT[20]``
agrees, and that crossings ``p-1`` and ``p`` carry link 20. Mutant 96 never
discards an older head of a locked link, so link 20 holds the aligner and
no crossing is issued until the next link reset. Mutant 98 issues at every decision that
releases a silent link, so crossing ``p`` goes out at the second decision
without link 20, whose record of ``p`` is then discarded too.

Stop beside a split. Link 20 runs two crossings early, repeats ``p-2`` and
``p-1`` and skips ``p`` and ``p+1``, so it pops an older head at the first
decision after crossing ``p-1`` and is empty at the second. Seventeen links
(4 to 19 and 21) stop earlier, are released as silent, and resume five
crossings early with ``p`` as their first record. They lock without a pop
at the first decision and hold 6 or 7 records at the second in every
aligner model, while link 35 stops after ``p-1``. At the second decision rule 1
releases link 35 and rule 3 weighs the 17 early links against the 17 links
on time and link 20, so the early links are the smaller group and are
unlocked, and nothing is issued while link 20 is empty. The mutated adder
of mutant 9 (as the draw's mutated netlist shows) counts links 3 to 5 among the other kept links of station 0 and
loses one when exactly one of links 3 and 4 is counted, so link 3 is on time
and link 4 early. With the mutant the groups tie, the empty link 20 is
unlocked instead and the crossing is issued at once, so each early link
shows one unlock fewer than every model gives. The case checks the unlocks
and discards of every link against the models, which must agree, and the
links of crossings ``p-1`` and ``p``. The early links can drop records at
their full FIFOs after the split, so their missing and dropped counts are
held to the range of the models, and they move back to four crossings early
soon after.

Link 32 unmasked as link 33 is masked. Links 0 to 31 are masked, link 33
tracks alone, and one write of ``MASK_HI`` unmasks link 32 and masks link
33. The aligner then acquires with ``L`` known, on link 32's first head,
which is 1 or 2 crossings past ``L`` and so fresh. Mutant 24 clears bit 1
of link 32's head in the distance to ``L``, so such a head with that bit set
reads as not fresh and is discarded. The case is repeated with the write one
crossing later, up to four times, until link 32's first streamed crossing
has a tag with bit 1 set, and checks that ``LINK_STAT[32]`` counts no
discarded record, as every model gives. In release 1.0 the first attempt
reaches such a tag. In release 1.1 the case runs after the masked station
holds of the drain tests, and since those holds were lengthened (so that a
drain does not drop a multiple of 16 crossings, which the tag-based
scoreboard would misread) the second attempt does. Gate-level simulation
was not run with the new cases in runs mut10 and mut11. The lines below
come from those runs, on the bench before the holds were lengthened.

The lines below are the first that each mutant printed in the sign-off
draw of release 1.0 (run mut10). In release 1.1's draw (run mut11) mutants
9, 96 and 98 printed the same lines, and mutant 25 the two lines after them.

.. code-block:: text

   mutant 9:  CHECK FAIL 45227.5 ns: stop beside a split: LINK_STAT[4] 41000000, the models give unlocks 5, discarded 0, tag errors 1, missing 0 to 2, dropped 0 to 2
   mutant 24: CHECK FAIL 17787.5 ns: link 32 unmasked as link 33 is masked, attempt 0: link 32 discarded 1 fresh heads, LINK_STAT[32] 00000000 then 00000100
   mutant 96: CHECK FAIL 36207.5 ns: older heads beside a stop: link 20 discarded 0 records, the models give 2 to 2
   mutant 98: CHECK FAIL 36148.1 ns: crossing 644 slot 680 tag 2: 2 words differ: bank 6 hit 1 got 5a422a40 (link 18 slot 680) expected 4e9c6ac8 (link 20 slot 680); ...
   mutant 98: CHECK FAIL 36207.5 ns: older heads beside a stop: link 20 discarded 3 records, the models give 2 to 2

   mutant 25: CHECK FAIL 24645.4 ns: link 32 unmasked as link 33 is masked, attempt 0: link 32 streamed from slot -1 to 483 with 31 missing
   mutant 25: CHECK FAIL 24787.5 ns: link 32 unmasked as link 33 is masked, attempt 0: link 32 discarded 2 fresh heads, LINK_STAT[32] 00000000 then 00000200

Each new check was also seen to fail once: those above on the mutants, and
the others on a copy of the bench, outside the repository, with each
expectation changed.

Results
-------

``signoff run signoff/merger.toml --only design,bench,coverage,mutants -j 4``
on commit c618690, and on commit 17bcb86 with the revised aligner, against
run full3 on commit eaff300. Runs mut10 and mut11 are ``signoff run
signoff/merger.toml --only bench,mutants -j 4`` and ``signoff run
signoff/merger_eco.toml --only bench,mutants -j 4`` (after ``make
eco-src``) on commit 43183e3, with the tests for the four survivors. They
left coverage out. Close4 is the closing run of both releases (commit
1cb5f4d, ``closing_run.rst``), with every test above.

.. list-table::
   :header-rows: 1

   * - Figure
     - full3
     - c618690
     - 17bcb86
     - mut10 (release 1.0)
     - mut11 (release 1.1)
     - close4 (release 1.0)
     - close4 (release 1.1)
   * - mutants caught, all (at least 85%)
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - mutants caught, control (at least 70%)
     - 18 of 20 (90%)
     - 19 of 20 (95%)
     - 17 of 20 (85%)
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - lines and branches covered
     - 99.5% and 98.5%
     - 99.5% and 98.5%
     - 99.6% and 98.6%
     - not run
     - not run
     - 99.6% and 98.6%
     - 99.6% and 98.6%
   * - all 12 runs in the RTL simulation
     - 17.9 s
     - 17.8 s
     - 22.4 s
     - 24.1 s
     - 32.8 s
     - 16.5 s
     - 25.2 s

The report of c618690:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 563 s
           note: survivor 7 (all): rtl/merger_ahb_bridge.sv:135: u_bridge.ahb_running stuck at 1
           note: survivor 14 (all): rtl/merger_back.sv:280: u_bridge.cfg_re stuck at 1 as the condition of 'cfg_re ? read_data : 32'd0', in the logic of u_back.cfg_rdata
           note: survivor 106 (control): rtl/merger_deskew_fifo.sv:200: g_link[20].u_fifo.drop_event is never reset

The report of 17bcb86:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 720 s
           note: survivor 9 (all): rtl/merger_pkg.sv:76: bit 0 of '{1'b0, bits[0]} + {1'b0, bits[1]}' stuck at 0 in '{1'b0, bits[0]} + {1'b0, bits[1]} + {1'b0, bits[2]}', in the logic of u_aligner.station_balance_kept (Yosys's $add, pin A, bit 0 of 2)
           note: survivor 24 (all): rtl/merger_aligner.sv:113: g_link[32].u_fifo.head_tag[1] stuck at 0 in 'head_tag[TAG_BITS*i +: TAG_BITS] - last_tag', in the logic of u_aligner.g_classify[32].distance_last (Yosys's $sub, pin A, bit 1 of 4)
           note: survivor 96 (control): rtl/merger_aligner.sv:202: u_link_reset_core.sync_stage2 inverted as the condition of 'active <= 1'b0;', in the logic of u_aligner.snap_older
           note: survivor 98 (control): rtl/merger_aligner.sv:269: 'kept_split && unlock_empty_kept' stuck at 1 in 'kept_whole || (kept_split && unlock_empty_kept)', in the logic of u_aligner.issue_kept

The survivors 7, 15 and 107 of that report are left out above. The arguments
for mutants 7, 14 and 106 were not checked by a formal tool.
The ``ahbresets`` run, which sweeps each reset over every core cycle of a
write, passes with each of them, which agrees with the arguments but does
not prove them. Gate-level runs were not repeated for the new tests.

The report of mut10, where release 1.1's report of mut11 names the same
three survivors in its patched copy of the RTL:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 891 s
           note: survivor 7 (all): rtl/merger_ahb_bridge.sv:135: u_bridge.ahb_running stuck at 1
           note: survivor 15 (all): rtl/merger_back.sv:280: u_bridge.cfg_re stuck at 1 as the condition of 'cfg_re ? read_data : 32'd0', in the logic of u_back.cfg_rdata
           note: survivor 107 (control): rtl/merger_deskew_fifo.sv:207: g_link[20].u_fifo.drop_event is never reset

Release 1.2
-----------

Release 1.2's RTL adds clock gates, so the mutants check draws a new set. The
draw of run close5, which close6 repeats on the same RTL, left two of 30
mutants over all modules and three of 20 in control logic alive, both bars
passing (28 of 30 and 17 of 20):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1888 s
           note: survivor 6 (all): rtl/merger_ahb_bridge.sv:135: u_bridge.ahb_running stuck at 1
           note: survivor 16 (all): rtl/merger_back.sv:281: u_bridge.cfg_re stuck at 1 as the condition of 'cfg_re ? read_data : 32'd0', in the logic of u_back.cfg_rdata
           note: survivor 100 (control): rtl/merger_readout.sv:165: 'written[2:0] == 3'(k)' stuck at 1 as the condition of 'tag_table[8 * g + k] <= pending_tag[k];', in the logic of u_back.u_readout.tag_table
           note: survivor 103 (control): rtl/merger_readout.sv:164: 'written[2:0] == 3'(k)' stuck at 1, in the logic of u_back.u_readout.tag_table
           note: survivor 110 (control): rtl/merger_deskew_fifo.sv:222: g_link[20].u_fifo.drop_event is never reset

Mutants 6, 16 and 110 are release 1.1's survivors 7, 15 and 107 under new
numbers, with the arguments above. Mutants 100 and 103 are in the tag table
of the readout, which release 1.2 writes through one clock gate for each
group of eight entries, with each entry selected by ``written[2:0]`` inside
its group. With the select held at 1, every write into a group also writes
entry 8g+k with ``pending_tag[k]``, the tag of the last crossing issued into
pending slot k. By reading the RTL, this changes a streamed tag only when
crossing C = 8g+k has been written but not yet streamed and crossing C+8 has
already been issued. At most five crossings are in flight between issue and
write, so that needs about four crossings written after C while C waits to
be streamed, a ``DELAY`` of about 4 or more with the pipeline full.
No run of the locked testbench reached that case, and the testbench cannot
take a new test while it is locked. Both mutants stay listed in
``signoff/pending`` with this reason, as rows of the project's own: the
sign-off command removes a row of its own checks under which nothing fails,
and the mutants check passes. The argument was not checked by a formal tool
or a simulation of the mutant.

Release 1.3
-----------

Release 1.3's RTL takes the hold arms off the gated registers and adds the
spare groups, which hold no operator, so the draw changes little: release
1.2's mutants 100, 103 and 110 are 99, 102 and 108 now. The locked testbench
alone (run b1fn, ``--only lock,design,bench,coverage,mutants`` on 3e7f5f8)
left three of 30 and three of 20 alive, both bars passing (27 of 30, 17 of
20):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 742 s
           note: survivor 6 (all): rtl/merger_ahb_bridge.sv:135: u_bridge.ahb_running stuck at 1
           note: survivor 16 (all): rtl/merger_back.sv:281: u_bridge.cfg_re stuck at 1 as the condition of 'cfg_re ? read_data : 32'd0', in the logic of u_back.cfg_rdata
           note: survivor 23 (all): rtl/merger_aligner.sv:428: 'vote_lock ? LOCKED : SEEKING' inverted in 'state_next[i] = vote_lock ? LOCKED : SEEKING;', in the logic of u_aligner.state_next (Yosys's $mux, pin B, bit 0 of 2)
           note: survivor 99 (control): rtl/merger_readout.sv:165: 'written[2:0] == 3'(k)' stuck at 1 as the condition of 'tag_table[8 * g + k] <= pending_tag[k];', in the logic of u_back.u_readout.tag_table
           note: survivor 102 (control): rtl/merger_readout.sv:164: 'written[2:0] == 3'(k)' stuck at 1, in the logic of u_back.u_readout.tag_table
           note: survivor 108 (control): rtl/merger_deskew_fifo.sv:222: g_link[20].u_fifo.drop_event is never reset

Mutant 23 was caught in release 1.2 (by ``test=acquire``), but the draw now
puts it on link 33's copy of the state update, where it was on link 3's.
With it, link 33 stays seeking at the acquisition vote and joins at the next
decision. The locked testbench gives link 3 a role of its own in its
acquisition cases and link 33 none, and it accepts a missing record while a
link locks, so nothing fails.

The locked testbench cannot take a new test, so the answer is an extra
testbench, ``tests/merger_extra_tb.sv``, written from the interface
specification and run by the coverage and mutants checks as an
``[[extra_bench]]`` (a release counts only the locked testbench). Its run
``test=acquire_each`` enables each link alone and must see it locked and
streaming, and sweeps ``LOCK_LO`` and ``LOCK_HI`` reads across the end of the
vote, which must show every link or none. Its ``test=readout_delay`` runs
check every streamed tag and hit word at ``DELAY`` 5, 8 and 62. In the
worktree's mutants run with the extra testbench, 23 failed in
``test=acquire_each`` (link 33 alone never locks, ``STATUS.acquiring`` never
clears) and 99 and 102 failed in ``test=readout_delay`` (a streamed tag 8
away from the sent one), only in its ``DELAY`` 62 phase with records 100 ns
apart, not at ``DELAY`` 4 to 11 with the pipeline full as release 1.2's
reading of the RTL had expected. The bars then read 28 of 30 and 19 of 20.
Mutants 6, 16 and 108 are release 1.1's 7, 15 and 107, with the arguments
above; the extra testbench's reset runs (``test=ahb_resets``,
``test=report_resets``) did not expose them either.

Release 1.3.1 across the core clock's range
-------------------------------------------

The sign-off command's mutants check draws the same 50 mutants from release
1.3.1's RTL at every period. To see which of them release 1.3.1's testbench
(``runs/clock_range.rst``) catches away from 150 MHz, the check was run on
copies of release 1.3.1's sources whose design description gives
``clk_core`` a period of 6.060 or 6.734 ns (``signoff run --only
design,bench,mutants -j 3``, 19 minutes each). With the testbench of commit
7be5de7 the bench entries carried the period as ``+period_ns`` instead, so
that run's bench check failed its clock item, as it must. The mutants check
passed in every run:

.. code-block:: text

   7be5de7, 6.060 ns: PASS  mutants      2 of 2 items passed, 1158 s
           note: survivor 1 (all): rtl/merger_aligner.sv:151: g_link[35].u_fifo.head_present inverted in '~head_present', in the logic of u_aligner.split_kept_now (Yosys's $not, pin A, bit 35 of 36)
           note: survivor 6 (all): rtl/merger_ahb_bridge.sv:135: u_bridge.ahb_running stuck at 1
           note: survivor 16 (all): rtl/merger_back.sv:281: u_bridge.cfg_re stuck at 1 as the condition of 'cfg_re ? read_data : 32'd0', in the logic of u_back.cfg_rdata
           note: survivor 108 (control): rtl/merger_deskew_fifo.sv:222: g_link[20].u_fifo.drop_event is never reset
   7be5de7, 6.734 ns: PASS  mutants      2 of 2 items passed, 1134 s, survivors 6, 16 and 108
   6554170, 6.060 ns: PASS  mutants      2 of 2 items passed, 1154 s, survivors 6, 16 and 108
   6554170, 6.734 ns: PASS  mutants      2 of 2 items passed, 1143 s, survivors 6, 16 and 108

No mutant was caught only at a period other than 150 MHz. Mutant 1 was
caught at 6.666 and 6.734 ns by ``test=stop``, and survived at 6.060 ns,
because the only case that reached its decision did so at some periods and
not at others. Commit 6554170 places that case from the links' own slots
and runs it with link 35 in each role (``runs/clock_range.rst``, case 11),
and mutant 1 is then caught at both ends, by ``test=stop``. Mutants 6, 16
and 108 survive at both ends, as at 150 MHz. They are release 1.1's 7, 15
and 107, and the arguments above hold over the range: each changes a value
that no port can show before it is replaced or cleared. The two that rest
on a time do so with margin at 148.5 MHz, where the core's stale or
one-cycle ``ack`` is gone by the fifth ``clk_core`` edge after a fabric
reset (33.7 ns) and the fabric first samples it at least 40 ns after the
reset. No test can catch them, and they stay listed.
