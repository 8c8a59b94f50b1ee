# -----------------------------------------------------------------------------
# clock_gates.tcl : clock gates split by region and placed among their registers
# -----------------------------------------------------------------------------

# A clock gate placed beside its enable logic drives a subtree that spans its registers from one corner, and
# a gate whose registers sit in several macro channels gets a subtree that crosses the macros (run R2: the
# shadow stage gates of each channel spanned up to 94 x 89 um). Each such gate is cloned once per region of
# its registers, with the clone's clock, enable and test enable on the gate's own nets, so that every register
# keeps the same gating function. Regions come from cuts at the widest gap between registers along the longer
# side, which falls on a macro where the registers straddle one.

# A clone copies its gate's nets without looking at them, so every load must be a flip-flop's or latch's clock pin
# and every input of the gate must be connected.
proc gate_sinks {gate} {
    foreach term {CLK ENA SE} {
        if {[[$gate findITerm $term] getNet] eq "NULL"} {
            error "clock gate [$gate getName] has its $term pin unconnected"
        }
    }
    set sinks {}
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        error "clock gate [$gate getName] drives no net"
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $gate} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
            error "clock gate [$gate getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
                   ([$master getName]), which is not a flip-flop clock pin"
        }
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $sinks
}

proc sink_box {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc sink_centre {sinks} {
    set count [llength $sinks]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count}]
    return [list [expr {round($x)}] [expr {round($y)}]]
}

# Cuts between the first and last quarter of the sorted registers, at the widest gap
proc split_region {sinks max_sinks max_span_dbu} {
    lassign [sink_box $sinks] x0 y0 x1 y1
    set count [llength $sinks]
    if {$count <= $max_sinks && $x1 - $x0 <= $max_span_dbu && $y1 - $y0 <= $max_span_dbu} {
        return [list $sinks]
    }
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set first [expr {max(1, $count / 4)}]
    set last  [expr {max($first, $count - $count / 4)}]
    set cut $first
    set widest -1
    for {set index $first} {$index <= $last && $index < $count} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    return [concat [split_region [lrange $sorted 0 [expr {$cut - 1}]] $max_sinks $max_span_dbu] \
                   [split_region [lrange $sorted $cut end] $max_sinks $max_span_dbu]]
}

proc place_at {inst centre} {
    lassign $centre x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Returns report lines, one per gate: name, registers, regions and the span of the widest region in um
proc split_clock_gates {max_sinks max_span_um} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set max_span [expr {round($max_span_um * $dbu)}]
    set lines {}
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    foreach gate $gates {
        set sinks [gate_sinks $gate]
        if {![llength $sinks]} {
            continue
        }
        set regions [split_region $sinks $max_sinks $max_span]
        set output [[$gate findITerm GCLK] getNet]
        set widest 0.0
        set index 0
        foreach region $regions {
            lassign [sink_box $region] x0 y0 x1 y1
            set widest [expr {max($widest, double(max($x1 - $x0, $y1 - $y0)) / $dbu)}]
            if {$index == 0} {
                place_at $gate [sink_centre $region]
                incr index
                continue
            }
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region$index"]
            foreach term {CLK ENA SE} {
                [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
                if {[[$clone findITerm $term] getNet] ne [[$gate findITerm $term] getNet]} {
                    error "clone [$clone getName] has its $term pin off its gate's net"
                }
            }
            set net [odb::dbNet_create $block "[$output getName]_region$index"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach sink $region {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            place_at $clone [sink_centre $region]
            incr index
        }
        lappend lines [format "%-56s %5d registers %3d regions, widest %5.1f um" \
                           [$gate getName] [llength $sinks] [llength $regions] $widest]
    }
    return $lines
}
