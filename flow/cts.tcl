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
set macro_leaf_buffer      BUFx4_ASAP7_75t_$clock_vt_tag
# Each macro is clocked ahead of the registers that launch into it, which helps hold at its inputs and costs their
# setup. The advance is the macro's worst input slack with ideal clocks less the input reserve, within the limits,
# and its tap is held within the tolerance. In run S2 the routed tree and wires took about 120 ps beyond the
# advance from the worst macro input (u_cha/u_shadow/u_data3, 94 ps with ideal clocks, -62 ps routed). The reserve
# takes 80 ps of it, since the regional clock gates narrow the register spread that made most of the rest. The
# upper limit leaves the register spread 55 ps of the 80 ps skew budget.
set macro_advance_limits   {10.0 25.0}
set macro_input_reserve    80.0
set macro_advance_window   5.0
# Each leaf buffer sits at its macro pin, so the long wire is on the stronger tree net. Placed at the tree net's
# driver, one left a 196 um leaf wire and 476 ps of slew at a tag macro in a trial.
set macro_leaf_reach_um    100.0
set leaf_delay_ps          25.0
set leaf_sizes             [lmap drive {2 3 4 5 6f 8 12f} {format BUFx%s_ASAP7_75t_%s $drive $clock_vt_tag}]
set leaf_retap_ps          15.0
# A leaf buffer or clock gate whose registers arrive more than the threshold from their domain's mean is moved,
# within reach of its clock pin, correcting a share of its error each round; below resize_below a leaf buffer is
# resized instead. The wire cost is a rough slow-corner figure for choosing between taps at different distances,
# and a net takes at most net_loads new loads a round, so that its own delay stays near the estimate.
set balance_rounds         [expr {[info exists ::env(CLOCK_BALANCE_ROUNDS)] && $::env(CLOCK_BALANCE_ROUNDS) ne "" ? $::env(CLOCK_BALANCE_ROUNDS) : 4}]
set balance_settings       {threshold 8.0 resize_below 14.0 damping 0.7 reach_um 30.0 wire_ps_per_um 0.12 net_loads 2 delay_cell BUFx2_ASAP7_75t_SL parasitics placement}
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

estimate_parasitics -placement
set macro_advance {}
set advance_report [open $report_dir/7_macro_advance.txt w]
puts $advance_report [format "%-40s %10s %10s %10s" macro input_ps output_ps advance_ps]
foreach master $macro_names {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name==$master"] {
        set data {}
        foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
            if {![get_property $pin is_clock]} {
                lappend data $pin
            }
        }
        set input_slack  [worst_slack $data]
        set output_slack [worst_slack [get_pins -of_objects $cell -filter "direction==output"]]
        lassign $macro_advance_limits low high
        set advance [expr {min($high, max($low, $input_slack - $macro_input_reserve))}]
        dict set macro_advance [get_full_name $cell] $advance
        puts $advance_report [format "%-40s %10.1f %10.1f %10.1f" [get_full_name $cell] $input_slack $output_slack $advance]
    }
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
source $::env(FLOW_DIR)/macro_taps.tcl
balance_clocks {core_clk cha_clk chb_clk ring_clk} $balance_rounds $balance_settings $report_dir/7_balance.txt
write_spread $report_dir/7_skew_registers.txt balanced a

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

# The tree net whose arrival plus the leaf buffer's delay lands nearest the target, near nets first on a tie. Nets
# beyond the reach of the macro pin are passed over, and the nearest net stands in if none is within reach.
proc best_tree_net {candidates target leaf_delay x y} {
    global dbu macro_leaf_reach_um
    set best ""
    set nearest ""
    foreach candidate $candidates {
        lassign $candidate net arrival net_x net_y
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $net $net_x $net_y]
        }
        if {$distance > $macro_leaf_reach_um} {
            continue
        }
        set score [expr {abs($arrival + $leaf_delay - $target) + 0.1 * $distance}]
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $net $net_x $net_y]
        }
    }
    if {$best eq ""} {
        set best $nearest
    }
    return [lrange $best 1 end]
}

set placed_taps {}
foreach tap $macro_taps {
    set drivers [macro_drivers $tap]
    if {![llength $drivers]} {
        error "[get_full_name [dict get $tap pin]] has no launching register on [dict get $tap clock]"
    }
    set reference [mean [lmap pin $drivers {late_arrival $pin}]]
    set advance [dict get $macro_advance [get_full_name [get_cells -of_objects [dict get $tap pin]]]]
    dict set tap advance $advance
    set target [expr {$reference - $advance}]
    set iterm [dict get $tap iterm]
    set box [$iterm getBBox]
    set pin_x [$box xMin]
    set pin_y [$box yMin]
    set candidates [tree_nets [dict get $tap root]]
    lassign [best_tree_net $candidates $target $leaf_delay_ps $pin_x $pin_y] net net_x net_y
    dict set tap net $net
    dict set tap drivers $drivers
    dict set tap reference $reference
    dict set tap candidates $candidates
    dict set tap location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    dict set tap pin_location [list $pin_x $pin_y]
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
    insert_buffer -buffer_cell $macro_leaf_buffer -load_pins [dict get $tap pin] \
        -buffer_name $name -net_name ${name}_net -location [dict get $tap location]
    dict set tap buffer [sta::sta_to_db_inst [leaf_buffer [dict get $tap pin]]]
    odb::dbDoubleProperty_create [dict get $tap buffer] macro_advance_ps [dict get $tap advance]
    lset placed_taps $index $tap
    incr index
}

# Each round measures the advances. A leaf buffer that misses the window by less than 15 ps is resized by one step,
# one that misses by more moves to a better tree net.
for {set round 0} {$round < 8} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set missed 0
    set moves {}
    foreach tap $placed_taps {
        set reference [mean [lmap pin [dict get $tap drivers] {late_arrival $pin}]]
        set arrival [late_arrival [dict get $tap pin]]
        set advance [expr {$reference - $arrival}]
        set error [expr {$advance - [dict get $tap advance]}]
        if {abs($error) <= $macro_advance_window} {
            continue
        }
        incr missed
        set buffer [dict get $tap buffer]
        set size [lsearch $leaf_sizes [[$buffer getMaster] getName]]
        set size [expr {$error < 0 ? $size + 1 : $size - 1}]
        if {abs($error) < $leaf_retap_ps && $size >= 0 && $size < [llength $leaf_sizes]} {
            $buffer swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes $size]]
            continue
        }
        set leaf_delay [expr {$arrival - [late_arrival [get_pins -of_objects [leaf_buffer [dict get $tap pin]] \
                                                          -filter "direction==input"]]}]
        lassign [dict get $tap pin_location] x y
        lappend moves $buffer [best_tree_net [dict get $tap candidates] [expr {$reference - [dict get $tap advance]}] \
                                   $leaf_delay $x $y]
    }
    puts [format "Macro tap round %d: %d of %d advances off their target by more than %.0f ps" \
              $round $missed [llength $placed_taps] $macro_advance_window]
    if {!$missed} {
        break
    }
    foreach {buffer choice} $moves {
        lassign $choice net x y
        set input [$buffer findITerm A]
        if {$net ne [$input getNet]} {
            $input disconnect
            $input connect $net
        }
    }
}
detailed_placement
estimate_parasitics -placement

set taps_report [open $report_dir/7_macro_taps.txt w]
puts $taps_report [format "%-56s %-9s %-26s %9s %9s %8s %8s" pin clock tree_net drivers_ps macro_ps advance_ps target_ps]
foreach tap $placed_taps {
    set buffer [dict get $tap buffer]
    set reference [mean [lmap pin [dict get $tap drivers] {late_arrival $pin}]]
    set arrival [late_arrival [dict get $tap pin]]
    puts $taps_report [format "%-56s %-9s %-26s %9.1f %9.1f %8.1f %8.1f" [get_full_name [dict get $tap pin]] \
                           [dict get $tap clock] [[[$buffer findITerm A] getNet] getName] \
                           $reference $arrival [expr {$reference - $arrival}] [dict get $tap advance]]
}
close $taps_report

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
