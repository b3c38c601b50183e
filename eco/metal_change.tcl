# Release 1.3.1 metal-only change
#
# STATUS[2] drained and REVISION at 0x028 (doc/interface.rst), made on
# release 1.3's routed database with spare cells only. The names of nets and
# cells are those of release 1.3's layout, which make rebuilds exactly.
#
# The decode of the two addresses is new, from copies of the address bits
# that have several nanoseconds of setup slack: release 1.3's own decode
# terms (cfg_addr == STATUS, cfg_addr[11:6] == 0) lie on the read data's
# critical paths, and a tap on them cost up to 0.6 ns there (run m2).
#   net119956 cfg_addr[11]   net119955 cfg_addr[10]   _012985_ !cfg_addr[9]
#   net128327 cfg_addr[8]    net119970 cfg_addr[7]    _012982_ !cfg_addr[6]
#   net119967 cfg_addr[5]    net119965, net119966 cfg_addr[4]
#   net119960, net119961 cfg_addr[3]                  net111850 cfg_addr[2]
#   _049257_  a served write to CTRL
#   _049259_  the next value of CTRL.hold, cfg_wdata[0] in a CTRL write
#   net110723 the drain state, buffered from u_aligner.draining
# The read data register u_regfile.own_rdata loads cfg_re AND the read value
# at every edge, so each new read value is ORed into its cone.

# Take spares up to 440 um from their pins. The farthest clk_core cell lies
# 437 um from a clk_core spare flop (make check-spares), beyond the stage's
# default of 300 um, and the gates at the read data register take a net
# from the decode, a millimetre north.
reach 440

# Drained flop and its gate
# The group's gate takes draining OR hold write OR NOT rst_n, so that the
# flop sees an edge in reset like every gated register with a reset, and
# the flop's reset moves from its tie cell to the core reset.
new_gate drained_write sg13g2_a21oi_2 \
  -inputs {A1 _049257_ A2 _049259_ B1 net110723} \
  -output drained_write_n

new_gate drained_enable sg13g2_nand2_2 \
  -inputs {A drained_write_n B net127940} \
  -output drained_enable

new_flop drained clk_core \
  -data net110723 \
  -enable drained_enable \
  -output drained \
  -spare {g_spare_core[17].u_group.g_flops.g_flop[0].u_flop} \
  -register u_regfile.drained

move_pin {g_spare_core[17].u_group.g_flops.g_flop[0].u_flop/RESET_B} net127940

# Decode cfg_addr[11:6] == 0
new_gate high_a sg13g2_nor2_2 -inputs {A net119956 B net119955} -output high_a
new_gate high_b sg13g2_nor2_2 -inputs {A net128327 B net119970} -output high_b
new_gate high_c sg13g2_and2_2 -inputs {A high_a B high_b} -output high_c
new_gate high_d sg13g2_and2_2 -inputs {A _012985_ B _012982_} -output high_d
new_gate high_zero sg13g2_and2_2 -inputs {A high_c B high_d} -output high_zero
new_gate high_read sg13g2_nand2_2 -inputs {A high_zero B u_bridge.cfg_re} -output high_read_n

# Decode cfg_addr[5:2] == 1010 and 0101
new_gate revision_a sg13g2_and2_2 -inputs {A net119967 B net119960} -output revision_a
new_gate revision_b sg13g2_nor2_2 -inputs {A net119966 B net111850} -output revision_b
new_gate revision_low sg13g2_nand2_2 -inputs {A revision_a B revision_b} -output revision_low_n
new_gate status_a sg13g2_and2_2 -inputs {A net119965 B net111850} -output status_a
new_gate status_b sg13g2_a21oi_2 -inputs {A1 net119967 A2 net119967 B1 net119961} -output status_b
new_gate status_low sg13g2_nand2_2 -inputs {A status_a B status_b} -output status_low_n

# Read of REVISION
new_gate revision_select sg13g2_a21oi_2 \
  -inputs {A1 high_read_n A2 high_read_n B1 revision_low_n} \
  -output revision_select

# Bit 0 goes in at input B1 of the last OAI of its cone, which carries
# several tenths of a nanosecond more slack than the cone's output:
# OAI(a, b, c AND NOT s) = OAI(a, b, c) OR s. A mux whose select is also its
# A0 input gives A1 AND S.
new_gate revision_select_n sg13g2_or2_2 -inputs {A high_read_n B revision_low_n} -output revision_select_n

new_gate revision_bit0 sg13g2_mux2_2 \
  -inputs {A0 revision_select_n A1 _068588_ S revision_select_n} \
  -output read_term_0 \
  -spare {g_spare[141].u_group.u_mux2_0}

move_pin {_139622_/B1} read_term_0


# Read of STATUS with drained OR the drain state, low when bit 2 is set
new_gate status_select sg13g2_or2_2 -inputs {A high_read_n B status_low_n} -output status_select_n
new_gate status_drained_any sg13g2_nor2_2 -inputs {A drained B net110723} -output status_drained_n
new_gate status_drained sg13g2_or2_2 -inputs {A status_select_n B status_drained_n} -output status_clear_n

# Bits at the read data register
# Bit 2 goes in at the slack-rich input A of the last NAND of its cone, since
# NAND(a AND NOT s, b, c, d) = NAND(a, b, c, d) OR s. A mux whose select is
# also its A1 input gives A0 OR A1.
new_gate status_bit2 sg13g2_and2_2 \
  -inputs {A net116541 B status_bit2_n} \
  -output read_cone_2 \
  -spare {g_spare[117].u_group.u_and2_0}

move_pin {_139478_/A} read_cone_2

new_gate revision_bit8 sg13g2_or2_2 \
  -inputs {A _068621_ B revision_read} \
  -output read_next_8 \
  -spare {g_spare[109].u_group.u_or2_0}

new_gate revision_bit9 sg13g2_mux2_2 \
  -inputs {A0 _068624_ A1 revision_read S revision_read} \
  -output read_next_9 \
  -spare {g_spare[109].u_group.u_mux2_0}

new_gate revision_bit16 sg13g2_or2_2 \
  -inputs {A _071139_ B revision_read} \
  -output read_next_16 \
  -spare {g_spare[97].u_group.u_or2_0}

move_pin {u_regfile.own_rdata[8]$_DFF_PP0_/D} read_next_8
move_pin {u_regfile.own_rdata[9]$_DFF_PP0_/D} read_next_9
move_pin {u_regfile.own_rdata[16]$_DFF_PP0_/D} read_next_16

# Buffers on the two nets north to south
# They come last, so that each goes between its driver and its loads.
new_gate revision_drive sg13g2_buf_4 -inputs {A revision_select} -output revision_read

new_gate status_drive sg13g2_buf_4 -inputs {A status_clear_n} -output status_bit2_n
