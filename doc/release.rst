.. ----------------------------------------------------------------------------
.. release.rst : contents and state of release 1.2
.. ----------------------------------------------------------------------------

==============================
Peridot-DCC Release 1.2
==============================

1. State
========

Release 1.2 of ``peridot_dcc`` is R7, the routed block of release 1.1,
with one change of the record rule carried in by ECO (run E23). From 1.2
a byte of a read is compared only if the EDC check of its half-lane
passed or was not made, and a tracked read whose four half-lanes all
failed gets code 3 (Peridot-DCC Interface Specification, sections 3.1,
3.2 and 5.4). ``make signoff`` at commit ``cbf1031`` (run S14) ended in
SIGNOFF PASS with 31 checks, among them the frozen comparison with R7,
the equivalence with the new synthesized netlist, the comparison with
the new RTL and the gate-level runs of the new bench, and every own
check passed. Every figure below is from S14 unless another run is
named, and figures that rest on the typical-only SRAM views are
estimates.

2. Changes since 1.1
====================

The change and the way it was made are listed below.

=================================  ===============================================
Change                             Effect
=================================  ===============================================
Record rule                        bytes of a failed EDC half-lane are not
                                   compared, and a read with all four failed
                                   gets code 3 and counts in counter 2
Bench                              cases of a transfer error in one half-lane,
                                   a stored difference in a passing half-lane,
                                   both, and all four half-lanes failed, each
                                   with a counter dump; they fail on the RTL of
                                   1.1 (run B5)
Release 1.1 build                  ``make release-1.1`` extracts commit
                                   ``c463154`` and rebuilds R7 with its own flow
Patch                              ``scripts/eco_patch.py`` compares the record D
                                   pins and counter gate enables of both
                                   netlists, proves each match with z3 and
                                   writes ``flow/eco_patch.tcl``: 136 cells
                                   added, 75 dead gates removed
ECO stage                          every R7 cell held, new cells in free row
                                   space, 11 buffers that carry the patch's
                                   loads on routed nets, repair on the patch
                                   alone, nets with cut wire ends on their
                                   pins held while the router runs (DRT-1231),
                                   non-default rules kept with their spacing
                                   lowered while routing, and every kept wire
                                   given back where its shapes are unchanged
Frozen sign-off                    ports, pins, pin order, outline, clock tree
                                   and placement kept against R7, with goals on
                                   cells added and nets rerouted
=================================  ===============================================

3. Contents
===========

The repository holds the RTL, the benches, the reference and Murphi
models, the constraints, the flow and the documents listed below.
``make signoff`` rebuilds R7 from release 1.1's commit where needed,
applies the ECO, writes the views, and runs the sign-off and the own
checks. ``make handoff`` then writes the constraints of each mode and
corner, collects the views into ``build/handoff`` and reads each one back.
No built file is committed.

=========================  ===================================================
Item                       Content
=========================  ===================================================
``rtl/``                   the RTL of release 1.2 (the freeze of ``a475ace``
                           lifted for the record rule at ``1abdd8f``)
``tb/``, ``sim/``          the self-checking bench and its runs
``model/``                 reference model, its unit tests, Murphi models
``constraints/``           func, shift and the repair constraints
``flow/``, ``scripts/``    synthesis to views, patch and ECO, own checks,
                           hand-off
``tests/``                 vectors, the patch generator's unit tests, the
                           fault that takes the mask out
``signoff/``               configuration, locked limits, pending list
``doc/``                   specification, interface, integration guide,
                           design review, models, this release
``runs/``                  the table of runs and their records
=========================  ===================================================

The hand-off set of run D4 is listed below with the size of each file
(Integration Guide, section 2).

=====================================  ============
File                                   Size
=====================================  ============
peridot_dcc.gds                        109.8 MB
peridot_dcc.lef                        140 kB
peridot_dcc.v                          13.7 MB
peridot_dcc_ss.lib, _tt.lib, _ff.lib   585, 584, 584 kB
peridot_dcc_ss.spef, _tt, _ff          120.8 MB each
func_ss.sdc, func_tt.sdc, func_ff.sdc  9.8 kB each
shift_ss.sdc, shift_tt.sdc,            5.7 kB each
shift_ff.sdc
peridot_dcc.limits.toml                2.8 kB
pending                                0.8 kB
hold_report.txt                        10.8 kB
signoff_report.json                    70.4 kB
manifest.sha256                        1.7 kB
=====================================  ============

4. Figures
==========

The figures of S14 are listed below beside those of S8 on R7, release
1.1, for every figure that moved.

=====================================  ===========================  ===========================
Figure                                 S14 (release 1.2)            S8 (release 1.1)
=====================================  ===========================  ===========================
Setup, func, SS                        core +29.1, cha +34.3,       core +33.7, cha +34.3,
                                       chb +62.9, ring +329.6 ps    chb +62.9, ring +330.6 ps
Worst setup path, func, SS             check_mismatch[2] to the     out_desc[13] to
                                       ENA of counter 0's gate      entry_valid[307]
Hold, func and shift, SS / TT / FF     +15.3 / +7.8 / +2.9 ps       +15.3 / +7.8 / +1.6 ps
Macro taps within 5 ps, routed SS      19 of 32, worst 17.3 ps      19 of 32, worst 16.3 ps
Cells added, removed (frozen)          147, 75                      -
Nets rerouted (frozen)                 344 (goal 352)               -
Placed cells                           69,022                       68,950
Synthesized cells                      57,409                       57,373
Wire, vias                             568,039 um, 748,404          562,194 um, 745,697
Power, bench workload, estimate        227.2 mW                     227.2 mW
Line and branch coverage               100% and 99.1%               99.7% and 98.7%
=====================================  ===========================  ===========================

The clock trees are those of R7: skew at SS of 58.9, 37.2, 41.5 and
27.1 ps and insertion of 327.6, 247.7, 237.1 and 246.0 ps for core, cha,
chb and ring, and clock pin slew at SS of 46.4 ps at registers and
56.2 ps at macros, as in S8 but for the core skew (59.0 ps in S8; its
cause was not read). IR drop (VDD 2.01%, VSS 1.61%), DRC, LVS and
the die of 285.12 x 159.84 um are unchanged. The mutants check catches
29 of 30 and 19 of 20. The worst setup path is a patch path, through the
masked compare and the 32-byte OR into the clock-gating check of counter
0's gate, and it meets the period with 29.1 ps to spare.

5. Open items
=============

Each row of ``signoff/pending`` is listed below with its reason.

==================  ==========================================================
Row                 Reason
==================  ==========================================================
mutant-survivors    two surviving mutants that no legal use observes (run
                    B4, again in B5). The mutants check passes.
eco-kept-wires      eight nets that the ECO did not change have new wires
                    (E23), against the aim that every other net keeps its
                    wires. No check of the sign-off fails on it.
==================  ==========================================================

The items below are not sign-off misses and stay open.

- Holding every net that the ECO did not change as fixed metal kept
  all their wires (E22), but the router then broke corner-spacing and
  end-of-line rules against that metal (S12), so the final stage holds
  only the nets with cut wire ends.
- The nets-rerouted goal was set again after S11 missed the goal of 221,
  which had left out the new and removed nets (the patch alone has 222
  of those). The goal of 352 comes from trial E16's count of 336 and an
  allowance of 16, set before the final runs (Peridot-DCC Runs, section
  2.48).
- On the routed database at SS, 19 of 32 macro taps are within 5 ps of
  their targets, and the clock report notes pins outside the 10 to 25 ps
  limits. The core_clk registers spread 50.7 ps at SS, over their 40 ps
  share, while the domain's skew of 58.9 ps meets 80 ps.
- The tree stage's tap report counts failing pins twice. No tree stage
  ran in this release.
- The cha_clk setup margin lost from R6 to R7 lies in one rebuffered
  select net of the channel A predictor (Peridot-DCC Runs, section 2.43),
  and is not mended.

6. Release check
================

``make signoff`` at commit ``cbf1031`` (run S14) rebuilt nothing of R7
or the ECO (E23), wrote nothing new of the views, and ran the sign-off
command and every own check. The command ended in SIGNOFF PASS with 31
checks passed, and antenna, rebuilt and levels not applicable. Every own
check passed: the four-state and scan simulations of the routed netlist,
the cell share, the clock, slack and hold reports and the floorplan
check of R7's placement. ``make handoff`` (run
D4) wrote the six constraint files, collected the 19 files of the set and
read each one back, with HANDOFF MANIFEST, PORTS, GDS and SDC PASS for
every constraint file, each within 0.001 ps of the block's own
constraints at all 906 data ports.
