.. ----------------------------------------------------------------------------
.. release.rst : contents and state of release 1.5
.. ----------------------------------------------------------------------------

==============================
Peridot-DCC Release 1.5
==============================

1. State
========

Release 1.5 mends four defects of release 1.4's RTL, each at its cause,
and raises the predictor's latency reach to 32 CK (Peridot-DCC Interface
Specification, sections 4.4, 4.5, 5.2 and 5.3):

=====================================  =================================================
Defect of release 1.4                  Mend
=====================================  =================================================
A CRC latency load under traffic left  ``dcc_predict`` takes its start offsets from the
an EDC reservation of the old latency  register copy in the decode cycle, so the flush
that refused a later legal read        and the switch to new values fall in one window;
                                       ``dcc_edc`` checks with the CRC latency that
                                       placed the burst
A change of DBI_WR_EN left wrongly     the change is a clearing event, carried as a
restored writes valid in the shadow    marker on the first burst accepted after the load
Drops after the last accepted burst    a drop entry of the FIFO brings them to counter 8
never reached counter 8                once the earlier entries have been read
A reset in the ring cycle that a       the snapshot requests return to zero, the far end
snapshot completes captured the        captures on the rising request, and a completed
counters again after SNAPSHOT_DONE     handshake is not armed again
RL and WL reached 30 CK, below the     LAT_REACH 34: RL and WL take effect up to 32 CK
accepted 32 to 48
=====================================  =================================================

Each mend has directed bench cases that fail on release 1.4's RTL (run
B6) and pass on this RTL with every other check of the function (run
B7). The Interface Specification also gives each reset's minimum, the
bursts that the channels discard around a core reset, the order of
device setting changes and a dozen smaller points that a reader
verifying the block from its ports needs, and the resets run exercises the minimum with both channel clocks at 50 MHz.

Both outlines carry the RTL, so each is a new implementation from
synthesis by the same stages, with no ECO and no clock edits.
The standard outline was routed with 0 violations (run R11) and repaired
after route (run E31), and its sign-off, ``make signoff
SIGNOFF_ARGS=--record`` started at ``459d598`` (run S21), ended in SIGNOFF
PASS with 29 checks, every own check passing; its hand-off set was
written and read back (run D12). The compact outline, ``make
OUTLINE=compact signoff SIGNOFF_ARGS=--record`` (run S23), was built from
synthesis by the same stages with two more sessions that its outline
file turns on: a functional setup session after the shift session at
global route (run G8), and a second post-route repair session with the
shift constraints (run E33). It was routed with 0 violations (run R12),
and the sign-off command gave SIGNOFF PASS with 29 checks, setup at SS
+24.9 ps and hold at FF +5.1 ps; every own check passed but the clock
report at SS, where core_clk's skew is 85.5 ps and its insertion 370.6 ps
against 80 and 350 ps (section 5). The compact outline is therefore not
signed off. Its hand-off set was written and read back (run D13).

Every figure that passes through a macro rests on the derived macro
views and is an estimate, and so are IR drop and power, which rest on
the typical view.

2. Changes since 1.4
====================

=================================  ===============================================
Change                             Effect
=================================  ===============================================
RTL                                the four mends and LAT_REACH 34 above; 57,538
                                   synthesized cells against 57,409 (run Y1)
Bench                              cases for each mend in the errors, latency,
                                   backpressure, window and resets runs, and the
                                   local runs dbi_clear and snapshot_reset; the
                                   channel model decides bursts around a core
                                   reset from the core's leaving reset
Reference model                    drop entries; RL and WL clamped at 32
Flow                               both outlines are new implementations, routed
                                   by the route stage and repaired after route
                                   (``flow/repair.mk``); the release 1.1 rebuild,
                                   the verdict patch, the ECO and the compact
                                   clock edits leave the build and CI and run at
                                   ``3992d94``
Tree stage                         a tap that the rounds leave outside its limits
                                   goes to the taps stage, which steps its leaf
                                   and judges every tap
Standard outline                   4 threads a stage and 12 for detailed routing
Route stage (compact)              a functional setup session after the shift
                                   session (``flow/route_setup.tcl``): core_clk
                                   setup at SS on the global-route estimate from
                                   -49.3 ps (G7) to +3.1 ps (G8)
Post-route repair (compact)        a second session of ``flow/eco.tcl`` with the
                                   shift constraints: 7 shift hold misses at FF
                                   between domains, down to -3.1 ps (S22), mended
                                   by 16 buffers (E33)
Documents                          the Interface Specification's reset minimum,
                                   discard interval, device changes and gaps;
                                   Specification 6 and 8 derived again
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
``rtl/``                   the RTL of release 1.5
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

The figures of the standard outline's sign-off, run S21, beside those of
release 1.4's signed-off block in the same outline, run S15 (release 1.3's
routed block R7 with its ECO). Times are in ps.

==================================  ============  ============
Figure                              S15 (1.4)     S21 (1.5)
==================================  ============  ============
synth_cells                         57,409        57,538
placed_cells                        69,083        69,855
cell_area_um2                       10,913.7      10,960.8
utilisation_pct                     59.9          60.0
wire_length_um                      568,155.8     560,788.0
vias                                748,782       748,682
router_violations                   0             0
drc_violations                      0             0
power_mw (estimate)                 227.2         227.6
ir_drop_pct (estimate)              2.009         2.009
setup_slack_func_SS                 29.1          8.2
setup_slack_func_TT                 173.3         165.3
hold_slack_func_FF                  4.8           5.5
hold_slack_shift_FF                 4.8           5.5
setup_slack_shift_SS                1,402.5       1,425.1
clock_arrival_core_clk_func_SS      276.8         274.0
mutants_percent                     96.7          93.3
control_mutants_percent             95.0          100.0
branches_percent                    99.1          100.0
bench_throughput_mbytes_s           68,012.8      68,012.8
verdict                             PASS          PASS
==================================  ============  ============

The own checks give the figures below.

=======================================  =====================  =====================
Figure                                   S15 (1.4)              S21 (1.5)
=======================================  =====================  =====================
core_clk skew, SS                        58.9 ps                60.4 ps (limit 80)
core_clk insertion, SS                   327.6 ps               321.2 ps (limit 350)
Skew cha / chb / ring, SS                37.2 / 41.5 / 27.1 ps  46.4 / 39.9 / 25.6 ps
Register clock pin slew, SS              46.4 ps                59.4 ps (limit 60)
Macro clock pin slew, SS                 56.2 ps                56.7 ps
Setup, core_clk at SS                    +29.1 ps               +8.2 ps
Hold buffers                             7,710, 5.15%           8,205, 5.46%
SLVT share                               11.0%                  11.1%
Scan chains                              16, 947 to 949         the same
=======================================  =====================  =====================

The compact outline's sign-off, run S23, and its own checks, beside
release 1.4's compact layout, run S19:

=======================================  =====================  =====================
Figure                                   S19 (1.4, compact)     S23 (1.5, compact)
=======================================  =====================  =====================
Setup, func at SS                        +0.7 ps                +24.9 ps
Hold, FF                                 +3.1 ps                +5.1 ps
core_clk skew, SS                        92.8 ps                85.5 ps (limit 80)
core_clk insertion, SS                   364.3 ps               370.6 ps (limit 350)
Register clock pin slew, SS              -                      60.0 ps (bar 60 at TT)
Hold buffers                             -                      9,314, 6.12%
SLVT share                               -                      10.4%
power_mw (estimate)                      -                      228.3
ir_drop_pct (estimate)                   -                      2.17
wire_length_um                           640,616                624,529
verdict                                  PASS                   PASS
=======================================  =====================  =====================

5. Open items
=============

Each row of ``signoff/pending`` is listed below with its reason.

==========================================  ==========================================================
Row                                         Reason
==========================================  ==========================================================
mutant-survivors                            two surviving mutants, each a reset value that the next
                                            edge in reset overwrites, which no legal use observes
                                            (run B7). The mutants check passes.
compact-clock-tree                          the compact outline is not signed off: its core_clk
                                            tree misses the clock report's targets at SS (S23),
                                            skew 85.5 ps against 80 and insertion 370.6 ps against
                                            350; the spread is in the tree as built, between the
                                            ungated registers and the gated ones behind two delay
                                            buffers and long top-level branches; no attempt has
                                            been made on this tree
==========================================  ==========================================================

The other items below stay open.

- The compact outline's register clock pin slew at SS is 60.0 ps, on the
  60 ps bar, which is judged at TT (56.4 ps, S23); its clock report at FF
  notes 22 of 32 macro taps more than 5 ps from their targets.
- The standard outline was built without the compact outline's setup
  session and shift repair session; its S21 stands at ``459d598``.
- The standard outline's register clock pin slew at SS is 59.4 ps against
  the 60 ps bar (S21), and its setup margin at SS 8.2 ps.
- On the routed database the clock report notes five macro taps at 9.2 to
  9.8 ps or 26.2 ps, outside the tree stage's 10 to 25 ps, and core_clk's
  registers spread 47.3 ps over their 40 ps share; the report passes.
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

The standard outline: ``make signoff SIGNOFF_ARGS=--record``, started at
``459d598`` (run S21), built it from synthesis to GDS and ended in
SIGNOFF PASS with 29 checks; the four-state and scan simulations, the
cell share, the clock, slack and hold reports and the floorplan check
passed, and ``runs/signoff.csv`` took its 14 figures. ``make handoff``
at ``ee73148`` (run D12) wrote its set with S21's sign-off report and read
back all 28 files. ``.ci/run`` on a
clean clone of ``a5d4976`` passed in 31 min 24 s beside R11 (run CI6),
and on ``ee73148`` in 35 min 41 s beside D12 (run CI7).

The compact outline: ``make OUTLINE=compact signoff SIGNOFF_ARGS=--record``,
started at ``0a2a780`` on G7's route stage and again at ``a64167f`` after
S22 failed on shift hold, gave SIGNOFF PASS with 29 checks (run S23);
every own check passed but the clock report at SS, so the target ended
with status 1 and the outline is not signed off, and
``runs/signoff.csv`` took its 14 figures. ``make OUTLINE=compact
handoff`` at ``1936d08`` (run D13) wrote its set with S23's sign-off
report and read it back. ``.ci/run`` on a clean clone of ``8758fe9``
passed in 27 min 21 s (run CI8).
