# -----------------------------------------------------------------------------
# shift_case.tcl : shift-mode constant on the scan enables
# -----------------------------------------------------------------------------

# OpenSTA passes no edge through an ICG whose SE is held at 1, so the shift constant goes on the scan flops' SE
# pins instead of the port, and the registers behind clock gates keep their hold checks (run S3: 108 shift hold
# misses between clocks behind the gates).
#
# The constant must stand there before the SDC sets its port budgets. at_mean_arrival picks each budget's
# reference register among the registers that the clock reaches, and the sign-off, which times the registers
# behind the gates, picks among all of them. With the constant on the port, a session picks among the ungated
# registers alone: on route R5 at FF, 1,179 of 6,225 core_clk registers, with a mean arrival of 188.8 ps
# against 175.2 ps, so core_rst_n was timed 13.9 ps late and the removal miss of sign-off S5 stayed hidden.
# While the body runs (a script that reads the shift SDC), a constant on the scan_en port therefore goes to the
# scan flops' SE pins, and the SDC must set it exactly once.
proc with_shift_case_on_scan_flops {body} {
    set ::shift_case_redirects 0
    rename ::set_case_analysis ::shift_case_set_case_analysis
    proc ::set_case_analysis {value objects} {
        if {$objects ne [get_ports scan_en]} {
            return [::shift_case_set_case_analysis $value $objects]
        }
        set scan_flops [get_cells -hierarchical -filter "ref_name=~SDFH*"]
        if {![llength $scan_flops]} {
            error "no scan flip-flops for the shift case analysis"
        }
        incr ::shift_case_redirects
        ::shift_case_set_case_analysis $value [get_pins -of_objects $scan_flops -filter "lib_pin_name==SE"]
    }
    set code [catch {uplevel 1 $body} message options]
    rename ::set_case_analysis {}
    rename ::shift_case_set_case_analysis ::set_case_analysis
    if {$code} {
        return -options $options $message
    }
    if {$::shift_case_redirects != 1} {
        error "the shift constraints hold the scan_en port $::shift_case_redirects times, not once"
    }
}

# Every session reads one mode's constraints here, the shift constraints with the constant on the SE pins.
proc read_mode_sdc {sdc} {
    if {[file tail $sdc] eq "shift.sdc"} {
        with_shift_case_on_scan_flops [list uplevel #0 [list read_sdc $sdc]]
    } else {
        uplevel #0 [list read_sdc $sdc]
    }
}
