Release 1.2 development runs
============================

Release 1.2 recovers power with clock gates at release 1.1's function,
outline, pins, clock insertion and margins. Its RTL changes were chosen from
the table of ``power_baseline.rst``, largest first, among the register
groups whose release 1.1 RTL gives an enable. Each run below is the layout
flow at four threads from the synthesized netlist to the final database
(``make final gds``), judged on the clock report of the final stage and on
the sign-off command's power check (``signoff run signoff/merger.toml
--only power``) on the traffic window. Runs named e are the clock tree
stage alone on the placed database of the run before, with a changed copy
of the flow, and were used to judge a setting before a full run.

The figures that the chip's floorplan holds to are release 1.1's mean
insertion, from its clock report in run close4:

.. list-table::
   :header-rows: 1

   * - Clock
     - After the tree, slow
     - Routed, slow
     - Routed, fast
   * - ``clk_core``
     - 2.354 ns
     - 2.504 ns
     - 1.103 ns
   * - ``clk_link``
     - 1.861 ns
     - 1.898 ns
     - 0.834 ns

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Run
     - RTL
     - Change
     - Result
   * - a1
     - 9a4bba1
     - Gates on the station constants and zone bounds, the record slices,
       the link counters, the mask words, the readout's counters and
       tables, and the selector slots while free
     - Stopped at placement: one scan chain piece of the link band held
       only FIFO entries, record slices and synchronizers, so no flop could
       end it. The stitch now borrows an end flop from the next piece
       (34c8e26).
   * - a2
     - 76068ce
     - Every gate open in reset (the bench's random-start run had failed
       with the link receivers' tag state shut in reset), FIFO write
       pointers and tag state gated
     - After the tree: ``clk_core`` 2.344 ns, ``clk_link`` 1.671 ns, 0.19 ns
       below release 1.1. The proof against release 1.1's RTL found the
       mask words different: with the reset in the enable, a register that
       loaded its data pin unconditionally took it in reset cycles (5772aae
       keeps the write condition on the data).
   * - a3
     - 5772aae
     - Write conditions kept on the data (about 4,000 multiplexers)
     - After the tree: ``clk_core`` 2.461 ns, ``clk_link`` 1.850 ns. The root
       buffer of ``clk_core`` stood 2 mm north of its pin behind three
       buffers of the tree builder's (0.92 ns to the root, 0.77 ns in
       release 1.1).
   * - a4
     - 5772aae
     - a3 with copies of clock gates allowed to the tree builder (it made
       13; not kept)
     - Routed: setup +0.161 ns, hold +0.065 ns, ``clk_core`` mean 2.575 and
       1.145 ns (+71 and +42 ps), ``clk_link`` 1.855 and 0.806 ns, core
       skew 0.423 ns. Power 271.41 mW on the window (-11.1%).
   * - e1
     - 5772aae
     - Root buffers fixed at their pins
     - ``clk_core`` latency 0.18 ns lower, ``clk_link`` 0.16 ns higher
   * - a5
     - 043beeb
     - Aligner snapshot gated; ``clk_core``'s root fixed at its pin; every
       cluster driven by a buf_4
     - Routed: ``clk_core`` mean 2.500 and 1.124 ns, ``clk_link`` 1.914 and
       0.808 ns, but core skew 0.698 ns and latest register 3.065 ns: a tree
       buffer in the street between two bank rows also drove clusters of the
       next street, and its net ran 2.7 mm round a macro on the trunk layers.
       Power 268.79 mW.
   * - a6
     - 043beeb
     - a5 with the root free again
     - Routed: core skew 1.042 ns, latest 3.473 ns, two trunk nets of 2.2 and
       2.0 mm round bank macros
   * - a7
     - 1b1730e
     - Vote heads gated, downsizing in the routed repair, one subtree per bank
       street (b539bab)
     - Routed: setup +0.243 ns, hold +0.084 ns, ``clk_core`` mean 2.510 and
       1.128 ns, skew 0.258 ns, latest 2.661 ns; ``clk_link`` 2.067 and
       0.864 ns (+169 ps at slow). Power 268.94 mW. In the link tree two
       buf_2 in a row and a buf_4 between the pin and the root's copies.
   * - e2, e3
     - 1b1730e
     - No buf_2 in the tree, with buf_4 or the builder's own cluster drivers
     - e2: ``clk_core`` 2.420 ns with one pin buffer, ``clk_link`` 1.888 ns;
       e3: ``clk_core`` 2.367 ns with two, ``clk_link`` 1.855 ns
   * - a8
     - not kept
     - Gates on the link receivers' framing, the FIFO event counts and the
       banks' crossing counts (about 1 mW); cluster buffers resized to buf_4
       after the tree
     - After the tree, before any resizing: ``clk_core`` 2.500 ns,
       ``clk_link`` 1.946 ns. Gates of three to eight flops add a level
       that the tree builder balances every other register to, and a gate
       on the core root net inside a street deepened its whole subtree.
       The three gates were taken out again.
   * - a9
     - 1b1730e
     - The gates of a8 out again; no buf_2 in the tree; the builder's own
       cluster drivers, which the insertion step resized to buf_4 until
       each mean reached release 1.1's
     - ``clk_core`` 2.372 ns after the tree with all 260 of its larger
       cluster buffers resized and two buffers at its pin, ``clk_link``
       1.855 ns. Routed: 2.539/1.146 ns and 1.893/0.794 ns (slow/fast), skew
       0.255 ns, setup +0.203 ns, hold +0.090 ns, 267.36 mW. But the
       synthesized netlist wanted a 3,000 um outline, which the floorplan
       took, and ``make drop-in`` failed with 7,582 differences (outline,
       every pin, the VSS straps, the reserved tracks). The floorplan now
       holds the frozen outline either way (0f6d0d6).
   * - a10
     - 1b1730e
     - a9 on the frozen 3,010 um outline
     - Routed: 2.501/1.101 ns and 1.891/0.817 ns, skew 0.337 ns, setup
       +0.245 ns, hold +0.069 ns; ``make drop-in`` passed. 270.06 mW: the
       builder had left 879 buf_8 and buf_16 on ``clk_core``'s clusters,
       969 of them at 11.9 uW each on the window, where run a9 had 260.
   * - a11
     - 1b1730e
     - Every cluster buffer at buf_4, ``clk_core``'s root fixed at its pin
       again (with the streets, no trunk crossed a macro row)
     - 2.374 ns after the tree, but 2.621/1.202 ns routed for ``clk_core``
       (+117 and +99 ps): the trunks from the pin routed 0.25 ns slower than
       estimated
   * - a12
     - 1b1730e
     - Root free; every cluster buffer at buf_4 first, then a slow clock
       gets cluster buffers back at their size, those behind gates first
     - ``clk_core``: 226 of 879 cluster buffers at buf_4; ``clk_link``: all
       2,114 at buf_4 and two buffers at its pin. Routed: 2.495/1.090 ns and
       1.891/0.817 ns, skew 0.336 ns, setup +0.274 ns, hold +0.088 ns.
       268.29 mW on the window, under the goal of 268.65 mW.
   * - e4
     - 1b1730e
     - a12's routed database repaired again with a downsizing margin of
       0.18 ns in place of 0.25 ns
     - 268.28 mW and setup +0.156 ns: downsizing off the critical paths
       gives next to nothing here, so the margin stays at 0.25 ns.

The closing runs close5 and close6 rebuilt run a12's layout from a clean
checkout with the same netlist checksum. Close5 stopped at the sign-off
command's faults check, whose copies of the project filled the disk; close6
is the closing run (``closing_run.rst``).

Before and after
----------------

Release 1.1 is run close4 with its power measured on the traffic window in
run base_window (``power_baseline.rst``); release 1.2 is run close6. Power
is the sign-off command's at the typical corner, timing and clock figures
are the sign-off command's and the clock report's of the routed layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power on the traffic window
     - 305.29 mW
     - 268.29 mW (-12.1%)
   * - Power over the whole workload run
     - 194.2 mW
     - 159.72 mW
   * - Clock power (window)
     - 50.51 mW
     - 46.95 mW
   * - Sequential power (window)
     - 151.27 mW
     - 122.28 mW
   * - Combinational power (window)
     - 42.95 mW
     - 38.50 mW
   * - SRAM power (window)
     - 60.56 mW
     - 60.56 mW
   * - ``clk_core`` setup slack at slow
     - +0.172 ns
     - +0.280 ns
   * - Hold slack at fast
     - +0.063 ns
     - +0.065 ns
   * - Clock skew (sign-off), ``clk_core`` skew at slow (clock report)
     - 0.395 ns, 0.405 ns
     - 0.325 ns at sign-off, 0.336 ns at slow in the clock report
   * - ``clk_core`` mean insertion, slow and fast
     - 2.504 ns, 1.103 ns
     - 2.495 ns, 1.090 ns
   * - ``clk_link`` mean insertion, slow and fast
     - 1.898 ns, 0.834 ns
     - 1.891 ns, 0.817 ns
   * - ``clk_core`` latest register at slow
     - 2.741 ns
     - 2.646 ns
   * - Cells: synthesized, placed without fill
     - 114,481 (golden netlist), 147,157
     - 109,115 synthesized (102,922 logic cells), 140,943 placed
   * - Clock gates
     - 328
     - 689
   * - Static IR drop, worse rail
     - 0.13%
     - 0.18% (2.11 mV)

The clock gates took 9.3 mW off the station registers, 7.5 mW off the link
counters and 6 mW off the clock tree buffers on the window (run a4 against
the baseline), and the decision snapshot and the vote heads 2.9 mW off the
aligner (run a7). The largest groups left ungated load in every cycle in
release 1.1's RTL: the bank hand-off words, the link receivers' input words,
the forward pipes, the lane stages and the bank and readout output
registers, about 38 mW of the baseline window.
