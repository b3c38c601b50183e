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

The picture is the routed layout of the closing run (`make doc-picture`): the
link band and stations in the west half, the twelve banks in two columns of
six on the south edge of the south-east quarter, and the notch for the
pattern unit in the north-east.

## Release 1.0

The block is signed off. The closing run, `make signoff` as one command on
a clean checkout of commit 4e9e74c, ended with SIGNOFF PASS, with
`signoff/pending` empty and every project check passing: the conformance
report, the clock report, the scan shift and four-state simulations, the
utilization report and the checks of the hand-off views
(`runs/closing_run.rst`). The release run, `signoff run
signoff/merger.toml --release` on that layout at commit 86eb617, ended with
SIGNOFF PASS (31 checks, `record` among them). Later commits change
documents and records only.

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

- Seven mutants of the closing run's draw survive (`runs/mutants.rst`). Four
  in the revised aligner (#9, #24, #96, #98) have no test yet. Three (#7,
  #15 and #107, the #7, #14 and #106 of run full3) are argued unobservable
  only under the specified clock periods and reset lengths, not under every
  input, so they are not shown equivalent. The mutant bars pass, 26 of 30
  and 17 of 20, by one mutant in the all draw.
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

Figures are from the closing run, `make signoff` as one command from a clean
checkout of commit 4e9e74c at four threads (`runs/closing_run.rst`):
the sign-off command's run on the routed layout after the repair stage, with
extracted parasitics and 5% OCV, and the project's own checks.

| Target | Limit | Result |
|---|---|---|
| clk_core 150 MHz, setup at slow (1.08 V, 125 C) | slack >= 0 | +0.201 ns |
| clk_link 160.32 MHz and clk_ahb 50 MHz, setup at slow | slack >= 0 | met (slack check 36 of 36 items) |
| Hold at fast, 50 ps uncertainty | slack >= 0 | +0.063 ns |
| Shift mode at 25 MHz, setup at slow | slack >= 0 | +1.776 ns |
| Core clock skew | 0.6 ns | 0.396 ns at sign-off, 0.405 ns at slow in the clock report |
| Core insertion delay | 3.0 ns | 2.382 ns (mean arrival) |
| Port budgets (2.8 / 2.7 / 3.1 / 11 ns) | sign-off sdc check | passed |
| Crossing issue | 3.0 core cycles | 3.00 |
| Pop to hits readable | 16 core cycles | 14 |
| Instances | about 110,000 | 114,394 synthesized (107,588 logic cells), 146,905 placed (clock tree, repeaters and repair buffers included, fill not counted) |
| L-shaped outline, frozen at RTL freeze | die_area_um2 at most 9,060,100 | 9,060,100 (3,010 um box, notch 1,505 um) |
| Starting utilization | 60% | 60.2% at the frozen outline |
| Router violations, DRC, LVS | 0 | 0, passed, passed |
| Slew, load, fanout | Liberty's limits | no miss |
| Static IR drop | 3% per rail | 0.13% (1.56 mV) at 194.2 mW |
| RTL coverage | 90% lines and branches | 99.56% and 98.57% |
| Mutants caught | 85% all, 70% control | 86.7% and 85% |
| Clock trunks on Metal4 and Metal5 | no wire off them | none off |
| Cell padding, reserved Metal5 tracks, TopMetal2 | clean | clean |
| Bank clock window (R12, S3) | macro at most 0.35 ns after its earliest capture flop, at most 1.5 ns ahead of its latest | 0.24 to 0.29 ns ahead at slow, 0.10 to 0.11 ns at fast, every bank |
| Scan chains | 32, each flushed | 32 passed |
| Four-state simulation | no control output unknown after reset | passed on the RTL and the netlist |
| Hand-off views | equal to a rebuild, checked against the layout | rebuilt 10 of 10, LEF, Liberty, scan and SPEF checks passed |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, coverage and mutants, then takes the design at full size through
placement, the early sign-off, the floorplan and scan target check, the clock
tree, routing and the routed-design repair, fails on negative slack or a
routing miss that `signoff/pending` does not list, and proves the netlist of
the last stage equal to the RTL. It took 13 minutes at four threads on a
clean clone of commit 2c104e7, with an empty `HOME`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make final`, `make gds`, `make views` (GDS, LEF,
Liberty, netlist, SPEF and SDC for hand-off), `make bench` (the testbench in
the simulator), `make equiv`, `make scan-sim`, `make four-state`,
`make conformance`, `make utilization`, `make clock-report`,
`make worst-paths`, `make check-views` (the view checks), `make views-copy`
(the small views into `views/`), `make model` (the protocol models, outside
CI) and `make signoff` (everything from a clean checkout to GDS, then the
sign-off command and the project's own checks; `SIGNOFF_FLAGS` passes options
such as `--record` to the sign-off command).
Every result goes to `build/`, which may be a link to a cache folder.

The project needs these tools on the path:

- `signoff`, the sign-off command, configured in `signoff/merger.toml`.
  Only its SIGNOFF PASS counts as signed off.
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
| `protocol/` | Murphi models of the alignment and readout |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts and settings by stage |
| `scripts/` | the project's own checks |
| `tests/` | scan shift and four-state benches, and test cases |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, generated feed points and the pending list |
| `views/` | the small hand-off views, written by `make views` |
| `doc/` | specification (`plan.rst`, `interface.rst`), integration notes, pin order, release notes, protocol models, design review |
| `runs/` | table and records of the runs |
