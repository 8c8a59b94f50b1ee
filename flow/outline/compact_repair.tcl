# -----------------------------------------------------------------------------
# compact_repair.tcl : clock edits of the compact derivative's post-route repair
# -----------------------------------------------------------------------------

# Sourced by flow/eco.tcl as its patch (flow/repair.mk), with its patch procedures, on the derivative's routed
# database R8 before timing repair. Each edit names the cells and nets of R8 and stops the session if one is
# missing, so that a rebuilt tree is not edited blindly. The ECO re-times every net that an edit touches on
# placement estimates and keeps R8's extraction on the rest.

proc repair_net {name} {
    set net [patch_find Net $name]
    if {$net eq "NULL"} {
        error "compact repair: no net $name in the routed database"
    }
    return $name
}

# 1. Register clock pin slew. clkbuf_leaf_78_core_clk_regs at (178, 90) drives two registers, the second,
#    u_chb/u_shadow/stage2_lookup, 60 um away at (220, 108): 21 fF of wire on the leaf net and 101.3 ps of slew
#    at SS and 97.7 ps at TT on that clock pin against 60 ps (run S16). The leaf clkbuf_leaf_77_core_clk_regs
#    of the same ungated register tree stands 27 um from the register, with two sinks, and reaches its clock
#    pins within 1 ps of the present arrival (350.3 ps at SS).
patch_move_pin {u_chb/u_shadow/stage2_lookup$_SDFF_PP0_} CLK [repair_net clknet_leaf_77_core_clk_regs]

# 2. Setup. All 37 failing endpoints of S16 (-50.1 ps at SS) start at u_chb/u_shadow/stage2_pair, whose clock
#    gate region arrives at 372.4 ps against 241 ps at the capturing stage3_stored registers. The tree's delay
#    cell delaybuf_13_core_clk stands at (218.0, 87.8), 43 um east of its five loads, the clock gates of
#    u_chb/u_shadow at about (176, 96) and delaybuf_14_core_clk, so its 34 fF star net and the net on to
#    delaybuf_14 carried 53 and 64 ps of wire delay. A new delay cell of the same master replaces it and starts
#    at the mean of the cells that it connects to, by the ECO's placement of new cells; its loads then sit
#    beside it. On R8's extraction with placement estimates for the touched nets, the worst setup slack rose
#    from -50.1 to -6.6 ps before any repair, and the latest core_clk register from 401.0 to 389.5 ps.
set delay_in  [repair_net delaynet_16_core_clk]
set delay_out [repair_net delaynet_13_core_clk]
patch_remove_cell delaybuf_13_core_clk
patch_add_cell eco_delaybuf_13_core_clk BUFx16f_ASAP7_75t_SL
patch_connect eco_delaybuf_13_core_clk A $delay_in
patch_connect eco_delaybuf_13_core_clk Y $delay_out

# 3. Clock skew and insertion. After edits 1 and 2, core_clk's registers arrive at 273.0 to 389.5 ps at SS on
#    the same timing (against 80 ps of skew and 350 ps of insertion). The late ones sit behind four long star
#    nets of the tree, whose drivers stand 30 to 75 um from their loads in the centre column (x 175 to 180 um)
#    and reach them with 104 to 216 ps of slew: delaybuf_26_core_clk to the leaves clkbuf_leaf_41 and 37 (197
#    gated registers at 374 to 390 ps), clkbuf_4_10_0_core_clk_regs to the leaves 96 to 101 (up to 374 ps),
#    clkbuf_4_12_0_core_clk_regs to eleven leaves at x 132 to 146 um (up to 356 ps), and
#    clkbuf_4_0_0_core_clk_regs to the leaf 151, 75 um west (a lockup latch at 352 ps). Each far group gets a
#    buffer of the tree's delay-cell master of its own, started by the ECO at the mean of the cells that it
#    connects to, so that the long wire becomes one short, lightly loaded net and the group's star. On the same
#    timing, the registers then arrive at 273.0 to 349.5 ps (skew 76.5 ps), the worst hold before repair is
#    -21.9 ps, and the worst setup is unchanged at -6.6 ps; both are left to the ECO's repair.
proc repair_split {name input loads} {
    patch_add_cell $name BUFx16f_ASAP7_75t_SL
    patch_connect $name A [repair_net $input]
    patch_connect $name Y ${name}_net
    foreach load $loads {
        patch_move_pin $load A ${name}_net
    }
}
repair_split eco_clock_leaf_41_37 delaynet_26_core_clk {clkbuf_leaf_41_core_clk clkbuf_leaf_37_core_clk}
repair_split eco_clock_4_10_0 clknet_4_10_0_core_clk_regs \
    [lmap leaf {96 97 98 99 100 101} {format clkbuf_leaf_%d_core_clk_regs $leaf}]
repair_split eco_clock_4_12_0 clknet_4_12_0_core_clk_regs \
    [lmap leaf {66 85 116 117 118 119 120 123 124 125 126} {format clkbuf_leaf_%d_core_clk_regs $leaf}]
repair_split eco_clock_leaf_151 clknet_4_0_0_core_clk_regs {clkbuf_leaf_151_core_clk_regs}
