# -----------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to the M9 mesh
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN)

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Strap pitches of M5 and M6, then of M7 to M9, from the outline's figures (flow/outline/*.mk)
if {[llength $::env(GRID_PITCHES)] != 2} {
    error "GRID_PITCHES must hold two pitches, not '$::env(GRID_PITCHES)'"
}
lassign $::env(GRID_PITCHES) lower_pitch upper_pitch
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $lower_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $lower_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $upper_pitch -offset 1.0
# M8 and M9 sit above the signal layers, so their pitch is halved at no routing cost. At 21.6 um the FIFO row
# dropped 3.33% on VDD, at 10.8 um 2.01% (trial I1 on route R3).
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch $upper_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch $upper_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the deck's cut spacing, so their pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Macro grids
# =============================================================================

# The macros' supply pins run across them on M4 under open M5, so M5 straps drop onto them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -orient {R0 MY} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# =============================================================================
# Check and database
# =============================================================================

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUT)
