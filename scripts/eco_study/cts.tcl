# -----------------------------------------------------------------------------
# cts.tcl : clock tree of the unit
# -----------------------------------------------------------------------------

source $::env(STUDY_DIR)/libraries.tcl
read_db $build_dir/3_place.odb
read_constraints

# CTS_NDR names the tree's non-default rule strategy, and the tool's own default applies when it is empty.
set ndr_args [expr {[info exists ::env(CTS_NDR)] && $::env(CTS_NDR) ne "" ? [list -apply_ndr $::env(CTS_NDR)] : {}}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx8_ASAP7_75t_L -sink_clustering_enable \
    {*}$ndr_args
detailed_placement
check_placement -verbose

write_db $build_dir/4_cts.odb
