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
Drops that a channel's FIFO held on    the write side's drop count and its flag are
its write side when that channel was   cleared by the core reset, or when an entry
reset never reached counter 8          carries them, and not by the channel's own
                                       reset; the drop entry waits while the write
                                       side is in reset
=====================================  =================================================

The directed case ``channel_reset_drops`` fails on release 1.5's RTL and
passes on this RTL, with every other check of the function (run B8).
The Interface Specification also states which bursts a core reset
discards with ``test_mode`` at 1 (section 6.2), as the block did in
release 1.5.

Both outlines carry the RTL, so each is a new implementation from
synthesis by the same stages as release 1.5, with no ECO and no clock
edits. The standard outline places with a lower density step bound
(runs P13 to P17), was routed with 0 violations (run R14) and repaired
after route (run E36), and its sign-off, ``make signoff
SIGNOFF_ARGS=--record`` started at ``baecc5e`` (run S25), ended in SIGNOFF
PASS with 29 checks, every own check passing; its hand-off set was
written and read back (run D15). The compact outline, ``make
OUTLINE=compact signoff SIGNOFF_ARGS=--record`` started at ``da7d59b``
(run S24), was built with its setup session at global route (G9) and
its two post-route repair sessions (E34, E35), and routed with 0
violations (R13). Its sign-off command gave SIGNOFF FAIL: the clocks
check failed on 119.1 ps of clock pin slew at TT on one ring_clk leaf
net, and its own clock report fails on that slew and on core_clk's skew
and insertion at SS (section 5). The compact outline is therefore not
signed off. Its hand-off set was written and read back (run D14).

Every figure that passes through a macro rests on the derived macro
views and is an estimate, and so are IR drop and power, which rest on
the typical view.

2. Changes since 1.5
====================

=================================  ===============================================
Change                             Effect
=================================  ===============================================
RTL                                the mend above in ``rtl/dcc_fifo.sv``; 57,562
                                   synthesized cells against 57,538 (run Y2)
Bench                              the case ``channel_reset_drops``, run alone
                                   and at the end of the backpressure run
Reference model                    a channel's pending drops stay over its reset
                                   and a core reset clears them
Standard outline                   global placement with the density step bound
                                   at 1.03 (``flow/outline/standard_place.tcl``):
                                   at the default of 1.05 the netlist's
                                   placement diverged (runs P13 to P17)
Documents                          Interface Specification 4.5 and 6.2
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

The figures of the standard outline's sign-off, run S25, beside those of
release 1.5's, run S21. Times are in ps.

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
                                            (run B8). The mutants check passes.
compact-clock-tree                          the compact outline is not signed off: its core_clk
                                            tree misses the clock report's targets at SS (S24),
                                            skew 98.0 ps against 80 and insertion 390.0 ps against
                                            350; the spread is in the tree as built (86.3 ps at
                                            the tree stage, T22); no attempt has been made on
                                            this tree
compact-ring-clock-slew                     the compact outline is not signed off: one ring_clk
                                            leaf net, built by the tree stage (T22), runs about
                                            70 um west to the ring reset synchronizer and gives
                                            119.1 ps of clock pin slew at TT against 60 (S24),
                                            which fails the sign-off command's clocks check; no
                                            attempt has been made on it
==========================================  ==========================================================

The other items below stay open.

- The compact outline's ring_clk skew at SS is 81.3 ps against 80 (S24),
  a miss of its own clock report, listed in the row compact-clock-tree;
  its cause has not been read.
- The standard outline was built without the compact outline's setup
  session and shift repair session.
- On the standard outline's routed database the clock report notes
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
