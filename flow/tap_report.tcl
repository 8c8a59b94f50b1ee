# -----------------------------------------------------------------------------
# tap_report.tcl : macro clock advance on the tree database
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN)
set macro_names $macro_masters
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/macro_taps.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set window 5.0
lassign [macro_advance_table $macro_names] rows faults
# The pins are counted on their own: a pin outside its limits has a row and a fault, so adding the two
# counted it twice.
set pin_count [llength [macro_clock_pins $macro_names]]
if {$pin_count != 32} {
    lappend faults "$pin_count macro clock pins, not 32"
}
set report [open $::env(REPORT_DIR)/7_macro_taps.txt w]
write_macro_advance_table $report $rows $window
foreach fault $faults {
    puts $report "FAIL $fault"
}
puts $report "macro taps: [expr {[llength $faults] ? "FAIL" : "pass"}]"
close $report
if {[llength $faults]} {
    error "macro taps: [join $faults {; }]"
}
