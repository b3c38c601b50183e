x1: parasitics of the flow against sign-off
===========================================

Run full3 ended with one slew miss, at the D pin of
``u_back.u_bank_4.handoff[77]`` (2.752 ns against 2.507 ns at slow). The
routed-design repair had read that wire at 1.77 ns, so every repair in the
flow worked against a lighter model than sign-off's.

Comparison
----------

The flow's extraction of run full3 (``5_route.odb``) and sign-off's slow
parasitics of the same layout were compared net by net. The eight heaviest
nets (sign-off's slow figures):

.. list-table::
   :header-rows: 1

   * - Net
     - Sign-off C (fF)
     - Sign-off R (ohm)
     - Flow before, C
     - Flow before, R
     - Flow after, C
     - Flow after, R
   * - net129647
     - 692.6
     - 3329
     - 603.2
     - 1776
     - 675.3
     - 3360
   * - net113075
     - 580.0
     - 3244
     - 504.0
     - 1427
     - 565.3
     - 3227
   * - net113084
     - 579.4
     - 3598
     - 510.3
     - 1921
     - 569.8
     - 3577
   * - net112738
     - 554.5
     - 2974
     - 478.1
     - 1346
     - 534.9
     - 2966
   * - net119912
     - 550.6
     - 2927
     - 483.9
     - 1552
     - 541.9
     - 2920
   * - net114257
     - 546.2
     - 2900
     - 477.9
     - 1452
     - 533.0
     - 2892
   * - net119843
     - 537.4
     - 2109
     - 468.4
     - 1309
     - 523.9
     - 2101
   * - net112741
     - 535.8
     - 2747
     - 468.7
     - 1386
     - 524.4
     - 2736

Over the 43,237 nets above 10 fF the flow's resistance was a quarter of
sign-off's (median ratio 0.24), and its capacitance 10% lower. After the fix
the median ratios are 0.995 for resistance and 1.011 for capacitance; the
heaviest nets still read 2 to 3% light, which the repair margins cover.

Cause
-----

Two settings differed, neither in the extraction rules, which are the same
file in both.

* Via resistance. The platform's RC script sets Via1 to Via4 at 2 ohms a
  cut, and that value is stored in the database with the technology. The
  kit's LEF gives 20 ohms, which sign-off uses. The handoff wire's segments
  from pin to Metal3 read 4 ohms in the flow and 40 at sign-off, and the
  whole net 80 ohms against 260.
* Corner. Sign-off extracts once and writes the slow corner's capacitance
  12% over the rules and the fast corner's 12% under (``C_UNIT`` 1.12 and
  0.88 in its parasitics files). The flow read the rules' nominal values at
  both corners.

Fix
---

``flow/rc.tcl`` now reads each cut layer's resistance from the technology
LEF, sets it back after the platform's script, and applies the corner
factors to the estimates (``set_layer_rc``, ``set_wire_rc`` with
``-corner``) and to the extraction (``rc_extract`` writes one file for each
corner with its capacitance unit scaled). The repair, final, stage-slack and
view steps use it. On full3's final database the flow then read the handoff
pin at 2.75 ns and setup at +0.039 ns, against sign-off's 2.752 ns and
+0.034 ns.

The routed-design repair's margins came down from 25% (slew) and 20% (load)
to 5% each, since they no longer cover a model error.

Hand-off wires
--------------

The hit registers of the selectors stand beside their stations, because
the keep-three update is a one-cycle loop through them, and the hand-off
registers stand at the bank macros' write pins on the south edge. The wire
between the two is up to about 1 mm. In run full3 the repairs had put one
``sg13g2_buf_2`` (for the load limit) next to hit register 77 of station 1's
selector 1 at (1343, 1294) um, driving 907 um of wire to bank 4's register at
(1682, 727) um, because on the light model that was enough.

The placement stage now puts repeaters (``sg13g2_buf_4``) on the straight
line from each hit register to each of its hand-off registers, one for every
400 um, before the repairs run. This takes the far load off the loop and
keeps the long wire's slew low whatever the repairs read.

Result
------

Run elec1 took the current netlist from the floorplan to the final stage
with both changes (the clock stage's bank grouping, then in development, was
in the same working tree). 476 repeaters went onto the 1,116 hand-off wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - full3 (sign-off)
     - elec1 (flow)
     - elec1 (sign-off, slack and electrical only)
   * - clk_core setup at slow
     - +0.034 ns
     - +0.315 ns
     - +0.302 ns
   * - Hold at fast
     - +0.070 ns
     - +0.051 ns
     - +0.048 ns
   * - Slew, load and fanout misses
     - 1
     - 0
     - 0

The other sign-off checks were not run on elec1.

Setup repair on the extracted wires
-----------------------------------

Run s3 (bank clock subtrees, ``s3_bank_clock.rst``) ended at +0.017 ns.
Its worst path ran from the bridge's ``cfg_addr`` to ``u_back.cfg_rdata``
through the register read multiplexer, with an ``sg13g2_a22oi_1`` driving
91 fF at a slew of 1.2 ns and an ``sg13g2_buf_1`` after it driving 111 fF.
The only setup repair after the tree ran on the global routes, whose
estimate read that path at -1.961 ns, and nothing repaired setup once the
wires were extracted. The repair stage now runs ``repair_timing -setup``
with a 0.15 ns margin on the extracted wires, after the slew and load repair
and before hold. Run m1, the same netlist and flow from the floorplan with
that step and the trunk mend of the routing stages, ended at +0.427 ns
(flow) and +0.075 ns of hold, with a clean conformance report and clock
report.
