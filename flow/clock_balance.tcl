# -----------------------------------------------------------------------------
# clock_balance.tcl : moves of clock gates and leaf buffers between tree nets
# -----------------------------------------------------------------------------

# The builder balances the gated branches against the free ones only coarsely, and a domain that spans both channels
# spreads with distance (run T2: core_clk registers from 293 to 393 ps at SS). Each round times every register and
# takes the clock gates, or in the next round the leaf buffers, whose registers arrive furthest from their domain's
# mean. An early cell gets a delay buffer ahead of its clock input, or a smaller drive if it is off by little. A late
# one takes a larger drive, or moves its clock input to a nearby net of the same gated region that arrives
# earlier. A move only changes the net that drives the cell's clock input, so every register keeps its clock gate.
# Moves stay near the cell and each net takes few of them a round, since a new load slows every register below it.
# A net driven by a clock gate takes no moved cell: the builder gives each gate the one branch that its drive is
# sized for, and in the compact outline's first tree four leaf buffers moved onto the ICGx1 output of a counter
# snapshot region over two rounds took the gate from 38.9 to 123.7 ps and its registers to 418 ps.

proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_clock_buffer {cell} {
    # Macro leaf buffers sit in their macro's hierarchy, so the last part of the name tells them.
    set leaf_name [lindex [split [get_full_name $cell] /] end]
    return [expr {[string match BUF* [get_property $cell ref_name]] && ![string match clock_macro* $leaf_name]}]
}

proc is_clock_gate {cell} {
    return [string match ICG* [get_property $cell ref_name]]
}

proc pin_location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One walk of a domain's tree from its port. Returns the nets, as dbNet -> {region taps sinks branches gated},
# where taps are {x y arrival} at the driver and at each load pin and gated tells a net driven by a clock gate,
# and the movable cells. A region is the port's net or a
# clock gate's output net; sinks are the late arrivals at the registers on the net itself.
proc walk_domain {clock} {
    set nets {}
    set units {}
    set parents {}
    # The net at the port carries the port's name.
    set queue [list [list [get_nets $clock] root]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net region
        set db_net [sta::sta_to_db_net $net]
        set taps {}
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver ne ""} {
            lappend taps [list {*}[pin_location $driver] [late_arrival $driver]]
        }
        set sinks {}
        set branches 0
        set gated [expr {$driver ne "" && [is_clock_gate [get_cells -of_objects $driver]]}]
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $load]
            set arrival [late_arrival $load]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                error "[get_full_name $load] on the $clock tree has no arrival"
            }
            if {$driver ne ""} {
                lappend taps [list {*}[pin_location $load] $arrival]
            }
            if {[is_clock_buffer $cell] || [is_clock_gate $cell]} {
                incr branches
                set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
                if {$output eq ""} {
                    continue
                }
                set child [sta::sta_to_db_net $output]
                if {[is_clock_gate $cell]} {
                    dict set parents $child $region
                    set kind gate
                    lappend queue [list $output $child]
                } else {
                    set kind buffer
                    lappend queue [list $output $region]
                }
                lappend units [dict create cell $cell kind $kind pin $load in $db_net region $region out $child \
                                   arrival $arrival location [pin_location $load]]
            } else {
                lappend sinks $arrival
            }
        }
        dict set nets $db_net [list $region $taps $sinks $branches $gated]
    }
    return [list $nets $units $parents]
}

# Register arrivals of each region, its nested regions included
proc region_sinks {nets parents} {
    set found {}
    dict for {net info} $nets {
        lassign $info region - sinks
        while {$region ne "root"} {
            dict lappend found $region {*}$sinks
            set region [dict get $parents $region]
        }
    }
    return $found
}

# One step up or down the drive sizes of a leaf buffer's own flavour, or "" at either end
proc resized {master step} {
    global leaf_sizes
    set index [lsearch $leaf_sizes $master]
    if {$index < 0} {
        return ""
    }
    incr index $step
    if {$index < 0 || $index >= [llength $leaf_sizes]} {
        return ""
    }
    return [lindex $leaf_sizes $index]
}

proc balance_round {clock kind settings report} {
    global dbu
    dict with settings {}
    # Edits of the previous domain leave the parasitics behind the netlist, which insert_buffer refuses.
    estimate_parasitics -$parasitics
    lassign [walk_domain $clock] nets units parents
    set all {}
    dict for {net info} $nets {
        lappend all {*}[lindex $info 2]
    }
    if {![llength $all]} {
        error "$clock reaches no register"
    }
    set target [mean $all]
    set spread [format "%.1f to %.1f ps, mean %.1f" [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $target]
    set by_region [region_sinks $nets $parents]
    set wanted {}
    foreach unit $units {
        if {[dict get $unit kind] ne $kind} {
            continue
        }
        if {$kind eq "gate"} {
            if {![dict exists $by_region [dict get $unit out]]} {
                continue
            }
            set sinks [dict get $by_region [dict get $unit out]]
        } else {
            # Only leaf buffers move, which drive registers and no other tree cell.
            lassign [dict get $nets [dict get $unit out]] - - sinks branches
            if {$branches || ![llength $sinks]} {
                continue
            }
        }
        set error [expr {[mean $sinks] - $target}]
        if {abs($error) > $threshold} {
            lappend wanted [list [expr {abs($error)}] $error $unit]
        }
    }
    set taken {}
    set moves 0
    set resizes 0
    set delays 0
    set edits {}
    set inserts {}
    foreach item [lsort -real -decreasing -index 0 $wanted] {
        lassign $item - error unit
        set db_inst [sta::sta_to_db_inst [dict get $unit cell]]
        # A leaf buffer that is off by little takes the next drive size.
        if {$kind eq "buffer" && abs($error) < $resize_below} {
            set master [resized [[$db_inst getMaster] getName] [expr {$error > 0 ? 1 : -1}]]
            if {$master ne ""} {
                lappend edits [list resize $db_inst $master]
                continue
            }
        }
        lassign [dict get $unit location] unit_x unit_y
        # A delay cell goes in only where the unit is early by at least delay_error, the cell's delay on the
        # tree, so that it never ends later than it was early. With every early unit delayed, the compact
        # outline's counter snapshot gates took two cells of 20 to 36 ps for an error of -16 ps and ended 59 ps
        # late, and the mean, which is the target, rose with each round (trials on its tree database).
        if {$error < 0 && abs($error) < $delay_error} {
            continue
        }
        if {$error < 0} {
            lappend inserts [list [dict get $unit pin] [expr {double($unit_x) / $dbu}] [expr {double($unit_y) / $dbu}]]
            continue
        }
        # Arrivals are all taken before the first edit, since each edit would start a new timing update. Leaf nets
        # are no candidates, since two leaf buffers could otherwise take each other's output.
        set desired [expr {[dict get $unit arrival] - $damping * $error}]
        set best ""
        set best_score [expr {$damping * abs($error) - 0.5 * $threshold}]
        dict for {net info} $nets {
            lassign $info region taps - branches gated
            if {![llength $taps] || !$branches || $gated || $region ne [dict get $unit region] \
                    || $net eq [dict get $unit in] || $net eq [dict get $unit out]} {
                continue
            }
            if {[dict exists $taken $net] && [dict get $taken $net] >= $net_loads} {
                continue
            }
            foreach tap $taps {
                lassign $tap x y arrival
                set distance [expr {(abs($x - $unit_x) + abs($y - $unit_y)) / double($dbu)}]
                if {$distance > $reach_um} {
                    continue
                }
                set score [expr {abs($arrival + $wire_ps_per_um * $distance - $desired)}]
                if {$score < $best_score} {
                    set best $net
                    set best_score $score
                }
            }
        }
        if {$best ne ""} {
            dict incr taken $best
            lappend edits [list move [sta::sta_to_db_pin [dict get $unit pin]] $best]
        }
    }

    # Delay buffers go in first, while the parasitics still match the netlist.
    global balance_delay_index
    foreach insert $inserts {
        lassign $insert pin x y
        set name clkbuf_balance_[incr balance_delay_index]
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $name -net_name ${name}_net -location [list $x $y]
        incr delays
    }
    foreach edit $edits {
        lassign $edit action object value
        if {$action eq "resize"} {
            $object swapMaster [[ord::get_db] findMaster $value]
            incr resizes
        } else {
            $object disconnect
            $object connect $value
            incr moves
        }
    }
    puts $report [format "%-9s %-7s registers %s; %d cells off by more than %.0f ps, %d moved, %d resized, %d delayed" \
                      $clock $kind $spread [llength $wanted] $threshold $moves $resizes $delays]
    return [expr {$moves + $resizes + $delays}]
}

# Tree buffers left without loads by the moves are taken out, from the leaves up.
proc remove_idle_clock_buffers {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {![string match clkbuf* $name] && ![string match delaybuf* $name]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL" || $output eq ""} {
                continue
            }
            set net [$output getNet]
            if {$net ne "NULL" && $net ne "" && [llength [$net getITerms]] > 1} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && $net ne ""} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
    return $removed
}

# Rounds alternate between clock gates and leaf buffers; a last pass only reports the spread.
proc balance_clocks {clocks rounds settings report_file} {
    set report [open $report_file w]
    for {set round 0} {$round < $rounds} {incr round} {
        set kind [expr {$round % 2 ? "buffer" : "gate"}]
        set changes 0
        foreach clock $clocks {
            incr changes [balance_round $clock $kind $settings $report]
        }
        puts $report [format "round %d: %d changes, %d idle buffers removed" $round $changes [remove_idle_clock_buffers]]
        flush $report
        detailed_placement
        estimate_parasitics -[dict get $settings parasitics]
    }
    foreach clock $clocks {
        balance_round $clock none $settings $report
    }
    close $report
}
