eco1 to eco5: the release 1.1 layout ECO
========================================

Release 1.1 adds the hold drain to release 1.0's routed layout as a
functional ECO (``make eco``). Synthesis of the patched copy gives 114,710
cells against release 1.0's 114,394, but ``eco/cones.py`` finds only six
cone roots that differ from the final layout's netlist: the D inputs of
``u_aligner.hold_sampled``, ``u_aligner.crossing_valid`` and
``u_regfile.own_rdata[1]``, and the added register ``u_aligner.draining``.
Reusing each net of the layout that computes the same function, the patch
was 56 gates and one register in runs eco1 to eco6, and 80 gates from eco7
on (see Sign-off of the ECO). The ECO stage was developed in runs eco1 to eco5
on the database of run close2, and then run by make on a rebuild of release
1.0 (runs eco6 and eco7), whose netlist is byte for byte close2's.

Cause
-----

The drain starts when any of the 36 FIFOs holds 6 records. The FIFOs' read
sides lie along the west edge, from y = 64 um (link 35) to y = 2,835 um
(link 0), and the aligner's registers near (630, 1,480) um. The patch is
therefore a 36-input OR tree whose leaves span 2.8 mm, and its paths end at
the two registers that take it, ``hold_sampled`` and ``draining``. In eco1
the tree's gates, as synthesized, sat at the mean of their nets' pins and
drove their wires unbuffered:

.. code-block:: text

   3  0.104  1.340  1.100   5.343 ^ _134793_/Y (sg13g2_xnor2_1)
   1  0.165  1.673  1.933   7.275 v eco__133076_/Y (sg13g2_nand2_1)
   1  0.048  0.300  0.935   8.210 v eco__162920_/X (sg13g2_or4_1)
   1  0.041  1.131  1.023   9.234 ^ eco__163505_/Y (sg13g2_nor4_1)
   2  0.096  1.782  1.858  11.092 v eco__163507_/Y (sg13g2_nand4_1)
   1  0.070  1.169  1.508  12.600 ^ eco__163510_/Y (sg13g2_nor2b_1)
                                  -4.425   slack (VIOLATED)

The flow's setup repair on extracted wires left these ends alone: the
router's repair sets ends apart that lie far behind all others, and it
changed nothing on them in eco2 and in two trials with other move sets.

Fixes
-----

Each run kept every cell of release 1.0 in place and unchanged, and the
setup repair open only on the patch's nets.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added
     - clk_core setup, slow (ns)
     - clk_core hold, fast (ns)
   * - eco1
     - the patch's cells as synthesized, at the mean of their nets' pins
     - 57
     - -4.425
     - +0.092
   * - eco2
     - repair on extracted wires, repeaters every 300 um
     - 129
     - -2.574
     - +0.092
   * - eco3
     - the patch's gates one drive step up; repeaters of ``buf_4`` and
       larger every 600 um; each pin placed toward its input's driver or
       its output's loads, not every pin of the net
     - 69
     - -1.447
     - +0.092
   * - eco4
     - each net of release 1.0 that the patch reads goes through a buffer
       beside its driver (84 nets); repeaters every 400 um
     - 179
     - -0.119
     - +0.092
   * - eco5
     - the gates that drive a changed register sit beside it
     - 180
     - +0.154
     - +0.092
   * - eco6
     - eco5 by ``make eco`` on a rebuild of release 1.0
     - 180
     - +0.154
     - +0.092
   * - eco7
     - cones that read the added register copied (80 gates, 9 gates of
       release 1.0 removed); the added register beside ``hold_sampled``
     - 261
     - +0.151
     - +0.092

The slacks are the final stage's, on the flow's extraction. In eco3 a path
of release 1.0 fell to -0.086 ns (into ``u_aligner.station_balance[19]``),
because the patch loaded its net ``_117058_`` with 84 fF; the buffers of
eco4 took that load off every net of release 1.0. The slow corner's worst
path of eco6 is release 1.0's own (+0.155 ns in the final stage of release
1.0), and the drain paths end at +0.278 ns (into ``draining``) and +0.389 ns
(into ``hold_sampled``).

Sign-off of the ECO
-------------------

Run s-eco1, the sign-off command on eco6, failed gatesim, equiv, rtl,
frozen and record, with 26 checks passing (slack, electrical, DRC, LVS,
mutants, coverage among them). The gate simulation of the final netlist
read ``STATUS`` = 0 in a drain (``+test=registers``, ``+test=mask`` and
``+test=stop``), and equiv found ``u_regfile.own_rdata[1]`` unlike the
synthesized netlist. ``eco/cones.py`` had matched a cone that reads the new
drain register with a net of the layout, because the new ``STATUS`` bit is
behind an address decode and the random words showed no difference. Cones
that read an added register are now always copied: the patch grew to 80
gates, and the nine gates of release 1.0 that computed only the old read
data bit 1 are removed. Frozen failed on the added register, which the
configuration now names.

Run eco7 is the ECO after these changes, by ``make eco``: 261 cells added
(80 patch gates, the register, 115 read buffers and 65 repeaters, all named
``eco_*`` but the register), 9 removed, none resized, and no cell of
release 1.0 moved. The added register stands beside ``hold_sampled``, hangs
on the clock leaf ``clknet_leaf_474_clk_core_root131991`` 126 um away, the
nearest with room under the fanout limit of 8, and follows
``u_aligner.snap_tag[84]`` in its scan chain. Both detailed routes took 3 to
4 s, with no router violation. Final stage: clk_core setup +0.151 ns at slow
(release 1.0's own path), hold +0.092 ns at fast; the drain paths end at
+0.181 ns (``draining``) and +0.228 ns (``hold_sampled``). Run s-eco2, the
sign-off command on eco7, passed gatesim (24 of 24), rtl, slack, DRC and LVS
and every other check that it reached, and failed frozen once more, on the
exception ``eco_*``, which matches no change; it was stopped before equiv
to free memory for the closing run. The closing run of release 1.1 is
recorded in ``closing_run.rst``.

The picture below (``make eco-picture``, from the final DEF of the closing
run close3's ECO) shows where the added cells went. Red marks the 261 added
cells, blue the aligner's cells and green the read sides of the 36 FIFOs
(read pointers, write pointer synchronizers, head registers and the event
counters), over release 1.0's placement in grey. The read buffers and the
OR tree follow the FIFO read sides up the west edge, the patch gates and the
drain register sit in the aligner, and the cluster on the right, beside the
register file, holds the 24 gates of the cone of the register file's read
data bit 1 (``u_regfile.own_rdata[1]``), which now also reads the drain
state. The picture spans
x = 162 to 1,440 um and y = 96 to 2,822 um at 4 um a pixel.

.. image:: eco_placement.png
   :alt: Release 1.1's added cells on release 1.0's placement

Not done
--------

- The OR tree keeps synthesis's grouping of the links, which is not by
  place. A tree built by place would shorten the drain paths further.
- The added register's clock leaf is 126 um from it, because every nearer
  leaf has 8 sinks.
