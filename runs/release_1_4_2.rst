Release 1.4.2 layout
====================

Release 1.4.2 is release 1.4's function with the acquisition of release
1.4.1 mended again: the trim keeps 3 records before the decision phase and
4 in it, and the vote counts each link for its head, the records behind it
and its next record. It is laid out with a changed tree stage and
routed-design repair, because release 1.4.1's closing run close19 missed the
power goal in the clock trees. Every run is at four threads and repeats
exactly.

Clock-tree power
----------------

Runs p0 (commit c43a412, release 1.4.1) and r0 (d4c50e0, release 1.4)
repeat close19 and close17 exactly, at 269.77 and 266.40 mW. Summed from
the power check's power per instance, 2.96 mW of the 3.22 mW rise lies in
the ungated ``clk_core`` tree, and the tree stage's report shows why:

.. code-block:: text

   r0: [INFO CTS-0018]     Created 2502 clock buffers.
   r0: [INFO CTS-0016]     Fanout distribution ... = 1:36, 2:79, 3:141, 4:335, 5:216, 6:221, 7:210, 8:1115..
   r0: [INFO CTS-0908] Made 284 copies of gates in the clock network.
   p0: [INFO CTS-0018]     Created 2742 clock buffers.
   p0: [INFO CTS-0016]     Fanout distribution ... = 1:74, 2:253, 3:230, 4:319, 5:299, 6:353, 7:469, 8:665..
   p0: [INFO CTS-0908] Made 454 copies of gates in the clock network.

The tree builder keeps its own leaf slew aim of 83.6 ps only where the
rows have room, so 612 of release 1.4's 658 ungated ``clk_core`` leaves
drove 8 registers and only 177 of release 1.4.1's 806 (+2.04 mW with 44
more middle buffers), and it copied the street buffers 442 times against
272, most copies driving one to three registers (+0.92 mW). Both follow the
placement, not the netlist.

Commits d0d7d4b and 0b6ff3a hold the street buffers while the tree is
built, aim the leaves at 0.11 ns, and let the routed-design repair size
gated leaf buffers up, in six steps along x, for a clock that its pin
buffers leave more than 30 ps late at slow. The leaves then fill to 8 on
every ungated branch (757 of 793 in p2) and the streets get no copies.

.. list-table::
   :header-rows: 1
   :widths: 8 30 16 22 24

   * - Run
     - Netlist and change
     - Power, clock trees (mW)
     - ``clk_core``, ``clk_link`` mean at slow against release 1.1
     - Other
   * - r0
     - release 1.4, none
     - 266.40, 43.66
     - -23, +49 ps
     - repeats close17
   * - p0
     - release 1.4.1, none
     - 269.77, 46.88
     - +48, +11 ps
     - repeats close19
   * - p1
     - release 1.4.1, street hold and slew aim
     - not run
     - +19, +60 ps
     - ``clk_link`` outside the drop-in limit
   * - p2
     - release 1.4.1, with the repair's leaf step
     - 264.62, 42.75
     - +23, +33 ps
     - setup +0.263 ns, hold +0.065 ns, skew 0.431 ns, clock pin slew
       114.6 ps, spares 119.4 and 244.9 um
   * - r3
     - release 1.4, with the change
     - 266.59
     - -31, +41 ps
     - the link step costs about 1.0 mW here

The change evens out the clock-tree power across netlists rather than
saving on every one. DRC and LVS, the bench and the proofs were not run on
p0 to r3, and only the slew aim of 0.11 ns was tried.

Layout runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Run
     - Commit
     - Change
     - Result
   * - t40
     - 52f55fd
     - release 1.4.2's first vote, release 1.4.1's flow
     - 111,347 cells synthesized. Setup +0.260 ns, hold +0.077 ns at the
       final stage; drop-in ``clk_core`` +24 and 0 ps, ``clk_link`` -14
       and -35 ps; power 271.26 mW, clock trees 47.33 mW.
   * - t41
     - 52f55fd
     - with run p2's flow
     - Setup +0.256 ns, hold +0.059 ns; power 265.72 mW, clock trees
       42.45 mW; drop-in failed, ``clk_core`` 60 ps early at slow with
       three pin buffers, the core tree having grown only 119 ps from the
       tree stage.
   * - t42
     - 0b6ff3a
     - the final vote, the flow of d0d7d4b with ``clk_core`` aimed at
       2.385 ns at the tree stage
     - 111,633 cells synthesized. Setup +0.236 ns, hold +0.064 ns at the
       final stage; drop-in passed, ``clk_core`` -20 and -16 ps,
       ``clk_link`` +39 and -21 ps at slow and fast (1,912 of 2,294 gated
       link leaves at ``sg13g2_buf_8``); power 267.20 mW, clock trees
       43.37 mW; spares 241.8 um to a free spare flop. Its views are the
       release's (commit 1b65723).

Against run t40, release 1.4.2 with release 1.4.1's flow, the change takes
4.06 mW off the total and 3.96 mW off the clock trees:

.. code-block:: text

   class             t40 (mW)   t42 (mW)
   clock tree          47.33      43.37
   gated flops         45.91      45.77
   clk_core flops      56.70      56.51
   clk_link flops      20.33      20.60
   combinational       40.25      40.21
   SRAMs               60.56      60.55
   total              271.26     267.20

Release 1.4.2's vote and trim add 1,808 cells to release 1.4.1's
synthesized netlist (111,633 against 109,825): the vote's range compare
and head count for each of its 144 tag and link pairs, its 72 span flops
and the enabled count, and one level comparator on each FIFO, while the
FIFOs' mark comparators go.

The first closing run, close20 on commit 0b6ff3a, was stopped after 31
minutes: its ``rebuilt`` check compared the rebuilt views with release
1.4.1's, since run t42's views were not yet committed. Commit 1b65723 adds
them.
