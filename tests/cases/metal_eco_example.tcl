# Metal-only change, example
#
# A change file is Tcl that the metal-only stage (flow/metal_eco.tcl) sources.
# It holds one command for each edit, in this form:
#
#   new_gate NAME MASTER -inputs {PIN NET ...} -output NET ?-spare INSTANCE?
#   new_flop NAME CLOCK -data NET -enable NET -output NET ?-spare INSTANCE? ?-register NAME?
#   move_pin INSTANCE/PIN NET
#   reach MICRONS
#
# new_gate takes the free spare of the kit cell MASTER (sg13g2_nand2_2, say)
# that lies nearest to the pins that it will connect, and puts each input PIN
# on its NET. Every input must be named. The output goes onto NET, which is
# made when no net of that name exists.
#
# new_flop takes the nearest free spare flop on CLOCK (clk_core or clk_link),
# puts its D on the data net and the GATE of its group's clock gate on the
# enable net. The four flops of a group share that gate, so a flop is only
# taken where its gate is free or carries the same enable already. The flop
# keeps its scan input, scan enable and reset, and its Q keeps driving the
# next flop of its chain. The output is a new name for that Q net, which
# later lines can use. -register names the RTL register that the flop
# holds, which the stage's report passes on to the reference netlist.
#
# move_pin moves a pin of an existing instance onto a net, for example a
# load onto the output of a new gate.
#
# NAME labels the gate or flop in the messages and in metal_eco/spares.txt.
# Nets and instances are named as in the netlist, without escapes, and in
# braces where they hold brackets. New nets take letters, digits and
# underscores only. -spare takes that spare instance in place of the nearest
# one. A spare must lie within the reach of the centre of its pins: 300 um,
# the distance that a reach line gives, or METAL_ECO_REACH where that is set.
#
# This change feeds one spare flop on clk_core with the NAND of two theta
# product bits of lane 1 of station 0, and enables its clock gate with a
# third. The flop's Q drives only its scan chain, so no output of the block
# changes.

new_gate example_nand sg13g2_nand2_2 \
  -inputs {A {u_back.u_station_0.g_lane[1].u_lane.product_theta[3]} B {u_back.u_station_0.g_lane[1].u_lane.product_theta[5]}} \
  -output example_nand_out

new_flop example_flop clk_core \
  -data example_nand_out \
  -enable {u_back.u_station_0.g_lane[1].u_lane.product_theta[4]} \
  -output example_flop_out
