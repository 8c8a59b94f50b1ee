# -----------------------------------------------------------------------------
# hold_shift.tcl : hold repair with the shift-mode constraints after the functional repair
# -----------------------------------------------------------------------------

# The functional repair cannot see shift hold: between domains func bounds every crossing without a hold check,
# while in shift all four trees run in phase and the chains cross through lockup latches; and the scan flops'
# data pins keep their hold checks with a minimum input delay of 0 at the PHY pins (40 ps in func). This session
# reads the shift constraints alone and repairs their hold, which only adds delay on the paths that miss.

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/hold_share.tcl
set report_dir $::env(REPORT_DIR)
set hold_margin_ps    10.0
set hold_buffer_prefix hold
# The reset delay chains get a margin of their own. With the common 10 ps, sign-off S5 on route R5 found removal
# at the reset synchronizers up to 14.8 ps below this session's placement estimate (-0.9 ps at FF on
# u_core_reset/u_first), 13.9 ps of it because the session timed core_rst_n from another reference register
# (now mended in shift_case.tcl). 25 ps would cover the whole loss with 10 ps to spare; recovery keeps more than
# 500 ps in func and 5.5 ns in shift.
set reset_margin_ps   25.0

estimate_parasitics -placement
source $::env(FLOW_DIR)/reset_delay.tcl
delay_reset_pins $reset_margin_ps BUFx2_ASAP7_75t_R 6 $report_dir/7_reset_delay.txt
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps -verbose
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/7_check_placement_shift.txt
estimate_parasitics -placement

write_hold_summary $report_dir/7_cts.txt $hold_buffer_prefix
write_db $::env(OUT)
