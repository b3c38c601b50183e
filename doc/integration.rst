Merger integration notes
========================

The merger block is one hardened level, ``merger``, in IHP SG13G2. Its outline
is an L: a 3,010 um by 3,010 um bounding box with the north-east quarter
notched out, so the die runs from (0, 0) to (3,010, 1,505) and from (0, 1,505)
to (1,505, 3,010) um, and the notch's inner corner stands at (1,505, 1,505).
The pattern unit sits in that notch against the readout pins. The core lies
20 um inside every edge, notch included. The outline was frozen at RTL
freeze, and the cells took 60.2% of the L-shaped core at the start of
placement. The sizes are derived in the plan (``plan.rst``), and the port
behaviour is specified in the interface specification (``interface.rst``).
These notes give what you need to place the block in the chip and connect
it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period in ``func``
     - Pin
   * - ``clk_core``
     - 6.666 ns (150 MHz)
     - south edge at x = 1,504.80 um, below the inner corner, Metal4
   * - ``clk_link``
     - 6.237 ns (160.32 MHz)
     - west edge at y = 1,506.12 um, Metal5 track 3,586
   * - ``clk_ahb``
     - 20 ns (50 MHz)
     - south edge at x = 1,012.32 um, Metal4

The three clocks are mutually asynchronous, and the block synchronizes every
crossing between them itself. The function holds for ``clk_core`` from 148.5
to 165 MHz at any phase (``doc/interface.rst``, Clock range), but the layout
of release 1.3.1 is timed at 150 MHz only, with +0.250 ns of setup slack at
the slow corner, so drive it between 148.5 and 150 MHz. Each
clock pin drives a root buffer beside it.
Route your clock nets to these pins on Metal4 and Metal5 only, as the yield
rules require of every clock trunk.

The insertion delay from each clock pin to the block's registers, and the
skew among them, were measured by ``make clock-report`` on the routed layout
of the closing run with extracted parasitics at each corner. The same
figures hold in ``func`` and ``shift``. Balance your own tree to the mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Slow: insertion, mean
     - Slow: skew
     - Fast: insertion, mean
     - Fast: skew
   * - ``clk_core``
     - 14,810
     - 2.347 to 2.813 ns, 2.489 ns
     - 0.466 ns
     - 1.019 to 1.256 ns, 1.085 ns
     - 0.237 ns
   * - ``clk_link``
     - 16,648
     - 1.762 to 2.050 ns, 1.901 ns
     - 0.287 ns
     - 0.733 to 0.878 ns, 0.805 ns
     - 0.145 ns
   * - ``clk_ahb``
     - 87
     - 0.487 to 0.492 ns, 0.490 ns
     - 0.005 ns
     - 0.209 to 0.216 ns, 0.212 ns
     - 0.007 ns

These are release 1.3's figures, from the closing run close10; the 208
spare flops are among the registers. Release 1.1's means were 2.504 and
1.103 ns for ``clk_core`` and 1.898 and 0.834 ns for ``clk_link`` at slow
and fast, so a chip tree balanced to release 1.1 stays within 29 ps of
release 1.3's means (release 1.2: within 17 ps). The typical corner was not
measured by the clock report. Its figures lie between these and are carried
in the typical timing model. The bank macros are clocked from the subtrees
of their streets, ahead of their read capture flops, and are not among the
registers above.

Resets
------

The three resets are active low. Assert them asynchronously, in any order and
at any time. The block releases each one through a two-stage synchronizer in
its own clock, and passes it through another one wherever a second domain must
see it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks running during the reset
   * - ``rst_link_n``
     - 30 ns
     - ``clk_link`` and ``clk_core``
   * - ``rst_core_n``
     - 80 ns
     - all three
   * - ``rst_ahb_n``
     - 80 ns
     - ``clk_ahb`` and ``clk_core``

What each reset clears:

- ``rst_link_n`` clears the link receivers and their tag state, both sides of
  the deskew FIFOs, the aligner's expected tag, link states and aligned
  register (the aligner then acquires again), and the forward pipes. Issued
  crossings, the banks, the readout and the registers stay.
- ``rst_core_n`` clears the FIFOs' read and write sides, the aligner,
  allocators, lanes, selectors, bank sequencers, the readout, the crossing
  number, every register and counter, and the bridge's handshake. The link
  receivers, the forward pipes and the SRAM contents stay.
- ``rst_ahb_n`` clears the bridge and its handshake on both sides.

A reset of one domain alone is allowed in traffic. Its effect on the other
domains, and when the links and the AHB port accept transfers again after it,
are given in the interface specification, section Resets. ``rst_link_n`` does
not interrupt the readout.

Pins
----

The die is 3,010 um square with the north-east 1,505 um square notched out,
so the inner corner of the notch is at (1,505, 1,505) um from the die's
lower-left corner. Pins on vertical edges use Metal3, and pins on horizontal
edges use Metal2 and Metal4 in turn, except for the clock pins above. The
table lists each edge's ports in the order in which they are placed, evenly
spaced, with the centres of the first and last pin. The pins are 0.2 um wide
and 0.72 um long. The exact position of every pin shape, with its edge,
layer and width, is in ``views/merger_pins.csv``, which you can read into
the chip floorplan, and ``pin_order.rst`` lists it by bus.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - First and last pin
     - Pins
   * - west, north to south
     - links 0 to 17, each as ``lnk_sof[i]`` then ``lnk_data[16i+15]`` down
       to ``lnk_data[16i]``
     - y = 2,967.72 to 1,517.46 um
     - 306
   * -
     - ``clk_link``, ``rst_link_n``
     - y = 1,506.12 and 1,499.82 um
     - 2
   * -
     - links 18 to 35, in the same form
     - y = 1,492.68 to 42.42 um
     - 306
   * - vertical inner edge of the notch, northward
     - ``ro_valid``, ``ro_hit[1:0]``, ``ro_tag[3:0]``, ``ro_data[0]`` to
       ``ro_data[191]`` (banks 0 to 5), at a 2 um pitch
     - y = 1,546.02 to 1,942.08 um
     - 199
   * - horizontal inner edge of the notch, eastward
     - ``ro_data[192]`` to ``ro_data[383]`` (banks 6 to 11), at a 2 um pitch
     - x = 1,546.08 to 1,928.16 um
     - 192
   * - south, west to east
     - ``fwd_data[16j]`` to ``fwd_data[16j+15]`` then ``fwd_sof[j]`` for
       j = 0 to 7
     - x = 42.24 to 660.00 um
     - 136
   * -
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[31]``,
       ``scan_out[0]`` to ``scan_out[31]``
     - x = 724.32 to 961.44 um
     - 66
   * -
     - ``clk_ahb``, ``rst_ahb_n``
     - x = 1,012.32 and 1,018.56 um
     - 2
   * -
     - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``,
       ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``, each
       bus from bit 0
     - x = 1,025.76 to 1,482.72 um
     - 93
   * -
     - ``clk_core``, ``rst_core_n``
     - x = 1,504.80 and 1,510.08 um
     - 2

Bank ``b`` drives ``ro_data[32b+31:32b]``, and link ``i`` arrives on
``lnk_data[16i+15:16i]``. The east part of the south edge and the outer
edges of the notch carry no pins.

Port timing
-----------

The block is timed with these external delays and boundary conditions in
``func``. Each budget counts from the mean clock arrival at the block's port
registers, and every output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Driver
     - Load
   * - ``lnk_*``
     - ``clk_link``
     - 2.8 ns in
     - ``sg13g2_buf_4``
     -
   * - ``ro_*``
     - ``clk_core``
     - 2.7 ns out
     -
     - 10 fF
   * - ``fwd_*``
     - ``clk_link``
     - 3.1 ns out
     -
     - 20 fF
   * - ``ahb_*``
     - ``clk_ahb``
     - 11 ns in and out
     - ``sg13g2_buf_4``
     - 20 fF

The forward outputs show each edge link's words exactly four ``clk_link``
cycles after the block sampled them.

Power and routing over the block
--------------------------------

The block's supply pins are its TopMetal1 straps, VDD and VSS. They run
north to south, 6 um wide and 40 um apart for each net, VSS centred at
x = 27.16 + 40k um and VDD 20 um east of each, each over the full height
of the L where it stands. The block uses Metal1 to Metal5 for signals and
Metal5 and TopMetal1 for its grid. TopMetal2 is left to the chip, both for
your grid and for your signals.

Release 1.3 draws 268.15 mW at the typical corner over the traffic window of
the testbench's workload run (11,987.5 to 21,807.5 ns, from the first
crossing on the links to the end of traffic), of which 47.01 mW is clock
power and 60.56 mW the twelve SRAMs, and 159.91 mW averaged over the whole
run, which is mostly register writes and status reads with no crossing in
flight (closing run close10). Release 1.2 drew 268.29 mW and 159.72 mW, and
release 1.1 305.29 mW on the window and 194.2 mW over the whole
run. The block's own static drop from its TopMetal1 pins at the window's
current is 0.173% (2.08 mV) on the worse rail, in the sign-off command's analysis of
the closing run. Your grid's drop to those pins adds to it.

The block's static IR drop is held to 3% on each rail, measured from its
TopMetal1 pins, and the analysis feeds the block only where the chip grid
meets those pins. It assumes this chip grid:

- Horizontal TopMetal2 straps 10 um wide repeat every 100 um for each net,
  VDD centred at 50 + 100k um from the die's lower edge and VSS 50 um above
  each VDD strap.
- A via array down to TopMetal1 stands wherever such a strap crosses a block
  TopMetal1 strap of the same net, and each of these crossings is a feed
  point.

The feed points are written by ``scripts/feed_points.tcl`` from the routed
database. If your grid differs, the block's IR figures do not hold for it.
Because the drops of the two levels add, your grid must keep its own drop to
the block's pins within the chip's share of the supply budget. The block has
no TopMetal2, so the kit's TM2.bR spacing (5 um between TopMetal2 lines
wider than 5 um that run side by side for more than 50 um) is yours to meet
over the block. The assumed straps keep 40 um between them.

Every fourth Metal5 track outside the block's power straps is kept empty for
the chip's own nets. Metal5 track k lies at y = 0.42k um from the die's lower
edge, and the reserved tracks are those with k mod 4 = 3, at
y = 1.26 + 1.68j um. The LEF leaves a band 0.62 um wide centred on each of
these tracks out of its Metal5 obstruction, wherever the block keeps the
track free, and marks the obstruction with ``DESIGNRULEWIDTH 0.2`` so that
your router spaces its wires as for a minimum-width wire. Your router can
use them across the block. The LEF blocks Metal1 to Metal4 over the L, has
nothing on TopMetal2, and on TopMetal1 has only the supply pins, so
TopMetal1 is open between the straps.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - high to shift, and holds every clock gate open
   * - ``test_mode``
     - high in test, bypasses the reset synchronizers
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - one input and one output for each chain

The block has 32 chains, each within one clock domain. Chain ``i`` runs
from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
   * - 0 to 18
     - ``clk_link``
     - 876 or 877
   * - 19 to 30
     - ``clk_core``
     - 1,234 or 1,235
   * - 31
     - ``clk_ahb``
     - 87

Shift them with all three clock ports at 25 MHz (40 ns) and ``scan_en`` and
``test_mode`` high. Keep both low in functional operation. Every chain ends
on a flop with a reset that is not a synchronizer's first stage and whose
data comes from flops with a reset, so each ``scan_out`` is known after
reset. ``views/merger_scan_chains.txt`` gives each chain's clock, length,
``scan_in`` and ``scan_out`` and its flops in shift order, traced in the
routed netlist, so a tester can be set up from it. The SRAMs are not in the
chains, and their BIST inputs are tied inactive inside the block, so a chip
memory test cannot reach them.

Hand-off views
--------------

``make views`` writes every view from the routed database, and the small ones
are kept in ``views/``. The release notes (``release.rst``) give each one's
size, checksum and the run that made it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``build/merger/views/merger.gds``
     - the routed block, TopMetal2 empty, as passed by DRC and LVS
   * - LEF
     - ``views/merger.lef``
     - L outline, pins, TopMetal1 supply pins, obstructions with the
       reserved Metal5 tracks open
   * - Liberty
     - ``views/merger_slow.lib``, ``merger_typ.lib``, ``merger_fast.lib``
     - timing abstract, one corner per file
   * - netlist
     - ``build/merger/views/merger.v``
     - the routed scan netlist
   * - scan chains
     - ``views/merger_scan_chains.txt``
     - the 32 chains in shift order
   * - SPEF
     - ``build/merger/views/merger_slow.spef`` and the typical and fast ones
     - parasitics of the routed block at each corner
   * - SDC
     - ``views/merger_func.sdc``, ``views/merger_shift.sdc``
     - the block's constraints in each mode, as timed at sign-off
   * - pin order
     - ``views/merger_pins.csv``
     - every pin shape with its edge, layer, position and width
   * - conformance report
     - ``views/merger_conformance.txt``
     - clock trunk layers, cell padding, reserved Metal5 tracks and
       TopMetal2, read from the routed database

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM model
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

The kit's only fast SRAM model is at -55 C, so the fast view combines it with
cells at -40 C.

Using the timing abstract
-------------------------

Load one corner's Liberty file for the block in each timing session of the
chip, with your own clocks, port environment and parasitics for the wires
outside the block. Each model was written in a session with only its corner
loaded, from the functional SDC without its port environment (no driving
cells, loads or external delays), so its arcs do not count a driver that
the chip does not have. The block's 5% derates are in its setup and hold
values but not in its delay arcs, so derate those arcs as you derate your
own cells. ``make check-views`` compares each model with static timing of
the routed block with its SPEF, port by port, within 5 ps or 1%.

The model leaves out:

- clock uncertainty, which the chip sets for its own clocks
- the shift mode: ``scan_en`` and ``test_mode`` have no arcs, so time scan
  shift with the netlist and ``views/merger_shift.sdc``
- hold arcs on the resets, which have recovery arcs only: assert and release
  ``rst_*`` as asynchronous inputs
- the AHB inputs that the bridge never reads (``ahb_haddr[1:0]``,
  ``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``), which have no arcs
- the path exceptions given with ``-through`` or ``-to`` inside the block

Release 1.1
-----------

Release 1.1 changes one behaviour: a hold that lasts until any FIFO holds 6
records turns into a drain, in which the aligner keeps deciding and drops
the crossings that it pops, so that the links stay locked through a long
register update (interface specification, section Alignment). Software sees
it in ``STATUS[1]``, which reads 1 while the drain lasts. Read ``STATUS``
before you clear ``CTRL.hold``: a 1 means that crossings were dropped. You no
longer need to mask and unmask every link after a long hold.

The change is an ECO on release 1.0's routed layout, so everything above
holds for both releases: the outline, the pins and their order, the clocks
and their insertion delays, the resets, the power grid and its feed points,
the reserved Metal5 tracks and the scan ports. The ECO adds one register,
``u_aligner.draining``, to the scan chain that runs through
``u_aligner.snap_silent[21]``, which is one flop longer. Use release 1.1's
views, listed in the release notes, in place of release 1.0's: the GDS,
the netlist, the SPEF and the scan chain description change, and the
Liberty files are rebuilt from the new layout.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function at lower power, with
clock gates on the register groups that hold most cycles. Nothing in your
floorplan changes: the outline, the pins and their order, the supply pins
and their feed points, the reserved Metal5 tracks and the scan ports are
release 1.1's, and each clock's mean insertion lies within 17 ps of release
1.1's (table above), so a tree balanced to release 1.1 needs no change. The
block's 689 clock gates each take ``scan_en`` on their test enable, so shift
mode clocks every register, and the 32 chains hold the same 31,337 flops in
a new order. Use release 1.2's views in place of release 1.1's: the GDS, the
netlist, the SPEF, the Liberty files, both SDC files and the scan chain
description change, and the LEF differs from release 1.1's in its antenna
figures only.

Release 1.3
-----------

Release 1.3 is a new layout of release 1.1's function with spare cells in
its base layers, for later changes made in the metal layers alone, and
without the hold multiplexers that release 1.2 kept behind its clock gates.
Nothing in your floorplan changes: the outline, the pins and their order, the
supply pins and their feed points, the reserved Metal5 tracks and the scan
ports are release 1.1's, and each clock's mean insertion lies within 50 ps of
release 1.1's (``make drop-in``). The 32 chains hold 208 more flops, the spare
flops, and the scan chain description counts them. Use release 1.3's views
in place of release 1.2's; the release notes list each view's change.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 with two additions that software sees, made in
the metal and via layers alone. ``STATUS[2]`` (``drained``) reads 1 once a
hold has turned into a drain, and stays 1 after the hold is cleared until the
next write to ``CTRL`` with bit 0 set or a core reset, so you can set a hold,
reload constants, clear the hold and then read whether crossings were
dropped meanwhile. It reads 1 in every read in which ``STATUS[1]`` does.
``REVISION`` at 0x028 reads 0x00010301; release 1.3 and earlier read 0
there, so software can tell the two apart. Nothing else changes at the pins
or in the registers (interface specification, AHB-Lite registers).

Only the Metal1 to Metal5 and Via1 to Via4 masks of the block change. Every
base layer, every cell and its place, the fill, the outline, the pins and
their order, the supply straps on TopMetal1 and the reserved Metal5 tracks
are release 1.3's, so a chip that holds release 1.3 needs no other change.
Use release 1.3.1's views in place of release 1.3's; the release notes list
each view's change. The scan chains are release 1.3's: the flop that holds
``drained`` is a spare flop that keeps its place on its chain.

Release 1.4
-----------

Release 1.4 is a new layout of release 1.3.1's function with five faults
mended, so software sees these changes (interface specification, sections
Link records, Alignment, AHB-Lite registers and Resets):

- A record is discarded and counted in ``LINK_STAT``'s discard field once it
  has waited 218 to 290 ns in its FIFO, so no crossing carries records of
  crossings 16 apart while links deliver within 4 crossings of each other.
  A hold is lossless only if it also ends before its oldest record has
  waited 218 ns, which links that deliver every crossing always meet.
- When most locked links stop, the aligner gives up the crossing that they
  leave open at the tenth stalled decision, counts an unlock on every
  locked link and acquires again (``STATUS[0]`` reads 1), where release
  1.3.1 could stay locked.
- A link reset alone never starts a drain, and a read that ends OKAY around
  a core reset returns the register's value.
- ``REVISION`` reads 0x00010400.

The outline, the pins and their order, the supply pins and their feed
points, the reserved Metal5 tracks and the scan ports are release 1.1's,
and each clock's mean insertion lies within 50 ps of release 1.1's (``make
drop-in``). Every cell and its place differ from release 1.3.1, so the
release needs a full mask set. Use release 1.4's views in place of release
1.3.1's. The scan chains hold 736 more flops than release 1.3's, and each
bank street's flops now form one run of a chain.

Release 1.4.2
-------------

Release 1.4.2 is a new layout of release 1.4's function with its
acquisition mended, so software sees these changes (interface
specification, sections Link records and Alignment):

- While the aligner acquires, each enabled link keeps its newest 3 records:
  it discards a head at 4 records before each decision (5 in the decision
  phase) and counts it in ``LINK_STAT``'s discard field, except for the
  heads that a running vote counted. A link on time, or up to 2 crossings
  early, keeps its record of the first crossing and of every one after it.
- The vote counts each link for its head and the records behind it, and
  takes the crossing that the most heads show among those that half the
  enabled links hold. When half the enabled links deliver every crossing,
  they lock at most 107 ns after the record that completes the half
  becomes visible, where release 1.4 could stay unlocked while every link
  delivered, and links that held that crossing behind older records lock
  within 148 ns.
- A vote that locks no link, which only a hold during the vote can cause,
  leaves the aligner acquiring.
- ``REVISION`` reads 0x00010402. Release 1.4.1 (0x00010401) was laid out
  but never signed off, and release 1.4.2 replaces it.

The outline, the pins and their order, the supply pins and their feed
points, the reserved Metal5 tracks and the scan ports are release 1.1's,
and each clock's mean insertion lies within 50 ps of release 1.1's (``make
drop-in``). Every cell and its place differ from release 1.4, so the
release needs a full mask set. Release 1.4.2 is signed off only once its
release run has passed (``doc/release.rst``). Until then, release 1.4's
views in ``views/release_1_4`` are the signed-off ones.

Metal-only changes
------------------

The block holds 208 groups of spare cells, placed so that every cell lies
within 150 um of a spare cell and within 300 um of a spare flop
(``doc/plan.rst``, Spare cells): 2,288 gates of eleven kinds, and 208 scan
flops in groups of four behind a spare clock gate each, 128 on ``clk_core``
and 80 on ``clk_link``, all free in release 1.4.2. A functional change that fits into them can be made
in the metal and via layers alone, with every base layer, the outline and
the pins unchanged.

To ask for one, give the block owner the change as RTL against the release
that you hold, the release's name, and the date by which you need new views.
The block owner maps the change onto the nearest free spare cells with the
layout's metal-only stage (``make metal-eco``) on that release's routed
database, signs the block off again with sign-off's frozen check holding the
base layers, pins and outline, and hands back the GDS, netlist, SPEF, Liberty
files and SDC of the new revision. Only the metal and via masks of the block
change. A change that needs more cells of one kind than lie within reach of
its logic, a flop on a clock other than ``clk_core`` or ``clk_link``, or two
different enables on the four flops of one group cannot be made in metal.

Known limits
------------

- The SRAMs are not in the scan chains, and their BIST inputs are tied
  inactive, so the chip's memory test cannot reach them.
- The IR figures hold only for a chip grid like the one assumed above.
- A link more than 2 crossings earlier than the others can drop records
  while the aligner acquires, and a link 3 or more crossings early that is
  unmasked while the locked links drain a backlog loses records until the
  backlog has drained (interface specification, section Alignment).
- Release 1.0's setup slack of ``clk_core`` at the slow corner is
  +0.201 ns, on the paths from the aligned crossing register into station
  2's allocator.
- The fast views combine cells at -40 C with the SRAM at -55 C.
- Release 1.1: a hold is lossless only while the aligner tracks. A hold set
  during an acquisition, or beside a link that is not locked, can drop
  records even when it ends below the drain level (interface
  specification, section Alignment).
- Release 1.1's setup slack of ``clk_core`` at the slow corner is
  +0.172 ns, on the drain path from link 32's FIFO into
  ``u_aligner.draining``. Release 1.2's is +0.280 ns, and release 1.3's
  +0.257 ns.
