# -----------------------------------------------------------------------------
# cut_ends.tcl : nets whose stored wire ends on one of their own pins at a routing window edge
# -----------------------------------------------------------------------------

# The route stage cuts each wire where it crosses the edge of one of its routing windows and stores the cut
# end without extension, which a new router session reads as a contact with the pin under it. The router then
# takes the pin into the window that holds the end, and where none of the pin's access points lies in that
# window it stops with DRT-1231. Window edges lie on gcell lines in every pass, whatever the pass's offset.
#
# cut_end_nets returns, for each net with a wire end on a gcell line, with no via of the net on that layer
# there, inside the box of one of the net's own pins on a layer of that pin, the net's name mapped to the pin,
# the layer and the point. It does not ask where the pin's access points lie: a new session computes them
# afresh and may choose others than the stored ones, and passes after the first move their windows, so
# every such net is named.
proc cut_end_nets {block} {
    set grid [$block getGCellGrid]
    set on_line {}
    foreach x [$grid getGridX] {
        dict set on_line x$x 1
    }
    foreach y [$grid getGridY] {
        dict set on_line y$y 1
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }

        # Wire ends on gcell lines that carry no via
        set ends {}
        set vias {}
        $iterator begin [$net getWire]
        while {[$iterator getNextPath $path]} {
            set point [$path cget -point]
            lappend ends [list [[$path cget -layer] getName] [$point getX] [$point getY]]
            while {[$iterator getNextShape $path_shape]} {
                set point [$path_shape cget -point]
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                        dict set vias [list [$layer getName] [$point getX] [$point getY]] 1
                    }
                } else {
                    lappend ends [list [[$shape getTechLayer] getName] [$point getX] [$point getY]]
                }
            }
        }
        set cuts {}
        foreach end $ends {
            lassign $end layer x y
            if {![dict exists $vias $end] && ([dict exists $on_line x$x] || [dict exists $on_line y$y])} {
                lappend cuts $end
            }
        }
        if {[llength $cuts] == 0} {
            continue
        }

        # Pins of the net under those ends
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set layers {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry getTechLayer] ne "NULL"} {
                        dict set layers [[$geometry getTechLayer] getName] 1
                    }
                }
            }
            foreach cut $cuts {
                lassign $cut layer x y
                if {[dict exists $layers $layer] && $x >= [$box xMin] && $x <= [$box xMax]
                    && $y >= [$box yMin] && $y <= [$box yMax]} {
                    dict set found [$net getName] "[$iterm getName] $layer ($x $y)"
                }
            }
        }
    }
    return $found
}
