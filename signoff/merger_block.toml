# Merger sign-off settings of every release

[decks]
# The kit's extra rules run on one core for over an hour at this size; a
# release leaves them out above 10,000 cells as well.
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets that the specification leaves to the block: the interfaces in
# shift mode keep their functional budgets, scan ports get 2.0 ns each way,
# and clocks, resets and test controls are driven like the other ports.
[[timing.port]]
name = "lnk_*"
modes = ["shift"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ro_*"
modes = ["shift"]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fwd_*"
modes = ["shift"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# AHB-Lite inputs that the slave ignores: byte lanes, bursts served beat by
# beat, protection, and the SEQ/NONSEQ distinction (doc/interface.rst).
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the specification has the slave ignore these AHB-Lite inputs"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_fifo.write_pointer_gray", "g_link[*].u_fifo.read_pointer_gray"]
reason = "Gray-coded FIFO pointers, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_fifo.drop_toggle", "g_link[*].u_fifo.tag_error_gray"]
reason = "drop events as a toggle and tag errors as a two-bit Gray count, into the core's counters"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.ack"]
reason = "four-phase level handshake of the AHB bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_age_clock.step_gray"]
reason = "record age step as a three-bit Gray count, through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_link[*].u_fifo.g_entry[*].stored", "g_link[*].u_fifo.g_entry[*].stored_step"]
reason = "FIFO entries and their age marks, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.hold_write"]
reason = "address, data and direction held stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_data"]
reason = "read data held stable while the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_link_n", "rst_core_n", "rst_ahb_n"]
reason = "asynchronous reset inputs, each released through two-stage synchronizers in the domains that must see it"

[[crossing]]
scheme = "reset"
from = ["u_bridge.ahb_running", "u_bridge.core_ready"]
reason = "the other side's reset state, synchronized, clears the handshake registers"

# Scan is stitched in the layout: the functional netlist is compared with
# scan_en held low, and the scan ports are left out of the comparison.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are inserted by the layout flow"
