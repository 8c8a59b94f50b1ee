# -----------------------------------------------------------------------------
# wires.tcl : per-net wire signatures and their comparison
# -----------------------------------------------------------------------------

source $::env(STUDY_DIR)/../wire_shapes.tcl

# A net's signature holds its wire and via counts, its wire length in database units and a checksum of
# its shapes (wire_shapes.tcl). A shape named by no routing layer is a via.
proc wire_signature {net} {
    set shapes [wire_shapes $net]
    if {![llength $shapes]} {
        return {0 0 0 0}
    }
    set tech [ord::get_db_tech]
    set length 0
    set vias 0
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {[$tech findLayer $layer] eq "NULL"} {
            incr vias
        } else {
            incr length [expr {max($x1 - $x0, $y1 - $y0)}]
        }
    }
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
