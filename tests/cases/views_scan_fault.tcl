# Fault in the scan chain description

# Usage: tclsh tests/cases/views_scan_fault.tcl CHAINS
# Swaps the second and third flops of chain 5 in place. The chain keeps its
# length, so the shift simulation still passes and only the trace of the
# netlist can find the fault.
lassign $argv chain_file
set handle [open $chain_file r]
set lines [split [read $handle] "\n"]
close $handle
set header [lsearch -regexp $lines {^chain 5 }]
if {$header < 0} {
  puts "fault: no chain 5 in $chain_file"
  exit 1
}
set second [expr {$header + 2}]
set third [expr {$header + 3}]
set lines [lreplace $lines $second $third [lindex $lines $third] [lindex $lines $second]]
set handle [open $chain_file w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "fault: flops 2 and 3 of chain 5 swapped in $chain_file"
