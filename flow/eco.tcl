# -----------------------------------------------------------------------------
# eco.tcl : timing fixes on the routed block, rerouting changed nets
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/hold_share.tcl
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

if {[file normalize $::env(OUT)] eq [file normalize $::env(IN)]} {
    error "the ECO database must not replace its input $::env(IN)"
}

# =============================================================================
# Extracted parasitics
# =============================================================================

read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)
set summary [open $report_dir/eco.txt w]
puts $summary [format "routed:    worst setup slack %7.1f ps, worst hold slack %7.1f ps" \
                   [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
flush $summary

# =============================================================================
# Wire shapes
# =============================================================================

source scripts/wire_shapes.tcl

proc wire_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set shapes [wire_shapes $net]
        dict set signatures [$net getName] [list [llength $shapes] [zlib crc32 [join $shapes \n]]]
    }
    return $signatures
}

set signatures_before [wire_signatures $block]

# =============================================================================
# Edits
# =============================================================================

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}

proc net_connections {block} {
    set connections {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        dict set connections [$net getName] [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
    }
    return $connections
}

# Fill comes out before the edits and goes back before detailed routing, since the decap cells carry M1
# obstructions that the router must see. With every unchanged cell locked, the gaps and so the fill stay
# as they were except around the edits (without edits, R4 was filled again cell for cell, run C1).
remove_fillers
global_route -start_incremental
set before [cell_states $block]
set connections_before [net_connections $block]

# ECO_LOAD_PINS names pins that each get one delay buffer ahead of them, and a pin named twice gets two
# in series. Names are patterns that must match one pin each ('?' stands for a bracket or '$' on the make
# line). Without pins, the stage repairs setup and then hold with the given margins.
set load_pins [expr {[info exists ::env(ECO_LOAD_PINS)] ? $::env(ECO_LOAD_PINS) : ""}]
# ECO_RESIZE names cells with the master that each takes, as instance:master pairs.
set resizes [expr {[info exists ::env(ECO_RESIZE)] ? $::env(ECO_RESIZE) : ""}]
foreach pair $resizes {
    lassign [split $pair :] name master
    if {[llength [get_cells -quiet $name]] != 1 || [llength [get_lib_cells -quiet */$master]] == 0} {
        error "ECO resize $pair names no single cell or no master"
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}
if {[llength $resizes]} {
    puts $summary "resized:   [llength $resizes] cells"
}
set setup_margin_ps [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 2.0}]
set hold_margin_ps  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 2.0}]
if {[llength $load_pins]} {
    set step 0
    foreach name $load_pins {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "ECO pin $name matches [llength $pin] pins"
        }
        set buffer eco_hold_$step
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name $buffer -net_name ${buffer}_net
        incr step
    }
    puts $summary "edits:     $step delay buffers on [llength [lsort -unique $load_pins]] pins"
} else {
    # Setup repair only sizes and swaps, since its buffering moves build their trees from global routes,
    # which the routed database does not hold for every pin (RSZ-0074).
    repair_timing -setup -setup_margin $setup_margin_ps -sequence sizeup,swap,vt_swap -verbose
    repair_timing -hold -hold_margin $hold_margin_ps -verbose
    puts $summary "edits:     repair with $setup_margin_ps ps setup and $hold_margin_ps ps hold margin"
}

# =============================================================================
# Legalization of new and resized cells
# =============================================================================

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# =============================================================================
# Changed nets
# =============================================================================

# The global router takes the wires off the nets that it sees change. Every net on a new, resized or moved
# cell, and every net whose pins changed (such as by a pin swap), loses its wires here as well, so that no
# net is left with wires to a pin that has moved.
set changed_cells 0
set changed_nets {}
dict for {name pins} [net_connections $block] {
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
        dict set changed_nets $name [$block findNet $name]
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set changed_nets [$net getName] $net
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

proc wired_net_count {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}

puts $summary "changed:   $changed_cells cells new, resized or moved, [dict size $changed_nets] nets on them or with other pins"
flush $summary

# =============================================================================
# Fill and global routing of the changed nets
# =============================================================================

filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $report_dir/eco_check_placement.txt

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
set signal_nets [llength [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : $net}}]]
puts $summary "wired:     [wired_net_count $block] of $signal_nets signal nets keep their wires into detailed routing"
flush $summary

# =============================================================================
# Detailed routing of the unwired nets
# =============================================================================

# The router keeps the wires of every wired net in its first passes, but in a session of its own it finds
# spacing faults that the route stage had accepted, at pin vias of clock nets with the tree's double-spacing
# rule beside the rails, and from its fourth pass on rips up the nets around them. On a unit routed alone these
# were 45 faults and 26 nets rerouted with no edit at all (run E5), and on the block E4 met 3,611 after its
# first pass. The rules therefore come off the wired nets while the router runs and go back after it, so that
# the kept wires are judged by the default rule. Routing stops after pass 16 (ECO_ROUTE_END_ITERATION).
set end_iteration [expr {[info exists ::env(ECO_ROUTE_END_ITERATION)] ? $::env(ECO_ROUTE_END_ITERATION) : 16}]
set rules_off {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        dict set rules_off $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}
puts $summary "rules:     non-default rule off [dict size $rules_off] wired nets while routing"
flush $summary
set_thread_count $::env(ROUTE_THREADS)
set route_start [clock seconds]
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $end_iteration -verbose 1
dict for {net rule} $rules_off {
    $net setNonDefaultRule $rule
}
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set channel [open $report_dir/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts $summary "route:     [expr {[clock seconds] - $route_start}] s, passes 0 to $end_iteration at most, $violations violations"
global_connect

write_db $::env(OUT)
write_def $::env(DEF)

# =============================================================================
# Wiring comparison
# =============================================================================

set signatures_after [wire_signatures $block]
set kept 0
set added 0
set rerouted 0
set disturbed {}
set unwired {}
dict for {name signature} $signatures_after {
    if {[lindex $signature 0] == 0 && [dict exists $signatures_before $name]
        && [lindex [dict get $signatures_before $name] 0] > 0} {
        lappend unwired $name
    } elseif {![dict exists $signatures_before $name]} {
        incr added
    } elseif {[dict get $signatures_before $name] eq $signature} {
        incr kept
    } elseif {[dict exists $changed_nets $name]} {
        incr rerouted
    } else {
        lappend disturbed $name
    }
}
puts $summary "wiring:    [dict size $signatures_after] signal nets, $kept with unchanged shapes, $added new,\
               $rerouted changed nets rerouted, [llength $disturbed] other nets with new shapes,\
               [llength $unwired] left without wires"
foreach name [lrange $disturbed 0 19] {
    puts $summary "  other net with new shapes: $name"
}
foreach name [lrange $unwired 0 19] {
    puts $summary "  net without wires: $name"
}
flush $summary

# =============================================================================
# Timing after the change
# =============================================================================

# The kit has one set of extraction rules, so both corners read the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUT)].spef
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
puts $summary [format "after ECO: worst setup slack %7.1f ps, worst hold slack %7.1f ps" \
                   [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
write_hold_summary $report_dir/eco_hold.txt hold

# The routed input may carry violations of its own, which the ECO is not asked to clear.
if {[llength $unwired] || $violations > $::env(ROUTED_VIOLATIONS)} {
    error "[llength $unwired] nets without wires and $violations routing violations after the ECO\
           against $::env(ROUTED_VIOLATIONS) before"
}
