# Merger synthesis

# Settings from make, as name and value pairs
set options [dict create {*}$argv]
set top [dict get $options top]
set lanes [dict get $options lanes]
set out [dict get $options out]
set files [dict get $options files]
set sdc [dict get $options sdc]
set_thread_count [dict get $options threads]

# The constraints source the port budget helpers from this folder
set signoff_home [dict get $options signoff_home]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_2P_256x32_c2_bm_bist
file mkdir $out

# Read the slow corner, the macro last since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib

# Read the layers and cell sizes, so that wires are not taken from the wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/$macro.lef

# Bar the pad cells and the platform's own list
set handle [open $platform/config.mk]
set config [string map [list "\\\n" " "] [read $handle]]
close $handle
set barred {sg13g2_IOPad*}
foreach line [split $config "\n"] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?\??=\s*(.*)$} $line -> cells]} {
        lappend barred {*}$cells
    }
}
# Bar the scan flops too, which scan insertion puts in place of plain ones
lappend barred sg13g2_sdf*
puts "synthesis: dont_use $barred"
set_dont_use -quiet $barred

# Tie cells
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register under its own name and polarity, for the checks that pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $top -parameter LANES=$lanes $files
read_sdc -read_dir $signoff_home $sdc

# Keep the instantiated clock gates, the always-enabled ones too
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Keep the spare cell groups, whose cells drive nothing and would be swept
set spare_groups [get_cells -quiet g_spare*.u_group]
puts "synthesis: [llength $spare_groups] spare cell groups kept"
if {![llength $spare_groups]} {
    error "synthesis: no spare cell group found"
}
set_dont_touch $spare_groups

# Build, with the inner stages that guide the equivalence check
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt
report_self_check > $out/self_check.txt

# Count cells: spare cells apart, and logic cells of the function without buffers and ties
set total 0
set spares 0
set buffers 0
set inverters 0
set ties 0
set macros 0
foreach cell [get_cells *] {
    incr total
    set master [get_property $cell ref_name]
    if {[string match g_spare* [get_property $cell full_name]]} {
        incr spares
    } elseif {[get_property $cell is_macro]} {
        incr macros
    } elseif {[string match sg13g2_tie* $master]} {
        incr ties
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[get_property $cell is_inverter]} {
        incr inverters
    }
}
set registers [llength [all_registers -cells]]
set handle [open $out/counts.txt w]
puts $handle "lanes $lanes"
puts $handle "cells $total"
puts $handle "spare_cells $spares"
puts $handle "function_cells [expr {$total - $spares}]"
puts $handle "logic_cells [expr {$total - $spares - $buffers - $ties}]"
puts $handle "buffers $buffers"
puts $handle "inverters $inverters"
puts $handle "ties $ties"
puts $handle "registers $registers"
puts $handle "macros $macros"
puts $handle "worst_slack_ns [format %.3f [worst_slack -max]]"
close $handle
puts "synthesis: LANES=$lanes cells $total, spare cells $spares, function logic cells [expr {$total - $spares - $buffers - $ties}], buffers $buffers, ties $ties"
