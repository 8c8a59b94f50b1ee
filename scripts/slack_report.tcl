# -----------------------------------------------------------------------------
# slack_report.tcl : slack by clock on the routed block, one mode and corner
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN)
set corner $::env(CORNER)
set mode   $::env(MODE)

# With scan_en held at 1, the timer passes no edge through the clock gates, so shift is left to the hold report,
# which holds the constant at the flip-flops' scan-enable pins instead.
if {$mode ne "func"} {
    error "slack by clock is reported for func only; shift hold is in the hold report"
}

define_corners [string tolower $corner]
foreach lib [concat [corner_libs $corner] [macro_libs $corner]] {
    read_liberty $lib
}
set ::clock_tree_built 1
# PARASITICS=global times a global-route database on the router's estimate, with the flow's wire settings, so
# that outlines are compared at global route; otherwise it is the extracted file of the routed block.
if {$::env(PARASITICS) eq "global"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
    read_sdc constraints/$mode.sdc
    estimate_parasitics -global_routing
} else {
    read_spef $::env(PARASITICS)
    read_sdc constraints/$mode.sdc
}

proc clock_slack {clock side} {
    # By capture clock, so that a path from another domain counts where it lands
    set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 100000 \
                   -endpoint_path_count 1]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        error "no $side path in group $clock"
    }
    return [list $worst $total $failing [llength $paths]]
}

set report [open $::env(OUT) w]
puts $report [format "%-6s %-6s %-10s %-6s %9s %11s %8s %9s" mode corner clock check wns_ps tns_ps failing endpoints]
foreach clock {core_clk cha_clk chb_clk ring_clk} {
    foreach {side check} {max setup min hold} {
        lassign [clock_slack $clock $side] worst total failing count
        puts $report [format "%-6s %-6s %-10s %-6s %9.1f %11.1f %8d %9d" $mode $corner $clock $check $worst $total $failing $count]
    }
}
close $report
