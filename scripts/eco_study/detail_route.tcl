# -----------------------------------------------------------------------------
# detail_route.tcl : fill and detailed routing of the unit
# -----------------------------------------------------------------------------

source $::env(STUDY_DIR)/libraries.tcl
read_db $build_dir/5_groute.odb

set fill_masters {}
foreach tag {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$tag
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

set_routing_layers -signal M2-M7 -clock M4-M7
set route_start [clock milliseconds]
detailed_route -output_drc $build_dir/6_route_drc.rpt -verbose 1
puts [format "detailed route time: %.1f s" [expr {([clock milliseconds] - $route_start) / 1000.0}]]

write_db $build_dir/6_route.odb
