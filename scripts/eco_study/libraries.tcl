# -----------------------------------------------------------------------------
# libraries.tcl : kit views and clock of the EDC unit
# -----------------------------------------------------------------------------

set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)

foreach lib [lsort [glob $build_dir/lib/*_SS_*.lib]] {
    read_liberty $lib
}

proc read_constraints {} {
    create_clock -name clk -period 1000 [get_ports clk]
    set_input_delay  200 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
    set_output_delay 200 -clock clk [all_outputs]
    source $::platform_dir/setRC.tcl
}
