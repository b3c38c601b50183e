# Scan shift mode

# Clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_link -period 40.0 [get_ports clk_link]
create_clock -name clk_ahb -period 40.0 [get_ports clk_ahb]

# Uncertainty
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Hold scan_en high, so that every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, so that clock gates stay open and the reset ports bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Hold the resets released, since the tester keeps them high while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_link_n rst_ahb_n}]

# Ports
source [file join [file dirname [info script]] common.sdc]

# Clock crossings
# The data pins of the scan flops keep their checks while scan_en is high, so the
# crossings between the domains keep the bounds of the functional mode.
# Bound the link to core crossings (Gray write pointer, record words) as in func.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
# Drop hold from link to core, where no edge relation holds in operation.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
# Bound the core to link crossings (Gray read pointer) as in func.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
# Drop hold from core to link, where no edge relation holds in operation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
# Bound the AHB to core crossings (request, held address and data) as in func.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
# Drop hold from AHB to core, where no edge relation holds in operation.
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
# Bound the core to AHB crossings (acknowledge, core-ready, read data) as in func.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
# Drop hold from core to AHB, where no edge relation holds in operation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
