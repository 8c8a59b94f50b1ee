# -----------------------------------------------------------------------------
# wires.tcl : per-net wire signatures and their comparison
# -----------------------------------------------------------------------------

# A net's signature holds its wire and via counts, its wire length in database units and a checksum of
# its sorted shapes, so that the same shapes written in another order still match.
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {0 0 0 0}
    }
    set shapes {}
    set length 0
    set vias 0
    set iterator   [odb::dbWirePathItr]
    set path       [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getName]
                incr vias
            } else {
                set layer [[$shape getTechLayer] getName]
                incr length [expr {max([$shape getDX], [$shape getDY])}]
            }
            lappend shapes "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
    }
    set shapes [lsort -unique $shapes]
    return [list [expr {[llength $shapes] - $vias}] $vias $length [zlib crc32 [join $shapes \n]]]
}

proc wire_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set signatures [$net getName] [wire_signature $net]
        }
    }
    return $signatures
}

proc write_signatures {signatures file_name} {
    set channel [open $file_name w]
    dict for {name signature} $signatures {
        puts $channel "$name $signature"
    }
    close $channel
}

proc read_signatures {file_name} {
    set signatures {}
    set channel [open $file_name]
    while {[gets $channel line] >= 0} {
        dict set signatures [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    return $signatures
}

# =============================================================================
# Comparison
# =============================================================================

# Returns counts of kept, changed, new and unwired nets, the changed nets' names and the total
# length and via count before and after.
proc compare_signatures {before after} {
    set kept 0
    set new 0
    set unwired 0
    set changed {}
    set totals {0 0 0 0}
    dict for {name signature} $after {
        lassign $signature wires vias length
        lset totals 2 [expr {[lindex $totals 2] + $length}]
        lset totals 3 [expr {[lindex $totals 3] + $vias}]
        if {![dict exists $before $name]} {
            incr new
        } elseif {$wires + $vias == 0} {
            incr unwired
        } elseif {[dict get $before $name] eq $signature} {
            incr kept
        } else {
            lappend changed $name
        }
    }
    dict for {name signature} $before {
        lset totals 0 [expr {[lindex $totals 0] + [lindex $signature 2]}]
        lset totals 1 [expr {[lindex $totals 1] + [lindex $signature 1]}]
    }
    return [list $kept [llength $changed] $new $unwired $changed $totals]
}
