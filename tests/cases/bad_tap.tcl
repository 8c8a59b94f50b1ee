# -----------------------------------------------------------------------------
# bad_tap.tcl : a copy of a tree database with one macro tap spoilt, for the tap report's own test
# -----------------------------------------------------------------------------

# The leaf buffer of the first macro clock pin in name order becomes a delay cell, so that the pin is clocked
# after its registers while its leaf still holds a target: the pin has a row and a fault in the tap report,
# which must name that pin, and that pin alone, and still count 32 pins.
read_db $::env(IN)
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match -nocase *clk* [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lappend leaves [list [$inst getName]/[[$iterm getMTerm] getName] [$driver getInst]]
            }
        }
    }
}
set leaves [lsort -index 0 $leaves]
foreach entry $leaves {
    lassign $entry pin leaf
    set target [odb::dbDoubleProperty_find $leaf macro_advance_ps]
    if {$target ne "NULL"} {
        set flavour [lindex [split [[$leaf getMaster] getName] _] end]
        set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_$flavour]
        if {$delay eq "NULL" || ![$leaf swapMaster $delay]} {
            error "bad tap: [$leaf getName] could not become HB4xp67_ASAP7_75t_$flavour"
        }
        puts "bad tap: [$leaf getName], which drives $pin, is now [$delay getName]"
        write_db $::env(OUT)
        exit 0
    }
}
error "bad tap: no macro clock pin is driven by a leaf buffer with a target advance"
