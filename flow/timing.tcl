# -----------------------------------------------------------------------------
# timing.tcl : corners, parasitic estimates and repair constraints
# -----------------------------------------------------------------------------

define_corners ss ff
foreach lib [concat [corner_libs SS] [macro_libs SS]] {
    read_liberty -corner ss $lib
}
foreach lib [concat [corner_libs FF] [macro_libs FF]] {
    read_liberty -corner ff $lib
}

source $platform_dir/setRC.tcl
# The kit's clock estimate of 51 ohm/um overstates a tree that is built on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $dont_use_cells

source $::env(FLOW_DIR)/shift_case.tcl
read_mode_sdc $::env(SDC)
