# Spare flop groups in both modes

# Give the spare gates' enables the arrival of a register of their clock
# The flop groups' tie-low cells drive the spare gates' enables and the spare
# flops' data, and nothing drives them with timing, so the enables would be
# unconstrained endpoints once they are don't-care. The tie outputs are made
# don't-care too, and given an arrival 1.0 ns after the mean clock arrival at
# the registers of their clock, as a register that a metal-only change
# connects there would give, so that the enables and the spare flops' data
# are timed for setup and hold.
set spare_ties [get_pins g_spare*.u_group.g_flops.u_tie_lo/L_LO]
set_logic_dc $spare_ties
set_input_delay 1.0 {*}[at_mean_arrival clk_core] [get_pins g_spare_core*.u_group.g_flops.u_tie_lo/L_LO]
set_input_delay 1.0 {*}[at_mean_arrival clk_link] [get_pins g_spare_link*.u_group.g_flops.u_tie_lo/L_LO]
