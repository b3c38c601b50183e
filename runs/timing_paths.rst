Worst paths of release 1.3.1
============================

These are the ten worst setup paths of each clock at the slow corner and the
ten worst hold paths at the fast corner of release 1.3.1's final database,
as closing run close13 built it (``make signoff`` on 051816e, the metal-only
change laid into release 1.3's routed database). They come from ``make
worst-paths`` (``scripts/worst_paths.tcl``), which ``make metal-checks``
runs on ``build/merger_1_3_1/6_final.odb``. It times the database on the
flow's extraction (``flow/rc.tcl``, the same rules, via resistances and
corner factors as sign-off). Cells and wires split the data path's delay,
the clock-to-output of the launching register included in cells. Skew is the
capture clock's arrival less the launch clock's, so a negative skew costs
setup. For a port the launch arrival is its input delay.

The layout of release 1.3.1 is that of release 1.3 with 27 spare cells
taken and 166 nets rerouted, so the paths away from the register file are
release 1.3's. Earlier versions of this record gave release 1.0's layout
(closing run close2, worst setup +0.155 ns).

Sign-off and this report
------------------------

The sign-off command's slack check of close13 times the same database on
its own extraction with 5% OCV. Setup and hold agree within 4 ps on the
same endpoints, and the forward outputs' setup differs by 51 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Check
     - Sign-off (close13)
     - This report
     - Worst endpoint
   * - ``func`` setup, slow
     - +0.250 ns
     - +0.246 ns
     - ``u_back.cfg_rdata[0]``, from ``u_bridge.cfg_addr[2]``
   * - ``func`` hold, fast
     - +0.054 ns
     - +0.057 ns
     - ``g_link[0].u_fifo.g_entry[1].stored[26]/SCD``, a scan connection
       from ``g_link[2].u_rx.word2[11]``
   * - ``func`` output setup, slow
     - +0.476 ns
     - +0.425 ns
     - ``fwd_data[31]``
   * - ``shift`` setup, slow
     - +2.563 ns
     - not timed
     - ``u_bridge.cfg_addr[7]``

This report times only ``func``. The sign-off command reports hold per
corner without separating clocks. Its ``clk_core`` hold at fast is the
bank write data into the SRAMs, +0.081 ns here.

Setup at slow
-------------

``clk_core``. The worst paths are now the register read paths that release
1.3.1 changed. They run from the bridge's address register
(``u_bridge.cfg_addr``) through the read multiplexers into the read data
registers (``u_back.cfg_rdata``, ``u_regfile.own_rdata``), with 5.0 to
5.2 ns of cells and 0.12 to 0.15 ns of wire. The change's new decode
taps copies of the address bits with slack and enters these paths at one
gate input each (``runs/metal_release_1_3_1.rst``, run m4). Release 1.3
had +0.257 ns here. Next come the aligner's station balance registers
(``u_aligner.station_balance_kept``), fed from the FIFO write pointer
synchronizers and the link states, at +0.264 to +0.288 ns, and the aligned
crossing register into station 3's allocator at +0.303 ns. Each of the ten
loses 0.56 to 0.74 ns to clock skew.

``clk_link``. The forward outputs are worst at +0.425 ns against the
3.1 ns output budget. The synchronized core reset into the FIFO entries'
clock gate enables follows at +0.596 ns, then scan inputs into the FIFO
storage at +0.675 ns.

``clk_ahb``. The AHB inputs into the bridge's address registers have
6.4 ns to spare against the 11 ns budget.

Hold at fast
------------

``clk_core`` hold is limited by the bank write registers into the SRAM
inputs (``A_DIN``), where the macro's clock comes 0.11 to 0.17 ns after the
registers' own. The worst is +0.081 ns. ``clk_link`` hold is limited by
the forward outputs against the ``fwd_*`` budget and by scan connections
between neighbouring flops (+0.057 ns). ``clk_ahb`` has +0.137 ns on the
write data inputs.

Report
------

Excerpt of ``build/merger_1_3_1/reports/worst_paths.txt`` from close13,
written by ``make worst-paths``:

.. code-block:: text

   clock    check rank    slack    cells    wires     skew  startpoint -> endpoint
   clk_core setup 1       0.246    5.093    0.122   -0.725  u_bridge.cfg_addr[2]$_DFFE_PP0P_/Q -> u_back.cfg_rdata[0]$_DFF_PP0_/D
   clk_core setup 2       0.253    5.198    0.131   -0.560  u_bridge.cfg_addr[6]$_DFFE_PP0P_/Q -> u_regfile.own_rdata[1]$_DFF_PP0_/D
   clk_core setup 3       0.264    5.144    0.044   -0.737  g_link[25].u_fifo.u_write_pointer_sync.sync_stage2[3]$_DFF_PP0_/Q -> u_aligner.station_balance_kept[13]$_DFF_PP0_/D
   clk_core setup 4       0.272    5.303    0.033   -0.654  u_aligner.state[60]$_DFFE_PP1P_/Q -> u_aligner.station_balance_kept[18]$_DFF_PP0_/D
   clk_core setup 5       0.280    5.242    0.138   -0.557  u_bridge.cfg_addr[6]$_DFFE_PP0P_/Q -> u_regfile.own_rdata[0]$_DFF_PP0_/D
   clk_core setup 6       0.281    5.114    0.096   -0.730  g_link[5].u_fifo.read_pointer_gray[3]$_DFFE_PP0P_/Q -> u_aligner.station_balance_kept[3]$_DFF_PP0_/D
   clk_core setup 7       0.282    5.028    0.152   -0.725  u_bridge.cfg_addr[2]$_DFFE_PP0P_/Q -> u_back.cfg_rdata[4]$_DFF_PP0_/D
   clk_core setup 8       0.288    5.285    0.033   -0.654  u_aligner.state[60]$_DFFE_PP1P_/Q -> u_aligner.station_balance_kept[19]$_DFF_PP0_/D
   clk_core setup 9       0.303    5.192    0.028   -0.700  u_aligner.g_crossing[34].record[27]$_DFF_PP0_/Q -> u_back.u_station_3.u_allocator.copy_slot[18]$_DFF_P_/D
   clk_core setup 10      0.319    5.271    0.039   -0.645  u_aligner.state[60]$_DFFE_PP1P_/Q -> u_aligner.kept_whole$_DFF_PP0_/D
   clk_core hold  1       0.081    0.303    0.002   -0.136  u_back.u_bank_8.handoff[15]$_DFF_P_/Q -> u_back.u_bank_8.u_sram.u_macro/A_DIN[15]
   clk_core hold  2       0.086    0.296    0.001   -0.149  u_back.u_bank_4.handoff[15]$_DFF_P_/Q -> u_back.u_bank_4.u_sram.u_macro/A_DIN[15]
   clk_core hold  3       0.088    0.254    0.001   -0.165  u_back.u_bank_10.handoff[22]$_DFF_P_/Q -> u_back.u_bank_10.u_sram.u_macro/A_DIN[22]
   clk_core hold  4       0.092    0.104    0.001   -0.126  u_back.u_bank_8.read_request$_DFF_PP0_/Q -> u_back.u_bank_8.u_sram.u_macro/B_REN
   clk_core hold  5       0.093    0.324    0.001   -0.114  u_back.u_bank_7.handoff[29]$_DFF_P_/Q -> u_back.u_bank_7.u_sram.u_macro/A_DIN[29]
   clk_core hold  6       0.093    0.298    0.002   -0.151  u_back.u_bank_8.handoff[7]$_DFF_P_/Q -> u_back.u_bank_8.u_sram.u_macro/A_DIN[7]
   clk_core hold  7       0.093    0.229    0.002   -0.109  u_back.u_bank_2.write_crossing[4]$_DFFE_PP0P_/Q -> u_back.u_bank_2.u_sram.u_macro/A_ADDR[6]
   clk_core hold  8       0.094    0.000    0.000   -0.001  u_back.u_station_2.u_allocator.copy_lane[23]$_DFF_P_/Q -> u_aligner.unlock_event[31]$_DFF_PP0_/SCD
   clk_core hold  9       0.094    0.260    0.002   -0.164  u_back.u_bank_1.handoff[22]$_DFF_P_/Q -> u_back.u_bank_1.u_sram.u_macro/A_DIN[22]
   clk_core hold  10      0.095    0.323    0.001   -0.118  u_back.u_bank_6.handoff[27]$_DFF_P_/Q -> u_back.u_bank_6.u_sram.u_macro/A_DIN[27]
   clk_link setup 1       0.425    2.116    0.053   -0.401  g_forward[1].u_pipe.word_stage[63]$_DFF_PP0_/Q -> fwd_data[31]
   clk_link setup 2       0.596    3.728    0.158   -1.136  u_core_reset_link.sync_stage2$_DFF_PP1_/Q -> g_link[32].u_fifo.g_entry[2].u_gate.u_cell/GATE
   clk_link setup 3       0.627    1.925    0.091   -0.352  g_forward[1].u_pipe.word_stage[54]$_DFF_PP0_/Q -> fwd_data[22]
   clk_link setup 4       0.640    1.916    0.064   -0.374  g_forward[2].u_pipe.word_stage[50]$_DFF_PP0_/Q -> fwd_data[34]
   clk_link setup 5       0.675    2.355    0.201   -2.227  scan_in[17] -> g_link[3].u_fifo.g_entry[0].stored[49]$_DFF_P_/SCD
   clk_link setup 6       0.716    2.398    0.223   -2.185  scan_in[18] -> g_link[1].u_fifo.g_entry[2].stored[42]$_DFF_P_/SCD
   clk_link setup 7       0.721    3.625    0.154   -1.136  u_core_reset_link.sync_stage2$_DFF_PP1_/Q -> g_link[32].u_fifo.g_entry[0].u_gate.u_cell/GATE
   clk_link setup 8       0.723    2.783    0.192   -0.417  g_link[1].u_fifo.write_pointer_gray[0]$_DFF_PP0_/Q -> scan_out[16]
   clk_link setup 9       0.725    3.550    0.206   -1.140  u_core_reset_link.sync_stage2$_DFF_PP1_/Q -> g_link[34].u_fifo.g_entry[3].u_gate.u_cell/GATE
   clk_link setup 10      0.728    2.342    0.157   -2.299  scan_in[14] -> g_link[9].u_fifo.u_read_pointer_sync.sync_stage2[1]$_DFF_PP0_/SCD
   clk_link hold  1       0.057    0.073    0.000   -0.014  g_forward[7].u_pipe.word_stage[60]$_DFF_PP0_/Q -> fwd_data[124]
   clk_link hold  2       0.057    0.073    0.001   -0.015  g_forward[7].u_pipe.word_stage[62]$_DFF_PP0_/Q -> fwd_data[126]
   clk_link hold  3       0.057    0.000    0.000    0.022  g_link[2].u_rx.word2[11]$_DFF_P_/Q -> g_link[0].u_fifo.g_entry[1].stored[26]$_DFF_P_/SCD
   clk_link hold  4       0.058    0.073    0.001   -0.016  g_forward[7].u_pipe.word_stage[63]$_DFF_PP0_/Q -> fwd_data[127]
   clk_link hold  5       0.058    0.074    0.000   -0.016  g_forward[7].u_pipe.word_stage[48]$_DFF_PP0_/Q -> fwd_data[112]
   clk_link hold  6       0.059    0.073    0.000   -0.017  g_forward[7].u_pipe.word_stage[59]$_DFF_PP0_/Q -> fwd_data[123]
   clk_link hold  7       0.060    0.074    0.001   -0.018  g_forward[7].u_pipe.word_stage[58]$_DFF_PP0_/Q -> fwd_data[122]
   clk_link hold  8       0.061    0.074    0.001   -0.018  g_forward[7].u_pipe.sof_stage[3]$_DFF_PP0_/Q -> fwd_sof[7]
   clk_link hold  9       0.065    0.075    0.001   -0.020  g_forward[7].u_pipe.word_stage[52]$_DFF_PP0_/Q -> fwd_data[116]
   clk_link hold  10      0.065    0.074    0.001   -0.021  g_forward[7].u_pipe.word_stage[57]$_DFF_PP0_/Q -> fwd_data[121]
   clk_ahb  setup 1       6.400    1.569    0.015  -11.084  ahb_hsel -> u_bridge.hold_addr[10]$_DFFE_PP_/D
   clk_ahb  setup 2       6.417    1.557    0.015  -11.080  ahb_hsel -> u_bridge.hold_addr[11]$_DFFE_PP_/D
   clk_ahb  setup 3       6.421    1.541    0.013  -11.081  ahb_hsel -> u_bridge.hold_addr[9]$_DFFE_PP_/D
   clk_ahb  setup 4       6.423    1.536    0.015  -11.081  ahb_hsel -> u_bridge.hold_addr[7]$_DFFE_PP_/D
   clk_ahb  setup 5       6.426    1.535    0.015  -11.080  ahb_hsel -> u_bridge.hold_addr[5]$_DFFE_PP_/D
   clk_ahb  setup 6       6.426    1.528    0.014  -11.084  ahb_hsel -> u_bridge.hold_addr[8]$_DFFE_PP_/D
   clk_ahb  setup 7       6.433    1.527    0.015  -11.080  ahb_hsel -> u_bridge.hold_addr[3]$_DFFE_PP_/D
   clk_ahb  setup 8       6.441    1.516    0.014  -11.083  ahb_hsel -> u_bridge.hold_write$_DFFE_PP_/D
   clk_ahb  setup 9       6.510    1.448    0.012  -11.083  ahb_hsel -> u_bridge.hold_addr[2]$_DFFE_PP_/D
   clk_ahb  setup 10      6.515    1.442    0.012  -11.083  ahb_hsel -> u_bridge.hold_addr[6]$_DFFE_PP_/D
   clk_ahb  hold  1       0.137    0.100    0.001    0.010  ahb_hwdata[23] -> u_bridge.hold_wdata[23]$_DFFE_PP_/D
   clk_ahb  hold  2       0.139    0.101    0.001    0.008  ahb_hwdata[2] -> u_bridge.hold_wdata[2]$_DFFE_PP_/D
   clk_ahb  hold  3       0.141    0.103    0.001    0.008  ahb_hwdata[3] -> u_bridge.hold_wdata[3]$_DFFE_PP_/D
   clk_ahb  hold  4       0.141    0.101    0.001    0.007  ahb_hwdata[9] -> u_bridge.hold_wdata[9]$_DFFE_PP_/D
   clk_ahb  hold  5       0.142    0.104    0.001    0.009  ahb_hwdata[21] -> u_bridge.hold_wdata[21]$_DFFE_PP_/D
   clk_ahb  hold  6       0.142    0.104    0.001    0.008  ahb_hwdata[0] -> u_bridge.hold_wdata[0]$_DFFE_PP_/D
   clk_ahb  hold  7       0.143    0.105    0.001    0.008  ahb_hwdata[4] -> u_bridge.hold_wdata[4]$_DFFE_PP_/D
   clk_ahb  hold  8       0.144    0.107    0.001    0.010  ahb_hwdata[17] -> u_bridge.hold_wdata[17]$_DFFE_PP_/D
   clk_ahb  hold  9       0.144    0.106    0.001    0.009  ahb_hwdata[7] -> u_bridge.hold_wdata[7]$_DFFE_PP_/D
   clk_ahb  hold  10      0.145    0.105    0.001    0.007  ahb_hwdata[5] -> u_bridge.hold_wdata[5]$_DFFE_PP_/D
