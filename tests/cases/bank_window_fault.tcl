# Late bank clock

# Clock one bank macro late in a copy of the clock tree database
# Two delay cells go in front of the buffer at the macro's clock pins.
# FAULT_DB is the clock tree stage's database, which has no wires, since the
# extraction of a routed copy stops on the cells put over its metal.
# FAULT_COPY is the copy. The clock report, run on it as CLOCK_REPORT_DB,
# must find the macro clocked too long after its earliest capture flop.
source flow/settings.tcl
set ::clock_tree_built 1
set setup_input $::env(FAULT_DB)
source flow/setup.tcl
source flow/yield.tcl
set block [ord::get_db_block]
set delay_cell sg13g2_dlygate4sd3_1

# Find the first bank macro and the buffer at its clock pins
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
if {$macro eq ""} {
  error "fault: no macro in $::env(FAULT_DB)"
}
set buffer ""
foreach iterm [$macro getITerms] {
  if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && [yield_pin_role $iterm] eq "register"} {
    set buffer [[$iterm getNet] getFirstDriverInst]
    break
  }
}
if {$buffer eq "" || $buffer eq "NULL"} {
  error "fault: [$macro getName] has no clock buffer"
}
foreach iterm [$buffer getITerms] {
  if {[$iterm isInputSignal]} {
    set buffer_input $iterm
  }
}

# Put the delay cells in front of the buffer
if {[[$buffer_input getNet] getWire] ne "NULL"} {
  error "fault: $::env(FAULT_DB) is routed"
}
set load "[$buffer getName]/[[$buffer_input getMTerm] getName]"
for {set i 0} {$i < 2} {incr i} {
  insert_buffer -buffer_cell $delay_cell -load_pins [list $load] -buffer_name late_clock -net_name late_clock
}
puts "fault: [$macro getName] clocked through two $delay_cell cells in front of [$buffer getName]"

write_db $::env(FAULT_COPY)
