.. ----------------------------------------------------------------------------
.. release.rst : contents and state of release 1.1
.. ----------------------------------------------------------------------------

==============================
Peridot-DCC Release 1.1
==============================

1. State
========

Release 1.1 of ``peridot_dcc`` is the routed database of run R7, built by
the flow at commit ``b1f2e95`` on the placement of release 1.0.1, with a
new clock tree stage (run T12). ``make signoff`` on it at commit
``c6b4911`` (run S8) ended in SIGNOFF PASS with every own check passing. Every figure below is from S8
unless another run is named, and figures that rest on the typical-only
SRAM views are estimates.

2. Changes since 1.0.1
======================

The RTL, the constraints, the floorplan and the placement are those of
release 1.0.1, and the placed database was rebuilt byte for byte. The
tree stage and everything after it were run again. The changes are
listed below.

=================================  ===============================================
Change                             Effect
=================================  ===============================================
Macro clock leaves                 BUFx4 or larger at every macro clock pin,
                                   in place of leaves sized down to BUFx2
Macro tap rounds                   each clock pin has its own target between 15
                                   and 20 ps, set by its own data pins; the
                                   rounds time their choices of tree net, delay
                                   cells and leaf size, and the tree stage fails
                                   on a pin clocked after its registers or
                                   outside 10 to 25 ps
Skew reports                       the tree stage writes the register spread and
                                   the skew of each domain before and after the
                                   taps, and the clock report gives every
                                   macro's advance against its target
Clone checks                       the clock gate clone script stops on an
                                   unconnected gate input or a load that is not a
                                   flip-flop or latch clock pin
Shift constraints                  every session reads them through one
                                   procedure, with the ``scan_en`` constant on
                                   the scan flops' SE pins
One make at a time                 a second ``make`` on a busy build folder
                                   stops at once
ECO routing                        the ECO stage takes the tree's non-default
                                   rules off the wired nets while the router
                                   runs (runs E5 and E6, still unproven on the
                                   block)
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

The hand-off set of run D2 is listed below with the size of each file
(Integration Guide, section 2).

=====================================  ============
File                                   Size
=====================================  ============
peridot_dcc.gds                        109.5 MB
peridot_dcc.lef                        140 kB
peridot_dcc.v                          13.7 MB
peridot_dcc_ss.lib, _tt.lib, _ff.lib   585, 584, 584 kB
peridot_dcc_ss.spef, _tt, _ff          120.3 MB each
func_ss.sdc, func_tt.sdc, func_ff.sdc  9.8 kB each
shift_ss.sdc, shift_tt.sdc,            5.7 kB each
shift_ff.sdc
peridot_dcc.limits.toml                2.8 kB
pending                                0.3 kB
hold_report.txt                        10.8 kB
signoff_report.json                    68.3 kB
manifest.sha256                        1.7 kB
=====================================  ============

4. Figures
==========

The main figures of S8 are listed below beside those of S7 on R6,
release 1.0.1.

=====================================  ===========================  ===========================
Figure                                 S8 (R7)                      S7 (R6)
=====================================  ===========================  ===========================
Setup, func, SS                        core +33.7, cha +34.3,       core +26.5, cha +76.4,
                                       chb +62.9, ring +330.6 ps    chb +66.1, ring +342.9 ps
Hold, func and shift, SS / TT / FF     +15.3 / +7.8 / +1.6 ps       +14.7 / +8.7 / +2.7 ps
Removal, shift, SS / TT / FF           +49.1 / +30.3 / +15.9 ps     +65.8 / +41.8 / +24.1 ps
Skew, SS (core, cha, chb, ring)        59.0, 37.2, 41.5, 27.1 ps    69.0, 38.0, 37.0, 28.8 ps
Insertion, SS (core, cha, chb, ring)   327.5, 247.7, 237.1,         330.3, 248.4, 231.4,
                                       246.0 ps                     246.3 ps
Clock pin slew, registers, SS/TT/FF    46.4 / 42.1 / 40.2 ps        46.8 / 42.5 / 40.6 ps
Clock pin slew, macros, SS/TT/FF       56.2 / 39.0 / 29.9 ps        103.7 / 70.5 / 52.5 ps
Macro taps within 5 ps, routed SS      19 of 32, worst 16.3 ps      6 of 32, worst 32.8 ps
Hold buffers                           5.12% (7,649)                5.63% (8,469)
SLVT share                             11.0% of cells               10.8% of cells
Wire, vias                             564,699 um, 745,697          564,496 um, 749,510
Route violations, overflow             0, 0                         0, 0
DRC, LVS                               pass                         pass
Power, bench workload, estimate        227.2 mW (macros 183.1 mW)   227.3 mW (macros 183.1 mW)
Static IR drop, VDD / VSS, estimates   2.01% / 1.61%                2.01% / 1.62%
=====================================  ===========================  ===========================

Every mission target holds in S8. The cha_clk setup margin, the hold at
FF and the reset removal in shift at FF are smaller than R6's, and the
core_clk setup, the core_clk skew and the macro clock slew are better.
The bench, coverage (99.7% of lines, 98.7% of branches) and mutants
(29 of 30 and 19 of 20 caught) pass in S8. The die is 285.12 x
159.84 um (45,574 um2).

5. Open items
=============

Each row of ``signoff/pending`` is listed below with its reason.

==================  ==========================================================
Row                 Reason
==================  ==========================================================
mutant-survivors    two surviving mutants that no legal use observes (run
                    B4). The mutants check passes.
==================  ==========================================================

The items below are not sign-off misses and stay open.

- Six taps on the tree stage's own database lie 5.2 to 7.6 ps from
  their target, every one within the 10 to 25 ps limits. On the routed
  database at SS, 19 of 32 taps are within 5 ps and six pins lie outside
  the limits, from 3.7 to 26.0 ps (clock report of S8). The taps are
  tuned on placement estimates only.
- The taps cost core_clk 10.3 ps of register spread in the tree stage,
  and its registers spread 50.7 ps routed at SS, over their 40 ps share
  of the skew budget, while the domain's skew of 59.0 ps meets 80 ps.
- The ECO stage is not proven on the block (Peridot-DCC Runs, section
  2.39).
- The tree stage's tap report adds a wrong count line ("55 macro clock
  pins, not 32") where other pins already fail, since it counts failing
  pins twice. It cannot pass a bad tree, and it is mended with the next
  tree run.

6. Release check
================

``make signoff`` (run S8) rebuilt the views of R7, ran the sign-off
command with SIGNOFF PASS and 29 checks passed, the record check among
them, and every own check passed: the four-state and scan simulations of
the routed netlist, the cell share, the clock, slack and hold reports,
and the floorplan check. ``make handoff`` (run D2) wrote the six constraint files, collected the
19 files of the set and read each one back, with HANDOFF MANIFEST,
PORTS, GDS and SDC PASS for every constraint file, each within 0.001 ps
of the block's own constraints at all 906 data ports.
