Release 1.4.1 layout
====================

Release 1.4.1 is release 1.4's function with the amended acquisition (the
trim of the FIFOs while the aligner acquires, the vote's counted heads kept
to its end, and no tracking after a vote that locks no link), laid out
again from its RTL with release 1.4's scripts and settings, unchanged. The
amendment was reviewed twice on paper while it was made, so the RTL went
through three forms, and each was laid out once to see its timing and
routing before the next. Every run is at four threads and repeats exactly.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Run
     - Commit
     - Change
     - Result
   * - t4
     - 135505b
     - first form: heads marked 2 steps back discarded while acquiring
     - 108,882 cells synthesized. Flow to views in 9 min 26 s, detailed
       route with no violation. Superseded by the review's case W1.
   * - t5
     - e2555fa
     - the trim to the newest records
     - 109,234 cells. Flow to views in 9 min 20 s, no router violation.
       Superseded by W2 and W3.
   * - t6
     - 7ab6874
     - a vote only at a decision that begins acquiring with no vote
     - Stopped in placement when 710173b came; not kept.
   * - t7
     - 710173b
     - the links that a running vote did not count are trimmed
     - 109,837 cells, 32,282 flops. Flow to views in 9 min 38 s, global
       route within the free tracks on every gcell edge (GRT-9010), no
       router violation. Sign-off's ``parasitics``, ``electrical``,
       ``corners`` and ``slack`` passed (602 s). Its views are the
       release's (commit 323057c).

The amendment adds 1,137 cells to release 1.4's synthesized netlist
(109,825 against 108,688 in the sign-off command's figures of close19 and
close17) and one flop, the snapshot's record of whether the trim acted at its decision. The
trim's level flags are two comparators on each FIFO's occupancy, and the
vote passes out the 36 counted flags that it already held. Global routing
at the bank streets' mouths stays within their tracks, as in release 1.4.

.. code-block:: text

   t7: synthesis: LANES=3 cells 109837, spare cells 3276, function logic cells 101128, buffers 5431, ties 2
   t7: [INFO GRT-9010] 7960 gcell edges exceed the adjusted capacity by 13383 tracks; all have free tracks.
   t7: route: 0 router violations

Closing run
-----------

Closing run close18 on commit 323057c was stopped after 53 minutes: the
sign-off command's build of the bench had compiled one generated C++
function of 134 MB for 40 minutes, the initial process into which the
simulator had inlined every call of the two new tests' case tasks. Commit
859992a gives each test one call site, and the largest generated file fell
to 54.4 MB, as before the tests.

Closing run close19 (``runs/closing_run.rst``) rebuilt t7's layout from a
clean checkout of commit 859992a and ended SIGNOFF FAIL on the power goal
alone: 269.77 mW against at most 268.65 mW. Setup +0.219 ns at slow, hold
+0.058 ns at fast, and every other check passed.

.. code-block:: text

   class                                count       mW      %
   clock tree                            7353    46.88   17.4
   gated flops                          23702    45.79   17.0
   clk_core flops                        6676    56.17   20.8
   clk_link flops                        1817    20.54    7.6
   combinational                       103858    39.64   14.7
   SRAMs                                   12    60.56   22.4

Against close17 the clock tree draws 3.22 mW more, the flops 0.14 mW more,
and the combinational logic and SRAMs the same. The tree stage ran with
release 1.4's settings on the new netlist, and its ``clk_core`` trees came
out longer: mean insertion 2.552 ns at slow against release 1.1's 2.504 ns,
where release 1.4's was 23 ps below it. Release 1.3's closing run close9
missed the same goal the same way, and its fix, which sizes the clock trees
for power in the routed-design repair (``doc/release.rst``, release 1.3), is
part of this flow already, so the trees here are heavier after it. No
further change was tried here.

What was not run: a layout with a tree change for power, a release run,
and a layout timed at another core clock than 150 MHz.
