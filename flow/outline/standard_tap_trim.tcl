# -----------------------------------------------------------------------------
# standard_tap_trim.tcl : the standard outline's macro tap trim, one leaf step at a time with every tap re-measured
# -----------------------------------------------------------------------------

# The taps stage of flow/macro_tap_trim.tcl steps each tap's leaf in turn and judges each tap only right after
# its own steps. On the standard outline's tree of release 1.6 the taps interact: its four upsized leaves moved
# two other taps, and u_cha/u_shadow/u_tag1 went from 21.9 to 27.5 ps and u_cha/u_shadow/u_data3 from its
# trimmed 18.9 to 25.6 ps, outside the 10 to 25 ps limits, so the tap report stopped the build. tag1's leaf was
# already the smallest macro leaf size, BUFx4, so no size step could bring it back.
#
# Here every step is judged on all 32 taps. Each step takes the tap farthest outside the limits less the guard
# and moves its leaf one place on a ladder from the slowest to the fastest leaf: BUFx4 at RVT, at LVT and at
# SLVT, then BUFx5, BUFx6f, BUFx8 and BUFx12f at SLVT. A faster leaf clocks the macro earlier and raises its
# advance. Every leaf stays BUFx4 or larger, and the leaf drives its macro pin alone, so no register moves. A
# tap that would step back to the place that it left is not stepped again. The state with the least advance
# outside the limits, then outside the guard, is kept, and the tap report judges every tap.

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN)
set macro_names $macro_masters
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/macro_taps.tcl
set_propagated_clock [all_clocks]
# Detailed placement moves no cell here but changes the taps by several ps (on that tree, tag1 from 21.9 to
# 27.5 ps with no leaf changed), so each measure follows it.
detailed_placement
estimate_parasitics -placement

set ladder [concat [lmap vt {R L SL} {format BUFx4_ASAP7_75t_%s $vt}] \
                [lmap drive {5 6f 8 12f} {format BUFx%s_ASAP7_75t_SL $drive}]]
set guard 1.5
set max_steps 16
lassign $macro_advance_limits low high

proc tap_rows {} {
    global macro_names
    set found {}
    foreach row [lindex [macro_advance_table $macro_names] 0] {
        dict set found [lindex $row 0] $row
    }
    return $found
}

# Advance outside the band from low + margin to high - margin, summed over the taps, and the worst tap
proc outside {rows margin} {
    global low high
    set total 0.0
    set worst {}
    set worst_value 0.0
    dict for {name row} $rows {
        set advance [lindex $row 6]
        set value [expr {max(0.0, ($low + $margin) - $advance, $advance - ($high - $margin))}]
        set total [expr {$total + $value}]
        if {$value > $worst_value} {
            set worst_value $value
            set worst $name
        }
    }
    return [list $total $worst $worst_value]
}

proc leaf_of {name} {
    return [sta::sta_to_db_inst [leaf_buffer [get_pins $name]]]
}

proc leaf_masters {rows} {
    set masters {}
    dict for {name row} $rows {
        dict set masters $name [[[leaf_of $name] getMaster] getName]
    }
    return $masters
}

set report [open $::env(REPORT_DIR)/7_macro_tap_trim.txt w]
set rows [tap_rows]
set best_key [list [lindex [outside $rows 0.0] 0] [lindex [outside $rows $guard] 0]]
set best_masters [leaf_masters $rows]
set start_masters $best_masters
set left {}
set stuck {}
puts $report [format "start: %.1f ps outside the limits, %.1f ps outside the guard" {*}$best_key]

for {set step 1} {$step <= $max_steps} {incr step} {
    # The worst tap outside the guard that can still step
    set choice {}
    set choice_value 0.0
    dict for {name row} $rows {
        if {[dict exists $stuck $name]} {
            continue
        }
        set advance [lindex $row 6]
        set value [expr {max(0.0, ($low + $guard) - $advance, $advance - ($high - $guard))}]
        if {$value > $choice_value} {
            set choice_value $value
            set choice $name
        }
    }
    if {$choice eq ""} {
        break
    }
    set advance [lindex [dict get $rows $choice] 6]
    set direction [expr {$advance < $low + $guard ? 1 : -1}]
    set leaf [leaf_of $choice]
    set master [[$leaf getMaster] getName]
    set index [lsearch $ladder $master]
    set next [expr {$index + $direction}]
    if {$index < 0 || $next < 0 || $next >= [llength $ladder]} {
        puts $report [format "step %2d: %-44s %6.1f ps, leaf %s, no further place on the ladder" \
                          $step $choice $advance $master]
        dict set stuck $choice 1
        continue
    }
    if {[dict exists $left $choice] && [dict get $left $choice] eq [lindex $ladder $next]} {
        puts $report [format "step %2d: %-44s %6.1f ps, leaf %s, would step back to %s" \
                          $step $choice $advance $master [lindex $ladder $next]]
        dict set stuck $choice 1
        continue
    }
    dict set left $choice $master
    $leaf swapMaster [[ord::get_db] findMaster [lindex $ladder $next]]
    detailed_placement
    estimate_parasitics -placement
    set rows [tap_rows]
    set key [list [lindex [outside $rows 0.0] 0] [lindex [outside $rows $guard] 0]]
    puts $report [format "step %2d: %-44s %6.1f to %6.1f ps, leaf %s to %s; %.1f ps outside the limits, %.1f outside the guard" \
                      $step $choice $advance [lindex [dict get $rows $choice] 6] $master [lindex $ladder $next] {*}$key]
    if {[lindex $key 0] < [lindex $best_key 0] - 0.05 || \
            ([lindex $key 0] <= [lindex $best_key 0] + 0.05 && [lindex $key 1] < [lindex $best_key 1] - 0.05)} {
        set best_key $key
        set best_masters [leaf_masters $rows]
    }
}

# Back to the best state
set trimmed 0
dict for {name master} $best_masters {
    set leaf [leaf_of $name]
    if {[[$leaf getMaster] getName] ne $master} {
        $leaf swapMaster [[ord::get_db] findMaster $master]
    }
    if {[dict get $start_masters $name] ne $master} {
        puts $report [format "%-44s leaf %s to %s" $name [dict get $start_masters $name] $master]
        incr trimmed
    }
}
detailed_placement
estimate_parasitics -placement
set rows [tap_rows]
puts $report [format "kept: %.1f ps outside the limits, %.1f ps outside the guard" \
                  [lindex [outside $rows 0.0] 0] [lindex [outside $rows $guard] 0]]
puts $report "macro taps trimmed: $trimmed"
close $report
write_db $::env(OUT)
