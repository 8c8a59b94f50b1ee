# -----------------------------------------------------------------------------
# macro_tap_trim.tcl : macro taps brought back inside their advance limits after the tree stage's repairs
# -----------------------------------------------------------------------------

# The tree stage sets each macro tap in rounds, then repairs setup and hold, and the repairs move the launching
# registers' arrival. A tap that the rounds left near a limit can end outside it: in the compact outline's tree
# stage the registers of two taps came 2.4 and 2.7 ps earlier, and the taps ended at 9.9 and 8.4 ps against
# the 10 ps floor. Each tap outside its limits, or within the guard of one, steps its leaf buffer one drive
# size at a time, up for a tap that is too late and down for one that is too early, until it lies inside;
# the leaf drives its macro pin alone, so no register moves. The tap report then judges every tap.

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN)
set macro_names $macro_masters
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/macro_taps.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree stage's macro leaf sizes and guard (flow/cts.tcl)
set leaf_sizes [lmap drive {4 5 6f 8 12f} {format BUFx%s_ASAP7_75t_SL $drive}]
set guard 1.5
lassign $macro_advance_limits low high

proc tap_rows {} {
    global macro_names
    set found {}
    foreach row [lindex [macro_advance_table $macro_names] 0] {
        dict set found [lindex $row 0] $row
    }
    return $found
}

set report [open $::env(REPORT_DIR)/7_macro_tap_trim.txt w]
set trimmed 0
set rows [tap_rows]
dict for {name row} $rows {
    set advance [lindex $row 6]
    if {$advance >= $low + $guard && $advance <= $high - $guard} {
        continue
    }
    set step [expr {$advance < $low + $guard ? 1 : -1}]
    set leaf [sta::sta_to_db_inst [leaf_buffer [get_pins $name]]]
    set start [[$leaf getMaster] getName]
    set index [lsearch $leaf_sizes $start]
    if {$index < 0} {
        puts $report [format "%-44s %6.1f ps, leaf %s is not a macro leaf size, left" $name $advance $start]
        continue
    }
    set before $advance
    while {($advance < $low + $guard || $advance > $high - $guard) && $index + $step >= 0 \
               && $index + $step < [llength $leaf_sizes]} {
        incr index $step
        $leaf swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes $index]]
        estimate_parasitics -placement
        set advance [lindex [dict get [tap_rows] $name] 6]
    }
    puts $report [format "%-44s %6.1f to %6.1f ps, leaf %s to %s" $name $before $advance $start \
                      [[$leaf getMaster] getName]]
    incr trimmed
}
detailed_placement
estimate_parasitics -placement
puts $report "macro taps trimmed: $trimmed"
close $report
write_db $::env(OUT)
