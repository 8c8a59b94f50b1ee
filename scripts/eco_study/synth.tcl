# -----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of the EDC unit alone
# -----------------------------------------------------------------------------

yosys -import

set build_dir $::env(BUILD_DIR)
set rtl_dir   $::env(RTL_DIR)
set slow_libs [lsort [glob $build_dir/lib/*_SS_*.lib]]
set dont_use  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# =============================================================================
# Read
# =============================================================================

foreach lib $slow_libs {
    read_liberty -lib -overwrite $lib
}
read_slang --top dcc_edc $rtl_dir/dcc_pkg.sv $rtl_dir/dcc_clock_gate.sv $rtl_dir/dcc_edc.sv
hierarchy -check -top dcc_edc
chformal -remove

# =============================================================================
# Mapping
# =============================================================================

synth -top dcc_edc -flatten -noabc
opt -purge

set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
dfflibmap -liberty [lindex [lsearch -all -inline $slow_libs *SEQ_LVT*] 0] {*}$dont_use_args
opt -purge

set liberty_args [concat {*}[lmap lib $slow_libs {list -liberty $lib}]]
abc -D 500 {*}$liberty_args {*}$dont_use_args
opt_clean -purge

setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

tee -o $build_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
