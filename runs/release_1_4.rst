Release 1.4 layout
==================

Release 1.4 is release 1.3.1's function with the five mends of the amended
interface specification (record age, rule 1's give-up, the link reset that
empties the FIFOs from their read side, read data without reset in the
bridge), laid out again from its RTL with release 1.3's scripts and
settings. The synthesized netlist grew from 106,335 to 108,700 cells, and
the scan chains from 31,545 to 32,281 flops: the 864 age marks of the FIFO
entries, less the 144 binary write pointer bits that the Gray pointer now
gives, and the age clock, the drain record and the stall flag. Every run below is at four threads and repeats exactly.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Run
     - Commit
     - Change
     - Result
   * - t1
     - 1d255ea with release 1.3's flow
     - first layout of release 1.4's netlist
     - Global routing stopped with GRT-0116 after 35 rounds, 7,448 tracks
       over on 4,079 gcell edges. The router named 582 nets that must cross
       the west mouth of street 0 (banks 0 to 3), where it counts 572
       tracks; release 1.3's run b8 had failed there with 579. The worst
       gcells lay at the mouths of all three streets.
   * - t1, second placement
     - 65ebe05
     - scan chains keep each street's flops in one run
     - Global routing ended with every gcell edge within its free tracks
       (GRT-9010) and detailed routing with no violation. Final stage:
       ``clk_core`` setup +0.256 ns, hold +0.068 ns. Whole sign-off: every
       check passed but two (table below). Power 266.40 mW.
   * - t2
     - 65ebe05
     - t1 with the pulled bank registers kept in place through the later
       stages
     - The clock tree stage built a different ``clk_core`` tree with one
       pin buffer, whose best size left ``clk_core`` 62 ps early at slow
       against release 1.1; the repair's route left a clock trunk off
       Metal4 and Metal5. Stopped, not kept.
   * - t3
     - 730fa8f
     - t1 with the repair after the detailed route
     - t1's placement, trees and routes again. The repair's first pass
       found one pin over its slew limit and the leaf buffer
       ``street1_leaf30`` (to ``sg13g2_buf_8``), its second nothing.
       Sign-off's ``electrical`` and ``slack`` passed, and ``make drop-in``
       passed with t1's means.

Street mouths
-------------

A bank street opens only to the west, and its mouth carries the hand-off
buses and read data of four banks on Metal3 and Metal5. Release 1.3 filled
it to within a few tracks. The scan chains were stitched in strips of four
rows, east and west in turn, so a chain entered and left a street for every
strip that held bank registers. With those crossings gone, release 1.4's
larger netlist routes with the same layer adjustments.

.. code-block:: text

   t1:  [WARNING GRT-1285] 582 nets must cross the edge of the area from (1555.2, 1051.2)
        to (3010.0, 1231.2) um, but at these settings the router counts 572 tracks across it
   t1:  [ERROR GRT-0116] Global routing finished with congestion.
   t1b: [INFO GRT-9010] 9324 gcell edges exceed the adjusted capacity by 14907 tracks; all have free tracks.

Sign-off of t1
--------------

``signoff run signoff/merger.toml -j 8`` on t1's second layout ended SIGNOFF
FAIL on three checks. ``rebuilt`` failed because the committed views were
release 1.3's. The other two:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst _098919_/B 2.632 ns (at most 2.507)
   FAIL  clocks       20 of 22 items passed
           fail slew/func/typ_1p20V_25C: 180.76 ps (at most 150), u_back.u_bank_5.read_data[11]$_DFF_P_/CLK; 2 of 32281 pins over

The data pin's driver, a ``sg13g2_buf_2`` in street 0, had been changed by
the routed-design repair on the global routes, and the detailed route then
laid its net out of the street's mouth and round it. The two clock pins hang
on a street 1 leaf net. The clock tree stage's repair had moved
``u_bank_5.read_data[11]`` 300 um along its late path, across bank 5's row
into the next street, and four more read data registers 200 to 315 um. The
tool moves cells along late paths unless told not to, and the leaf net then
ran round the bank row: 282 ps at slow, where every other clock pin read
214 ps or less.

The routed-design repair now extracts the routed wires after its detailed
route and repairs again while a pin is over its slew or load limit or a
register's clock pin is over 0.22 ns at slow, taking such a clock buffer one
size up (``flow/eco.tcl``). Keeping the bank registers in place was tried
instead (t2) and changed the trees too much.

Every other check of t1's sign-off passed: setup +0.252 ns at slow, hold
+0.073 ns at fast, skew 0.332 ns, IR 0.224%, power 266.40 mW on the traffic
window, coverage 99.57% of lines and 98.53% of branches, mutants 93.3% and
95.0% (survivors 6, 16 and 108, as in release 1.3.1), DRC and LVS clean.

Closing run
-----------

The closing run close17 (``runs/closing_run.rst``) rebuilt t3's layout from
a clean checkout of commit d4c50e0 and ended SIGNOFF PASS with 31 checks:
setup +0.198 ns at slow, hold +0.073 ns at fast, clock pin slew 126.8 ps at
most at typical, power 266.40 mW. Its setup slack is 54 ps below t1's,
since the repair after the detailed route changed the nets round
``street1_leaf30`` and the one data pin. ``make drop-in`` gave t1's means:
``clk_link`` 49 ps above release 1.1's at slow, 1 ps inside the limit.

What was not run: a layout timed at another core clock than 150 MHz, and a
layout with the bank registers held in place that kept its trees within
the drop-in limits (t2 was stopped).
