# -----------------------------------------------------------------------------
# global_route.tcl : global routing of the unit
# -----------------------------------------------------------------------------

source $::env(STUDY_DIR)/libraries.tcl
read_db $build_dir/4_cts.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -verbose

write_db $build_dir/5_groute.odb
