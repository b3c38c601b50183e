Merger release notes
====================

Release 1.4.2
-------------

Release 1.4.2 is a new layout of release 1.4's function with its
acquisition mended (``doc/interface.rst``, Alignment, Acquisition;
``doc/plan.rst``, Trim; ``doc/design_review.rst``, Review of the release
1.4.1 amendment). It replaces release 1.4.1 (``REVISION`` 0x00010401), which
was laid out but not signed off.

- Late quorum. When fewer than half of the enabled links delivered first,
  their FIFOs filled and their heads reached the age limit, which took the
  heads that each vote had counted before the vote ended. While the links
  kept delivering into full FIFOs no vote locked a link, and the aligner
  could stay unlocked for microseconds or for good. While the aligner
  acquires, each FIFO now keeps its newest 3 records (4 in the decision
  phase), the others discarded and counted, except the heads that a
  running vote counted. The vote counts each link for its head, the
  records behind it and its next record, and takes the tag that the most
  heads show among the tags that half the enabled links hold, so a late
  quorum votes for the first record of the link that completes it. A vote
  starts only at a decision that begins acquiring with no vote running.
  The links lock at most 16 ``clk_core`` cycles after the record that
  completes the half becomes visible, and links that held ``T`` behind
  older records at most 22.
- First crossings. Every link on one time line, and every link up to 2
  crossings early, keeps its record of the first issued crossing and of
  every one after it, at power-up, after a link reset and after every
  other acquisition.
- Failed vote. A vote that locked no link left the aligner tracking for
  the rest of its decision period, so that heads older than the failed
  vote's tag were discarded. It now leaves the aligner acquiring.
- ``REVISION`` reads 0x00010402.

The testbench and model patch (``eco/bench.patch``) carries release 1.4's
changes, the model's acquisition and four new tests: ``late_quorum`` and
``hold_acquire``, which fail on release 1.4's RTL, and ``one_time_line``
and ``early_link``, which fail on release 1.4.1's, each at 6.060, 6.666 and
6.734 ns. ``report_reset_sweep`` drops records again from links 5 crossings
early, and ``drop_every_link`` holds every link's drop count to the model.
The layout is release 1.4's flow with the tree stage changed: the street
subtrees are held while the tree is built, the leaves aim at a slew of
0.11 ns, and the routed-design repair sizes gated leaf buffers up for a
clock that is still late (``runs/release_1_4_2.rst``).

Its closing run close21 (``runs/closing_run.rst``), ``make signoff`` on a
clean checkout of commit 1b65723, repeated run t42's layout and passed 30
checks of the sign-off command. ``goals`` failed on one item only: the
pending row of release 1.4.1's power miss, under which nothing fails any
more. Power on the traffic window is 267.20 mW against at most 268.65 mW.
Every project check passed. Commit 8a9f59b records close21's figures and
empties ``signoff/pending``; the release run on close21's build at that
commit had not ended when these notes were written, so release 1.4.2 is not
yet signed off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (close17)
     - Release 1.4.2 (close21)
   * - Setup slack at slow, hold at fast
     - +0.198 ns, +0.073 ns
     - +0.225 ns, +0.063 ns
   * - Power on the traffic window (goal at most 268.65 mW)
     - 266.40 mW
     - 267.20 mW
   * - Clock trees, flops, combinational, SRAMs
     - 43.66, 122.55, 39.64, 60.56 mW
     - 43.37, 123.07, 40.21, 60.55 mW
   * - Skew at sign-off, IR
     - 0.332 ns, 0.224%
     - 0.395 ns, 0.183%
   * - Cells synthesized
     - 108,688
     - 111,621
   * - Mean insertion against release 1.1, ``clk_core`` and ``clk_link`` at slow
     - -23 ps, +49 ps
     - -20 ps, +39 ps

Views. ``views/`` holds release 1.4.2's small views (release 1.4's are in
``views/release_1_4``). Checksums of the large views from close21's build:

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``merger.v``
     - 32,050,470
     - 2aff81eee56d929390bd64c7b7206eb7eda3de946be9d2651f7843ea8c86ba7f
   * - ``merger_slow.spef``
     - 311,640,141
     - 206c9d5519422ae5e46e55330bf0723473348043a3d8f6f5d5b36b3401fdd572
   * - ``merger_typ.spef``
     - 311,640,148
     - fbacd2f014c80219d0f301abdd349bc3e90b3ecccb7b64e9d0ef1cb67b60d29a
   * - ``merger_fast.spef``
     - 311,640,156
     - 0c06ce524a28b314b84c31bd6b5279c28193ffe06c524c59289cb7eee7c5dc69
   * - ``merger.gds``
     - 240,371,706
     - 2bb3808b25d0f1c385ee87cdf8e213e1f5e375e6ee947262b0bf58154cf674d8

Open items of release 1.4.2: no SIGNOFF PASS yet (the release run); mutants
6 (the vote's extra tag for a link's next record) and 7 survive without a
better test; the flush of a link that a ``MASK`` write unmasks stops a cycle
before the decision, which no test now shows; the not-fresh discard's count
at a mask write (W5); no bench test for case W2; a vote that a hold covers
ends at the first decision after the hold.

Release 1.4
-----------

Release 1.4 is a new layout of release 1.3.1's function, with five faults of
release 1.3.1 mended (``doc/interface.rst``; ``doc/plan.rst``, Deskew FIFO
and window and Resets; ``doc/design_review.rst``, Review of the release 1.4
amendment):

- Record age. Records that waited in a FIFO for a quorum, or behind a silent
  majority of locked links, were later issued beside records of a crossing
  16 or more later. Every FIFO entry now holds the 8-cycle ``clk_link``
  step of its write, and a head is discarded and counted 218 to 290 ns
  after its write.
- Rule 1. A silent majority beside links that held crossing ``T`` kept the
  aligner locked with no rule to release it, and a silent majority beside a
  delivering minority was never released, because the minority relocked at
  every other decision and cleared rule 1's count. The tenth stalled
  decision in a row now gives up crossing ``T`` and releases every locked
  link.
- Link reset. A link reset alone during a hold started a drain with every
  FIFO empty, when the cleared write pointer met the old read pointer for
  one cycle. The write pointer now keeps its value and the read side empties
  the FIFO up to it.
- Bridge. A core reset in the last two ``clk_ahb`` cycles of a read ended it
  OKAY with data 0. The read data register has no reset now.
- ``REVISION`` reads 0x00010400, and ``STATUS.drained`` is a plain register.

The testbench and model patch (``eco/bench.patch``) carries release
1.3.1's changes, the model's amended rules, and seven new tests: one for
each fault (``age_limit``, ``stall_release``, ``silent_majority``,
``link_reset_hold``, ``core_reset_read``), each seen to fail on release
1.3.1's RTL, ``behind_stop`` for the review's serious case, and
``hold_levels``. The layout is release 1.3's flow with two changes: the scan
chains keep each bank street's flops in one run, which the larger netlist
needed to route the streets' mouths, and the routed-design repair mends the
slew that its own detailed route leaves (``runs/release_1_4.rst``).

It is the layout of the closing run close17 (``runs/closing_run.rst``):
``make signoff`` on a clean checkout of commit d4c50e0, which repeated run
t3's layout. Its sign-off ended SIGNOFF PASS with 31 checks passing,
``lock``, ``rebuilt``, ``goals`` (power 266.40 mW against at most
268.65 mW) and ``faults`` included. Every project check passed except the
gate-level reset runs, whose bench still expected release 1.3.1's
``REVISION``; with that fixed (commit b05993c) they passed 12 of 12 on
close17's build. The release run on that build at commit 0f5bcf0, which
commits close17's ``runs/signoff.csv``, ended with SIGNOFF PASS (32 checks,
``record`` among them). Release 1.4 is rebuilt and signed off at commit
507a773, the last commit whose tree builds it: ``make signoff``, then
``signoff run signoff/merger.toml --release``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3.1 (close15)
     - Release 1.4 (close17)
   * - Setup slack at slow, hold at fast
     - +0.250 ns, +0.054 ns
     - +0.198 ns, +0.073 ns
   * - Power on the traffic window (goal at most 268.65 mW)
     - 268.16 mW
     - 266.40 mW
   * - Clock trees, flops, combinational, SRAMs
     - 47.01, 122.31, 38.28, 60.56 mW (release 1.3)
     - 43.66, 122.55, 39.64, 60.56 mW
   * - Whole workload run
     - 159.92 mW
     - 157.63 mW
   * - Skew at sign-off, IR
     - 0.449 ns, 0.173%
     - 0.332 ns, 0.224%
   * - Cells synthesized, placed; flops
     - 106,335, 137,789; 31,545
     - 108,700, 140,013; 32,281
   * - Mean insertion against release 1.1, ``clk_core`` and ``clk_link`` at slow
     - -15 ps, +3 ps
     - -23 ps, +49 ps

Views. ``make views`` writes every view from the final routed database and
``make views-copy`` copies the small ones into ``views/`` (release 1.3's are
in ``views/release_1_3``). The GDS, the netlist and the SPEF files are
built by make and are not kept in the repository. Their checksums from
close17's build:

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``merger.v``
     - 31,640,645
     - a970d979a14672522cb9628c0821215f58a30319a4b4b50d76210d580f922f2f
   * - ``merger_slow.spef``
     - 305,778,507
     - f0faaca6a5729231c33f36968c45f6fefa647cd09a280418cec553f307f26e9c
   * - ``merger_typ.spef``
     - 305,778,511
     - a28e367bfbf6e2e7eb42eb5218f9a3c34dc3b391a32a0ff6adbf193049a9ac2c
   * - ``merger_fast.spef``
     - 305,778,509
     - 35c6092793fcb0cefb48e6b91d635295e3f77984550dbac38bf0b2ba95f8a160
   * - ``merger.gds``
     - 237,021,348
     - a906d3989ac5e0a622e74ee6ebb9c7e19bef680a5adca0240380a6e0da3c2f68

Open items of release 1.4:

- A vote could end with no link locked when the age limit discarded the
  heads that it counted, and while the counted links delivered into full
  FIFOs every vote could end that way. Release 1.4.2 mends it.
- ``clk_link``'s mean insertion lies 49 ps above release 1.1's at slow, 1 ps
  inside the drop-in limit.
- The design review's cases V3, V9 and V10 have no test of their own.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 with ``STATUS[2]`` (``drained``) and the
``REVISION`` register at 0x028, made on release 1.3's routed database with
spare cells and new wires only (Change in the metal layers below;
``runs/metal_release_1_3_1.rst``). ``STATUS[2]`` records that a hold
turned into a drain, until the next hold write or core reset, and
``REVISION`` reads 0x00010301 (``doc/interface.rst``). The change takes 26
spare gates and one spare flop, and adds, removes, resizes and moves no
cell. The masks that change are Metal1 to Metal5 and Via1 to Via4; every
base layer, the TopMetal1 straps and their vias, the pins, their order and
the outline are release 1.3's, which sign-off's frozen check holds against
release 1.3's database. It is the layout of the closing run close13
(``runs/closing_run.rst``): ``make signoff`` on a clean checkout of commit
051816e, which rebuilt release 1.3 with the checksums of its release notes
below and laid the change into it. Its sign-off ended SIGNOFF PASS with
32 checks passing, ``lock``, ``frozen``, ``goals`` (no cell added, removed,
resized or moved, and 268.16 mW against at most 268.65 mW), ``rtl``,
``equiv`` and ``faults`` included. Every project check passed
(``make metal-checks``), and ``signoff/pending`` was empty. The release run
on that build at commit b20dd8b, which commits close13's
``runs/signoff.csv``, ended with SIGNOFF PASS (33 checks, ``record`` among
them). Release 1.3.1 is rebuilt and signed off from commit b20dd8b to commit
2f81362, the last whose tree builds release 1.3: ``make signoff``, then
``signoff run signoff/merger_metal.toml --release``.

Release 1.3.1's testbench was then made to hold over the core clock's
range that the interface specification states, 148.5 to 165 MHz
(``runs/clock_range.rst``). The closing run close15, ``make signoff`` on a
clean checkout of commit 6554170, rebuilt the layout and views above with
the same figures and checksums, except the scan chain description's
corrected header, and ended SIGNOFF PASS with 32 checks. Every project
check passed, ``make bench-range`` (120 of 120 runs) among them. The release
run on close15's build at commit 961dbff ended SIGNOFF PASS with 33 checks.
Release 1.3.1 is signed off from commit 961dbff to commit 2f81362 in the
same way.

The earlier closing run close11 (commit dcde83c) failed the sign-off
command's ``faults`` check and the project's check of the power over the
whole workload run. Both were fixed before close13 (``runs/closing_run.rst``).

The tree stays release 1.3's: ``rtl/``, ``tb/``, ``model/`` and the flow
build release 1.3, and release 1.3.1's sources are ``eco/rtl.patch`` and
``eco/bench.patch`` applied to a copy, with the change file
``eco/metal_change.tcl``. ``make metal-views`` writes the views below from
the changed database and ``make metal-views-copy`` copies the small ones into
``views/release_1_3_1``, where the sign-off command's ``rebuilt`` check holds
them equal to a rebuild. The GDS, the netlist and the SPEF files are built by
make; their sizes and checksums are those of close13, and the GDS carries
the time at which it was written.

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 14 38

   * - View
     - File
     - Bytes
     - SHA-256
     - Change from release 1.3
   * - GDS
     - ``build/merger_1_3_1/views/merger.gds``
     - 231,166,968
     - ``7a10f0565f0b38ec``
     - metal and via shapes of 150 nets, the change's 68 and 82 that the
       router rerouted beside them, on Metal1 to Metal5 and Via1 to Via4; no
       base layer, TopMetal1 or TopVia1 shape changes
   * - scan netlist
     - ``build/merger_1_3_1/views/merger.v``
     - 31,310,580
     - ``f61e619f13e4ddc0``
     - 27 spare cells wired into the function; the same instances, and the
       same 32 chains with the flop of ``drained`` in its place on its chain
   * - SPEF, slow
     - ``build/merger_1_3_1/views/merger_slow.spef``
     - 293,135,751
     - ``570493737c482258``
     - the nets of the change and the rerouted nets
   * - SPEF, typical
     - ``build/merger_1_3_1/views/merger_typ.spef``
     - 293,135,740
     - ``bfd2d6d7735efd7f``
     - as the slow SPEF
   * - SPEF, fast
     - ``build/merger_1_3_1/views/merger_fast.spef``
     - 293,135,759
     - ``508107c98bacddf8``
     - as the slow SPEF
   * - LEF
     - ``views/release_1_3_1/merger.lef``
     - 702,138
     - ``b319b78253b20287``
     - none, equal to release 1.3's
   * - Liberty, slow
     - ``views/release_1_3_1/merger_slow.lib``
     - 4,209,969
     - ``a42f9c8b9b9185fa``
     - the AHB arcs' values
   * - Liberty, typical
     - ``views/release_1_3_1/merger_typ.lib``
     - 4,228,606
     - ``ac22b41ad636d7f1``
     - the AHB arcs' values
   * - Liberty, fast
     - ``views/release_1_3_1/merger_fast.lib``
     - 4,214,687
     - ``3050698ed332fc3a``
     - the AHB arcs' values in the last digit
   * - SDC, functional
     - ``views/release_1_3_1/merger_func.sdc``
     - 615,022
     - ``36f95cb17d82f475``
     - the reference pins that the port budgets name; the budgets are equal
   * - SDC, shift
     - ``views/release_1_3_1/merger_shift.sdc``
     - 614,862
     - ``bc285b85b1050fb0``
     - as the functional SDC
   * - Pin table
     - ``views/release_1_3_1/merger_pins.csv``
     - 90,545
     - ``88dfc28a2a69dbd5``
     - none
   * - Scan chains
     - ``views/release_1_3_1/merger_scan_chains.txt``
     - 1,558,171
     - ``24a6fde910981938``
     - the same chains; the header counts 207 spare flops and lists the
       taken one apart, since commit 309fa1b (close13's file, 1,557,983
       bytes, ``87e68ce402552a87``, counted it among 208 spare flops)
   * - Conformance report
     - ``views/release_1_3_1/merger_conformance.txt``
     - 601
     - ``ce77f1c4ec841767``
     - the database it names and the count of shapes checked

Release 1.3 is rebuilt from this tree: ``make final gds views`` gives its
layout and views with the checksums of the release 1.3 table below, which
``make check-base`` compares, and ``make signoff-1-3`` signs it off. Commit
9cd83ba is the last at which ``make signoff`` signs off release 1.3 itself.

Release 1.3.1 leaves these items open:

- At a core period equal to the link period (6.237 ns) the testbench's drain
  start sweep cannot place its level word and fails that placement check
  (``runs/clock_range.rst``, case 10). The layout is timed at 150 MHz only,
  and the timed aligner model ran only at the clock ratio of 150 MHz.

- The equivalence tool's own proof of the changed netlist against release
  1.3.1's RTL ended INCONCLUSIVE, because it could not pair the spare flop
  behind its gate with the RTL's ``drained``. The sign-off command's ``rtl``
  check pairs them and passes. Its ``equiv`` check passes against a
  reference netlist (``eco/golden.py``), since a fresh synthesis of release
  1.3.1 left a multiplier bit undecided.
- The gate-level reset runs (``make reset-start``) do not separate a spare
  gate without the reset term from one with it, because the kit's flop
  model clears on any input change while its reset is low.
- A ``clk_core`` register in the link band lies up to 904.9 um from a free
  ``clk_core`` spare flop (1,346 registers beyond 440 um), and a
  ``clk_link`` register up to 523.2 um from a free ``clk_link`` one
  (``make check-spares``). A later change there must state a larger reach.
- Mutants 6, 16 and 108 survive release 1.3.1's testbench, as they survive
  release 1.3's. Mutants 23, 99 and 102 are now caught by the testbench that
  counts at a release.
- The testbench's runs take 48 s in Verilator against the 40 s that the
  design description gives, which the sign-off command notes as slow for
  the gate-level and mutation runs.
- Release 1.3's open items below stand, except the tag aliasing of the
  scoreboard and the extra testbench's narrowed check, which release
  1.3.1's testbench removes, and the metal-only stage's trial-only use.

Change in the metal layers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1 adds ``STATUS[2]`` (``drained``) and the ``REVISION``
register at 0x028 (interface specification, AHB-Lite registers). It is the
first use of the spare cells: the change is made on release 1.3's routed
database with spare cells and new wires only, so that every base layer
(wells, diffusion, poly, implants, contacts), every cell and its place, the
fill, the pins and the outline stay release 1.3's, and a chip that holds
release 1.3 needs new metal and via masks only. The change is small, about
twenty gates and one flop near the register file, which the spare groups
around it supply.

The tree stays release 1.3's: ``rtl/``, ``tb/``, ``model/`` and the flow
build release 1.3 exactly, and ``make check-base`` holds the rebuilt netlist
and SPEF to the checksums of its release notes. Release 1.3.1's RTL,
testbench and model are the patches of ``eco/`` applied to a copy
(``eco/rtl.patch``, ``eco/bench.patch``), and the change itself is
``eco/metal_change.tcl``, which the metal-only stage lays into release 1.3's
final database (``make metal-layout``).

Logic. The RTL states the function as a register ``drained`` in the
register file, reset by the core reset, and two new values in its read
multiplexer. In the layout the register is the first flop of the spare group
``g_spare_core[17]``, whose data is the drain state and whose reset pin moves
from the group's tie cell to the core reset. The group's clock gate takes the
register's write condition with the reset in it, draining OR hold write OR
NOT ``rst_n``, as every gated register with a reset does, so that the flop
sees an edge in reset from any start state. The group's other three flops
keep their tied data and share that enable, and the 1.3.1 RTL gives the
group the same enable, so that the sign-off command's proof against the RTL pairs
every register, the spare flop with ``drained`` among them. The flop
stays on its scan chain.

The address decode is new. Release 1.3's own decode terms of ``STATUS`` and
of ``cfg_addr[11:6] == 0`` lie on the read data register's critical paths,
and a new load on them cost up to 0.6 ns of setup there (runs m1 and m2,
``runs/metal_release_1_3_1.rst``). The change decodes both addresses again
from copies of the address bits that have several nanoseconds of slack, and
the new read values enter the read data register's cones where those have
slack: bit 2 at an input of the last NAND of its cone, with 1.6 ns of slack,
bit 0 at an input of the last OAI, and bits 8, 9 and 16 through an OR at
the register's D. Two spare buffers drive the two nets that run a millimetre
south from the decode to the read data register.

Spare cells taken. The change takes 26 spare gates and one spare flop from
eleven groups, each listed by name with the nets that it now drives in
``runs/metal_release_1_3_1.rst``, and it adds, removes, resizes and moves no
cell. The metal-only stage places each gate on the free spare nearest the
centre of its pins, counting a net of release 1.3 by its pin nearest the
cell's other pins; the change file names the spare where the nearest one
would lie beside the decode instead of beside the register that it feeds.

Masks. The change and the router's reroute of the nets beside it touch
Metal1 to Metal5 and the vias Via1 to Via4. TopMetal1 and TopVia1, which
carry the supply straps, the base layers, the pins and the outline are
unchanged, and sign-off's frozen check holds all of them against release
1.3's database.

Reach. A ``clk_link`` spare flop cannot serve ``clk_core`` logic, since it
sits on a ``clk_link`` chain and tree, so the reach that counts for a new
register is the distance to a free spare flop of its own clock. ``make
check-spares`` measures it per clock over the registers of that clock, after
the change:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Farthest from a free spare flop of the clock
     - Beyond 300 um
     - Beyond 440 um
   * - ``clk_core``
     - 14,683
     - 904.9 um (a FIFO synchronizer in the link band)
     - 2,098
     - 1,346
   * - ``clk_link``
     - 16,568
     - 523.2 um
     - 629
     - 187

Over all cells, the farthest lies 126.9 um from a free spare cell and
242.6 um from a free spare flop of either clock, as in release 1.3. The
``clk_core`` registers beyond 440 um are those of the link band, where the
flop groups are ``clk_link``'s, so a ``clk_core`` change there must take a
spare flop up to 905 um away. The metal-only stage refuses a spare more than
300 um from the centre of its pins unless the change file states a larger
reach; release 1.3.1's states 440 um, and its flop lies 199 um from its
pins.

Release 1.3
-----------

Release 1.3 is the next full implementation of ``merger`` from RTL, at
release 1.2's function, outline, pins, clock insertion and margins, with
spare cells for metal-only changes (``doc/plan.rst``, Spare cells) and
without the hold multiplexers that release 1.2 kept behind its clock gates
(``runs/release_1_3.rst``). ``tb/`` and ``model/`` stay release 1.1's locked
testbench and model. It is the layout of the closing run close10
(``runs/closing_run.rst``): ``make signoff`` on a clean checkout of commit
1b24b25, which rebuilt run b14's layout. Its sign-off ended SIGNOFF PASS with
31 checks passing, ``lock``, ``goals`` (the power goal, 268.15 mW against at
most 268.65 mW) and ``faults`` included, and every project check passed, the
drop-in check, the spare-reach check and the proof against release 1.1's RTL
among them. The release run on that build at commit 2c2c5a2, which commits
close10's ``runs/signoff.csv``, ended with SIGNOFF PASS (32 checks,
``record`` among them). Release 1.3 is rebuilt and signed off from commit
2c2c5a2 to commit 2f81362: ``make signoff`` up to commit 9cd83ba, and
``make signoff-1-3`` from commit 37e264e to 2f81362, then
``signoff run signoff/merger.toml --release``.

Spare cells. The block holds 208 groups of ``merger_spare_group``, with
2,288 gates and 208 scan flops behind 52 spare clock gates, 3,276 cells in
all. They are placed before global placement, so that every cell lies
within 150 um of a spare cell and within 300 um of a spare flop
(``make check-spares``). ``make metal-eco`` is the layout stage that maps a
change onto them, and ``doc/integration.rst`` says how the chip asks for
one.

Hold multiplexers. Release 1.2 kept the write condition on the data of
every gated register with a reset, because the proof against release 1.1's
RTL had found the mask words different. The cause was the equivalence
tool's default for a clock edge that meets the end of an asynchronous
clear, which the timer's removal checks rule out in the hardware. The proof
now states that assumption (``tools/README.rst``, Equivalence), and about
4,000 multiplexers are gone.

An extra testbench, ``tests/merger_extra_tb.sv``, written from the interface
specification, covers cases that the locked one does not reach. It counts
in the coverage and mutants checks outside a release.

The earlier closing run close9 (commit c295218) missed the power goal at
269.38 mW. The excess was in the clock trees, which the tree builder had
made 1.52 mW heavier for the final netlist than for run b4's. Against
close9's layout only the routed-design repair changed, and it now sizes the
clock trees for power on the routed wires. The buffers that clock gates
drive go from ``sg13g2_buf_16`` to ``sg13g2_buf_8``, every cluster buffer
goes back to ``sg13g2_buf_4``, and each clock's pin buffers take the size
whose routed mean insertion lies nearest release 1.1's (``doc/plan.rst``,
Clock trees). That took 1.23 mW off close9's layout, 1.21 mW of it in the
clock trees (``runs/release_1_3.rst``, runs b8 to b14).

Power, from the sign-off command's power check at the typical corner on the
traffic window of the workload run (11,987.5 to 21,807.5 ns). Release 1.1's
figures are those of run base_window, with its whole-run power from close4
(``runs/power_baseline.rst``). Release 1.2's are close6's and release 1.3's
close10's.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Traffic window (goal at most 268.65 mW)
     - 305.29 mW
     - 268.29 mW
     - 268.15 mW (-12.2%), met
   * - Clock tree buffers and gates
     - 50.51 mW
     - 46.95 mW
     - 47.01 mW
   * - Flops
     - 151.27 mW
     - 122.28 mW
     - 122.31 mW
   * - Combinational
     - 42.95 mW
     - 38.50 mW
     - 38.28 mW
   * - SRAMs
     - 60.56 mW
     - 60.56 mW
     - 60.56 mW
   * - Spare cells, within the rows above
     - none
     - none
     - 0.161 mW, of which 0.119 mW in the 52 spare gates and 0.0006 mW
       leakage
   * - Whole workload run, reported beside the goal
     - 194.2 mW
     - 159.72 mW
     - 159.91 mW

The spare clock load was budgeted at 0.125 mW before layout (52 gates at
2.4 uW). Taking the hold multiplexers off cut the combinational power of the
six units that had them by 0.84 mW against release 1.2
(``runs/power_release_1_3.rst``). The goal is met by 0.50 mW.

Drop-in. ``make drop-in`` compares the built LEF, pin table and clock report
with release 1.1's (``views/release_1_1``). In close10 the outline, every
pin shape, the pin order, the supply pins and the reserved Metal5 tracks are
equal. The mean insertion of ``clk_core`` differs from release 1.1's by
-15 ps at slow and -18 ps at fast, and that of ``clk_link`` by +3 ps and
-29 ps, against a limit of 50 ps. In close9, without the sizing of the pin
buffers, ``clk_core`` was 47 ps early at slow.

Equivalence. ``make equiv-release`` proves release 1.3's synthesized netlist
equal to release 1.1's RTL (commit 9cb7ab3). Clock gates are read as the
enables of their registers, and an asynchronous clear is taken as settled at
a clock edge that meets its end. The verdict line states both assumptions.
The spare cells drive nothing that the comparison reaches. Registers are
matched by the tool, not one to one by name (``doc/design_review.rst``, P4).

``make views`` writes every view below from the final routed database, and
``make views-copy`` copies the small ones into ``views/``, where the sign-off
command's ``rebuilt`` check holds them equal to a rebuild (10 of 10). The
GDS, the netlist and the SPEF files are built by make and are not kept in the
repository; their sizes and checksums are those of close10. The GDS carries the time at which it was written, so its
checksum changes with each rebuild.

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 14 38

   * - View
     - File
     - Bytes
     - SHA-256
     - Change from release 1.2
   * - GDS
     - ``build/merger/views/merger.gds``
     - 231,049,700
     - ``9df977e52c4ba409``
     - new layout on the same outline, pins, supply straps and reserved tracks, with 208 spare groups in the base layers
   * - scan netlist
     - ``build/merger/views/merger.v``
     - 31,310,256
     - ``33ea122a104dff8b``
     - new netlist: no hold multiplexers, 3,276 spare cells, 741 clock gates (52 spare), 31,545 flops (208 spare) in 32 chains
   * - SPEF, slow
     - ``build/merger/views/merger_slow.spef``
     - 292,803,055
     - ``32da77020f3083bb``
     - new layout
   * - SPEF, typical
     - ``build/merger/views/merger_typ.spef``
     - 292,803,044
     - ``ceb7f3ebec71443e``
     - new layout
   * - SPEF, fast
     - ``build/merger/views/merger_fast.spef``
     - 292,803,061
     - ``a89a303076a46f5a``
     - new layout
   * - LEF
     - ``views/merger.lef``
     - 702,138
     - ``b319b78253b20287``
     - the antenna figures of the pins only; outline, pin shapes, supply pins and the Metal5 obstruction are equal (``make drop-in``)
   * - Liberty, slow
     - ``views/merger_slow.lib``
     - 4,209,772
     - ``bd2cedcff4828903``
     - new timing arcs of the same pins
   * - Liberty, typical
     - ``views/merger_typ.lib``
     - 4,228,507
     - ``05e8619d08c8377c``
     - new timing arcs of the same pins
   * - Liberty, fast
     - ``views/merger_fast.lib``
     - 4,214,687
     - ``a7f57f6bee4f2fd2``
     - new timing arcs of the same pins
   * - SDC, func
     - ``views/merger_func.sdc``
     - 615,852
     - ``f9b6aa60c1a4f1c0``
     - new reference pins for the mean clock arrival
   * - SDC, shift
     - ``views/merger_shift.sdc``
     - 615,692
     - ``c372af618833af51``
     - as for func
   * - pin table
     - ``views/merger_pins.csv``
     - 90,545
     - ``88dfc28a2a69dbd5``
     - unchanged
   * - scan chain description
     - ``views/merger_scan_chains.txt``
     - 1,557,983
     - ``87e68ce402552a87``
     - new order, 876 to 877 and 1,234 to 1,235 flops a chain, 208 spare flops counted
   * - conformance report
     - ``views/merger_conformance.txt``
     - 595
     - ``c374b16fbd0c9f1c``
     - the counts of the new layout, every rule clean

Release 1.2 is rebuilt and signed off from commit 6552be5, the last commit
of release 1.2 (its closing run close6 used a30498a, which differs from it
in documents and run records only): ``make signoff`` there, then ``signoff
run signoff/merger.toml --release``. The locked limits and files are the
same for both releases, so ``lock`` passes at that commit.

Release 1.3 leaves these items open:

- Global routing passes with little room at the west mouths of the bank
  streets. A tree without the tree builder's copies of the street buffers
  (run b8, 1.3 mW less clock power in its estimate) failed global routing
  there, with 579 nets across one mouth against 572 tracks. The trees of
  close10 keep those 391 copies, which draw 3.67 mW. A change to the tree or
  the placement can fail global routing on the same floorplan, which is
  release 1.2's and which the drop-in check holds.
- The tree stage still restores cluster buffers to reach its aim with
  estimated wires, and the routed-design repair puts them back at
  ``sg13g2_buf_4`` (670 on ``clk_link``). The tree stage's step could go.
- A ``clk_core`` cell can lie up to 437 um from a spare flop of its own
  clock (the placement's figure on its seeds). The 300 um reach holds to a
  spare flop of either clock.
- A spare gate takes its enable from its group's first flop, not from a tie
  cell as the plan has it, because the timer took a gate with tied enables
  as shut and left its flops untimed (``doc/design_review.rst``, T1). From
  a start state of one the gate opens for one edge.
- Mutants 6, 16 and 108 (release 1.1's 7, 15 and 107) survive every
  testbench, as argued in ``runs/mutants.rst``. Mutants 23, 99 and 102
  survive the locked testbench, which counts alone at a release, and the
  extra testbench catches them.
- The extra testbench found the interface specification's sentence on
  records that start in a core reset ("not counted") unclear about their
  tag errors. The design and the locked model count a tag error found at
  the third link edge after the release or later. The wording was not
  changed, and the extra testbench's check there is narrowed, with a
  comment.
- The extra testbench repeats the locked testbench's port declarations and
  its hookup of the design (the duplicates listing), since the locked
  testbench cannot be split.
- At release 1.3 the metal-only change stage had run only on a trial change
  (``tests/cases/metal_eco_example.tcl``). Release 1.3.1 is its first use.
- Release 1.1's and 1.2's open items stand. The testbench's scoreboard finds
  a streamed crossing by its 4-bit tag, the timed model leaves out a link
  reset in a hold, no aligner model reproduces the drops of a link beyond
  the window, and the registers that release 1.1 loads in every cycle stay
  ungated. The kit's extra DRC rules are left out of the sign-off
  configuration, as for a release above 10,000 cells.

Release 1.2
-----------

Release 1.2 is the next full implementation of ``merger`` from RTL, and its
one purpose is lower power at release 1.1's function, outline, pins, clock
insertion and margins. ``rtl/`` holds release 1.1's RTL with the hold drain
folded in and clock gates added (``doc/plan.rst``, Clock gates), and ``tb/``
and ``model/`` are release 1.1's testbench and reference model, which the
locked limits now hold unchanged. It is the layout of the closing run close6
(``runs/closing_run.rst``): ``make signoff`` on a clean checkout of commit
a30498a. Its sign-off ended SIGNOFF PASS
with 31 checks passing, ``lock``, ``goals`` (the power goal among them) and
``faults`` included, and every project check passed, the drop-in check and
the proof against release 1.1's RTL among them. The release run on that
build at commit 55d44d5 ended with SIGNOFF PASS (32 checks, ``record``
among them). Its power on the traffic window is 268.29 mW against release
1.1's 305.29 mW, and ``runs/release_1_2.rst`` and
``runs/power_release_1_2.rst`` keep its records.

Drop-in. The outline, the pins and their order, the supply pins and the
reserved Metal5 tracks are release 1.1's, and the mean insertion of each
clock lies within 50 ps of release 1.1's at both corners; ``make drop-in``
compares these with ``views/release_1_1`` and passed in close5.

``make views`` writes every view below from the final routed database, and
``make views-copy`` copies the small ones into ``views/``, where the
sign-off command's ``rebuilt`` check holds them equal to a rebuild (10 of 10
in close6). The GDS, the netlist and the SPEF files are built by make and are
not kept in the repository; their sizes and checksums are those of close6,
whose netlist equals run a12's. The GDS carries the time at which it was
written, so its checksum changes with each rebuild. The checks are those of ``make check-views``
(LEF against the DEF, Liberty against static timing of the routed block at
each corner, scan chains flushed in the netlist, every net in the SPEF),
which passed in close6.

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 14 38

   * - View
     - File
     - Bytes
     - SHA-256
     - Change from release 1.1
   * - GDS
     - ``build/merger/views/merger.gds``
     - 241,148,970
     - ``5283279fb25a40ca``
     - new layout on release 1.1's outline, pins, supply straps and
       reserved tracks
   * - scan netlist
     - ``build/merger/views/merger.v``
     - 31,647,444
     - ``dc59d320d9405650``
     - new netlist: 689 clock gates, the same 31,337 flops in 32 chains
   * - SPEF, slow
     - ``build/merger/views/merger_slow.spef``
     - 309,814,259
     - ``b00fa8e439f996f9``
     - new layout
   * - SPEF, typical
     - ``build/merger/views/merger_typ.spef``
     - 309,814,258
     - ``1efd66d57094d9d0``
     - new layout
   * - SPEF, fast
     - ``build/merger/views/merger_fast.spef``
     - 309,814,263
     - ``59559ec7b6faa762``
     - new layout
   * - LEF
     - ``views/merger.lef``
     - 692,362
     - ``f7fb0c974935d263``
     - the antenna figures of the pins only; outline, pin shapes, supply
       pins and the Metal5 obstruction are equal (``make drop-in``)
   * - Liberty, slow
     - ``views/merger_slow.lib``
     - 4,232,445
     - ``cb506d0a65e11138``
     - the arcs' values of the new layout; the same pins
   * - Liberty, typical
     - ``views/merger_typ.lib``
     - 4,225,676
     - ``0a10375d46b9199b``
     - as the slow one
   * - Liberty, fast
     - ``views/merger_fast.lib``
     - 4,237,708
     - ``524c7c09673401a9``
     - as the slow one
   * - SDC, func
     - ``views/merger_func.sdc``
     - 634,942
     - ``2bb7b6adde3613a8``
     - the register clock pins that the port budgets take as reference
   * - SDC, shift
     - ``views/merger_shift.sdc``
     - 634,782
     - ``ac7a547e8cd12441``
     - as the functional one
   * - pin order
     - ``views/merger_pins.csv``
     - 90,545
     - ``88dfc28a2a69dbd5``
     - none
   * - scan chain description
     - ``views/merger_scan_chains.txt``
     - 1,552,307
     - ``32d1c53199b36d8c``
     - the order of the flops in each chain
   * - conformance report
     - ``views/merger_conformance.txt``
     - 595
     - ``acaa41c2fc2e1574``
     - the counts of the new layout, every item passing

Rebuilding releases 1.0 and 1.1
-------------------------------

Release 1.2 replaced the hand-off views in ``views/``, and release 1.3
replaces them again. Release 1.1's small
views stay in ``views/release_1_1``, where the drop-in check reads them.
The ECO machinery that built release 1.1 left the head with release 1.2, so
the earlier releases are rebuilt from the commits that signed them off:

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Command
     - Run
   * - 1.0
     - 4e9e74c
     - ``make signoff``
     - close2; the release run at 86eb617
   * - 1.0 and 1.1
     - 1cb5f4d
     - ``make signoff``, which builds release 1.0 and then lays release 1.1's
       ECO into its final database
     - close4; the release run of 1.1 at e29e48c
       (``signoff run signoff/merger_eco.toml --release``)

Commit 4d1bdda is the last with the ECO machinery. The locked files that
``signoff lock`` compares now hold release 1.1's testbench and model, so the
``lock`` check fails at those commits, while every other check runs as it
did.

Release 1.1
-----------

Release 1.1 adds the hold drain of the interface specification (section
Alignment) to release 1.0 as a functional ECO: the layout of release 1.0,
rebuilt by ``make``, with the patch of ``make eco`` laid into it. It is the
layout of the closing run close4 (``runs/closing_run.rst``): ``make
signoff`` on a clean checkout of commit 1cb5f4d, which rebuilt release 1.0,
signed it off again, built the ECO and its views and signed the ECO off.
Release 1.1 is signed off: its sign-off ended SIGNOFF PASS with 31 checks
passing and ``signoff/pending`` empty, and the release run on the same
build ended with SIGNOFF PASS (32 checks, ``record`` among them).
``runs/eco_release_1_1.rst`` and ``runs/eco_golden.rst`` keep the ECO's
records.

The ECO changed release 1.0's layout by 261 added cells (80 patch gates,
the drain register ``u_aligner.draining``, 115 buffers that read release
1.0's nets beside their drivers and 65 repeaters), 9 removed gates that
computed only the old read data bit 1, and no resized or moved cell. The
outline, pins and their order, clock tree, power grid and reserved tracks
are release 1.0's. The drain register lengthens one scan chain by one flop.

``make eco-views`` writes release 1.1's views from the ECO's final database
in ``build/merger_eco/views``, and ``make eco-views-copy`` copies the small
ones into ``views/release_1_1``, where the ECO configuration's ``rebuilt``
check holds them equal to a rebuild. The LEF and the pin table equal release
1.0's. The checks are those of release 1.0's views, run on the ECO's
(``make eco-views`` runs ``check-views``), and the sizes and checksums are
those of run close4. Close4 gave the same netlist and SPEF files as close3
and eco7; the GDS carries the time at which it was written.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 20

   * - View
     - File
     - Bytes
     - SHA-256
   * - GDS
     - ``build/merger_eco/views/merger.gds``
     - 244,143,990
     - ``f2a7b098d68309cf``
   * - scan netlist
     - ``build/merger_eco/views/merger.v``
     - 32,483,668
     - ``36bc17c834be1048``
   * - SPEF, slow
     - ``build/merger_eco/views/merger_slow.spef``
     - 321,059,986
     - ``fea75ab487563e7b``
   * - SPEF, typical
     - ``build/merger_eco/views/merger_typ.spef``
     - 321,059,973
     - ``ec7ad47235d634c2``
   * - SPEF, fast
     - ``build/merger_eco/views/merger_fast.spef``
     - 321,059,918
     - ``be8ccbd172cd0359``
   * - LEF
     - ``views/release_1_1/merger.lef``
     - 688,216
     - ``3e5f7ed19f28d42e``
   * - Liberty, slow
     - ``views/release_1_1/merger_slow.lib``
     - 4,224,712
     - ``b143faabda10a07e``
   * - Liberty, typical
     - ``views/release_1_1/merger_typ.lib``
     - 4,248,589
     - ``b6b90a78789f887d``
   * - Liberty, fast
     - ``views/release_1_1/merger_fast.lib``
     - 4,217,858
     - ``e0b34565e18b2912``
   * - SDC, func
     - ``views/release_1_1/merger_func.sdc``
     - 620,642
     - ``b460960fc817224e``
   * - SDC, shift
     - ``views/release_1_1/merger_shift.sdc``
     - 620,482
     - ``f72b59cf600a66ae``
   * - pin order
     - ``views/release_1_1/merger_pins.csv``
     - 90,545
     - ``88dfc28a2a69dbd5``
   * - scan chain description
     - ``views/release_1_1/merger_scan_chains.txt``
     - 1,557,611
     - ``c590f7d2cb357693``
   * - conformance report
     - ``views/release_1_1/merger_conformance.txt``
     - 599
     - ``85ee56695b991530``

Release 1.0
-----------

Release 1.0 of the merger block is the layout of the closing run close2
(``runs/closing_run.rst``): ``make signoff`` on a clean checkout of commit
4e9e74c, which ended with SIGNOFF PASS and every project check passing.
Later commits change neither its RTL nor any step that writes its layout
(the final stage's rule check now counts its markers), and the closing runs
close3 and close4 rebuilt it with the same netlist and SPEF checksums and
signed it off again. ``make views`` writes every
view below from the final routed database, and ``make views-copy`` copies
the small ones into ``views/``, where the sign-off command's ``rebuilt``
check holds them equal to a rebuild. The GDS, the netlist and the SPEF
files are built by make and are not kept in the repository. Their sizes and
SHA-256 checksums are those of run close2. A rebuild of the same commit at
four threads gave the same netlist and SPEF files (run r2), but the GDS
carries the time at which it was written, so its checksum changes with each
rebuild.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 22 32

   * - View
     - File
     - Bytes
     - SHA-256
     - Checked
   * - GDS
     - ``build/merger/views/merger.gds``
     - 243,699,280
     - ``3b1c68a8da29f778``
     - DRC and LVS of the sign-off command (close2). Not checked: the kit's extra DRC rules, which the configuration leaves out.
   * - scan netlist
     - ``build/merger/views/merger.v``
     - 32,463,315
     - ``cc91cde399667941``
     - scan shift simulation of all 32 chains and the four-state simulation (close2); the sign-off command proved and simulated its own netlist of the same layout against the RTL. Not checked: simulation with cell delays.
   * - SPEF, slow
     - ``build/merger/views/merger_slow.spef``
     - 320,035,375
     - ``97268198c9e30408``
     - every net of the netlist present (``make check-views``), and used by the Liberty check. Not checked: a net-by-net comparison with the sign-off command's extraction of this layout (run x1 compared the method).
   * - SPEF, typical
     - ``build/merger/views/merger_typ.spef``
     - 320,035,368
     - ``9be8662bccd6377e``
     - as the slow one. Not checked: as the slow one.
   * - SPEF, fast
     - ``build/merger/views/merger_fast.spef``
     - 320,035,306
     - ``4845b2dab813ecc7``
     - as the slow one. Not checked: as the slow one.
   * - LEF
     - ``views/merger.lef``
     - 688,216
     - ``3e5f7ed19f28d42e``
     - against the DEF: ports, outline with the notch, reserved Metal5 tracks open and used ones blocked, TopMetal1 pins, nothing on TopMetal2; equal to a rebuild. Not checked: not read by a chip router here beyond a small routing trial.
   * - Liberty, slow
     - ``views/merger_slow.lib``
     - 4,224,383
     - ``d9d00a2cf74e5f6d``
     - every port's setup, hold and clock-to-output against static timing of the routed block with its SPEF, within 5 ps or 1%; equal to a rebuild. Not checked: no shift-mode arcs; not used in a chip-level run.
   * - Liberty, typical
     - ``views/merger_typ.lib``
     - 4,248,821
     - ``e83e0a126bc31ae5``
     - as the slow one. Not checked: as the slow one.
   * - Liberty, fast
     - ``views/merger_fast.lib``
     - 4,217,957
     - ``13d9249f89682d70``
     - as the slow one. Not checked: as the slow one.
   * - SDC, func
     - ``views/merger_func.sdc``
     - 623,132
     - ``89da47cf0fe8ccab``
     - written from the constraints that sign-off timed; equal to a rebuild. Not checked: not read back in a chip-level run.
   * - SDC, shift
     - ``views/merger_shift.sdc``
     - 622,972
     - ``34ae8eb8ad0aac3e``
     - as the functional one. Not checked: as the functional one.
   * - pin order
     - ``views/merger_pins.csv``
     - 90,545
     - ``88dfc28a2a69dbd5``
     - written from the routed database; the LEF check compares the same pins; equal to a rebuild. Not checked: not read into a chip floorplan here.
   * - scan chain description
     - ``views/merger_scan_chains.txt``
     - 1,557,580
     - ``6983467cb332b421``
     - traced in the routed netlist and equal to the order the scan shift simulation flushed; equal to a rebuild. Not checked: no tester program was made from it.
   * - conformance report
     - ``views/merger_conformance.txt``
     - 595
     - ``6e45a5b981b5e598``
     - clean: trunks, padding, reserved tracks, TopMetal2; equal to a rebuild. Each of its checks was seen to fail on a planted fault (``tests/cases/conformance_faults.tcl``). Not checked: anything beyond its four items.

The checksums are shortened to their first 16 hex digits; ``sha256sum``
prints the whole value.

The sign-off command's release run (``signoff run signoff/merger.toml
--release``) on this layout at commit 86eb617 ended with SIGNOFF PASS
(``runs/closing_run.rst``).

Results by release
------------------

Each release's figures are those of its closing run, each ``make signoff``
as one command from a clean checkout at four threads
(``runs/closing_run.rst``). Timing is the sign-off command's on the routed
layout with extracted parasitics and 5% OCV, and power is at the typical
corner on the traffic window of the workload run.

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 22 22

   * - Target
     - Limit
     - Release 1.2 (close6)
     - Release 1.3 (close10)
     - Release 1.3.1 (close13)
   * - clk_core 150 MHz, setup at slow (1.08 V, 125 C)
     - slack >= 0, with 0.200 ns setup uncertainty
     - +0.280 ns
     - +0.257 ns
     - +0.250 ns
   * - clk_link 160.32 MHz and clk_ahb 50 MHz, setup at slow
     - slack >= 0
     - met
     - met
     - met
   * - Hold at fast, 50 ps uncertainty
     - slack >= 0
     - +0.065 ns
     - +0.054 ns
     - +0.054 ns
   * - Shift mode at 25 MHz, setup at slow
     - slack >= 0
     - +1.637 ns
     - +2.586 ns
     - +2.563 ns
   * - Core clock skew
     - 0.6 ns
     - 0.325 ns at sign-off, 0.336 ns in the clock report
     - 0.449 ns at sign-off, 0.466 ns in the clock report
     - 0.449 ns at sign-off, 0.466 ns in the clock report
   * - Core insertion delay
     - 3.0 ns
     - latest 2.646 ns, mean 2.495 ns
     - latest 2.813 ns, mean 2.489 ns
     - latest 2.813 ns, mean 2.489 ns
   * - Mean insertion against release 1.1
     - within 50 ps at slow and fast
     - clk_core -9 and -13 ps, clk_link -7 and -17 ps
     - clk_core -15 and -18 ps, clk_link +3 and -29 ps
     - clk_core -15 and -18 ps, clk_link +3 and -29 ps
   * - Outline, pins, pin order, supply pins, reserved tracks
     - release 1.1's
     - equal
     - equal (``make drop-in``)
     - equal (``make drop-in``)
   * - Power on the traffic window, typical corner
     - 268.65 mW, 12% below release 1.1
     - 268.29 mW
     - 268.15 mW, met
     - 268.16 mW, met
   * - Power over the whole workload run
     - reported
     - 159.72 mW
     - 159.91 mW
     - 159.92 mW
   * - Spare cells within reach
     - 150 um to a spare cell, 300 um to a spare flop
     - no spare cells
     - 126.9 um and 242.6 um (``make check-spares``)
     - 126.9 um and 242.6 um to free spares; per clock, 904.9 um (clk_core) and 523.2 um (clk_link) over each clock's registers
   * - Port budgets (2.8 / 2.7 / 3.1 / 11 ns)
     - sign-off sdc check
     - passed
     - passed
     - passed
   * - Core cycles per crossing
     - 3.0 core cycles
     - 3.00
     - 3.00
     - 3.00
   * - Pop to hits readable
     - 16 core cycles
     - 14
     - 14
     - 14
   * - Instances
     - about 110,000
     - 109,115 synthesized, 140,943 placed
     - 106,343 synthesized (103,067 of the function, 3,276 spare), 137,789 placed
     - release 1.3's 137,789 placed, 27 spare cells taken; none added, removed, resized or moved (sign-off ``frozen``)
   * - L-shaped outline, frozen at RTL freeze
     - die_area_um2 at most 9,060,100
     - 9,060,100
     - unchanged
     - unchanged
   * - Router violations, DRC, LVS
     - 0
     - 0, passed, passed
     - 0, passed, passed
     - 0, passed, passed
   * - Slew, load, fanout
     - Liberty's limits
     - no miss
     - no miss
     - no miss
   * - Static IR drop
     - 3% per rail
     - 0.18%
     - 0.173% (2.08 mV)
     - 0.173% (2.08 mV)
   * - RTL coverage
     - 90% lines and branches
     - 99.56% and 95.29%
     - 99.56% and 98.48%
     - 99.57% and 98.50%
   * - Mutants caught
     - 85% all, 70% control
     - 93.3% and 85%
     - 93.3% and 95% with the extra testbench; 90% and 85% with the locked one alone
     - 93.3% and 95% with release 1.3.1's bench
   * - Equivalence
     - proved
     - synthesized netlist to the RTL and to release 1.1's RTL
     - the same, with clears settled at the clock edge in the proof against release 1.1
     - changed layout to release 1.3.1's RTL (sign-off ``rtl``) and to its reference netlist (``equiv``); release 1.3.1 to release 1.3 with the two new read values open
   * - Clock trunks on Metal4 and Metal5
     - no wire off them
     - none off
     - none off
     - none off
   * - Cell padding, reserved Metal5 tracks, TopMetal2
     - clean
     - clean
     - clean, spare cells padded
     - clean
   * - Bank clock window
     - macro at most 0.35 ns after its earliest capture flop, at most 1.5 ns ahead of its latest
     - met
     - met
     - met
   * - Scan chains
     - 32, each flushed
     - 32 passed
     - 32 passed, 208 spare flops on them
     - 32 passed, the taken flop on its chain
   * - Four-state simulation
     - no control output unknown after reset
     - passed
     - passed on the RTL and the netlist
     - passed on the RTL and the netlist; resets alone and together from all ones and random starts passed
   * - Hand-off views
     - equal to a rebuild, checked against the layout
     - rebuilt 10 of 10
     - rebuilt 10 of 10, LEF, Liberty, scan and SPEF checks passed
     - rebuilt 9 of 9, LEF, Liberty, scan and SPEF checks passed

What the block leaves open is listed in the integration notes, section Known
limits, in the open items of each release above, and in the README.
