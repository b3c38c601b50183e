name,figure,value
merger,bench_crossing_cycles,3
merger,bench_latency_cycles,14
merger,cell_area_um2,3.16671e+06
merger,core_area_um2,8.81217e+06
merger,die_area_um2,9.0601e+06
merger,excepted_endpoints,9570
merger,exceptions,23
merger,hold_slack_ns,0.062507
merger,max_delays_ns,6
merger,period_ns,6.666
merger,power_mw,267.201
merger,setup_slack_ns,0.224666
merger,synth_cells,111621
merger,timed_endpoints,143091
merger,wire_length_um,1.24169e+07
merger-metal,bench_crossing_cycles,3
merger-metal,bench_latency_cycles,14
merger-metal,cell_area_um2,3.04409e+06
merger-metal,core_area_um2,8.81217e+06
merger-metal,die_area_um2,9.0601e+06
merger-metal,excepted_endpoints,8262
merger-metal,exceptions,23
merger-metal,hold_slack_ns,0.054087
merger-metal,max_delays_ns,6
merger-metal,period_ns,6.666
merger-metal,power_mw,268.164
merger-metal,setup_slack_ns,0.249963
merger-metal,synth_cells,106335
merger-metal,timed_endpoints,139720
merger-metal,wire_length_um,1.19046e+07
