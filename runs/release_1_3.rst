Release 1.3 development runs
============================

Release 1.3 takes the hold multiplexers off release 1.2's gated registers
and adds spare cells for metal-only changes, at release 1.2's function,
outline, pins, clock insertion and margins. Each run below is the layout
flow at four threads from the synthesized netlist to the final database
(``make final``), judged on the clock report and, where the row says so, on
``make drop-in``, ``make check-spares`` and the sign-off command's power check
on the traffic window.

The proof difference of run a2
------------------------------

Release 1.2's run a2 opened every gate in reset, and the proof of its
netlist against release 1.1's RTL (``make equiv-release``) then found the
mask words different. Release 1.2 answered with a hold multiplexer on every
gated register with a reset. The difference was found again here and traced
to its cause.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Proof
     - Verdict
     - What it showed
   * - Release 1.2's RTL with only the mask words' hold taken off
     - EQUIVALENT
     - The mask words alone do not fail.
   * - Run a2's RTL (76068ce), as in release 1.2
     - NOT-EQUIVALENT
     - Difference at bank 0's ``A_WEN`` in frame 59, suspects
       ``u_regfile.u_mask_lo_gate`` and ``u_regfile.mask[0]``. In the trace
       ``test_mode`` is 1 at frame 6, so the core reset comes through the
       synchronizer's bypass and rises with ``rst_core_n`` on the same
       ``clk_core`` edge at which the mask gate, open since it latched the
       reset term, passes a clock.
   * - Run a2's RTL, ``test_mode`` held at 0
     - NOT-EQUIVALENT
     - Same point. The reset now rises with ``sync_stage2`` at frame 8, again
       on the edge that the open gate passes.
   * - Run a2's RTL, with ``race: hold``
     - EQUIVALENT
     - An edge that meets the end of a clear finds the register cleared.
   * - Release 1.3's RTL (3e7f5f8), without and with ``race: hold``
     - NOT-EQUIVALENT, then EQUIVALENT (1 min 54 s)
     - The same mask words without, every register with it.

The cause is the equivalence tool's default for a clock edge that meets the
end of an asynchronous clear: it lets the edge load the data pin. A gated
register whose gate is open in reset and whose data pin loads unconditionally
then takes its data on the edge at which its reset is released, where
release 1.1's register, clocked only with its write condition, keeps its
reset value. In the hardware the reset reaches the register from a
synchronizer of its own clock, which changes a clock-to-output delay after
that edge, and the timer's removal check at every reset pin keeps the
release after the register's own edge. The hold multiplexer only hid this
difference. ``make equiv-release`` now adds ``race: hold``, which its verdict
line names, and release 1.3's netlist has no hold multiplexer.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Run
     - RTL
     - Change
     - Result
   * - b1
     - 3e7f5f8
     - Hold multiplexers off, 160 spare groups of 18 cells, placed by the
       global placer alone
     - Synthesis 106,123 cells (3,160 spare). Routed: setup +0.223 ns, hold
       +0.085 ns, ``clk_core`` 2.577/1.132 ns (slow/fast), ``clk_link``
       1.947/0.866 ns, core skew 0.561 ns: ``make drop-in`` failed on
       ``clk_core`` at slow (+73 ps). Power 267.39 mW. Sign-off's
       ``constrained`` check failed on 49 scan inputs, each behind a spare
       flop, in both modes: the timer takes a spare gate whose enable is
       tied low and whose test enable is constant as shut, in shift mode
       too. The constraints then made the spare gates' enables don't-care
       (42d62bd), which a trial session on b1's database confirmed, but see
       close7 and b6.
   * - b1c
     - 3e7f5f8
     - Clock tree stage alone on b1's placement, with the nearer side of
       the last pin buffer's step kept
     - One pin buffer moved ``clk_core``'s mean by 92 ps, restoring all 190
       cluster buffers by 5 ps. The stage kept 2.327 ns (no pin buffer)
       against 2.354 ns, where it had ended 60 ps above.
   * - s1, s2
     - 3e7f5f8
     - 160 groups placed by ``flow/spares.tcl``; s2 with the ``clk_core``
       spare gates outside the streets joined to the trees after they are
       built
     - s1: the tree builder strung the spare gates of the channel onto one
       branch, and the final clock report failed (``clk_core`` skew
       0.690 ns, latest register 3.078 ns). s2: skew 0.399 ns, insertion
       2.342 to 2.741 ns, setup +0.250 ns, hold +0.082 ns, reach 138.3 um to a
       spare cell and 283.7 um to a spare flop, conformance clean. The
       placement asked for 31 ``clk_core`` flop groups and about 200 groups.
   * - b3
     - 2865ac8
     - 208 groups of 14 cells (156 plain, 32 ``clk_core`` and 20
       ``clk_link`` flop groups)
     - Reach 121.0 um and 238.4 um. Setup +0.229 ns, hold +0.083 ns,
       ``clk_core`` 2.515/1.130 ns, skew 0.490 ns; ``clk_link`` 1.986/0.851 ns,
       88 ps above release 1.1 at slow. The link tree ended its stage at
       1.881 ns and grew 0.105 ns to the routed layout, against 0.039 ns in
       release 1.2.
   * - b4
     - 2865ac8
     - ``clk_link`` aimed at 1.800 ns after its tree (17e53e3)
     - The link tree ended at 1.866 ns with every cluster buffer at its own
       size. Routed: setup +0.250 ns, hold +0.083 ns, ``clk_core``
       2.502/1.124 ns, skew 0.461 ns, latest 2.792 ns; ``clk_link``
       1.945/0.833 ns. ``make drop-in`` passed.
   * - b5
     - 2865ac8
     - Clock tree stage alone on b4's placement with the ``clk_link`` spare
       gates also joined after the trees
     - ``clk_core`` 2.498 ns and ``clk_link`` 2.002 ns after the stage, both
       slower. Not kept.

   * - close7
     - 2865ac8
     - ``make signoff`` on a clean checkout of b832ffc, b4's inputs
     - Rebuilt b4's layout. SIGNOFF FAIL on ``constrained`` alone: with the
       enables don't-care, the 52 spare gates' enables had no arrival and
       were unconstrained endpoints in both modes. Every other check and
       every project check passed. An input delay on the tie outputs, tried
       next (close8 and CI run ci14), passed ``constrained`` but failed
       ``sdc``: an input delay on an inner pin is refused.
   * - b6
     - 68d949b
     - Each spare gate takes its enable from its group's first flop; no
       spare constraint left
     - The tree builder made another tree (727 ``clk_core`` cluster
       buffers, pin buffers on both clocks): 2.350 and 1.819 ns after the
       stage. Routed: setup +0.266 ns, hold +0.076 ns, ``clk_core``
       2.457/1.081 ns, skew 0.458 ns, latest 2.777 ns; ``clk_link``
       1.861/0.806 ns; ``make drop-in`` passed, ``clk_core`` at slow 47 ps
       below release 1.1. Reach 126.9 and 242.6 um. A trial session found
       no spare pin unconstrained in either mode, the enables' hold slack
       +0.52 ns. Views and pictures are from this run.
   * - b7
     - 68d949b
     - b6 with ``clk_link`` aimed at release 1.1's 1.861 ns again
     - ``clk_link`` ended its stage at 1.831 ns with every cluster buffer at
       buf_4 and two pin buffers; ``clk_core``'s tree was b6's. Routed:
       setup +0.251 ns, hold +0.072 ns, ``clk_core`` 2.470 ns and
       ``clk_link`` 1.870 ns at slow, core skew 0.399 ns. Power 269.13 mW,
       0.25 mW below b6 and still 0.48 mW over the goal: most of b6's extra
       clock power is in ``clk_core``'s tree of 727 cluster buffers. Not
       kept.
   * - b8
     - 68d949b
     - Clock tree stage on b6's placement with the tree builder told to
       make no copies of gates: its 402 copies in b6 were the street
       leaves' and middle buffers' (391, drawing 3.67 mW on the window)
     - ``clk_core``'s tree got 3,021 buffers and no copies, against 2,883
       and 402 copies, with skew 0.295 ns at the stage; its clock power at
       the typical corner with the timer's default activity read 57.0
       against 58.3 mW. Global routing ended with one gcell edge short of
       free tracks (GRT-0116) at the west mouth of the third street, the
       same with all 50 rounds allowed; the router named 579 nets across
       that mouth and 572 tracks. b6's global route had ended with every
       edge within its free tracks (GRT-9010). Not kept.
   * - b9
     - 68d949b
     - b6 with the routed-design repair's power downsizing down to 0.20 ns
       of setup slack, from 0.25 ns
     - 3,687 cells downsized against 3,536; 269.33 mW. Not kept.
   * - b10
     - 68d949b
     - b6 with each ``sg13g2_buf_16`` that a clock gate drives, and that
       drives only tree buffers, at ``sg13g2_buf_8`` in the routed-design
       repair
     - 602 buffers. 268.46 mW, clock trees 47.38 mW. Final stage: setup
       +0.248 ns, hold +0.056 ns (``clk_link``); ``clk_core`` 2.453/1.075
       ns, ``clk_link`` 1.860/0.797 ns. ``make drop-in`` failed on
       ``clk_core`` at slow, 51 ps below release 1.1's 2.504 ns.
   * - b11, b12
     - 68d949b
     - As b10 with ``sg13g2_buf_4``; b12 also with the 670 restored
       ``clk_link`` cluster buffers back at ``sg13g2_buf_4``
     - Gated registers up to 90 ps later: ``clk_link`` 1.948 ns at slow,
       and ``clk_core`` setup -0.704 ns (b11) and -0.791 ns (b12) at the
       final stage. Not kept.
   * - b13
     - 68d949b
     - b10 with the 670 restored ``clk_link`` cluster buffers back at
       ``sg13g2_buf_4``
     - 268.18 mW. ``clk_core`` 2.451/1.074 ns, 53 ps below release 1.1's at
       slow; ``clk_link`` 1.869/0.800 ns.
   * - b14
     - 68d949b
     - b13 with each clock's pin buffers sized in the routed-design repair
       to the mean nearest release 1.1's (932fe92)
     - ``clk_core``'s pin buffer at ``sg13g2_buf_4`` (estimate 2.484/1.084
       ns), ``clk_link``'s two at ``sg13g2_buf_8`` (1.894/0.801 ns).
       268.15 mW, clock trees 47.01 mW. Final stage: setup +0.253 ns, hold
       +0.081 ns (``clk_core``) and +0.057 ns (``clk_link``), core skew
       0.466 ns, latest register 2.813 ns. ``make drop-in`` passed:
       ``clk_core`` -15/-18 ps, ``clk_link`` +3/-29 ps (slow/fast).
       Conformance clean.

Runs b9 to b14 keep b6's routed database (the layout flow repeats it
exactly at four threads) and change only the routed-design repair. Runs b3 to b5 start from the same synthesized netlist. The tree builder's
latency again moved with small changes of its input (``clk_core`` 2.396 ns
in b3 and 2.498 ns in b5 from the same placement, with only the link gates
handled differently), so each result stands for its own inputs only.

Power
-----

Before layout, the spare clock load was budgeted from release 1.2's close6
figures: a shut gate's clock pin draws about 2.4 uW, so the 52 spare gates
would take about 0.125 mW, and the spare flops behind them little more than
leakage. In the power check of close10 on the traffic window (``make
power-table``, ``power_release_1_3.rst``), the spare cells drew 0.161 mW, of
which 0.119 mW in the 52 spare gates (2.3 uW each), and 0.0006 mW of
leakage, summed from the check's power per instance.

Taking the hold multiplexers off cut the combinational power of the six
units that had them by 0.84 mW against release 1.2's close6 table:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 1.3 (close10, as in close9)
   * - aligner
     - 4.41 mW
     - 3.92 mW
   * - link FIFOs
     - 1.40 mW
     - 1.20 mW
   * - link receivers
     - 1.11 mW
     - 0.98 mW
   * - readout
     - 0.91 mW
     - 0.92 mW
   * - station registers (3,778 and 358 combinational cells)
     - 0.08 mW
     - 0.04 mW
   * - register file
     - 0.00 mW
     - 0.01 mW
   * - the six units
     - 7.91 mW
     - 7.07 mW

The power goal was missed in close9: 269.38 mW against at most 268.65 mW.
Run b4, with tied spare enables, drew 267.10 mW; run b6, which close9
rebuilt, drew 2.28 mW more, 1.52 mW of it in the clock trees (48.22 against
46.70 mW, 6,679 tree buffers against 6,267). The tree builder made a
different tree for b6's netlist (727 ``clk_core`` cluster buffers, where b4
had 204 larger ones, and 670 ``clk_link`` cluster buffers restored to their
own size to bring the link tree down to its target), so the insertion step
kept more and larger buffers. Run b7, with ``clk_link`` aimed at release
1.1's figure again so that no link cluster buffer was restored, drew
269.13 mW, so most of the excess lies in ``clk_core``'s tree.

b6's ``clk_core`` tree was read by level and fanout against b4's: it had
420 more buffers on the ungated branches (2,030 against 1,610, 2.29 mW more),
with 247 buffers driving one pin and 241 driving two (94 and 112 in b4).
Most of the small ones lie in the streets, where the tree builder had made
391 copies of the street subtrees' buffers (282 in b4), drawing 3.67 mW.
A tree without copies (run b8) failed global routing at a street mouth, so
the trees were kept and sized on the routed wires instead, where every run
repeats b6's placement, tree and routes (runs b9 to b14). The 644
``sg13g2_buf_16`` that clock gates drive drew 2.9 mW; at ``sg13g2_buf_8``
(602 of them, the rest drive registers) they took 0.92 mW off the window
(b10), and the 670 restored ``clk_link`` cluster buffers at ``sg13g2_buf_4``
0.28 mW more (b13). That left ``clk_core`` 53 ps early at slow, and sizing
each clock's pin buffers to the mean nearest release 1.1's brought both
clocks within 29 ps of it (b14). Closing run close10 rebuilt b14's layout:
268.15 mW, 0.50 mW under the goal, with clock trees at 47.01 mW.

Before and after
----------------

Release 1.2 is the closing run close6, release 1.3 the closing run close10
(commit 1b24b25), which rebuilt run b14's layout; close9's figures (commit
c295218, run b6's layout, power goal missed) stand beside them. Power is the
sign-off command's at the typical corner, timing and clock figures are the
sign-off command's and the clock report's of the routed layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 (close10)
     - close9
   * - Power on the traffic window (goal at most 268.65 mW)
     - 268.29 mW
     - 268.15 mW
     - 269.38 mW, missed
   * - Power over the whole workload run
     - 159.72 mW
     - 159.91 mW
     - 160.69 mW
   * - Clock, sequential, combinational, SRAM power (window)
     - 46.95, 122.28, 38.50, 60.56 mW
     - 47.01, 122.31, 38.28, 60.56 mW
     - 48.22, 122.33, 38.28, 60.56 mW
   * - Cells synthesized: function, spare
     - 109,115, none
     - 103,067, 3,276
     - the same
   * - Cells placed, fill aside
     - 140,943
     - 137,789
     - 137,782
   * - Clock gates
     - 689
     - 741 (689 and 52 spare)
     - the same
   * - ``clk_core`` setup slack at slow, hold slack at fast
     - +0.280 ns, +0.065 ns
     - +0.257 ns, +0.054 ns
     - +0.227 ns, +0.074 ns
   * - Core skew at sign-off, in the clock report at slow
     - 0.325 ns, 0.336 ns
     - 0.449 ns, 0.466 ns
     - 0.437 ns, 0.458 ns
   * - ``clk_core`` mean insertion slow and fast, latest at slow
     - 2.495, 1.090 ns, 2.646 ns
     - 2.489, 1.085 ns, 2.813 ns
     - 2.457, 1.081 ns, 2.777 ns
   * - ``clk_link`` mean insertion slow and fast
     - 1.891, 0.817 ns
     - 1.901, 0.805 ns
     - 1.861, 0.806 ns
   * - Static IR drop, worse rail
     - 0.18%
     - 0.173% (2.08 mV)
     - 0.173% (2.08 mV)
   * - Coverage, lines and branches
     - 99.56%, 95.29%
     - 99.56%, 98.48% (5 branches missed, none of them a hold arm)
     - the same

Release 1.3's core skew is higher than release 1.2's, with the spare groups'
fixed clusters in the streets and the channel and the spare gates joined to
the trees after they are built, and stays within the 0.6 ns limit.

Metal-only change stage
-----------------------

``make metal-eco`` was tried on run b6's final database with
``tests/cases/metal_eco_example.tcl``, a change that feeds a spare flop with
the NAND of two lane bits and gives its gate a third as enable, so that no
output changes. It took ``g_spare[24].u_group.u_nand2_1`` (148.6 um from its
pins) and ``g_spare_core[21].u_group.g_flops.g_flop[0].u_flop`` (269.2 um),
touched 7 nets, kept all 383,370 cells and fill in place and rerouted the 7
nets in 13 s. An earlier trial of the stage on a 160-group layout passed
sign-off's frozen check (``signoff/merger_metal_trial.toml``, base layers,
pins and outline unchanged). The bad change
``tests/cases/metal_eco_bad_change.tcl`` stops it with "no spare group holds
sg13g2_nand3_1". The stage is first used by release 1.3.1.
