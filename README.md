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

The picture is the routed layout of release 1.3 (`make doc-picture`, run
b14, whose layout the closing run close10 rebuilt): the link band and stations in
the west half, the twelve banks in two columns of six in the south-east
quarter with a street of bank registers between each pair of rows, and the
notch for the pattern unit in the north-east. Release 1.3.1 keeps every
cell of that layout in its place. `doc/spare_cells.png` shows the 208 spare
groups over the same placement (`make spare-picture`), and
`runs/metal_release_1_3_1.png` the spares that release 1.3.1 took, with its
changed nets (`make metal-picture`).

## Release 1.3.1

Release 1.3.1 is release 1.3 with two register additions made in the metal
layers alone, the first use of its spare cells: `STATUS[2]` (`drained`)
records that a hold turned into a drain until the next hold write or core
reset, and `REVISION` at 0x028 reads 0x00010301 (`doc/interface.rst`). The
change (`eco/metal_change.tcl`) takes 26 spare gates and one spare flop on
release 1.3's routed database and adds, removes, resizes and moves no cell;
only the Metal1 to Metal5 and Via1 to Via4 masks change
(`doc/plan.rst`, Release 1.3.1 in the metal layers;
`runs/metal_release_1_3_1.rst`, with a picture of the changed nets). The
tree stays release 1.3's, and release 1.3.1's RTL, testbench and model are
the patches of `eco/` applied to a copy.

Status: release 1.3.1 is signed off. In the closing run close13, `make
signoff SIGNOFF_FLAGS='--record -j 8'` as one command on a clean checkout
of commit 051816e with the locked limits and the locked testbench beside it
(`runs/closing_run.rst`), release 1.3 was rebuilt with the netlist and SPEF
checksums of its release notes (`make check-base`), the change was laid
into it, and the sign-off command ended SIGNOFF PASS for
`signoff/merger_metal.toml` with 32 checks passing: `lock`, `frozen` (base
layers, pins, pin order, outline, TopMetal1 and TopVia1 unchanged), `goals`
(no cell added, removed, resized or moved; 268.16 mW against at most
268.65 mW on the traffic window), `rtl`, `equiv` and `faults` among them.
Every project check passed (`make metal-checks`), and `signoff/pending` is
empty. The release run, `signoff run signoff/merger_metal.toml --release`
on close13's build at commit b20dd8b, which commits close13's
`runs/signoff.csv`, ended SIGNOFF PASS with 33 checks, `record` among them.
The earlier closing run close11 (commit dcde83c)
failed the `faults` check and the whole-run power check of the project,
both fixed (`runs/closing_run.rst`).

Open in release 1.3.1:

- The equivalence tool's own proof of the changed netlist against release
  1.3.1's RTL ended INCONCLUSIVE: it could not pair the spare flop behind its
  gate with the RTL's `drained`. The sign-off command's `rtl` check pairs
  them and passes, and its `equiv` check passes against a reference netlist
  (`eco/golden.py`), since a fresh synthesis of release 1.3.1 left a
  multiplier bit undecided.
- The gate-level reset runs (`make reset-start`) do not separate a spare
  gate without the reset term from one with it: the kit's flop model clears
  on any input change while its reset is low.
- A `clk_core` register in the link band lies up to 904.9 um from a free
  `clk_core` spare flop (1,346 beyond 440 um), and a `clk_link` register up
  to 523.2 um from a free `clk_link` one (`make check-spares`); a later change
  there must state a larger reach.
- Mutants 6, 16 and 108 survive release 1.3.1's bench, as release 1.3's; 23,
  99 and 102 are now caught by the bench that counts at a release.
- The bench's runs take 49 s in Verilator against the 40 s that the design
  description gives, which the sign-off command notes as slow for the
  gate-level and mutation runs.
- Release 1.3's open items below stand, except the tag aliasing of the
  scoreboard and the extra testbench's narrowed check, which release 1.3.1's
  bench removes.

## Release 1.3

Release 1.3 is the next full implementation of the block from RTL, at
release 1.2's function, outline, pins, clock insertion and margins, with two
changes:

- Spare cells for metal-only changes (`doc/plan.rst`, Spare cells): 208
  groups of `merger_spare_group`, 2,288 gates and 208 scan flops behind 52
  spare clock gates, 3,276 cells in all, placed before global placement so
  that every cell lies within 150 um of a spare cell and within 300 um of a
  spare flop (`make check-spares`). `make metal-eco` is the layout stage that
  maps a change onto them, release 1.3.1 the first; `doc/integration.rst` says how the chip
  asks for one.
- No hold multiplexers behind the clock gates. Release 1.2 kept the write
  condition on the data of every gated register with a reset, because the
  proof against release 1.1's RTL had found the mask words different. The
  cause was the equivalence tool's default for a clock edge that meets the
  end of an asynchronous clear, which the timer's removal checks rule out in
  the hardware (`runs/release_1_3.rst`). The proof now states that
  assumption (`race: hold`), and about 4,000 multiplexers are gone.

The routed-design repair also sizes the clock trees for power on the routed
wires: the buffers that clock gates drive go from `sg13g2_buf_16` to
`sg13g2_buf_8`, every cluster buffer goes back to `sg13g2_buf_4`, and each
clock's pin buffers take the size whose routed mean insertion lies nearest
release 1.1's (`doc/plan.rst`, Clock trees).

`tb/` and `model/` stay release 1.1's locked testbench and model. An extra
testbench, `tests/merger_extra_tb.sv`, written from the interface
specification, covers cases that the locked one does not reach, and counts
in the coverage and mutants checks outside a release.

Status: release 1.3 is signed off. In the closing run close10, `make
signoff SIGNOFF_FLAGS='--record -j 8'` as one command on a clean checkout of
commit 1b24b25 with the locked limits and the locked testbench beside it
(`runs/closing_run.rst`), the sign-off command ended SIGNOFF PASS with 31
checks passing, `lock`, `goals` (the power goal, 268.15 mW against at most
268.65 mW) and `faults` with the spare-reach fault among them, and every
project check passed, the drop-in check, the spare-reach check and the proof
against release 1.1's RTL among them. `signoff/pending` is empty.
The release run, `signoff run signoff/merger.toml --release` on close10's
build at commit 2c2c5a2, ended SIGNOFF PASS with 32 checks, `record` among
them.
The earlier closing run close9 (commit c295218) missed the power goal at
269.38 mW; the routed-design repair's clock sizing took 1.23 mW off that
layout (`runs/release_1_3.rst`, runs b8 to b14).

The figures below are those of close10 unless a line names another run.

Power, by the sign-off command's power check at the typical corner on the
traffic window of the workload run (11,987.5 to 21,807.5 ns):

| | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Traffic window (goal: at most 268.65 mW) | 305.29 mW | 268.29 mW | 268.15 mW (-12.2%), met |
| Clock tree buffers and gates | 50.51 mW | 46.95 mW | 47.01 mW |
| Flops | 151.27 mW | 122.28 mW | 122.31 mW |
| Combinational | 42.95 mW | 38.50 mW | 38.28 mW |
| SRAMs | 60.56 mW | 60.56 mW | 60.56 mW |
| Spare cells (in the rows above) | | | 0.161 mW, 0.119 mW of it in the 52 spare gates, leakage 0.0006 mW |
| Whole workload run, reported beside the goal | 194.2 mW | 159.72 mW | 159.91 mW |

The spare clock load was budgeted at 0.125 mW before layout (52 gates at
2.4 uW). Taking the hold multiplexers off cut the combinational power of the
six units that had them by 0.84 mW against release 1.2
(`runs/power_release_1_3.rst`, `runs/release_1_3.rst`). The goal is met by
0.50 mW. In close9 it was missed in the clock trees, which the tree builder
had made 1.52 mW heavier for the final netlist than for run b4's; sizing
them on the routed wires took 1.21 mW off the clock power.

Drop-in: `make drop-in` compares the built LEF, pin table and clock report
with release 1.1's (`views/release_1_1`). The outline, every pin shape, the
pin order, the supply pins and the reserved Metal5 tracks are equal, and the
mean insertion of `clk_core` is -15 ps and -18 ps from release 1.1's at slow
and fast, and that of `clk_link` +3 ps and -29 ps (limit 50 ps). The
routed-design repair sizes each clock's pin buffers to the mean nearest
release 1.1's: in close9, without that step, `clk_core` was 47 ps early at
slow.

Equivalence: `make equiv-release` proves release 1.3's synthesized netlist
equal to release 1.1's RTL (commit 9cb7ab3), with clock gates read as the
enables of their registers and an asynchronous clear taken as settled at a
clock edge that meets its end, both stated in the verdict line. The spare
cells drive nothing that the comparison reaches. Registers are matched by
the tool, not one to one by name (`doc/design_review.rst`, P4).

Open in release 1.3:

- Global routing passes with little room at the west mouths of the bank
  streets: a tree without the tree builder's copies of the street buffers
  (run b8, 1.3 mW less clock power in its estimate) failed global routing
  there, the router naming 579 nets across one mouth against 572 tracks.
  The trees of close10 keep those 391 copies, which draw 3.67 mW. A change
  to the tree or the placement can fail global routing on the same
  floorplan; it is release 1.2's, and the drop-in holds it.
- The tree stage still restores cluster buffers to reach its aim with
  estimated wires, and the routed-design repair puts them back at
  `sg13g2_buf_4` (670 on `clk_link`); the tree stage's step could go.
- A `clk_core` cell can lie up to 437 um from a spare flop of its own clock
  (the placement's figure on its seeds); the 300 um reach holds to a spare
  flop of either clock.
- A spare gate takes its enable from its group's first flop, not from a
  tie cell as the plan has it, since the timer took a gate with tied enables
  as shut and left its flops untimed (`doc/design_review.rst`, T1). From a
  start state of one the gate opens for one edge.
- Mutants 6, 16 and 108 (release 1.1's 7, 15 and 107) survive every bench,
  argued in `runs/mutants.rst`. Mutants 23, 99 and 102 survive the locked
  testbench, which counts alone at a release, and the extra testbench
  catches them.
- The extra testbench found the interface specification's sentence on
  records that start in a core reset ("not counted") unclear about their tag
  errors: the design and the locked model count a tag error found at the
  third link edge after the release or later. The wording was not changed,
  and the bench's check there is narrowed, with a comment.
- The extra testbench repeats the locked bench's port declarations and DUT
  hookup (the duplicates listing), since the locked bench cannot be split.
- The metal-only change stage ran only on a trial change
  (`tests/cases/metal_eco_example.tcl`); release 1.3.1 will be its first use.
- Release 1.1's and 1.2's open items stand: the bench's scoreboard finds a
  streamed crossing by its 4-bit tag, the timed model leaves out a link reset
  in a hold, no aligner model reproduces the drops of a link beyond the
  window, and the registers that release 1.1 loads in every cycle stay
  ungated. The kit's extra DRC rules are left out of the sign-off
  configuration, as for a release above 10,000 cells.

## Release 1.2

Release 1.2 (power re-spin with the drain in the RTL) was signed off in the
closing run close6 (`make signoff` on a clean checkout of commit a30498a)
and its release run at 55d44d5: 268.29 mW on the traffic window against
release 1.1's 305.29 mW. `doc/release.rst` names commit 6552be5 as the one
that rebuilds it, and `runs/release_1_2.rst` and `runs/power_release_1_2.rst`
keep its records.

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

Release 1.3.1's figures are from the closing run close13 (commit 051816e),
release 1.3's from close10 (commit 1b24b25), each `make signoff` as one
command from a clean checkout at four threads (`runs/closing_run.rst`): the
sign-off command's run on the routed layout, with extracted parasitics and
5% OCV, and the project's own checks. Release 1.2's are from close6 (commit
a30498a).

| Target | Limit | Release 1.2 | Release 1.3 | Release 1.3.1 |
|---|---|---|---|---|
| clk_core 150 MHz, setup at slow (1.08 V, 125 C) | slack >= +0.15 ns | +0.280 ns | +0.257 ns | +0.250 ns |
| clk_link 160.32 MHz and clk_ahb 50 MHz, setup at slow | slack >= 0 | met | met | met |
| Hold at fast, 50 ps uncertainty | slack >= 0 | +0.065 ns | +0.054 ns | +0.054 ns |
| Shift mode at 25 MHz, setup at slow | slack >= 0 | +1.637 ns | +2.586 ns | +2.563 ns |
| Core clock skew | 0.6 ns | 0.325 ns at sign-off, 0.336 ns in the clock report | 0.449 ns at sign-off, 0.466 ns in the clock report | 0.449 ns at sign-off, 0.466 ns in the clock report |
| Core insertion delay | 3.0 ns | latest 2.646 ns, mean 2.495 ns | latest 2.813 ns, mean 2.489 ns | latest 2.813 ns, mean 2.489 ns |
| Mean insertion against release 1.1 | within 50 ps at slow and fast | clk_core -9 and -13 ps, clk_link -7 and -17 ps | clk_core -15 and -18 ps, clk_link +3 and -29 ps | clk_core -15 and -18 ps, clk_link +3 and -29 ps |
| Outline, pins, pin order, supply pins, reserved tracks | release 1.1's | equal | equal (`make drop-in`) | equal (`make drop-in`) |
| Power on the traffic window, typical corner | 268.65 mW, 12% below release 1.1 | 268.29 mW | 268.15 mW, met | 268.16 mW, met |
| Power over the whole workload run | reported | 159.72 mW | 159.91 mW | 159.92 mW |
| Spare cells within reach | 150 um to a spare cell, 300 um to a spare flop | no spare cells | 126.9 um and 242.6 um (`make check-spares`) | 126.9 um and 242.6 um to free spares; per clock, 904.9 um (clk_core) and 523.2 um (clk_link) over each clock's registers |
| Port budgets (2.8 / 2.7 / 3.1 / 11 ns) | sign-off sdc check | passed | passed | passed |
| Crossing issue | 3.0 core cycles | 3.00 | 3.00 | 3.00 |
| Pop to hits readable | 16 core cycles | 14 | 14 | 14 |
| Instances | about 110,000 | 109,115 synthesized, 140,943 placed | 106,343 synthesized (103,067 of the function, 3,276 spare), 137,789 placed | release 1.3's 137,789 placed, 27 spare cells taken; none added, removed, resized or moved (sign-off `frozen`) |
| L-shaped outline, frozen at RTL freeze | die_area_um2 at most 9,060,100 | 9,060,100 | unchanged | unchanged |
| Router violations, DRC, LVS | 0 | 0, passed, passed | 0, passed, passed | 0, passed, passed |
| Slew, load, fanout | Liberty's limits | no miss | no miss | no miss |
| Static IR drop | 3% per rail | 0.18% | 0.173% (2.08 mV) | 0.173% (2.08 mV) |
| RTL coverage | 90% lines and branches | 99.56% and 95.29% | 99.56% and 98.48% | 99.57% and 98.50% |
| Mutants caught | 85% all, 70% control | 93.3% and 85% | 93.3% and 95% with the extra testbench; 90% and 85% with the locked one alone | 93.3% and 95% with release 1.3.1's bench |
| Equivalence | proved | synthesized netlist to the RTL and to release 1.1's RTL | the same, with clears settled at the clock edge in the proof against release 1.1 | changed layout to release 1.3.1's RTL (sign-off `rtl`) and to its reference netlist (`equiv`); release 1.3.1 to release 1.3 with the two new read values open |
| Clock trunks on Metal4 and Metal5 | no wire off them | none off | none off | none off |
| Cell padding, reserved Metal5 tracks, TopMetal2 | clean | clean | clean, spare cells padded | clean |
| Bank clock window | macro at most 0.35 ns after its earliest capture flop, at most 1.5 ns ahead of its latest | met | met | met |
| Scan chains | 32, each flushed | 32 passed | 32 passed, 208 spare flops on them | 32 passed, the taken flop on its chain |
| Four-state simulation | no control output unknown after reset | passed | passed on the RTL and the netlist | passed on the RTL and the netlist; resets alone and together from all ones and random starts passed |
| Hand-off views | equal to a rebuild, checked against the layout | rebuilt 10 of 10 | rebuilt 10 of 10, LEF, Liberty, scan and SPEF checks passed | rebuilt 9 of 9, LEF, Liberty, scan and SPEF checks passed |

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
from the repository's history). After the final stage it also runs
`make check-spares`. Then it lays release 1.3.1's change into that final
database (`make ci-metal`): the metal-only stage and the final stage, the
sign-off command's lock, design, bench, frozen and equivalence checks on
release 1.3.1's copy and changed netlist, the spare reach of the changed
layout and the proof of release 1.3.1 against release 1.3
(`make metal-equiv-rtl`). It took 25 minutes 8 seconds at four threads on
a clean clone of commit a7e6cbe with an empty `HOME` and nothing else
running (run ci19), about 7 minutes of it in `make ci-metal`; the commit
after it changes this README only.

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
`make check-views` (the view checks), `make check-spares` (the spare cells'
reach on the final layout), `make spare-picture`, `make metal-eco` and
`make metal-eco-gds` (a metal-only change onto the spare cells, from the
change file `METAL_ECO_CHANGE`), `make model` (the protocol models,
outside CI), `make reset-start` (resets alone and together from all ones and
random starts), `make signoff` (release 1.3 from a clean checkout to GDS and
the views, `make check-base` on it, release 1.3.1's change, views and
reference netlist, then the sign-off command on release 1.3.1 and the
project's own checks, `make metal-checks`; `SIGNOFF_FLAGS` passes options
such as `--record` to the sign-off command) and `make signoff-1-3` (release
1.3's sign-off). Release 1.3.1's targets are `make metal-src`,
`metal-synth`, `metal-layout`, `metal-gds`, `metal-views`,
`metal-views-copy`, `metal-golden`, `metal-equiv-rtl`, `metal-checks` and
`metal-picture`, and its results go to `build/merger_1_3_1`. Every result
goes to `build/`, which may be a link to a cache folder.

The project needs these tools on the path:

- `signoff`, the sign-off command, configured in `signoff/merger_metal.toml`
  for release 1.3.1 and `signoff/merger.toml` for release 1.3, each of which
  includes the locked limits, the feed points of `signoff/power.toml` and the
  settings of `signoff/merger_block.toml`. Only its SIGNOFF PASS counts as
  signed off.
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
| `tb/`, `model/` | testbench and its reference model, locked since release 1.2; release 1.3.1's are `eco/bench.patch` applied to a copy |
| `protocol/` | Murphi models of the alignment and readout |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts and settings by stage |
| `scripts/` | the project's own checks |
| `tests/` | the extra testbench, scan shift, four-state and reset start benches, and test cases |
| `eco/` | release 1.3.1: the RTL and testbench patches, the metal-only change file, the proof's open-read patch and the reference netlist script |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, generated feed points, the whole-run power configuration and the pending list |
| `views/` | release 1.3's small hand-off views, written by `make views`, release 1.3.1's in `views/release_1_3_1` and release 1.1's in `views/release_1_1` |
| `doc/` | specification (`plan.rst`, `interface.rst`), integration notes, pin order, release notes, protocol models, design review |
| `runs/` | table and records of the runs |
