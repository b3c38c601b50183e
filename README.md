# Leerfish-SIM sector input merger

The merger is the muon endcap sector input merger, the front end of the
track finder. It aligns the records of 36 chamber links at 160.32 MHz in
per-link deskew FIFOs, converts every trigger primitive in four stations of
conversion lanes, and keeps each crossing's three best hits per station and
theta zone in twelve SRAM banks. The readout port streams each crossing from
all twelve banks to the pattern unit, edge-chamber links are forwarded to
the neighbor mergers, and the registers sit behind AHB-Lite at 50 MHz.

The block is one flat level, `merger`, in IHP SG13G2 with the core clock at
150 MHz. It holds about 110,000 instances and twelve two-port 256x32 SRAMs,
with three conversion lanes per station (`LANES = 3`, `runs/sizing.rst`).
The specification is `doc/plan.rst` with `doc/interface.rst`, and
`doc/integration.rst` tells you how to place and connect the block.

![Routed layout](doc/layout.png)

The picture is release 1.4.1's routed layout (`make doc-picture` on the
closing run close19's build). The link band and the stations fill the west
half, the banks stand in two columns of six in the south-east quarter, and
the pattern unit sits in the notch at the north-east.

Release 1.4.1 is not signed off. It is a new layout of release 1.4's
function with release 1.4's acquisition mended: when fewer than half of the
enabled links delivered first and the rest came up later, the age limit
took the heads that each vote had counted, and the aligner could stay
unlocked for microseconds or for good while every link delivered. While the
aligner acquires, it now trims each FIFO to its newest records and discards
heads that have waited two steps of the record age, except the heads that a
running vote counted, and a vote that locks no link leaves it acquiring.
The interface specification states the rules and the bound on the lock
(Alignment, Acquisition), the plan derives them (Trim), and
`doc/design_review.rst` keeps the amendment's two reviews. The closing run
close19, `make signoff SIGNOFF_FLAGS='--record -j 8'` on a clean checkout of
commit 859992a, ended SIGNOFF FAIL on one item: power on the traffic window
is 269.77 mW against the goal of at most 268.65 mW. Every other check of the
sign-off command passed (30 of 31), and so did every project check
(`runs/closing_run.rst`). The power miss stands in `signoff/pending`, and
no release run was made. Release 1.4 (commit 507a773) remains the signed-off
release.

## Targets and results

Timing is the sign-off command's with extracted parasitics and 5% OCV,
setup at the slow corner (1.08 V, 125 C) and hold at fast. Power is at the
typical corner on the workload run's traffic window. Earlier releases'
figures are in `doc/release.rst`.

| Target | Limit | Release 1.4.1 | Run |
|---|---|---|---|
| `clk_core` 150 MHz, setup | slack >= 0 with 0.200 ns uncertainty | +0.219 ns | close19 |
| `clk_link` 160.32 MHz and `clk_ahb` 50 MHz, setup | slack >= 0 | met | close19 |
| Hold, 50 ps uncertainty | slack >= 0 | +0.058 ns | close19 |
| Scan shift at 25 MHz, setup | slack >= 0 | +0.721 ns | close19 |
| Port budgets (links 2.8 ns, readout 2.7 ns, forwards 3.1 ns, AHB 11 ns) | slack >= 0 | passed | close19 |
| Core clock skew | at most 0.6 ns | 0.409 ns at sign-off, 0.424 ns in the clock report | close19 |
| Core insertion delay | at most 3.0 ns | latest 2.825 ns, mean 2.552 ns | close19 |
| Drop-in against release 1.1 | outline, pins, pin order, supply pins and reserved tracks equal, mean insertion within 50 ps | equal, `clk_core` +48 and +13 ps, `clk_link` +11 and -17 ps at slow and fast | close19 |
| L-shaped outline from 60% starting utilization | die at most 9,060,100 um2 | 9,060,100 um2 with 3.130 mm2 of cells and 1.155 mm2 of SRAM | close19 |
| Power on the traffic window | at most 268.65 mW, 12% below release 1.1 | **269.77 mW, missed** (clock tree 46.88 mW against 43.66 mW in release 1.4) | close19 |
| Power over the whole workload run | reported | 161.05 mW | close19 |
| Static IR drop | 3% per rail | 0.182% (2.18 mV) | close19 |
| Core cycles per crossing | 3 | 3 | close19 |
| Function across the `clk_core` range | 148.5 to 165 MHz | 120 of 120 runs at 6.060, 6.300, 6.600, 6.666 and 6.734 ns with two seeds | close19 |
| Last word out of the deskew FIFOs to hits readable | at most 16 core cycles | 14 | close19 |
| Instances | about 110,000 | 109,825 cells synthesized | close19 |
| Spare cells | 150 um to a spare cell, 300 um to a spare flop | 119.6 um and 244.9 um to free spares, 208 free spare flops | close19 |
| Router violations, DRC, LVS | 0, no waiver | 0, passed, passed | close19 |
| Slew, load, fanout, clock pin slew | the Liberty limits, 150 ps at typical on clock pins | no miss, clock pins 112.1 ps at most | close19 |
| Conformance (clock trunks on Metal4 and Metal5, cell padding, reserved Metal5 tracks, TopMetal2) | clean | clean | close19 |
| Bank clock window | at most 0.35 ns after the earliest capture flop, 1.5 ns ahead of the latest | met | close19 |
| Scan chains | 32, each flushed | 32 passed | close19 |
| Four-state simulation and resets from all ones and random starts | no control output unknown | RTL and netlist 7 of 7 each; resets from start states 12 of 12 | close19 |
| RTL coverage, lines and branches | 90% | 99.58% and 98.55% | close19 |
| Mutants caught, all and control | 85% and 70% | 93.3% and 90% with survivors 6, 16, 93 and 108; survivor 93 caught by a test added after (ci27) | close19, ci27 |
| Equivalence | proved | layout to the synthesized netlist; the repaired layout's netlist to the RTL in CI (ci27); sign-off's RTL check passed with 684 points on random simulation | close19, ci27 |
| Hand-off views | equal to a rebuild, checked against the layout | 10 of 10 rebuilt, LEF, Liberty, scan and SPEF checks passed | close19 |

## Open items

- Power on the traffic window is 269.77 mW in close19, 1.12 mW over the
  goal of at most 268.65 mW, so release 1.4.1 is not signed off. The clock
  tree draws 46.88 mW against release 1.4's 43.66 mW, while flops,
  combinational logic and SRAMs stay within 0.14 mW; the tree builder made
  longer `clk_core` trees for the new netlist (mean insertion at slow 48 ps
  above release 1.1's, 2 ps inside the drop-in limit). No tree change was
  tried in this session (`signoff/pending`, `runs/release_1_4_1.rst`).
- Release 1.4.1 has had no release run.
- The trim of an acquisition can take a link's record of the crossing
  that the vote then chooses, from a link that runs earlier than the
  voters or from one on their time line that saw its next record first;
  release 1.4 kept those records (`doc/design_review.rst`, case W4). The
  specification states it.
- When the bench's mask run is started with `late_quorum` ahead of `mask`
  (`+test=late_quorum,mask`), it fails at 6.666 ns on one discard count:
  the flush of a link that a `MASK` write unmasks stops in the cycle before
  the decision at which the write takes effect, so a record that becomes
  visible then is kept and later discarded and counted, where the interface
  specification says that the write takes effect at the decision. The RTL
  has done so since release 1.0 and the model does not allow it; the bench
  runs the tests in the order `mask,late_quorum`, which passes.
- In the decision phase at which a `MASK` write takes effect, the
  not-fresh discard of an acquisition still counts a discard of a link that
  the write masks (`doc/design_review.rst`, case W5); the trim does not.
- The rule that no vote starts at the decision at which a mask write ends
  tracking or abandons a vote (case W2) has no bench test that tells it
  apart; the protocol models' record run `aligner_in_window_abandoned_vote`
  shows it failing without the rule.
- The vote counts its steps through a hold, so a vote that a hold covers
  ends at the first decision after the hold, which can be before its third
  decision; the interface specification counts the vote in decisions.
- The function is specified for `clk_core` from 148.5 to 165 MHz and
  `make bench-range` passes at five periods across it, but the layout is
  timed at 150 MHz only, and the timed aligner model steps a crossing at
  the clock ratio of 150 MHz only (`doc/plan.rst`, Core clock range).
- The design review's cases V3 and V9 have no test of their own, and
  the bench checks neither the forwarded words that a link reset zeroes
  nor the bound of 7 `clk_ahb` cycles on an access
  (`doc/design_review.rst`, Review of the release 1.4 amendment).
- At a core period equal to the link period (6.237 ns) one placement check
  of the testbench's drain start sweep fails, a limit of its fixed clock
  phases (`runs/clock_range.rst`, case 10).
- The sign-off command's `rtl` check rests 684 of about 100,000 compare
  points, among them the FIFOs' head tags, on random simulation.
- A `clk_core` register in the link band lies up to 964.6 um from a
  free `clk_core` spare flop, and a `clk_link` register up to
  664.5 um from a free `clk_link` one (`make check-spares`).
- Mutants 6, 16 and 108 survive (ci27; `runs/mutants.rst` describes release 1.3.1's draw).
- The testbench's runs took 117 s in Verilator in run close19, against the
  design description's 40 s, which the sign-off command notes as slow.
- Global routing has little room at the west mouths of the bank streets
  (`runs/release_1_4.rst`).
- Earlier releases' open items stand as `doc/release.rst` lists them.

## Building, testing and signing off

Every result goes to `build/`. The main targets are these:

| Target | What it does |
|---|---|
| `make signoff` | Release 1.4.1 from a clean checkout: the flow to GDS and views, the sign-off command on `signoff/merger.toml`, then the project's own checks, `make bench-range` among them. `SIGNOFF_FLAGS` passes options such as `--record`. |
| `make ci` | The checks of every landing, which CI runs through `.ci/run`. |
| `make bench` | The release's testbench in the simulator, one run per line. |
| `make bench-range` | The release's testbench at core clock periods of 6.060, 6.300, 6.600, 6.666 and 6.734 ns, with two seeds each. |
| `make release-src` | The release's sources for sign-off in `build/merger/src`: the RTL, and the locked testbench and model with `eco/bench.patch` applied. |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC, with their checks. `make views-copy` copies the small views into `views/`. |
| `make model` | The Murphi models of the alignment and readout (outside CI). |

The flow's own stages are `make synth`, `floorplan`, `place`, `cts`,
`route`, `eco` (the routed-design repair), `final` and `gds`, and
`make metal-eco` lays a metal-only change onto a routed database.
`tools/README.rst` lists the tool that runs each step and the targets of
the project's other checks. The block is one level, so no flat timing
across a hierarchy is needed.

CI runs the sign-off command's lock, design, bench, coverage and mutants
checks, then the flow at full size to the routed-design repair with the
early sign-off and the floorplan, scan and spare reach checks. It fails on
negative slack or a routing miss that `signoff/pending` does not list, and
proves the last netlist equal to the RTL. It then runs the two ends of
`make bench-range` (6.060 and 6.734 ns) with one seed. It writes about
10 GB under `build/`, and `.ci/run` stops at once with less than 15 GB free
(`CI_MIN_FREE_GB`). CI run ci27, `.ci/run` on a clean clone of commit
59cb662 with an empty HOME, passed in 39 minutes at four threads beside the
closing run close19, which took 129 minutes at four threads beside it, about 5 of them in `make bench-range`.

To sign off, run `make signoff SIGNOFF_FLAGS='--record -j 8'` on a clean
checkout and commit `runs/signoff.csv`, then run
`signoff run signoff/merger.toml --release -j 8` on that build. Only
SIGNOFF PASS counts as signed off. Misses that may land stand in
`signoff/pending`, which lists release 1.4.1's power goal.

Release 1.3.1 was a metal-only change on release 1.3's routed database. Its
make targets, patches, change file and sign-off configuration
(`signoff/merger_metal.toml`) run at commit 2f81362, the last commit whose
tree builds release 1.3; `doc/release.rst` says how. Release 1.4 is built
and signed off at commit 507a773, the last commit whose tree holds its RTL
and testbench patch.

The project needs these tools on the path:

- `signoff`, the sign-off command, and `git`
- the synthesis, layout, simulation and equivalence tools of
  `tools/README.rst`, with their versions
- OpenROAD, KLayout and Verilator, and Rumur for `make model`
- the IHP SG13G2 kit under `$PDK_ROOT` and OpenROAD-flow-scripts under
  `$FLOW_HOME`

## Where things are

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | Release 1.4.1's RTL, one module per file, and the locked testbench and reference model |
| `eco/` | The release's testbench and model patch (`bench.patch`), and release 1.3.1's RTL patch, change file, open-read patch and reference netlist script |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout scripts and settings by stage |
| `scripts/`, `tests/` | The project's own checks, the gate-level benches and test cases |
| `protocol/` | Murphi models of the alignment and readout |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, locked limits, power feed points, the whole-run power configuration and the pending list |
| `views/` | Small hand-off views of release 1.4.1, with 1.4's, 1.3.1's, 1.3's and 1.1's in subfolders |
| `doc/` | Specification, integration notes, pin order, release notes, design review |
| `runs/` | Table and records of the runs |

## Releases

`doc/release.rst` gives each release's change, views, checksums, results
and open items, and `runs/closing_run.rst` its closing runs.

| Release | Change | Closing run | Release run |
|---|---|---|---|
| 1.0 | First implementation | close2, 4e9e74c | 86eb617 |
| 1.1 | Hold drain, a functional ECO on 1.0's layout | close4, 1cb5f4d | e29e48c |
| 1.2 | Clock gates for 12% lower power | close6, a30498a | 55d44d5 |
| 1.3 | New implementation with spare cells and without hold multiplexers | close10, 1b24b25 | 2c2c5a2 |
| 1.3.1 | `STATUS.drained` and `REVISION` in the metal layers; testbench across the core clock's range | close15, 6554170 (first close13, 051816e) | 961dbff (first b20dd8b) |
| 1.4 | Five faults mended: record age, rule 1's give-up, link reset, bridge read data; new layout | close17, d4c50e0 | 0f5bcf0 |
| 1.4.1 | Acquisition mended: the trim of the FIFOs while acquiring, the vote's heads kept, no tracking after a failed vote; new layout. Not signed off: power goal missed | close19, 859992a (SIGNOFF FAIL) | none |
