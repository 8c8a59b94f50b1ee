.. ----------------------------------------------------------------------------
.. release.rst : contents and state of release 1.0
.. ----------------------------------------------------------------------------

==============================
Peridot-DCC Release 1.0
==============================

1. State
========

Release 1.0 of ``peridot_dcc`` is the routed database of run R5, built by
the flow at commit ``085f762`` and signed off in run S5. The block is
**not signed off**. S5 ended in SIGNOFF FAIL with the one item of section
4 open, and ``signoff run --release`` on the same database fails on the
same item, as section 5 states. Every figure below is from S5 unless
another run is named, and figures that rest on the typical-only SRAM
views are estimates.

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

The main figures of S5 are listed below.

=====================================  ===========================================
Figure                                 S5
=====================================  ===========================================
Setup, func, SS                        core +24.5, cha +108.8, chb +61.3,
                                       ring +336.6 ps
Hold, func, SS / TT / FF               +13.5 / +8.7 / +0.1 ps
Hold, shift, SS / TT / FF              +13.5 / +8.7 / +0.1 ps
Removal, shift, SS / TT / FF           +10.2 / +4.9 / -0.9 ps
Skew, SS (core, cha, chb, ring)        67.9, 38.5, 34.8, 27.5 ps
Insertion, SS (core, cha, chb, ring)   331.9, 249.0, 230.5, 246.5 ps
Clock pin slew, TT                     25.4 ps
Slew, worst pin                        262.6 ps at SS (320 ps allowed)
Hold buffers                           5.27% of standard-cell area (7,895)
SLVT share                             10.9% of cells
Route violations, overflow             0, 0
DRC, LVS                               pass
Power, bench workload                  227.1 mW (macros 183.1 mW), estimate
Static IR drop, VDD / VSS              2.01% / 1.62%, estimates
Die                                    285.12 x 159.84 um, 45,574 um2
=====================================  ===========================================

The model's 50 unit tests pass at the release commit, and the bench,
coverage (99.7% of lines, 98.7% of branches) and mutants (29 of 30 and
19 of 20 caught) pass in S5.

4. Open items
=============

Each row of ``signoff/pending`` is listed below with its reason. The two
timing rows of R4 (macro write data hold at FF and slew on one 123-pin
net) are closed in R5 by the route stage's margins from run C1.

==================  ==========================================================
Row                 Reason
==================  ==========================================================
slack               removal in shift at FF misses by 0.9 ps at
                    u_core_reset/u_first SETN from core_rst_n, 1 of 8 reset
                    pins. The tree stage's delay chain left it +10.5 ps on
                    placement estimates; most of the loss lies in the port
                    budget's reference register (Peridot-DCC Runs, section
                    2.31). Setup and hold meet at every corner in both
                    modes.
mutant-survivors    two surviving mutants that no legal use observes (run
                    B4).
==================  ==========================================================

The project's hold report passes on R5 but gives +9.5 ps as the worst
reset removal in shift at FF, so it does not see the miss above; the
cause of the difference is not yet found and is listed as a weakness.

5. Release check
================

``signoff run --release`` ran on the database of R5 after S5 and ended in
SIGNOFF FAIL, with 28 checks passed and slack failed on the removal miss
of section 4 alone. The Murphi models (four runs) and the model's 50 unit
tests pass at the release commit. ``make handoff`` collected the 15 files
of the set from R5 at commit ``c8ba12e`` and read each one back, with
HANDOFF MANIFEST, PORTS and GDS PASS.
