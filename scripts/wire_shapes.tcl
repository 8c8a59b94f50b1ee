# -----------------------------------------------------------------------------
# wire_shapes.tcl : a net's routed wire and via rectangles
# -----------------------------------------------------------------------------

# A net's wiring as its sorted wire and via rectangles, each as layer or via name and box in database
# units, so that a net written again with the same shapes in another order compares equal.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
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
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            lappend shapes "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
    }
    return [lsort -unique $shapes]
}
