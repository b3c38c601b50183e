kind = "block"
kit = "ihp-sg13g2"
cells = 220000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 6.237
uncertainty_ns = [0.05, 0.188]

[[timing.clock]]
name = "clk_ahb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ro_*"
modes = ["func"]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fwd_*"
modes = ["func"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_crossing_cycles"
max = 3.0

[[goal]]
figure = "bench_latency_cycles"
max = 16

# Outline at RTL freeze: 3,010 um square bounding box with the north-east
# quarter notched, which 60% starting utilization gives for the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 9060100
