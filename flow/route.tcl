# -----------------------------------------------------------------------------
# route.tcl : global routing and functional repair
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/route_margin.tcl
set report_dir $::env(REPORT_DIR)
set signal_top $::env(MAX_ROUTING_LAYER)

# =============================================================================
# Global routing
# =============================================================================

set_global_routing_layer_adjustment M2-$signal_top 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/8_congestion.rpt -verbose

estimate_parasitics -global_routing
set summary [open $report_dir/8_route.txt w]
puts $summary [format "global route, func: worst setup slack %.1f ps, worst hold slack %.1f ps" \
                   [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# =============================================================================
# Functional repair
# =============================================================================

# Slew and capacitance go first, since routed wires loaded a FIFO net past its limit in run S3 (51.6 fF).
# The margins, the fanout limit and the macros' extra hold margin are set out in route_margin.tcl; they hold
# for this session only and leave the delivered constraints as they are.
# A second round repairs what legalization and the incremental route took back (trial G1: setup +2.1 to -0.4 ps,
# hold +7.0 to -4.8 ps after the first round).
set_max_fanout $route_max_fanout [current_design]
set macro_clock_pins [set_macro_hold_margin $route_macro_hold_extra_ps]
puts $summary [format "repair margins: setup %.1f ps, hold %.1f ps, %.1f ps more at %d macro clock pins,\
                       slew %d%%, fanout %d" $route_setup_margin_ps $route_hold_margin_ps $route_macro_hold_extra_ps \
                   $macro_clock_pins $route_slew_margin_percent $route_max_fanout]
# One round of repair inside an incremental route: the body's repairs, legalization, the changed nets routed
# again, and the round's figures in the summary.
proc repair_round {summary name round body} {
    global_route -start_incremental
    uplevel 1 $body
    detailed_placement
    global_route -end_incremental -congestion_report_file $::report_dir/8_congestion_repair.rpt
    estimate_parasitics -global_routing
    puts $summary [format "after %s round %d: worst setup slack %.1f ps, worst hold slack %.1f ps\
                           (with the macros' extra hold margin), %d slew and %d capacitance violations" $name $round \
                       [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
                       [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    flush $summary
}

foreach round {1 2} {
    repair_round $summary "func repair" $round {
        # The fanout split of the first call drives its new nets with small buffers and leaves their slew
        # unrepaired (global-route trial G2: 919 pins up to 379 ps at SS), so a second call repairs them.
        repair_design -slew_margin $route_slew_margin_percent -verbose
        if {$round == 1} {
            repair_design -slew_margin $route_slew_margin_percent -verbose
        }
        repair_timing -setup -setup_margin $route_setup_margin_ps -verbose
        repair_timing -hold -hold_margin $route_hold_margin_ps -verbose
    }
}

# Nets that the incremental route of round 2 took past the slew or capacitance limit get up to two more
# rounds of design repair alone (the first R5 session found 60 slew violations at its second call in round 1).
set extra_round 0
while {([sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]) && $extra_round < 2} {
    incr extra_round
    repair_round $summary "design repair" [expr {$extra_round + 2}] {
        repair_design -slew_margin $route_slew_margin_percent -verbose
    }
}
close $summary

# Detailed routing takes two hours, so a session that leaves slew or capacitance over the limits stops here.
stop_on_electrical_violations "after the functional repair at global route"

write_db $::env(OUT)
