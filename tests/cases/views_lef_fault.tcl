# Faults in the abstract

# Usage: tclsh tests/cases/views_lef_fault.tcl FAULT LEF
# Breaks the abstract in place: track blocks Metal5 across every reserved
# track at x 100 um, used drops the Metal5 obstruction between the first two
# reserved tracks, and pin moves the first pin shape one Metal2 track east.
# The abstract check must fail on each.
lassign $argv fault lef
set handle [open $lef r]
set lines [split [read $handle] "\n"]
close $handle
set metal5 [lsearch -glob $lines "    LAYER Metal5 *"]
if {$metal5 < 0} {
  puts "fault: no Metal5 obstruction in $lef"
  exit 1
}
switch $fault {
  track {
    set lines [linsert $lines [expr {$metal5 + 1}] "      RECT 100.000 0.000 101.000 1505.000 ;"]
  }
  used {
    set lines [lreplace $lines [expr {$metal5 + 2}] [expr {$metal5 + 2}]]
  }
  pin {
    set index [lsearch -regexp $lines {^\s+RECT }]
    regexp {^(\s+RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} [lindex $lines $index] -> head x0 y0 x1 y1
    set lines [lreplace $lines $index $index [format "%s %.3f %s %.3f %s ;" $head [expr {$x0 + 0.48}] $y0 [expr {$x1 + 0.48}] $y1]]
  }
  default {
    puts "fault: no fault $fault"
    exit 1
  }
}
set handle [open $lef w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "fault: $fault written into $lef"
