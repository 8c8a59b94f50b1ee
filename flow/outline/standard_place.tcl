# -----------------------------------------------------------------------------
# standard_place.tcl : timing-driven global placement of the standard outline
# -----------------------------------------------------------------------------

# As flow/place_global.tcl, with the density penalty's step bound lowered from the placer's default of 1.05
# to 1.03. At the default, the release 1.6 netlist diverged on this outline: past an overflow of about 0.2 the
# wirelength rose from 3.9e5 to 1.1e6 um while the overflow kept falling, so the placer's own divergence test
# did not fire, and the timing and routing that followed were far off. A smaller bound is the placer's own
# remedy for divergence; the trials on the release 1.6 netlist are recorded in Peridot-DCC Runs.

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN)
global_connect
source $::env(FLOW_DIR)/timing.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 \
    -max_phi_coef 1.03

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $::env(OUT)
