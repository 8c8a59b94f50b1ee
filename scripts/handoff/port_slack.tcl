# -----------------------------------------------------------------------------
# port_slack.tcl : worst setup and hold slack of every data port
# -----------------------------------------------------------------------------

# Sourced by write_sdc.tcl (openroad, the block's own constraints) and by sdc_check.tcl (sta, the hand-off set),
# so that both sides of the read-back count in the same way. Runs in openroad and in sta.

# {port {setup hold}} for every input and output that is no clock source, by name. A side without a timed path
# is "-". Setup covers max delays and recovery, hold covers removal, as the timer groups them.
#
# The timer's slack at the port pin is the worst of the paths through it. It reads INF where no path is timed
# and 0 at a pin held constant, so a 0 is checked against the port's paths themselves.
proc port_slacks {} {
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set rows {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_sources} {
            continue
        }
        set worst {}
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            if {[string match -nocase *inf* $slack]} {
                lappend worst -
            } elseif {$slack == 0} {
                lappend worst [path_slack $port $side]
            } else {
                lappend worst [format %.3f $slack]
            }
        }
        dict set rows $name $worst
    }
    if {![dict size $rows]} {
        error "port_slacks: no data port"
    }
    return $rows
}

proc path_slack {port side} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set low ""
    foreach path [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$low eq "" || $slack < $low} {
            set low $slack
        }
    }
    return [expr {$low eq "" ? "-" : [format %.3f $low]}]
}

proc write_port_slacks {rows file} {
    set channel [open $file w]
    puts $channel "# port setup_ps hold_ps"
    dict for {name worst} $rows {
        puts $channel "$name $worst"
    }
    close $channel
}

proc read_port_slacks {file} {
    set channel [open $file]
    set rows {}
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        if {[llength $line] != 3} {
            close $channel
            error "read_port_slacks: unparsed line in $file: $line"
        }
        dict set rows [lindex $line 0] [lrange $line 1 2]
    }
    close $channel
    if {![dict size $rows]} {
        error "read_port_slacks: no port in $file"
    }
    return $rows
}
