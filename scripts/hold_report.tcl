# -----------------------------------------------------------------------------
# hold_report.tcl : hold slack and hold buffers by path group
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl

# Inputs
foreach name {IN MODE CORNER PARASITICS OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold_report: $name is not set"
    }
}
set corner      $::env(CORNER)
set mode        $::env(MODE)
set parasitics  $::env(PARASITICS)
set constraints constraints/$mode.sdc

# CHECK=setup gives the same groups with setup slack, for a re-timing beside hold.
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "hold"}]
if {$check ni {hold setup}} {
    error "hold_report: CHECK must be hold or setup, not $check"
}
set path_delay [expr {$check eq "hold" ? "min" : "max"}]
set inputs [concat [list $::env(IN) $constraints] [corner_libs $corner] [macro_libs $corner]]
if {$parasitics ne "placement"} {
    lappend inputs $parasitics
}
foreach file $inputs {
    if {![file readable $file]} {
        error "hold_report: missing $file"
    }
}

read_db $::env(IN)
# The SDC reuses the name macro_masters for its derate list.
set macro_names      $macro_masters
set lockup_pattern   scan_lockup_*
set hold_buffer_name {^hold[0-9]+$}
set hold_share_limit 10.0

source [file join [file dirname [info script]] read_quietly.tcl]

define_corners [string tolower $corner]
foreach lib [concat [corner_libs $corner] [macro_libs $corner]] {
    read_liberty $lib
}

# =============================================================================
# Parasitics
# =============================================================================

# Placement estimates serve trials on a database that is not routed yet.
if {$parasitics eq "placement"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics_note "placement estimates"
} else {
    read_quietly "parasitics $parasitics" [list read_spef $parasitics]
    set parasitics_note [file tail $parasitics]

    # A macro output that the design leaves open has no net to annotate; any other driver must be annotated.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated {}
    foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
        set name [string trim $name]
        set pin [get_pins -quiet $name]
        set bterm [[ord::get_db_block] findBTerm $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
            set loaded [expr {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]}]
        } elseif {$bterm ne "NULL"} {
            set loaded [expr {[$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]}]
        } else {
            set loaded 1
        }
        if {$loaded} {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated]} {
        error "[llength $unannotated] loaded drivers without parasitics in $parasitics, such as [lindex $unannotated 0]"
    }
}

# =============================================================================
# Constraints
# =============================================================================

set scan_flops [get_cells -hierarchical -filter "ref_name=~SDFH*"]
if {![llength $scan_flops]} {
    error "no scan flip-flops in $::env(IN)"
}

# In shift, the constant on the scan_en port goes to the scan flops' SE pins before the SDC sets its port
# budgets, as in the flow (shift_case.tcl).
set ::clock_tree_built 1
source $::env(FLOW_DIR)/shift_case.tcl
read_quietly "constraints $mode" [list read_mode_sdc $constraints]
set_propagated_clock [all_clocks]

# =============================================================================
# Group members
# =============================================================================

set lockups [get_cells -quiet $lockup_pattern]
if {![llength $lockups]} {
    error "no lockup latches ($lockup_pattern) in $::env(IN)"
}
set scan_ends [concat [get_pins -of_objects $scan_flops -filter "lib_pin_name==SI"] \
                      [get_pins -of_objects $lockups -filter "lib_pin_name==D"]]

set macro_cells {}
foreach master $macro_names {
    lappend macro_cells {*}[get_cells -quiet -hierarchical -filter "ref_name==$master"]
}
if {![llength $macro_cells]} {
    error "no macros in $::env(IN)"
}
set macro_clock_pins {}
set macro_data_pins {}
foreach pin [get_pins -of_objects $macro_cells -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
        lappend macro_clock_pins $pin
    } else {
        lappend macro_data_pins $pin
    }
}

# Register clock pins by the clock that reaches them, macros apart
set macro_clock_names [lmap pin $macro_clock_pins {get_full_name $pin}]
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_full_name $pin] in $macro_clock_names} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        dict lappend register_pins [get_full_name $clock] $pin
    }
}

# An endpoint of these kinds belongs to its group whatever launches into it.
set endpoint_kind {}
foreach pin $scan_ends {
    dict set endpoint_kind [get_full_name $pin] "scan input"
}
foreach pin $macro_data_pins {
    dict set endpoint_kind [get_full_name $pin] "register to macro"
}
foreach port [all_outputs] {
    dict set endpoint_kind [get_full_name $port] "to output port"
}

# =============================================================================
# Hold paths by group
# =============================================================================

# Each group keeps the worst hold path of every endpoint that it reaches: {end {slack start}}.
set group_names {"inside one clock" "between clocks" "scan input" "port to register" "register to macro" \
                     "macro to register" "to output port"}
set groups {}
foreach name $group_names {
    dict set groups $name {}
}

proc hold_paths {arguments} {
    find_timing_paths -path_delay $::path_delay -group_path_count 100000000 -endpoint_path_count 1 {*}$arguments
}

# A check of the kind reported, with recovery and removal apart
proc checked_role {role} {
    expr {$role ni {recovery removal} && ($::check eq "setup" || [string match *hold* $role])}
}

proc keep_path {name path} {
    global groups
    if {![checked_role [$path check_role]]} {
        return
    }
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $groups $name $end] || $slack < [lindex [dict get $groups $name $end] 0]} {
        dict set groups $name $end [list $slack [get_full_name [get_property $path startpoint]]]
    }
}

# Groups named by their endpoint
foreach {name pins} [list "scan input" $scan_ends "register to macro" $macro_data_pins \
                         "to output port" [all_outputs]] {
    if {![llength $pins]} {
        continue
    }
    foreach path [hold_paths [list -to $pins]] {
        keep_path $name $path
    }
}

# Groups named by their startpoint, where the endpoint names none
foreach {name pins} [list "macro to register" $macro_clock_pins "port to register" [all_inputs -no_clocks]] {
    if {![llength $pins]} {
        continue
    }
    foreach path [hold_paths [list -from $pins]] {
        if {![dict exists $endpoint_kind [get_full_name [get_property $path endpoint]]]} {
            keep_path $name $path
        }
    }
}

# Register to register, from one clock's registers at a time, so that a path of another clock does not hide it
proc clock_name {path side} {
    set clock [get_property $path ${side}_clock]
    expr {$clock in {"" NULL} ? "" : [get_full_name $clock]}
}

dict for {launch pins} $register_pins {
    foreach path [hold_paths [list -from $pins]] {
        if {[dict exists $endpoint_kind [get_full_name [get_property $path endpoint]]]} {
            continue
        }
        set same [expr {[clock_name $path startpoint] eq [clock_name $path endpoint]}]
        keep_path [expr {$same ? "inside one clock" : "between clocks"}] $path
    }
}

# =============================================================================
# Every endpoint, and reset removal
# =============================================================================

# Asynchronous reset and set pins, with recovery shown beside removal and judged by the setup sign-off
set async_cells [get_cells -quiet -hierarchical -filter "ref_name=~DFFASR*||ref_name=~ASYNC*"]
set async_pins [get_pins -quiet -of_objects $async_cells -filter "lib_pin_name==RESETN||lib_pin_name==SETN"]
set removal {}
set recovery {}
if {[llength $async_pins]} {
    foreach {delay role} {min removal max recovery} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 \
                          -to $async_pins] {
            if {[$path check_role] eq $role} {
                dict set $role [get_full_name [get_property $path endpoint]] \
                    [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
            }
        }
    }
}
if {$check eq "hold"} {
    dict set groups "reset removal" $removal
    lappend group_names "reset removal"
} else {
    dict set groups "reset recovery" $recovery
    lappend group_names "reset recovery"
}

# Every endpoint with a hold or removal check must have landed in some group.
set covered {}
dict for {name found} $groups {
    foreach end [dict keys $found] {
        dict set covered $end 1
    }
}
set missed {}
foreach path [hold_paths {}] {
    set end [get_full_name [get_property $path endpoint]]
    set role [$path check_role]
    if {([checked_role $role] || $role eq [expr {$check eq "hold" ? "removal" : "recovery"}]) && ![dict exists $covered $end]} {
        lappend missed $end
    }
}

# Each endpoint's own group is the one of its worst path.
set endpoint_group {}
foreach name $group_names {
    dict for {end entry} [dict get $groups $name] {
        set slack [lindex $entry 0]
        if {![dict exists $endpoint_group $end] || $slack < [lindex [dict get $endpoint_group $end] 0]} {
            dict set endpoint_group $end [list $slack $name]
        }
    }
}

# =============================================================================
# Groups without paths
# =============================================================================

# A group may go without hold paths only for a reason that is checked here.
set reasons {}
if {$mode eq "func" && $check eq "hold"} {
    set bounded 0
    foreach launch [dict keys $register_pins] {
        foreach capture [dict keys $register_pins] {
            if {$launch ne $capture && [llength [find_timing_paths -path_delay max -from [get_clocks $launch] \
                                                     -to [get_clocks $capture] -group_path_count 1]]} {
                incr bounded
            }
        }
    }
    if {$bounded} {
        dict set reasons "between clocks" \
            "none held: $bounded clock pairs are bounded by set_max_delay and retimed where they land"
    }
    if {[dict size $recovery]} {
        dict set reasons "reset removal" \
            "none held: the reset ports are bounded by set_max_delay and released through their synchronizers"
    }
}

# =============================================================================
# Hold buffers
# =============================================================================

# Standard cells only, without macros, taps, fill and decap
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_buffer_name [lindex [split [$inst getName] /] end]]} {
        lappend hold_buffers [list [$inst getName] $area]
    }
}
if {$cell_area <= 0.0} {
    error "no standard cells in $::env(IN)"
}

# A hold buffer counts in the group of the worst endpoint that it feeds.
set buffer_count {}
set buffer_area {}
set hold_area 0.0
foreach entry $hold_buffers {
    lassign $entry name area
    set hold_area [expr {$hold_area + $area}]
    set worst ""
    set owner "no timed endpoint"
    set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    foreach end [get_fanout -from $output -endpoints_only -flat] {
        set end [get_full_name $end]
        if {[dict exists $endpoint_group $end]} {
            lassign [dict get $endpoint_group $end] slack group
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set owner $group
            }
        }
    }
    dict incr buffer_count $owner
    dict set buffer_area $owner [expr {([dict exists $buffer_area $owner] ? [dict get $buffer_area $owner] : 0.0) + $area}]
}
set share [expr {100.0 * $hold_area / $cell_area}]

# =============================================================================
# Report
# =============================================================================

set failures {}
if {[llength $missed]} {
    lappend failures "[llength $missed] hold endpoints in no group, such as [lindex $missed 0]"
}

# Every scan flip-flop needs a clock and a hold check on its scan input in shift.
set scan_line ""
if {$mode eq "shift"} {
    set unclocked 0
    set unchecked 0
    foreach pin [get_pins -of_objects $scan_flops -filter "lib_pin_name==CLK"] {
        if {![llength [get_property $pin clocks]]} {
            incr unclocked
        }
    }
    foreach pin [get_pins -of_objects $scan_flops -filter "lib_pin_name==SI"] {
        if {![dict exists $groups "scan input" [get_full_name $pin]]} {
            incr unchecked
        }
    }
    set scan_line [format "scan flip-flops %d, without a clock %d, without a scan-input hold check %d" \
                       [llength $scan_flops] $unclocked $unchecked]
    if {$unclocked || $unchecked} {
        lappend failures "$unclocked scan flip-flops without a clock, $unchecked without a scan-input hold check"
    }
}

# Worst entry of a group: {slack start end failing}
proc summary {found} {
    set worst {}
    set failing 0
    dict for {end entry} $found {
        lassign $entry slack start
        if {$slack < 0} {
            incr failing
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack $start $end]
        }
    }
    return [concat $worst $failing]
}

set report [open $::env(OUT) w]
puts $report "${check}_report $mode $corner on [file tail $::env(IN)] with $parasitics_note"
puts $report [format "%-6s %-6s %-18s %9s %8s %9s %7s %8s  %s" \
                  mode corner group worst_ps failing endpoints buffers "buf_um2" "worst path"]
foreach name [linsert $group_names end "no timed endpoint"] {
    set count [expr {[dict exists $buffer_count $name] ? [dict get $buffer_count $name] : 0}]
    set area  [expr {[dict exists $buffer_area $name] ? [dict get $buffer_area $name] : 0.0}]
    if {$name eq "no timed endpoint"} {
        if {$count} {
            puts $report [format "%-6s %-6s %-18s %9s %8s %9s %7d %8.1f" $mode $corner $name - - - $count $area]
        }
        continue
    }
    set found [dict get $groups $name]
    if {[dict size $found]} {
        lassign [summary $found] slack start end failing
        puts $report [format "%-6s %-6s %-18s %9.1f %8d %9d %7d %8.1f  %s -> %s" \
                          $mode $corner $name $slack $failing [dict size $found] $count $area $start $end]
        if {$failing} {
            lappend failures [format "%d endpoints of group %s miss, worst %.1f ps" $failing $name $slack]
        }
    } else {
        if {[dict exists $reasons $name]} {
            set note [dict get $reasons $name]
        } else {
            set note "no $check path"
            lappend failures "no $check path in group $name"
        }
        puts $report [format "%-6s %-6s %-18s %9s %8s %9d %7d %8.1f  %s" $mode $corner $name - - 0 $count $area $note]
    }
    if {$name eq "reset removal" && [dict size $recovery]} {
        lassign [summary $recovery] slack start end failing
        puts $report [format "%-6s %-6s %-18s %9.1f %8d %9d %7s %8s  %s -> %s (setup side, not judged here)" \
                          $mode $corner "reset recovery" $slack $failing [dict size $recovery] - - $start $end]
    }
}
set total [summary [dict map {end entry} $endpoint_group {lindex $entry 0}]]
puts $report [format "%-6s %-6s %-18s %9.1f %8d %9d %7d %8.1f" $mode $corner "all" [lindex $total 0] \
                  [lindex $total 3] [dict size $endpoint_group] [llength $hold_buffers] $hold_area]
if {$scan_line ne ""} {
    puts $report $scan_line
}
# The hold-buffer share is judged by the hold report alone; the setup report gives it for reading.
if {$check eq "hold"} {
    puts $report [format "hold buffers %d, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit %.0f%%)" \
                      [llength $hold_buffers] $hold_area $cell_area $share $hold_share_limit]
    if {$share > $hold_share_limit} {
        lappend failures [format "hold buffers take %.2f%% of standard-cell area" $share]
    }
} else {
    puts $report [format "hold buffers %d, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (not judged here)" \
                      [llength $hold_buffers] $hold_area $cell_area $share]
}
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report [format "%s_report %s %s: %s" $check $mode $corner [expr {[llength $failures] ? "FAIL" : "pass"}]]
close $report
if {[llength $failures]} {
    puts "${check}_report $mode $corner: [join $failures {; }]"
    exit 1
}
