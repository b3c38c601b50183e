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

The picture is release 1.4's routed layout (`make doc-picture`, run t3,
whose layout the closing run close17 repeated). The link band and the stations fill the west half, the banks stand
in two columns of six in the south-east quarter, and the pattern unit sits
in the notch at the north-east.

Release 1.4 is signed off. It is a new layout of release 1.3.1's function
with five faults of release 1.3.1 mended: records that waited in a FIFO for
a quorum or behind stopped links could join a crossing 16 or more later, a
silent majority of locked links could hold the aligner locked, a link reset
alone could turn a hold into a drain, and a core reset late in a read could
end it OKAY with data 0. The interface specification states the amended
rules (record age, rule 1's give-up, the link reset and the bridge's read
data), and `doc/design_review.rst` keeps the amendment's review. The closing
run close17, `make signoff SIGNOFF_FLAGS='--record -j 8'` on a clean
checkout of commit d4c50e0, ended SIGNOFF PASS with 31 checks. Every
project check passed there, `make bench-range` among them, except the
gate-level reset runs, whose bench still expected release 1.3.1's
`REVISION`; with that fixed (commit b05993c) they passed 12 of 12 on
close17's build. The release run on that build at commit 0f5bcf0, `signoff
run signoff/merger.toml --release -j 8`, ended SIGNOFF PASS with 32 checks,
`record` among them with 17 of 17 figures equal (`runs/closing_run.rst`).

## Targets and results

Timing is the sign-off command's with extracted parasitics and 5% OCV,
setup at the slow corner (1.08 V, 125 C) and hold at fast. Power is at the
typical corner on the workload run's traffic window. Earlier releases'
figures are in `doc/release.rst`.

| Target | Limit | Release 1.4 | Run |
|---|---|---|---|
| `clk_core` 150 MHz, setup | slack >= 0 with 0.200 ns uncertainty | +0.198 ns | close17 |
| `clk_link` 160.32 MHz and `clk_ahb` 50 MHz, setup | slack >= 0 | met | close17 |
| Hold, 50 ps uncertainty | slack >= 0 | +0.073 ns | close17 |
| Scan shift at 25 MHz, setup | slack >= 0 | +0.983 ns | close17 |
| Port budgets (links 2.8 ns, readout 2.7 ns, forwards 3.1 ns, AHB 11 ns) | slack >= 0 | passed | close17 |
| Core clock skew | at most 0.6 ns | 0.332 ns at sign-off, 0.350 ns in the clock report | close17 |
| Core insertion delay | at most 3.0 ns | latest 2.702 ns, mean 2.481 ns | close17 |
| Drop-in against release 1.1 | outline, pins, pin order, supply pins and reserved tracks equal, mean insertion within 50 ps | equal, `clk_core` -23 and -18 ps, `clk_link` +49 and +0 ps at slow and fast | close17 |
| L-shaped outline from 60% starting utilization | die at most 9,060,100 um2 | 9,060,100 um2 with 3.100 mm2 of cells and 1.155 mm2 of SRAM | close17 |
| Power on the traffic window | at most 268.65 mW, 12% below release 1.1 | 266.40 mW | close17 |
| Power over the whole workload run | reported | 157.63 mW | close17 |
| Static IR drop | 3% per rail | 0.224% (2.68 mV) | close17 |
| Core cycles per crossing | 3 | 3 | close17 |
| Function across the `clk_core` range | 148.5 to 165 MHz | 120 of 120 runs at 6.060, 6.300, 6.600, 6.666 and 6.734 ns with two seeds | close17 |
| Last word out of the deskew FIFOs to hits readable | at most 16 core cycles | 14 | close17 |
| Instances | about 110,000 | 108,700 cells synthesized, 140,013 placed | close17 |
| Spare cells | 150 um to a spare cell, 300 um to a spare flop | 119.1 um and 240.9 um to free spares, 208 free spare flops | close17 |
| Router violations, DRC, LVS | 0, no waiver | 0, passed, passed | close17 |
| Slew, load, fanout, clock pin slew | the Liberty limits, 150 ps at typical on clock pins | no miss, clock pins 126.8 ps at most | close17 |
| Conformance (clock trunks on Metal4 and Metal5, cell padding, reserved Metal5 tracks, TopMetal2) | clean | clean | close17 |
| Bank clock window | at most 0.35 ns after the earliest capture flop, 1.5 ns ahead of the latest | met | close17 |
| Scan chains | 32, each flushed | 32 passed | close17 |
| Four-state simulation and resets from all ones and random starts | no control output unknown | RTL and netlist 7 of 7 each; resets from start states 12 of 12 after the test fix above | close17 |
| RTL coverage, lines and branches | 90% | 99.57% and 98.53% | close17 |
| Mutants caught, all and control | 85% and 70% | 93.3% and 95% | close17 |
| Equivalence | proved | layout to the synthesized netlist; the repaired layout's netlist to the RTL in CI (ci24); sign-off's RTL check passed with 670 points on random simulation | close17, ci24 |
| Hand-off views | equal to a rebuild, checked against the layout | 10 of 10 rebuilt, LEF, Liberty, scan and SPEF checks passed | close17 |

## Open items

- A vote can end with no link locked when the age limit discards the
  heads that it counted. While the links that a vote counts deliver into
  full FIFOs, every vote can end that way and the aligner does not acquire.
  The protocol models found it after the layout was made
  (`doc/protocol.rst`, Open faults of release 1.4), and a link reset
  recovers (`doc/integration.rst`, Known limits). Release 1.4 leaves it
  open.
- The function is specified for `clk_core` from 148.5 to 165 MHz and
  `make bench-range` passes at five periods across it, but the layout is
  timed at 150 MHz only, and the timed aligner model steps a crossing at
  the clock ratio of 150 MHz only (`doc/plan.rst`, Core clock range).
- `clk_link`'s mean insertion at slow lies 49 ps above release 1.1's,
  1 ps inside the drop-in limit (`runs/release_1_4.rst`).
- The design review's cases V3, V9 and V10 have no test of their own, and
  the bench checks neither the forwarded words that a link reset zeroes
  nor the bound of 7 `clk_ahb` cycles on an access
  (`doc/design_review.rst`, Review of the release 1.4 amendment).
- At a core period equal to the link period (6.237 ns) one placement check
  of the testbench's drain start sweep fails, a limit of its fixed clock
  phases (`runs/clock_range.rst`, case 10).
- The sign-off command's `rtl` check rests 670 of about 100,000 compare
  points, the aligned crossing register, on random simulation.
- A `clk_core` register in the link band lies up to 995.3 um from a
  free `clk_core` spare flop, and a `clk_link` register up to
  496.3 um from a free `clk_link` one (`make check-spares`).
- Mutants 6, 16 and 108 survive (`runs/mutants.rst`).
- The testbench's runs took 83 s in Verilator in run close17, against the
  design description's 40 s, which the sign-off command notes as slow.
- Global routing has little room at the west mouths of the bank streets
  (`runs/release_1_4.rst`).
- Earlier releases' open items stand as `doc/release.rst` lists them.

## Building, testing and signing off

Every result goes to `build/`. The main targets are these:

| Target | What it does |
|---|---|
| `make signoff` | Release 1.4 from a clean checkout: the flow to GDS and views, the sign-off command on `signoff/merger.toml`, then the project's own checks, `make bench-range` among them. `SIGNOFF_FLAGS` passes options such as `--record`. |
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
(`CI_MIN_FREE_GB`). CI run ci24 took 25 minutes 40 seconds at four
threads on commit 0f5bcf0, beside the release run. The closing run close17
took 82 minutes at four threads, about 2 of them in `make bench-range`.

To sign off, run `make signoff SIGNOFF_FLAGS='--record -j 8'` on a clean
checkout and commit `runs/signoff.csv`, then run
`signoff run signoff/merger.toml --release -j 8` on that build. Only
SIGNOFF PASS counts as signed off. Misses that may land stand in
`signoff/pending`, which is empty.

Release 1.3.1 was a metal-only change on release 1.3's routed database. Its
make targets, patches, change file and sign-off configuration
(`signoff/merger_metal.toml`) run at commit 2f81362, the last commit whose
tree builds release 1.3; `doc/release.rst` says how.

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
| `rtl/`, `tb/`, `model/` | Release 1.4's RTL, one module per file, and the locked testbench and reference model |
| `eco/` | The release's testbench and model patch (`bench.patch`), and release 1.3.1's RTL patch, change file, open-read patch and reference netlist script |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout scripts and settings by stage |
| `scripts/`, `tests/` | The project's own checks, the gate-level benches and test cases |
| `protocol/` | Murphi models of the alignment and readout |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, locked limits, power feed points, the whole-run power configuration and the pending list |
| `views/` | Small hand-off views of release 1.4, with 1.3.1's, 1.3's and 1.1's in subfolders |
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
