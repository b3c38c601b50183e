Closing runs
============

close21: release 1.4.2
----------------------

Run close21 is ``make signoff THREADS=4 SIGNOFF_FLAGS='--record -j 8'`` on
a clean checkout of commit 1b65723 with an empty ``build/``. It built
release 1.4.2 from its RTL to GDS and views, repeating run t42's layout
(``rebuilt`` 10 of 10), and signed off ``signoff/merger.toml`` in 151 min,
beside the protocol models and, for its last 35 minutes, the release run:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 3615 s
           note: the runs took 154 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        5 of 5 items passed, 3860 s
   PASS  mutants      2 of 2 items passed, 5814 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row merger:goals:power_mw: remove the row
   SIGNOFF FAIL merger (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, record

The one failed item is release 1.4.1's pending power row, which no longer
fails: power on the traffic window is 267.20 mW against at most
268.65 mW. Commit 8a9f59b empties ``signoff/pending`` and records close21's
figures in ``runs/signoff.csv``. Figures: setup +0.225 ns at slow, hold
+0.063 ns at fast, shift setup +1.129 ns, skew 0.395 ns, clock pin slew
121.6 ps at typical, IR 0.183% (2.19 mV), power by class clock trees 43.37,
flops 123.07, combinational 40.21 and SRAMs 60.55 mW, coverage 99.58% of
lines and 98.55% of branches, mutants 90.0% and 95.0% with survivors 6, 7,
16 and 108. Survivor 6 inverts the vote's extra tag for a link's next
record, survivor 7 holds the bridge's ``ahb_running`` at 1; neither has a
better test yet.

Every project check passed: scan shift 32 of 32 chains, four-state 7 of 7
on the RTL and on the routed netlist, resets from start states 12 of 12,
conformance clean, view checks passed, drop-in passed (``clk_core`` -20
and -16 ps, ``clk_link`` +39 and -21 ps against release 1.1 at slow and
fast), power table 267.20 mW, power over the whole workload run
157.58 mW, spare reach 119.6 um to a free spare cell and 241.8 um to a free
spare flop, and ``make bench-range`` 120 of 120 runs.

The release run, ``signoff run signoff/merger.toml --release -j 8 --out
build/signoff/release`` on close21's build at commit 8a9f59b, was started
and had not ended at the commit that records this run.

The first closing run of release 1.4.2, close20 on commit 0b6ff3a, was
stopped after 31 minutes because its ``rebuilt`` check compared the rebuilt
views with release 1.4.1's (``runs/release_1_4_2.rst``).

close19: release 1.4.1, not signed off
--------------------------------------

The first closing run of release 1.4.1, close18 on commit 323057c, was
stopped after 53 minutes, when the sign-off command's build of the bench had
compiled one generated function of 134 MB for 40 minutes
(``runs/release_1_4_1.rst``). Run close19 is ``make signoff THREADS=4
SIGNOFF_FLAGS='--record -j 8'`` on a clean checkout of commit 859992a with an empty ``build/``, with the locked
limits and the locked testbench beside it, beside CI runs ci26 and ci27 for
most of its time. It built release 1.4.1 from its RTL to GDS and views,
repeating run t7's layout (the ``rebuilt`` check held the views of commit
323057c to it), and signed off ``signoff/merger.toml``. It ended SIGNOFF
FAIL on the power goal alone:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 8 s
   PASS  bench        17 of 17 items passed, 3553 s
           note: the runs took 117 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        36 of 36 items passed, 2943 s
   PASS  power        5 of 5 items passed, 3855 s
   PASS  rtl          7 of 7 items passed, 4032 s
           note: not a full proof: 684 of 100479 compare points rest on 20000 random cycles (g_link[2].u_fifo.head_tag[0], ...)
   PASS  mutants      2 of 2 items passed, 4806 s
           note: survivor 93 (control): build/merger/src/rtl/merger_deskew_fifo.sv:247: g_link[3].u_fifo.drop_event stuck at 0
   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 269.77 (at most 268.65)
   SIGNOFF FAIL merger (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, record

Figures: setup +0.219 ns at slow, hold +0.058 ns at fast, shift setup
+0.721 ns, skew 0.409 ns, clock pin slew 112.1 ps at typical, IR 0.182%
(2.18 mV), power 269.77 mW on the traffic window (clock tree 46.88 mW,
flops 122.69 mW, combinational 39.64 mW, SRAMs 60.56 mW), coverage 99.58% of
lines and 98.55% of branches, mutants 93.3% and 90.0% with survivors 6, 16,
93 and 108. ``runs/signoff.csv`` holds its figures. Against close17 the
clock tree draws 3.22 mW more and every other class is within 0.14 mW, so
the power miss is the tree builder's trees for the new netlist; the
``clk_core`` mean insertion at slow is 48 ps above release 1.1's, where
close17's was 23 ps below. ``signoff/pending`` lists the miss.

Survivor 93, the drop report of link 3 stuck at 0, was new: release 1.4's
acquisition tests filled the FIFOs of links below a quorum, which the trim
now prevents. Commit 59cb662 adds ``drop_every_link``, and CI run ci27's
mutation check on that commit left survivors 6, 16 and 108 only.

The project's checks passed: scan shift 32 of 32 chains, four-state 7 of 7
on the RTL and on the routed netlist, resets from start states 12 of 12,
conformance clean, view checks passed, drop-in passed (``clk_core`` +48 and
+13 ps, ``clk_link`` +11 and -17 ps against release 1.1 at slow and fast),
power table 269.77 mW, power over the whole workload run 161.05 mW, spare
reach 119.6 um to a free spare cell and 244.9 um to a free spare flop, and
``make bench-range`` 120 of 120 runs. The whole run took 129 min 7 s, with
CI beside it for most of that time.

No release run was made, since the sign-off did not pass.

close17: release 1.4
--------------------

Run close17 is ``make signoff THREADS=4 SIGNOFF_FLAGS='--record -j 8'`` on a
clean checkout of commit d4c50e0 with an empty ``build/``, with the locked
limits and the locked testbench beside it. It built release 1.4 from its RTL
to GDS and views, repeating run t3's layout, and signed off
``signoff/merger.toml`` (81 min 43 s):

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  bench        17 of 17 items passed, 1284 s
           note: the runs took 83 s in all; over 40 s makes gatesim and mutants slow
   PASS  electrical   19 of 19 items passed, 2339 s
   PASS  slack        36 of 36 items passed, 2344 s
   PASS  clocks       22 of 22 items passed, 3158 s
   PASS  power        5 of 5 items passed, 2100 s
   PASS  rtl          7 of 7 items passed, 2022 s
           note: not a full proof: 670 of 100476 compare points rest on 20000 random cycles (u_aligner.crossing_valid, ...)
   PASS  mutants      2 of 2 items passed, 2986 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 74 s
   SIGNOFF PASS merger: 31 passed; not applicable: frozen, levels, record

Figures: setup +0.198 ns at slow, hold +0.073 ns at fast, shift setup
+0.983 ns, skew 0.332 ns, clock pin slew 126.8 ps at typical, IR 0.224%
(2.68 mV), power 266.40 mW on the traffic window (clock trees 43.66 mW,
flops 122.55 mW, combinational 39.64 mW, SRAMs 60.56 mW), coverage 99.57% of
lines and 98.53% of branches, mutants 93.3% and 95.0% with survivors 6, 16
and 108. ``runs/signoff.csv`` holds its record.

The project's checks passed but one. ``make reset-start`` failed all 12 runs
on one read each: the bench expected release 1.3.1's ``REVISION``.

.. code-block:: text

   reset-start: FAIL REVISION after the resets: 028 reads 00010400 with hresp 0, expected 00010301
   2 passed, 1 failed

Commit b05993c gives the bench release 1.4's value, and ``make reset-start``
on close17's build then passed 12 of 12 (1 min 54 s). The other checks:
scan shift 32 of 32 chains, four-state 7 of 7 on the RTL and on the routed
netlist, conformance clean, view checks passed, drop-in passed
(``clk_core`` -23 and -18 ps, ``clk_link`` +49 and +0 ps against release
1.1 at slow and fast), power table 266.40 mW, power over the whole
workload run 157.63 mW, spare reach 119.1 um to a free spare cell and
240.9 um to a free spare flop, and ``make bench-range`` 120 of 120 runs.

The release run, ``signoff run signoff/merger.toml --release -j 8`` on
close17's build at commit 0f5bcf0, which commits close17's record, took
53 min 23 s:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS merger: 32 passed; not applicable: frozen, levels

close15: release 1.3.1 with its testbench across the core clock's range
------------------------------------------------------------------------

Run close15 is ``make signoff THREADS=4 SIGNOFF_FLAGS='--record -j 8'`` on a
clean checkout of commit 6554170 with an empty ``build/``, with the locked
limits and the locked testbench beside it. It is close13's run with release
1.3.1's testbench made to hold from 6.060 to 6.734 ns (``eco/bench.patch``,
``runs/clock_range.rst``) and ``make bench-range`` among the project's
checks. It rebuilt release 1.3 with the checksums of its release notes, laid
the change into it and signed off ``signoff/merger_metal.toml``:

.. code-block:: text

   check-base: PASS release 1.3's netlist and SPEF are those of its release notes
   PASS  rebuilt      9 of 9 items passed, 4 s
   PASS  bench        17 of 17 items passed, 332 s
           note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 707 s
   PASS  slack        36 of 36 items passed, 1360 s
   PASS  power        5 of 5 items passed, 1399 s
   PASS  gatesim      24 of 24 items passed, 1944 s
   PASS  rtl          7 of 7 items passed, 2000 s
   PASS  mutants      2 of 2 items passed, 2483 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       6 of 6 items passed, 66 s
   SIGNOFF PASS merger-metal: 32 passed; not applicable: levels, record
   bench-range: 120 of 120 runs passed

Every figure of the layout equals close13's: setup +0.250 ns at slow, hold
+0.054 ns at fast, power 268.16 mW, no cell added, removed, resized or moved
and 166 nets rerouted. Release 1.3.1's netlist, SPEF and LEF have the
sizes and checksums of the release notes. Its scan chain description
differs from close13's only in the header, which commit 309fa1b corrected to
count 207 spare flops and list the taken one apart, and ``rebuilt`` holds
it equal to the committed copy. Coverage stays at 99.57% of lines and
98.50% of branches, and the mutants check catches 28 of 30 and 19 of 20, with
survivors 6, 16 and 108 as before. Every project check passed (``make
metal-checks``), ``make bench-range`` among them.

The release run, ``signoff run signoff/merger_metal.toml --release -j 8
--out build/signoff/release`` on close15's build at commit 961dbff, took 47
minutes, beside CI run ci20, and ended SIGNOFF PASS with 33 checks,
``record`` (17 of 17 figures equal to ``runs/signoff.csv``) among them.

close13: release 1.3.1 signed off
---------------------------------

Run close13 is ``make signoff THREADS=4 SIGNOFF_FLAGS='--record -j 8'`` on a
clean checkout of commit 051816e with an empty ``build/``, in a checkout
that had the locked limits and the locked testbench beside it. It built
release 1.3 from the tree, held its netlist and SPEF to the checksums of the
release notes (``make check-base``), laid release 1.3.1's change into it,
signed off ``signoff/merger_metal.toml`` and ran the project's checks on
release 1.3.1 (``make metal-checks``). ``signoff/pending`` was empty.
It took 68 minutes.

.. code-block:: text

   check-base: PASS release 1.3's netlist and SPEF are those of its release notes
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 295 s
   PASS  frozen       6 of 6 items passed, 506 s
   PASS  bench        17 of 17 items passed, 381 s
   PASS  slack        36 of 36 items passed, 1200 s
   PASS  rtl          7 of 7 items passed, 1361 s
   PASS  power        5 of 5 items passed, 1613 s
   PASS  mutants      2 of 2 items passed, 2364 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       6 of 6 items passed, 68 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=268.16 period_ns=6.666 setup_slack_ns=0.24996 hold_slack_ns=0.054087 ...
   SIGNOFF PASS merger-metal: 32 passed; not applicable: levels, record

The goals held cells added, removed, resized and moved at 0 (the sign-off
command counted 166 nets rerouted) and the power at 268.16 mW on the traffic
window. Every project check passed: the proof of release 1.3.1 against
release 1.3 with the two new read values open (EQUIVALENT), the scan shift
of all 32 chains, the four-state simulation on the RTL and the netlist, the
twelve reset runs from all ones and random starts, the conformance report,
the ten worst paths, the drop-in check (``clk_core`` -15 and -18 ps,
``clk_link`` +3 and -29 ps), ``make check-spares`` (126.9 um to a free spare
cell, 242.6 um to a free spare flop; per clock 904.9 um and 523.2 um), the
power table and the power over the whole workload run (159.92 mW).
``runs/signoff.csv`` holds close13's figures beside close10's.

The release run, ``signoff run signoff/merger_metal.toml --release -j 8
--out build/signoff/release`` on close13's build at commit b20dd8b, which
commits close13's ``runs/signoff.csv``, took 43 minutes, beside CI run
ci18:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 4 s
   PASS  frozen       6 of 6 items passed, 627 s
   PASS  power        5 of 5 items passed, 1512 s
   PASS  mutants      2 of 2 items passed, 2510 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       6 of 6 items passed, 70 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS merger-metal: 33 passed; not applicable: levels

close11: release 1.3.1, two checks of the project's own failed
---------------------------------------------------------------

Run close11 was the same command on commit dcde83c. Release 1.3's rebuild
had the release notes' checksums, and the change repeated run m4 exactly. The
sign-off command passed 31 checks and failed one:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 439 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  rtl          7 of 7 items passed, 1948 s
   PASS  power        5 of 5 items passed, 1166 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR faults       5 of 6 items passed, 63 s
           error base_netlist_changed: the command fails without the fault: make[1]: *** [Makefile:252: check-base] Error 1
   figures: ... power_mw=268.16 period_ns=6.666 setup_slack_ns=0.24996 ...
   SIGNOFF FAIL merger-metal (not signed off): 31 passed; failed: faults; not applicable: levels, record

The sign-off command's copy of the project holds no built file over 1 MB
unless a fault's ``needs`` names it, and the base check's fault named only
the netlist and the slow SPEF, so ``make check-base`` failed in the copy
without the fault as well. With the typical and fast SPEF named, the fault
check passed 6 of 6 on close11's build (commit b1eb423). Of the project's
checks, all passed but the power over the whole workload run, which ran
release 1.3's locked bench on release 1.3.1's netlist and failed on
``STATUS`` 0x5 after the workload's drain; the whole-run configuration now
takes the design description that the build's sources give (commit 051816e).
Run close12 on commit b1eb423 was stopped in its base flow for that fix.

close10: release 1.3 signed off
-------------------------------

Run close10 is ``make signoff THREADS=4 SIGNOFF_FLAGS='--record -j 8'`` on a
clean checkout of commit 1b24b25 with an empty ``build/``, in a checkout
that had the locked limits and the locked testbench beside it. It rebuilt
run b14's layout (the same routed-design repair, the same routed means),
signed it off and ran the project's checks. ``signoff/pending`` was empty.
It took 49 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  slack        36 of 36 items passed, 644 s
   PASS  power        5 of 5 items passed, 647 s
   PASS  clocks       22 of 22 items passed, 1435 s
   PASS  constrained  19 of 19 items passed, 1435 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 79 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=268.15 period_ns=6.666 setup_slack_ns=0.25698 hold_slack_ns=0.054087 ...
   SIGNOFF PASS merger: 31 passed; not applicable: frozen, levels, record

Every project check passed: the scan shift of all 32 chains with the 208
spare flops on them, the four-state simulation on the RTL and the netlist,
the conformance report, the utilization report, the checks of the views,
the ten worst paths, the drop-in check against release 1.1 (outline, pins,
supply pins, reserved tracks and pin order equal; ``clk_core`` -15 and
-18 ps, ``clk_link`` +3 and -29 ps at slow and fast), the proof of the
synthesized netlist against release 1.1's RTL (EQUIVALENT, with clock gates
read as enables and clears settled at the clock edge), the power table
(``power_release_1_3.rst``), the power over the whole workload run
(159.91 mW) and ``make check-spares`` (126.9 um to a spare cell, 242.6 um to
a spare flop). ``runs/signoff.csv`` holds close10's figures.

The release run, ``signoff run signoff/merger.toml --release -j 8 --out
build/signoff/release`` on close10's build at commit 2c2c5a2, which commits
close10's ``runs/signoff.csv``, took 30 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  power        5 of 5 items passed, 648 s
   PASS  mutants      2 of 2 items passed, 1699 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 81 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS merger: 32 passed; not applicable: frozen, levels

close9: release 1.3, power goal missed
--------------------------------------

Run close9 is ``make signoff THREADS=4 SIGNOFF_FLAGS='--record -j 8'`` on a
clean checkout of commit c295218 with an empty ``build/``, in a checkout
that had the locked limits and the locked testbench beside it. It rebuilt
run b6's layout (the same insertion after the tree and the same routed
means), signed it off and ran the project's checks. ``signoff/pending`` was
empty.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  power        5 of 5 items passed, 714 s
   PASS  mutants      2 of 2 items passed, 1767 s
   PASS  constrained  19 of 19 items passed, 1938 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 269.38 (at most 268.65)
   PASS  faults       9 of 9 items passed, 79 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=269.38 period_ns=6.666 setup_slack_ns=0.22713 hold_slack_ns=0.074228 ...
   SIGNOFF FAIL merger (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, record

Every project check passed: the scan shift of all 32 chains with the 208
spare flops on them, the four-state simulation on the RTL and the netlist,
the conformance report, the utilization report, the checks of the views,
the ten worst paths, the drop-in check against release 1.1 (outline, pins,
supply pins, reserved tracks and pin order equal; ``clk_core`` -47 and
-22 ps, ``clk_link`` -37 and -28 ps at slow and fast), the proof of the
synthesized netlist against release 1.1's RTL (EQUIVALENT, with clock gates
read as enables and clears settled at the clock edge), the power table, the
power over the whole workload run (160.69 mW) and ``make check-spares``
(126.9 um to a spare cell, 242.6 um to a spare flop). It took 53 minutes.

The power goal's miss stands in ``signoff/pending`` with its figure, and the
release run was not made. ``runs/signoff.csv`` holds close9's figures.


close7 and close8: release 1.3, not signed off
----------------------------------------------

Run close7 was ``make signoff THREADS=4 SIGNOFF_FLAGS='--record -j 8'`` on a
clean checkout of commit b832ffc. It rebuilt run b4's layout (the same
insertion after the tree, the same routed means) in 54 minutes, and every
check but one passed, the project checks included (drop-in, check-spares at
121.0 and 238.4 um, the proof against release 1.1's RTL, the scan shift with
208 spare flops on the chains):

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 1339 s
           fail endpoints/func: 52 endpoints are unconstrained: g_spare_core[0].u_group.g_flops.u_gate.u_cell/GATE, [...]
   PASS  faults       9 of 9 items passed, 79 s
   SIGNOFF FAIL merger (not signed off): 30 passed; failed: constrained; not applicable: frozen, levels, record

The spare gates' enables, tied low and made don't-care in the constraints so
that the timer would clock the spare flops, had no arrival. Run close8 (commit
c336103) read a sign-off constraint file that gave the tie outputs an input
delay; CI run ci14's early sign-off on the same commit showed that
``constrained`` then passed and ``sdc`` failed ("set_input_delay on an inner
pin replaces the paths that reach it"), and close8 was stopped. The gates now
take their enable from their group's first flop (run b6, commit 68d949b).

close6: release 1.2 signed off
------------------------------

Run close6 is ``make signoff THREADS=4 SIGNOFF_FLAGS='--record -j 8'`` on a
clean checkout of commit a30498a with an empty ``build/``, in a checkout
that had the locked limits and the locked testbench beside it, so that the
sign-off command's ``lock`` check compared them. It built release 1.2 from
the RTL to the GDS and its views, ran the clock report, signed the layout
off and ran the project's checks. It took 49 minutes. ``signoff/pending``
was empty; the two project rows of ``mutants.rst`` came after it.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  power        5 of 5 items passed, 722 s
   PASS  mutants      2 of 2 items passed, 1855 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 80 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=268.29 period_ns=6.666 setup_slack_ns=0.27983 hold_slack_ns=0.065193 ...
   SIGNOFF PASS merger: 31 passed; not applicable: frozen, levels, record

Every project check passed: the scan shift of all 32 chains, the four-state
simulation on the RTL and the netlist, the conformance report, the
utilization report, the checks of the views (LEF, Liberty at three corners,
scan description, SPEF), the ten worst paths, the drop-in check against
release 1.1 (outline, 1,304 signal pins, 149 supply pin shapes, 2,449
reserved-track rectangles and 1,453 pin table rows equal; mean insertion
within 17 ps), the proof of the synthesized netlist against release 1.1's
RTL (EQUIVALENT, with clock gates read as enables), the power table by unit
and class (``power_release_1_2.rst``) and the power over the whole workload
run, 159.72 mW. The netlist equals that of run a12. The faults check now
counts eight faults, the drop-in check's two among them.

Run close5, the same command on commit 63fad3b, built the same netlist and
passed 30 checks, but its faults check could not copy the project because
the disk was full of earlier builds, and it ended SIGNOFF FAIL. The old
builds were removed and close6 run from a clean checkout.

The release run, ``signoff run signoff/merger.toml --release -j 8 --out
build/signoff/release`` on close6's build at commit 55d44d5, which commits
close6's ``runs/signoff.csv`` and the two project rows of ``mutants.rst`` in
``signoff/pending``, took 32 minutes:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 84 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS merger: 32 passed; not applicable: frozen, levels

close4: release 1.1 signed off
------------------------------

Run close4 is ``make signoff THREADS=4 SIGNOFF_FLAGS='--record -j 8'`` on a
clean checkout of commit 1cb5f4d with an empty ``build/``, in a checkout
that had the locked limits beside it, so that the sign-off command's
``lock`` check compared them (``PASS lock``, both releases). It rebuilt
release 1.0 from the RTL to the GDS and its views, signed it off and ran
its project checks, then built release 1.1 (``make eco-views`` and the
golden netlist of ``make eco-golden``), signed it off and ran ``make
eco-checks``. It took 76 minutes. ``signoff/pending`` was empty.

Both releases ended with SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1672 s
   PASS  faults       6 of 6 items passed, 82 s
   SIGNOFF PASS merger: 31 passed; not applicable: frozen, levels, record

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  frozen       7 of 7 items passed, 458 s
   PASS  slack        36 of 36 items passed, 513 s
   PASS  rtl          7 of 7 items passed, 863 s
   PASS  gatesim      24 of 24 items passed, 1432 s
   PASS  mutants      2 of 2 items passed, 1749 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS merger-eco: 31 passed; not applicable: levels, faults, record

Release 1.0's netlist and SPEF files have close2's checksums (netlist
``cc91cde399667941``, slow SPEF ``97268198c9e30408``), and release 1.1's
netlist and SPEF files have close3's. The equiv check of release 1.1, which
close3 left with one undecided register, now compares the final netlist
with the golden netlist of ``eco_golden.rst`` and proved all 6 items in
239 s. The final stage of both releases printed ``final: 0 routing rule
markers``, counted in the router's report.

Every project check passed on both databases: the conformance report
(clean), the utilization report (release 1.0), the clock report, the scan
shift simulation of all 32 chains (32 passed, 0 failed), the four-state
simulation on the RTL and the netlist (7 passed, 0 failed each), the ten
worst paths, and the checks of both releases' views (LEF, Liberty at three
corners, scan description, SPEF). ``make eco-checks`` proved release 1.1's
final netlist and its golden netlist equal to release 1.1's RTL with the
equivalence tool (EQUIVALENT twice).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (close4)
     - Release 1.1 (close4)
   * - clk_core setup at slow
     - +0.201 ns
     - +0.172 ns
   * - hold at fast
     - +0.063 ns
     - +0.063 ns
   * - shift setup at slow
     - +1.776 ns
     - +1.758 ns
   * - clk_core skew, mean insertion
     - 0.396 ns, 2.382 ns
     - 0.395 ns, 2.383 ns
   * - power, static drop
     - 194.2 mW, 0.13% (1.56 mV)
     - 194.2 mW, 0.13% (1.56 mV)
   * - coverage, lines and branches
     - 99.56%, 98.57%
     - 99.56%, 98.57%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - synthesized cells (``files.synth``), cell area
     - 114,394, 3.102 mm2
     - 114,469 (golden netlist), 3.105 mm2
   * - ECO: added, removed, resized, moved
     - not applicable
     - 261, 9, 0, 0 (goals at most 300, 20, 0, 0)

The survivors of both draws are #7, #15 and #107, which ``mutants.rst``
argues unobservable under the specified operation; #9, #24 (#25 in release
1.1's draw), #96 and #98 are caught by the tests recorded there.

The release run, ``signoff run signoff/merger_eco.toml --release -j 8`` on
close4's build at commit e29e48c (``runs/signoff.csv`` from close4
committed), took 35 minutes and ended with

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS merger-eco: 32 passed; not applicable: levels, faults

The routing rule count of the final stage was seen to fail once, outside
the repository: on release 1.0's final database with a piece of ground
strap drawn across signal wires on Metal2, the final stage's hook stopped
with

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6.
   final: 6 routing rule markers
   Error: final: 6 routing rule markers in .../reports/final_drc.rpt

and on the unchanged database it printed ``final: 0 routing rule markers``.

close3: the closing run of release 1.1
--------------------------------------

Run close3 is ``make signoff THREADS=4 SIGNOFF_FLAGS='--record -j 8'`` on a
clean checkout of commit 1054607 with an empty ``build/``. It rebuilt
release 1.0 from the RTL to the GDS and its views, signed it off, ran
release 1.0's project checks, then built release 1.1 by ``make eco-views``
(the patched copy, its synthesis, the cone patch, the layout ECO, the final
stage, the GDS and the views with their checks), signed the ECO off and ran
``make eco-checks``. It took 80 minutes.

Release 1.0 ended with SIGNOFF PASS (30 checks passed; lock, frozen, levels
and record not applicable) and every project check passing. Its netlist and
slow SPEF have close2's checksums, and its figures equal close2's (setup
+0.201 ns at slow, hold +0.063 ns at fast).

Release 1.1 ended with SIGNOFF FAIL on one check, equiv, with 29 checks
passing, frozen and the ECO's goals among them:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 425 s
           error registers: 1 of 31337 registers' next states are undecided: u_back.u_station_2.g_lane[0].u_lane.product_phi[4]
   SIGNOFF FAIL merger-eco (not signed off): 29 passed; failed: equiv; not applicable: lock, levels, faults, record

The undecided register is a multiplier bit outside the ECO. Release 1.1's
resynthesis maps that lane's multiplier differently from release 1.0's
synthesis (158 against 161 cells in the cone), the final netlist keeps
release 1.0's, and the engine stops at its conflict limit. With ``patience
= 4`` (a trial in the same checkout) the limit and the outcome were the
same. In run s-eco1, with a smaller patch, the same register was proved,
so the outcome depends on the rest of the netlist that the engine reads.
The equivalence tool proves the ECO's final netlist equal to release 1.1's
RTL (``make eco-checks``, the step ``equiv EQ_LAST=1``: EQUIVALENT in 90 s
on the same netlist, byte for byte, in the working build), and sign-off's
``rtl`` check, which compares the same netlist with the RTL, passed. The
point stands in ``signoff/pending`` as a ``tool:`` row.

With that row in ``signoff/pending``, the ECO's sign-off was run again on
the same build (``signoff run signoff/merger_eco.toml --record -j 8``),
which wrote the ECO's rows of ``runs/signoff.csv`` and ended:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 370 s
   PASS  frozen       7 of 7 items passed, 460 s
   PASS  slack        36 of 36 items passed, 568 s
   PASS  gatesim      24 of 24 items passed, 702 s
   PASS  rtl          7 of 7 items passed, 868 s
   PASS  drc          3 of 3 items passed, 1444 s
   PASS  mutants      2 of 2 items passed, 1864 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN merger-eco (not signed off): 29 passed; open: equiv; not applicable: lock, levels, faults, record

Release 1.1's main figures (sign-off, 5% OCV, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (close3)
     - Release 1.1 (close3)
   * - clk_core setup at slow
     - +0.201 ns, crossing register into station 2's allocator
     - +0.172 ns, ``g_link[32]``'s write pointer synchronizer into
       ``u_aligner.draining``
   * - hold at fast
     - +0.063 ns
     - +0.063 ns
   * - shift setup at slow
     - +1.776 ns
     - +1.758 ns
   * - clk_core skew, mean insertion
     - 0.396 ns, 2.382 ns
     - 0.395 ns, 2.383 ns
   * - power, static drop
     - 194.2 mW, 0.13% (1.56 mV)
     - 194.2 mW, 0.13% (1.56 mV)
   * - coverage, lines and branches
     - 99.56%, 98.57%
     - 99.56%, 98.57%
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 15 of 20
   * - cells placed, cell area
     - 146,905, 3.102 mm2
     - 147,157, 3.105 mm2
   * - ECO: added, removed, resized, moved
     - not applicable
     - 261, 9, 0, 0 (goals at most 300, 20, 0, 0)

Close3's mutant run left #94 and #109 alive, a FIFO's drop report and its
pending drop held at 0: release 1.1's hold step no longer overflows every
FIFO. Commit c18e9e9 added a full-FIFO drop test over all 36 links to the
bench patch, and ``signoff run signoff/merger_eco.toml --only
bench,gatesim,coverage,mutants -j 8`` on close3's build with that patch
passed all four checks: bench 17 of 17, gate simulation 24 of 24, coverage
99.56% and 98.57%, mutants 26 of 30 and 17 of 20, with release 1.0's seven
survivors left.

The project's checks on the ECO's layout passed: the conformance report
(clean), the clock report, the scan shift simulation of all 32 chains, the
four-state simulation on the RTL copy and the netlist, the ten worst paths
and the checks of release 1.1's views (LEF, Liberty at three corners within
5.6 ps, scan description, SPEF). The equivalence tool's proof of the ECO's
final netlist against release 1.1's RTL, run afterwards in the same
checkout, ended EQUIVALENT.

close2: the closing run of release 1.0
--------------------------------------

Run close2 is ``make signoff THREADS=4 SIGNOFF_FLAGS='--record -j 8'``, run
once as one command on a clean checkout of commit 4e9e74c with an empty
``build/``. It synthesized the RTL, took it through every layout stage to
the GDS and the hand-off views, ran the sign-off command with ``--record``,
which wrote ``runs/signoff.csv``, and then the project's own checks. It
took 40 minutes and ended with SIGNOFF PASS, every project check passing and
``signoff/pending`` empty. Run close1, the same command on commit 9f65601,
had failed on the outline goal (the die had grown to a 3,020 um box), on
the committed views, which came from run full3's layout, on the mutants
bar, and on one ``scan_out`` that was unknown after reset in the four-state
simulation of the netlist. ``9964fb8`` and ``4e9e74c`` fixed those, and the
bench commits up to ``17bcb86`` the mutants.

The checkout had no locked limits beside it, so the sign-off command's
``lock`` check had nothing to compare there and was not applicable.
``signoff lock`` in the working repository, on the same locked limits,
printed ``LOCK PASS``.

Sign-off verdict
~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      10 of 10 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  bench        17 of 17 items passed, 110 s
   PASS  placement    3 of 3 items passed, 131 s
   PASS  grid         7 of 7 items passed, 204 s
   PASS  crossings    10 of 10 items passed, 219 s
   PASS  antenna      1 of 1 items passed, 225 s
   PASS  coverage     3 of 3 items passed, 299 s
   PASS  equiv        6 of 6 items passed, 303 s
   PASS  macros       7 of 7 items passed, 535 s
   PASS  parasitics   3 of 3 items passed, 619 s
   PASS  electrical   19 of 19 items passed, 619 s
   PASS  corners      12 of 12 items passed, 622 s
   PASS  slack        36 of 36 items passed, 622 s
   PASS  power        5 of 5 items passed, 758 s
   PASS  rtl          7 of 7 items passed, 884 s
   PASS  routing      6 of 6 items passed, 1050 s
   PASS  lvs          10 of 10 items passed, 1249 s
   PASS  gatesim      24 of 24 items passed, 1286 s
   PASS  clocks       22 of 22 items passed, 1298 s
   PASS  constrained  19 of 19 items passed, 1298 s
   PASS  exceptions   3 of 3 items passed, 1298 s
   PASS  sdc          24 of 24 items passed, 1299 s
   PASS  ir           2 of 2 items passed, 1343 s
   PASS  mutants      2 of 2 items passed, 1726 s
   PASS  drc          3 of 3 items passed, 1776 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 83 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS merger: 30 passed; not applicable: lock, frozen, levels, record

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.201 / +1.984 / +2.362 ns
   * - Hold slack, func, slow / typical / fast
     - +0.161 / +0.161 / +0.063 ns
   * - Setup slack, shift, slow
     - +1.776 ns
   * - Clock latency and skew (sign-off, clk_core at slow)
     - 2.382 ns mean arrival, 0.396 ns skew
   * - Port skew, worst
     - 0.117 ns (clk_core, slow)
   * - Clock pin slew at typical
     - 67 ps (limit 150)
   * - Synthesized cells, logic cells, placed cells
     - 114,394, 107,588, 146,905
   * - Registers
     - 31,336
   * - Die, core, cells, macros
     - 9,060,100, 8,812,169, 3,102,176 and 1,155,200 um2
   * - Wire length, vias
     - 12.55 m, 1,333,724
   * - Router violations, DRC, LVS
     - 0, passed, passed
   * - Power at the workload, typical
     - 194.2 mW (clock 47.8, sequential 119.7, macros 8.1, leakage 0.04)
   * - Static IR drop
     - 0.130% (1.561 mV)
   * - Coverage
     - 99.56% of lines, 98.57% of branches
   * - Mutants caught
     - 26 of 30 (86.7%), 17 of 20 in control logic (85%)
   * - Crossing issue, pop to hits readable
     - 3 and 14 core cycles

The worst setup path at slow runs from ``u_aligner.g_crossing[22].record[29]``
to ``u_back.u_station_2.u_allocator.copy_lane[19]`` and the worst hold path at
fast from ``scan_in[19]`` to ``u_bridge.core_ready`` (its scan input).
``timing_paths.rst`` lists the ten worst paths of each clock.

Project checks
~~~~~~~~~~~~~~

Conformance report (``make conformance``):

.. code-block:: text

   clock trunks: PASS 1381 nets on Metal4-Metal5, 0 wires off them, 0 pins off them, 0 unrouted, 0 also clocking registers, 1924 pin landing pads inside their cells
   padding: PASS 59057 listed cells, 1 site each side, 0 sides closer
   reserved tracks: PASS Metal5 phase 3 of 4 (from the database), 271688 shapes checked, 0 on reserved tracks, 0 grid via pads outside straps
   chip layer: PASS 0 shapes on TopMetal2 (wires, vias, special wires, pins, obstructions, fill, cell and macro abstracts), 1 notch blockages outside the outline passed over
   conformance: PASS

Clock report (``make clock-report``, func; shift gave the same figures), on
extracted parasitics of the routed layout at each corner:

.. code-block:: text

   clock_report: func  slow  clk_core  14681 registers  insertion 2.336 to 2.741 ns (mean 2.503)  skew 0.405 ns
   clock_report: func  slow  clk_link  16568 registers  insertion 1.823 to 1.998 ns (mean 1.896)  skew 0.175 ns
   clock_report: func  slow  clk_ahb      87 registers  insertion 0.481 to 0.486 ns (mean 0.485)  skew 0.005 ns
   clock_report: func  fast  clk_core  14681 registers  insertion 1.038 to 1.259 ns (mean 1.103)  skew 0.222 ns
   clock_report: func  fast  clk_link  16568 registers  insertion 0.769 to 0.887 ns (mean 0.833)  skew 0.118 ns
   clock_report: func  fast  clk_ahb      87 registers  insertion 0.207 to 0.212 ns (mean 0.210)  skew 0.004 ns
   clock_report: PASS

Every bank macro was clocked 0.244 to 0.289 ns ahead of its latest capture
flop at slow and 0.097 to 0.113 ns at fast, and before its earliest one,
inside the window of the plan (at most 0.35 ns after the earliest, at most
1.5 ns ahead of the latest).

The clock report's skew is the spread of the register clock pins' arrivals;
sign-off's 0.396 ns comes from its own reading of the same tree.

Utilization (``make utilization``), of the final layout:

.. code-block:: text

   utilization: core_l              6541875 um2  cells   3102176 um2  macros   1155200 um2  used  65.1%  cells in free area  57.6%
   utilization: link_band           2055271 um2  cells   1410455 um2  macros         0 um2  used  68.6%  cells in free area  68.6%
   utilization: station_north       1164105 um2  cells    747337 um2  macros         0 um2  used  64.2%  cells in free area  64.2%
   utilization: station_south       1126176 um2  cells    737142 um2  macros         0 um2  used  65.5%  cells in free area  65.5%
   utilization: bank_quarter        2196324 um2  cells    207243 um2  macros   1155200 um2  used  62.0%  cells in free area  19.9%

The scan shift simulation (``make scan-sim``) flushed all 32 chains of the
routed netlist: ``32 passed, 0 failed``. The four-state simulation
(``make four-state``) passed 7 of 7 checks on the RTL and 7 of 7 on the
routed netlist, ``scan_out`` included. The view checks (``make
check-views``) passed: the LEF against the DEF, the Liberty models against
static timing of the routed block at slow, typical and fast, the chain
description against the scan shift simulation, and the SPEF files against
the netlist.

Release run
~~~~~~~~~~~

``signoff run signoff/merger.toml --release -j 8`` then ran on the same
checkout and build, brought to commit 86eb617 (the closing run's
``runs/signoff.csv`` committed), and ended with the release bars met:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 86 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS merger: 31 passed; not applicable: lock, frozen, levels

Not run in close2: the protocol models (``make model``, outside CI; last
run for the aligner change, ``protocol.rst``) and the kit's extra DRC rules,
which the configuration leaves out (``[decks] extra_rules = false``).
