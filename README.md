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

The picture is release 1.4.2's routed layout (`make doc-picture` on the
closing run close21's build). The link band and the stations fill the west
half, the banks stand in two columns of six in the south-east quarter, and
the pattern unit sits in the notch at the north-east.

Release 1.4.2 is the current release. It is a new layout of release 1.4's
function with release 1.4's acquisition mended: when fewer than half of the
enabled links delivered first and the rest came up later, the age limit
took the heads that each vote had counted, and the aligner could stay
unlocked for microseconds or for good while every link delivered. While the
aligner acquires, each FIFO now keeps its newest 3 records (4 in the
decision phase), except the heads that a running vote counted; the vote
counts each link for its head, the records behind it and its next record,
and takes the tag that the most heads show among the tags that half the
enabled links hold; and a vote that locks no link leaves the aligner
acquiring. Every link on one time line, and every link up to 2 crossings
early, takes part in the first crossing and in every one after it. The
interface specification states the rules and the bounds on the lock
(Alignment, Acquisition), the plan derives them (Trim), and
`doc/design_review.rst` keeps the amendment's reviews. Release 1.4.1, an
earlier form of this mend, was laid out but missed the power goal and was
never signed off; release 1.4.2 replaces it, with a tree stage that builds
smaller clock trees (`runs/release_1_4_2.rst`).

The closing run close21, `make signoff SIGNOFF_FLAGS='--record -j 8'` on a
clean checkout of commit 1b65723, passed every check of the sign-off command
but one, `goals`, which failed only because `signoff/pending` still listed
release 1.4.1's power miss, which no longer fails; power on the traffic
window is 267.20 mW against the goal of at most 268.65 mW. Commit 8a9f59b
records close21's figures and empties the pending list. The release run, `signoff run signoff/merger.toml
--release -j 8` on close21's build at commit 8a9f59b, had not ended at this
commit, so release 1.4.2 has no SIGNOFF PASS yet, and release 1.4 (commit
507a773) stays the signed-off release until it has.

## Targets and results

Timing is the sign-off command's with extracted parasitics and 5% OCV,
setup at the slow corner (1.08 V, 125 C) and hold at fast. Power is at the
typical corner on the workload run's traffic window. Earlier releases'
figures are in `doc/release.rst`.

| Target | Limit | Release 1.4.2 | Run |
|---|---|---|---|
| `clk_core` 150 MHz, setup | slack >= 0 with 0.200 ns uncertainty | +0.225 ns | close21 |
| `clk_link` 160.32 MHz and `clk_ahb` 50 MHz, setup | slack >= 0 | met | close21 |
| Hold, 50 ps uncertainty | slack >= 0 | +0.063 ns | close21 |
| Scan shift at 25 MHz, setup | slack >= 0 | +1.129 ns | close21 |
| Port budgets (links 2.8 ns, readout 2.7 ns, forwards 3.1 ns, AHB 11 ns) | slack >= 0 | passed | close21 |
| Core clock skew | at most 0.6 ns | 0.395 ns at sign-off, 0.401 ns in the clock report | close21 |
| Core insertion delay | at most 3.0 ns | latest 2.766 ns, mean 2.484 ns | close21 |
| Drop-in against release 1.1 | outline, pins, pin order, supply pins and reserved tracks equal, mean insertion within 50 ps | equal, `clk_core` -20 and -16 ps, `clk_link` +39 and -21 ps at slow and fast | close21 |
| L-shaped outline from 60% starting utilization | die at most 9,060,100 um2 | 9,060,100 um2 with 3.167 mm2 of cells and 1.155 mm2 of SRAM | close21 |
| Power on the traffic window | at most 268.65 mW, 12% below release 1.1 | 267.20 mW (clock trees 43.37 mW) | close21 |
| Power over the whole workload run | reported | 157.58 mW | close21 |
| Static IR drop | 3% per rail | 0.183% (2.19 mV) | close21 |
| Core cycles per crossing | 3 | 3 | close21 |
| Function across the `clk_core` range | 148.5 to 165 MHz | 120 of 120 runs at 6.060, 6.300, 6.600, 6.666 and 6.734 ns with two seeds | close21 |
| Last word out of the deskew FIFOs to hits readable | at most 16 core cycles | 14 | close21 |
| Instances | about 110,000 | 111,621 cells synthesized | close21 |
| Spare cells | 150 um to a spare cell, 300 um to a spare flop | 119.6 um and 241.8 um to free spares, 208 free spare flops | close21 |
| Router violations, DRC, LVS | 0, no waiver | 0, passed, passed | close21 |
| Slew, load, fanout, clock pin slew | the Liberty limits, 150 ps at typical on clock pins | no miss, clock pins 121.6 ps at most | close21 |
| Bank clock window | at most 0.35 ns after the earliest capture flop, 1.5 ns ahead of the latest | met | close21 |
| Conformance (clock trunks on Metal4 and Metal5, cell padding, reserved Metal5 tracks, TopMetal2) | clean | clean | close21 |
| Scan chains | 32, each flushed | 32 passed | close21 |
| Four-state simulation and resets from all ones and random starts | no control output unknown | RTL and netlist 7 of 7 each; resets from start states 12 of 12 | close21 |
| RTL coverage, lines and branches | 90% | 99.58% and 98.55% | close21 |
| Mutants caught, all and control | 85% and 70% | 90.0% and 95.0% with survivors 6, 7, 16 and 108 | close21 |
| Equivalence | proved | layout to the synthesized netlist; the repaired layout's netlist to the RTL (run t42, the same layout); sign-off's RTL check passed with 710 points on random simulation | close21, t42 |
| Hand-off views | equal to a rebuild, checked against the layout | 10 of 10 rebuilt; LEF, Liberty, scan and SPEF checks passed | close21 |

## Open items

- Release 1.4.2 has no SIGNOFF PASS yet: close21 failed only on the
  stale pending row, and the release run on its build at commit 8a9f59b had
  not ended at this commit.
- Mutants 6 and 7 survive in close21, beside 16 and 108: mutant 6 turns
  the vote's extra tag for a link's next record into none, and no bench
  test tells the two apart, since it needs a late quorum whose first links
  see their newest record only in the decision phase (the protocol models'
  `aligner_timing_quorum_vote` and its record run
  `aligner_timing_quorum_vote_before` show the difference); mutant 7 holds
  the bridge's `ahb_running` at 1. Neither has a better test yet.
- The flush of a link that a `MASK` write unmasks stops in the cycle
  before the decision at which the write takes effect, where the interface
  specification says that the write takes effect at the decision; the RTL
  has done so since release 1.0. With release 1.4.1 this failed the bench's
  mask run when `late_quorum` ran ahead of `mask`; with release 1.4.2 that
  order passes at 6.060, 6.666 and 6.734 ns, so no test shows the
  difference now.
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
- The sign-off command's `rtl` check rests 710 of about 101,000 compare
  points, among them the aligner's crossing records, on random simulation.
- A `clk_core` register in the link band lies up to 971.4 um from a
  free `clk_core` spare flop, and a `clk_link` register up to
  548.3 um from a free `clk_link` one (`make check-spares`).
- The testbench's runs took 154 s in the simulator in run close21, against
  the design description's 40 s, which the sign-off command notes as slow;
  the two new tests and a loaded machine added to close19's 117 s.
- The clock-tree change evens the tree power out across netlists rather
  than lowering it on every one: on release 1.4's netlist it gave 266.59 mW
  against 266.40 mW, and only the leaf slew aim of 0.11 ns was tried
  (`runs/release_1_4_2.rst`).
- Global routing has little room at the west mouths of the bank streets
  (`runs/release_1_4.rst`).
- Earlier releases' open items stand as `doc/release.rst` lists them.

## Building, testing and signing off

Every result goes to `build/`. The main targets are these:

| Target | What it does |
|---|---|
| `make signoff` | Release 1.4.2 from a clean checkout: the flow to GDS and views, the sign-off command on `signoff/merger.toml`, then the project's own checks, `make bench-range` among them. `SIGNOFF_FLAGS` passes options such as `--record`. |
| `make ci` | The checks of every landing, which CI runs through `.ci/run`. |
| `make bench` | The release's testbench in the simulator, one run per line. |
| `make bench-range` | The release's testbench at core clock periods of 6.060, 6.300, 6.600, 6.666 and 6.734 ns, with two seeds each. |
| `make release-src` | The release's sources for sign-off in `build/merger/src`: the RTL, and the locked testbench and model with `eco/bench.patch` applied. |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC, with their checks. `make views-copy` copies the small views into `views/`. |
| `make model` | The Murphi models of the alignment and readout (outside CI): 19 configurations, and `make -C protocol record` the earlier rules' runs, each expected to fail. |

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
(`CI_MIN_FREE_GB`). The parts of CI beyond the closing run's checks (the early sign-off on the placed design, the floorplan and scan targets, the slack of the repaired layout and its proof against the RTL) passed on run t42's build, the layout of commit 0b6ff3a, which close21 repeated; `.ci/run` itself was not rehearsed on the final commit in this session.

To sign off, run `make signoff SIGNOFF_FLAGS='--record -j 8'` on a clean
checkout and commit `runs/signoff.csv`, then run
`signoff run signoff/merger.toml --release -j 8` on that build. Only
SIGNOFF PASS counts as signed off. Misses that may land stand in
`signoff/pending`, which is empty.

Release 1.3.1 was a metal-only change on release 1.3's routed database. Its
make targets, patches, change file and sign-off configuration
(`signoff/merger_metal.toml`) run at commit 2f81362, the last commit whose
tree builds release 1.3; `doc/release.rst` says how. Release 1.4 is built
and signed off at commit 507a773, the last commit whose tree holds its RTL
and testbench patch. Release 1.4.1's layout and its failed closing run
close19 are rebuilt at commit c43a412.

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
| `rtl/`, `tb/`, `model/` | Release 1.4.2's RTL, one module per file, and the locked testbench and reference model |
| `eco/` | The release's testbench and model patch (`bench.patch`), and release 1.3.1's RTL patch, change file, open-read patch and reference netlist script |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout scripts and settings by stage |
| `scripts/`, `tests/` | The project's own checks, the gate-level benches and test cases |
| `protocol/` | Murphi models of the alignment and readout |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, locked limits, power feed points, the whole-run power configuration and the pending list |
| `views/` | Small hand-off views of release 1.4.2, with 1.4's, 1.3.1's, 1.3's and 1.1's in subfolders |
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
| 1.4.1 | Acquisition mended, first form; new layout. Not signed off: power goal missed; replaced by 1.4.2 | close19, 859992a (SIGNOFF FAIL) | none |
| 1.4.2 | Acquisition mended: a trim to the newest 3 records while acquiring, a vote over each link's held records, no tracking after a failed vote; smaller clock trees; new layout | close21, 1b65723 (goals failed on the stale pending row alone) | started at 8a9f59b, not ended |
