# Merger flow settings

# Run
set design merger
if {[info exists ::env(DESIGN_NAME)]} {
  set design $::env(DESIGN_NAME)
}
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# Platform
# The run-time copy made by flow/platform.tcl is preferred once it exists.
set platform_dir build/platform
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
if {![file exists $platform_dir/yield_rules.tcl]} {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
if {[file exists $platform_dir/lef/$sram_master.lef]} {
  set sram_dir $platform_dir
}
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set rc_script $platform_dir/setRC.tcl
set flow_corners {slow fast}
# Capacitance factor of each corner over the extraction rules, as sign-off
# writes its parasitics
set rc_corner_scale {slow 1.12 typ 1.0 fast 0.88}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Yield rules
set yield_pad_sites 1
set yield_padded_masters {}
set yield_reserved_layer Metal5
set yield_reserved_period 4
if {[file exists $platform_dir/yield_rules.tcl]} {
  source $platform_dir/yield_rules.tcl
}

# Inputs
set netlist $build_dir/synth/$design.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set sdc_files [list constraints/func.sdc]
if {[info exists ::env(SDC_FILE)]} {
  set sdc_files [list $::env(SDC_FILE)]
}

# Floorplan
set floorplan_utilization 0.60
# Outline frozen at RTL freeze (3,010 um bounding box): a later netlist that
# needs more than the starting utilization of it starts fuller instead of
# growing the die.
set floorplan_frozen_width 3010.0
# Each flop is counted at its scan twin's area, because scan flops replace
# them in the floorplan stage.
set floorplan_count_scan 1
set floorplan_aspect 1.0
set core_margin 20.0
set site_name CoreSite
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
# Tracks of the reserved layer count from the die's lower edge; those whose
# index modulo the period equals this phase carry no shape.
set reserved_track_phase 3
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5

# Macros
set bank_count 12
set bank_columns 2
# Halo on the pin side is kept small so that write registers and capture
# flops sit at the pins.
set macro_halo_side 10.0
set macro_halo_pin 3.78
set macro_halo_back 5.0
set macro_column_gap 20.0
set macro_edge_gap 10.0
# Channel between the top bank row and the notch edge, for the readout
# registers of banks 6 to 11 and their read data. The streets take the rest
# of the quarter's height.
set macro_channel 100.0
set street_utilization 0.45
set street_min_height 45.36

# Pins
set pin_length 0.72
set pin_width 0.20
# The router counts the notch as an obstruction, so pins on the inner
# edges are drawn one wire spacing inside it.
set pin_notch_inset 0.21
set pin_west_layers {Metal3}
set pin_south_layers {Metal2 Metal4}
set pin_notch_v_layers {Metal3}
set pin_notch_h_layers {Metal2 Metal4}
set pin_clock_link_layer Metal5
set pin_clock_south_layer Metal4
set pin_corner_keepout 40.0
set pin_min_pitch 1.0

# Guides
# A register belongs to the unit of the first pattern that its name matches,
# and the gates behind it follow. Banks, links, the slices of the aligned
# crossing register and the readout registers are found apart.
set guide_utilization 0.60
set guide_units {
  select_north {u_back.u_station_0.u_select_* u_back.u_station_1.u_select_*}
  select_south {u_back.u_station_2.u_select_* u_back.u_station_3.u_select_*}
  station_0 {u_back.u_station_0.*}
  station_1 {u_back.u_station_1.*}
  station_2 {u_back.u_station_2.*}
  station_3 {u_back.u_station_3.*}
  fabric {u_bridge.* u_regfile.*}
}
set guide_min_width 20.0

# Hand-off wires
# The selectors' hit registers stand by their stations and the banks' hand-off
# registers at the macros, up to 1 mm apart, so each hand-off wire gets a
# repeater every this many microns.
set handoff_pins {u_back.u_bank_*.handoff*/D}
set handoff_repeater_cell sg13g2_buf_4
set handoff_repeater_spacing 400.0

# Placement
set place_padding_min_inputs 4
set place_density 0.68
set place_seed 1

# Spare cells
# Every placed cell must lie within spare_cell_reach of a spare cell and
# within spare_flop_reach of a spare flop on the final layout. The seeded
# cells and the free rows are served to the smaller targets below, because
# global placement moves the cells and the repairs add buffers. Where the
# groups cannot meet a target, it rises in steps of spare_target_step (half
# a step for the cells) up to the limit. The lattice's covering radius is
# its pitch over the square root of 3 (130 um), and its sub-lattice of
# double pitch takes the flop groups (260 um).
set spare_cell_reach 150.0
set spare_flop_reach 300.0
set spare_seed_reach 130.0
set spare_seed_flop_reach 260.0
set spare_lattice_pitch 225.0
set spare_target_step 10.0
set spare_density_pull 0.5
# Farthest that a lattice point off the cells is moved onto them
set spare_move 65.0
set spare_bin 10.0
# Rounds of moving the sites to the centres of their cells
set spare_refine_rounds 40
# Distance that each cluster keeps from row ends and from the core edge,
# which keeps it off the macro halos and the rows of the port registers
set spare_clearance 10.0
# Instances of the spare groups
set spare_group_pattern {^g_spare[a-z_]*\\?\[[0-9]+\\?\]\.u_group\.}
# Flop groups of this clock serve the cells of the link units
set spare_band_clock clk_link
set spare_band_units {^g_link\\?\[}

# Scan
set scan_chains {clk_link 19 clk_core 12 clk_ahb 1}
set scan_pairs {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_clock_gate sg13g2_slgcp_1
set scan_strip_rows 4
set scan_sync_pattern {*sync_stage1*}

# Clock trees
set cts_root_buffer sg13g2_buf_16
set cts_leaf_buffer sg13g2_buf_4
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_max_skew 0.3
# Slew that the tree builder aims at on register clock pins (slow corner).
# Its own aim from the libraries is 84 ps, which it keeps only where the rows
# have room, so the fill of the leaves followed the placement: 612 of the 658
# ungated clk_core leaves of release 1.4 drove 8 pins, 177 of 806 in release
# 1.4.1 (run close19). At 0.11 ns the leaves fill to the fanout limit, and
# the routed clock pins stay well under sign-off's 150 ps at typical.
set cts_max_slew 0.11
set cts_bank_buffer sg13g2_buf_8
# Streets between bank rows, at least this high, get a subtree entered this
# far west of the macros
set cts_street_min_height 50.0
set cts_street_entry 15.0
set cts_setup_margin 0.0
# Mean insertion at slow after this stage that gives release 1.1's routed
# means, which the chip balances to. With leaves aimed at 0.11 ns the core
# tree grew 0.119 ns from here to the routed layout in run t41, against the
# 0.150 ns of release 1.1's tree (run close4), and three pin buffers left it
# 66 ps early, so clk_core aims 31 ps above release 1.1's 2.354 ns. The link
# tree grew 0.039 ns from here to the routed layout in release 1.2 and 0.105
# ns in run b3, with the spare groups in the link band, so clk_link aims 61
# ps below release 1.1's 1.861 ns.
set cts_insertion_targets {clk_core 2.385 clk_link 1.800}
# Cluster buffers go back to their own size in this many steps, and the mean
# may stay this far from the figure
set cts_insertion_steps 6
set cts_insertion_tolerance 0.02
set cts_insertion_buffers 6
set cts_hold_margin 0.1
# Spare clock gates of these clocks outside the streets join the trees only
# once they are built
set cts_spare_gate_clocks {clk_core}

# Routing
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_antenna_cell sg13g2_antennanp
set route_antenna_margin 10

# Repair slew and load on the global routes with a margin in percent, since
# extraction after detailed routing reads a few nets heavier than the
# estimate (run full1: 2 pins over the slew limit and 6 over the load limit).
set route_slew_margin 15
set route_cap_margin 15

# Routed-design repair
# The repair reads the same extraction as sign-off (flow/rc.tcl), so the
# margins only cover the fill and the last detailed route.
set eco_slew_margin 5
set eco_cap_margin 5
# Passes of the repair after the detailed route, while pins stay over their limits
set eco_mend_passes 3
# Clock slew at slow of a register's clock pin that the repair after the
# detailed route mends. Sign-off holds clock pins to 150 ps at typical, which
# these trees reach at about 235 ps at slow: in run t1 two bank registers on
# a leaf net that ran round a bank row read 181 ps at typical and 282 ps at
# slow, and every other clock pin was below 214 ps at slow.
set eco_clock_slew 0.22
# Setup margin of the repair on the extracted wires (run s3 ended at
# +0.017 ns, with weak gates left on long read-mux wires by the repair on
# the global routes)
set eco_setup_margin 0.15
# Setup slack that the downsizing for power leaves on every path, above the
# 0.15 ns that release 1.2 keeps at sign-off
set eco_power_margin 0.25
# Hold is met at sign-off with the routed wires, so only true misses are mended
# here; the 0.1 ns margin of the tree stage added 3,217 buffers on this pass.
set eco_hold_margin 0.0
# Buffers of these sizes that a clock gate drives, and that drive only tree
# buffers, go to this size in the routed-design repair
set eco_gate_driver_from {sg13g2_buf_16}
set eco_gate_driver_buffer sg13g2_buf_8
# Clocks whose cluster buffers go back to the leaf size in the routed-design
# repair, and whose pin buffers are sized there to bring their mean insertion
# nearest to that of release 1.1's clock report
set eco_trimmed_clocks {clk_core clk_link}
set eco_insertion_reference views/release_1_1/merger_clock_report.txt
# Largest difference of a clock's mean insertion from release 1.1's, at slow or
# fast, that the repair leaves without sizing gated leaf buffers up. The chip
# allows 50 ps, and the last detailed route moved the means by up to 5 ps.
set eco_insertion_tolerance 0.03
set route_fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Views
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
