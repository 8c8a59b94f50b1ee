# -----------------------------------------------------------------------------
# report_mode.tcl : slack by clock for one mode's constraints
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN)
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
source $::env(FLOW_DIR)/timing.tcl
set report_dir $::env(REPORT_DIR)
set mode $::env(MODE)

estimate_parasitics -placement

proc clock_slack {clock side corner} {
    set paths [find_timing_paths -path_delay $side -path_group $clock -group_path_count 100000 \
                   -endpoint_path_count 1 -scenes $corner]
    set worst ""
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total [llength $paths]]
}

set summary [open $report_dir/$::env(STAGE)_$mode.txt w]
puts $summary [format "%-10s %-7s %-6s %10s %12s %9s" clock check corner wns_ps tns_ps endpoints]
foreach clock {core_clk cha_clk chb_clk ring_clk} {
    foreach {side corner} {max ss min ss min ff} {
        lassign [clock_slack $clock $side $corner] worst total count
        if {$worst eq ""} {
            set worst -
        } else {
            set worst [format %.1f $worst]
        }
        puts $summary [format "%-10s %-7s %-6s %10s %12.1f %9d" $clock $side $corner $worst $total $count]
    }
}

# Reset removal by clock at each corner, at the synchronizers' set and reset pins
set reset_pins [all_registers -async_pins]
foreach clock {core_clk cha_clk chb_clk ring_clk} {
    foreach corner {ss ff} {
        set worst ""
        set count 0
        foreach path [find_timing_paths -path_delay min -to $reset_pins -group_path_count 1000 -endpoint_path_count 1 \
                          -scenes $corner] {
            if {[get_full_name [get_property $path endpoint_clock]] ne $clock} {
                continue
            }
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            incr count
        }
        if {$count} {
            puts $summary [format "%-10s %-7s %-6s %10.1f %12s %9d" $clock removal $corner $worst - $count]
        }
    }
}
close $summary

report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded \
    > $report_dir/$::env(STAGE)_${mode}_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded \
    > $report_dir/$::env(STAGE)_${mode}_hold_ff.txt
check_setup -verbose > $report_dir/$::env(STAGE)_${mode}_check_setup.txt
