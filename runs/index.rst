Runs
====

Each row is one run of the layout flow at full size, slow corner setup and
fast corner hold unless the row says otherwise. Runs that decided something
have a record beside this file. ``signoff.csv`` holds the main figures of
the closing runs, written by the sign-off command's ``--record`` in ``make
signoff``: release 1.4.1's close19 under ``merger`` (a failed sign-off) and release 1.3.1's close13
under ``merger-metal``; the sign-off check ``record`` holds later runs to
them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - s1 sizing
     - 412bca9
     - 2 to 6
     - synthesis
     - +0.02 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 3.430 at 3
     - ``sizing.rst``
   * - p1 placement
     - 412bca9
     - 6
     - placement
     - +0.395 clk_core
     - 0
     - -0.28 (before the tree)
     - not run
     - not run
     - 4.43 (cells and SRAM)
     - ``p1_placement.rst``
   * - c1 clock tree
     - 412bca9
     - 6
     - global route
     - +0.134 clk_core
     - 0
     - +0.100
     - about 97,000 (GRT-0116)
     - not run
     - 4.57
     - ``c1_congestion.rst``
   * - r0 floorplan of the plan
     - 4b55a38
     - 3
     - global route
     - +0.424 clk_core (placed)
     - 0
     - not recorded
     - 72,723 (GRT-0116), 9% of the die
     - not run
     - not recorded
     - ``r6_route.rst``
   * - r6 reworked floorplan
     - 7cd565b
     - 3
     - detailed route
     - +0.489 clk_core (routed, extracted, no OCV)
     - 0
     - +0.072
     - none, worst gcell 139%
     - 0 (router)
     - 4.23 (cells and SRAM)
     - ``r6_route.rst``
   * - full1 sign-off
     - 7cd565b
     - 3
     - sign-off (stopped at DRC)
     - +0.489 (flow), slack check passed
     - 0
     - passed
     - none
     - 0 (router)
     - 4.23
     - ``full_signoff.rst``
   * - full2 sign-off
     - 3acaada
     - 3
     - sign-off, whole
     - +0.356 clk_core (sign-off, 5% OCV)
     - 0
     - +0.054 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 4.18 (cells 3.025, SRAM 1.155)
     - ``full_signoff.rst``
   * - eco1 routed-design repair
     - 1e647bb
     - 3
     - final
     - +0.487 clk_core (flow, no OCV)
     - 0
     - +0.070
     - none
     - 0 (router)
     - not recorded
     - ``full_signoff.rst``
   * - eco2 wire-length bound
     - 5329e7f (not kept)
     - 3
     - final
     - -0.678 clk_core (flow, no OCV)
     - -6.889
     - +0.054
     - none
     - 0 (router)
     - not recorded
     - ``full_signoff.rst``
   * - full3 sign-off
     - eaff300
     - 3
     - sign-off, whole
     - +0.034 clk_core (sign-off, 5% OCV)
     - 0
     - +0.070 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 4.19 (cells 3.036, SRAM 1.155)
     - ``full_signoff.rst``
   * - elec1 parasitics and hand-off repeaters
     - f556fce (with the bank subtrees of 99272e7 in the tree)
     - 3
     - final, and sign-off's slack and electrical checks
     - +0.302 clk_core (sign-off, 5% OCV)
     - 0
     - +0.048 (fast)
     - none
     - 0 (router)
     - not recorded
     - ``x1_parasitics.rst``
   * - s3 base, former bank taps
     - f556fce
     - 3
     - final
     - -0.070 clk_core (flow)
     - not recorded
     - +0.064
     - none
     - 0 (router)
     - not recorded
     - ``s3_bank_clock.rst``
   * - s3 bank subtrees
     - 11f7ce8
     - 3
     - final
     - +0.017 clk_core (flow)
     - 0
     - +0.075
     - none
     - 0 (router)
     - not recorded
     - ``s3_bank_clock.rst``
   * - m1 trunk mend and setup repair on extracted wires
     - 701e009
     - 3
     - final
     - +0.427 clk_core (flow)
     - 0
     - +0.075
     - none
     - 0 (router)
     - not recorded
     - ``x1_parasitics.rst``
   * - r1 aligner change
     - fd00d34
     - 3
     - final
     - +0.174 clk_core (flow)
     - 0
     - +0.078
     - none
     - 0 (router)
     - 9.120 die (3,020 um box)
     - ``closing_run.rst``
   * - close1 make signoff
     - 9f65601
     - 3
     - sign-off, whole (SIGNOFF FAIL)
     - +0.155 clk_core (sign-off, 5% OCV)
     - 0
     - +0.074 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 9.120 die
     - ``closing_run.rst``
   * - r2 frozen outline, chain ends
     - 9964fb8
     - 3
     - final
     - +0.155 clk_core (flow)
     - 0
     - +0.071
     - none
     - 0 (router)
     - 9.060 die (3,010 um box)
     - ``closing_run.rst``
   * - close2 make signoff, closing run
     - 4e9e74c
     - 3
     - sign-off, whole (SIGNOFF PASS)
     - +0.201 clk_core (sign-off, 5% OCV)
     - 0
     - +0.063 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 9.060 die, cells 3.102, SRAM 1.155
     - ``closing_run.rst``, ``timing_paths.rst``
   * - eco1 release 1.1 ECO, patch as synthesized
     - 895e83f and the ECO scripts before fa38528
     - 3
     - ECO on close2, final stage
     - -4.425
     - -7.877
     - +0.092 (fast)
     - none
     - 0 (router)
     - 57 cells added
     - ``eco_release_1_1.rst``
   * - eco2 repeaters every 300 um
     - as eco1
     - 3
     - ECO on close2, final stage
     - -2.574
     - -4.740
     - +0.092 (fast)
     - none
     - 0 (router)
     - 129 cells added
     - ``eco_release_1_1.rst``
   * - eco3 larger gates, placement by drivers and loads
     - as eco1
     - 3
     - ECO on close2, final stage
     - -1.447
     - -2.550
     - +0.092 (fast)
     - none
     - 0 (router)
     - 69 cells added
     - ``eco_release_1_1.rst``
   * - eco4 read buffers beside release 1.0 drivers
     - as eco1
     - 3
     - ECO on close2, final stage
     - -0.119
     - -0.119
     - +0.092 (fast)
     - none
     - 0 (router)
     - 179 cells added
     - ``eco_release_1_1.rst``
   * - eco5 driving gates beside their registers
     - as eco1
     - 3
     - ECO on close2, final stage
     - +0.154
     - 0
     - +0.092 (fast)
     - none
     - 0 (router)
     - 180 cells added
     - ``eco_release_1_1.rst``
   * - eco6 make eco
     - fa38528
     - 3
     - ECO, final stage, GDS
     - +0.154
     - 0
     - +0.092 (fast)
     - none
     - 0 (router)
     - 180 cells added
     - ``eco_release_1_1.rst``
   * - s-eco1 sign-off of eco6
     - 9eaf8ad
     - 3
     - sign-off, whole (SIGNOFF FAIL: gatesim, equiv, rtl, frozen, record)
     - +0.201 clk_core (sign-off, 5% OCV)
     - 0
     - +0.063 (fast)
     - none
     - 0 (router, DRC, LVS)
     - die 9.060, cells 3.105
     - ``eco_release_1_1.rst``
   * - eco7 make eco, cones that read the drain register copied
     - bfba285
     - 3
     - ECO, final stage, GDS
     - +0.151
     - 0
     - +0.092 (fast)
     - none
     - 0 (router)
     - 261 cells added, 9 removed
     - ``eco_release_1_1.rst``
   * - s-eco2 sign-off of eco7
     - bfba285
     - 3
     - sign-off, stopped before equiv (frozen failed on an exception)
     - met (slack 36 of 36 items)
     - 0
     - met
     - none
     - 0 (router), LVS passed, DRC not reached
     - die 9.060
     - ``eco_release_1_1.rst``
   * - close3 make signoff, release 1.0
     - 1054607
     - 3
     - sign-off, whole (SIGNOFF PASS)
     - +0.201 clk_core (sign-off, 5% OCV)
     - 0
     - +0.063 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 9.060 die, cells 3.102, SRAM 1.155
     - ``closing_run.rst``
   * - close3 make signoff, release 1.1 (ECO)
     - 1054607
     - 3
     - sign-off, whole (SIGNOFF FAIL on equiv, one undecided register); rerun with the pending row: SIGNOFF OPEN
     - +0.172 clk_core (sign-off, 5% OCV)
     - 0
     - +0.063 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 9.060 die, cells 3.105, SRAM 1.155
     - ``closing_run.rst``, ``eco_release_1_1.rst``
   * - golden1 release 1.1's golden netlist as ``files.synth``
     - cb33b76
     - 3
     - sign-off's equiv, rtl, size and gatesim on the close3 build, all
       passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - golden netlist 114,481 cells
     - ``eco_golden.rst``

   * - close4 make signoff, release 1.0
     - 1cb5f4d
     - 3
     - sign-off, whole (SIGNOFF PASS, lock compared)
     - +0.201 clk_core (sign-off, 5% OCV)
     - 0
     - +0.063 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 9.060 die, cells 3.102, SRAM 1.155
     - ``closing_run.rst``
   * - close4 make signoff, release 1.1 (ECO), and its release run at e29e48c
     - 1cb5f4d
     - 3
     - sign-off, whole (SIGNOFF PASS, lock compared); release run SIGNOFF PASS
     - +0.172 clk_core (sign-off, 5% OCV)
     - 0
     - +0.063 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 9.060 die, cells 3.105, SRAM 1.155
     - ``closing_run.rst``, ``eco_golden.rst``

   * - base_window, release 1.1's power on the traffic window
     - 4d1bdda
     - 3
     - sign-off's power check on close4's release 1.1 layout: 305.29 mW
     - not run
     - not run
     - not run
     - not run
     - not run
     - as close4
     - ``power_baseline.rst``
   * - a4, release 1.2 gates on constants, record slices, counters, selectors, readout
     - 5772aae
     - 3
     - final, power 271.41 mW
     - +0.161 clk_core (flow)
     - 0
     - +0.065 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_2.rst``
   * - a5, aligner snapshot gated, root fixed, buf_4 clusters
     - 043beeb
     - 3
     - final, power 268.79 mW, core skew 0.698 ns (street detour)
     - +0.166 clk_core (flow)
     - 0
     - +0.072 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_2.rst``
   * - a7, vote heads gated, downsizing, street subtrees
     - 1b1730e
     - 3
     - final, power 268.94 mW, clk_link mean +169 ps
     - +0.243 clk_core (flow)
     - 0
     - +0.084 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_2.rst``
   * - a9, insertion held by cluster sizes and pin buffers
     - 1b1730e
     - 3
     - final, power 267.36 mW; drop-in failed (outline 3,000 um)
     - +0.203 clk_core (flow)
     - 0
     - +0.090 (fast)
     - none
     - 0 (router)
     - 9.000 die
     - ``release_1_2.rst``
   * - a10, frozen outline both ways
     - 1b1730e
     - 3
     - final, power 270.06 mW; drop-in passed
     - +0.245 clk_core (flow)
     - 0
     - +0.069 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_2.rst``
   * - a12, every cluster at buf_4, gated ones restored first
     - 1b1730e
     - 3
     - final, power 268.29 mW; drop-in passed
     - +0.274 clk_core (flow)
     - 0
     - +0.088 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_2.rst``
   * - close6 make signoff, release 1.2, and its release run
     - a30498a
     - 3
     - sign-off, whole (SIGNOFF PASS, lock compared, power 268.29 mW); release run at 55d44d5 SIGNOFF PASS (32 checks)
     - +0.280 clk_core (sign-off, 5% OCV)
     - 0
     - +0.065 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 9.060 die, cells 3.056, SRAM 1.155
     - ``closing_run.rst``, ``release_1_2.rst``
   * - b1, release 1.3 RTL, spares placed by the placer alone
     - 3e7f5f8
     - 3
     - final, power 267.39 mW; drop-in failed (clk_core +73 ps), constrained failed (49 scan inputs)
     - +0.223 clk_core (flow)
     - 0
     - +0.085 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_3.rst``
   * - s2, 160 spare groups placed, core spare gates joined after the tree
     - 3e7f5f8
     - 3
     - final; reach 138.3 and 283.7 um; clock report passed
     - +0.250 clk_core (flow)
     - 0
     - +0.082 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_3.rst``
   * - b3, 208 spare groups
     - 2865ac8
     - 3
     - final; reach 121.0 and 238.4 um; drop-in failed (clk_link +88 ps)
     - +0.229 clk_core (flow)
     - 0
     - +0.083 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_3.rst``
   * - b4, clk_link's tree aimed 61 ps lower
     - 2865ac8
     - 3
     - final, power 267.10 mW; drop-in passed
     - +0.250 clk_core (flow)
     - 0
     - +0.083 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_3.rst``
   * - close7 make signoff, release 1.3
     - b832ffc
     - 3
     - sign-off, whole: SIGNOFF FAIL on constrained alone (52 spare gate enables unconstrained)
     - +0.239 clk_core (sign-off, 5% OCV)
     - 0
     - +0.077 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 9.060 die
     - ``closing_run.rst``
   * - b6, spare gates enabled from their first flop
     - 68d949b
     - 3
     - final; drop-in passed (clk_core -47 ps at slow); reach 126.9 and 242.6 um
     - +0.266 clk_core (flow)
     - 0
     - +0.076 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_3.rst``
   * - b7, b6 with clk_link aimed at release 1.1's figure
     - 68d949b
     - 3
     - final, power 269.13 mW (goal missed); not kept
     - +0.251 clk_core (flow)
     - 0
     - +0.072 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_3.rst``
   * - close9 make signoff, release 1.3
     - c295218
     - 3
     - sign-off, whole: SIGNOFF FAIL on goals alone (power 269.38 mW against 268.65 mW); every project check passed
     - +0.227 clk_core (sign-off, 5% OCV)
     - 0
     - +0.074 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 9.060 die, cells 3.064, SRAM 1.155
     - ``closing_run.rst``, ``release_1_3.rst``
   * - b8, tree builder without copies of gates
     - 68d949b
     - 3
     - global route failed (one gcell edge short of free tracks); not kept
     - not reached
     - 0
     - not reached
     - 1 edge short
     - not run
     - 9.060 die
     - ``release_1_3.rst``
   * - b9, b6 with power downsizing to 0.20 ns
     - 68d949b
     - 3
     - final, power 269.33 mW; not kept
     - +0.223 clk_core (repair)
     - 0
     - +0.076 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_3.rst``
   * - b10, b6 with gate drivers at buf_8
     - 68d949b
     - 3
     - final, power 268.46 mW; drop-in failed (clk_core -51 ps at slow)
     - +0.248 clk_core (flow)
     - 0
     - +0.056 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_3.rst``
   * - b11, b12, gate drivers at buf_4
     - 68d949b
     - 3
     - final, clk_core setup failed; not kept
     - -0.704, -0.791 clk_core (flow)
     - 0
     - +0.036, +0.044 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_3.rst``
   * - b13, b10 with link clusters at buf_4
     - 68d949b
     - 3
     - final, power 268.18 mW (clk_core -53 ps at slow)
     - +0.237 clk_core (flow)
     - 0
     - +0.056 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_3.rst``
   * - b14, b13 with pin buffers sized to release 1.1's means
     - 932fe92
     - 3
     - final, power 268.15 mW; drop-in passed (-15/-18 and +3/-29 ps)
     - +0.253 clk_core (flow)
     - 0
     - +0.057 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_3.rst``
   * - close10 make signoff, release 1.3
     - 1b24b25
     - 3
     - sign-off, whole: SIGNOFF PASS (31 checks; power 268.15 mW against 268.65 mW); every project check passed
     - +0.257 clk_core (sign-off, 5% OCV)
     - 0
     - +0.054 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 9.060 die, cells 3.044, SRAM 1.155
     - ``closing_run.rst``, ``release_1_3.rst``
   * - m1, release 1.3.1's change with taps on release 1.3's decode
     - uncommitted, on 9cd83ba
     - 3
     - metal-only stage and final stage on close10's database
     - -1.028 clk_core (flow), 25 endpoints
     - -4.927
     - +0.081 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``metal_release_1_3_1.rst``
   * - m2, m1 with the taps' gates beside the decode
     - uncommitted, on 9cd83ba
     - 3
     - final
     - +0.013 clk_core (flow)
     - 0
     - +0.081 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``metal_release_1_3_1.rst``
   * - m3, new decode from slack-rich address copies
     - uncommitted, on 9cd83ba
     - 3
     - final
     - +0.096 clk_core (flow)
     - 0
     - +0.081 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``metal_release_1_3_1.rst``
   * - m4, m3 with bit 0 at the last OAI's B1 and two buffers
     - 37e264e
     - 3
     - final; frozen, equiv, rtl, bench and mutants passed in trial runs
     - +0.246 clk_core (flow)
     - 0
     - +0.081 (fast)
     - none
     - 0 (router)
     - 9.060 die
     - ``metal_release_1_3_1.rst``
   * - close13 make signoff, release 1.3.1
     - 051816e
     - 3
     - sign-off, whole: SIGNOFF PASS (32 checks; frozen; no cell added, removed, resized or moved; power 268.16 mW); every project check passed
     - +0.250 clk_core (sign-off, 5% OCV)
     - 0
     - +0.054 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 9.060 die, cells 3.044, SRAM 1.155
     - ``closing_run.rst``, ``metal_release_1_3_1.rst``
   * - close15 make signoff, release 1.3.1 with its testbench across the core clock's range
     - 6554170
     - 3
     - sign-off, whole: SIGNOFF PASS (32 checks; close13's layout and figures); make bench-range 120 of 120; every project check passed
     - +0.250 clk_core (sign-off, 5% OCV)
     - 0
     - +0.054 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 9.060 die, cells 3.044, SRAM 1.155
     - ``closing_run.rst``, ``clock_range.rst``
   * - t1 release 1.4, first layout
     - 1d255ea
     - 3
     - global route: GRT-0116, 582 nets across street 0's mouth of 572 tracks
     - not reached
     - not reached
     - not reached
     - 7,448 tracks on 4,079 edges
     - not run
     - 108,700 cells synthesized
     - ``release_1_4.rst``
   * - t1 second placement, streets stitched as one run
     - 65ebe05
     - 3
     - sign-off, whole: FAIL on electrical (one pin at 2.632 of 2.507 ns) and clocks (two pins at 181 of 150 ps at typ); rebuilt not yet committed
     - +0.252 clk_core (sign-off, 5% OCV)
     - 0
     - +0.073 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 9.060 die, cells 3.100, SRAM 1.155
     - ``release_1_4.rst``
   * - t2, bank registers kept in place after placement
     - 65ebe05
     - 3
     - routed-design repair: a clock trunk off Metal4 and Metal5; clk_core 62 ps early against release 1.1. Not kept
     - not run
     - not run
     - not run
     - none
     - not run
     - 9.060 die
     - ``release_1_4.rst``
   * - t3, repair after the detailed route
     - 730fa8f
     - 3
     - views; sign-off electrical, slack, power and clocks passed; make drop-in passed
     - +0.252 clk_core (sign-off, 5% OCV)
     - 0
     - +0.073 (fast)
     - none
     - 0 (router)
     - 9.060 die, cells 3.100, SRAM 1.155
     - ``release_1_4.rst``
   * - close17 make signoff, release 1.4
     - d4c50e0
     - 3
     - sign-off, whole: SIGNOFF PASS (31 checks; power 266.40 mW); every project check passed but reset-start, which expected release 1.3.1's REVISION and passed 12 of 12 after the fix
     - +0.198 clk_core (sign-off, 5% OCV)
     - 0
     - +0.073 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 9.060 die, cells 3.100, SRAM 1.155
     - ``closing_run.rst``, ``release_1_4.rst``
   * - t4, release 1.4.1 first form
     - 135505b
     - 3
     - views
     - not run
     - not run
     - not run
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_4_1.rst``
   * - t5, the trim
     - e2555fa
     - 3
     - views
     - not run
     - not run
     - not run
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_4_1.rst``
   * - t6
     - 7ab6874
     - 3
     - placement; stopped when the next form came
     - not run
     - not run
     - not run
     - not run
     - not run
     - 9.060 die
     - ``release_1_4_1.rst``
   * - t7, release 1.4.1's RTL
     - 710173b
     - 3
     - views; sign-off parasitics, electrical, corners and slack passed
     - met (sign-off slack check)
     - 0
     - met
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_4_1.rst``
   * - close18 make signoff, release 1.4.1
     - 323057c
     - 3
     - sign-off, stopped after 53 minutes: the bench's build had compiled one 134 MB function for 40 minutes (fixed in 859992a)
     - not run
     - not run
     - not run
     - none
     - not run
     - 9.060 die
     - ``closing_run.rst``
   * - close19 make signoff, release 1.4.1
     - 859992a
     - 3
     - sign-off, whole: SIGNOFF FAIL on the power goal alone (269.77 mW against at most 268.65 mW); 30 checks and every project check passed
     - +0.219 clk_core (sign-off, 5% OCV)
     - 0
     - +0.058 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 9.060 die, cells 3.130, SRAM 1.155
     - ``closing_run.rst``, ``release_1_4_1.rst``
   * - t40, release 1.4.2 with release 1.4.1's flow
     - 52f55fd
     - 3
     - views, power check: 271.26 mW, clock trees 47.33 mW
     - +0.260 (final stage)
     - 0
     - +0.077 (final stage)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_4_2.rst``
   * - t41, with the first form of the tree change
     - 52f55fd
     - 3
     - views, power check 265.72 mW; drop-in failed, clk_core 60 ps early at slow
     - +0.256 (final stage)
     - 0
     - +0.059 (final stage)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_4_2.rst``
   * - t42, release 1.4.2
     - 0b6ff3a
     - 3
     - views, power check 267.20 mW; drop-in, spares, early sign-off, floorplan, slack and proof of the repaired netlist passed
     - +0.236 (final stage)
     - 0
     - +0.064 (final stage)
     - none
     - 0 (router)
     - 9.060 die
     - ``release_1_4_2.rst``
   * - close20 make signoff, release 1.4.2
     - 0b6ff3a
     - 3
     - sign-off, stopped after 31 minutes: rebuilt failed against release 1.4.1's views (fixed in 1b65723)
     - not run
     - not run
     - not run
     - none
     - not run
     - 9.060 die
     - ``release_1_4_2.rst``
   * - close21 make signoff, release 1.4.2
     - 1b65723
     - 3
     - sign-off, whole: SIGNOFF FAIL on the stale pending power row alone (power 267.20 mW against at most 268.65 mW); 30 checks and every project check passed
     - +0.225 clk_core (sign-off, 5% OCV)
     - 0
     - +0.063 (fast)
     - none
     - 0 (router, DRC, LVS)
     - 9.060 die, cells 3.167, SRAM 1.155
     - ``closing_run.rst``, ``release_1_4_2.rst``

``mutants.rst`` records the mutant survivors and their tests, and
``timing_paths.rst`` the ten worst paths of each clock of release 1.3.1, and
``clock_range.rst`` release 1.3.1's testbench across the core clock's range.
