# Fault in a timing model

# Usage: tclsh tests/cases/views_liberty_fault.tcl LIBERTY
# Raises the first setup value of the model by 50 ps in place, which the
# timing model check must find at that corner.
lassign $argv liberty
set handle [open $liberty r]
set lines [split [read $handle] "\n"]
close $handle
set setup [lsearch -regexp $lines {timing_type\s*:\s*setup_rising}]
set values [lsearch -start $setup -regexp $lines {^\s*values\("}]
if {$setup < 0 || $values < 0} {
  puts "fault: no setup table in $liberty"
  exit 1
}
regexp {^(\s*values\(")([^,"]+)(.*)$} [lindex $lines $values] -> head first tail
set lines [lreplace $lines $values $values [format "%s%.5f%s" $head [expr {$first + 0.05}] $tail]]
set handle [open $liberty w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "fault: setup value on line [expr {$values + 1}] of $liberty raised from $first by 0.05 ns"
