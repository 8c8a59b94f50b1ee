# -----------------------------------------------------------------------------
# write_sdc.tcl : stand-alone hand-off constraints of one mode and corner
# -----------------------------------------------------------------------------

# The block's constraints count each port budget from a reference register that at_mean_arrival, a procedure of
# the sign-off command, picks at run time. Read here on the routed database at one corner, each such budget is
# written again as a plain figure, so that the file reads in any timer:
#
#   set_input_delay  -max V -reference_pin P   ->  V + late arrival of the clock at P
#   set_input_delay  -min V -reference_pin P   ->  V + early arrival of the clock at P
#   set_output_delay -max V -reference_pin P   ->  V - late arrival of the clock at P
#   set_output_delay -min V -reference_pin P   ->  V - early arrival of the clock at P
#
# The timer takes the arrival of the delay's own side for outputs too, without pessimism removal against P. With
# the capture clock's sides instead, every output missed by the late-early difference in a trial on the tree
# database. Every other command is written as the constraints give it, after the comment above it there.

source $::env(FLOW_DIR)/platform.tcl
source [file join [file dirname [info script]] port_slack.tcl]
source [file join [file dirname [info script]] .. read_quietly.tcl]

foreach name {IN MODE CORNER PARASITICS SDC OUT REFERENCE COMMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "write_sdc: $name is not set"
    }
}
foreach file [list $::env(IN) $::env(SDC)] {
    if {![file readable $file]} {
        error "write_sdc: missing $file"
    }
}
if {$::env(PARASITICS) ne "placement" && ![file readable $::env(PARASITICS)]} {
    error "write_sdc: missing $::env(PARASITICS)"
}
set mode   $::env(MODE)
set corner [string tolower $::env(CORNER)]
set sdc    $::env(SDC)

# =============================================================================
# The block's constraints on the routed database
# =============================================================================

read_db $::env(IN)
define_corners $corner
foreach lib [concat [corner_libs $::env(CORNER)] [macro_libs $::env(CORNER)]] {
    read_liberty $lib
}
# Placement estimates serve trials on a database that is not routed yet.
if {$::env(PARASITICS) eq "placement"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    read_quietly "parasitics" [list read_spef $::env(PARASITICS)]
}

set ::clock_tree_built 1
source $::env(FLOW_DIR)/shift_case.tcl
read_quietly "constraints" [list read_mode_sdc $sdc]
if {[info commands ::at_mean_arrival] eq ""} {
    error "write_sdc: $sdc defines no at_mean_arrival, so there is no budget to resolve"
}

write_port_slacks [port_slacks] $::env(REFERENCE)

# =============================================================================
# Reference registers
# =============================================================================

# {pin {clock max_ps min_ps}}: the late and early arrival of the clock's rising edge at each reference pin, as
# the timer takes them for a -reference_pin (every clock path of that clock that rises at the pin).
set references {}

proc clock_arrival {pin clock side} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    set found ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} {
            continue
        }
        if {$name ne $clock} {
            continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
            set found $time
        }
    }
    $paths finish
    if {$found eq ""} {
        error "write_sdc: $clock reaches no rising edge at [get_full_name $pin]"
    }
    return [sta::time_sta_ui $found]
}

# The same choice as the constraints made while they were read, on the same database and corner.
proc reference_pin {clock} {
    global references
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
        error "write_sdc: at_mean_arrival $clock gave no reference pin ($words): is the tree built?"
    }
    set pin [lindex $words [expr {$index + 1}]]
    set name [get_full_name $pin]
    if {![dict exists $references $name]} {
        dict set references $name [list $clock [clock_arrival $pin $clock max] [clock_arrival $pin $clock min]]
    }
    return $name
}

# =============================================================================
# Writing
# =============================================================================

# The constraints run again in an interpreter of their own, where each query returns its own text and each
# command hands its words, with the line that it stands on, to handoff_command.
set source_lines [split [read [set channel [open $sdc]]] \n]
close $channel
set written {}
set commented {}
set case_redirects 0

# The comment above a command: lines of the same group (no blank line between) and the head of an enclosing
# block are passed over, rule lines left out.
proc comment_above {line} {
    global source_lines
    set index [expr {$line - 2}]
    while {$index >= 0} {
        set text [string trim [lindex $source_lines $index]]
        if {$text eq ""} {
            return {}
        }
        if {[string match #* $text]} {
            break
        }
        incr index -1
    }
    set block {}
    while {$index >= 0 && [string match #* [set text [string trim [lindex $source_lines $index]]]]} {
        if {![regexp {^# *=+$} $text]} {
            set block [linsert $block 0 $text]
        }
        incr index -1
    }
    return [list [expr {$index + 2}] $block]
}

proc put {text} {
    global written
    lappend written $text
}

proc put_comment {line} {
    global commented
    lassign [comment_above $line] start block
    if {![llength $block] || [dict exists $commented $start]} {
        return
    }
    dict set commented $start 1
    put ""
    foreach text $block {
        put $text
    }
}

# A query's own text travels marked, so that it is written as it stands and not quoted.
set mark \x01
proc word {value} {
    global mark
    if {[string index $value 0] eq $mark} {
        return [string range $value 1 end]
    }
    if {[string is double -strict $value] || [regexp {^-[a-z_]+$} $value]} {
        return $value
    }
    return [list $value]
}

proc query {name args} {
    global mark
    set words [list $name]
    foreach value $args {
        lappend words [expr {[string index $value 0] eq "-" ? $value : "{$value}"}]
    }
    return "$mark\[[join $words]\]"
}

proc format_time {value} {
    return [format %.3f $value]
}

# set_input_delay and set_output_delay: a budget with a reference pin becomes its figure for each side.
proc port_delay {command line arguments} {
    global references
    set clock ""
    set reference ""
    set sides {}
    set flags {}
    set value ""
    set objects {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set item [lindex $arguments $index]
        switch -exact -- $item {
            -clock          { set clock [lindex $arguments [incr index]] }
            -reference_pin  { set reference [lindex $arguments [incr index]] }
            -max - -min     { lappend sides [string range $item 1 end] }
            -add_delay - -clock_fall - -rise - -fall - -network_latency_included - -source_latency_included {
                lappend flags $item
            }
            default {
                if {[string match -* $item]} {
                    error "write_sdc: line $line: $command $item is not handled"
                }
                if {$value eq ""} {
                    set value $item
                } else {
                    lappend objects $item
                }
            }
        }
    }
    if {$clock eq "" || $value eq "" || [llength $objects] != 1} {
        error "write_sdc: line $line: $command without a clock, a delay or one object list"
    }
    if {$reference eq ""} {
        put [join [concat [list $command -clock [word $clock]] $sides $flags [list $value [word [lindex $objects 0]]]]]
        return
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    lassign [dict get $references $reference] reference_clock late early
    if {$reference_clock ne $clock} {
        error "write_sdc: line $line: reference $reference is of $reference_clock, not $clock"
    }
    foreach side $sides {
        set which [expr {$side eq "max" ? "late" : "early"}]
        set relation [expr {$command eq "set_input_delay" ? "+" : "-"}]
        set arrival [expr {$which eq "late" ? $late : $early}]
        set figure [expr "$value $relation $arrival"]
        put [format "# %s: %s ps from the mean arrival of %s = %s %s %s ps, the %s arrival at %s" \
                 $side $value $clock $value $relation [format_time $arrival] $which $reference]
        put [join [concat [list $command -clock [word $clock] -$side] $flags \
                       [list [format_time $figure] [word [lindex $objects 0]]]]]
    }
}

proc handoff_command {command line args} {
    global mode mark case_redirects
    put_comment $line
    switch -exact -- $command {
        set_input_delay - set_output_delay {
            port_delay $command $line $args
        }
        set_case_analysis {
            # In shift the constant on scan_en goes to the scan flops' SE pins, as in the block's own sessions.
            if {$mode eq "shift" && [lindex $args 1] eq "${mark}\[get_ports {scan_en}\]"} {
                incr case_redirects
                put "# The timer passes no clock edge through an ICG whose SE is held at 1, so the shift constant on"
                put "# scan_en stands on the scan flip-flops' SE pins, and the registers behind the clock gates stay timed."
                put "set_case_analysis [lindex $args 0] \[get_pins -of_objects \[get_cells -hierarchical\
                     -filter \"ref_name=~SDFH*\"\] -filter \"lib_pin_name==SE\"\]"
            } else {
                put [join [concat [list $command] [lmap value $args {word $value}]]]
            }
        }
        default {
            put [join [concat [list $command] [lmap value $args {word $value}]]]
        }
    }
    return ""
}

proc handoff_reference {clock} {
    return [list -clock $clock -reference_pin [reference_pin $clock]]
}

proc handoff_source {file} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
        error "write_sdc: the constraints source $file, which the hand-off set does not hold"
    }
    return ""
}

set reader [interp create]
foreach name {handoff_command handoff_reference handoff_source query} {
    interp alias $reader $name {} $name
}
interp eval $reader [list set mark $mark]
interp eval $reader {
    set ::clock_tree_built 1
    foreach name {get_ports get_pins get_cells get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
        proc $name {args} [format {return [query %s {*}$args]} $name]
    }
    foreach name {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_input_delay
                  set_output_delay set_driving_cell set_load set_timing_derate set_max_delay set_min_delay
                  set_false_path set_multicycle_path set_disable_timing set_clock_groups set_max_transition
                  set_max_fanout set_max_capacitance set_clock_latency set_clock_transition} {
        proc $name {args} [format {return [handoff_command %s [dict get [info frame -1] line] {*}$args]} $name]
    }
    proc at_mean_arrival {clock} {
        return [handoff_reference $clock]
    }
    rename source handoff_source_file
    proc source {file} {
        return [handoff_source $file]
    }
    proc unknown {args} {
        error "write_sdc: the constraints call [lindex $args 0], which this writer does not handle"
    }
}
interp eval $reader [list handoff_source_file $sdc]
interp delete $reader

if {$mode eq "shift" && $case_redirects != 1} {
    error "write_sdc: the shift constraints hold the scan_en port $case_redirects times, not once"
}
if {![dict size $references]} {
    error "write_sdc: no port budget was resolved"
}

# =============================================================================
# File
# =============================================================================

set name [file tail $::env(OUT)]
set channel [open $::env(OUT) w]
puts $channel "# $name : $mode constraints of [[ord::get_db_block] getName] at $corner, written by\
    scripts/handoff/write_sdc.tcl from $::env(IN) at commit $::env(COMMIT)"
puts $channel "# Parasitics [file tail $::env(PARASITICS)]; source constraints $sdc. Written for this database and corner:"
puts $channel "# each port budget counts from the mean clock arrival at the registers and is resolved here to its figure."
puts $channel "# Times in ps, capacitances in fF, as in the kit's Liberty."
puts $channel "#"
puts $channel "# Reference registers (late / early arrival of the rising clock edge, ps):"
dict for {pin values} $references {
    lassign $values clock late early
    puts $channel [format "#   %-8s %-60s %9s / %s" $clock $pin [format_time $late] [format_time $early]]
}
foreach text $written {
    puts $channel $text
}
close $channel
puts "write_sdc: wrote $::env(OUT) with [dict size $references] reference registers"
