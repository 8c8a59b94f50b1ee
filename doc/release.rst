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

No layout carries this RTL yet, and neither outline of it is signed
off. Its implementation pass from synthesis (``ff29e49``) reached the
route stage in both outlines, global route G11 (standard) and G12
(compact), both with overflow 0; the standard outline's detailed
routing ended with 0 violations (run R16) and its post-route repair had
not finished, and the compact outline's
has not been run. The last finished layouts, and the hand-off sets
that describe them, are of earlier RTL that loses the drops carried by
a FIFO entry that a channel reset discards: the standard outline's
sign-off S25 (SIGNOFF PASS with 29 checks, every own check passing) on
the repaired database E36 and its set D15, of the RTL of ``2468b28``,
and the compact outline's sign-off S24 (SIGNOFF FAIL on the clocks
check, and its own clock report failing, section 5) on E35 and its set
D14, built at ``da7d59b`` from the same RTL.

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

The figures below are of the last finished layouts, of the RTL of
``2468b28``, which lacks this release's mend of carried drops (section
1); no layout of this release's RTL has been signed off. The figures of
the standard outline's sign-off, run S25, beside those of release 1.5's,
run S21. Times are in ps.

==================================  ============  ============
Figure                              S21 (1.5)     S25 (1.6)
==================================  ============  ============
synth_cells                         57,538        57,562
placed_cells                        69,855        69,798
cell_area_um2                       10,960.8      10,942.4
utilisation_pct                     60.0          60.0
wire_length_um                      560,788.0     556,046.2
vias                                748,682       746,203
router_violations                   0             0
drc_violations                      0             0
power_mw (estimate)                 227.6         227.0
ir_drop_pct (estimate)              2.009         2.006
setup_slack_func_SS                 8.2           24.2
setup_slack_func_TT                 165.3         177.4
hold_slack_func_FF                  5.5           5.1
hold_slack_shift_FF                 5.5           5.1
setup_slack_shift_SS                1,425.1       1,416.6
clock_arrival_core_clk_func_SS      274.0         261.8
mutants_percent                     93.3          93.3
control_mutants_percent             100.0         100.0
branches_percent                    100.0         100.0
bench_throughput_mbytes_s           68,012.8      68,012.8
verdict                             PASS          PASS
==================================  ============  ============

The own checks give the figures below.

=======================================  =====================  =====================
Figure                                   S21 (1.5)              S25 (1.6)
=======================================  =====================  =====================
core_clk skew, SS                        60.4 ps                63.8 ps (limit 80)
core_clk insertion, SS                   321.2 ps               309.4 ps (limit 350)
Skew cha / chb / ring, SS                46.4 / 39.9 / 25.6 ps  48.8 / 42.4 / 25.8 ps
Register clock pin slew, SS              59.4 ps                47.9 ps (limit 60)
Macro clock pin slew, SS                 56.7 ps                56.6 ps
Setup, core_clk at SS                    +8.2 ps                +31.6 ps
Hold buffers                             8,205, 5.46%           8,328, 5.55%
SLVT share                               11.1%                  10.7%
Scan chains                              16, 947 to 949         the same
=======================================  =====================  =====================

The compact outline's sign-off, run S24, and its own checks, beside
release 1.5's compact layout, run S23:

=======================================  =====================  =====================
Figure                                   S23 (1.5, compact)     S24 (1.6, compact)
=======================================  =====================  =====================
Setup, func at SS                        +24.9 ps               +16.6 ps
Hold, FF                                 +5.1 ps                +5.2 ps
core_clk skew, SS                        85.5 ps                98.0 ps (limit 80)
core_clk insertion, SS                   370.6 ps               390.0 ps (limit 350)
ring_clk skew, SS                        67.9 ps                81.3 ps (limit 80)
Register clock pin slew, TT              56.4 ps                119.1 ps (limit 60)
Hold buffers                             9,314, 6.12%           9,852, 6.42%
SLVT share                               10.4%                  10.2%
power_mw (estimate)                      228.3                  229.6
ir_drop_pct (estimate)                   2.17                   2.16
wire_length_um                           624,529                624,794
verdict                                  PASS                   FAIL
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
standard-mend-layout                        the standard outline of this release's RTL is not laid
                                            out or signed off: its pass from synthesis reached the
                                            route stage (G11, overflow 0) and detailed routing
                                            (R16, 0 violations); the repair (E37) had not
                                            finished; S25 and D15 are of the RTL of ``2468b28``
compact-mend-layout                         the compact outline of this release's RTL is not laid
                                            out or signed off: its pass reached the route stage
                                            (G12, overflow 0, setup 8.5 ps short on the flow
                                            constraints), and detailed routing has not been run;
                                            S24 and D14 are of the RTL of ``2468b28``
compact-clock-tree                          in the compact outline's last routed layout (S24) the
                                            core_clk tree misses the clock report's targets at SS,
                                            skew 98.0 ps against 80 and insertion 390.0 ps against
                                            350, and ring_clk's skew at SS is 81.3 ps against 80;
                                            the spread is in the tree as built (86.3 ps at the tree
                                            stage, T22; 79.8 ps on the new netlist's tree, T25); no
                                            attempt has been made on it
compact-ring-clock-slew                     in the compact outline's last routed layout (S24) one
                                            ring_clk leaf net, built by the tree stage (T22), runs
                                            about 70 um west to the ring reset synchronizer and
                                            gives 119.1 ps of clock pin slew at TT against 60, which
                                            fails the sign-off command's clocks check; the new
                                            netlist's tree (T25) drives that synchronizer from a
                                            leaf of its own, not yet measured routed
==========================================  ==========================================================

The other items below stay open.

- The compact outline's ring_clk skew at SS is 81.3 ps against 80 (S24),
  a miss of its own clock report, listed in the row compact-clock-tree;
  its cause has not been read.
- The standard outline was built without the compact outline's setup
  session and shift repair session.
- On the standard outline's routed database (S25) the clock report notes
  three macro taps at 25.0, 25.1 and 35.1 ps, outside the tree stage's 10
  to 25 ps, and core_clk's and cha_clk's registers spread 61.6 and 44.0
  ps over their 40 ps share; the report passes.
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

This release's RTL: ``make signoff SIGNOFF_ARGS=--record`` (standard)
and ``make OUTLINE=compact groute``, started side by side at
``ff29e49``, ran synthesis (Y3), placement (P19, P20), the tree stages
(T26, T25) and global route (G11, G12). The standard outline's detailed
routing R15 was ended in its second pass, and its restart R16 routed
with 0 violations in 11,001 s; the post-route repair E37 had not
finished (Peridot-DCC Runs, section 2.67). ``.ci/run`` on a clean clone
of ``ff29e49`` passed in 55 min 0 s at nice 19, with the function
checks (bench, coverage and mutants) passing (run CI12).

The last finished layouts, of the RTL of ``2468b28``, were checked as
follows.

The standard outline: ``make groute``, started at ``8df8182``, and
``make signoff SIGNOFF_ARGS=--record``, started at ``baecc5e`` on its
global route (run S25), built it from global placement to GDS and ended
in SIGNOFF PASS with 29 checks; the four-state and scan simulations, the
cell share, the clock, slack and hold reports and the floorplan check
passed, and ``runs/signoff.csv`` took its 14 figures. ``make handoff``
at ``75e3abf`` (run D15) wrote its set with S25's sign-off report and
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
