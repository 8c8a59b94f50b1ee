# -----------------------------------------------------------------------------
# eco.tcl : functional patch and timing fixes on the routed block
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/hold_share.tcl
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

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
# State before the edits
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

set signatures_before  [wire_signatures $block]
set before             [cell_states $block]
set connections_before [net_connections $block]
global_route -start_incremental

# =============================================================================
# Functional patch
# =============================================================================

# The patch script (scripts/eco_patch.py) names every cell that it adds, connects or removes, as the
# netlist writes them. The database escapes brackets inside hierarchical names.
proc patch_find {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $object
}

proc patch_net {name} {
    set net [patch_find Net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc patch_iterm {inst_name pin} {
    set inst [patch_find Inst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
        error "patch: no pin $inst_name/$pin"
    }
    return $iterm
}

proc patch_add_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL" || [patch_find Inst $name] ne "NULL"} {
        error "patch: no master $master_name, or $name exists"
    }
    odb::dbInst_create $::block $master $name
    lappend ::patch_added $name
}

proc patch_connect {inst_name pin net_name} {
    [patch_iterm $inst_name $pin] connect [patch_net $net_name]
}

proc patch_move_pin {inst_name pin net_name} {
    set net [patch_find Net $net_name]
    if {$net eq "NULL"} {
        error "patch: no net $net_name for $inst_name/$pin"
    }
    set iterm [patch_iterm $inst_name $pin]
    $iterm disconnect
    $iterm connect $net
    incr ::patch_moved
}

# A removed cell takes with it every net that is left with no pin.
proc patch_remove_cell {name} {
    set inst [patch_find Inst $name]
    if {$inst eq "NULL"} {
        error "patch: no cell $name to remove"
    }
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            incr ::patch_nets_removed
        }
    }
    lappend ::patch_removed $name
}

set patch_added {}
set patch_removed {}
set patch_moved 0
set patch_nets_removed 0
if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
    source $::env(ECO_PATCH)
}

# New cells start at the mean of the placed cells that they connect to, taken twice over so that cells
# fed only by other new cells follow them.
for {set round 0} {$round < 3} {incr round} {
    foreach name $patch_added {
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
                    lassign [$other_inst getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                              [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach name $patch_added {
    if {[[$block findInst $name] getPlacementStatus] eq "NONE"} {
        error "patch: cell $name connects to no placed cell"
    }
}
if {[llength $patch_added] || [llength $patch_removed]} {
    puts $summary "patch:     [llength $patch_added] cells added, [llength $patch_removed] removed,\
                   $patch_moved endpoint pins moved, $patch_nets_removed nets removed"
}

# =============================================================================
# Timing edits
# =============================================================================

# ECO_LOAD_PINS names pins that each get one delay buffer ahead of them, and a pin named twice gets two
# in series. Names are patterns that must match one pin each ('?' stands for a bracket or '$' on the make
# line). ECO_RESIZE names cells with the master that each takes, as instance:master pairs.
set load_pins [expr {[info exists ::env(ECO_LOAD_PINS)] ? $::env(ECO_LOAD_PINS) : ""}]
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
if {$step} {
    puts $summary "edits:     $step delay buffers on [llength [lsort -unique $load_pins]] pins"
}

# =============================================================================
# Room for new and resized cells
# =============================================================================

proc changed_insts {block before} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
            lappend changed $inst
        }
    }
    return $changed
}

# The routed block is filled from edge to edge, so each new or resized cell takes the nearest free stretch
# of its row or a row near it, where only fill or the gap of a removed cell stands. Only the fill under it
# comes out, and every other cell stays where it is.
proc row_spaces {block} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set single {}
    set tall {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER" || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] getHeight] <= $row_height} {
            dict lappend single [$box yMin] [list [$box xMin] [$box xMax]]
        } else {
            lappend tall [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    set spaces {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set covering {}
        if {[dict exists $single [$box yMin]]} {
            foreach item [dict get $single [$box yMin]] {
                lassign $item x_min x_max
                if {$x_max > [$box xMin] && $x_min < [$box xMax]} {
                    lappend covering $item
                }
            }
        }
        foreach item $tall {
            lassign $item x_min x_max y_min y_max
            if {$y_min < [$box yMax] && $y_max > [$box yMin] && $x_max > [$box xMin] && $x_min < [$box xMax]} {
                lappend covering [list $x_min $x_max]
            }
        }
        set free {}
        set start [$box xMin]
        foreach item [lsort -integer -index 0 $covering] {
            lassign $item x_min x_max
            if {$x_min > $start} {
                lappend free [list $start $x_min]
            }
            set start [expr {max($start, $x_max)}]
        }
        if {$start < [$box xMax]} {
            lappend free [list $start [$box xMax]]
        }
        lappend spaces [list $row [$box yMin] $free]
    }
    return $spaces
}

proc place_in_space {inst spaces_name fill_by_row} {
    upvar $spaces_name spaces
    lassign [$inst getLocation] target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    set index 0
    foreach entry $spaces {
        lassign $entry row y free
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        if {abs($y - $target_y) > 6 * [[$row getSite] getHeight]} {
            incr index
            continue
        }
        set space_index 0
        foreach space $free {
            lassign $space x_min x_max
            set first [expr {$origin + (($x_min - $origin + $site - 1) / $site) * $site}]
            set last [expr {$origin + (($x_max - $width - $origin) / $site) * $site}]
            if {$last >= $first} {
                set x [expr {$origin + (($target_x - $origin) / $site) * $site}]
                set x [expr {min(max($x, $first), $last)}]
                set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $index $space_index $x $y [$row getOrient]]
                }
            }
            incr space_index
        }
        incr index
    }
    if {![llength $best]} {
        error "no free space for [$inst getName] near ($target_x, $target_y)"
    }
    lassign $best cost index space_index x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lassign [lindex $spaces $index] row row_y free
    lassign [lindex $free $space_index] x_min x_max
    set pieces {}
    if {$x > $x_min} {
        lappend pieces [list $x_min $x]
    }
    if {$x + $width < $x_max} {
        lappend pieces [list [expr {$x + $width}] $x_max]
    }
    lset spaces $index [list $row $row_y [lreplace $free $space_index $space_index {*}$pieces]]
    set removed {}
    if {[dict exists $fill_by_row $y]} {
        foreach fill [dict get $fill_by_row $y] {
            if {![dict exists $::fill_gone $fill]} {
                set box [$fill getBBox]
                if {[$box xMin] < $x + $width && [$box xMax] > $x} {
                    lappend removed $fill
                }
            }
        }
    }
    return $removed
}

# Cells that are new, or have changed since the last snapshot, take free row space, and the fill under them
# comes out.
proc place_new_cells {block states} {
    set fill_by_row {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            dict lappend fill_by_row [[$inst getBBox] yMin] $inst
        }
    }
    set moving {}
    foreach inst [changed_insts $block $states] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            lappend moving $inst
            $inst setPlacementStatus NONE
        }
    }
    set spaces [row_spaces $block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set ::fill_gone {}
    set displacement 0.0
    foreach inst $moving {
        lassign [$inst getLocation] x_before y_before
        foreach fill [place_in_space $inst spaces $fill_by_row] {
            lappend ::fill_names [$fill getName]
            dict set ::fill_gone $fill 1
            odb::dbInst_destroy $fill
        }
        lassign [$inst getLocation] x y
        set displacement [expr {max($displacement, (abs($x - $x_before) + abs($y - $y_before)) / double($dbu))}]
    }
    return [format "%d cells in free row space, largest move %.1f um" [llength $moving] $displacement]
}

set fill_names {}
puts $summary "placed:    [place_new_cells $block $before]"
set placed [cell_states $block]

# =============================================================================
# Parasitics for repair
# =============================================================================

# A copy of a SPEF file without the named nets, compared without escapes
proc spef_without {in out names} {
    set skip {}
    foreach name $names {
        dict set skip [string map {\\ ""} $name] 1
    }
    set source [open $in]
    set target [open $out w]
    set map {}
    set dropping 0
    set dropped 0
    while {[gets $source line] >= 0} {
        if {$dropping} {
            if {[string match {\*END*} $line]} {
                set dropping 0
            }
            continue
        }
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set map *$index [string map {\\ ""} $name]
        } elseif {[regexp {^\*D_NET (\S+) } $line -> key]} {
            set name [expr {[dict exists $map $key] ? [dict get $map $key] : [string map {\\ ""} $key]}]
            if {[dict exists $skip $name]} {
                set dropping 1
                incr dropped
                continue
            }
        }
        puts $target $line
    }
    close $source
    close $target
    return $dropped
}

# R7's nets are timed from its extraction and only the nets that the ECO made or changed from placement
# estimates, since a macro input estimated within 30 ps came back up to 17.4 ps worse once extracted (run C1).
# Every net is estimated, and the extraction is then read again without the changed and removed nets. Nets
# that repair changes later are estimated again as they change.
proc time_from_extraction {block connections_before} {
    global summary
    set current [net_connections $block]
    set changed {}
    dict for {name pins} $connections_before {
        if {![dict exists $current $name] || [dict get $current $name] ne $pins} {
            lappend changed $name
        }
    }
    estimate_parasitics -placement
    set dropped {}
    foreach corner {ss ff} {
        set spef [file rootname $::env(OUT)]_unchanged_$corner.spef
        lappend dropped [spef_without $::env(SPEF_[string toupper $corner]) $spef $changed]
        read_spef -corner $corner $spef
        file delete $spef
    }
    puts $summary "timed:     R7's extraction on every unchanged net, placement estimates on\
                   [expr {[dict size $current] - [dict size $connections_before] + [llength $changed]}] new or changed\
                   nets ([join $dropped " and "] extracted nets left out at ss and ff)"
    flush $summary
}

# Where the patch hangs four or more loads on a routed net (32 on check_tracked), those loads get a buffer
# of their own, so that the net keeps its routed loads and gains one pin. Without it the net passes its
# slew limit at SS (run S9), and the repair below cannot split a net whose loads it must not touch.
set setup_margin_ps [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 2.0}]
set hold_margin_ps  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 2.0}]
if {[llength $patch_added]} {
    set patch_cells {}
    foreach name $patch_added {
        dict set patch_cells $name 1
    }
    set split_buffers 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || ![dict exists $connections_before [$net getName]]} {
            continue
        }
        set patch_loads {}
        set unit {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [dict exists $patch_cells [[$iterm getInst] getName]]} {
                lappend patch_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set unit [file dirname [[$iterm getInst] getName]]
            }
        }
        if {[llength $patch_loads] >= 4} {
            set buffer $unit/eco_split_$split_buffers
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $patch_loads -buffer_name $buffer \
                -net_name ${buffer}_net
            lappend patch_added $buffer
            dict set patch_cells $buffer 1
            incr split_buffers
        }
    }

    # Repair reaches only the patch: every routed cell and every net that a new cell does not drive is held,
    # so that setup is mended by sizing patch cells and hold by buffers on patch nets.
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $patch_cells [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {![$net isSpecial] && ($driver eq "NULL" || ![dict exists $patch_cells [[$driver getInst] getName]])} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }

    # Slew is kept 20% under its limit, as at global routing.
    time_from_extraction $block $connections_before
    set ::extraction_timed 1
    set cells_before [llength [$block getInsts]]
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    set design_buffers [expr {[llength [$block getInsts]] - $cells_before}]
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    repair_timing -setup -setup_margin $setup_margin_ps -sequence sizeup,swap,vt_swap -verbose
    set cells_before [llength [$block getInsts]]
    repair_timing -hold -hold_margin $hold_margin_ps -verbose
    set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
    foreach object $held {
        $object setDoNotTouch 0
    }
    puts $summary "repair:    patch only, $split_buffers buffers for patch loads on routed nets,\
                   $design_buffers for slew and load, $hold_buffers for hold,\
                   $setup_margin_ps ps setup and $hold_margin_ps ps hold margin"
    puts $summary "placed:    [place_new_cells $block $placed]"
}

# =============================================================================
# Timing repair
# =============================================================================

# Clock pins or data input pins of the macros
proc macro_pins {clock} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] \
                                 -filter "direction==input&&is_clock==$clock"]
        }
    }
    return $pins
}

# Worst hold slack at the macros' data inputs per corner, and the inputs under zero and under the extra margin
proc write_macro_hold {file label} {
    set channel [open $file a]
    foreach corner {ss ff} {
        set worst ""
        set failing 0
        set close 0
        foreach path [find_timing_paths -path_delay min -corner $corner -to [macro_pins 0] \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            incr failing [expr {$slack < 0}]
            incr close [expr {$slack < $::macro_hold_extra_ps}]
        }
        puts $channel [format "%-12s %-3s macro input hold worst %6.1f ps, %d under 0, %d under %.1f ps" \
                           $label $corner $worst $failing $close $::macro_hold_extra_ps]
    }
    close $channel
}

# The macros' slow and fast views are derived, so paths through them may miss where R7 passed. Setup is
# mended on the functional constraints by sizing, then buffering; hold by buffers with both modes' paths
# free, and the macro inputs carry the route stage's extra 13 ps (flow/route_margin.tcl) over the common
# margin, since their new last nets are estimated. The clock tree, the registers and clock gates, the ports'
# nets and the macros are held.
source $::env(FLOW_DIR)/route_margin.tcl
set macro_hold_extra_ps [expr {[info exists ::env(ECO_MACRO_HOLD_MARGIN)] ? $::env(ECO_MACRO_HOLD_MARGIN) : 13.0}]
if {![info exists ::extraction_timed]} {
    time_from_extraction $block $connections_before
}
set before_repair [cell_states $block]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
        $net setDoNotTouch 1
        lappend held $net
        set driver [$net getFirstOutput]
        if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && ![[$driver getInst] isDoNotTouch]} {
            [$driver getInst] setDoNotTouch 1
            lappend held [$driver getInst]
        }
    }
}
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin_ps -sequence sizeup,swap,vt_swap,buffer -verbose
set setup_buffers [expr {[llength [$block getInsts]] - $cells_before}]
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set macro_clock_pins [set_macro_hold_margin $macro_hold_extra_ps]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set cells_before [llength [$block getInsts]]
# Hold repair stops with RSZ-3009 where the input that it would buffer belongs to a held cell, a register or a
# macro, on a net that feeds other cells too (the compact derivative's repair, run E26: three scan inputs inside
# the margin). Each such input under the margin then gets a chain of delay buffers of its own, one for each
# 10 ps that it lacks and at most four, named as repair names its hold buffers but numbered from 900001, with
# its cell released for the insertion alone, where its setup slack keeps 30 ps for each buffer; repair then runs
# again. A net with no such input is held in its turn, and the inputs that it feeds keep their slack. The
# summary names every net and input.
set hold_rounds {}
set hold_inserted 0
while {1} {
    utl::teeStringBegin
    set failed [catch {repair_timing -hold -hold_margin $hold_margin_ps -verbose} message]
    set repair_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {![regexp {insert_buffer failed on drvr_pin '([^']+)'} $repair_log -> driver_pin]
        || [llength $hold_rounds] >= 100} {
        error "hold repair: $message"
    }
    set sta_net [get_nets -of_objects [get_pins $driver_pin]]
    set net [sta::sta_to_db_net $sta_net]
    if {[$net isDoNotTouch]} {
        error "hold repair: $message on the held net [$net getName]"
    }
    set buffered {}
    set loads {}
    foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
        set slack [get_property $pin slack_min]
        lappend loads [format "%s %.1f ps" [get_full_name $pin] $slack]
        set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$slack eq "" || $slack >= $hold_margin_ps || ![$cell isDoNotTouch]} {
            continue
        }
        set count [expr {min(4, int(ceil(($hold_margin_ps - $slack) / 10.0)))}]
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup < 30.0 * $count} {
            continue
        }
        $cell setDoNotTouch 0
        for {set step 0} {$step < $count} {incr step} {
            set buffer hold[expr {900001 + $hold_inserted}]
            insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name $buffer -net_name ${buffer}_net
            incr hold_inserted
        }
        $cell setDoNotTouch 1
        lappend buffered "[get_full_name $pin] ($count)"
    }
    if {[llength $buffered]} {
        lappend hold_rounds "net [$net getName]: delay buffers before [join $buffered {, }]"
    } else {
        $net setDoNotTouch 1
        lappend held $net
        lappend hold_rounds "net [$net getName] held ([join $loads {, }])"
    }
}
foreach item $hold_rounds {
    puts $summary "  hold repair stopped at $item, and ran again"
}
set repair_hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
file delete $report_dir/eco_macro_hold.txt
foreach pin [macro_pins 1] {
    unset_clock_uncertainty -hold $pin
}
foreach object $held {
    $object setDoNotTouch 0
}
write_macro_hold $report_dir/eco_macro_hold.txt repair

set resized 0
dict for {name state} $before_repair {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lindex $state 0] ne [[$inst getMaster] getName]} {
        incr resized
        puts $summary "  resized by repair: $name [lindex $state 0] to [[$inst getMaster] getName]"
    }
}
puts $summary [format "timing:    setup %.1f to %.1f ps on func, %d cells resized, %d buffers; hold %.1f to %.1f ps\
                       with %.1f ps margin and %.1f ps more at %d macro clock pins, %d buffers" \
                   $setup_before $setup_after $resized $setup_buffers $hold_before $hold_after $hold_margin_ps \
                   $macro_hold_extra_ps $macro_clock_pins $repair_hold_buffers]
puts $summary "placed:    [place_new_cells $block $before_repair]"
flush $summary

# =============================================================================
# Fill
# =============================================================================

# New fill closes the gaps that removed cells, taken-out fill and legalization left. The detailed placer works
# on the rows as it last read them, which repair reads before the new cells take their places and their fill
# comes out, so filler placement alone finds no gap; checking the placement reads the rows again first.
set fill_before [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? $inst : [continue]}}]]
check_placement
filler_placement $fill_masters
global_connect
set fill_after [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? $inst : [continue]}}]]
check_placement -verbose -report_file_name $report_dir/eco_check_placement.txt
puts $summary "fill:      [llength $fill_names] fill cells taken out around new or resized cells,\
               [expr {$fill_after - $fill_before}] added in the gaps"
set channel [open $report_dir/eco_fill_removed.txt w]
puts $channel [join $fill_names \n]
close $channel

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
foreach inst [changed_insts $block $before] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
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
set channel [open $report_dir/eco_changed.txt w]
foreach inst [changed_insts $block $before] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts $channel "cell [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach name $patch_removed {
    puts $channel "removed $name"
}
foreach name [lsort [dict keys $changed_nets]] {
    puts $channel "net $name"
}
close $channel
flush $summary

# =============================================================================
# Global routing of the changed nets
# =============================================================================

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

set signal_nets [llength [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : $net}}]]
puts $summary "wired:     [wired_net_count $block] of $signal_nets signal nets keep their wires into detailed routing"
puts $summary "count:     [llength [lmap name [dict keys $changed_nets] {expr {[dict exists $connections_before $name] ? [continue] : $name}}]] new nets,\
               [llength [lmap name [dict keys $changed_nets] {expr {[dict exists $connections_before $name] ? $name : [continue]}}]]\
               nets with other pins, $patch_nets_removed removed: the nets that the sign-off counts as rerouted"
flush $summary

# A trial stops here with the patch paths' slack and the macro input hold, on R7's extraction of the nets that
# kept their pins and on estimates for the rest.
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
    set patch_nets [get_nets -quiet {u_ch?/u_verdict/eco_*}]
    foreach delay {max min} {
        report_checks -path_delay $delay -through $patch_nets -group_path_count 400 -endpoint_path_count 1 \
            -format end > $report_dir/eco_trial_$delay.txt
        report_checks -path_delay $delay -through $patch_nets -format full_clock_expanded -fields {slew cap} \
            -digits 1 >> $report_dir/eco_trial_$delay.txt
    }
    report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_trial_electrical.txt
    write_hold_summary $report_dir/eco_hold.txt hold
    write_macro_hold $report_dir/eco_macro_hold.txt trial
    write_db $::env(OUT)
    close $summary
    exit
}

# =============================================================================
# Detailed routing of the changed nets
# =============================================================================

# Holding every unchanged net as special wires of its own shapes (runs E17 to E22) left the router blind to
# part of the rules against that metal: on E22, sign-off S12's routing check found 30 corner-spacing,
# end-of-line and spacing faults between routed and held nets, and its DRC 14, where the router had reported
# none. Every wired net is therefore open to the router again, as in E12, and only the nets below are held.
#
# The route stage stores each wire cut where it crosses the edge of one of its routing windows, and a new router
# session reads a cut end that lies on one of the net's own pins as a contact with that pin; where none of the
# pin's access points lies in the window that holds the end, the pass stops with DRT-1231 (runs E6 to E8). Every
# net with such an end (flow/cut_ends.tcl) is held while the router runs: its wire is copied aside and detached,
# the same shapes stand in as special wires, which the router keeps as fixed metal and does not route, and its
# stored guides are set aside, since the router reads them for special nets as well and stops (DRT-0218). The
# stored access points go, since their write-back after routing crashed with held nets (E14). After routing,
# each held net is a signal net again with its copy attached.
source $::env(FLOW_DIR)/cut_ends.tcl

# A copy of a net's wire, made on a holder net and detached, so that the router does not see it
proc wire_copy {block net} {
    set holder [odb::dbNet_create $block eco_holder_[$net getId]]
    set copy [odb::dbWire_create $holder]
    $copy append [$net getWire]
    $copy detach
    odb::dbNet_destroy $holder
    return $copy
}

set window_cuts [cut_end_nets $block]
set held_wires {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {name where} $window_cuts {
    set net [$block findNet $name]
    set wire [$net getWire]
    set copy [wire_copy $block $net]
    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special_wire $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    dict set held_wires $net $copy
    odb::dbWire_destroy $wire
    $net setSpecial
    $net clearGuides
}
foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
}
puts $summary "cut ends:  [dict size $window_cuts] nets with a wire cut on one of their pins at a gcell line held while routing"
set channel [open $report_dir/eco_window_cuts.txt w]
dict for {name where} $window_cuts {
    puts $channel "$name $where"
}
close $channel

# The router keeps the wires of every wired net in its first three passes and routes only the unwired ones.
# In a session of its own it finds spacing faults that the route stage had accepted, at pin vias of clock
# nets with the tree's double-spacing rule beside the rails, and from its fourth pass on rips up the nets
# around them (run E5). The spacing of every non-default rule therefore falls to its layer's own while the
# router runs and goes back after it, so that the kept wires are judged by the default rule. The nets keep
# their rules: with a rule off its net, the router writes the kept wire back as a TAPER wire, which E9 did
# to 825 clock nets. Routing stops after pass 16 (ECO_ROUTE_END_ITERATION).
set end_iteration [expr {[info exists ::env(ECO_ROUTE_END_ITERATION)] ? $::env(ECO_ROUTE_END_ITERATION) : 16}]
set spacings {}
foreach rule [$block getNonDefaultRules] {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer_rule getSpacing] != [$layer getSpacing]} {
            lappend spacings [list $layer_rule [$layer_rule getSpacing]]
            $layer_rule setSpacing [$layer getSpacing]
        }
    }
}
puts $summary "rules:     spacing of [llength $spacings] layer rules of [llength [$block getNonDefaultRules]]\
               non-default rules at their layer's own while routing"

# The router writes back nets that it did not need to change in another text: each net with a non-default
# rule with its rule on pin vias that the route stage had written as TAPER (E11, 1,225 nets), and nets that
# it loads again in its own order, with patches added, where their shapes stay the same (E20, 12 nets).
# Each wired net is therefore copied aside, detached so that the router does not see the copy, and gets its
# copy back where its shapes came through unchanged.
set kept_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    dict set kept_wires $net [list [wire_copy $block $net] [wire_shapes $net]]
}
flush $summary

set_thread_count $::env(ROUTE_THREADS)
set route_start [clock seconds]
file delete {*}[glob -nocomplain $report_dir/eco_drc*.rpt]
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $end_iteration -verbose 1
foreach item $spacings {
    lassign $item layer_rule spacing
    $layer_rule setSpacing $spacing
}
dict for {net copy} $held_wires {
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        error "the router wired the held net [$net getName]"
    }
    $copy attach $net
}
set restored 0
dict for {net item} $kept_wires {
    lassign $item copy shapes
    if {[$net getWire] ne "NULL" && [wire_shapes $net] eq $shapes} {
        odb::dbWire_destroy [$net getWire]
        $copy attach $net
        incr restored
    } else {
        odb::dbWire_destroy $copy
    }
}
puts $summary "restored:  [dict size $held_wires] held nets with their own wires, $restored of [dict size $kept_wires]\
               wired nets with their shapes unchanged"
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
set gone [llength [lmap name [dict keys $signatures_before] {expr {[dict exists $signatures_after $name] ? [continue] : $name}}]]
puts $summary "wiring:    [dict size $signatures_after] signal nets, $kept with unchanged shapes, $added new,\
               $rerouted changed nets rerouted, [llength $disturbed] other nets with new shapes,\
               [llength $unwired] left without wires, $gone removed"
puts $summary "rerouted:  [expr {$added + $rerouted + [llength $disturbed] + $gone}] nets new,\
               rerouted or removed, as the sign-off counts them"
foreach name $disturbed {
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
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.txt
close $summary
write_hold_summary $report_dir/eco_hold.txt hold
write_macro_hold $report_dir/eco_macro_hold.txt extracted

# The routed input may carry violations of its own, which the ECO is not asked to clear. Other nets with
# new shapes are listed above and counted by the sign-off's nets_rerouted goal.
if {[llength $unwired] || $violations > $::env(ROUTED_VIOLATIONS)} {
    error "[llength $unwired] nets without wires and $violations routing violations after the ECO\
           against $::env(ROUTED_VIOLATIONS) before"
}
