# Wiring and rule checks of the router's own

# Check the wiring for opens and loops by metal alone.
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "final: check_wiring found $wiring_faults faults"
}

# Check the saved wiring against the routing rules
# The router returns no count, so the markers are counted in its report,
# which it leaves empty when there are none. The check fails before the
# database is written whenever a marker or an unknown line is found.
set rule_report $build_dir/reports/final_drc.rpt
file delete -force $rule_report
detailed_route -check_only -output_drc $rule_report
if {![file exists $rule_report]} {
  error "final: the router wrote no rule report $rule_report"
}

# Count the markers, one "violation type" line each
set markers 0
set report_file [open $rule_report]
set line_number 0
while {[gets $report_file line] >= 0} {
  incr line_number
  if {[regexp {^violation type: } $line]} {
    incr markers
  } elseif {![regexp {^\s+(srcs:|bbox = )} $line] && [string trim $line] ne ""} {
    close $report_file
    error "final: line $line_number of $rule_report is not understood: $line"
  }
}
close $report_file
puts "final: $markers routing rule markers"
if {$markers > 0} {
  error "final: $markers routing rule markers in $rule_report"
}
