# -----------------------------------------------------------------------------
# clock_arrivals.tcl : clock arrivals at registers and macro clock pins
# -----------------------------------------------------------------------------

# Late arrival of the rising edge, derates included, since every sink's tree is built from rising edges. Returns
# a dict keyed by {clock registers} and {clock macros}, and by unclocked for macro clock pins without a clock.
proc clock_arrivals {macro_names} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set reference [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $reference] || $reference in $macro_names} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            dict lappend arrivals [list [get_full_name $clock] registers] [get_property $pin arrival_max_rise]
        }
    }
    foreach master $macro_names {
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name==$master"] {
            foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
                if {![get_property $pin is_clock]} {
                    continue
                }
                set clocks [get_property $pin clocks]
                if {![llength $clocks]} {
                    dict lappend arrivals unclocked [get_full_name $pin]
                }
                foreach clock $clocks {
                    dict lappend arrivals [list [get_full_name $clock] macros] [get_property $pin arrival_max_rise]
                }
            }
        }
    }
    return $arrivals
}

# One line per clock and kind of sink, and one for all its sinks (its skew): count, earliest, latest, mean and
# spread in ps
proc clock_spread_lines {arrivals label} {
    set lines {}
    set clocks {}
    foreach key [dict keys $arrivals] {
        if {$key ne "unclocked"} {
            dict lappend clocks [lindex $key 0] {*}[dict get $arrivals $key]
        }
    }
    foreach clock [lsort [dict keys $clocks]] {
        foreach kind {registers macros all} {
            if {$kind eq "all"} {
                set values [dict get $clocks $clock]
            } elseif {[dict exists $arrivals [list $clock $kind]]} {
                set values [dict get $arrivals [list $clock $kind]]
            } else {
                continue
            }
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
            lappend lines [format "%-14s %-9s %-10s %6d %9.1f %9.1f %9.1f %8.1f" $label $clock $kind \
                               [llength $values] $low $high $mean [expr {$high - $low}]]
        }
    }
    return $lines
}
