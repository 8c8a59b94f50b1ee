# -----------------------------------------------------------------------------
# floorplan.tcl : outline, pins, taps and power grid of the unit
# -----------------------------------------------------------------------------

source $::env(STUDY_DIR)/libraries.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_verilog $build_dir/1_synth.v
link_design dcc_edc
read_constraints

# =============================================================================
# Outline and pins
# =============================================================================

initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 2.16 -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.15 -corner_avoidance 1

# =============================================================================
# Taps and power grid
# =============================================================================

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
source $platform_dir/openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl
pdngen

write_db $build_dir/2_floorplan.odb
