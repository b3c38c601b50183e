# Fault in a parasitics file

# Usage: tclsh tests/cases/views_spef_fault.tcl SPEF
# Removes the first net's D_NET section in place, which the parasitics
# check must report as a missing net.
lassign $argv spef
set source [open $spef r]
set target [open $spef.fault w]
set state before
while {[gets $source line] >= 0} {
  if {$state eq "before" && [string match "*D_NET *" $line]} {
    set state inside
    set removed [lindex $line 1]
  }
  if {$state eq "inside"} {
    if {[string trim $line] eq "*END"} {
      set state after
    }
    continue
  }
  puts $target $line
}
close $source
close $target
if {$state ne "after"} {
  file delete $spef.fault
  puts "fault: no D_NET section in $spef"
  exit 1
}
file rename -force $spef.fault $spef
puts "fault: D_NET $removed removed from $spef"
