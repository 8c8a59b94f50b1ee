.. ----------------------------------------------------------------------------
.. release.rst : contents and state of release 1.0.1
.. ----------------------------------------------------------------------------

==============================
Peridot-DCC Release 1.0.1
==============================

1. State
========

Release 1.0.1 of ``peridot_dcc`` is the routed database of run R6, built
by the flow at commit ``3e335fd``, with hand-off constraints that read on
their own. The block is **signed off**. The database was rebuilt by
``make`` from an empty build folder and gave R6's figures again, and
``make signoff`` on it at commit ``679b74f`` (run S7) ended in SIGNOFF
PASS with every own check passing. Every figure below is from S7 unless
another run is named, and figures that rest on the typical-only SRAM
views are estimates.

2. Changes since 1.0
====================

No stage of the flow up to the views changed, so the layout, the netlist
and the timing, LEF and GDS views are those of release 1.0. The changes
are listed below.

=================================  ===============================================
Change                             Effect
=================================  ===============================================
Hand-off constraints               ``func_ss.sdc`` to ``shift_ff.sdc``, one file
                                   for each mode and corner, with every port
                                   budget resolved to its figure on the routed
                                   database, in place of the copies of
                                   ``constraints/``, which need the sign-off
                                   command's ``sdc.tcl`` to read (run D1)
Constraint read-back               each file is read in a plain ``sta`` session
                                   and every port's worst setup and hold slack
                                   must match the block's own constraints within
                                   0.1 ps
Clock slew limits by sink          60 ps at register clock pins and 227 ps at
                                   macro clock pins, at every corner, stated in
                                   the specification (section 10) and checked
                                   by the clock report
Constraint gate                    the placement stage's gate is a script of
                                   its own and was seen to fail on both bad
                                   inputs
Documents                          the Integration Guide, the design review
                                   (section 3) and the runs records 2.35 to 2.37
=================================  ===============================================

3. Contents
===========

The repository holds the RTL, the benches, the reference and Murphi
models, the constraints, the flow and the documents listed below.
``make signoff`` rebuilds every stage from these files to the GDS and runs
the sign-off and the own checks. ``make handoff`` then writes the
constraints of each mode and corner, collects the views into
``build/handoff`` and reads each one back. No built file is committed.

=========================  ===================================================
Item                       Content
=========================  ===================================================
``rtl/``                   the frozen RTL (freeze at ``a475ace``)
``tb/``, ``sim/``          the self-checking bench and its runs
``model/``                 reference model, its unit tests, Murphi models
``constraints/``           func, shift and the repair constraints
``flow/``, ``scripts/``    synthesis to views, own checks, hand-off
``signoff/``               configuration, locked limits, pending list
``doc/``                   specification, interface, integration guide,
                           design review, models, this release
``runs/``                  the table of runs and their records
=========================  ===================================================

The hand-off set of run D1 is listed below with the size of each file
(Integration Guide, section 2).

=====================================  ============
File                                   Size
=====================================  ============
peridot_dcc.gds                        109.9 MB
peridot_dcc.lef                        140 kB
peridot_dcc.v                          13.8 MB
peridot_dcc_ss.lib, _tt.lib, _ff.lib   585, 584, 584 kB
peridot_dcc_ss.spef, _tt, _ff          121.0 MB each
func_ss.sdc, func_tt.sdc, func_ff.sdc  9.9, 10.0, 10.0 kB
shift_ss.sdc, shift_tt.sdc,            5.8 kB each
shift_ff.sdc
peridot_dcc.limits.toml                2.8 kB
pending                                0.3 kB
hold_report.txt                        10.9 kB
signoff_report.json                    68.5 kB
manifest.sha256                        1.7 kB
=====================================  ============

4. Figures
==========

The main figures of S7 are listed below.

=====================================  ===========================================
Figure                                 S7
=====================================  ===========================================
Setup, func, SS                        core +26.5, cha +76.4, chb +66.1,
                                       ring +342.9 ps
Hold, func, SS / TT / FF               +14.7 / +8.7 / +2.7 ps
Hold, shift, SS / TT / FF              +14.7 / +8.7 / +2.7 ps
Removal, shift, SS / TT / FF           +65.8 / +41.8 / +24.1 ps
Skew, SS (core, cha, chb, ring)        69.0, 38.0, 37.0, 28.8 ps
Insertion, SS (core, cha, chb, ring)   330.3, 248.4, 231.4, 246.3 ps
Clock pin slew, registers              46.8 / 42.5 / 40.6 ps at SS / TT / FF
Clock pin slew, macros                 103.7 / 70.5 / 52.5 ps at SS / TT / FF
Slew, worst pin                        258.1 ps at SS (320 ps allowed)
Hold buffers                           5.63% of standard-cell area (8,469)
SLVT share                             10.8% of cells
Route violations, overflow             0, 0
DRC, LVS                               pass
Power, bench workload                  227.3 mW (macros 183.1 mW), estimate
Static IR drop, VDD / VSS              2.01% / 1.62%, estimates
Die                                    285.12 x 159.84 um, 45,574 um2
=====================================  ===========================================

The bench, coverage (99.7% of lines, 98.7% of branches) and mutants
(29 of 30 and 19 of 20 caught) pass in S7, and the model's 50 unit tests
pass at the release commit.

5. Open items
=============

Each row of ``signoff/pending`` is listed below with its reason.

==================  ==========================================================
Row                 Reason
==================  ==========================================================
mutant-survivors    two surviving mutants that no legal use observes (run
                    B4). The mutants check passes.
==================  ==========================================================

The items below are not sign-off misses and stay open for the next tree
run.

- Four macro clock pins read 102.4 to 103.7 ps of slew at SS, within
  their 227 ps limit but over the tree's 60 ps target, because the tap
  rounds size their leaf buffers down to BUFx2 (Peridot-DCC Runs,
  section 2.35).
- The tap rounds end with 23 of 32 taps more than 5 ps from their target
  advance (design review K3).
- The tree stage's own shift report still reads the shift constraints
  with the ``scan_en`` constant on the port, so its shift figures cover
  only the ungated registers. The sessions that repair and report shift
  hold read it on the scan flops' SE pins.

6. Release check
================

``make signoff`` (run S7) rebuilt nothing on the database of R6, ran the
sign-off command with SIGNOFF PASS and 29 checks passed, the record check
among them, and every own check passed: the four-state and scan
simulations of the routed netlist, the cell share, the clock, slack and
hold reports, and the floorplan check with 15 of 15 items. ``make
handoff`` (run D1) wrote the six constraint files, collected the 19 files
of the set and read each one back, with HANDOFF MANIFEST, PORTS, GDS and
SDC PASS for every constraint file.

``signoff run --release`` then ran on the same database at commit
``8a5fa41`` and ended in SIGNOFF PASS, with 29 checks passed.
