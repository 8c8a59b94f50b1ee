.. ----------------------------------------------------------------------------
.. specification.rst : design specification of the checker
.. ----------------------------------------------------------------------------

===================================
Peridot-DCC Design Specification
===================================

1. Design
=========

Peridot-DCC is the data capture checker of the protocol analyzer ASIC for
one GDDR6 device. The ASIC carries four copies, one per probed device. Each
copy watches the device's two 16-bit channels through their PHYs, predicts
from the command stream where every BL16 burst lands, checks the burst's
EDC bits and compares every read against the last write to the same
address, in the bytes of the half-lanes whose EDC check did not fail. One
verdict record per burst leaves on a 128-bit AXI4-Stream to trace memory,
and the register ring of the analyzer configures the block and reads its
counters.

The ports, registers, record formats and the behaviour visible at them are
given in the Peridot-DCC Interface Specification. This document gives the
implementation: units, pipeline, clocking, resets, memories, size, outline
and floorplan.

The block is one hardened level, ``peridot_dcc``, implemented flat in ASAP7
with 22 macros of the platform. The two channel slices are two instances of
``dcc_channel``. A slice is not hardened alone, because its FIFO macros hang
on two clock trees and its shadow macros on the core tree.

2. Data flow
============

A window enters the channel's port registers on the channel clock. The
decoder reads the two command slots of the window, updates its bank table
and places each read or write burst in the schedule at its read or write
latency. When a scheduled burst arrives, the capture stage realigns it to
its first CK slot, the EDC unit starts its CRC and the FIFO allocates an
entry and writes the corrected data into the four data macros. The EDC
result joins the entry's descriptor after the CRC latency, and the entry is
then published to the core in bus order.

In the core domain each channel reads one entry per cycle, looks up the
shadow, compares, forms the verdict record and updates the counters. The
trace merge pairs the records of both channels on one beat.

3. Units
========

Each unit is one module. The table lists the units of a channel slice.

=================  ========  ===================================================
Unit               Domain    Function
=================  ========  ===================================================
dcc_capture        channel   port registers, half-window realignment, DBI undone
dcc_cmd_decode     channel   two command slots per cycle, 16-bank table, errors
dcc_predict        channel   burst schedule of LAT_REACH CK slots, RL and WL
dcc_edc            channel   four CRC-8 per burst, CRC latency delay, compare
dcc_fifo           both      64 bursts over five 64x64 macros, Gray pointers
dcc_shadow         core      window match, 512 valid bits, tag and data macros
dcc_verdict        core      verdict record, nine counters and their snapshot
=================  ========  ===================================================

The shared units are listed below.

=================  ========  ===================================================
Unit               Domain    Function
=================  ========  ===================================================
dcc_trace_merge    core      two 7-record queues, credits, counter dump, output
dcc_ring_node      ring      message parsing, hop count, forwarding, responses
dcc_regs           ring      register file, commands, counter read-back
dcc_config_sync    all       copy and dump toggles, four-phase snapshot
=================  ========  ===================================================

The wrappers ``dcc_ram_fifo``, ``dcc_ram_shadow``, ``dcc_ram_tag``,
``dcc_clock_gate``, ``dcc_sync`` and ``dcc_reset_sync`` hold every macro,
clock gate and synchronizer. Clock gates sit on every pipeline register
group that has a valid.

3.1 FIFO entry
--------------

A FIFO entry holds the 256 corrected data bits in four macros and a 64-bit
descriptor in the fifth. The descriptor fields are given below.

=========  ==============  ================================================
Bits       Field           Meaning
=========  ==============  ================================================
[2:0]      kind            0 read, 1 write, 2 masked write, 3 not checked,
                           4 drop entry
[6:3]      bank            bank
[20:7]     row             row
[26:21]    column          column
[30:27]    edc_fail        failed EDC half-lanes
[31]       marker          clear the shadow before this burst
[63:32]    drops           bursts dropped since the core reset, wrapping
=========  ==============  ================================================

The data macros are written when the burst arrives, so no 256-bit delay
line is needed. The descriptor waits in a pending table of 16 entries until
its EDC result joins, and the write pointer is published only then. A CRC
latency of at most 15 CK with one burst per window keeps at most 9 bursts
pending, so the table never fills.

Every entry carries the channel's running total of drops, which only the
core reset clears, and the core adds to counter 8 what the total gained
since the entry that it checked before. A drop count therefore survives
until the core has taken it, whichever entry carries it: drops carried by
entries that a reset of the channel discards are taken with the first
entry after that reset.

Drops that no accepted burst follows leave in a drop entry of their own.
It is allocated once the write side sees the FIFO empty and no burst
arrives in that cycle, so it follows the records of every earlier burst.
It is also allocated after a reset of the channel when no burst arrives
first and an entry that carried new drops may have been discarded, that is
when the write side had not yet seen the FIFO empty since that entry; when
the entry had been read after all, the drop entry adds nothing to counter
8. It carries the drop total and no marker, takes no EDC result, and gives
no record, while the shadow clearing of the drops stays with the next
accepted burst. A drop entry holds one of the 64 places until the core
reads it.

4. Pipeline
===========

4.1 Channel side
----------------

The channel side runs at up to 1.0 GHz. The window is registered at the
ports and its commands are decoded in the next cycle. Its data passes two
delay registers, is realigned into bursts and enters the allocation
register at the third edge after it is sampled at the ports, so a burst is
allocated in the FIFO at the fourth channel edge after the window that
holds its last half is sampled. RL and WL are counted from the command's CK
slot on the bus, so the fixed depth of the channel pipeline does not appear
at the ports. The smallest RL or WL is 2 CK, which leaves the decoder one
cycle to place the burst in the schedule before its first half reaches the
capture stage.

4.2 Core side
-------------

In the core domain each channel runs the pipeline below, one burst per
cycle, with no stall inside.

=====  =================================================================================
Cycle  Work done in the cycle and registered at its end
=====  =================================================================================
0      FIFO macros read out into the FIFO output registers
1      window match, index and tag formed and presented to the macros
2      macro read cycle, tag compared with the valid bit into the hit flop
3      256-bit compare reduced to the 32-bit byte mismatch mask
4      bytes of failed EDC half-lanes masked, verdict record formed and counters updated
5      merge selects the beat into the trace output registers
=====  =================================================================================

A verdict therefore reaches ``trace_tdata`` 6 core cycles after its burst
leaves the FIFO in steady flow. The last burst read before a stall of
``trace_tready`` takes 7 counted cycles, which the shadow pipeline model
shows to be the worst case and which equals the trace aligner's bound. No
register may therefore be added between the queue and the trace output. The FIFO is read only when the channel's queue has a free
credit for every burst in flight. The pop count is registered before the
credit check, so ``trace_tready`` reaches only the output register and the
queue heads. The queue holds exactly 7 records, the least that sustains one
read per cycle, so that a backlog waits in the FIFO. A queue of 6 reads only 6 bursts in 7 cycles, and a queue of 8 allows a
latency of 8, so 7 is the only depth that meets both targets.

A write and a following read of the same index in consecutive cycles are
ordered by the macros' single port, since the write is issued in cycle 1 of
the write and the read in cycle 1 of the read. The 512:1 selection of the
valid bit is made in cycle 1, so that cycle 2 only combines it with the tag
compare of the macro's read data.

4.3 Throughput
--------------

Both channels deliver one record each per core cycle, so sustained
throughput is 2 x 32 bytes x 1.0625 GHz = 68,000 MB/s. A saturated 16 Gb/s
device fills the channel at 1.0 GHz, which leaves the core 6% of margin to
drain a backlog.

5. Clocks and modes
===================

The block has four clocks, each with its own tree and reset. The targets
below hold at SS, 0.63 V, 100 C with 5% OCV.

==========  ==================  ===========  =========  ============  ==========
Clock       Source              func period  func unc.  shift period  shift unc.
==========  ==================  ===========  =========  ============  ==========
core_clk    analyzer PLL        0.941 ns     28.3 ps    10 ns         300 ps
cha_clk     channel A PHY       1.000 ns     30 ps      10 ns         300 ps
chb_clk     channel B PHY       1.000 ns     30 ps      10 ns         300 ps
ring_clk    register ring       10 ns        300 ps     10 ns         300 ps
==========  ==================  ===========  =========  ============  ==========

The uncertainty columns give setup. Hold uncertainty is 8 ps for every
clock in both modes. The mode ``func`` times all four clocks as
asynchronous. Every crossing is bounded by ``set_max_delay
-ignore_clock_latency`` of at most 0.941 ns with ``set_false_path -hold``,
never by clock groups. The mode ``shift`` holds ``scan_en`` and
``test_mode`` at 1 and runs all four trees at 100 MHz in phase, so paths
between domains are timed as synchronous. Capture is not a timed mode.

5.1 Crossings
-------------

Every crossing uses one of the schemes below.

=======================  =============================================
Crossing                 Scheme
=======================  =============================================
FIFO pointers            Gray code through two-stage synchronizers
FIFO data                held in the macros until the pointer passes
configuration copies     held register loaded after a toggle handshake
counter snapshots        held registers read after a synchronized done
reset of another domain  two-stage synchronizer of the synchronous reset
=======================  =============================================

6. Resets
=========

Each domain has an active-low reset port taken into a reset synchronizer of
its own domain, with asynchronous assertion and release at the second
clock edge. Every functional flip-flop that needs a reset is reset
synchronously from that output. ASAP7 has no scan flip-flop with an
asynchronous reset, so only the two flip-flops of each synchronizer use
DFFASRHQNx1 and stay out of the scan chains. ``test_mode`` bypasses the
synchronizers.

The reset of one domain alone is given at the ports in the interface
specification. Inside the block the rules are these. The FIFO write side
is reset by its channel's reset or by the core reset synchronized into the
channel domain, and the read side by the core reset or by the channel
reset synchronized into the core domain. Every toggle handshake of
``dcc_config_sync`` is reset by the OR of its two domains' resets, each
synchronized into its own domain, and when either end leaves reset the
ring side loads every copy once.

The minimum lengths of the Interface Specification, section 6.1, follow
from the slowest clock that may run during a reset, 50 MHz, and from what
each reset must clear. A two-stage synchronizer passes a reset into another
domain at the second edge of that domain's clock, or at the third when its
first stage resolves late. A reset of 40 ns spans 4 ring cycles and at
least 2 cycles of every other clock, so every other domain sees it before
it ends. A channel reset clears the FIFO's published pointer at the second
channel edge, before the core's read side samples it again after the
reset.

The core reset must in addition outlast the channel side of both FIFOs,
which sees it through a synchronizer in the channel domain. The write side
stops accepting bursts at the second or third channel edge after
``core_rst_n`` falls. A burst accepted at the last edge before that has its
EDC result at most 10 edges later, after the 9 positions of the EDC delay line and the
result register, so the last result of a burst from before the reset
reaches the FIFO by the 13th channel edge after the fall. After the reset
the allocation tags start again at 0, and the first burst is accepted at
the third channel edge after the core leaves reset. With ``core_rst_n`` low
for 10 channel cycles, the 10th edge after the fall comes no later than the
rise, so that first acceptance is at the 13th edge or later. An old result
therefore never completes a burst accepted after the reset, since a result
and an allocation of the same tag at one edge are ordered by the
allocation. The published pointer is cleared at the fourth or fifth channel
edge after the fall, long before the read side samples it at the first
core edge after the rise. The core reset is thus at least 10 cycles of each
channel clock, which is 200 ns at 50 MHz, and 40 ns covers it from 250 MHz
up. The resets test of the bench runs every reset at its minimum with both
channel clocks at 50 MHz.

7. Memories
===========

The 22 macros are the platform's, each behind a wrapper, as listed below.

==============  =================  ===========  ============  =================
Use             Macro              Per channel  Size (um)     Clock pins
==============  =================  ===========  ============  =================
FIFO            fakeregfile_64x64  5            8.36 x 28     write on channel,
                                                              read on core
shadow data     fakeram_256x128    4            16.72 x 84    core
shadow tags     fakeram7_256x32    2            8.36 x 42     core
==============  =================  ===========  ============  =================

Entry bit 8 selects the data pair and the tag macro. All signal pins lie on
the macro's left edge on M4, and M1 to M4 are obstructed. The platform's
register-file model has the wrong ports, so the project keeps its own
model of each macro. The kit gives one typical timing view of each
macro (0.7 V, 25 C), so the slow and fast views are derived as in
section 7.1, and every figure that rests on them is an estimate.

7.1 Macro timing views
----------------------

The slow and fast views of each macro are written from the kit's typical
view by ``scripts/macro_views.py`` (``make macro-views``). The factors
come from the clock-to-output delay of the kit's DFFHQNx1, DFFHQNx2 and
DFFHQNx3 in LVT, RVT and SLVT. Each flip-flop table is read at every
clock slew and load that the macro's own clock-to-output table holds, and
at every flip-flop index point between them, with the macro's ns and pF
converted to ps and fF. The macro's largest load index (500 fF) lies
beyond the flip-flops' last (46.08 fF), so the table's edge value is used
there. Setup and hold of the flip-flops cross zero over their tables, so
their ratios are no measure and are not used. The views' rules are given
below.

==========================================  ==================  ==================
Arcs                                        Slow view           Fast view
==========================================  ==================  ==================
Corner of the view                          SS, 0.63 V, 100 C   FF, 0.77 V, 0 C
Clock to output delay, output transition    largest SS/TT,      smallest FF/TT,
                                            x1.581              x0.677
Setup, hold, minimum period                 x1.581              typical
Capacitance, area, pins, power              typical             typical
==========================================  ==================  ==================

The ratios span 1.333 to 1.581 at SS and 0.677 to 0.803 at FF over the
840 points read at each corner. The slow factor comes from the rising
output of RVT DFFHQNx1 at the smallest clock slew (9 ps) and the table's
edge load, and the fast factor from the same arc at the largest clock
slew (227 ps) and load (46.08 fF). The resulting arcs of every
master, as the view check reads them, are given below.

=================  ============  ==========  ==========  ==========
Arc                Typical (ps)  Slow (ps)   Fast (ps)   Applies to
=================  ============  ==========  ==========  ==========
Clock to output    218.0         344.7       147.5       every
                                                         master
Setup              50.0          79.1        50.0        every input
Hold               50.0          79.1        50.0        every input
Minimum period     157.0         248.3       157.0       every clock
                                                         pin
=================  ============  ==========  ==========  ==========

The SDC keeps the macro derate of 1.10 late and 0.90 early on top of the
views, as the margin of an estimate, since the views are derived and not
measured. Power and IR drop are judged at the typical corner with the
typical view. ``make macro-view-check`` times one instance of each master
in OpenSTA at each corner and fails on a clock-to-output factor outside
1.3 to 1.7 at SS or 0.6 to 0.8 at FF, on a setup or hold factor outside
1.3 to 1.7 at SS, and on a fast setup or hold that differs from typical.

8. Size and outline
===================

The outline is fixed at RTL freeze. The die is 285.12 um x 159.84 um
(45,574 um2) and holds a core of 280.80 um x 155.52 um (43,670 um2) inside
a 2.16 um margin. The core has 576 rows and an aspect of 1.81 with the long
side south.

The macros occupy 10 x 234.1 + 8 x 1404.5 + 4 x 351.1 = 14,981 um2.
Utilization counts the macros, the standard cells at their scan size and
the taps over the core area. At the floorplan it must lie between 54% and
58%, that is, within 2 points of the starting utilization of 56%.

The first synthesis at SS counted the cells by unit, with LAT_REACH at 40
and at 32, as listed below.

==============  ==============  ==============
Unit            LAT_REACH 40    LAT_REACH 32
==============  ==============  ==============
u_cha           26,605          25,577
u_chb           26,521          25,694
u_merge         3,675           3,675
u_regs          1,198           1,198
u_config        1,083           1,083
u_ring, resets  179             179
total           59,261          57,406
==============  ==============  ==============

The schedule shrinks by about 920 cells a channel from 40 to 32 CK, so the
low end of the accepted range comes nearest the planned 48,000. A schedule
of LAT_REACH CK slots places RL and WL up to LAT_REACH - 2, and the reach
seen at the ports is that latency. LAT_REACH is therefore 34, so that RL and
WL reach 32 CK, the least that the range accepts. Synthesis Y1 of the runs
record counted 57,538 cells and 22,927 um2 for this RTL (u_cha 25,715,
u_chb 25,686), against 57,409 cells and 22,938 um2 for the RTL of release
1.4 at LAT_REACH 32 with the same script: the start offsets, now taken from
the register copy in the decode cycle instead of registered, offset the
schedule's two added slots. The planned size is corrected to about 57,500
synthesized cells. Within a channel the shadow (about 5,700
cells), the schedule (about 3,600), the FIFO (about 3,900) and the capture
stage (about 3,300) are the largest units. Nothing was padded or cut to
reach a size.

The outline was derived from the first synthesis at LAT_REACH 32, whose
standard cells, scan growth, taps and macros came to 24,566 um2, divided by
the starting utilization of 56% and shaped at 1.8:1 on the row and track
grids. At the floorplan the frozen core holds 24,610 um2, which is 56.4%.

8.1 Compact derivative
----------------------

Release 1.4 adds a compact derivative: the same RTL and synthesized
netlist in a smaller outline, beside release 1.3's, which stays as it is.
Its starting utilization is 65%, counted as above, at an aspect of about
1.8:1 with the long side south. Its die may not exceed 39,700 um2, so at
the floorplan its utilization must lie between 65% and 67% and its die
area at most 39,700 um2. ``make OUTLINE=compact`` builds it; its figures
stand in ``flow/outline/compact.mk``, and release 1.3's in
``flow/outline/standard.mk``.

The outline is derived from the synthesized netlist on two grids. Rows are
0.27 um high, and the macros' origins lie on the 0.048 um M4 track grid in
y, so the core's height is a multiple of 2.16 um, as the margin is. Widths
lie on the 0.432 um grid of the macros' x origins, which is 8 sites.

==================================  ============  =====================================
Item                                Value         Source
==================================  ============  =====================================
Standard cells, synthesized         8,261.4 um2   the netlist
Scan growth                         1,105.7 um2   each DFFHQN against its SDFH twin
Taps, estimated                     194.4 um2     a row's ends and one every 25 um
Macros                              14,981.1 um2  22 macros
Content                             24,542.7 um2  sum
Core at 65%                         37,758 um2    content / 0.65
Height                              144.72 um     sqrt(37,758 / 1.8) = 144.8, at
                                                  67 x 2.16 um
Width                               260.928 um    37,758 / 144.72 = 260.9, at
                                                  604 x 0.432 um
Die                                 265.248 x     core and two 2.16 um margins,
                                    149.040 um    39,532.6 um2
==================================  ============  =====================================

The derivative's first floorplan fixed this outline. Its tap cells came to
8,582 (250.2 um2 with the end caps beside the macros' halos), its content
to 24,598.6 um2 and its utilization to 65.1%. The die is 13.3% smaller than
release 1.3's 45,574 um2, and the core has 536 rows.

The power grid keeps its layers, widths and pitches (5.4 um on M5 and M6,
10.8 um on M7 to M9). Release 1.3's grid dropped 2.01% on VDD and 1.62% on
VSS. The compact core carries the same cells and macros in 13.5% less core
area, so each strap carries about 1.16 times the current, and the drop on
the same mesh is estimated at about 2.3% and 1.9%. That is under the 3%
limit, so the same pitches stand. The sign-off's drop check measures the
figure, and the power behind it rests on the macros' typical view, so it is
an estimate.

9. Floorplan
============

Channel A occupies the west half and channel B the east half as mirror
images, so that data flows north from the PHY pins to the trace pins.

- The south band, 35.5 um high, holds the channel-domain logic over its PHY
  pins. Channel A's pins lie between x = 10 um and 125 um with its clock and
  reset at the centre of the group, and channel B's are mirrored.
- The middle band holds each channel's five FIFO macros in a row under the
  centre, pins facing west, each behind an 8 um pin channel.
- The north band holds each channel's two stacked tag macros against the
  outer edge and its four data macros as two facing pairs (MY and R0)
  around 12 um channels, all flush with the north core edge.
- Trace merge, counters and the trace pins sit at the centre north, the
  ring node and registers at the west edge, the scan ports on the east
  edge.

Macros keep R0 or MY and a 2 um halo. Soft blockages keep the placer out of
the channel mouths, so that repair and hold buffers find room beside the
256-bit buses. The stack of 35.5 um, 28 um and 84 um with halos and a 6 um
gap fills the 155.52 um core.

The two tag macros of a column are stacked 0.048 um apart, which is one M4
track pitch. The lowest read data pin of the upper macro lies 0.048 um
above its edge, and the lower macro's M4 obstruction is wide metal, which
needs 0.072 um of spacing. Abutted, the pair gave one M4 spacing fault per
channel in the first routing run, between two fixed shapes that no route
could move. Every macro origin lies on
the M4 track grid in y, so that each signal pin is centred on a track in
both orientations.

9.1 Compact floorplan
---------------------

The derivative keeps the topology and data flow above: channel A west and
channel B mirrored east, data and tag macros flush north, the FIFO rows
under the centre, channel logic in the south band and beside the FIFO
rows, trace merge and counters at the centre north. Its bands were derived
again from release 1.3's placement and routed database by region
(``scripts/region_report.py`` on R7's placement and routed block, fill
and decap cells left out) and from its global route, which had no
overflow and peaked at 32.5% on M2 (R7).

================  ===========  ===========  =====================================
Region            R7 placed    R7 routed    Compact figure and reason
================  ===========  ===========  =====================================
South band        45.0%        51.2%        26.7 um high. It was the densest
                                            band; the FIFO row moves 2 um north
                                            to give it 524 um2 more
Data to FIFO gap  25.9%        31.8%        4 um, the two macro halos, from
                                            6 um: the least used band after the
                                            pin channels
FIFO band         37.1%        44.8%        28 um FIFO row at y = 30.864 um,
                                            under the centre as before, 2 um
                                            each side of the centre line
Centre north      41.7%        46.9%        46.4 um wide, from 66.3 um. The
                                            19.9 um of width lost falls here,
                                            since the macro columns and the
                                            channels keep their widths
Compare channels  35.0%        40.3%        12 um, unchanged: they hold the
                                            hold buffers beside the 256-bit
                                            buses
Tag pin channels  7.6%         7.8%         8 um, unchanged: they carry the tag
                                            macros' pins
Core              40.1%        46.1%        standard cells over the free area
================  ===========  ===========  =====================================

The standard cells of R7's placement fill 40.1% of the free area, which
is the core outside the macros and their halos, and the compact core
leaves 18,293 um2 of free area, so they fill about 54% there (54.2% in
run P8). Release
1.3 placed at a target density of 0.62. The derivative places at 0.70,
since the placer's own count with its padding gives a least feasible
density of 0.69 in the compact core. At the derivative's placement (run
P8) the south band, FIFO band, centre north and compare channels came to
55.5%, 57.0%, 53.1% and 51.5%, and the tag pin channels to 43.9%, so the
placer spreads the logic over every region of the smaller core.

PHY pins keep their span and pitch: channel A from 10 to 125 um of the
west die edge, and channel B mirrored from the east edge, at 140.248 to
255.248 um of the 265.248 um die. PHY B's group therefore moves 19.872 um
west against release 1.3, with the east edge; the Integration Guide gives
both outlines' pin positions. The trace, ring and scan groups keep their
shares of the edges.

10. Clock trees, scan and power
===============================

Each tree is built for at most 350 ps insertion and 80 ps skew at SS,
counting the macros' clock pins, and the registers get 40 ps of the skew.
The clock slew limits by kind of sink are listed below. Each holds at SS,
TT and FF, and the clock report fails where a pin is over its limit.

=================  ========  ==================================================
Clock sink         Limit     Source
=================  ========  ==================================================
Register pins      60 ps     the sign-off's bar at TT, which the tree is built
                             to meet at SS too
Macro clock pins   227 ps    the top of the range over which the macros'
                             Liberty views are characterized on their clock
                             pins (9 to 227 ps)
=================  ========  ==================================================

Every leaf buffer is placed so that its farthest sink would see 60 ps on
the estimate's clock wire, so a macro pin that reads more than 60 ps is
reported as a note.
The tree stage builds every domain in the steps below, each a section of
the tree script.

=====  ======================  ================================================
Step   Name                    Action
=====  ======================  ================================================
1      Macro advance           Each macro's target advance is set from its own
                               worst input slack with ideal clocks
2      Macro pins off          The 32 macro clock pins leave the clock nets
3      Regional clock gates    Each clock gate is cloned per region of its
                               registers and placed at their centre
4      Tree                    The builder makes the trees on SLVT buffers
5      Leaf buffers            A leaf buffer far from its registers is moved
                               beside them
6      Balancing               Four rounds move early and late branches
7      Macro taps              Each macro pin gets a leaf buffer on the tree
                               net, and delay cells, that meet its target
8      Test nets               ``scan_en`` and ``test_mode`` get buffer trees
9      Scan order              Each chain segment is ordered by leaf buffer
10     Repair                  Setup at SS, then hold at FF
=====  ======================  ================================================

A clock gate that drives more than 64 registers, or registers more than
30 um apart, is cloned once per region of its registers. Regions are cut
recursively at the widest gap between registers along the longer side of
their box, which falls on a macro where the registers straddle one, so no
gated subtree crosses a macro. The clone takes the gate's own clock, enable
and test-enable nets and drives a new net, so every register keeps its
gating function, and equivalence proves each clone. The clone script
stops on a gate with its clock or an enable unconnected, or with a load
other than a flip-flop or latch clock pin. Every gate and clone is
placed at the centroid of its registers. The builder then takes the gates
as sinks of the top tree and balances the free registers against it with
delay buffers. A leaf buffer whose farthest register lies more than 20 um
away is moved onto the register nearest the centre of its sinks, since a
cluster centre on a macro was otherwise legalized into the next channel.
The balancing rounds give an early gate or leaf buffer a delay buffer or a
smaller drive, and move a late one to a larger drive or a nearby earlier
net of the same gated region.

The macros' clock pins are taken off the register tree before it is
built, and each is then driven by its own leaf buffer. A macro clocked
ahead of the registers that launch into it gains hold at its inputs and
loses setup there. Each clock pin has its own target advance, which is
the worst slack of the data pins that its own checks refer to, with ideal
clocks, less an 80 ps reserve, between 15 and 20 ps. A tap within 5 ps
of its target then lies within the limits of 10 to 25 ps, whose upper
end leaves the register spread 55 ps of the 80 ps skew budget. The
reserve comes from the first routed run, whose tree and wires took about
120 ps beyond the advance from the worst macro input. The write and read
clocks of a FIFO macro get their targets from their own sides.

The leaf buffer sits at the macro pin and is BUFx4 or larger, since a
BUFx2 there gave 103 ps of slew at SS into the pin's 25 fF. It takes a
tree net within 100 um, passing over nets driven by a balancing delay
cell, and up to two delay cells (BUFx2) may sit between the tree net and
the leaf. The tap rounds fit the delay from a tree net to the macro pin
as an offset, a slope per um of tap wire and a step per delay cell, try
every tap that is off target on its three best choices at once on
placement estimates, keep the choice that measured best, and then time
each leaf size. A tap is on target within 5 ps of its target advance and
1.5 ps inside the limits, since repair and legalization move it a little
later. After six rounds the tree stage measures every macro clock pin
against the mean arrival of its launching registers, on its own
database, and fails where a pin is clocked after its registers or
outside 10 to 25 ps. The clock report gives the same table on the
routed database.

Macro inputs that miss their 50 ps hold get hold buffers. Hold buffers for
macros, ports and scan shift together must stay under 10% of
standard-cell area.

The trees use SLVT buffers (BUFx16f at the root, BUFx4 to BUFx12 below),
whose shorter stage delay lowers both insertion and the spread that grows
with it. Clock wires are estimated on M5, and clock nets route on M4 to
M7. Setup is repaired at SS with a 20 ps margin and hold at FF with a
10 ps margin, first with the repair constraints of the functional mode and
then in a second session with the shift constraints alone, since only
those time the chains across domains in phase and hold the scan flops'
data pins against a 0 ps input minimum. Every session that reads the
shift constraints (the mode reports, both shift repairs, the hold report
and the hand-off writer) holds the shift constant on the scan flops' SE
pins rather than on ``scan_en``, since the timer passes no clock edge
through a clock gate whose test enable is held at 1. The constant goes
there while the constraints are read, so that the port budgets take their
reference registers from all the registers of their clock, as the
sign-off does. The enable nets of the gates are repaired for slew right
after the clones are made, since a clone shares its gate's enable net.

The ``scan_en`` and ``test_mode`` trees are built again after the gates
are cloned, from clusters of at most 24 loads within 30 um and larger
buffers above them, and their worst transition must stay under 256 ps at
SS on placement estimates. In shift the reset ports are timed at their
domain's mean clock arrival, so a synchronizer clocked later than the
mean misses removal. Each such set or reset pin gets a chain of delay
cells on its own branch of the reset net, sized from its removal slack
and a margin of its own of 25 ps, and recovery must still be met.

Scan uses 16 chains of similar length, built on the placed database.
Every flip-flop except the reset synchronizers' is replaced by SDFH, and the
stage fails if any other flip-flop is left out. Each chain crosses domains
in the order ring, core, channel A, channel B with a DLLx1 lockup latch at
each change of clock. No chain segment ends on a synchronizer's first
stage, since a lockup latch or scan output there would be a second load of
that stage in the functional mode. Each chain reaches its ``scan_out`` through an AND
with ``scan_en``, so that the port is 0 in functional operation. After the
clock trees are built, the flip-flops of each chain segment are ordered
again by the leaf buffer or clock gate that drives them, nearest first
from the segment's entry, so that neighbours share a leaf and their scan
paths see little skew. The last flip-flop of each segment keeps its
place.
The repair constraints leave ``scan_en`` and ``test_mode`` free, since the
timer passes no clock edge through an ICG whose test enable is held at 1.
Case analysis stands only in the sign-off modes.

The compact derivative's routed database then passes a post-route
repair, the ECO session of release 1.3 run on its own routed database
with no functional patch (``flow/repair.mk``). The session extracts the
database, applies the outline's clock edits (``flow/outline/compact_repair.tcl``),
times every untouched net from the extraction and every touched net from
placement estimates, repairs setup at SS with a 5 ps margin by sizing and
buffering and hold at FF with a 5 ps margin, the macro inputs 13 ps more,
while the tree, the registers, the ports and the macros are held, and
routes only the changed nets. Where hold repair cannot buffer an input
of a held register or macro, that input gets its own chain of delay
buffers, at most four, while its setup keeps 30 ps a buffer. The clock
edits mend what the tree stage left in the compact centre: a register
60 um from its leaf moves to a nearer leaf of the same tree, a delay cell
that stood 43 um from its loads is replaced beside them, and each of four
long star nets of the tree, whose drivers stood 30 to 75 um from their
far loads in the centre column, gets a buffer of its own for its far
group.

Signals route on M1 to M7 and power on M8 and M9 above the lower grid. M5
straps reach the macros' M4 supply pins. The grid is sized for 3% static
drop per rail with 6 mW per 256x128 macro and 3 mW per other macro. The M8
and M9 straps stand 10.8 um apart, since at 21.6 um the drop at the FIFO
row reached 3.33% (trial I1 in the runs record). SLVT is
kept under 35% of cells, LVT is free.

11. Verification
================

The Peridot-DCC Interface Specification is the reference for every check.
A Python model of the block reads it independently of the RTL, and its
generator writes the directed vectors under ``tests/cases`` that one run of
the bench replays. Two Murphi models check the command protocol and the
shadow pipeline, as described in Peridot-DCC Protocol and Pipeline Models. The
self-checking testbench holds its own model of the specification and has
twelve runs, listed in the review table for the findings that they cover.
The sustained workload prints ``FIGURE throughput_mbytes_s``, the checked
bytes of both channels per microsecond over at least 500 core cycles in
which both channels deliver a verdict every cycle.
