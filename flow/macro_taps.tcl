# -----------------------------------------------------------------------------
# macro_taps.tcl : macro clock leaf buffers and their advance
# -----------------------------------------------------------------------------

set macro_advance_limits {10.0 25.0}

proc leaf_buffer {pin} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    return [get_cells -of_objects $driver]
}

proc macro_clock_pins {macro_names} {
    set pins {}
    foreach master $macro_names {
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name==$master"] {
            foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
                if {[get_property $pin is_clock]} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

# Data pins whose setup and hold checks refer to this clock pin, so that each clock of a FIFO macro has its own
proc macro_data_pins {clock_pin} {
    set clock_name [get_full_name $clock_pin]
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction==input"] {
        if {[get_property $pin is_clock]} {
            continue
        }
        foreach edge [get_timing_edges -to $pin] {
            if {[get_full_name [get_property $edge from_pin]] eq $clock_name} {
                lappend pins $pin
                break
            }
        }
    }
    if {![llength $pins]} {
        error "$clock_name checks no data pin of its macro"
    }
    return $pins
}

# Registers of the pin's own clock that launch into the pin's own data pins
proc macro_drivers {tap} {
    set drivers {}
    foreach start [get_fanin -to [macro_data_pins [dict get $tap pin]] -startpoints_only -flat] {
        # Ports are passed over by name, since get_property on a top-level pin crashes this OpenROAD
        if {[string first / [get_full_name $start]] < 0} {
            continue
        }
        if {![get_property $start is_clock]} {
            continue
        }
        if {[dict get $tap clock] in [lmap clock [get_property $start clocks] {get_full_name $clock}]} {
            lappend drivers $start
        }
    }
    return $drivers
}

# =============================================================================
# Advance table
# =============================================================================

# Each macro clock pin against the mean late arrival of its launching registers and against the target that the
# tree stage stored on its leaf buffer. Returns the rows and the faults: a pin without a target, a pin clocked
# after its registers, and an advance outside the limits.
proc macro_advance_table {macro_names} {
    global macro_advance_limits
    lassign $macro_advance_limits low high
    set rows {}
    set faults {}
    foreach pin [macro_clock_pins $macro_names] {
        set name [get_full_name $pin]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            lappend faults "$name has [llength $clocks] clocks"
            continue
        }
        set clock [get_full_name $clocks]
        set tap [dict create pin $pin clock $clock]
        set drivers [macro_drivers $tap]
        if {![llength $drivers]} {
            lappend faults "$name has no launching register on $clock"
            continue
        }
        set reference [expr {[tcl::mathop::+ {*}[lmap driver $drivers {get_property $driver arrival_max_rise}]] \
                                 / double([llength $drivers])}]
        set arrival [get_property $pin arrival_max_rise]
        set advance [expr {$reference - $arrival}]
        set leaf [leaf_buffer $pin]
        set target [odb::dbDoubleProperty_find [sta::sta_to_db_inst $leaf] macro_advance_ps]
        if {$target eq "NULL"} {
            lappend faults "$name is driven by [get_full_name $leaf], which holds no target advance"
            continue
        }
        set target [$target getValue]
        set error [expr {$advance - $target}]
        lappend rows [list $name $clock [string map {_ASAP7_75t_ _} [get_property $leaf ref_name]] \
                          [llength $drivers] $reference $arrival $advance $target $error]
        if {$advance < 0} {
            lappend faults [format "%s is clocked %.1f ps after its registers" $name [expr {-$advance}]]
        } elseif {$advance < $low || $advance > $high} {
            lappend faults [format "%s advance %.1f ps outside %.0f to %.0f ps" $name $advance $low $high]
        }
    }
    return [list $rows $faults]
}

proc write_macro_advance_table {channel rows window} {
    puts $channel [format "%-44s %-9s %-10s %7s %9s %9s %8s %8s %8s" pin clock leaf drivers drivers_ps macro_ps \
                       advance target error]
    set within 0
    set worst 0.0
    foreach row $rows {
        lassign $row name clock leaf count reference arrival advance target error
        puts $channel [format "%-44s %-9s %-10s %7d %9.1f %9.1f %8.1f %8.1f %8.1f" $name $clock $leaf $count \
                           $reference $arrival $advance $target $error]
        if {abs($error) <= $window} {
            incr within
        }
        set worst [expr {max($worst, abs($error))}]
    }
    puts $channel [format "taps within %.0f ps of their target: %d of %d, worst error %.1f ps" $window $within \
                       [llength $rows] $worst]
}
