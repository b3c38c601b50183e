Release 1.3.1 metal-only change
===============================

Release 1.3.1 adds ``STATUS[2]`` (``drained``) and ``REVISION`` at 0x028 to
release 1.3 with spare cells and new wires alone (``doc/plan.rst``, Release
1.3.1 in the metal layers). The change is ``eco/metal_change.tcl``, laid by
the metal-only stage (``flow/metal_eco.tcl``) into release 1.3's final
database at four threads. Release 1.3's database is the one that ``make``
builds from the tree, which repeats closing run close10's exactly (netlist
and SPEF checksums of ``doc/release.rst``, ``make check-base``).

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Step
     - Time
     - Result
   * - RTL patch, specification rows, change file
     - by hand
     - ``eco/rtl.patch`` (register file, package, spare group, top),
       ``doc/interface.rst``, ``eco/metal_change.tcl``
   * - Metal-only stage (``make metal-layout``)
     - 12 s
     - 27 spares taken, 89 pins moved, 68 nets touched, 150 nets rerouted,
       detailed routing 3 s on 4 threads, 0 router markers, 0 of 385,327
       cells moved, added, removed or changed
   * - Final stage on the changed database
     - 18 s
     - extraction and the stage's slack report (table below)
   * - GDS merge and views (``make metal-views``)
     - about 5 min
     - views in ``views/release_1_3_1``
   * - Reference netlist (``make metal-golden``)
     - 5 s
     - release 1.3's synthesized netlist with the change: 33 instances
       rewired, 26 nets added, 4 inverters added
   * - Sign-off ``frozen``, ``equiv``, ``rtl``
     - 166 s, 46 s, 416 s
     - PASS, PASS, PASS (trial runs on the layout of run m4)
   * - Sign-off ``bench``, ``coverage``, ``mutants`` on the patched copy
     - 192 s, 247 s, 613 s
     - PASS, PASS, PASS with survivors 6, 16 and 108

The closing run close13 repeated run m4's layout exactly (the same stage
report and views) and signed it off (``runs/closing_run.rst``); the sign-off
command's frozen check counts 166 nets rerouted, by its own measure, where
the stage counts 150 with changed wires.

Layout runs
-----------

Each run is the metal-only stage and the final stage on release 1.3's
database, judged on the final stage's worst slack of ``clk_core`` at the
slow corner (release 1.3: +0.253 ns in that report, +0.257 ns at sign-off).

.. list-table::
   :header-rows: 1
   :widths: 8 46 12 34

   * - Run
     - Change
     - Setup
     - Cause and next step
   * - m1
     - Decode from release 1.3's own terms (``_031964_``, ``cfg_addr ==
       STATUS``, and ``_014196_``, ``cfg_addr[11:6] == 0``), ORs at the read
       data register's D pins, each spare nearest its pins
     - -1.028 ns, 25 endpoints
     - The stage put the revision decode 430 um from ``_014196_``, whose
       ``sg13g2_nor2_1`` lies on the read data's critical path: its load rose
       from 0.013 to 0.101 pF and its delay to 1.06 ns.
   * - m2
     - The two taps of release 1.3's decode on the group beside it
     - +0.013 ns
     - ``_014196_`` at 0.032 pF and ``_031964_`` from 0.054 to 0.073 pF still
       cost 0.4 ns on paths with 0.625 ns of slack, and the OR after
       ``own_rdata[2]``'s weak ``sg13g2_nand4_1`` took 0.41 ns.
   * - m3
     - New decode from copies of the address bits with 1.1 to 5.4 ns of
       slack; bit 2 at input A of that NAND4 (1.6 ns of slack); bit 0 in
       place of its last AND as an AOI and an inverter
     - +0.096 ns
     - The AOI, 45 um from ``_139622_``'s ``sg13g2_o21ai_1``, slowed that
       gate by 0.18 ns on bit 0's worst path (0.374 ns of slack).
   * - m4
     - Bit 0 at input B1 of ``_139622_`` (0.625 ns of slack), as a mux that
       ANDs it with the revision select's complement; two spare buffers on
       the nets south, placed last so that each lies between its driver and
       its loads
     - +0.246 ns
     - Kept. Hold at fast is unchanged (+0.081 ns ``clk_core``, +0.057 ns
       ``clk_link``).

Before run m1 the stage refused the drained flop at 586 um from its pins,
beyond the change file's reach of 440 um: it counted the drain state's net
by its driver, a millimetre away in the aligner. The stage now counts an
input net by its pin nearest the cell's other pins (commit 506f06d). A
trial of m4 with the buffers placed before the gates at the register
refused ``status_bit2`` at 663.7 um, since the buffer it reads then lay at
the decode.

Timing of the final stage, release 1.3 against release 1.3.1 (run m4):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup at slow, 1.3
     - Setup at slow, 1.3.1
     - Hold at fast, 1.3
     - Hold at fast, 1.3.1
   * - ``clk_core``
     - +0.253 ns
     - +0.246 ns
     - +0.081 ns
     - +0.081 ns
   * - ``clk_link``
     - +0.425 ns
     - +0.425 ns
     - +0.057 ns
     - +0.057 ns
   * - ``clk_ahb``
     - +6.400 ns
     - +6.400 ns
     - +0.137 ns
     - +0.137 ns

Spare cells taken
-----------------

From ``build/merger_1_3_1/metal_eco/spares.txt`` of run m4, each spare with
the nets on its pins after the change (the output last). The flop keeps its
scan input and its place on its chain (``_001606_`` drives the next flop's
scan input), and its reset pin moves from its group's tie cell to the core
reset net ``net127940``.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Change
     - Spare
     - Nets
   * - drained_write
     - ``g_spare[141].u_group.u_a21oi_0``
     - A1 ``_049257_``, A2 ``_049259_``, B1 ``net110723``, Y ``drained_write_n``
   * - drained_enable
     - ``g_spare[141].u_group.u_nand2_1``
     - A ``drained_write_n``, B ``net127940``, Y ``drained_enable``
   * - drained
     - ``g_spare_core[17].u_group.g_flops.g_flop[0].u_flop``
     - D ``net110723``, Q ``_001606_`` (``drained``), RESET_B ``net127940``;
       its gate ``g_spare_core[17].u_group.g_flops.u_gate.u_cell`` GATE
       ``drained_enable``
   * - high_a
     - ``g_spare[141].u_group.u_nor2_0``
     - A ``net119956``, B ``net119955``, Y ``high_a``
   * - high_b
     - ``g_spare_core[17].u_group.u_nor2_0``
     - A ``net128327``, B ``net119970``, Y ``high_b``
   * - high_c
     - ``g_spare_core[17].u_group.u_and2_0``
     - A ``high_a``, B ``high_b``, X ``high_c``
   * - high_d
     - ``g_spare[141].u_group.u_and2_0``
     - A ``_012985_``, B ``_012982_``, X ``high_d``
   * - high_zero
     - ``g_spare[61].u_group.u_and2_0``
     - A ``high_c``, B ``high_d``, X ``high_zero``
   * - high_read
     - ``g_spare_core[17].u_group.u_nand2_1``
     - A ``high_zero``, B ``u_bridge.cfg_re``, Y ``high_read_n``
   * - revision_a
     - ``g_spare_core[16].u_group.u_and2_0``
     - A ``net119967``, B ``net119960``, X ``revision_a``
   * - revision_b
     - ``g_spare[61].u_group.u_nor2_0``
     - A ``net119966``, B ``net111850``, Y ``revision_b``
   * - revision_low
     - ``g_spare[141].u_group.u_nand2_0``
     - A ``revision_a``, B ``revision_b``, Y ``revision_low_n``
   * - status_a
     - ``g_spare[146].u_group.u_and2_0``
     - A ``net119965``, B ``net111850``, X ``status_a``
   * - status_b
     - ``g_spare_core[17].u_group.u_a21oi_0``
     - A1 and A2 ``net119967``, B1 ``net119961``, Y ``status_b``
   * - status_low
     - ``g_spare[146].u_group.u_nand2_0``
     - A ``status_a``, B ``status_b``, Y ``status_low_n``
   * - revision_select
     - ``g_spare[61].u_group.u_a21oi_0``
     - A1 and A2 ``high_read_n``, B1 ``revision_low_n``, Y ``revision_select``
   * - revision_select_n
     - ``g_spare_core[17].u_group.u_or2_0``
     - A ``high_read_n``, B ``revision_low_n``, X ``revision_select_n``
   * - revision_bit0
     - ``g_spare[141].u_group.u_mux2_0``
     - A0 and S ``revision_select_n``, A1 ``_068588_``, X ``read_term_0``
       (to ``_139622_/B1``)
   * - status_select
     - ``g_spare[146].u_group.u_or2_0``
     - A ``high_read_n``, B ``status_low_n``, X ``status_select_n``
   * - status_drained_any
     - ``g_spare_core[16].u_group.u_nor2_0``
     - A ``drained``, B ``net110723``, Y ``status_drained_n``
   * - status_drained
     - ``g_spare[90].u_group.u_or2_0``
     - A ``status_select_n``, B ``status_drained_n``, X ``status_clear_n``
   * - status_bit2
     - ``g_spare[117].u_group.u_and2_0``
     - A ``net116541``, B ``status_bit2_n``, X ``read_cone_2`` (to
       ``_139478_/A``)
   * - revision_bit8
     - ``g_spare[109].u_group.u_or2_0``
     - A ``_068621_``, B ``revision_read``, X ``read_next_8`` (to
       ``u_regfile.own_rdata[8]``)
   * - revision_bit9
     - ``g_spare[109].u_group.u_mux2_0``
     - A0 ``_068624_``, A1 and S ``revision_read``, X ``read_next_9`` (to
       ``u_regfile.own_rdata[9]``)
   * - revision_bit16
     - ``g_spare[97].u_group.u_or2_0``
     - A ``_071139_``, B ``revision_read``, X ``read_next_16`` (to
       ``u_regfile.own_rdata[16]``)
   * - revision_drive
     - ``g_spare_core[14].u_group.u_buf_0``
     - A ``revision_select``, X ``revision_read``
   * - status_drive
     - ``g_spare_core[15].u_group.u_buf_0``
     - A ``status_clear_n``, X ``status_bit2_n``

.. image:: metal_release_1_3_1.png
   :width: 360

The picture (``make metal-picture``) shows the register file's part of the
die, x 850 to 1500 um and y 200 to 1650 um: the spares taken in orange, a
line from each to every other pin of its nets, the free spare groups in
blue (plain), red (``clk_core`` flops) and green (``clk_link`` flops).

Proofs
------

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Proof
     - Verdict
     - What it showed
   * - Sign-off ``equiv``, layout against a fresh synthesis of release
       1.3.1's RTL
     - ERROR, 101 s
     - One register undecided, ``u_back.u_station_0.g_lane[0].u_lane.product_phi[4]``:
       the fresh synthesis restructures logic outside the change (977,618
       lines of difference to release 1.3's netlist), and ``patience = 4``
       left it undecided too.
   * - The same against the reference netlist of ``eco/golden.py``, nets
       taken back by name
     - FAIL, NOT-EQUIVALENT
     - ``own_rdata[0]``, 2, 8, 9 and 16 differ: the layout's repair put
       inverter pairs on ``cfg_addr[3]``'s copies, so ``_012979_`` keeps its
       name and driver but carries the complement of release 1.3's net.
   * - The same, nets taken back by function
     - PASS, 46 s
     - Every register and output.
   * - Sign-off ``rtl``, layout against release 1.3.1's RTL
     - PASS, 416 s
     - The spare flop paired with ``u_regfile.drained``. 663 of 98,271
       points rest on 20,000 random cycles, as in release 1.3.
   * - ``make metal-equiv-rtl``: release 1.3.1's synthesized netlist against
       release 1.3's RTL with ``STATUS[2]`` and REVISION's four set bits read
       as x (``eco/open_reads.patch``)
     - EQUIVALENT, about 1.5 min
     - Release 1.3.1 equals release 1.3 apart from the two new read values,
       under ``golden_x: dont_care``, ``race: hold`` and scan held off.
   * - Release 1.3's synthesized netlist against release 1.3.1's RTL
     - NOT-EQUIVALENT, 4 min
     - ``own_rdata[0]``, 8, 9 and 16 differ, as they must.
   * - The equivalence tool, the reference netlist against release 1.3.1's
       RTL
     - INCONCLUSIVE, 15 min
     - Not kept. With release 1.3's synthesis hints, 7,173 registers found
       no partner and ``u_regfile.drained`` none among them; with the flop
       given the RTL register's name and both synthesis hints, the tool
       paired it but left the clock of its gate as a suspect. The sign-off
       command's ``rtl`` check, which pairs them, stands for this proof.

Testbench
---------

``eco/bench.patch`` changes the locked testbench and model in release
1.3.1's copy only. The model predicts ``STATUS[2]`` and REVISION. The new
test ``drained`` covers the change's cases: a drain that sets the bit and a
read after the hold is cleared, a new hold write that clears it, a hold
write against an active drain, reads in each of the first four cycles of a
drain (0x6 in each), a core reset of 80 ns in traffic and with the links
stopped (first served read 0x1), a link reset of 30 ns in a drain (0x7 in
the first cycle after it), an AHB reset, and REVISION read and written. The
cases that only ``tests/merger_extra_tb.sv`` held are tests of the bench
(``acquire_each``, ``readout_delay``, ``ahb_resets``, ``report_resets``), run
after the locked test of the same entry, since the sign-off command takes at
most 12 runs. ``report_resets`` keeps sending records with tag errors
through the core reset, the check that the extra testbench had narrowed,
and counts them by the specification's exact sentence: 144 links with such
records and 36 without over the sweep. The scoreboard finds a streamed
crossing as the one that a model numbers next after the last one streamed,
with the tag and then the hit words choosing among candidates. The
properties of ``STATUS.drained`` are assertions on completed AHB accesses in
``tb/merger_props.sv``.

Checks of the locked testbench whose expected value the change alters
(line numbers in the locked ``tb/merger_tb.sv``): 265 (a tag error counts
from the third link edge after ``rst_core_n`` rises), 489 to 500 (the
scoreboard's search), 909 (``STATUS[31:3]`` zero and ``STATUS[2]`` as the
models give it), 1943 (``STATUS`` 0x4 after the drains of ``mask``), 2192 and
2220 (0x6 in a drain), 2203 (0x7 after a link reset in a drain), 2233 (0x0
after a core reset, now with bit 2), 2638 and 2648 (three status bits), 2731,
2733, 2940 and 3256 (0x4 where a drain came first), 2829 (bit 2 set whenever
a crossing was dropped), 2930, 2937, 3019 and 3253 (0x6), and 3110 (the
unmapped address 0x02C in place of 0x028), and ``model/merger_model.sv``
921 (``status()`` returns three bits).

On release 1.3.1's RTL every run passed in the simulator and in the sign-off
command's Verilator run (17 of 17 items, 48 s of runs). On release 1.3's RTL
the new checks fail as they should: ``drained`` with 51 failed checks and 42
property failures (REVISION reads 0, reads in a drain 0x2, after it 0x0),
``ahb_resets`` at 0x028, and ``backtoback``, ``stop``, ``mask`` and ``resets``
through the altered lines and the properties. Mutants 23, 99 and 102, which
survived release 1.3's locked bench, are caught by the patched bench. The
sign-off command's mutation run on the patched copy left 6, 16 and 108, as
in release 1.3 (``runs/mutants.rst``).

Gate-level runs on the changed netlist: ``make scan-sim`` (32 chains, the
taken flop on its chain), ``make four-state`` (7 of 7), and ``make
reset-start`` (``tests/reset_start_tb.sv``): each reset released alone in
turn and all three together, from all ones and from two random starts, with
the resets low from time zero and reads of ``STATUS`` and REVISION in the
first cycles that the bridge serves, 12 of 12 runs passed. On release 1.3's
netlist the same test fails on REVISION. A netlist with the reset term taken
out of the spare gate's enable also passed four random starts: the kit's
flop model clears on any input change while its reset is low, so the runs
do not show the case that the reset term covers. The term is in the netlist
and in the proofs.

What was left open
------------------

- The equivalence tool's own proof of the changed netlist against release
  1.3.1's RTL ended INCONCLUSIVE (table above); the sign-off command's
  ``rtl`` check proves it.
- A ``clk_core`` register in the link band lies up to 904.9 um from a free
  ``clk_core`` spare flop, 1,346 of them beyond 440 um (``doc/plan.rst``).
- The gate-level reset runs cannot tell a spare gate without the reset term
  from one with it.
