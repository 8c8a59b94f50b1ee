# -----------------------------------------------------------------------------
# route_shift.tcl : shift-mode hold repair at global route
# -----------------------------------------------------------------------------

# The functional session cannot time shift hold (see hold_shift.tcl), and the tree stage repaired it on
# placement estimates only. This session reads the shift constraints alone, routes again and repairs shift
# hold with the functional session's hold margins (route_margin.tcl), which only add delay on the paths that miss.

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/route_margin.tcl
set report_dir $::env(REPORT_DIR)
set signal_top $::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment M2-$signal_top 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/8_congestion_shift.rpt

estimate_parasitics -global_routing
set summary [open $report_dir/8_route.txt a]
puts $summary [format "global route, shift: worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set_macro_hold_margin $route_macro_hold_extra_ps

foreach round {1 2} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $route_hold_margin_ps -verbose
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/8_congestion_shift_repair.rpt
    estimate_parasitics -global_routing
    puts $summary [format "after shift repair round %d: worst hold slack %.1f ps (with the macros' extra hold margin),\
                           %d slew and %d capacitance violations" $round [sta::time_sta_ui [sta::worst_slack_cmd min]] \
                       [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# This session routes afresh and its hold buffers load nets again, so nets can leave it past the slew limit
# that the functional session had met: in the compact outline 25 pins, up to 399 ps against 320 ps, on clock
# gate enables and high-fanout data nets. Up to two rounds of design repair with the functional session's
# slew margin mend them, each followed by hold repair, as in the functional session.
set extra_round 0
while {([sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]) && $extra_round < 2} {
    incr extra_round
    global_route -start_incremental
    repair_design -slew_margin $route_slew_margin_percent -verbose
    repair_timing -hold -hold_margin $route_hold_margin_ps -verbose
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/8_congestion_shift_repair.rpt
    estimate_parasitics -global_routing
    puts $summary [format "after shift design repair round %d: worst hold slack %.1f ps (with the macros' extra hold\
                           margin), %d slew and %d capacitance violations" $extra_round \
                       [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] \
                       [sta::max_capacitance_violation_count]]
    flush $summary
}
close $summary

if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    report_check_types -max_slew -max_capacitance -violators
    error "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations\
           after the shift repair at global route"
}

write_db $::env(OUT)
