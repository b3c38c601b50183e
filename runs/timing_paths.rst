Worst paths of the closing run
==============================

These are the ten worst setup paths of each clock at the slow corner and the
ten worst hold paths at the fast corner of the closing run's layout, from
``make worst-paths`` (``scripts/worst_paths.tcl``), which times the final
database on the flow's extraction (``flow/rc.tcl``, the same rules, via
resistances and corner factors as sign-off). Cells and wires split the data
path's delay, the clock-to-output of the launching register included in
cells. Skew is the capture clock's arrival less the launch clock's, so a
negative skew costs setup. For a port the launch arrival is its input delay.
The sign-off command's own slack figures for the same layout are in
``closing_run.rst``.

Setup at slow
-------------

``clk_core``. Every one of the ten paths runs from a slice of the aligned
crossing register (``u_aligner.g_crossing[*].record``) into the ranking
crossbar of station 2's allocator (``copy_lane``, ``copy_slot``). They are
limited by logic, 5.0 to 5.4 ns of cells with under 0.06 ns of wire delay,
and by 0.55 to 0.96 ns of clock skew against them: the allocator's
registers sit on leaves that the tree reaches earlier than those of the
crossing register at the east edge of the link band. Next, for the worst:
delay the leaf buffers of station 2's allocator registers after the tree by
``insert_buffer -load_pins`` ahead of timing repair, since the paths that
start at those registers go into the lanes with more slack, or place the
crossing slices of station 2 nearer its allocator.

``clk_link``. The paths from each receiver's start-of-record register into
its FIFO entries' clock gate enables (``u_gate.u_cell/GATE``) are limited
by logic (3.3 to 4.0 ns) and by 1.0 to 1.3 ns of skew, since a clock gate
stands above the leaf buffers of the registers that it clocks and its own
clock arrives that much earlier. They have
0.85 ns or more to spare. The forward outputs follow with 1.16 ns.

``clk_ahb``. The AHB inputs into the bridge's address registers have
6.6 ns to spare against the 11 ns budget.

Hold at fast
------------

``clk_core`` hold is limited by the bank write registers into the SRAM
inputs (``A_DIN``), where the macro's clock comes 0.1 to 0.15 ns after the
registers' own, and by the readout output registers against the
``ro_*`` budget. The worst is +0.092 ns. ``clk_link`` hold is limited by
the link inputs into the receivers' input registers (+0.071 ns), where the
port budget's minimum input delay sets it, and by scan connections between
neighbouring flops. ``clk_ahb`` has +0.135 ns on the write data inputs.

.. code-block:: text


   clock    check rank    slack    cells    wires     skew  startpoint -> endpoint
   clk_core setup 1       0.155    5.385    0.043   -0.677  u_aligner.g_crossing[22].record[29]$_DFF_PP0_/Q -> u_back.u_station_2.u_allocator.copy_lane[19]$_DFF_P_/D
   clk_core setup 2       0.169    5.372    0.042   -0.677  u_aligner.g_crossing[22].record[29]$_DFF_PP0_/Q -> u_back.u_station_2.u_allocator.copy_lane[18]$_DFF_P_/D
   clk_core setup 3       0.217    5.380    0.059   -0.591  u_aligner.g_crossing[24].record[61]$_DFF_PP0_/Q -> u_back.u_station_2.u_allocator.copy_slot[12]$_DFF_P_/D
   clk_core setup 4       0.219    5.416    0.053   -0.550  u_aligner.g_crossing[24].record[29]$_DFF_PP0_/Q -> u_back.u_station_2.u_allocator.copy_lane[26]$_DFF_P_/D
   clk_core setup 5       0.223    5.414    0.052   -0.549  u_aligner.g_crossing[24].record[29]$_DFF_PP0_/Q -> u_back.u_station_2.u_allocator.copy_lane[27]$_DFF_P_/D
   clk_core setup 6       0.247    5.024    0.046   -0.945  u_aligner.g_crossing[25].record[31]$_DFF_PP0_/Q -> u_back.u_station_2.u_allocator.copy_lane[6]$_DFF_P_/D
   clk_core setup 7       0.265    4.962    0.044   -0.964  u_aligner.g_crossing[25].record[31]$_DFF_PP0_/Q -> u_back.u_station_2.u_allocator.copy_lane[2]$_DFF_P_/D
   clk_core setup 8       0.266    5.374    0.052   -0.550  u_aligner.g_crossing[24].record[29]$_DFF_PP0_/Q -> u_back.u_station_2.u_allocator.copy_slot[26]$_DFF_P_/D
   clk_core setup 9       0.268    5.318    0.058   -0.591  u_aligner.g_crossing[24].record[61]$_DFF_PP0_/Q -> u_back.u_station_2.u_allocator.copy_lane[13]$_DFF_P_/D
   clk_core setup 10      0.269    4.990    0.047   -0.959  u_aligner.g_crossing[25].record[31]$_DFF_PP0_/Q -> u_back.u_station_2.u_allocator.copy_lane[1]$_DFF_P_/D
   clk_core hold  1       0.092    0.350    0.001   -0.084  u_back.u_bank_7.handoff[19]$_DFF_P_/Q -> u_back.u_bank_7.u_sram.u_macro/A_DIN[19]
   clk_core hold  2       0.093    0.297    0.001   -0.151  u_back.u_bank_3.handoff[29]$_DFF_P_/Q -> u_back.u_bank_3.u_sram.u_macro/A_DIN[29]
   clk_core hold  3       0.093    0.136    0.001    0.029  u_back.u_readout.ro_data[153]$_DFF_PP0_/Q -> ro_data[153]
   clk_core hold  4       0.095    0.328    0.001   -0.105  u_back.u_bank_3.handoff[16]$_DFF_P_/Q -> u_back.u_bank_3.u_sram.u_macro/A_DIN[16]
   clk_core hold  5       0.096    0.000    0.001   -0.004  u_back.u_bank_10.handoff[80]$_DFF_P_/Q -> u_back.u_bank_8.read_data[7]$_DFF_P_/SCD
   clk_core hold  6       0.096    0.138    0.001    0.028  u_back.u_readout.ro_data[138]$_DFF_PP0_/Q -> ro_data[138]
   clk_core hold  7       0.096    0.147    0.001    0.037  u_back.u_readout.ro_data[159]$_DFF_PP0_/Q -> ro_data[159]
   clk_core hold  8       0.097    0.330    0.001   -0.097  u_back.u_bank_10.handoff[22]$_DFF_P_/Q -> u_back.u_bank_10.u_sram.u_macro/A_DIN[22]
   clk_core hold  9       0.097    0.107    0.001   -0.003  u_back.u_readout.ro_data[292]$_DFF_PP0_/Q -> ro_data[292]
   clk_core hold  10      0.097    0.352    0.002   -0.075  u_back.u_bank_10.handoff[23]$_DFF_P_/Q -> u_back.u_bank_10.u_sram.u_macro/A_DIN[23]
   clk_link setup 1       0.852    3.560    0.071   -1.145  g_link[10].u_rx.in_sof$_DFF_PP0_/Q -> g_link[10].u_fifo.g_entry[4].u_gate.u_cell/GATE
   clk_link setup 2       1.062    3.295    0.072   -1.301  g_link[8].u_rx.in_sof$_DFF_PP0_/Q -> g_link[8].u_fifo.g_entry[5].u_gate.u_cell/GATE
   clk_link setup 3       1.074    3.493    0.036   -1.061  g_link[24].u_rx.in_sof$_DFF_PP0_/Q -> g_link[24].u_fifo.g_entry[4].u_gate.u_cell/GATE
   clk_link setup 4       1.129    3.315    0.023   -1.172  g_link[6].u_rx.in_sof$_DFF_PP0_/Q -> g_link[6].u_fifo.g_entry[6].u_gate.u_cell/GATE
   clk_link setup 5       1.131    3.475    0.039   -1.040  g_link[26].u_rx.in_sof$_DFF_PP0_/Q -> g_link[26].u_fifo.g_entry[4].u_gate.u_cell/GATE
   clk_link setup 6       1.159    3.472    0.068   -1.075  g_link[28].u_rx.in_sof$_DFF_PP0_/Q -> g_link[28].u_fifo.g_entry[1].u_gate.u_cell/GATE
   clk_link setup 7       1.161    1.044    0.115   -0.664  g_forward[0].u_pipe.word_stage[56]$_DFF_PP0_/Q -> fwd_data[8]
   clk_link setup 8       1.200    3.379    0.033   -1.062  g_link[24].u_rx.in_sof$_DFF_PP0_/Q -> g_link[24].u_fifo.g_entry[0].u_gate.u_cell/GATE
   clk_link setup 9       1.202    3.966    0.022   -0.669  g_link[10].u_rx.in_sof$_DFF_PP0_/Q -> g_link[10].u_fifo.write_pointer_gray[1]$_DFFE_PP0P_/D
   clk_link setup 10      1.213    3.388    0.069   -1.075  g_link[28].u_rx.in_sof$_DFF_PP0_/Q -> g_link[28].u_fifo.g_entry[4].u_gate.u_cell/GATE
   clk_link hold  1       0.071    0.089    0.002    0.077  lnk_data[31] -> g_link[1].u_rx.in_word[15]$_DFF_PP0_/D
   clk_link hold  2       0.079    0.107    0.002    0.077  lnk_data[5] -> g_link[0].u_rx.in_word[5]$_DFF_PP0_/D
   clk_link hold  3       0.080    0.110    0.002    0.080  lnk_data[33] -> g_link[2].u_rx.in_word[1]$_DFF_PP0_/D
   clk_link hold  4       0.082    0.000    0.000   -0.009  g_forward[5].u_pipe.word_stage[35]$_DFF_PP0_/Q -> g_link[29].u_fifo.g_entry[7].stored[24]$_DFF_P_/SCD
   clk_link hold  5       0.082    0.091    0.001    0.061  lnk_data[3] -> g_link[0].u_rx.in_word[3]$_DFF_PP0_/D
   clk_link hold  6       0.084    0.086    0.005    0.063  lnk_data[177] -> g_link[11].u_rx.in_word[1]$_DFF_PP0_/D
   clk_link hold  7       0.084    0.099    0.002    0.076  lnk_data[30] -> g_link[1].u_rx.in_word[14]$_DFF_PP0_/D
   clk_link hold  8       0.084    0.097    0.004    0.075  lnk_data[21] -> g_forward[0].u_pipe.word_stage[5]$_DFF_PP0_/D
   clk_link hold  9       0.086    0.116    0.001    0.083  lnk_data[457] -> g_forward[6].u_pipe.word_stage[9]$_DFF_PP0_/D
   clk_link hold  10      0.088    0.000    0.001   -0.024  g_link[15].u_rx.word0[14]$_DFFE_PP_/Q -> g_link[15].u_fifo.g_entry[4].stored[62]$_DFF_P_/D
   clk_ahb  setup 1       6.625    1.356    0.008  -11.082  ahb_hsel -> u_bridge.hold_addr[10]$_DFFE_PP_/D
   clk_ahb  setup 2       6.630    1.350    0.007  -11.082  ahb_hsel -> u_bridge.hold_addr[11]$_DFFE_PP_/D
   clk_ahb  setup 3       6.634    1.347    0.007  -11.082  ahb_hsel -> u_bridge.hold_addr[7]$_DFFE_PP_/D
   clk_ahb  setup 4       6.637    1.345    0.007  -11.082  ahb_hsel -> u_bridge.hold_addr[3]$_DFFE_PP_/D
   clk_ahb  setup 5       6.642    1.342    0.007  -11.082  ahb_hsel -> u_bridge.hold_addr[5]$_DFFE_PP_/D
   clk_ahb  setup 6       6.644    1.339    0.006  -11.082  ahb_hsel -> u_bridge.hold_write$_DFFE_PP_/D
   clk_ahb  setup 7       6.677    1.288    0.006  -11.082  ahb_hsel -> u_bridge.hold_addr[4]$_DFFE_PP_/D
   clk_ahb  setup 8       6.681    1.284    0.007  -11.081  ahb_hsel -> u_bridge.hold_addr[8]$_DFFE_PP_/D
   clk_ahb  setup 9       6.683    1.282    0.006  -11.081  ahb_hsel -> u_bridge.hold_addr[2]$_DFFE_PP_/D
   clk_ahb  setup 10      6.685    1.272    0.005  -11.080  ahb_hsel -> u_bridge.ahb_hreadyout$_DFF_PP1_/D
   clk_ahb  hold  1       0.135    0.098    0.001    0.009  ahb_hwdata[3] -> u_bridge.hold_wdata[3]$_DFFE_PP_/D
   clk_ahb  hold  2       0.141    0.104    0.001    0.010  ahb_hwdata[12] -> u_bridge.hold_wdata[12]$_DFFE_PP_/D
   clk_ahb  hold  3       0.141    0.103    0.001    0.009  ahb_hwdata[5] -> u_bridge.hold_wdata[5]$_DFFE_PP_/D
   clk_ahb  hold  4       0.143    0.105    0.001    0.009  ahb_hwdata[11] -> u_bridge.hold_wdata[11]$_DFFE_PP_/D
   clk_ahb  hold  5       0.143    0.073    0.001   -0.112  u_bridge.ahb_hrdata[3]$_DFF_PP0_/Q -> ahb_hrdata[3]
   clk_ahb  hold  6       0.145    0.107    0.001    0.009  ahb_hwdata[4] -> u_bridge.hold_wdata[4]$_DFFE_PP_/D
   clk_ahb  hold  7       0.145    0.109    0.001    0.010  ahb_hwdata[21] -> u_bridge.hold_wdata[21]$_DFFE_PP_/D
   clk_ahb  hold  8       0.147    0.109    0.001    0.009  ahb_hwdata[2] -> u_bridge.hold_wdata[2]$_DFFE_PP_/D
   clk_ahb  hold  9       0.147    0.110    0.001    0.010  ahb_hwdata[14] -> u_bridge.hold_wdata[14]$_DFFE_PP_/D
   clk_ahb  hold  10      0.148    0.073    0.001   -0.116  u_bridge.ahb_hrdata[14]$_DFF_PP0_/Q -> ahb_hrdata[14]
