# -----------------------------------------------------------------------------
# place.tcl : global and detailed placement of the unit
# -----------------------------------------------------------------------------

source $::env(STUDY_DIR)/libraries.tcl
read_db $build_dir/2_floorplan.odb
read_constraints

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
global_placement -density 0.6
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build_dir/3_place.odb
