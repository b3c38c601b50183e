# Port environment and budgets of both modes

# Load the port budget helpers that stand beside the sign-off command. The
# synthesis interpreter has no auto_execok, so its script sets signoff_home.
if {![info exists signoff_home]} {
    set signoff_command [lindex [auto_execok signoff] 0]
    set signoff_home [file dirname [file dirname [file dirname [file normalize [file join $signoff_command .link]]]]]
}
source [file join $signoff_home sdc.tcl]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The hand-off timing model is read with port_environment 0 and stops here,
# so that the chip gives the ports its own drivers, loads and budgets.
if {[info exists port_environment] && !$port_environment} {
    return
}

# Drivers, clock ports included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Loads
set_load 0.010 [get_ports lnk_*]
set_load 0.010 [get_ports ro_*]
set_load 0.020 [get_ports fwd_*]
set_load 0.020 [get_ports ahb_*]
set_load 0.010 [get_ports scan_out*]

# Mean clock arrival at the registers
set link_edge [at_mean_arrival clk_link]
set core_edge [at_mean_arrival clk_core]
set ahb_edge [at_mean_arrival clk_ahb]

# Links
set_input_delay {*}$link_edge -max 2.8 [get_ports lnk_*]
set_input_delay {*}$link_edge -min 0.0 [get_ports lnk_*]

# Forwards
set_output_delay {*}$link_edge -max 3.1 [get_ports fwd_*]
set_output_delay {*}$link_edge -min 0.0 [get_ports fwd_*]

# Readout
set_output_delay {*}$core_edge -max 2.7 [get_ports ro_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports ro_*]

# AHB-Lite
set_input_delay {*}$ahb_edge -max 11.0 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$ahb_edge -min 0.0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$ahb_edge -max 11.0 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$ahb_edge -min 0.0 [get_ports ahb_* -filter "direction == output"]

# Scan chains, 0 to 18 on clk_link, 19 to 30 on clk_core and 31 on clk_ahb
foreach {clock first last} {clk_link 0 18 clk_core 19 30 clk_ahb 31 31} {
    set scan_inputs {}
    set scan_outputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend scan_inputs "scan_in\[$chain\]"
        lappend scan_outputs "scan_out\[$chain\]"
    }
    set scan_edge [at_mean_arrival $clock]
    set_input_delay {*}$scan_edge -max 2.0 [get_ports $scan_inputs]
    set_input_delay {*}$scan_edge -min 0.0 [get_ports $scan_inputs]
    set_output_delay {*}$scan_edge -max 2.0 [get_ports $scan_outputs]
    set_output_delay {*}$scan_edge -min 0.0 [get_ports $scan_outputs]
}
