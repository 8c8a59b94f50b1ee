# -----------------------------------------------------------------------------
# route_setup.tcl : functional setup repair at global route after the shift session
# -----------------------------------------------------------------------------

# The shift session (route_shift.tcl) routes the block afresh and adds its hold buffers, then legalizes, and
# the functional session's setup repair does not see the result. In the compact outline the functional
# session ended at +10.2 ps of setup (run G7) and the shift session's database read -49.3 ps at SS on the
# global-route estimate: 251 core_clk endpoints, every one from u_cha/u_fifo/out_desc[16], whose clock arrived
# 13.2 ps later and whose inverter's load rose from 19.4 to 24.7 fF. The functional database routed afresh
# read +2.8 ps, so the route alone took 7 ps and the shift session's cells and moves the rest.
#
# This session reads the functional constraints of route.tcl, routes afresh, and repairs setup by the moves
# that only speed a path up or split its loads (no buffer removal, no downsizing, so that no shift hold buffer
# goes), then functional hold and slew with the same margins. Shift hold after it is left to the post-route
# repair, which repairs hold with both modes' paths free (flow/eco.tcl), and to sign-off. The outline sets
# ROUTE_SETUP_SESSION = 1 to run it.

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/route_margin.tcl
set report_dir $::env(REPORT_DIR)
set signal_top $::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment M2-$signal_top 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/8_congestion_setup.rpt

estimate_parasitics -global_routing
set summary [open $report_dir/8_route.txt a]
puts $summary [format "global route, setup session (func): worst setup slack %.1f ps, worst hold slack %.1f ps" \
                   [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
flush $summary

set_max_fanout $route_max_fanout [current_design]
set_macro_hold_margin $route_macro_hold_extra_ps

proc setup_round {summary name round body} {
    global_route -start_incremental
    uplevel 1 $body
    detailed_placement
    global_route -end_incremental -congestion_report_file $::report_dir/8_congestion_setup_repair.rpt
    estimate_parasitics -global_routing
    puts $summary [format "after %s round %d: worst setup slack %.1f ps, worst hold slack %.1f ps\
                           (with the macros' extra hold margin), %d slew and %d capacitance violations" $name $round \
                       [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
                       [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    flush $summary
}

foreach round {1 2} {
    setup_round $summary "setup repair" $round {
        repair_timing -setup -setup_margin $route_setup_margin_ps \
            -sequence sizeup,swap,vt_swap,buffer,clone,split -verbose
        repair_timing -hold -hold_margin $route_hold_margin_ps -verbose
    }
}

set extra_round 0
while {([sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]) && $extra_round < 2} {
    incr extra_round
    setup_round $summary "setup design repair" [expr {$extra_round + 2}] {
        repair_design -slew_margin $route_slew_margin_percent -verbose
        repair_timing -hold -hold_margin $route_hold_margin_ps -verbose
    }
}
close $summary

stop_on_electrical_violations "after the setup session at global route"

write_db $::env(OUT)
