# -----------------------------------------------------------------------------
# eco.tcl : one buffer on the routed unit, routed again
# -----------------------------------------------------------------------------

source $::env(STUDY_DIR)/libraries.tcl
source $::env(STUDY_DIR)/wires.tcl

# =============================================================================
# Ways
# =============================================================================

set way $::env(ECO_WAY)
set settings [dict create edit 1 fill refill ndr keep guides all layers 0 end_iteration 16 route_first 0 route_args {}]
switch $way {
    stage          {}
    no_edit        {dict set settings edit 0; dict set settings fill none}
    refill_only    {dict set settings edit 0}
    layers_only    {dict set settings edit 0; dict set settings fill none; dict set settings layers 1}
    ndr_only       {dict set settings edit 0; dict set settings fill none; dict set settings ndr drop}
    kept_fill      {dict set settings fill local}
    stage_ndr      {dict set settings ndr drop}
    kept_fill_ndr  {dict set settings fill local; dict set settings ndr drop}
    same_session   {dict set settings route_first 1}
    guides_changed {dict set settings fill local; dict set settings guides changed}
    short          {dict set settings fill local; dict set settings end_iteration 1}
    no_access      {dict set settings fill local; dict set settings ndr drop; dict set settings route_args -no_pin_access}
    default        {error "unknown ECO way $way"}
}
foreach key [dict keys $settings] {
    if {[info exists ::env(ECO_[string toupper $key])]} {
        dict set settings $key $::env(ECO_[string toupper $key])
    }
}
puts "ECO way $way: $settings"

set fill_masters {}
foreach tag {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$tag
    }
}

proc route_seconds {body} {
    set start [clock milliseconds]
    uplevel 1 $body
    return [expr {([clock milliseconds] - $start) / 1000.0}]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc is_fill {inst} {
    return [regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]
}

# =============================================================================
# Routed database
# =============================================================================

# The same-session way routes the unit here first, so that the router's own design stays in memory.
if {[dict get $settings route_first]} {
    read_db $build_dir/5_groute.odb
    read_constraints
    filler_placement $fill_masters
    global_connect
    set_routing_layers -signal M2-M7 -clock M4-M7
    set first_seconds [route_seconds {detailed_route -output_drc $build_dir/eco_${way}_first_drc.rpt -verbose 1}]
    puts "ECO first detailed route: $first_seconds s"
} else {
    read_db $build_dir/6_route.odb
    read_constraints
}
set block [ord::get_db_block]
set before [wire_signatures $block]
write_signatures $before $build_dir/eco_${way}_before.sig

# =============================================================================
# Edit
# =============================================================================

if {[dict get $settings fill] eq "refill"} {
    remove_fillers
}
global_route -start_incremental
set states {}
foreach inst [$block getInsts] {
    dict set states [$inst getName] [cell_state $inst]
}
set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# The edited net is the first signal net by name with three to six loads, and its first load pin gets
# the buffer.
if {[dict get $settings edit]} {
    foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads [lsort [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
        }]]
        if {[llength $loads] >= 3 && [llength $loads] <= 6} {
            break
        }
    }
    set load_pin [lindex $loads 0]
    puts "ECO edit: buffer on [$net getName] ahead of $load_pin"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $load_pin] -buffer_name eco_buffer \
        -net_name eco_buffer_net
    foreach inst [$block getInsts] {
        if {![dict exists $states [$inst getName]]} {
            set buffer $inst
        }
    }
    puts "ECO buffer: [$buffer getName] at [$buffer getLocation]"

    # The local way takes out only the fill around the buffer and fills that gap again afterwards.
    if {[dict get $settings fill] eq "local"} {
        lassign [$buffer getLocation] x y
        set removed 0
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[is_fill $inst] && [$box xMax] > $x - 600 && [$box xMin] < $x + 900
                && [$box yMax] > $y - 300 && [$box yMin] < $y + 300} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "ECO fill: $removed fill cells taken out around the buffer"
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# =============================================================================
# Changed nets
# =============================================================================

set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
        dict set changed_nets $name $net
    }
}
if {[info exists buffer]} {
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO changed nets: [dict keys $changed_nets]"

if {[dict get $settings fill] ne "none"} {
    filler_placement $fill_masters
}
global_connect
check_placement -verbose
global_route -end_incremental

set wired 0
set signal_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        incr signal_nets
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }
}
puts "ECO wired: $wired of $signal_nets signal nets keep their wires into detailed routing"

# The changed-guides way clears the guides of every net that keeps its wires.
if {[dict get $settings guides] eq "changed"} {
    set cleared 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
            $net clearGuides
            incr cleared
        }
    }
    puts "ECO guides: cleared on $cleared nets"
}

# =============================================================================
# Detailed routing
# =============================================================================

if {[dict get $settings layers]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
# The dropping ways take the clock tree's non-default rules off the nets that keep their wires while the
# router runs, and put them back afterwards. A fresh session checks those nets' pin vias against the
# rails with the rule's double spacing, which the routing session had accepted.
set dropped_rules {}
if {[dict get $settings ndr] eq "drop"} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
            dict set dropped_rules $net [$net getNonDefaultRule]
            $net setNonDefaultRule NULL
        }
    }
    puts "ECO rules: non-default rule taken off [dict size $dropped_rules] wired nets"
}

set drc_report $build_dir/eco_${way}_drc.rpt
foreach file_name [glob -nocomplain $drc_report*] {
    file delete $file_name
}
# Work units are the routing windows whose result was taken into the design, reported after each pass.
set_debug_level DRT workers 1
set seconds [route_seconds {
    detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter [dict get $settings end_iteration] \
        -verbose 1 {*}[dict get $settings route_args]
}]
dict for {net rule} $dropped_rules {
    $net setNonDefaultRule $rule
}
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}

# =============================================================================
# Wiring comparison
# =============================================================================

set after [wire_signatures $block]
write_signatures $after $build_dir/eco_${way}_after.sig
lassign [compare_signatures $before $after] kept changed new unwired changed_names totals
lassign $totals length_before vias_before length_after vias_after
set other [lmap name $changed_names {expr {[dict exists $changed_nets $name] ? [continue] : $name}}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set summary [open $build_dir/eco_$way.txt w]
puts $summary [format "%-15s route %6.1f s  violations %3d  nets %d  kept %d  changed %d (edited %d, other %d)  new %d  unwired %d  wire %.1f to %.1f um  vias %d to %d" \
                   $way $seconds $violations [dict size $after] $kept $changed \
                   [expr {$changed - [llength $other]}] [llength $other] $new $unwired \
                   [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $vias_before $vias_after]
close $summary
puts "ECO result: [string trim [exec cat $build_dir/eco_$way.txt]]"
puts "ECO other nets with new shapes: [lrange $other 0 29]"

write_db $build_dir/eco_$way.odb
