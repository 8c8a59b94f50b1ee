.. ----------------------------------------------------------------------------
.. release.rst : contents and state of release 1.4
.. ----------------------------------------------------------------------------

==============================
Peridot-DCC Release 1.4
==============================

1. State
========

Release 1.4 adds a compact derivative of ``peridot_dcc``: the RTL,
synthesized netlist, function, bench and limits of release 1.3,
implemented anew in an outline at 65% starting utilization, with a die of
265.248 x 149.040 um (39,532.6 um2), 13.3% smaller than release 1.3's
45,573.6 um2 (Peridot-DCC Specification, sections 8.1 and 9.1). The
ASIC carries four checkers, so the derivative saves 4 x 6,041 = 24,164
um2 of die. Release 1.3 stays as it is: its routed block is still the ECO
on R7, and no file that its stamps hash was changed. ``make OUTLINE=compact
signoff`` builds and signs off the derivative, and ``make signoff`` still
builds release 1.3.

The derivative routed with 0 violations (run R8), and a post-route
repair stage then ran release 1.3's ECO session on its own routed
database, with clock edits for its compact centre, timing repair on its
own extraction and routing of the changed nets (run E28). Its sign-off,
``make OUTLINE=compact signoff SIGNOFF_ARGS=--record`` at ``ac55108`` (run
S19), ended in SIGNOFF PASS with 29 checks. Every own check passed but
the clock report, whose core_clk skew of 92.8 ps and insertion of 364.3
ps at SS miss the Specification's 80 and 350 ps; that item stands in
``signoff/pending`` after three attempts (section 5). The same target,
run at ``ba34c57`` from an empty build folder on a new machine (run
S20), gave S19's verdict and every figure of its report but the RTL
simulation's run time. Release 1.3 is signed off by run S15 at ``bc2d6d9`` and unchanged: of the files that
its stamps hash only ``flow/eco.tcl`` changed, and after each change its
ECO reran with a byte-identical database (runs E27 and E29), so its
views and sign-off stand; ``make signoff`` at ``85ddca4`` (run S17) ended
in SIGNOFF PASS with 31 checks and every own check passing.

Every figure that passes through a macro rests on the derived macro
views and is an estimate, and so are IR drop and power, which rest on
the typical view.

2. Changes since 1.3
====================

=================================  ===============================================
Change                             Effect
=================================  ===============================================
Outlines                           ``OUTLINE`` selects ``flow/outline/standard.mk``
                                   or ``compact.mk``: figures, build folder and
                                   lock, configuration and the rule that makes
                                   the routed database (the ECO for release 1.3,
                                   the post-route repair for the derivative)
Floorplan, grid, floorplan check   read the outline's figures; the check adds the
                                   die area band and runs on the floorplan before
                                   placement and on a die over the ceiling, which
                                   must fail
Tree balancing                     a clock gate's output takes no moved cell; in
                                   the compact outline an early unit is delayed
                                   only when 28 ps early or more
Macro taps                         a stage of its own after the tree stage's
                                   repairs steps the leaf of each tap outside its
                                   limits; the tap report counts each pin once
Global route                       a stage of its own, with region density and
                                   slack by clock on its estimate; the shift
                                   session ends with design repair
Hand-off                           the set, limits file and sign-off report are
                                   taken by the configuration's name
CI                                 takes the derivative to its floorplan with taps
                                   and grid, with the floorplan check and
                                   ``signoff run --early``
Reports                            the setup group report no longer judges the
                                   hold-buffer share
Post-route repair                  ``flow/repair.mk`` runs the ECO session on the
                                   derivative's routed database with its clock
                                   edits (``flow/outline/compact_repair.tcl``);
                                   ``flow/eco_session.mk`` holds the session for
                                   both outlines
ECO hold repair                    where OpenROAD stops with RSZ-3009 on an input
                                   of a held register or macro, that input gets
                                   its own delay buffers and repair runs again
=================================  ===============================================

3. Contents
===========

The repository holds the RTL, the benches, the reference and Murphi
models, the constraints, the flow and the documents. ``make signoff``
rebuilds release 1.3 (R7 from release 1.1's commit where needed, the
macro views, the ECO, the views) and runs the sign-off and the own
checks; ``make OUTLINE=compact signoff`` does the same for the
derivative from synthesis to GDS in ``build/compact``, its routed
database through the post-route repair. ``make handoff``
and ``make OUTLINE=compact handoff`` write each set into
``build/handoff/peridot_dcc`` and ``build/handoff/peridot_dcc_compact``
and read it back. No built file is committed.

=========================  ===================================================
Item                       Content
=========================  ===================================================
``rtl/``                   the RTL of release 1.2
``tb/``, ``sim/``          the self-checking bench, locked for this release,
                           and its runs
``model/``                 reference model, its unit tests, Murphi models
``constraints/``           func, shift and the repair constraints
``flow/``, ``scripts/``    synthesis to views for both outlines
                           (``flow/outline/``), patch and ECO of release 1.3,
                           the derivative's post-route repair, own checks,
                           hand-off
``tests/``                 vectors, the patch generator's unit tests, the
                           fault that takes the mask out, the netlist of
                           the macro view check, the bad tap and the grown
                           die of the own checks' tests
``signoff/``               both configurations, both locked limits files,
                           pending list
``doc/``                   specification, interface, integration guide,
                           design review, models, this release
``runs/``                  the table of runs and their records
=========================  ===================================================

4. Figures
==========

Every figure of the two sign-off reports is listed below, release 1.3's
run S15 beside the derivative's run S19. The table is written by
``scripts/compare_reports.py`` from the two runs' ``report.json``; times
are in ps, and clock arrivals are the mean latency of each clock.

==================================  ============  =============  =======
Figure                              S15 (1.3)     S19 (compact)  Change
==================================  ============  =============  =======
bench_throughput_mbytes_s           68,012.8      68,012.8       +0.0%
bench_min_throughput_mbytes_s       68,012.8      68,012.8       +0.0%
bench_max_throughput_mbytes_s       68,012.8      68,012.8       +0.0%
rtl_simulation_s                    7.702         4.672          -39.3%
lines_percent                       100.0         100.0          +0.0%
branches_percent                    99.1          99.1           +0.0%
mutants_percent                     96.7          96.7           +0.0%
control_mutants_percent             95.0          95.0           +0.0%
synth_cells                         57,409        57,409         +0.0%
logic_cells                         53,338        53,338         +0.0%
registers                           15,176        15,176         +0.0%
crossings                           986           986            +0.0%
cells_added                         208           -
cells_removed                       75            -
cells_resized                       0             -
cells_moved                         0             -
nets_rerouted                       478           -
die_area_um2                        45,573.6      39,532.6       -13.3%
die_width_um                        285.1         265.2          -7.0%
die_height_um                       159.8         149.0          -6.8%
core_area_um2                       43,670.0      37,761.5       -13.5%
core_width_um                       280.8         260.9          -7.1%
core_height_um                      155.5         144.7          -6.9%
placed_cells                        69,083        70,569         +2.2%
cell_area_um2                       10,913.7      11,149.9       +2.2%
macro_area_um2                      14,981.1      14,981.1       +0.0%
utilisation_pct                     59.9          69.9           +16.6%
wire_length_um                      568,155.8     640,615.8      +12.8%
vias                                748,782       787,938        +5.2%
wire_length_M1_um                   0.000         0.000
wire_length_M2_um                   123,701.3     120,771.6      -2.4%
wire_length_M3_um                   203,622.9     210,825.7      +3.5%
wire_length_M4_um                   116,563.9     130,172.7      +11.7%
wire_length_M5_um                   48,132.8      70,746.8       +47.0%
wire_length_M6_um                   72,745.9      98,907.0       +36.0%
wire_length_M7_um                   3,389.0       9,191.9        +171.2%
wire_length_M8_um                   0.000         0.000
wire_length_M9_um                   0.000         0.000
wire_length_Pad_um                  0.000         0.000
router_violations                   0             0
power_mw                            227.2         229.3          +0.9%
internal_power_mw                   119.1         119.7          +0.5%
switching_power_mw                  15.1          16.4           +9.0%
leakage_power_mw                    3.096         3.113          +0.5%
clock_power_mw                      16.9          17.7           +4.7%
sequential_power_mw                 15.2          15.4           +0.8%
combinational_power_mw              12.0          12.8           +7.0%
macro_power_mw                      183.1         183.4          +0.2%
pad_power_mw                        0.000         0.000
workload_ps                         3446743.0 ps  3446743.0 ps   +0.0%
workload_energy_nj                  783.2         790.2          +0.9%
ir_drop_pct                         2.009         2.170          +8.0%
ir_drop_mv                          14.1          15.2           +8.0%
drc_violations                      0             0
drc_stock_markers                   66,525        59,070         -11.2%
wire_capacitance_SS_pf              94.4          111.4          +18.0%
wire_capacitance_TT_pf              94.4          111.4          +18.0%
wire_capacitance_FF_pf              94.4          111.4          +18.0%
setup_slack_func_SS_ps              29.1 ps       0.7 ps         -97.7%
hold_slack_func_SS_ps               15.3 ps       19.2 ps        +25.2%
setup_slack_func_TT_ps              173.3 ps      169.0 ps       -2.5%
hold_slack_func_TT_ps               7.8 ps        11.4 ps        +46.2%
setup_slack_func_FF_ps              244.7 ps      232.5 ps       -5.0%
hold_slack_func_FF_ps               4.8 ps        3.9 ps         -18.9%
setup_slack_shift_SS_ps             1402.5 ps     1414.8 ps      +0.9%
hold_slack_shift_SS_ps              15.3 ps       19.2 ps        +25.2%
setup_slack_shift_TT_ps             1486.4 ps     1509.9 ps      +1.6%
hold_slack_shift_TT_ps              7.8 ps        11.4 ps        +46.2%
setup_slack_shift_FF_ps             1536.5 ps     1562.5 ps      +1.7%
hold_slack_shift_FF_ps              4.8 ps        3.1 ps         -36.5%
period_ps                           941.0 ps      941.0 ps       +0.0%
period_core_clk_ps                  941.0 ps      941.0 ps       +0.0%
period_cha_clk_ps                   1000.0 ps     1000.0 ps      +0.0%
period_chb_clk_ps                   1000.0 ps     1000.0 ps      +0.0%
period_ring_clk_ps                  10000.0 ps    10000.0 ps     +0.0%
setup_slack_ps                      29.1 ps       0.7 ps         -97.7%
hold_slack_ps                       4.8 ps        3.1 ps         -36.5%
clock_arrival_cha_clk_func_SS_ps    215.9 ps      213.0 ps       -1.3%
clock_arrival_ring_clk_func_SS_ps   218.8 ps      247.5 ps       +13.1%
clock_arrival_core_clk_func_SS_ps   276.8 ps      289.4 ps       +4.5%
clock_arrival_chb_clk_func_SS_ps    201.9 ps      209.0 ps       +3.6%
clock_arrival_cha_clk_func_TT_ps    163.1 ps      161.2 ps       -1.2%
clock_arrival_ring_clk_func_TT_ps   165.2 ps      185.0 ps       +12.0%
clock_arrival_core_clk_func_TT_ps   209.9 ps      221.3 ps       +5.4%
clock_arrival_chb_clk_func_TT_ps    152.3 ps      158.1 ps       +3.8%
clock_arrival_cha_clk_func_FF_ps    135.7 ps      134.5 ps       -0.9%
clock_arrival_ring_clk_func_FF_ps   138.4 ps      153.1 ps       +10.6%
clock_arrival_core_clk_func_FF_ps   174.8 ps      185.7 ps       +6.2%
clock_arrival_chb_clk_func_FF_ps    126.8 ps      131.9 ps       +4.0%
clock_arrival_cha_clk_shift_SS_ps   215.9 ps      213.0 ps       -1.3%
clock_arrival_ring_clk_shift_SS_ps  218.8 ps      247.5 ps       +13.1%
clock_arrival_core_clk_shift_SS_ps  276.8 ps      289.4 ps       +4.5%
clock_arrival_chb_clk_shift_SS_ps   201.9 ps      209.0 ps       +3.6%
clock_arrival_cha_clk_shift_TT_ps   163.1 ps      161.2 ps       -1.2%
clock_arrival_ring_clk_shift_TT_ps  165.2 ps      185.0 ps       +12.0%
clock_arrival_core_clk_shift_TT_ps  209.9 ps      221.3 ps       +5.4%
clock_arrival_chb_clk_shift_TT_ps   152.3 ps      158.1 ps       +3.8%
clock_arrival_cha_clk_shift_FF_ps   135.7 ps      134.5 ps       -0.9%
clock_arrival_ring_clk_shift_FF_ps  138.4 ps      153.1 ps       +10.6%
clock_arrival_core_clk_shift_FF_ps  174.8 ps      185.7 ps       +6.2%
clock_arrival_chb_clk_shift_FF_ps   126.8 ps      131.9 ps       +4.0%
clock_latency_ps                    276.8 ps      289.4 ps       +4.5%
clock_skew_ps                       71.3 ps       118.5 ps       +66.2%
port_skew_ps                        28.9 ps       49.1 ps        +70.1%
clock_slew_ps                       42.1          40.0           -5.0%
timed_endpoints                     65,838        66,070         +0.4%
exceptions                          26            26             +0.0%
excepted_endpoints                  540           540            +0.0%
max_delays_ps                       941.0 ps      941.0 ps       +0.0%
all_levels_cells                    53,338        53,338         +0.0%
verdict                             PASS          PASS
==================================  ============  =============  =======

The die is 13.3% smaller and the core 13.5%. Placed cells rose by 2.2%
and cell area by 2.2%, wire by 12.8% and wire capacitance by about 18%,
most of it on M5 to M7, since the denser core routes more of its nets
over the macros. The sign-off's own clock figure, ``clock_skew_ps``,
counts differently from the clock report below and passes its check in
both runs. The own checks give the figures below; the derivative's
column before its repair is S16's (run R8).

=======================================  =====================  =====================  =====================
Figure                                   S15 (release 1.3)      S16 (compact, R8)      S19 (compact, E28)
=======================================  =====================  =====================  =====================
core_clk skew, SS                        58.9 ps                129.5 ps               92.8 ps (limit 80)
core_clk insertion, SS                   327.6 ps               401.0 ps               364.3 ps (limit 350)
Skew cha / chb / ring, SS                37.2 / 41.5 / 27.1 ps  49.8 / 50.1 / 78.3 ps  49.8 / 50.1 / 78.5 ps
Register clock pin slew, SS              46.4 ps                101.3 ps               45.9 ps
Macro clock pin slew, SS                 56.2 ps                56.6 ps                56.6 ps
Setup, core_clk at SS                    +29.1 ps               -50.1 ps               +0.7 ps
Hold, worst at FF                        +4.8 ps                -4.8 ps                +3.1 ps
Hold at macro inputs, SS / FF            +49.5 / +15.4 ps       +40.6 / +7.1 ps        +42.7 / +14.7 ps
Removal, shift, SS / TT / FF             +48.8 / +30.8 / +16.1  +84.1 / +54.3 / +29.5  +83.1 / +49.7 / +27.7
                                         ps                     ps                     ps
Hold buffers                             7,710, 5.15%           8,717, 5.71%           8,852, 5.79%
SLVT share                               11.0%                  10.4%                  10.4%
Scan chains                              16, 947 to 949         the same               the same
Floorplan check                          15 of 15 (R7)          16 of 16 (own)         16 of 16 (own)
Utilization at the floorplan             56.4%                  65.1%                  65.1%
=======================================  =====================  =====================  =====================

5. Open items
=============

Each row of ``signoff/pending`` is listed below with its reason.

==========================================  ==========================================================
Row                                         Reason
==========================================  ==========================================================
mutant-survivors                            two surviving mutants that no legal use observes (run
                                            B4, again in B5). The mutants check passes.
eco-kept-wires                              20 nets that the ECO did not change have new wires
                                            (E25), against the aim that every other net keeps its
                                            wires. No check of the sign-off fails on it.
compact-clock-tree                          core_clk skew 92.8, 85.1 and 82.9 ps at SS, TT and FF
                                            and insertion 364.3 ps at SS in the own clock report
                                            (S19), after three attempts: the tree stage's
                                            balancing (K2, T16), one stranded delay cell replaced
                                            after routing (E26) and four long star nets split
                                            (E28). The tree builder left its level buffers and
                                            delay cells in the centre column, 30 to 75 um from the
                                            leaves that they drive
==========================================  ==========================================================

The derivative's slack, clock slew and hold misses of S16 are closed:
the post-route repair took setup at SS from -50.1 to +0.7 ps and hold at
FF from -4.8 to +3.1 ps, and the far register's clock pin from 97.7 to
40.0 ps at TT (runs E28 and S19). Its tree stays open: the next step is
a tree stage that places the level buffers and delay cells at their
clusters, which rebuilds the derivative from its tree stage on. The
other items below stay open.

- The derivative's setup margin at SS is +0.7 ps (S19), against +5.4 ps
  with the first two clock edits alone (S18); the third edit's buffers
  took that margin while they cut the skew from 116.6 to 92.8 ps.
- The repair's summary calls the routed database's extraction R7's, as
  the ECO's text was written for release 1.3.
- The macro views are derived from a typical view and the kit's
  flip-flops, not characterized, so every figure through a macro is an
  estimate, and the macro derate of 1.10 and 0.90 stays as its margin.
  Power and IR drop rest on the typical view.
- The derivative was not built from a clean checkout in one run: its
  routed block was made by the stages as they stood after each change,
  and every stage's stamp matches the committed scripts; its functional
  global-route session ran at ``ed52181`` with the same inputs as at
  ``f7424fd``, and its repair at ``ac55108``.
- The taps stage measures a trimmed tap before its legalization, and it
  cannot lower a tap whose leaf is already the smallest size; in release
  1.3's outline one tap then ended at 25.4 ps (run G3).
- Release 1.3's outline no longer passes the tree stage's own tap check
  in the current flow (run T15); its routed block is R7's and is not
  rebuilt.
- On release 1.3's routed database at SS, 19 of 32 macro taps are within
  5 ps of their targets, and the core_clk registers spread 50.7 ps.

6. Release check
================

Release 1.3: ``make signoff SIGNOFF_ARGS=--record`` at ``bc2d6d9`` (run
S15) ended in SIGNOFF PASS with 30 checks, and every own check passed.
At this release its views stamp hashes the same content: its ECO stamp
changed with ``flow/eco.tcl``, and ``make eco`` after each change (runs
E27 and E29) wrote a database byte-identical to E25's. ``make handoff``
(runs D6, D8 and D10) ran neither the ECO nor the views stage and wrote
the six constraint files; D10 collected 26 of the 28 files and read them
back, since E29's rewrite of ``final.odb`` left the sign-off report and
the hold report older than the database, and the rule leaves such files
out. ``make signoff`` at ``85ddca4`` (run S17) ended in SIGNOFF PASS with
31 checks, the record check passing against S15's figures, and every own
check passing.

The derivative: ``make OUTLINE=compact signoff SIGNOFF_ARGS=--record``
at ``ac55108`` (run S19) ended in SIGNOFF PASS with 29 checks; the
four-state and scan simulations, the cell share, the slack and hold
reports and the floorplan check passed, and the clock report failed on
core_clk's skew and insertion. ``make OUTLINE=compact handoff`` (run D9)
wrote its set with S19's sign-off report and read back all 28 files, and
after D10 ``make OUTLINE=compact handoff-check`` read them back again.

On a new machine, ``make OUTLINE=compact signoff SIGNOFF_ARGS=--record``
at ``ba34c57`` (run S20) rebuilt the derivative from an empty build
folder in 4 hours 38 minutes and ended in SIGNOFF PASS with 29 checks;
``runs/signoff.csv`` stayed as it was, every figure of S19's report but
the RTL simulation's run time came out the same, and the own checks gave
S19's results, the clock report's miss included. ``make OUTLINE=compact
handoff`` (run D11) then wrote its set with S20's sign-off report and
read back all 28 files. Release 1.3 was not rebuilt there, and its set
not written again, since its detailed routing and the derivative's need
about 30 GB each and the two in sequence did not fit in one session;
since ``ac55108`` no file that its stages read has changed but the
derivative's rows of ``runs/signoff.csv`` and ``signoff/pending``
(Peridot-DCC Runs, section 2.59). ``.ci/run`` on a clean clone of
``ba34c57`` passed in 17 min 56 s beside S20 (run CI4), and on
``f6e62ee`` in 18 min 43 s with nothing else running (run CI5).
