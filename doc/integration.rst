.. ----------------------------------------------------------------------------
.. integration.rst : hand-off views and integration of the checker
.. ----------------------------------------------------------------------------

==================================
Peridot-DCC Integration Guide
==================================

1. Block
========

``peridot_dcc`` is one hardened block in ASAP7, placed four times on the
protocol analyzer ASIC, once per probed GDDR6 device. It contains 22
SRAM macros of the platform, with the PHY pins on the south edge. The
ports and their behaviour are given in the Peridot-DCC Interface
Specification, section 2. The standard outline of release 1.6, whose die
is 285.12 um x 159.84 um, is routed and signed off in set D16, a layout
of the mended RTL (section 13). The compact outline, whose die is
265.248 um x 149.040 um (section 11), is routed in set D17, a layout of
the same RTL that passes the sign-off command but is not signed off:
its core_clk tree misses the block's own skew and insertion targets at
SS, and one cha_clk leaf misses the clock pin slew limit at SS by 0.05
ps (section 13). The ports and the timing constraints are the same in
both.

2. Deliverables
===============

``make handoff`` collects the views of the standard outline's routed
block into ``build/handoff/peridot_dcc`` and reads them back (section 7),
and ``make OUTLINE=compact handoff`` does the same for the compact outline
into ``build/handoff/peridot_dcc_compact``. Each set takes
its limits file and sign-off report by its configuration's name, so
neither set overwrites or borrows from the other, and the two are read
back one after the other. The standard outline's set is listed below; the
derivative's holds the same files, with
``peridot_dcc_compact.limits.toml`` in place of ``peridot_dcc.limits.toml``.
Both sets name the block ``peridot_dcc``.

=========================  ==================================================  ====================================
File                       Content                                             Generator
=========================  ==================================================  ====================================
peridot_dcc.gds            layout with the kit's cell layouts merged, the      ``make views``, scripts/gds_merge.py
                           SRAM macros as empty cells of their own names
peridot_dcc.lef            abstract with signal pins, supply pins and          ``make views``, flow/views.tcl
                           obstructions
peridot_dcc.v              routed netlist without taps, fill and decap         ``make views``, flow/views.tcl
peridot_dcc_ss.lib         timing model at SS, 0.63 V, 100 C                   ``make views``, flow/timing_model.tcl
peridot_dcc_tt.lib         timing model at TT                                  ``make views``, flow/timing_model.tcl
peridot_dcc_ff.lib         timing model at FF                                  ``make views``, flow/timing_model.tcl
peridot_dcc_ss.spef        extracted parasitics for SS                         ``make views``, flow/views.tcl
peridot_dcc_tt.spef        extracted parasitics for TT                         ``make views``, flow/views.tcl
peridot_dcc_ff.spef        extracted parasitics for FF                         ``make views``, flow/views.tcl
func_ss.sdc, func_tt.sdc,  functional mode constraints of one corner, with     ``make handoff``,
func_ff.sdc                the port budgets resolved on the routed database    scripts/handoff/write_sdc.tcl
shift_ss.sdc,              scan shift mode constraints of one corner, with     ``make handoff``,
shift_tt.sdc,              the port budgets resolved on the routed database    scripts/handoff/write_sdc.tcl
shift_ff.sdc
peridot_dcc.limits.toml    the targets of the block                            copied from signoff/
pending                    the open items with their figures and runs          copied from signoff/
hold_report.txt            hold slack and hold buffers by path group, both     ``make hold-report``,
                           modes, three corners                                scripts/hold_report.tcl
signoff_report.json        verdict and figures of the last sign-off run        ``make signoff``
fakeram_256x128_SS.lib,    slow, typical and fast views of each macro master,  ``make macro-views``,
fakeram_256x128_TT.lib,    library names ending in the corner (section 2.1)    scripts/macro_views.py
fakeram_256x128_FF.lib,
and the same of
fakeram7_256x32 and
fakeregfile_64x64
manifest.sha256            SHA-256 of every file above                         ``make handoff``, flow/handoff.mk
=========================  ==================================================  ====================================

The hold report and the sign-off report join the set only when they are
newer than the routed database, so that no report of an earlier layout
travels with the views. The kit has one set of extraction rules, so the
three SPEF files carry the same extraction.

2.1 Macro views
---------------

The kit gives one typical Liberty view of each macro (0.7 V, 25 C). The
set carries a slow and a fast view of each master, derived from that view
by the kit's own flip-flops: clock-to-output delay and output transition
are scaled by 1.581 at SS and 0.677 at FF, setup and hold by 1.581 at SS
and kept at FF, and capacitance, area, pins and power are the typical
view's (Peridot-DCC Specification, section 7.1). A 256x128 read is
therefore timed at 344.7 ps at SS and 147.5 ps at FF against 218.0 ps
typical. These views are estimates, since no memory characterization
exists for these macros, and so is every arc of the timing models and
every figure that passes through a macro. The constraints keep a derate
of 1.10 late and 0.90 early on the macros as the margin of that estimate.
The files that an integrator loads at each corner are listed below.

======  =============================  ====================================
Corner  Block                          Macros
======  =============================  ====================================
SS      peridot_dcc_ss.lib,            fakeregfile_64x64_SS.lib,
        peridot_dcc_ss.spef,           fakeram_256x128_SS.lib,
        func_ss.sdc or shift_ss.sdc    fakeram7_256x32_SS.lib
TT      peridot_dcc_tt.lib,            the three _TT views
        peridot_dcc_tt.spef,
        func_tt.sdc or shift_tt.sdc
FF      peridot_dcc_ff.lib,            the three _FF views
        peridot_dcc_ff.spef,
        func_ff.sdc or shift_ff.sdc
======  =============================  ====================================

A flat chip-level run of the netlist reads the kit's cell Liberty of the
corner with these macro views. The block's timing models already hold
the macro arcs of their corner.

3. Clocks and modes
===================

The four clocks are asynchronous to each other in functional operation.
Each enters on its own port and drives a tree of its own inside the block.
The clocks are listed below.

==========  ====================  ============  ============  ==========
Clock       Source                func period   shift period  Pin edge
==========  ====================  ============  ============  ==========
core_clk    analyzer PLL          0.941 ns      10 ns         north
cha_clk     channel A PHY         1.000 ns      10 ns         south
chb_clk     channel B PHY         1.000 ns      10 ns         south
ring_clk    register ring         10 ns         10 ns         west
==========  ====================  ============  ============  ==========

The mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Every crossing
between clocks is retimed inside the block and bounded by ``set_max_delay
-ignore_clock_latency`` of 0.941 ns without a hold check, so the chip needs
no timing relation between the four clocks. The mode ``shift`` holds
``scan_en`` and ``test_mode`` at 1 and runs all four clocks at 100 MHz in
phase from their own ports. ``shift.sdc`` assumes the four clocks in phase
at the block's ports, so the chip must deliver them with matched insertion,
because the scan chains cross the domains in the order ring, core,
channel A, channel B. A lockup latch sits at each change of domain.

The trees of the delivered layouts are listed below, from the clock
reports of run S26 (standard outline) and run S27 (compact outline),
with the insertion from the clock port to the latest sink and the skew
over all sinks of the domain, the macros' clock pins included.

==========  ===============  ===============  ===============
Standard    SS insertion     TT insertion     FF insertion
            and skew (ps)    and skew (ps)    and skew (ps)
==========  ===============  ===============  ===============
core_clk    308.6, 60.0      241.4, 51.5      206.7, 48.9
cha_clk     254.7, 40.4      199.4, 39.5      171.3, 42.4
chb_clk     238.0, 45.9      183.3, 39.6      158.2, 40.9
ring_clk    237.1, 27.6      184.6, 29.6      159.2, 32.4
==========  ===============  ===============  ===============

==========  ===============  ===============  ===============
Compact     SS insertion     TT insertion     FF insertion
            and skew (ps)    and skew (ps)    and skew (ps)
==========  ===============  ===============  ===============
core_clk    408.7, 112.1     326.6, 101.2     284.1, 95.7
cha_clk     237.0, 45.1      182.7, 38.3      156.5, 37.8
chb_clk     257.7, 65.1      199.8, 56.2      170.7, 53.2
ring_clk    308.0, 77.4      238.0, 67.7      204.7, 65.2
==========  ===============  ===============  ===============

In shift the chip must match the four clocks at the block's ports. The
block's core_clk sinks then arrive on average 47 to 68 ps after those of
the other three domains at SS in the standard outline, and 86 to 133 ps
in the compact one.

The timing models are written from the functional constraints with
propagated clocks and a source latency of 0, so each arc includes the
block's own clock insertion. Shift mode has no timing model. It is timed
on the block with ``shift.sdc``.

4. Port timing
==============

Port budgets count from the mean clock arrival at the block's registers of
the port's clock, not from the clock port. In the block's constraints every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF. The functional budgets
are listed below in ps.

=================  ==================================  =========  =========  =========  ==========  ==========
Interface          Ports                               Clock      Input max  Input min  Output max  Output min
=================  ==================================  =========  =========  =========  ==========  ==========
Channel A PHY      cha_dq, cha_dbi_n, cha_edc, cha_ca  cha_clk    400        40
Channel B PHY      chb_dq, chb_dbi_n, chb_edc, chb_ca  chb_clk    400        40
Trace stream       trace_tready                        core_clk   470        0
Trace stream       trace_tdata, trace_tvalid           core_clk                          470         0
Register ring      ring_in_data, ring_in_valid         ring_clk   4500       0
Register ring      ring_out_data, ring_out_valid       ring_clk                          4500        0
Scan               scan_in                             ring_clk   4000       0
Scan               scan_out                            chb_clk                           400         0
=================  ==================================  =========  =========  =========  ==========  ==========

The PHY inputs are valid 400 ps after the channel clock and held for 40 ps,
which holds only while the PHY abuts the south edge. The reset ports
``core_rst_n``, ``cha_rst_n``, ``chb_rst_n`` and ``ring_rst_n`` are
asynchronous. Each is bounded to 0.941 ns into its domain's reset
synchronizer and is released by it, and each reset must stay low for the
minimum of the Peridot-DCC Interface Specification, section 6.1.
``scan_en`` and ``test_mode`` are static in every timed mode.

In shift mode every data input takes 4,000 ps maximum and 0 ps minimum
against its own domain's clock, and every output 4,000 ps and 0 ps. The
reset ports are timed in shift against their domain's clock, since
``test_mode`` bypasses the synchronizers.

The block's own constraints (``constraints/``) measure the mean clock
arrival of each port's clock at run time and count the budgets from a
reference register nearest that mean. The hand-off constraints give each
budget as a plain figure for one corner of the routed block, so they read
in any SDC timer, and the corner's file must be loaded with the corner's
Liberty and SPEF. The figures are derived as shown below, where the late
and early arrivals are those of the clock's rising edge at the reference
register's clock pin.

==================  ===================================================
Constraint          Hand-off figure
==================  ===================================================
Input, max          budget + late arrival
Input, min          budget + early arrival
Output, max         budget - late arrival
Output, min         budget - early arrival
==================  ===================================================

Each file's header names its reference registers with both arrivals, and
a comment above each delay gives the budget and the arrival that it adds.
Every other constraint and exception is written as the block's own
constraints give it, with its reason. In shift the ``scan_en`` constant
stands on the scan flip-flops' SE pins rather than on the port, because
OpenSTA passes no clock edge through a clock gate whose test enable is
held at 1 and would leave the registers behind the gates untimed.

5. Pins
=======

Every signal pin reaches 4 track pitches into the die from its edge, on the
layer given below for its interface. Each PHY group holds its channel's
clock and reset, the trace group holds ``core_clk`` and ``core_rst_n``, the
ring group holds ``ring_clk`` and ``ring_rst_n``, and the scan group holds
``scan_en`` and ``test_mode``. The spans are measured along the edge from
the south-west corner, and the abstract gives each pin's exact rectangle.

Both outlines are given below, read from each hand-off abstract by
``scripts/handoff/pin_spans.py`` (runs D6 and D7), as the centres of the
first and last pins of each group.

============================  ======  =====  ===================  ===================
Interface                     Edge    Layer  Release 1.3 (um)     Compact (um)
============================  ======  =====  ===================  ===================
Channel A PHY                 south   M5     10.140 to 124.860    10.140 to 124.860
                                             in x                 in x
Channel B PHY                 south   M5     160.284 to 274.956   140.412 to 255.084
                                             in x                 in x
Trace stream and core clock   north   M5     107.196 to 177.948   99.708 to 165.516
                                             in x                 in x
Register ring                 west    M4     49.980 to 94.284     46.668 to 87.900
                                             in y                 in y
Scan and test                 east    M4     34.620 to 125.196    32.364 to 116.652
                                             in y                 in y
============================  ======  =====  ===================  ===================

Each PHY group has its clock and reset at its centre, and channel B's
group mirrors channel A's from the east die edge. ``cha_clk`` lies at
x = 67.356 um in both outlines, and ``chb_clk`` at x = 217.788 um in
release 1.3 and 197.916 um in the derivative: PHY B's pins move 19.872
um towards channel A with the east edge, so a PHY placed for release
1.3 does not meet the derivative's channel B. ``core_clk`` sits in the
middle of the trace group (x = 142.284 and 132.396 um), and ``ring_clk``
in the ring group (y = 70.956 and 66.204 um). The scan ports alternate
``scan_in`` and ``scan_out`` chain by chain.

6. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains or
switches. The abstract gives both as vertical M9 stripes 1.6 um wide at a
pitch of 10.8 um, 26 for each rail, which the chip grid connects to from
above. The layers of the block's grid are listed below.

=======  =================================  ==========  ==========
Layer    Use                                Width (um)  Pitch (um)
=======  =================================  ==========  ==========
M1, M2   rails along the cell rows          0.018       0.54
M5       straps, and over the macros        0.12        5.4, 2.16
M6       straps                             0.288       5.4
M7       straps                             0.544       10.8
M8       straps                             1.6         10.8
M9       straps and supply pins             1.6         10.8
=======  =================================  ==========  ==========

The M5 straps over the macros drop onto their M4 supply pins. Signals use
M1 to M7. The abstract obstructs M1 to M9 over the whole block, so the chip
routes nothing across it. The grid is sized for a static drop of 3% per
rail with 6 mW per 256x128 macro and 3 mW per other macro. At chip level
the drop of the chip grid adds to the block's, so the 3% is shared between
the two levels. In run S26 (standard outline) the bench workload drew
226.9 mW, of which the macros took 183.1 mW, and the worst rail dropped
2.01% (14.1 mV) with ideal supplies on the 26 M9 pin stripes of each
rail; in run S27 (compact outline) 229.9 mW, of which the macros took
183.4 mW, and 2.17% (15.2 mV). With M8
and M9 at 21.6 um, VDD had dropped 3.33% at the FIFO row (trial I1).
These figures rest on the typical-only SRAM views and are estimates.

7. Hand-off checks
==================

``make handoff`` rebuilds the views where the routed database changed,
copies the set, writes the manifest and then runs the four read-back
checks below. Every check runs before the verdict, and a missing or empty
file fails the check that needs it. The constraint files are written first,
one session for each mode and corner, which also records the port slacks
of the block's own constraints for the read-back.

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - Check
     - What is compared
     - Tool
   * - Manifest
     - every file against its SHA-256, and no file in the folder left out
     - ``sha256sum``
   * - Ports
     - the ports of the netlist, the abstract and each Liberty view by name,
       direction and count, bus members one by one, and the abstract's
       supplies ``VDD`` (power) and ``VSS`` (ground). A supply given as a
       signal pin in a timing view is a difference. Each of the six macro
       views is read, and its pins must be the kit's abstract's of that
       master, with the same directions.
     - ``openroad`` with ``scripts/handoff/ports.tcl``
   * - GDS
     - exactly one top cell, ``peridot_dcc``, and its bounding box equal to
       the abstract's SIZE and ORIGIN within one database unit
     - KLayout with ``scripts/handoff/gds_check.py``
   * - Constraints
     - each mode and corner's file, read with only the hand-off netlist,
       the corner's SPEF, the set's macro views of the corner and the
       kit's cell Liberty of the corner: the worst
       setup and hold slack of every data port within 0.1 ps of what the
       block's own constraints give on the routed database at that corner
     - ``sta`` with ``scripts/handoff/sdc_check.tcl``

``make handoff-check`` reruns the four checks on ``build/handoff/peridot_dcc``
(``OUTLINE=compact``: ``build/handoff/peridot_dcc_compact``) without
collecting again. ``make handoff-check HANDOFF_DIR=folder`` runs them on a
received copy, which must keep its ``manifest.sha256``. The constraint
check compares with the slack tables that the writing sessions left in
``build/final/views/sdc`` (``build/compact/final/views/sdc`` for the
derivative; ``HANDOFF_SDC_DIR``), so it needs the routed database's build.
The port and constraint checks write their logs next to the folder
(``build/handoff/peridot_dcc_ports.log``,
``build/handoff/peridot_dcc_sdc_func_ss.log``).
Each check prints one line that starts with ``HANDOFF``, followed by PASS
or FAIL, and the constraint check one line for each file.

8. Open items
=============

The standard outline of release 1.6's RTL gave SIGNOFF PASS in run S26
on the repaired database E39, and every own check passed (section 13).
The compact outline's layout of that RTL gave SIGNOFF PASS in run S27
on the repaired database E41, and its own clock report failed at SS, TT
and FF, so it is not signed off. D17's ``pending`` file lists the two
surviving mutants that no legal use observes and the compact outline's
two misses, ``compact-clock-tree`` (core_clk skew 112.1 ps and
insertion 408.7 ps at SS against 80 and 350 ps) and
``compact-cha-clock-slew`` (60.05 ps at one lock-up latch's clock pin
at SS against 60 ps). D16's, written at ``e10e5c4`` before S27, lists
the mutants and the compact rows of that time: ``compact-mend-layout``,
and ``compact-clock-tree`` and ``compact-ring-clock-slew`` with S24's
figures. The runs are recorded in Peridot-DCC Runs. The following
concern integration directly.

- The hand-off constraints hold for the routed database that they were
  written from. A new layout needs new files from ``make handoff``.
- The SRAM macros are empty cells in the GDS, and their slow and fast
  timing views are derived from a typical view (section 2.1), so they
  are estimates.
- The clock slew limits are 60 ps at register clock pins and 227 ps at
  macro clock pins, at every corner (Peridot-DCC Specification, section
  10). Every macro clock pin of the standard outline is driven by a leaf
  of BUFx4 or larger. The clock reports give the worst pins below, in
  ps.

  ====================  ======  ======  ======  =======
  Sink                  SS      TT      FF      Limit
  ====================  ======  ======  ======  =======
  Registers, standard   32.6    28.2    26.6    60
  Macros, standard      64.5    43.2    32.0    227
  Registers, compact    60.05   55.3    53.2    60
  Macros, compact       56.3    39.2    30.0    227
  ====================  ======  ======  ======  =======

  The compact outline's worst register pin at every corner is the clock
  pin of the lock-up latch ``scan_lockup_8_chb_clk`` on the cha_clk leaf
  net ``clknet_leaf_68_cha_clk_regs``; the worst register pins of the
  other three domains stand at 45.4 ps or less at SS.

9. Scan and hold
================

Scan uses 16 chains of 951 to 953 flip-flops, 15,230 in all, from
``scan_in[0:15]`` on the east edge to ``scan_out[0:15]``. Each chain runs
through the ring, core, channel A and channel B domains in that order,
with a lockup latch at each change of clock (DLLx1 as stitched, some
resized to DLLx2 or DLLx3 by the repairs), and each ``scan_out``
is gated by ``scan_en`` so that it stays 0 in functional operation. The
chip holds ``scan_en`` and ``test_mode`` at 1 to shift and at 0 for
functional operation. The scan flip-flops (SDFHx1) have only an inverted
output, so a chain inverts where it passes an odd number of them, which the
scan simulation of the routed netlist accounts for.

The hold reports of the delivered layouts (``make hold-report``, runs
S26 and S27) give the worst hold slack by mode and corner below, in ps,
with the failing endpoints in parentheses.

==================  =============  =============  ==============
Mode                SS             TT             FF
==================  =============  =============  ==============
func, standard      +11.0 (0)      +8.3 (0)       +5.3 (0)
shift, standard     +11.0 (0)      +8.3 (0)       +5.3 (0)
func, compact       +14.0 (0)      +9.9 (0)       +5.2 (0)
shift, compact      +14.0 (0)      +9.9 (0)       +5.2 (0)
==================  =============  =============  ==============

In the standard outline the worst endpoint at FF, +5.3 ps in both modes,
is inside one clock (``u_chb/u_shadow/stage3_data[233]`` D); scan inputs
stand at +6.2 ps, register to macro inputs at +17.2 ps and reset removal
in shift at +18.7 ps (``u_core_reset/u_second`` RESETN). Hold buffers
take 5.21% of the standard-cell area (7,821 buffers), 131 of them added
by the post-route repair E39. In the compact outline the
worst endpoint at FF stands at +5.2 ps in both modes, register to macro
inputs at +18.2 ps and reset removal in shift at +37.1 ps; hold buffers
take 6.48% (10,041 buffers), 96 of them added by the post-route repair
sessions E40 and E41. Crossings carry no hold check in func, since each is
bounded by ``set_max_delay`` and retimed by its synchronizer.

10. Release 1.2
===============

10.1 Record change
------------------

From release 1.2 a byte of a read is compared only if the EDC check of
its half-lane passed or was not made (Peridot-DCC Interface
Specification, sections 3.1, 3.2 and 5.4). A trace memory consumer that
reads the records sees the changes below. Writes, masked writes,
untracked reads, counter records, the record format, the latency and the
throughput are those of release 1.1.

=======================================  ===========================  ===========================
Read with a failed EDC half-lane         Release 1.1                  Release 1.2
=======================================  ===========================  ===========================
Bytes differ only in failed half-lanes   code 2, their bits set       code 1, mismatch 0
Bytes differ in a passing half-lane      code 2, every differing bit  code 2, passing bits only
All four half-lanes failed               code 1 or 2                  code 3, counter 2
=======================================  ===========================  ===========================

A read with ``edc_fail`` 0, because EDC is disabled for reads or its
result was unchecked, is compared in full as before. A consumer that
counted code 2 records as storage faults no longer sees transfer errors
among them, and a read that was never compared is no longer a match.
Such reads show in counter 2 and in counter 6, which is unchanged.

10.2 ECO
--------

Release 1.2 is R7, the routed block of release 1.1, with the verdict
patch applied by the ECO stage (run E23, Peridot-DCC Runs, section 2.49).
The ports, pins, outline, clock tree and the place of every R7 cell are
unchanged, and the views of section 2 are written again from the ECO
database. The patch is ``flow/eco_patch.tcl``, written by
``scripts/eco_patch.py``, and the changes are listed below.

===============================  ==========================================================
Change                           Cells and nets
===============================  ==========================================================
Cells added                      147 in ``u_cha/u_verdict`` and ``u_chb/u_verdict``. The
                                 patch's 136 (``eco_0`` to ``eco_67`` in each): 64 AND3x1,
                                 12 each of OA21x2, AO22x1 and AO21x1, 6 OR4x1, 4 each of
                                 OR3x1, NOR2x1, AOI21x1 and AO221x1, 2 each of NAND2x1,
                                 INVx1, BUFx2, AO32x1, AND4x1 and AND2x2, and 2 more
                                 AO221x1. The stage's 11 BUFx4 (``eco_split_0`` to
                                 ``eco_split_10``), which carry the patch's loads on
                                 routed nets such as ``check_tracked``
Cells removed                    75 dead gates of the old compare and code logic: 66
                                 AND2x2, 6 AO21x1, 2 INVx1 and 1 BUFx2
Endpoints moved                  68 record D pins (mismatch bits 31:0 and code bits 61:60
                                 of each channel) and 6 clock gate enables (counters 0,
                                 1 and 2 of each channel)
Nets                             147 new and 114 whose pins changed, routed by the
                                 ECO, and 75 removed; 8 more given new shapes by the
                                 router (``cha_counter_snapshot[96]``,
                                 ``u_regs/net4993``, ``u_regs/_0214_``,
                                 ``u_merge/net5499``, ``u_chb/u_verdict/_0037_``,
                                 ``net5519``, ``net11711``,
                                 ``scan_en_tree_425_net9025``); the wires of the other
                                 71,301 nets are unchanged
Fill                             139 fill cells taken out under new cells, 207 added in
                                 gaps
===============================  ==========================================================

No hold buffer and no sizing of a patch cell was needed. No register, port, clock, clock
gate, memory or scan cell was added, removed or renamed, and the scan
chains are those of release 1.1.

10.3 Release 1.3
----------------

Release 1.3 times the macros from the derived views of section 2.1 at
SS and FF, and adds a timing repair step to the ECO of release 1.2
(run E25, Peridot-DCC Runs, section 2.52). No path of the release 1.2
database missed under the new views, but 72 macro write inputs stood
under the repair's 18 ps margin at FF (the stage's 5 ps and the route
stage's 13 ps at the macro clock pins). The repair added the cells
below, and resized and moved no R7 cell. The function, the ports, the
clock tree and the scan chains are those of release 1.2.

===============================  ==========================================================
Change                           Cells and nets
===============================  ==========================================================
Cells added                      61 BUFx2 hold buffers (``hold*``) beside release 1.2's
                                 147; 60 of them feed macro write inputs, mostly ahead
                                 of the inverter that drives a FIFO ``wdata_in`` pin, and
                                 one a scan input
Nets                             208 new and 175 whose pins changed, routed by the ECO,
                                 and 75 removed; 20 more given new shapes by the router
                                 (Peridot-DCC Runs, section 2.52)
===============================  ==========================================================

At FF the macro write inputs gained hold slack from +9.4 to +15.4 ps
and the worst hold endpoint from +2.9 to +4.8 ps. At SS the macro read
paths give up 141 ps of setup to the slow views and the macro inputs 29
ps, so chb_clk's worst setup falls from +62.9 to +33.7 ps (run S15). In
the re-timing of E23 its worst path ends at a FIFO write input (run A1).

11. Release 1.4: the compact derivative
=======================================

Release 1.4 delivers a second implementation of the same netlist in an
outline at 65% starting utilization: a die of 265.248 um x 149.040 um
(39,532.6 um2) around a core of 260.928 um x 144.720 um, 13.3% less die
than release 1.3 (Peridot-DCC Specification, sections 8.1 and 9.1).
Its ports, function, constraints, clocks, modes, scan chains and macro
views are release 1.3's, and its pins keep their edges, order, layers
and pitch (section 5). Its power grid has the same layers, widths and
pitches, with 24 M9 pin stripes for each rail; its static drop was
2.17% on the worst rail (run S16, an estimate).

Release 1.4's compact set described the repaired database E28, rebuilt
from an empty build folder as E30, with its sign-off report S20, SIGNOFF
PASS (Peridot-DCC Runs, sections 2.58 and 2.59). Its core_clk tree missed
the block's own targets, with 92.8 ps of skew and 364.3 ps of insertion
at SS against 80 and 350 ps. The compact outline is delivered as a new
layout of release 1.6's netlist (section 13).

12. Release 1.5
===============

Release 1.5 changes the RTL of both implementations. The ports, the
record and counter formats, the register map's addresses, the
constraints, the clocks and the modes are those of release 1.4. A
consumer of the records or the counters sees the changes below
(Peridot-DCC Interface Specification, sections 4.4, 4.5, 5.2, 5.3 and
6.1).

=======================================  =============================================================
Change                                   Seen at the ports
=======================================  =============================================================
RL and WL reach                          RL and WL take effect up to 32 CK, where release 1.4 used
                                         a larger value as 30
Latency or CRC load under traffic        a column command decoded in the window before the flush is
                                         dropped with it; later commands use the new values, and no
                                         burst is refused for a reservation of the old ones
DBI_WR_EN change                         clears the channel's shadow, as the other clearing events do
Drops after the last accepted burst      counted in counter 8 once the records of the earlier bursts
                                         have left, without waiting for a later burst
Snapshot and resets                      once SNAPSHOT_DONE is set no capture follows without a new
                                         SNAPSHOT write
core_rst_n minimum                       40 ns or 10 cycles of each channel clock, whichever is
                                         longer (200 ns with a channel clock at 50 MHz)
=======================================  =============================================================

The synthesized netlist has 57,538 cells (run Y1) against 57,409 in
release 1.4.

Release 1.5's sets described its repaired databases E31 (standard,
sign-off S21) and E33 (compact, sign-off S23). Both outlines are
delivered as new layouts of release 1.6's netlist (section 13).

13. Release 1.6
===============

Release 1.6 changes the RTL in one point. The
ports, the record and counter formats, the register map, the
constraints, the clocks and the modes are those of release 1.5. A
consumer of the counters sees the change below (Peridot-DCC Interface
Specification, section 4.5).

=======================================  =============================================================
Change                                   Seen at the ports
=======================================  =============================================================
Drops before a channel reset             bursts dropped on a full FIFO before a reset of their
                                         channel are counted in counter 8, with the first burst
                                         accepted after that reset or, when none is, once the
                                         channel has left it; release 1.5 lost them
=======================================  =============================================================

Section 6.2 of the Interface Specification also states which bursts a
core reset discards with ``test_mode`` at 1; the block behaves as in
release 1.5 there.

The standard outline's set (``make handoff``, run D16) is a layout of
the RTL of release 1.6, synthesized to 57,968 cells (run Y3): it
describes the repaired database E39 and carries its sign-off report, run
S26, SIGNOFF PASS with setup at SS +21.6 ps and hold at FF +5.3 ps
(Peridot-DCC Runs, section 2.68). Its clock tree, hold buffers and scan
chain order differ from those of the earlier set D15, so a top reads
D16's timing models: core_clk's mean arrival at SS is 263.5 ps
against 261.8 ps in D15's run S25.

The compact outline's set (``make OUTLINE=compact handoff``, run D17) is
a layout of the same RTL, synthesized to 57,968 cells: it describes the
repaired database E41 and carries its sign-off report, run S27, SIGNOFF
PASS with setup at SS +14.0 ps and hold at FF +5.2 ps (Peridot-DCC
Runs, section 2.69). The compact outline is not signed off: its core_clk
tree misses the block's own targets at SS, with 112.1 ps of skew and
408.7 ps of insertion against 80 and 350 ps, and one cha_clk leaf gives
60.05 ps of clock pin slew at SS against 60 ps (55.3 ps at TT, the
sign-off command's bar); the timing models carry the tree's latency in
their arcs. Its tree (run T25), hold buffers and scan chain order differ
from those of the earlier set D14, a layout of the RTL of ``2468b28``,
so a top reads D17's timing models: core_clk's mean arrival at SS is
325.3 ps.
