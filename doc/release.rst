.. ----------------------------------------------------------------------------
.. release.rst : contents and state of release 1.6
.. ----------------------------------------------------------------------------

==============================
Peridot-DCC Release 1.6
==============================

1. State
========

Release 1.6 mends one defect of release 1.5's RTL at its cause, with no
other change of function (Peridot-DCC Interface Specification, section
4.5):

=====================================  =================================================
Defect of release 1.5                  Mend
=====================================  =================================================
Bursts dropped on a full FIFO before   every FIFO entry carries the channel's running
a reset of their channel never         drop total, which only the core reset clears;
reached counter 8, whether the write   the shadow's check stage adds to counter 8 what
side held their count or a FIFO entry  the total gained since the entry checked before;
that the reset discards carried it     after a channel reset a drop entry follows when
                                       an entry with new drops may have been discarded
                                       and no burst arrives
=====================================  =================================================

The directed case ``carried_drops_reset`` fails on the RTL of
``da7d59b`` and passes on this RTL, and ``channel_reset_drops`` fails on
release 1.5's RTL (run B8) and passes on this RTL; the bench, coverage
and mutants pass (run B9). The Interface Specification also states
which bursts a core reset discards with ``test_mode`` at 1 (section
6.2), as the block did in release 1.5.

The standard outline of this RTL is signed off: ``make signoff
SIGNOFF_ARGS=--record``, started at ``5f19df9`` with the post-route
repair of ``f9d6440``, built it from synthesis (Y3) through global route
G11, detailed routing R17 (0 violations) and the post-route repair E39
to sign-off S26, SIGNOFF PASS with 29 checks and every own check
passing, and hand-off set D16 describes it. The compact outline of this
RTL is laid out and passes the sign-off command, but is not signed off:
``make OUTLINE=compact signoff SIGNOFF_ARGS=--record``, started at
``1d8021d`` with the post-route repair of ``f9d6440``, built it through
the route stage G12 (overflow 0), detailed routing R18 (0 violations)
and the post-route repair sessions E40 and E41 (0 violations each) to
sign-off S27, SIGNOFF PASS with 29 checks, and its own clock report
fails (section 5): core_clk's skew is 112.1 ps and its insertion 408.7
ps at SS against 80 and 350 ps, and one cha_clk leaf gives 60.05 ps of
clock pin slew at SS against 60 ps. Hand-off set D17 describes it.

Every figure that passes through a macro rests on the derived macro
views and is an estimate, and so are IR drop and power, which rest on
the typical view.

2. Changes since 1.5
====================

=================================  ===============================================
Change                             Effect
=================================  ===============================================
RTL                                the mend above in ``rtl/dcc_fifo.sv`` and
                                   ``rtl/dcc_shadow.sv``; 57,968 synthesized
                                   cells against 57,538 (run Y3)
Bench                              the cases ``channel_reset_drops`` and
                                   ``carried_drops_reset``, each run alone and
                                   at the end of the backpressure run
Reference model                    a channel's pending drops stay over its reset,
                                   the counts of entries that the reset discards
                                   return to them, and a core reset clears them
Standard outline                   global placement with the density step bound
                                   at 1.03 (``flow/outline/standard_place.tcl``):
                                   at the default of 1.05 the netlist's
                                   placement diverged (runs P13 to P17); macro
                                   taps trimmed one leaf step at a time with
                                   every tap measured after detailed placement
                                   (``flow/outline/standard_tap_trim.tcl``, run
                                   T26)
Post-route repair                  every net whose stored wire ends on one of
                                   its own pins at a gcell line is held while
                                   the router runs (``flow/cut_ends.tcl``),
                                   where only first-pass window edges were
                                   looked at; the rows are read again before
                                   new fill goes in (runs E38, E39)
Documents                          Interface Specification 4.5 and 6.2;
                                   Specification 3.1
=================================  ===============================================

3. Contents
===========

The repository holds the RTL, the benches, the reference and Murphi
models, the constraints, the flow and the documents. ``make signoff``
builds the standard outline from synthesis to GDS in ``build``, through
the route stage and the post-route repair, and runs the sign-off and the
own checks; ``make OUTLINE=compact signoff`` does the same for the compact
outline in ``build/compact``. ``make handoff`` and ``make OUTLINE=compact
handoff`` write each set into ``build/handoff/peridot_dcc`` and
``build/handoff/peridot_dcc_compact`` and read it back. No built file is
committed.

=========================  ===================================================
Item                       Content
=========================  ===================================================
``rtl/``                   the RTL of release 1.6
``tb/``, ``sim/``          the self-checking bench and its runs
``model/``                 reference model, its unit tests, Murphi models
``constraints/``           func, shift and the flow's constraints
``flow/``, ``scripts/``    synthesis to views for both outlines
                           (``flow/outline/``), the post-route repair, own
                           checks, hand-off; the release 1.1 rebuild, patch
                           and ECO, and the compact clock edits, outside the
                           build (they run at ``3992d94``)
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

The figures below are of the standard outline's sign-off of this
release's RTL, run S26, beside those of the last one of the RTL of
``2468b28``, run S25, which lacks this release's mend of carried drops
(section 1). Times are in ps.

==================================  ==================  ============
Figure                              S25 (``2468b28``)   S26 (1.6)
==================================  ==================  ============
synth_cells                         57,562              57,968
placed_cells                        69,798              69,556
cell_area_um2                       10,942.4            10,953.5
utilisation_pct                     60.0                60.0
wire_length_um                      556,046.2           551,073.2
vias                                746,203             739,482
router_violations                   0                   0
drc_violations                      0                   0
power_mw (estimate)                 227.0               226.9
ir_drop_pct (estimate)              2.006               2.009
setup_slack_func_SS                 24.2                21.6
setup_slack_func_TT                 177.4               181.7
hold_slack_func_FF                  5.1                 5.3
hold_slack_shift_FF                 5.1                 5.3
setup_slack_shift_SS                1,416.6             1,350.5
clock_arrival_core_clk_func_SS      261.8               263.5
mutants_percent                     93.3                93.3
control_mutants_percent             100.0               100.0
branches_percent                    100.0               100.0
bench_throughput_mbytes_s           68,012.8            68,012.8
verdict                             PASS                PASS
==================================  ==================  ============

The own checks give the figures below.

=======================================  =====================  =====================
Figure                                   S25 (``2468b28``)      S26 (1.6)
=======================================  =====================  =====================
core_clk skew, SS                        63.8 ps                60.0 ps (limit 80)
core_clk insertion, SS                   309.4 ps               308.6 ps (limit 350)
Skew cha / chb / ring, SS                48.8 / 42.4 / 25.8 ps  40.4 / 45.9 / 27.6 ps
Register clock pin slew, SS              47.9 ps                32.6 ps (limit 60)
Macro clock pin slew, SS                 56.6 ps                64.5 ps (limit 227)
Setup, core_clk at SS                    +31.6 ps               +21.6 ps
Hold buffers                             8,328, 5.55%           7,821, 5.21%
SLVT share                               10.7%                  10.0%
Scan chains                              16, 947 to 949         16, 951 to 953
=======================================  =====================  =====================

The compact outline's sign-off of this release's RTL, run S27, and its
own checks, beside those of the last one of the RTL of ``2468b28``, run
S24:

=======================================  =====================  =====================
Figure                                   S24 (``2468b28``)      S27 (1.6)
=======================================  =====================  =====================
Setup, func at SS                        +16.6 ps               +14.0 ps
Setup, func at TT                        +178.9 ps              +179.4 ps
Hold, FF                                 +5.2 ps                +5.2 ps
core_clk skew, SS                        98.0 ps                112.1 ps (limit 80)
core_clk insertion, SS                   390.0 ps               408.7 ps (limit 350)
Skew cha / chb / ring, SS                53.9 / 61.2 / 81.3 ps  45.1 / 65.1 / 77.4 ps
Register clock pin slew, SS              121.7 ps               60.05 ps (limit 60)
Register clock pin slew, TT              119.1 ps               55.3 ps (limit 60)
Macro clock pin slew, SS                 57.0 ps                56.3 ps (limit 227)
Hold buffers                             9,852, 6.42%           10,041, 6.48%
SLVT share                               10.2%                  9.8%
Scan chains                              16, 947 to 949         16, 951 to 953
power_mw (estimate)                      229.6                  229.9
ir_drop_pct (estimate)                   2.16                   2.17
wire_length_um                           624,794                645,421
verdict                                  FAIL                   PASS
=======================================  =====================  =====================

5. Open items
=============

Each row of ``signoff/pending`` is listed below with its reason.

==========================================  ==========================================================
Row                                         Reason
==========================================  ==========================================================
mutant-survivors                            two surviving mutants, each a reset value that the next
                                            edge in reset overwrites, which no legal use observes
                                            (run B9). The mutants check passes.
compact-clock-tree                          in the compact outline's layout (S27) the core_clk tree
                                            misses the own clock report's targets, skew 112.1 ps at
                                            SS against 80 (101.2 at TT, 95.7 at FF) and insertion
                                            408.7 ps at SS against 350. The latest register is an
                                            ungated one of channel B's FIFO; the tree stage puts
                                            the ungated registers behind eight delay buffers to
                                            meet the gated branches, under long branches that
                                            route 27 to 34 ps slower than their estimate; the
                                            registers' spread grew from 74.9 ps on the estimate
                                            to 96.9 ps routed. No attempt has been made on this
                                            tree
compact-cha-clock-slew                      in the compact outline's layout (S27) one cha_clk leaf
                                            net gives 60.05 ps of clock pin slew at SS at the
                                            lock-up latch ``scan_lockup_8_chb_clk``, 25.9 um from
                                            its BUFx8 driver, against the 60 ps that the own clock
                                            report holds at every corner (55.3 ps at TT, the
                                            sign-off command's bar); its routed wire has 3.0 kohm
                                            and 13.3 fF in the SS extraction
==========================================  ==========================================================

The other items below stay open.

- The standard outline was built without the compact outline's setup
  session and shift repair session.
- On the standard outline's routed database (S26) the clock report notes
  macro taps outside the tree stage's 10 to 25 ps (22 of 32 within 5 ps
  of their targets at SS, worst error 16.4 ps), core_clk's registers
  spread 42.3 ps at SS over their 40 ps share, and core_clk's macro clock
  pin slew of 64.5 ps at SS over the tree's 60 ps target (limit 227 ps);
  the report passes.
- The post-route repair holds 248 nets of R17 while its router runs
  (``flow/cut_ends.tcl``); a net so held keeps its route stage wire.
- The latency bound at the ports of the Interface Specification, section
  4.5, is derived from the pipeline depths; no bench check asserts it.
- The repair's summary calls the routed database's extraction R7's, as
  the session's text was written for release 1.3.
- The macro views are derived from a typical view and the kit's
  flip-flops, not characterized, so every figure through a macro is an
  estimate, and the macro derate of 1.10 and 0.90 stays as its margin.
  Power and IR drop rest on the typical view.

6. Release check
================

This release's RTL, standard outline: ``make signoff
SIGNOFF_ARGS=--record``, started at ``5f19df9`` on a replaced machine,
ran synthesis, placement, the tree stage and global route again (the
figures of Y3, P19, T26 and G11), detailed routing R17 (0 violations),
and the post-route repair with the flow of ``1d8021d`` (E38, whose
sign-off failed the lvs check on two n-wells without a tap and was not
recorded) and then of ``f9d6440`` (E39), the views, the sign-off S26
(SIGNOFF PASS with 29 checks) and every own check, which passed; the
target ended with status 0, and ``runs/signoff.csv`` took its 14
figures. ``make handoff`` at ``e10e5c4`` (run D16) wrote the set with
S26's sign-off report and read it back (Peridot-DCC Runs, section 2.68).
Compact outline: ``make OUTLINE=compact signoff SIGNOFF_ARGS=--record``,
started at ``1d8021d``, repeated P20, T25 and G12, routed with 0
violations (R18) and repaired with 0 violations in both sessions (E40,
E41); the stop of that session cut off its views stage, and the same
target, started again at ``954c9c3`` on the same build folder, ran the
views, the sign-off S27 (SIGNOFF PASS with 29 checks) and the own
checks, of which the clock report failed at SS, TT and FF and the others
passed; the target ended with status 1, and ``runs/signoff.csv`` took
its 14 figures. ``make OUTLINE=compact handoff`` at ``b3e2dde`` (run
D17) wrote the set with S27's sign-off report and read it back
(Peridot-DCC Runs, section 2.69).
``.ci/run`` on a clean clone of ``c6097db`` passed in 32 min 11 s, with
the function checks (bench, coverage and mutants) passing (run CI14).

The earlier layouts, of the RTL of ``2468b28``, were checked as
follows.

The standard outline: ``make groute``, started at ``8df8182``, and
``make signoff SIGNOFF_ARGS=--record``, started at ``baecc5e`` on its
global route (run S25), built it from global placement to GDS and ended
in SIGNOFF PASS with 29 checks; the four-state and scan simulations, the
cell share, the clock, slack and hold reports and the floorplan check
passed, and ``runs/signoff.csv`` took its 14 figures, which S26's
replaced. ``make handoff`` at ``75e3abf`` (run D15) wrote its set with S25's sign-off report and
read it back. ``.ci/run`` on a clean clone of ``baecc5e`` passed in 27
min 4 s (run CI10); the commits after it change the pending list,
records, documents and the picture.

The compact outline: ``make OUTLINE=compact signoff SIGNOFF_ARGS=--record``,
started at ``da7d59b`` on G9's route stage, gave SIGNOFF FAIL with 28
checks passed and the clocks check failed (run S24); the clock report
failed at SS, TT and FF and the other own checks passed, so the target
ended with status 1 and the outline is not signed off, and
``runs/signoff.csv`` took its 14 figures. ``make OUTLINE=compact
handoff`` at ``75e3abf`` (run D14) wrote its set with S24's sign-off
report and read it back.
