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
       too. The constraints now make the spare gates' enables don't-care
       (42d62bd), which a trial session on b1's database confirmed.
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
       1.945/0.833 ns. ``make drop-in`` passed. Views, pictures and the
       scan chain description are from this run.
   * - b5
     - 2865ac8
     - Clock tree stage alone on b4's placement with the ``clk_link`` spare
       gates also joined after the trees
     - ``clk_core`` 2.498 ns and ``clk_link`` 2.002 ns after the stage, both
       slower. Not kept.

Runs b3 to b5 start from the same synthesized netlist. The tree builder's
latency again moved with small changes of its input (``clk_core`` 2.396 ns
in b3 and 2.498 ns in b5 from the same placement, with only the link gates
handled differently), so each result stands for its own inputs only.
