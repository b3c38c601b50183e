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

The picture is release 1.3's routed layout (`make doc-picture`, run b14),
which release 1.3.1 keeps cell for cell. The link band and the stations fill
the west half, the banks stand in two columns of six in the south-east
quarter, and the pattern unit sits in the notch at the north-east.

Release 1.3.1 is signed off. It is release 1.3 with `STATUS[2]`
(`drained`) and `REVISION` at 0x028 added on spare cells, in the Metal1 to
Metal5 and Via1 to Via4 masks only. The closing run close15, `make signoff
SIGNOFF_FLAGS='--record -j 8'` on a clean checkout of commit 6554170, ended
SIGNOFF PASS with 32 checks and every project check passing, the testbench
at five core periods from 6.060 to 6.734 ns (`make bench-range`) among them,
and the release run on its build at commit 961dbff ended SIGNOFF PASS with
33 checks (`runs/closing_run.rst`).

## Targets and results

Timing is the sign-off command's with extracted parasitics and 5% OCV,
setup at the slow corner (1.08 V, 125 C) and hold at fast. Power is at the
typical corner on the workload run's traffic window. Earlier releases'
figures are in `doc/release.rst`.

| Target | Limit | Release 1.3.1 | Run |
|---|---|---|---|
| `clk_core` 150 MHz, setup | slack >= 0 with 0.200 ns uncertainty | +0.250 ns | close15 |
| `clk_link` 160.32 MHz and `clk_ahb` 50 MHz, setup | slack >= 0 | met | close15 |
| Hold, 50 ps uncertainty | slack >= 0 | +0.054 ns | close15 |
| Scan shift at 25 MHz, setup | slack >= 0 | +2.563 ns | close15 |
| Port budgets (links 2.8 ns, readout 2.7 ns, forwards 3.1 ns, AHB 11 ns) | slack >= 0 | passed | close15 |
| Core clock skew | at most 0.6 ns | 0.449 ns at sign-off, 0.466 ns in the clock report | close15 |
| Core insertion delay | at most 3.0 ns | latest 2.813 ns, mean 2.489 ns | close15 |
| Drop-in against release 1.1 | outline, pins, pin order, supply pins and reserved tracks equal, mean insertion within 50 ps | equal, `clk_core` -15 and -18 ps, `clk_link` +3 and -29 ps at slow and fast | close15 |
| L-shaped outline from 60% starting utilization | die at most 9,060,100 um2 | 9,060,100 um2 with 3.044 mm2 of cells and 1.155 mm2 of SRAM | close15 |
| Power on the traffic window | at most 268.65 mW, 12% below release 1.1 | 268.16 mW | close15 |
| Power over the whole workload run | reported | 159.92 mW | close15 |
| Static IR drop | 3% per rail | 0.173% (2.08 mV) | close15 |
| Core cycles per crossing | 3 | 3 | close15 |
| Function across the `clk_core` range | 148.5 to 165 MHz | 120 of 120 runs at 6.060, 6.300, 6.600, 6.666 and 6.734 ns with two seeds | close15 |
| Last word out of the deskew FIFOs to hits readable | at most 16 core cycles | 14 | close15 |
| Instances | about 110,000 | 106,335 cells in the reference netlist, 137,789 placed | close15, close10 |
| Cells added, removed, resized or moved against release 1.3 | none | none (27 spare cells taken) | close15 |
| Spare reach on the changed layout | 150 um to a spare cell, 300 um to a spare flop | 126.9 um and 242.6 um to free spares | close15 |
| Router violations, DRC, LVS | 0, no waiver | 0, passed, passed | close15 |
| Slew, load, fanout | the Liberty limits | no miss | close15 |
| Conformance (clock trunks on Metal4 and Metal5, cell padding, reserved Metal5 tracks, TopMetal2) | clean | clean | close15 |
| Bank clock window | at most 0.35 ns after the earliest capture flop, 1.5 ns ahead of the latest | met | close15 |
| Scan chains | 32, each flushed | 32 passed | close15 |
| Four-state simulation and resets from all ones and random starts | no control output unknown | passed on the RTL and the netlist, 12 of 12 reset runs | close15 |
| RTL coverage, lines and branches | 90% | 99.57% and 98.50% | close15 |
| Mutants caught, all and control | 85% and 70% | 93.3% and 95% | close15 |
| Equivalence | proved | layout to release 1.3.1's RTL and to its reference netlist, release 1.3.1 to release 1.3 with the two new read values open | close15 |
| Hand-off views | equal to a rebuild, checked against the layout | 9 of 9 rebuilt, LEF, Liberty, scan and SPEF checks passed | close15 |

## Open items

- The function is specified for `clk_core` from 148.5 to 165 MHz and
  `make bench-range` passes at five periods across it, but the layout is
  timed at 150 MHz only, and the timed aligner model ran only at the clock
  ratio of 150 MHz (`doc/plan.rst`, Core clock range).
- At a core period equal to the link period (6.237 ns) one placement check
  of the testbench's drain start sweep fails, a limit of its fixed clock
  phases (`runs/clock_range.rst`, case 10).
- The equivalence tool's own proof of the changed netlist against release
  1.3.1's RTL ended INCONCLUSIVE. The sign-off command's `rtl` check pairs
  the spare flop with `drained` and passes (`runs/metal_release_1_3_1.rst`).
- The gate-level reset runs cannot tell a spare gate without its reset term
  from one with it (`runs/metal_release_1_3_1.rst`).
- A `clk_core` register in the link band lies up to 904.9 um from a free
  `clk_core` spare flop, and a `clk_link` register up to 523.2 um from a
  free `clk_link` one (`doc/plan.rst`, Release 1.3.1 in the metal layers).
- Mutants 6, 16 and 108 survive at every period tried (`runs/mutants.rst`).
- The testbench's runs take 52 s in Verilator against the design
  description's 40 s, which the sign-off command notes as slow.
- Global routing has little room at the west mouths of the bank streets
  (`runs/release_1_3.rst`, run b8), and a spare gate opens for one edge
  from a start state of one (`doc/design_review.rst`, T1).
- Earlier releases' open items stand as `doc/release.rst` lists them.

## Building, testing and signing off

Every result goes to `build/`. The main targets are these:

| Target | What it does |
|---|---|
| `make signoff` | Release 1.3.1 from a clean checkout. It builds release 1.3 to GDS and views, holds them to the release notes (`make check-base`), lays the change into them, runs the sign-off command on `signoff/merger_metal.toml`, then `make metal-checks`, `make bench-range` among them. `SIGNOFF_FLAGS` passes options such as `--record`. |
| `make signoff-1-3` | Release 1.3's sign-off on `signoff/merger.toml` with the project's checks. |
| `make ci` | The checks of every landing, which CI runs through `.ci/run`. |
| `make bench` | The testbench in the simulator, one run per test. |
| `make bench-range` | Release 1.3.1's testbench at core clock periods of 6.060, 6.300, 6.600, 6.666 and 6.734 ns, with two seeds each. |
| `make metal-checks` | The project's own checks on release 1.3.1. |
| `make check-base` | Release 1.3's rebuilt netlist and SPEF against the checksums in `doc/release.rst`. |
| `make views`, `make metal-views` | GDS, LEF, Liberty, netlist, SPEF and SDC of release 1.3 and 1.3.1, with their checks. `make views-copy` and `make metal-views-copy` copy the small views into `views/`. |

The flow's own stages are `make synth`, `floorplan`, `place`, `cts`,
`route`, `eco` (the routed-design repair), `final` and `gds`.
`tools/README.rst` lists the tool that runs each step and the targets of
the project's other checks. The block is one level, so no flat timing
across a hierarchy is needed.

CI runs the sign-off command's lock, design, bench, coverage and mutants
checks, then the flow at full size to the routed-design repair with the
early sign-off and the floorplan, scan and spare reach checks. It fails on
negative slack or a routing miss that `signoff/pending` does not list, and
proves the last netlist equal to the RTL and the synthesized one to release
1.1's RTL. It then lays release 1.3.1's change into that database
(`make ci-metal`) and runs the two ends of `make bench-range` (6.060 and
6.734 ns) with one seed. It writes about 10 GB under `build/`, and
`.ci/run` stops at once with less than 15 GB free (`CI_MIN_FREE_GB`).
CI run ci22 took 27 minutes 3 seconds at four
threads on commit 9a6ab04 with nothing else running, and ci20 on 961dbff
took 31 minutes 27 seconds beside the release run. The closing run close15
took 72 minutes at four threads, about 2 of them in `make bench-range`, and its
release run 47 minutes.

To sign off, run `make signoff SIGNOFF_FLAGS='--record -j 8'` on a clean
checkout and commit `runs/signoff.csv`, then run
`signoff run signoff/merger_metal.toml --release -j 8` on that build. Only
SIGNOFF PASS counts as signed off. Misses that may land stand in
`signoff/pending`, which is empty.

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
| `rtl/`, `tb/`, `model/` | Release 1.3's RTL, one module per file, and the locked testbench and reference model |
| `eco/` | Release 1.3.1's RTL and testbench patches, change file, the proof's open-read patch and the reference netlist script |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout scripts and settings by stage |
| `scripts/`, `tests/` | The project's own checks, the extra benches and test cases |
| `protocol/` | Murphi models of the alignment and readout |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, locked limits, power feed points, the whole-run power configuration and the pending list |
| `views/` | Small hand-off views of release 1.3, with 1.3.1's and 1.1's in subfolders |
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
