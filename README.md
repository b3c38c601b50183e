# Leerfish-SIM sector input merger

The merger is the front end of the muon endcap track finder. One block serves
one endcap sector: it takes the sector's 36 chamber links (28 of its own and
8 copied from the neighbor sectors) at 160.32 MHz, aligns their records on the
crossing tag in per-link deskew FIFOs, converts every trigger primitive to
global phi and theta in four stations of conversion lanes, keeps the three
best hits of each station and theta zone in twelve two-port 256x32 SRAM
banks, and streams each crossing to the pattern unit at a programmed delay.
The edge-chamber links are forwarded to the neighbor mergers, and constants,
delay and counters sit behind AHB-Lite. It is one flat level, `merger`, in
IHP SG13G2, with the core at 150 MHz and three conversion lanes per station
(`LANES = 3`, chosen at the first synthesis, `runs/sizing.rst`).

![Routed layout](doc/layout.png)

The picture is the routed layout of release 1.1 (`make doc-picture
BUILD=build/merger_eco -o build/merger_eco/5_eco.odb`), which is release
1.0's layout with the ECO below: the link band and stations in the west
half, the twelve banks in two columns of six on the south edge of the
south-east quarter, and the notch for the pattern unit in the north-east.

## Release 1.1

Release 1.1 keeps the aligner tracking through a long `CTRL.hold`: once any
FIFO holds 6 records, the hold turns into a drain, in which the aligner
decides as without a hold and drops the crossings that it pops, and
`STATUS[1]` shows it (interface specification, section Alignment). It is a
functional ECO on release 1.0's routed database: `rtl/` and the flow stay
frozen, so that `make` still builds release 1.0, and `make eco` applies the
patches of `eco/` to a copy, synthesizes it, compares its cones with
release 1.0's final netlist (`eco/cones.py`) and lays the difference into
the final database (`eco/layout.tcl`) with every cell of release 1.0 kept in
place. `make eco-golden` builds the ECO's golden netlist, release 1.0's
synthesized netlist with the changed cones of the resynthesis put in
(`eco/golden.py`, `runs/eco_golden.rst`), which sign-off's equivalence
check compares with the final netlist. `signoff/merger_eco.toml` signs the
ECO off with the same locked limits, a `[frozen]` table against release
1.0's layout and its own goals on the changed cells. The review of the
change (cases E1 to E5) is in `doc/design_review.rst`, and the ECO's
development runs in `runs/eco_release_1_1.rst`, with a picture of where the
added cells went.

Release 1.1 is signed off. In the closing run close4, `make signoff` as one
command on a clean checkout of commit 1cb5f4d with the locked limits beside
it (`runs/closing_run.rst`), release 1.0 was rebuilt and signed off again
(SIGNOFF PASS, close2's netlist and SPEF checksums), and release 1.1 ended
with SIGNOFF PASS, 31 checks passing, `lock`, `equiv`, `frozen` and the
ECO's goals among them, with `signoff/pending` empty. The release run,
`signoff run signoff/merger_eco.toml --release` on that build at commit
e29e48c, ended with SIGNOFF PASS (32 checks, `record` among them). The
project's checks passed on both databases: conformance clean, clock
report, scan shift of all 32 chains,
four-state on the RTL and the netlist, worst paths, the checks of the
views, and the equivalence tool's proofs of release 1.1's final and golden
netlists against its RTL (`make eco-checks`).

The ECO added 261 cells (80 patch gates, the drain register, 115 buffers
that read release 1.0's nets beside their drivers, 65 repeaters, all named
`eco_*` but the register), removed 9 gates that only computed the old read
data bit 1, and resized or moved none; the outline, pins, clock tree, grid
and reserved tracks are release 1.0's. Release 1.1's hand-off views are
built by `make eco-views`; the small ones are in `views/release_1_1`, and
`doc/release.rst` gives the others' sizes and checksums.

Since close3 the testbench and reference model of both releases were
mended; release 1.0's layout does not depend on them. The aligner models
now stop at the FIFO loop of 59.1 ns, which the specification states (E4);
the E3 test sweeps the release of a hold across the drain level in steps of
1 ns; drop and tag error reports against link and core resets follow a rule
that the specification now gives, with a test; resets inside a drain are
tested; and mutants #9, #24, #96 and #98 have tests (`runs/mutants.rst`).

Open in release 1.1:

- Three mutants survive in both releases' draws, #7, #15 and #107 (28 of
  30 and 19 of 20 caught in close4). They are argued unobservable under the
  specified clock periods and reset lengths in `runs/mutants.rst`, not
  shown equivalent under every input; the test of the drop report rule
  does not reach #107.
- The timed model leaves out a link reset in a hold, links early or late by
  more than one crossing across a hold, a second hold right after a
  release, and holds and mask writes during an acquisition
  (`doc/protocol.rst`). The bench tests a link reset and a core reset
  inside a drain; the model checker does not.
- The bench's scoreboard finds a streamed crossing by its 4-bit tag, so a
  drain that drops a multiple of 16 crossings can make it take one crossing
  for another. The mask cases check that their drains stay clear of that;
  the other drain cases are not checked for it.
- With the aligner models bounded by the FIFO loop, none predicts the
  records that the design drops for a link 7 crossings early, beyond the
  deskew window, in the skew run. The specification leaves such drops free,
  and the bench takes that link's records as optional there.
- Setup slack of `clk_core` at slow is +0.172 ns, on the drain path from
  link 32's FIFO pointer synchronizer to `u_aligner.draining`; the OR tree
  of the 36 FIFO levels keeps synthesis's grouping, not one by place
  (`runs/eco_release_1_1.rst`).
- The drain register hangs on a clock leaf 126 um away, the nearest with
  room under the fanout limit of 8.

## Release 1.0

Release 1.0 is signed off. Its closing run, `make signoff` as one command on
a clean checkout of commit 4e9e74c, ended with SIGNOFF PASS, with
`signoff/pending` empty and every project check passing: the conformance
report, the clock report, the scan shift and four-state simulations, the
utilization report and the checks of the hand-off views
(`runs/closing_run.rst`). The release run, `signoff run
signoff/merger.toml --release` on that layout at commit 86eb617, ended with
SIGNOFF PASS (31 checks, `record` among them). Release 1.1 leaves its RTL
and layout scripts as they are; it moved the sign-off settings that both
releases share into `signoff/merger_block.toml`. The bench and model were
mended after close3, and the final stage's rule check now counts its
markers (`tools/hooks/final.tcl`). Close3 and close4 rebuilt release 1.0
and signed it off again with close2's netlist and SPEF checksums; close4
with the mended bench caught 28 of 30 and 19 of 20 mutants.

The hand-off, built by `make views` from the final routed database and
described in `doc/release.rst` with each file's checksum and in
`doc/integration.rst` for the chip team:

- `views/`: the LEF abstract with the reserved Metal5 tracks open, Liberty at
  slow, typical and fast, the SDC of `func` and `shift`, the pin order
  (`merger_pins.csv`, also `doc/pin_order.rst`), the scan chain description
  and the conformance report.
- Built, not committed: the GDS, the routed scan netlist and the SPEF of
  each corner, under `build/merger/views/`.

Open:

- Three mutants of the draw survive in close4 (`runs/mutants.rst`): #7,
  #15 and #107 (the #7, #14 and #106 of run full3) are argued unobservable
  only under the specified clock periods and reset lengths, not under every
  input, so they are not shown equivalent. The four aligner survivors of
  close2 (#9, #24, #96, #98) now have tests. The mutant bars pass, 28 of 30
  and 19 of 20.
- A link more than 2 crossings early can drop records while the aligner
  acquires, and a link 3 or more crossings early that is unmasked behind a
  backlog loses records until it drains (interface specification, section
  Alignment). These are stated limits, not checked by the timed model.
- Setup slack of `clk_core` at slow is +0.201 ns, on the paths from the
  aligned crossing register into station 2's allocator
  (`runs/timing_paths.rst` says what would come next).
- The kit's extra DRC rules are left out of the sign-off configuration, as
  for a release above 10,000 cells.

## Targets and results

Both releases' figures are from the closing run close4 (commit 1cb5f4d),
`make signoff` as one command from a clean checkout at four threads
(`runs/closing_run.rst`): the sign-off command's run on the routed layout,
with extracted parasitics and 5% OCV, and the project's own checks. Release
1.0's layout figures equal those of its first closing run close2.

| Target | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| clk_core 150 MHz, setup at slow (1.08 V, 125 C) | slack >= 0 | +0.201 ns | +0.172 ns |
| clk_link 160.32 MHz and clk_ahb 50 MHz, setup at slow | slack >= 0 | met (slack check 36 of 36 items) | met (36 of 36) |
| Hold at fast, 50 ps uncertainty | slack >= 0 | +0.063 ns | +0.063 ns |
| Shift mode at 25 MHz, setup at slow | slack >= 0 | +1.776 ns | +1.758 ns |
| Core clock skew | 0.6 ns | 0.396 ns at sign-off, 0.405 ns at slow in the clock report | 0.395 ns, 0.405 ns |
| Core insertion delay | 3.0 ns | 2.382 ns (mean arrival) | 2.383 ns |
| Port budgets (2.8 / 2.7 / 3.1 / 11 ns) | sign-off sdc check | passed | passed |
| Crossing issue | 3.0 core cycles | 3.00 | 3.00 |
| Pop to hits readable | 16 core cycles | 14 | 14 |
| Instances | about 110,000 | 114,394 synthesized (107,588 logic cells), 146,905 placed (clock tree, repeaters and repair buffers included, fill not counted) | 114,469 in the golden netlist (107,663 logic cells), 147,157 placed |
| L-shaped outline, frozen at RTL freeze | die_area_um2 at most 9,060,100 | 9,060,100 (3,010 um box, notch 1,505 um) | unchanged |
| Starting utilization | 60% | 60.2% at the frozen outline | unchanged |
| Router violations, DRC, LVS | 0 | 0, passed, passed | 0, passed, passed |
| Slew, load, fanout | Liberty's limits | no miss | no miss |
| Static IR drop | 3% per rail | 0.13% (1.56 mV) at 194.2 mW | 0.13% (1.56 mV) at 194.2 mW |
| RTL coverage | 90% lines and branches | 99.56% and 98.57% | 99.56% and 98.57% |
| Mutants caught | 85% all, 70% control | 93.3% and 95% | 93.3% and 95% |
| Equivalence with the synthesized netlist | proved | proved | proved against the golden netlist, which the equivalence tool proves equal to the RTL |
| Clock trunks on Metal4 and Metal5 | no wire off them | none off | none off |
| Cell padding, reserved Metal5 tracks, TopMetal2 | clean | clean | clean |
| Bank clock window (R12, S3) | macro at most 0.35 ns after its earliest capture flop, at most 1.5 ns ahead of its latest | 0.24 to 0.29 ns ahead at slow, 0.10 to 0.11 ns at fast, every bank | met, clock report passed |
| Scan chains | 32, each flushed | 32 passed | 32 passed |
| Four-state simulation | no control output unknown after reset | passed on the RTL and the netlist | passed on the RTL copy and the netlist |
| Hand-off views | equal to a rebuild, checked against the layout | rebuilt 10 of 10, LEF, Liberty, scan and SPEF checks passed | rebuilt 9 of 9, the same checks passed |
| ECO changes (release 1.1's goals) | at most 300 added, 20 removed, none resized or moved | not applicable | 261 added, 9 removed, 0 resized, 0 moved; frozen check passed |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, coverage and mutants, then on release 1.1's lock, design
description and testbench (the patched copy, `make eco-src`), then takes the
design at full size through
placement, the early sign-off, the floorplan and scan target check, the clock
tree, routing and the routed-design repair, fails on negative slack or a
routing miss that `signoff/pending` does not list, and proves the netlist of
the last stage equal to the RTL. It took 13 minutes at four threads on a
clean clone of commit c65b79d, with an empty `HOME` (run ci10; run ci9 on
1cb5f4d, the commit of close4, took 14). CI does not
build the ECO's layout, which needs release 1.0's final database.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make final`, `make gds`, `make views` (GDS, LEF,
Liberty, netlist, SPEF and SDC for hand-off), `make bench` (the testbench in
the simulator), `make equiv`, `make scan-sim`, `make four-state`,
`make conformance`, `make utilization`, `make clock-report`,
`make worst-paths`, `make power-table` (a sign-off run's power by unit and by
class, from `POWER_RUN` and the final netlist `POWER_NETLIST`),
`make check-views` (the view checks), `make views-copy`
(the small views into `views/`), `make model` (the protocol models, outside
CI) and `make signoff` (everything from a clean checkout to GDS, then the
sign-off command and the project's own checks, for release 1.0 and then for
release 1.1; `SIGNOFF_FLAGS` passes options such as `--record` to the
sign-off command). Release 1.1's targets: `make eco-src`, `eco-synth`,
`eco-cones`, `eco-golden` (the golden netlist), `eco-layout`, `eco` (final
database and GDS in `build/merger_eco`), `eco-bench`, `eco-views`,
`eco-views-copy`, `eco-checks`, `eco-picture` (the placement picture of the
added cells) and `eco-signoff`.
Every result goes to `build/`, which may be a link to a cache folder.

The project needs these tools on the path:

- `signoff`, the sign-off command, configured in `signoff/merger.toml`
  (release 1.0) and `signoff/merger_eco.toml` (release 1.1), which share
  `signoff/merger_block.toml`. Only its SIGNOFF PASS counts as signed off.
- `patch`, which applies the patches of `eco/` to the copy.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step that each runs.
- OpenROAD, KLayout and Verilator for pictures, the GDS merge and the checks
  that the sign-off command runs, and Rumur for `make model`.
- The IHP SG13G2 kit under `$PDK_ROOT` and OpenROAD-flow-scripts under
  `$FLOW_HOME`.

Flat timing across a hierarchy does not apply: the block is one level.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | testbench and its reference model |
| `eco/` | release 1.1: the RTL, model and bench patches, the cone comparison and the layout ECO |
| `protocol/` | Murphi models of the alignment and readout |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts and settings by stage |
| `scripts/` | the project's own checks |
| `tests/` | scan shift and four-state benches, and test cases |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, generated feed points and the pending list |
| `views/` | the small hand-off views, written by `make views`, and release 1.1's in `views/release_1_1` |
| `doc/` | specification (`plan.rst`, `interface.rst`), integration notes, pin order, release notes, protocol models, design review |
| `runs/` | table and records of the runs |
