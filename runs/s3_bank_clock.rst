s3: bank clock subtrees, trunk layers and the chip layer
========================================================

Run s3 took the netlist of commit f556fce through the clock tree, routing,
repair and final stages with the bank subtrees of commit 99272e7 and the
clock report of commit 504647c, at four threads. Run s3 base repeated the
clock tree stage from the same placement with the former method (the clock
tree script of f556fce) and routed it the same way, so that the two differ
only in the clock tree stage.

Bank clock window
-----------------

The clock report of run full3's layout missed the window of review finding
R12 (macro no later than its earliest capture flop and at most 0.3 ns ahead
of its latest) five times, on banks 3, 4, 6 and 7:

.. code-block:: text

   clock_report: MISS u_back.u_bank_7.u_sram.u_macro clock at slow is out of its window (2.031 to 2.031 ns against 1.799 to 1.990 ns)
   clock_report: MISS u_back.u_bank_3.u_sram.u_macro clock at slow is out of its window (1.762 to 1.762 ns against 1.768 to 1.993 ns)

Two things caused it. Each macro was hung on a trunk net chosen by its
arrival on placement parasitics, while the report reads the routed layout.
The 32 capture flops of a bank, spread along 700 um of pins, sat on leaf
buffers of the general tree, so their own spread could take most of the
0.3 ns. On the same placement as s3, run s3 base had macros up to 0.126 ns
late and a bank's capture flops spread over up to 0.252 ns, and 11 of the 12
banks missed that window at the slow corner.

The window is now derived from the read budget in the plan (Timing margins,
Bank clock window): at most 0.35 ns after the earliest capture flop, from
the 0.566 ns of read setup, and at most 1.5 ns ahead of the latest, from read
hold at the fast corner. Each bank gets a subtree of its own below one bank
buffer (Clock trees), so the macro and its flops share the tree down to that
buffer. The clock report checks both bounds at both corners on a routed
design extracted for each corner.

.. code-block:: text

   clock_report: func  slow  u_back.u_bank_4.u_sram.u_macro     macro 2.262 ns  capture flops 2.526 to 2.534 ns  after the earliest -0.264  ahead of the latest +0.271
   clock_report: func  fast  u_back.u_bank_4.u_sram.u_macro     macro 0.973 ns  capture flops 1.075 to 1.079 ns  after the earliest -0.102  ahead of the latest +0.106
   clock_report: PASS

The check was seen to fail on two bad inputs in ``tests/cases``.
``bank_window_fault.tcl`` puts two delay cells ahead of bank 0's macro buffer
in a copy of s3's clock tree database, and ``make clock-report`` on it ended
with exit 1:

.. code-block:: text

   clock_report: MISS u_back.u_bank_0.u_sram.u_macro clock at slow is 1.074 ns after its earliest capture flop, over 0.35 ns
   clock_report: MISS u_back.u_bank_0.u_sram.u_macro clock at fast is 0.463 ns after its earliest capture flop, over 0.35 ns

``clock_report_one_corner.tcl`` reads s3's routed parasitics for the slow
corner alone, and the report missed all twelve banks with "clock net has no
wire parasitics at fast". The same case on a routed copy was first tried
with the delay cells in place, and extraction stopped on them (RCX-0577), so
that case starts from the clock tree database.

Clock trunk layers
------------------

The 2.84 um Metal3 wire of full3 sits at the input of a leaf buffer on a
trunk net with the tree builder's non-default rule (0.56 um spacing on
Metal4). A neighbour's Metal4 wire one track over left no room for that
spacing at the pin, and the router ran along Metal3 to a free track before
climbing. The tree stage now builds every trunk without the rule, and s3 has
no trunk wire off Metal4 and Metal5.

Run s3 base, with the rule, showed a second way to the same fault: four
1.58 um Metal3 steps at clock gate outputs in the rows of link FIFO gates,
on nets without the rule, where the gate's output pin lies off the Metal4
track grid among many trunk pins. Removing the wires of those four nets and
routing them again alone, first among the nets, took 4 s and left only
landing pads inside the gates, and the conformance report then passed. That
step is not yet in the route and repair stages.

Chip layer
----------

The conformance report has a new item for TopMetal2, which is left to the
chip. It reads every kind of shape in the database, and passes over the
blockage that the reader of the L-shaped die puts over the notch. It found
nothing on s3. The new ``chip`` fault of ``tests/cases/conformance_faults.tcl``
adds a signal wire, a supply strap and an obstruction, and the report failed
on all three.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - full3
     - s3 base
     - s3
   * - Macro after its earliest capture flop, slow
     - up to +0.041 ns
     - up to +0.126 ns
     - -0.264 to -0.180 ns
   * - Macro after its earliest capture flop, fast
     - up to +0.013 ns
     - up to +0.150 ns
     - -0.102 to -0.077 ns
   * - Spread of one bank's capture flops, slow
     - up to 0.112 ns
     - up to 0.252 ns
     - up to 0.020 ns
   * - Read setup slack at slow, read hold slack at fast
     - not measured
     - not measured
     - +0.742 ns, +1.722 ns
   * - Clock report
     - 5 misses (former window)
     - pass (11 banks miss the former window)
     - pass
   * - Trunk wires off Metal4 and Metal5
     - 1
     - 4
     - 0
   * - Shapes on TopMetal2
     - not checked
     - 0
     - 0
   * - clk_core setup slack at slow, final stage
     - +0.034 ns (sign-off)
     - -0.070 ns (2 endpoints)
     - +0.017 ns
   * - Hold slack at fast, final stage
     - +0.070 ns (sign-off)
     - +0.064 ns
     - +0.075 ns
   * - clk_core skew at slow
     - 0.203 ns
     - 0.504 ns
     - 0.493 ns
   * - Router violations, design area
     - 0, 4.192 mm2
     - 0, 4.238 mm2
     - 0, 4.215 mm2

Both runs read about 0.5 ns of ``clk_core`` skew after routing against 0.11 to
0.17 ns at the clock tree stage, so the rise comes with the netlist and
placement of f556fce and not with the bank subtrees. In s3 the latest
registers are fed across bank 0 from the channel above it (Clock trees).

Unchecked
---------

Sign-off has not been run on s3. After its repairs the global route of s3
read -1.961 ns of ``clk_core`` setup (s3 base -0.202 ns), which extraction of
the detailed routes brought to +0.017 ns. That path was not looked into. The shift mode was only covered by the
clock report, which passed.
