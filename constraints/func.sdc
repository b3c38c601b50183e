# Functional mode

# Clocks
create_clock -name clk_core -period 6.666 [get_ports clk_core]
create_clock -name clk_link -period 6.237 [get_ports clk_link]
create_clock -name clk_ahb -period 20.0 [get_ports clk_ahb]

# Uncertainty
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -setup 0.188 [get_clocks clk_link]
set_clock_uncertainty -setup 0.6 [get_clocks clk_ahb]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Hold scan_en low, since shift timing is checked in the shift mode alone.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, so that clock gates and reset synchronizers work as in operation.
set_case_analysis 0 [get_ports test_mode]

# Ports
source [file join [file dirname [info script]] common.sdc]

# Link to core crossings
# Bound the FIFO's Gray write pointer and record words below one core cycle; two-stage synchronizers capture them.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
# Drop hold from link to core, where the two clocks keep no edge relation.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# Core to link crossings
# Bound the FIFO's Gray read pointer below one link cycle; a two-stage synchronizer captures it.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
# Drop hold from core to link, where the two clocks keep no edge relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]

# AHB to core crossings
# Bound the request and the held address and data below one core cycle; the request passes a two-stage synchronizer.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
# Drop hold from AHB to core, where the two clocks keep no edge relation.
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]

# Core to AHB crossings
# Bound the acknowledge, core-ready and read data below one core cycle; the acknowledge passes a two-stage synchronizer.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
# Drop hold from core to AHB, where the two clocks keep no edge relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]

# Resets
# Bound the asynchronous resets, which reach only reset synchronizers, below one core cycle.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n rst_ahb_n}]
# Drop hold from the asynchronous resets, whose release every domain synchronizes.
set_false_path -hold -from [get_ports {rst_core_n rst_link_n rst_ahb_n}]
