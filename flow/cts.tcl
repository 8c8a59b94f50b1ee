# -----------------------------------------------------------------------------
# cts.tcl : clock trees, macro clock taps and timing repair
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN)
# The SDC reuses the name macro_masters for its derate list.
set macro_names $macro_masters
source $::env(FLOW_DIR)/timing.tcl
source scripts/clock_arrivals.tcl
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# =============================================================================
# Settings
# =============================================================================

# BUFx12 trunks on M5 keep the slow-corner insertion near 300 ps; BUFx4 and BUFx8 let the leaf clusters take
# smaller drivers, and BUFx16f drives the root's long run to the first branch. The tree takes SLVT buffers: at SS
# they cut each level's delay by about a sixth, and with it the insertion and the spread that grows with it.
set clock_vt_tag           SL
set clock_root_buffer      BUFx16f_ASAP7_75t_$clock_vt_tag
set clock_buffers          [lmap drive {4 8 12} {format BUFx%d_ASAP7_75t_%s $drive $clock_vt_tag}]
# Each macro is clocked ahead of the registers that launch into it, which helps hold at its inputs and costs their
# setup. Each clock pin's advance is the worst slack of its own data pins with ideal clocks less the input reserve,
# at least the window inside the limits of macro_taps.tcl, so that a tap within the window of its target is within
# the limits. In run S2 the routed tree and wires
# took about 120 ps beyond the advance from the worst macro input (u_cha/u_shadow/u_data3, 94 ps with ideal
# clocks, -62 ps routed). The reserve takes 80 ps of it, since the regional clock gates narrow the register spread
# that made most of the rest. The upper limit leaves the register spread 55 ps of the 80 ps skew budget.
set macro_input_reserve    80.0
set macro_advance_window   5.0
# The rounds keep each advance this far inside the limits, since repair and legalization move it a little later.
set macro_advance_guard    1.5
# Each leaf buffer sits at its macro pin, so the long wire is on the tree net. Placed at the tree net's driver,
# one left a 196 um leaf wire and 476 ps of slew at a tag macro in a trial. Macro leaves are BUFx4 or larger,
# since a BUFx2 gave 103 ps of slew at SS into a 25 fF clock pin (run R6).
set macro_leaf_reach_um    100.0
set macro_leaf_sizes       [lmap drive {4 5 6f 8 12f} {format BUFx%s_ASAP7_75t_%s $drive $clock_vt_tag}]
# Delay from a tree net's loads to the macro pin, before the rounds measure it (run R6: 50 to 80 ps), and the
# step of a delay cell
set macro_tap_delay        {60.0 0.1 18.0}
# A tap that arrives early on every near net takes up to two delay cells ahead of its leaf.
set macro_tap_delay_cells  2
set tap_delay_serial       0
set macro_tap_rounds       6
set macro_tap_trials       3
# Register leaf buffers that balancing may resize
set leaf_sizes             [lmap drive {2 3 4 5 6f 8 12f} {format BUFx%s_ASAP7_75t_%s $drive $clock_vt_tag}]
# A leaf buffer or clock gate whose registers arrive more than the threshold from their domain's mean is moved,
# within reach of its clock pin, correcting a share of its error each round; below resize_below a leaf buffer is
# resized instead. The wire cost is a rough slow-corner figure for choosing between taps at different distances,
# and a net takes at most net_loads new loads a round, so that its own delay stays near the estimate.
set balance_rounds         [expr {[info exists ::env(CLOCK_BALANCE_ROUNDS)] && $::env(CLOCK_BALANCE_ROUNDS) ne "" ? $::env(CLOCK_BALANCE_ROUNDS) : 4}]
# An early unit takes a delay cell only when it is early by delay_error or more (0 in release 1.3's outline, the
# delay of one cell on the compact outline's tree; flow/outline/*.mk).
set balance_delay_error    [expr {[info exists ::env(CLOCK_BALANCE_DELAY_ERROR)] && $::env(CLOCK_BALANCE_DELAY_ERROR) ne "" ? $::env(CLOCK_BALANCE_DELAY_ERROR) : 0.0}]
set balance_settings       [list threshold 8.0 resize_below 14.0 damping 0.7 reach_um 30.0 wire_ps_per_um 0.12 net_loads 2 \
                                delay_cell BUFx2_ASAP7_75t_SL parasitics placement delay_error $balance_delay_error]
# Clock gates are cloned by region above these registers or this span of registers, so that no gated subtree
# crosses a macro (flow/clock_gates.tcl).
set gate_region_sinks      [expr {[info exists ::env(GATE_REGION_SINKS)] ? $::env(GATE_REGION_SINKS) : 64}]
set gate_region_span_um    [expr {[info exists ::env(GATE_REGION_SPAN)] ? $::env(GATE_REGION_SPAN) : 30.0}]
set hold_margin_ps         10.0
set setup_margin_ps        20.0
# Repair names its hold buffers hold<N>, inside the driver's hierarchy where it has one.
set hold_buffer_prefix     hold

# =============================================================================
# Macro clock advance
# =============================================================================

# Unconstrained pins report a slack far beyond the period and are passed over. The output slack is reported
# only, since every macro output has several hundred ps to spare.
proc worst_slack {pins} {
    set worst 1e6
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && abs($slack) < 1e6} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

source $::env(FLOW_DIR)/macro_taps.tcl
estimate_parasitics -placement
set macro_advance {}
set advance_report [open $report_dir/7_macro_advance.txt w]
puts $advance_report [format "%-44s %10s %10s %10s" pin input_ps output_ps advance_ps]
lassign $macro_advance_limits low high
foreach pin [macro_clock_pins $macro_names] {
    set input_slack  [worst_slack [macro_data_pins $pin]]
    set output_slack [worst_slack [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]]
    set advance [expr {min($high - $macro_advance_window, max($low + $macro_advance_window, $input_slack - $macro_input_reserve))}]
    dict set macro_advance [get_full_name $pin] $advance
    puts $advance_report [format "%-44s %10.1f %10.1f %10.1f" [get_full_name $pin] $input_slack $output_slack $advance]
}
close $advance_report

# =============================================================================
# Macro clock pins off the tree
# =============================================================================

# Left on the nets, the macros would go onto one macro tree clocked well ahead of the registers, so their pins
# are taken off here and each gets its own leaf buffer on the register tree once it is built.
set macro_taps {}
foreach master $macro_names {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name==$master"] {
        foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
            if {![get_property $pin is_clock]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set clock [get_full_name [get_property $pin clocks]]
            lappend macro_taps [dict create pin $pin iterm $iterm root [get_nets -of_objects $pin] clock $clock]
            $iterm disconnect
        }
    }
}
puts [format "Macro clock pins taken off the tree: %d" [llength $macro_taps]]

# =============================================================================
# Clock gates by region
# =============================================================================

source $::env(FLOW_DIR)/clock_gates.tcl
set gates_report [open $report_dir/7_clock_gates.txt w]
puts $gates_report [join [split_clock_gates $gate_region_sinks $gate_region_span_um] \n]
close $gates_report
detailed_placement
estimate_parasitics -placement

# A clone shares its gate's enable net, which then runs to every region, so the enable slew is repaired here
# (run S3: 99 enable pins up to 0.637 ns at SS).
repair_design
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Test pin trees
# =============================================================================

# The clones above joined the scan_en and test_mode nets where they landed, so both trees are built again here.
source $::env(FLOW_DIR)/test_nets.tcl
build_test_trees {scan_en test_mode} \
    {{BUFx4_ASAP7_75t_L 24 30.0} {BUFx8_ASAP7_75t_L 12 60.0} {BUFx12f_ASAP7_75t_L 8 120.0} {BUFx16f_ASAP7_75t_L 6 200.0}} \
    BUFx12f_ASAP7_75t_L 60.0 256.0 $report_dir/7_test_trees.txt
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Clock trees
# =============================================================================

repair_clock_inverters
# Dummy loads are left out, because the builder stops on its SLVT inverter choice (CTS-0118, no physical master).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# =============================================================================
# Leaf buffers beside their registers
# =============================================================================

# A leaf cluster whose centre falls on a macro has its buffer legalized into the next channel (run R2: 45 um from
# its flip-flops). Such a buffer is moved onto the register nearest the centre of its sinks and legalized there.
# The builder names its buffers clkbuf_<n>.
set leaf_reach_um 20.0
set leaf_moves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {$sink ne $inst && ![string match BUF* [[$sink getMaster] getName]]} {
            lappend sinks $sink
        }
    }
    if {![llength $sinks]} {
        continue
    }
    lassign [$inst getLocation] x y
    set reach 0
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [$sink getLocation] sink_x sink_y
        set reach [expr {max($reach, abs($sink_x - $x) + abs($sink_y - $y))}]
        incr sum_x $sink_x
        incr sum_y $sink_y
    }
    if {$reach <= $leaf_reach_um * $dbu} {
        continue
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    set nearest [lindex [lsort -real -index 0 [lmap sink $sinks {
        lassign [$sink getLocation] sink_x sink_y
        list [expr {abs($sink_x - $centre_x) + abs($sink_y - $centre_y)}] $sink
    }]] 0 1]
    $inst setLocation {*}[$nearest getLocation]
    incr leaf_moves
}
detailed_placement
puts [format "Leaf buffers moved beside their registers: %d" $leaf_moves]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
# report_clock_skew aborts on this database (sta::ClkSkews::reportClkSkew), so the spread is written from the
# arrivals themselves.
proc write_spread {file label mode} {
    global macro_names
    set channel [open $file $mode]
    puts $channel [join [clock_spread_lines [clock_arrivals $macro_names] $label] \n]
    close $channel
}
write_spread $report_dir/7_skew_registers.txt tree w

# =============================================================================
# Register tree balancing
# =============================================================================

# The database with the built tree, from which balancing can be tried again
write_db [file rootname $::env(OUT)]_tree.odb
source $::env(FLOW_DIR)/clock_balance.tcl
balance_clocks {core_clk cha_clk chb_clk ring_clk} $balance_rounds $balance_settings $report_dir/7_balance.txt
write_spread $report_dir/7_skew_registers.txt balanced a
write_db [file rootname $::env(OUT)]_balanced.odb

# =============================================================================
# Macro leaf buffers
# =============================================================================

# Nets of the register tree below a root net, each with the arrival at the tree buffers that it drives. The walk
# goes by timing objects, since names with escaped brackets do not survive a round trip through a pattern.
# Nets driven by a balancing delay cell are walked but not offered, since a tap there hangs on a weak cell.
proc tree_nets {root} {
    global balance_settings
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        set offered [expr {$driver eq "" || [get_property [get_cells -of_objects $driver] ref_name] ne [dict get $balance_settings delay_cell]}]
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $load]
            if {![is_clock_buffer $cell]} {
                continue
            }
            set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
            if {$output eq ""} {
                continue
            }
            if {$offered} {
                lassign [[sta::sta_to_db_inst $cell] getLocation] x y
                lappend found [list [sta::sta_to_db_net $net] [late_arrival $load] $x $y]
            }
            lappend queue $output
        }
    }
    return $found
}

# The walks of a round, kept until the next estimate
set ::tree_walks {}
proc round_tree_nets {root} {
    if {![dict exists $::tree_walks $root]} {
        dict set ::tree_walks $root [tree_nets $root]
    }
    return [dict get $::tree_walks $root]
}

# Tree nets within reach of the pin with a number of delay cells ahead of the leaf, best first by predicted error
# against the target. The delay from a net's loads to the macro pin grows with the wire to the tap, as offset plus
# slope times distance, and each delay cell adds its step.
proc ranked_tree_nets {tap model} {
    global dbu macro_leaf_reach_um macro_tap_delay_cells
    lassign $model offset slope step
    lassign [dict get $tap pin_location] x y
    set target [expr {[dict get $tap reference] - [dict get $tap advance]}]
    set nearest {}
    foreach candidate [round_tree_nets [dict get $tap root]] {
        lassign $candidate net arrival net_x net_y
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
        if {$distance > $macro_leaf_reach_um} {
            continue
        }
        if {![dict exists $nearest $net] || $distance < [lindex [dict get $nearest $net] 0]} {
            dict set nearest $net [list $distance $arrival]
        }
    }
    set ranked {}
    dict for {net entry} $nearest {
        lassign $entry distance arrival
        for {set count 0} {$count <= $macro_tap_delay_cells} {incr count} {
            set error [expr {$target - ($arrival + $offset + $slope * $distance + $count * $step)}]
            lappend ranked [list [expr {abs($error) + 0.1 * $distance + 2.0 * $count}] $net $distance $count]
        }
    }
    return [lmap item [lsort -real -index 0 $ranked] {lrange $item 1 end}]
}

# Advance and error of every tap on the current estimate
proc measure_taps {taps} {
    set measured {}
    foreach tap $taps {
        set reference [mean [lmap pin [dict get $tap drivers] {late_arrival $pin}]]
        set arrival [late_arrival [dict get $tap pin]]
        set advance [expr {$reference - $arrival}]
        lappend measured [list $reference $arrival $advance [expr {$advance - [dict get $tap advance]}]]
    }
    return $measured
}

# Distance from the pin to the nearest tree buffer on the net, and the arrival there, or {} off the tree
proc tap_net_entry {tap net} {
    global dbu
    lassign [dict get $tap pin_location] x y
    set best {}
    foreach candidate [round_tree_nets [dict get $tap root]] {
        lassign $candidate candidate_net arrival net_x net_y
        if {$candidate_net ne $net} {
            continue
        }
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $arrival]
        }
    }
    return $best
}

# A tap outside the limits costs more than any error within them, and a long tap wire costs a little.
proc tap_cost {advance error distance} {
    global macro_advance_limits macro_advance_guard
    lassign $macro_advance_limits low high
    set low  [expr {$low + $macro_advance_guard}]
    set high [expr {$high - $macro_advance_guard}]
    set outside [expr {$advance < $low ? $low - $advance : ($advance > $high ? $advance - $high : 0.0)}]
    return [expr {abs($error) + 10.0 * $outside + 0.02 * $distance}]
}

proc on_target {advance error} {
    global macro_advance_limits macro_advance_window macro_advance_guard
    lassign $macro_advance_limits low high
    return [expr {abs($error) <= $macro_advance_window && $advance >= $low + $macro_advance_guard \
                      && $advance <= $high - $macro_advance_guard}]
}

# A tap is its delay cells, head first from the tree net, and the leaf buffer at the pin.
proc tap_net {tap} {
    set delays [dict get $tap delays]
    set head [expr {[llength $delays] ? [lindex $delays 0] : [dict get $tap buffer]}]
    return [[$head findITerm A] getNet]
}

# Puts each listed tap on its net with its number of delay cells. Cells go in only on a fresh estimate, since the
# estimator stops on a buffer inserted after other edits (EST-0104), so every edit is made first.
proc set_taps {choices} {
    global placed_taps balance_settings
    set inserts {}
    foreach {index net count} $choices {
        set tap [lindex $placed_taps $index]
        set delays [dict get $tap delays]
        if {[llength $delays] == $count} {
            set head [expr {$count ? [lindex $delays 0] : [dict get $tap buffer]}]
            set input [$head findITerm A]
            if {[$input getNet] ne $net} {
                $input disconnect
                $input connect $net
            }
            continue
        }
        set leaf_input [[dict get $tap buffer] findITerm A]
        set inner [lmap delay $delays {[$delay findITerm Y] getNet}]
        $leaf_input disconnect
        foreach delay $delays {
            odb::dbInst_destroy $delay
        }
        foreach inner_net $inner {
            if {$inner_net ne "NULL"} {
                odb::dbNet_destroy $inner_net
            }
        }
        $leaf_input connect $net
        dict set tap delays {}
        lset placed_taps $index $tap
        if {$count} {
            lappend inserts $index $count
        }
    }
    estimate_parasitics -placement
    foreach {index count} $inserts {
        set tap [lindex $placed_taps $index]
        set leaf_pin [get_pins -of_objects [leaf_buffer [dict get $tap pin]] -filter "direction==input"]
        set delays {}
        for {set cell 0} {$cell < $count} {incr cell} {
            set name [format "%s_delay%d" [lindex [split [[dict get $tap buffer] getName] /] end] [incr ::tap_delay_serial]]
            insert_buffer -buffer_cell [dict get $balance_settings delay_cell] -load_pins $leaf_pin \
                -buffer_name $name -net_name ${name}_net -location [dict get $tap location]
            lappend delays [sta::sta_to_db_inst [leaf_buffer $leaf_pin]]
        }
        dict set tap delays $delays
        lset placed_taps $index $tap
    }
    if {[llength $inserts]} {
        estimate_parasitics -placement
    }
}

set placed_taps {}
foreach tap $macro_taps {
    set pin_name [get_full_name [dict get $tap pin]]
    set drivers [macro_drivers $tap]
    if {![llength $drivers]} {
        error "$pin_name has no launching register on [dict get $tap clock]"
    }
    set iterm [dict get $tap iterm]
    set box [$iterm getBBox]
    dict set tap advance [dict get $macro_advance $pin_name]
    dict set tap drivers $drivers
    dict set tap reference [mean [lmap pin $drivers {late_arrival $pin}]]
    dict set tap location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    dict set tap pin_location [list [$box xMin] [$box yMin]]
    dict set tap delays {}
    dict set tap net [lindex [lsearch -all -inline -index 2 [ranked_tree_nets $tap $macro_tap_delay] 0] 0 0]
    if {[dict get $tap net] eq ""} {
        error "$pin_name has no tree net of [dict get $tap clock] within [format %.0f $macro_leaf_reach_um] um"
    }
    lappend placed_taps $tap
}

# Every choice is made before the first edit. The pins join their tree nets by database edits, so the estimate
# is made again before the buffers go in.
foreach tap $placed_taps {
    [dict get $tap iterm] connect [dict get $tap net]
}
estimate_parasitics -placement
set index 0
foreach tap $placed_taps {
    set name clock_macro_$index
    insert_buffer -buffer_cell [lindex $macro_leaf_sizes 0] -load_pins [dict get $tap pin] \
        -buffer_name $name -net_name ${name}_net -location [dict get $tap location]
    dict set tap buffer [sta::sta_to_db_inst [leaf_buffer [dict get $tap pin]]]
    odb::dbDoubleProperty_create [dict get $tap buffer] macro_advance_ps [dict get $tap advance]
    lset placed_taps $index $tap
    incr index
}

# Each round measures every tap. A tap off its target is tried on the best few tree nets and delay cell counts of
# the delay model, which is fitted to the taps as they stand, all taps at once, and keeps the choice that measured
# best. Its leaf size is then chosen by timing each size in turn. The last round only measures.
set tap_log [open $report_dir/7_macro_tap_rounds.txt w]
set model $macro_tap_delay
for {set round 0} {$round <= $macro_tap_rounds} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set ::tree_walks {}
    set measured [measure_taps $placed_taps]

    # Delay model from the taps as placed
    set points {}
    set entries {}
    foreach tap $placed_taps values $measured {
        set entry [tap_net_entry $tap [tap_net $tap]]
        lappend entries $entry
        if {[llength $entry]} {
            lappend points [list [lindex $entry 0] [expr {[lindex $values 1] - [lindex $entry 1]}] \
                                [llength [dict get $tap delays]]]
        }
    }
    set direct [lsearch -all -inline -index 2 $points 0]
    if {[llength $direct] >= 4} {
        set count [llength $direct]
        set sum_x  [tcl::mathop::+ {*}[lmap point $direct {lindex $point 0}]]
        set sum_y  [tcl::mathop::+ {*}[lmap point $direct {lindex $point 1}]]
        set sum_xx [tcl::mathop::+ {*}[lmap point $direct {expr {[lindex $point 0] ** 2}}]]
        set sum_xy [tcl::mathop::+ {*}[lmap point $direct {expr {[lindex $point 0] * [lindex $point 1]}}]]
        set spread [expr {$count * $sum_xx - $sum_x ** 2}]
        if {$spread > 1e-6} {
            set slope [expr {max(0.0, ($count * $sum_xy - $sum_x * $sum_y) / $spread)}]
            lset model 0 [expr {($sum_y - $slope * $sum_x) / $count}]
            lset model 1 $slope
        }
    }
    set steps {}
    foreach point $points {
        lassign $point distance delay count
        if {$count} {
            lappend steps [expr {($delay - [lindex $model 0] - [lindex $model 1] * $distance) / $count}]
        }
    }
    if {[llength $steps]} {
        lset model 2 [expr {max(5.0, [mean $steps])}]
    }

    set off {}
    for {set index 0} {$index < [llength $placed_taps]} {incr index} {
        lassign [lindex $measured $index] reference arrival advance error
        set tap [lindex $placed_taps $index]
        dict set tap reference $reference
        lset placed_taps $index $tap
        if {![on_target $advance $error]} {
            lappend off $index
        }
    }
    puts $tap_log [format "round %d: %d of %d taps off target, delay model %.1f ps + %.3f ps/um + %.1f ps a delay cell" \
                       $round [llength $off] [llength $placed_taps] {*}$model]
    flush $tap_log
    if {![llength $off] || $round == $macro_tap_rounds} {
        break
    }

    # Trials on the best tree nets and delay cells, every off tap at once
    set options {}
    set start {}
    foreach index $off {
        set tap [lindex $placed_taps $index]
        lassign [lindex $measured $index] reference arrival advance error
        set net [tap_net $tap]
        set count [llength [dict get $tap delays]]
        set distance [lindex [lindex $entries $index] 0]
        if {$distance eq ""} {
            set distance $macro_leaf_reach_um
        }
        set cost [tap_cost $advance $error $distance]
        dict set start $index [list $cost $net $count [[dict get $tap buffer] getMaster]]
        dict set options $index [list [list $cost $net $count]]
        set trials {}
        foreach choice [ranked_tree_nets $tap $model] {
            if {[lindex $choice 0] ne $net || [lindex $choice 2] != $count} {
                lappend trials $choice
            }
            if {[llength $trials] == $macro_tap_trials} {
                break
            }
        }
        dict set tap trials $trials
        lset placed_taps $index $tap
    }
    for {set trial 0} {$trial < $macro_tap_trials} {incr trial} {
        set tried {}
        set choices {}
        foreach index $off {
            set choice [lindex [dict get [lindex $placed_taps $index] trials] $trial]
            if {[llength $choice]} {
                lassign $choice net distance count
                lappend choices $index $net $count
                lappend tried $index
            }
        }
        if {![llength $tried]} {
            break
        }
        set_taps $choices
        set trial_measured [measure_taps $placed_taps]
        foreach index $tried {
            lassign [lindex [dict get [lindex $placed_taps $index] trials] $trial] net distance count
            lassign [lindex $trial_measured $index] reference arrival advance error
            dict lappend options $index [list [tap_cost $advance $error $distance] $net $count]
        }
    }
    set choices {}
    foreach index $off {
        lassign [lindex [lsort -real -index 0 [dict get $options $index]] 0] cost net count
        lappend choices $index $net $count
    }
    set_taps $choices

    # Leaf size by timing each size
    foreach index $off {
        set tap [lindex $placed_taps $index]
        set leaf [leaf_buffer [dict get $tap pin]]
        set best ""
        foreach size $macro_leaf_sizes {
            replace_cell $leaf $size
            lassign [lindex [measure_taps [list $tap]] 0] reference arrival advance error
            set cost [tap_cost $advance $error 0.0]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $size]
            }
        }
        replace_cell $leaf [lindex $best 1]
    }

    # The choices were timed apart, so a tap that ends worse than it began, with the others moved, goes back.
    set ended [measure_taps $placed_taps]
    set choices {}
    foreach index $off {
        lassign [dict get $start $index] cost net count master
        lassign [lindex $ended $index] reference arrival advance error
        set tap [lindex $placed_taps $index]
        set entry [tap_net_entry $tap [tap_net $tap]]
        set distance [expr {[llength $entry] ? [lindex $entry 0] : $macro_leaf_reach_um}]
        if {[tap_cost $advance $error $distance] > $cost + 0.5} {
            lappend choices $index $net $count
            replace_cell [leaf_buffer [dict get $tap pin]] [$master getName]
        }
    }
    if {[llength $choices]} {
        set_taps $choices
    }
    puts $tap_log [format "round %d: %d taps moved, %d of them back" $round [llength $off] [expr {[llength $choices] / 3}]]
}
detailed_placement
estimate_parasitics -placement

# Every macro pin against its registers and its target after the rounds. A tap that the rounds leave outside its
# limits is not judged here: the repairs below move its registers again, and the taps stage steps the leaf of
# every tap outside its limits (flow/macro_tap_trim.tcl) before the tap report judges every tap on the database
# that it writes (tap_report.tcl), which stops the flow on a tap still outside.
lassign [macro_advance_table $macro_names] rows faults
write_macro_advance_table $tap_log $rows $macro_advance_window
foreach fault $faults {
    puts $tap_log "OUTSIDE $fault, left to the taps stage"
}
close $tap_log
write_spread $report_dir/7_skew_registers.txt taps a
if {[llength $faults]} {
    puts "macro taps outside their limits after the rounds, left to the taps stage: [join $faults {; }]"
}

# A trial of the tree alone stops here, before timing repair.
if {[info exists ::env(TREE_ONLY)] && $::env(TREE_ONLY) eq "1"} {
    write_db $::env(OUT)
    exit
}

# =============================================================================
# Scan order by clock leaf
# =============================================================================

source $::env(FLOW_DIR)/scan_reorder.tcl
reorder_scan_chains $report_dir/7_scan_reorder.txt

# =============================================================================
# Constraints with the built tree
# =============================================================================

set ::clock_tree_built 1
read_mode_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# =============================================================================
# Timing repair
# =============================================================================

set setup_arguments {}
if {[info exists ::env(SETUP_REPAIR_ITERATIONS)] && $::env(SETUP_REPAIR_ITERATIONS) ne ""} {
    lappend setup_arguments -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
}
repair_timing -setup -setup_margin $setup_margin_ps -verbose {*}$setup_arguments
repair_timing -hold -hold_margin $hold_margin_ps -verbose
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/7_check_placement.txt
estimate_parasitics -placement

# =============================================================================
# Reports
# =============================================================================

source $::env(FLOW_DIR)/hold_share.tcl
write_hold_summary $report_dir/7_cts_func.txt $hold_buffer_prefix

write_spread $report_dir/7_skew_registers.txt repaired a
report_cts -out_file $report_dir/7_cts_tree.txt

write_db $::env(OUT)
