golden1: the golden netlist of release 1.1
==========================================

Sign-off's ``equiv`` check compares release 1.1's final netlist with the
netlist that ``files.synth`` names. In run close3 that was the whole flat
synthesis of the patched copy, and the check failed on one register outside
the change:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 425 s
           error registers: 1 of 31337 registers' next states are undecided: u_back.u_station_2.g_lane[0].u_lane.product_phi[4]

The resynthesis maps station 2's lane 0 multiplier in 158 cells, release
1.0's synthesis and the final layout in 161, and the engine stops at its
conflict limit between the two structures. The final netlist keeps release
1.0's multiplier, so the reference that it is compared with should keep it
too.

Fix
---

``files.synth`` of ``signoff/merger_eco.toml`` now names a golden netlist,
``build/merger_eco/golden/merger.v``, made as for any functional ECO by
``make eco-golden`` (``eco/golden.py``):

1. Every cone root of the resynthesis (register, clock gate and single-bit
   macro input pins, output ports) is compared with release 1.0's synthesized netlist by
   the random words of ``eco/cones.py``, the same code that finds the layout
   patch, here against the synthesized netlist instead of the final one.
2. Release 1.0's synthesized netlist gets the added register, and each
   changed root is connected to its cone from the resynthesis. A net of
   release 1.0 is reused where the words show the same function, never in a
   cone that reads the added register. The added register's clock and reset
   come from their own cones, since no layout step connects them here.
3. Cells of release 1.0 that then drive nothing are removed, round by round.
   Nets on the SRAMs' bus pins count as loads, because the cone reader does
   not read those pins.
4. The written netlist is read back, and every root must have the
   resynthesis's word, or the script fails.

The layout patch (``build/merger_eco/eco/patch.tcl``) is unchanged: the
cone comparison was split into functions that both scripts call, and the
patch and report written after the split are byte for byte those of close3.

Why it is sound
---------------

- Logic outside the change is release 1.0's synthesized netlist, which
  release 1.0's sign-off (close3, SIGNOFF PASS) proved equal to release
  1.0's final layout. The ECO keeps that layout but for the patch.
- The changed logic is taken from the synthesis of the patched copy, which
  runs release 1.0's script, constraints and settings.
- The random words only choose which cones are taken. The equivalence tool
  proves the whole golden netlist equal to release 1.1's RTL, as a step of
  ``make eco-checks``, and a wrong choice fails that proof (see Bad input).
- Sign-off's ``equiv`` proves the final netlist equal to the golden
  netlist, and ``rtl`` compares the final netlist with release 1.1's RTL.

The golden netlist
------------------

From ``build/merger_eco/golden/golden.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells of release 1.0's synthesized netlist
     - 114,406
   * - Cells of the resynthesis
     - 114,710
   * - Changed roots
     - 6
   * - Added registers
     - 1 (``u_aligner.draining``)
   * - Cells taken from the resynthesis
     - 84
   * - Nets of release 1.0 reused
     - 113
   * - Cells of release 1.0 removed
     - 10
   * - Cells of the golden netlist
     - 114,481

The changed roots are the D inputs of ``u_aligner.hold_sampled``,
``u_aligner.crossing_valid`` and ``u_regfile.own_rdata[1]``, and the clock,
reset and D inputs of the added ``u_aligner.draining``, the same six that
the layout patch found. The removed cells are the nine that the layout ECO
removes, which computed only the old read data bit 1, and ``_134267_``, an
inverter that fed only one of them. In the final layout that inverter also
drives repair inverters, so the layout ECO keeps it.

Results
-------

The proof is the step ``equiv EQ_NETLIST=build/merger_eco/golden/merger.v
EQ_NAME=equiv_golden`` of ``make eco-checks`` with ``THREADS=6``, run alone.
It ended EQUIVALENT (exit 0) in 50 s (147 s of CPU, 3.7 GB), with
``scan_en`` held at 0, 5,241 compare points, 561 outputs and 3,696 SRAM pin
bits compared, and the twelve SRAMs compared at their pins. The stages of
the resynthesis are given as hints, and the report shows that the proof did
not need them.

Sign-off's checks ran as ``signoff run signoff/merger_eco.toml --only
equiv,rtl,size --out build/signoff/eco_equiv1 -j 6`` on the close3 build,
with the row of ``signoff/pending`` removed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 14 s
           note: the design has 107663 of the 220000 cells planned
   PASS  equiv        6 of 6 items passed, 51 s
   PASS  rtl          7 of 7 items passed, 408 s
           note: not a full proof: 713 of 98268 compare points rest on 20000 random cycles (g_link[16].u_fifo.read_pointer_gray[0], u_aligner.crossing_valid, u_aligner.expected[0] and 710 more)
   SIGNOFF PARTIAL merger-eco (not signed off): 3 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - Check
     - close3 (resynthesis as ``files.synth``)
     - golden1 (golden netlist)
   * - equiv
     - 5 of 6, 1 register undecided, 425 s
     - 6 of 6, 51 s
   * - rtl
     - 7 of 7, 868 s
     - 7 of 7, 408 s
   * - ``synth_cells``
     - 114,698
     - 114,469

The ``rtl`` note on random cycles was there in close3 as well. The gate
simulation also reads ``files.synth``, so it was run on its own afterwards
(``--only gatesim --out build/signoff/eco_gatesim1 -j 6``):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 250 s

Bad input
---------

A copy of the golden netlist with one changed cone left out, the D input
of ``u_aligner.hold_sampled`` connected back to release 1.0's net
(``u_regfile.hold``), was run through the same proof step (folder
``equiv_golden_bad``, removed afterwards). It ended not equivalent (exit 1)
after 2 min 43 s, with its first difference at the output
``ahb_hrdata[0]``.

The script's read-back check (step 4) was run on a copy of release 1.0's
synthesized netlist in which the net ``_001667_`` (the D input of
``u_back.u_readout.ro_hit[0]``) was renamed ``eco__008218_``, the name that
the script gives to a net of the new cones. The golden netlist then has
two drivers on that net, and the script exits 1:

.. code-block:: text

   golden: the written netlist differs from the new one: 114481 cells against 114481, roots [('u_back.u_readout.ro_hit[0]$_DFF_PP0_', 'D')], registers [] missing

Not done
--------

- The cone reader of ``eco/cones.py`` does not read bus pins, which the
  synthesized netlists write for the SRAMs' address, data and mask buses.
  Those pins are no roots of the comparison, and the SRAMs' read data takes
  the word 0. The proof compares the SRAMs at their pins, so a change there
  would fail it. The reader was left as it is, because a change to it can
  change the layout patch.
- The whole of ``make eco-checks`` was not run, only its new step, and the
  ECO's other sign-off checks were not run again on this configuration.
