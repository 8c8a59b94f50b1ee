.. ----------------------------------------------------------------------------
.. release.rst : contents and state of release 1.0
.. ----------------------------------------------------------------------------

==============================
Peridot-DCC Release 1.0
==============================

1. State
========

Release 1.0 of ``peridot_dcc`` is the routed database of run R6, built by
the flow at commit ``3e335fd`` and signed off in run S6. The block is
**signed off**: S6 ended in SIGNOFF PASS, and ``signoff run --release``
on the same database passes, as section 5 states. Every figure below is
from S6 unless another run is named, and figures that rest on the
typical-only SRAM views are estimates.

2. Contents
===========

The repository holds the RTL, the benches, the reference and Murphi
models, the constraints, the flow and the documents listed below.
``make signoff`` rebuilds every stage from these files to the GDS and runs
the sign-off and the own checks. ``make handoff`` then collects the views
into ``build/handoff`` and reads each one back. No built file is
committed.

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

The hand-off set holds the GDS with fill, the LEF abstract, Liberty views
at SS, TT and FF, the netlist without physical-only cells, SPEF per
corner, the func and shift constraints, the limits, the pending list, the
hold report, the sign-off report and a SHA-256 manifest (Integration
Guide, section 2).

3. Figures
==========

The main figures of S6 are listed below.

=====================================  ===========================================
Figure                                 S6
=====================================  ===========================================
Setup, func, SS                        core +26.5, cha +76.4, chb +66.1,
                                       ring +342.9 ps
Hold, func, SS / TT / FF               +14.7 / +8.7 / +2.7 ps
Hold, shift, SS / TT / FF              +14.7 / +8.7 / +2.7 ps
Removal, shift, SS / TT / FF           +65.8 / +41.8 / +24.1 ps
Skew, SS (core, cha, chb, ring)        69.0, 38.0, 37.0, 28.8 ps
Insertion, SS (core, cha, chb, ring)   330.3, 248.4, 231.4, 246.3 ps
Clock pin slew, TT                     42.5 ps
Slew, worst pin                        258.1 ps at SS (320 ps allowed)
Hold buffers                           5.63% of standard-cell area (8,469)
SLVT share                             10.8% of cells
Route violations, overflow             0, 0
DRC, LVS                               pass
Power, bench workload                  227.3 mW (macros 183.1 mW), estimate
Static IR drop, VDD / VSS              2.01% / 1.62%, estimates
Die                                    285.12 x 159.84 um, 45,574 um2
=====================================  ===========================================

The model's 50 unit tests pass at the release commit, and the bench,
coverage (99.7% of lines, 98.7% of branches) and mutants (29 of 30 and
19 of 20 caught) pass in S6.

4. Open items
=============

Each row of ``signoff/pending`` is listed below with its reason. The
removal row of S5 (reset removal in shift at FF, -0.9 ps at
u_core_reset/u_first) is closed in R6: the flow's shift sessions now set
the port budgets with the shift constant on the scan flops' SE pins, as
the sign-off does (Peridot-DCC Runs, section 2.32), and S6 gives +24.1 ps
at FF.

==================  ==========================================================
Row                 Reason
==================  ==========================================================
mutant-survivors    two surviving mutants that no legal use observes (run
                    B4). The mutants check passes.
==================  ==========================================================

The project's hold report gives the sign-off's removal figures on R6 at
every corner; on R5, run again with the same change, it gives S5's
-0.9 ps miss (run H1).

5. Release check
================

``signoff run --release`` ran on the database of R6 after S6 and ended in
SIGNOFF PASS, with 29 checks passed, the record check among them. The Murphi models (four runs) and the model's 50 unit tests
pass at the release commit. ``make handoff`` collected the 15 files of the
set from R6 at commit ``25474e2`` and read each one back, with HANDOFF
MANIFEST, PORTS and GDS PASS.
