Merger release notes
====================

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 with ``STATUS[2]`` (``drained``) and the
``REVISION`` register at 0x028, made on release 1.3's routed database with
spare cells and new wires only (``doc/plan.rst``, Release 1.3.1 in the metal
layers; ``runs/metal_release_1_3_1.rst``). It takes 26 spare gates and one
spare flop, and adds, removes, resizes and moves no cell. The masks that
change are Metal1 to Metal5 and Via1 to Via4; every base layer, the
TopMetal1 straps and their vias, the pins, their order and the outline are
release 1.3's, which sign-off's frozen check holds against release 1.3's
database. It is the layout of the closing run close13
(``runs/closing_run.rst``): ``make signoff`` on a clean checkout of commit
051816e, which rebuilt release 1.3 with the checksums of its release notes
below and laid the change into it. Its sign-off ended SIGNOFF PASS with
32 checks passing, ``lock``, ``frozen``, ``goals`` (no cell added, removed,
resized or moved, and 268.16 mW against at most 268.65 mW) and ``faults``
included, and every project check passed. The release run on that build at
commit b20dd8b, which commits close13's ``runs/signoff.csv``, ended with
SIGNOFF PASS (33 checks, ``record`` among them). Release 1.3.1 is rebuilt
and signed off from commit b20dd8b or any later commit: ``make signoff``,
then ``signoff run signoff/merger_metal.toml --release``.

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
     - 1,557,983
     - ``87e68ce402552a87``
     - none; the taken flop is still counted among the 208 spare flops by
       its name
   * - Conformance report
     - ``views/release_1_3_1/merger_conformance.txt``
     - 601
     - ``ce77f1c4ec841767``
     - the database it names and the count of shapes checked

Release 1.3 is rebuilt from this tree: ``make final gds views`` gives its
layout and views with the checksums of the release 1.3 table below, which
``make check-base`` compares, and ``make signoff-1-3`` signs it off. Commit
9cd83ba is the last at which ``make signoff`` signs off release 1.3 itself.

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
2c2c5a2 or any later commit: ``make signoff`` up to commit 9cd83ba, and
``make signoff-1-3`` from commit 37e264e on, then
``signoff run signoff/merger.toml --release``.

Against the layout of the earlier closing run close9, which missed the power
goal, only the routed-design repair changed: it sizes the clock trees for
power on the routed wires and sizes each clock's pin buffers to the mean
insertion nearest release 1.1's (``doc/plan.rst``, Clock trees).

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
among them).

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
What the block leaves open is listed in the integration notes, section
Known limits, and in the README.
