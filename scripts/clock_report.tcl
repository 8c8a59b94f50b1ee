# -----------------------------------------------------------------------------
# clock_report.tcl : insertion, skew and clock pin slew per domain
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl
source scripts/clock_arrivals.tcl
source $::env(FLOW_DIR)/macro_taps.tcl
read_db $::env(IN)
# The SDC reuses the name macro_masters for its derate list.
set macro_names $macro_masters
set corner      $::env(CORNER)
set domains     {core_clk cha_clk chb_clk ring_clk}
set skew_limit      80.0
set insertion_limit 350.0
set register_budget 40.0
set slew_target     60.0

# Clock pin slew limits by kind of sink, at every corner: the sign-off's bar for registers (60 ps at TT, built
# to hold at SS too), and the range of the macros' Liberty views on their clock pins (9 to 227 ps).
set slew_limits {registers 60.0 macros 227.0}

define_corners [string tolower $corner]
foreach lib [concat [corner_libs $corner] [macro_libs $corner]] {
    read_liberty $lib
}

# Extracted parasitics, or placement estimates when asked for by name. The estimate's clock wire also gives the
# leaf reach below.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(PARASITICS)
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Sinks by domain
# =============================================================================

set arrivals [clock_arrivals $macro_names]

# The same sinks as the arrivals, each with its kind
set sinks {}
foreach pin [all_registers -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $reference] && $reference ni $macro_names} {
        lappend sinks [list $pin registers]
    }
}
foreach master $macro_names {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name==$master"] {
        foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
            if {[get_property $pin is_clock]} {
                lappend sinks [list $pin macros]
            }
        }
    }
}

# =============================================================================
# Clock gates
# =============================================================================

# Each gate, cloned or not, must have its clock and both enables connected and reach only clock pins of flops,
# latches, gates and macros through the tree's buffers and inverters, since the clone script connects a clone
# to its gate's nets without looking at them.
proc gate_sink_pins {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set pins {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pins {*}[gate_sink_pins $output]
                }
            }
        } else {
            lappend pins $load
        }
    }
    return $pins
}

set clock_pin_names {CLK clk wclk rclk}
set gate_count 0
set gate_sink_count 0
set gate_faults {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gate_count
    foreach term {CLK ENA SE} {
        if {[[$inst findITerm $term] getNet] eq "NULL"} {
            lappend gate_faults "[$inst getName] $term unconnected"
        }
    }
    set gate_sinks [gate_sink_pins [$inst findITerm GCLK]]
    if {![llength $gate_sinks]} {
        lappend gate_faults "[$inst getName] reaches no clock pin"
    }
    foreach pin $gate_sinks {
        incr gate_sink_count
        if {[[$pin getMTerm] getName] ni $clock_pin_names} {
            lappend gate_faults "[$inst getName] reaches [[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }
    }
}
if {!$gate_count} {
    lappend gate_faults "no clock gate in $::env(IN)"
}

# =============================================================================
# Clock pin slew and leaf buffers
# =============================================================================

proc pin_location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# Worst slew of either edge by domain and kind, and for each driver of sinks (the leaf buffers, the macros'
# clock_macro buffers, and any clock gate or port that drives a sink itself) its farthest sink.
set scene  [sta::cmd_scene]
set slews  {}
set leaves {}
foreach item $sinks {
    lassign $item pin kind
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    foreach clock $clocks {
        set domain [get_full_name $clock]
        set key [list $domain $kind]
        if {![dict exists $slews $key] || $slew > [lindex [dict get $slews $key] 0]} {
            dict set slews $key [list $slew [get_full_name $pin]]
        }
        if {![llength $driver]} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        set leaf [get_full_name $cell]
        if {![dict exists $leaves $leaf]} {
            dict set leaves $leaf [dict create domain $domain master [get_property $cell ref_name] \
                                       location [pin_location $driver] sinks 0 farthest 0.0 slew 0.0 \
                                       load [expr {[$net pin_capacitance $scene max] * 1e15}]]
        }
        lassign [dict get $leaves $leaf location] x y
        lassign [pin_location $pin] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        dict set leaves $leaf sinks [expr {[dict get $leaves $leaf sinks] + 1}]
        dict set leaves $leaf farthest [expr {max([dict get $leaves $leaf farthest], $distance)}]
        dict set leaves $leaf slew [expr {max([dict get $leaves $leaf slew], $slew)}]
    }
}

# A leaf's reach is the length of a straight clock wire of the estimate that, with the leaf's pin load at its far
# end, gives the slew target as ln(9) times its Elmore delay r L (c L / 2 + C). The driver's own slew is left
# out, so a leaf within its reach can still miss the target.
set resistance  [expr {[est::wire_clk_resistance $scene] * 1e-6}]
set capacitance [expr {[est::wire_clk_capacitance $scene] * 1e-6}]
set target_time [expr {$slew_target * 1e-12 / log(9)}]
foreach leaf [dict keys $leaves] {
    set load_time [expr {$resistance * [dict get $leaves $leaf load] * 1e-15}]
    set reach [expr {(sqrt($load_time ** 2 + 2 * $resistance * $capacitance * $target_time) - $load_time) \
                         / ($resistance * $capacitance)}]
    dict set leaves $leaf reach $reach
}

# =============================================================================
# Figures and verdict
# =============================================================================

proc spread {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] $low $high $mean]
}

set failures {}
set notes {}
set report [open $::env(OUT) w]
puts $report [format "%-5s %-9s %-10s %6s %9s %9s %9s %8s" corner clock sinks count min_ps max_ps mean_ps skew_ps]
foreach domain $domains {
    if {![dict exists $arrivals [list $domain registers]]} {
        lappend failures "$domain reaches no register"
        continue
    }
    set all {}
    foreach kind {registers macros} {
        if {![dict exists $arrivals [list $domain $kind]]} {
            continue
        }
        set values [dict get $arrivals [list $domain $kind]]
        if {[lsearch -regexp $values {inf|nan}] >= 0} {
            lappend failures "$domain $kind have no arrival"
            continue
        }
        lassign [spread $values] count low high mean
        puts $report [format "%-5s %-9s %-10s %6d %9.1f %9.1f %9.1f %8.1f" \
                          $corner $domain $kind $count $low $high $mean [expr {$high - $low}]]
        if {$kind eq "registers" && $high - $low > $register_budget} {
            lappend notes [format "%s registers spread %.1f ps, over their %.0f ps share" $domain [expr {$high - $low}] $register_budget]
        }
        lappend all {*}$values
    }
    lassign [spread $all] count low high mean
    set skew [expr {$high - $low}]
    puts $report [format "%-5s %-9s %-10s %6d %9.1f %9.1f %9.1f %8.1f" $corner $domain all $count $low $high $mean $skew]
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps over %.0f" $domain $skew $skew_limit]
    }
    if {$high > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps over %.0f" $domain $high $insertion_limit]
    }
}
puts $report [format "clock gates %d, reaching %d clock pins, %d faults" $gate_count $gate_sink_count [llength $gate_faults]]
foreach fault [lrange $gate_faults 0 19] {
    lappend failures "clock gate $fault"
}
if {[llength $gate_faults] > 20} {
    lappend failures "[expr {[llength $gate_faults] - 20}] more clock gate faults"
}
if {[dict exists $arrivals unclocked]} {
    lappend failures "macro clock pins without a clock: [dict get $arrivals unclocked]"
}

# -----------------------------------------------------------------------------
puts $report [format "%-5s %-9s %-10s %8s %8s  %s" corner clock sinks slew_ps limit_ps "worst clock pin"]
foreach domain $domains {
    foreach kind {registers macros} {
        if {![dict exists $slews [list $domain $kind]]} {
            continue
        }
        lassign [dict get $slews [list $domain $kind]] slew pin
        set limit [dict get $slew_limits $kind]
        puts $report [format "%-5s %-9s %-10s %8.1f %8.1f  %s" $corner $domain $kind $slew $limit $pin]
        if {$slew > $limit} {
            lappend failures [format "%s %s clock pin slew %.1f ps at %s, over %.0f" $domain $kind $slew $pin $limit]
        } elseif {$slew > $slew_target} {
            lappend notes [format "%s %s clock pin slew %.1f ps at %s, over the tree's %.0f ps target" \
                               $domain $kind $slew $pin $slew_target]
        }
    }
}

# -----------------------------------------------------------------------------
set table [open [file rootname $::env(OUT)]_leaves.tsv w]
puts $table [join {clock leaf master x y sinks farthest_um reach_um load_ff slew_ps} \t]
set by_distance [lsort -real -decreasing -index 1 [lmap {leaf values} $leaves {list $leaf [dict get $values farthest]}]]
set beyond {}
set leaf_counts {}
set farthest_leaves {}
foreach item $by_distance {
    set leaf [lindex $item 0]
    set values [dict get $leaves $leaf]
    set domain [dict get $values domain]
    dict incr leaf_counts $domain
    if {![dict exists $farthest_leaves $domain]} {
        dict set farthest_leaves $domain $leaf
    }
    set row [list [dict get $values domain] $leaf [dict get $values master] \
                 {*}[lmap value [dict get $values location] {format %.2f $value}] [dict get $values sinks] \
                 {*}[lmap key {farthest reach load slew} {format %.2f [dict get $values $key]}]]
    puts $table [join $row \t]
    if {[dict get $values farthest] > [dict get $values reach]} {
        lappend beyond $row
    }
}
close $table

puts $report [format "leaf reach for %.0f ps on the estimate's clock wire (%.1f ohm/um, %.3f fF/um)" \
                  $slew_target $resistance [expr {$capacitance * 1e15}]]
puts $report [format "%-5s %-9s %6s %11s  %s" corner clock leaves farthest_um "farthest leaf"]
foreach domain $domains {
    if {![dict exists $leaf_counts $domain]} {
        continue
    }
    set leaf [dict get $farthest_leaves $domain]
    puts $report [format "%-5s %-9s %6d %11.1f  %s" $corner $domain [dict get $leaf_counts $domain] \
                      [dict get $leaves $leaf farthest] $leaf]
}
puts $report [format "%-5s %-9s %-44s %-10s %5s %8s %8s %8s %8s" corner clock "leaf beyond its reach" master sinks \
                  far_um reach_um load_fF slew_ps]
foreach row $beyond {
    lassign $row domain leaf master x y count farthest reach load slew
    puts $report [format "%-5s %-9s %-44s %-10s %5d %8.1f %8.1f %8.1f %8.1f" $corner $domain $leaf \
                      [string map {_ASAP7_75t_ _} $master] $count $farthest $reach $load $slew]
}

# -----------------------------------------------------------------------------
# Each macro's advance against its target is reported, and a pin off its limits is noted, since the taps are
# tuned on placement estimates and the tree stage holds them there.
lassign [macro_advance_table $macro_names] tap_rows tap_faults
puts $report "$corner macro clock advance"
write_macro_advance_table $report $tap_rows 5.0
foreach fault $tap_faults {
    if {[string match "*outside*" $fault] || [string match "*after its registers" $fault]} {
        lappend notes $fault
    } else {
        lappend failures $fault
    }
}

foreach note $notes {
    puts $report "NOTE $note"
}
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report [format "clock_report %s: %s" $corner [expr {[llength $failures] ? "FAIL" : "pass"}]]
close $report
if {[llength $failures]} {
    puts "clock_report $corner: [join $failures {; }]"
    exit 1
}
