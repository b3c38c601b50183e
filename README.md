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

The picture is the routed layout of release 1.2 (`make doc-picture`, run
a12, whose layout the closing run close5 rebuilt with the same netlist): the
link band and stations in the west half, the twelve banks in two columns of
six in the south-east quarter with a street of bank registers between each
pair of rows, and the notch for the pattern unit in the north-east.

## Release 1.2

Release 1.2 is the next full implementation of the block from RTL, and its
one purpose is lower power at release 1.1's function, outline, pins, clock
insertion and margins. `rtl/` is release 1.1's RTL (the hold drain of the
interface specification, section Alignment, folded in) with clock gates on
every register group whose release 1.1 RTL loads it only under a condition:
the chamber constants and zone bounds, the link receivers' record slices and
tag state, the FIFO write pointers, the link counters, the mask words, the
readout's counters and tables, the selector slots while they are free, the
aligner's decision snapshot and the vote heads (`doc/plan.rst`, Clock gates).
Each enable is the condition under which release 1.1 changes the registers,
from registers of the same clock, and is open in reset. `tb/` and `model/`
are release 1.1's testbench and reference model, which the locked limits
hold unchanged.

Release 1.2 is signed off. In the closing run close6, `make signoff
SIGNOFF_FLAGS='--record -j 8'` as one command on a clean checkout of commit
a30498a with the locked limits and the locked testbench beside it
(`runs/closing_run.rst`), the sign-off command ended with SIGNOFF PASS (31
checks passed, `lock`, `goals` with the power goal, and `faults` among
them), and every project check passed, the drop-in check and the proof
against release 1.1's RTL among them. The release run, `signoff run signoff/merger.toml --release` on that build
at commit 55d44d5 (close6's `runs/signoff.csv` committed, and the two
project rows below in `signoff/pending`), ended with SIGNOFF PASS (32
checks, `record` among them). The figures below are
those of close6 unless a line names another run.

Power, by the sign-off command's power check at the typical corner on the
traffic window of the workload run (11,987.5 to 21,807.5 ns, from the first
crossing on the links to the end of traffic):

| | Release 1.1 | Release 1.2 |
|---|---|---|
| Traffic window (goal: at most 268.65 mW) | 305.29 mW | 268.29 mW (-12.1%) |
| Clock tree buffers and gates | 50.51 mW | 46.95 mW |
| Flops | 151.27 mW | 122.28 mW |
| Combinational | 42.95 mW | 38.50 mW |
| SRAMs | 60.56 mW | 60.56 mW |
| Whole workload run, reported beside the goal | 194.2 mW | 159.72 mW |

Release 1.1's window figure is run base_window on close4's layout, release
1.2's is run close6; `runs/power_release_1_2.rst` has release 1.2's table by
unit and class.

The baseline and the table by unit and class that the gates were chosen
from are in `runs/power_baseline.rst`; the development runs, and the
before-and-after table, in `runs/release_1_2.rst`.

Drop-in: `make drop-in` compares the built LEF, pin table and clock report
with release 1.1's (`views/release_1_1`). The outline, every pin shape, the
pin order, the supply pins and the reserved Metal5 tracks are equal, and
the mean insertion of `clk_core` and `clk_link` lies within 17 ps of release
1.1's at slow and fast (limit 50 ps). The check failed with 7,582
differences in run a9, where the floorplan had taken a smaller outline, and
the sign-off faults `drop_in_pin_moved` and `drop_in_insertion_shifted` show
it failing on a moved pin and a shifted insertion.

Equivalence: `make equiv-release` proves release 1.2's synthesized netlist
equal to release 1.1's RTL (commit 9cb7ab3), with each clock gate read as
the enable of its registers, a reading that the proof's verdict line states.
Registers are matched by the tool, as in the project's other proofs, not one
to one by name: synthesis removes 6,912 unread register bits of release
1.1's RTL, and the tool refuses to spare them beside strict pairing
(`doc/design_review.rst`, P4). The proof failed with one gate's enable tied
low.

Open in release 1.2:

- Mutants 100 and 103 of the draw, which hold the entry select of the
  readout's gated tag table groups at 1, survive the locked testbench. By
  reading the RTL they change a streamed tag only with a `DELAY` of about 4
  or more and a full pipeline, which no run reaches, and the bench cannot
  take a test while it is locked. They stand in `signoff/pending` as rows of
  the project's own (the sign-off command makes a project remove a row of
  its own checks under which nothing fails, and the mutants check passes,
  28 of 30 and 17 of 20). Mutants 6, 16 and 110 are release 1.1's survivors
  7, 15 and 107, argued in `runs/mutants.rst`.
- The proof against release 1.1's RTL matches registers as the tool finds
  them, not one to one by name as the plan's finding P4 asks, and the gates
  of registers with a reset are open in reset with the write condition kept
  on the data. Both differ from the plan's wording and had no outside
  review, nor did the street subtrees and the insertion steps of the clock
  tree (`doc/design_review.rst`).
- The power goal is met by 0.36 mW. The register groups that release 1.1
  loads in every cycle (bank hand-off words, link receivers' input words,
  forward pipes, lane stages, bank and readout output registers, about
  38 mW of the baseline window) have no enable in its RTL and stay ungated.
- Branch coverage is 95.29% against release 1.1's 98.57%. Most of the 16
  branches left are the else arms of write conditions kept on the data of
  gated registers, which never run: their gate opens only for the write or
  in reset.
- The bench's scoreboard finds a streamed crossing by its 4-bit tag, the
  timed model leaves out a link reset in a hold and other cases, and no
  aligner model reproduces the drops of a link beyond the window, as in
  release 1.1 (`doc/design_review.rst`, `doc/protocol.rst`).
- The kit's extra DRC rules are left out of the sign-off configuration, as
  for a release above 10,000 cells.

## Release 1.1

Release 1.1 added the hold drain to release 1.0 as a functional ECO on its
routed layout, and was signed off in the closing run close4 (`make signoff`
on a clean checkout of commit 1cb5f4d) and its release run at e29e48c. Its
RTL is the fold of the ECO's patch that release 1.2 starts from, and its
small views stay in `views/release_1_1`, where the drop-in check reads them.
The ECO machinery left the head with release 1.2; `doc/release.rst` names
the commits that rebuild and sign off releases 1.0 and 1.1, and
`runs/eco_release_1_1.rst` and `runs/eco_golden.rst` keep the ECO's records.

## Release 1.0

Release 1.0 was signed off in the closing run close2 (`make signoff` on a
clean checkout of commit 4e9e74c) and its release run at 86eb617, and
rebuilt with the same netlist and SPEF checksums in close3 and close4
(`runs/closing_run.rst`).

## Targets and results

Release 1.2's figures are from the closing run close6 (commit a30498a),
`make signoff` as one command from a clean checkout at four threads
(`runs/closing_run.rst`): the sign-off command's run on the routed layout,
with extracted parasitics and 5% OCV, and the project's own checks. Release
1.1's are from close4 (commit 1cb5f4d), with its power on the traffic window
from run base_window.

| Target | Limit | Release 1.1 | Release 1.2 |
|---|---|---|---|
| clk_core 150 MHz, setup at slow (1.08 V, 125 C) | slack >= +0.15 ns in release 1.2 | +0.172 ns | +0.280 ns |
| clk_link 160.32 MHz and clk_ahb 50 MHz, setup at slow | slack >= 0 | met (36 of 36) | met (36 of 36) |
| Hold at fast, 50 ps uncertainty | slack >= 0 | +0.063 ns | +0.065 ns |
| Shift mode at 25 MHz, setup at slow | slack >= 0 | +1.758 ns | +1.637 ns |
| Core clock skew | 0.6 ns | 0.395 ns at sign-off, 0.405 ns at slow in the clock report | 0.325 ns at sign-off, 0.336 ns at slow in the clock report |
| Core insertion delay | 3.0 ns | latest 2.741 ns, mean 2.504 ns | latest 2.646 ns, mean 2.495 ns |
| Mean insertion against release 1.1 | within 50 ps at slow and fast | reference | clk_core -9 and -13 ps, clk_link -7 and -17 ps |
| Outline, pins, pin order, supply pins, reserved tracks | release 1.1's | reference | equal (`make drop-in`) |
| Power on the traffic window, typical corner | 268.65 mW, 12% below release 1.1 | 305.29 mW | 268.29 mW (-12.1%) |
| Power over the whole workload run | reported | 194.2 mW | 159.72 mW |
| Port budgets (2.8 / 2.7 / 3.1 / 11 ns) | sign-off sdc check | passed | passed |
| Crossing issue | 3.0 core cycles | 3.00 | 3.00 |
| Pop to hits readable | 16 core cycles | 14 | 14 |
| Instances | about 110,000 | 114,481 in the golden netlist, 147,157 placed | 109,115 synthesized (102,922 logic cells), 140,943 placed |
| L-shaped outline, frozen at RTL freeze | die_area_um2 at most 9,060,100 | 9,060,100 (3,010 um box, notch 1,505 um) | unchanged |
| Router violations, DRC, LVS | 0 | 0, passed, passed | 0, passed, passed |
| Slew, load, fanout | Liberty's limits | no miss | no miss |
| Static IR drop | 3% per rail | 0.13% at 194.2 mW | 0.18% (2.11 mV) at 268.29 mW |
| RTL coverage | 90% lines and branches | 99.56% and 98.57% | 99.56% and 95.29% |
| Mutants caught | 85% all, 70% control | 93.3% and 95% | 93.3% and 85% |
| Equivalence | proved | the golden netlist, proved equal to the RTL | the synthesized netlist to the RTL, and to release 1.1's RTL with clock gates read as enables |
| Clock trunks on Metal4 and Metal5 | no wire off them | none off | none off |
| Cell padding, reserved Metal5 tracks, TopMetal2 | clean | clean | clean |
| Bank clock window (R12, S3) | macro at most 0.35 ns after its earliest capture flop, at most 1.5 ns ahead of its latest | met | macro 0.05 to 0.24 ns ahead of its earliest capture flop at slow, every bank |
| Scan chains | 32, each flushed | 32 passed | 32 passed |
| Four-state simulation | no control output unknown after reset | passed | passed on the RTL and the netlist |
| Hand-off views | equal to a rebuild, checked against the layout | rebuilt 9 of 9, checks passed | rebuilt 10 of 10, LEF, Liberty, scan and SPEF checks passed |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, coverage and mutants, then takes the design at full size through
placement, the early sign-off, the floorplan and scan target check, the
clock tree, routing and the routed-design repair, fails on negative slack or
a routing miss that `signoff/pending` does not list, proves the netlist of
the last stage equal to the RTL, and proves the synthesized netlist equal to
release 1.1's RTL (`make equiv-release`, which reads release 1.1's sources
from the repository's history). It took 17 minutes at four threads on a
clean clone of commit 7dc542b, with an empty `HOME` (run ci12; run ci11 on
63fad3b took 18). Later commits change the README only.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco` (the routed-design repair), `make final`,
`make gds`, `make views` (GDS, LEF, Liberty, netlist, SPEF and SDC for
hand-off), `make views-copy` (the small views into `views/`), `make bench`
(the testbench in the simulator), `make equiv`, `make equiv-release`,
`make scan-sim`, `make four-state`, `make conformance`, `make utilization`,
`make clock-report`, `make drop-in` (the drop-in check against release 1.1),
`make worst-paths`, `make power-table` (a sign-off run's power by unit and by
class, from `POWER_RUN` and the final netlist `POWER_NETLIST`),
`make power-whole-run` (the power check over the whole workload run),
`make check-views` (the view checks), `make model` (the protocol models,
outside CI) and `make signoff` (everything from a clean checkout to GDS and
the views, then the sign-off command and the project's own checks;
`SIGNOFF_FLAGS` passes options such as `--record` to the sign-off command).
Every result goes to `build/`, which may be a link to a cache folder.

The project needs these tools on the path:

- `signoff`, the sign-off command, configured in `signoff/merger.toml`,
  which includes the locked limits, the feed points of `signoff/power.toml`
  and the settings of `signoff/merger_block.toml`. Only its SIGNOFF PASS
  counts as signed off.
- `git`, from which `make equiv-release` takes release 1.1's sources.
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
| `tb/`, `model/` | testbench and its reference model, locked for release 1.2 |
| `protocol/` | Murphi models of the alignment and readout |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts and settings by stage |
| `scripts/` | the project's own checks |
| `tests/` | scan shift and four-state benches, and test cases |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, generated feed points, the whole-run power configuration and the pending list |
| `views/` | the small hand-off views, written by `make views`, and release 1.1's in `views/release_1_1` |
| `doc/` | specification (`plan.rst`, `interface.rst`), integration notes, pin order, release notes, protocol models, design review |
| `runs/` | table and records of the runs |
