.. ----------------------------------------------------------------------------
.. design_review.rst : review findings and their coverage
.. ----------------------------------------------------------------------------

=============================
Peridot-DCC Design Review
=============================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below is a case that the
plan as first written got wrong, with the fix that the design now carries
and the test or run that covers it. A second reading of the plan added
cases C1 to C3.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An 8-record verdict queue with credits taken against the pop of the
       same cycle leaves 8 bursts in flight after a stall of 2 cycles, so
       every later verdict leaves 8 cycles after its FIFO read.
     - serious
     - Pop count registered before the credit check, queue of exactly 7
       records, so a burst finds at most 6 ahead of it.
     - Bench run ``test=backpressure`` (40-cycle stall under full
       traffic) and the latency assertion in ``dcc_trace_merge``.
   * - R2
     - A write whose capture flipped a bit is stored, and a later clean
       read of the address is reported as a mismatch on a good device.
     - serious
     - A write with any failed EDC half invalidates its entry (code 7).
     - Bench run ``test=errors``.
   * - R3
     - One CRC latency for both directions makes every read with a 2 CK
       read CRC latency compare the wrong EDC bits when set to the write
       latency of 10 CK.
     - serious
     - Separate read and write CRC latencies and enables, a delay line
       that reaches the larger, publication in bus order, no verdict for
       a disabled direction.
     - Bench run ``test=latency``.
   * - R4
     - A reset of one domain reloads the configuration or not depending
       on the parity of earlier register writes.
     - serious
     - Each handshake is reset by both of its domains' resets, and the
       ring side loads every copy once when either end leaves reset.
     - Bench run ``test=config_reset`` (odd and even write counts).
   * - R5
     - A latency load under traffic stores misaligned data as valid, or
       leaves bursts in the EDC delay without a result.
     - serious
     - The load flushes the schedule and EDC delay, completes pending
       bursts as unchecked and marks the next accepted burst.
     - Bench run ``test=latency`` and the command protocol model.
   * - R6
     - A ring message that starts in the first cycle after the ring reset
       loses its header and writes another checker's register.
     - serious
     - The node samples ``ring_in_valid`` also in reset, takes a message
       only after a low cycle and drops a cut message whole.
     - Bench run ``test=ring`` with a downstream node model.
   * - R7
     - Flip-flops with an asynchronous reset cannot be scanned in ASAP7,
       yet the shift simulation would still pass.
     - serious
     - Synchronous resets from each domain's reset synchronizer, and only
       the synchronizers' flip-flops are left out of the chains.
     - Scan swap stage, which fails on any other unscanned flip-flop, the
       chain check of the floorplan script, and the scan shift simulation
       through all 16 chains of the placed netlist (run P4).
   * - R8
     - After a channel reset every bank looks closed, so the first legal
       read of a bank the device kept open is a protocol error.
     - serious
     - Banks are unknown after a channel reset or an enable. A column
       command to an unknown bank gives code 8 and no error.
     - Bench run ``test=bank_reset``.
   * - R9
     - Macro clock pins tapped 60 ps early leave 20 ps of the 80 ps skew
       budget to the registers.
     - serious
     - Macro clock pins on their own leaf buffers 30 to 40 ps ahead, a
       register skew budget of 40 ps, hold buffers for the rest.
     - Skew report per domain, macros and registers apart. The clock tree
       stage and the report exist but have not yet run on this design.
   * - R10
     - With ``scan_en`` held at 1 no clock edge passes an ICG in the timer,
       so shift hold behind clock gates is never repaired.
     - serious
     - The flow's repair constraints leave ``scan_en`` and ``test_mode``
       free. Case analysis stands only in the sign-off modes.
     - Scan-shift group of the hold report on the routed database, not yet
       run on this design.
   * - R11
     - The floorplan bands add to 147 um of a 151 um core, and with halos
       the stack needs about 155 um.
     - minor
     - FIFO row under the tag column and the centre, output registers in
       the pin channels, south band of about 30 um, bands derived with
       halos.
     - Floorplan of run P4, its picture and the floorplan check (11 of 11
       items pass).
   * - R12
     - The shift constraints would carry 28 to 30 ps of setup uncertainty
       where 3% of 10 ns is 300 ps.
     - minor
     - Shift mode has 300 ps setup and 8 ps hold uncertainty.
     - ``signoff run --early`` in both modes on the placed database of run
       P4 (sdc, constrained and exceptions pass).
   * - C1
     - With ``scan_en`` held at 1 in the sign-off shift mode, flip-flops
       behind clock gates have no clock there, so a scan path 10 ps short
       of hold at FF after routing goes unreported.
     - serious
     - Shift sign-off holds the constant at the flip-flops' scan-enable
       pins and leaves the clock gates free. The hold report fails on any
       scan flip-flop without a clock or a scan-input hold check.
     - Scan-shift group of the hold report, which checks every scan
       flip-flop for a clock and a scan-input hold check. It has not yet run
       on this design.
   * - C2
     - Checking disabled and enabled again keeps old shadow entries, so a
       read of an address that the device rewrote meanwhile is reported
       as a mismatch.
     - serious
     - Enabling checking is a clearing event, carried as a marker on the
       first burst accepted after the enable.
     - Bench run ``test=window``, whose directed case fails when the enable
       edge is lost.
   * - C3
     - A latency load marks the next published entry, which can be an
       older write still waiting for its EDC result, so stale data is
       stored after the clear.
     - serious
     - The marker is bound when an entry is allocated, to the first burst
       accepted after the event, never at publication.
     - Bench run ``test=window`` and the command protocol model.

2. Clock structure
==================

The clock structure of section 10 of the specification was reviewed
before its first detailed route, by working concrete cases through the
tree scripts and the global-route trials T4 to T6 at SS, and at FF for
hold. Each finding below gives its case, the state of the flow that
routes next, and what covers it. The trial figures rest on the
typical-only SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - State
     - Covered by
   * - K1
     - The core_clk registers spread 56.8 ps and arrive by 367.2 ps at
       global route in T6 (40 ps and 350 ps allowed). Balancing adds delay
       to early branches, so the mean rises and the late end stays.
     - serious
     - Met once routed. In run S3 core_clk has 70.9 ps of skew and
       326.9 ps of insertion at SS, and its registers spread 46.1 ps, over
       their 40 ps share, with the ungated registers at the west end last.
     - Clock report and the clocks check of run S3.
   * - K2
     - With a 40 ps advance ceiling, the domain skew is the late half of
       the register spread plus the advance plus the tap error, 101.5 ps
       in T6. Even with every tap on target it is 76 ps.
     - serious
     - Fixed. The advance lies between 10 and 25 ps.
     - Clock report, macro and domain lines.
   * - K3
     - The tap rounds end without a last measurement and nothing fails.
       In T6, 13 of 32 taps lie more than 5 ps from their target and two
       macros are clocked after their registers.
     - serious
     - Fixed in run T12. The rounds time their choices, the last round
       only measures, and the tree stage measures every macro clock pin
       again on its own database and fails on a pin clocked after its
       registers or outside 10 to 25 ps. The tree database of R6 fails
       it with 23 pins. In T12, 26 of 32 taps end within 5 ps of their
       target and every tap within the limits.
     - Macro tap report of the tree stage, clock report.
   * - K4
     - Taps hang on balancing delay cells (BUFx2) and on trunk nets
       110 to 128 um away. The taps alone cost core_clk 20 ps of spread.
     - serious
     - Reported. The tree stage writes the register spread and the skew
       of every domain before and after the taps, and the clock report
       the same on the routed database. In T12 the taps cost core_clk
       10.3 ps of register spread on placement estimates (39.2 to
       49.5 ps), since their tap wires load the tree nets. No tap is
       more than 100 um from its net.
     - Skew report of the tree stage, clock report.
   * - K5
     - An SS advance of 13.5 to 24.5 ps is 8 to 15 ps at FF, and the
       earliest launching register, not the mean, sets macro input hold.
       402 of 1,984 macro inputs are within 5 ps of hold at FF in T6.
     - moderate
     - Fixed. Hold repair buffers them, and the route stage adds 13 ps
       of hold margin at the macros' clock pins (run C1). In run S6
       register to macro inputs meet hold at FF with 12.1 ps to spare
       (S4: two write data inputs at -2.2 ps).
     - Hold report by path group, macro inputs at FF.
   * - K6
     - In shift, 112 functional data paths into core_clk (configuration
       copies from ring_clk, Gray pointers into the first synchronizer
       stages) miss hold by up to 62.1 ps at FF before repair.
     - moderate
     - Fixed. The shift repair holds the constant on the scan flops' SE
       pins, and the route stage repairs shift hold again at global route.
       In run S4 the paths between clocks meet shift hold at FF with
       9.2 ps to spare (S3: -37.9 ps).
     - Hold report, paths between clocks in shift.
   * - K7
     - The hold-buffer share is not shown to stay under 10% of
       standard-cell area with the new taps and gates.
     - moderate
     - Met. Hold buffers take 4.31% of standard-cell area after the tree
       stage (run T8) and 4.36% routed (run S3).
     - Hold summary of the tree stage and the cell share check.
   * - K8
     - The test-pin trees and the scan order were in no trial.
     - minor
     - Fixed. Both run in the tree stage.
     - Test tree and scan order reports of the tree stage.
   * - K9
     - The tree script fell back to no balancing outside make.
     - minor
     - Fixed. It falls back to four rounds.
     - Balance report of the tree stage.
   * - K10
     - Cloned gates sit at their registers, away from the enable logic,
       and 63 of 401 gate enables miss setup at SS before repair
       (worst -122.2 ps).
     - moderate
     - Fixed. The tree stage repairs the enable nets after cloning, and in
       run S4 setup meets and no enable pin is over the slew limit (S3:
       99 pins up to 0.637 ns at SS).
     - Electrical check of the sign-off.
   * - K11
     - The clone script checks neither that every load of a gate is a
       flip-flop clock pin nor that its enable pins are connected. In
       this netlist every gate drives flip-flops only.
     - minor
     - Fixed. The clone script stops on a gate with its clock or an
       enable unconnected, or with a load other than a flip-flop or
       latch clock pin, before any clone is made, and it was seen to stop
       on both. The clock report checks the routed gates as before.
     - Clone script of the tree stage, clock report.
   * - K12
     - Leaf buffers at macro pins could fall inside a halo, and one tree
       net carries four taps.
     - minor
     - No fault. The buffers sit 2.12 to 2.75 um from their macros.
     - Floorplan check on the placed database.
   * - K13
     - A FIFO's write and read clocks share one advance, set by the
       tighter side.
     - minor
     - Fixed. Each clock pin takes its target from the data pins that its
       own checks refer to. Every FIFO pin still clamps at the top of the
       target range, with 147.5 to 495.4 ps of input slack.
     - Macro advance report.
   * - K14
     - The macro leaf buffers sit inside their macros' modules, so a
       match on a top-level name missed them. The balancing took them
       for register leaves.
     - serious
     - Fixed. The last part of the name tells them apart.
     - Balance report of the tree stage.
   * - K15
     - In shift the constraints hold scan_en at 1 on its port, which stops
       every clock edge at the clock gates in OpenSTA. The flow's shift
       sessions moved the constant to the scan flops only after the port
       budgets had taken their reference registers from the ungated
       registers alone, so core_rst_n was timed 13.9 ps later than the
       sign-off times it (R5 at FF), and a 0.9 ps removal miss in S5 went
       unseen by the flow and the hold report.
     - serious
     - Fixed. The shift constraints are read with the constant on the
       scan flops' SE pins from the start, in the tree stage, the route
       stage and the hold report, and the reset delay chains keep a
       margin of their own of 25 ps. On R5 the hold report then gives
       S5's -0.9 ps removal and its +1.0 ps at chb_dq[107] (run H1).
       In run S6 on R6 reset removal in shift meets with +24.1 ps at FF,
       and the hold report gives the same figure. Since release 1.1
       every session reads the shift constraints through one procedure,
       the mode reports of the placement and tree stages among them,
       which had kept the port constant.
     - Runs H1 and S6, hold report, reset removal in shift.

3. Release review
=================

Release 1.0 was read as chip integration reads it, and its hand-off set
was rebuilt from a clean checkout. Each finding below gives its case,
its state in release 1.1, and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - State
     - Covered by
   * - L1
     - The hand-off ``func.sdc`` and ``shift.sdc`` source the sign-off
       command's own ``sdc.tcl`` for ``at_mean_arrival``, which chip
       integration does not have, so neither file reads outside the
       block's build machine.
     - serious
     - Fixed. ``make handoff`` writes the constraints of each mode and
       corner with every port budget resolved to its figure on the routed
       database, and reads each one back in a plain ``sta`` session.
     - Hand-off constraint check, run D1.
   * - L2
     - No limit is stated for the clock slew at macro clock pins, while
       the documents cite 60 ps "at clock pins" beside 70.5 ps at TT on
       them. At SS the FIFO macro u_chb/u_fifo/u_ram0 reads 102.4 ps at
       rclk and 103.7 ps at wclk, against 46.8 ps on registers.
     - moderate
     - Fixed at its cause in run T12. Macro leaves are BUFx4 or larger,
       and the tap rounds tune the advance by tree net, delay cells ahead
       of the leaf, and leaf size from BUFx4 up.
     - Clock report, runs S7 and 2.35.
   * - L3
     - The placement stage's gate on unconstrained endpoints and on
       constraints that name nothing was never seen to fail.
     - minor
     - Fixed. It fails on both bad inputs.
     - Own checks table of Peridot-DCC Runs, section 3.
   * - L4
     - The Integration Guide still called the block not signed off, and a
       runs record gave a schedule as the reason for a stop.
     - minor
     - Fixed.
     - Integration Guide, section 1, and runs record 2.27.
   * - L5
     - Two ``make`` invocations in one build folder raced on the stage
       stamps (``.sha.new``) while 1.0.1 was prepared.
     - minor
     - Fixed. A second invocation on a busy build folder stops at once
       and names the process that holds it.
     - Own checks table of Peridot-DCC Runs, section 3.
   * - L6
     - The ECO stage's detailed routing worked through every window and
       rerouted every net in E1 to E4, so the flow had no working ECO.
     - moderate
     - Cause found on a unit routed alone (E5): a fresh router session
       flags the tree's double-spacing nets at the rails and reroutes
       around them. With those rules off the wired nets, the unit's ECO
       keeps every unchanged net. The block's first pass then stopped on
       a pin without an access point (E6, E8), because a new router
       session reads a wire cut at a routing window edge as a pin
       contact. Nets with such cut ends on their pins were routed again,
       and the ECO routed to 0 violations (E11), with 5 unchanged nets
       given new shapes. Holding every unchanged net as fixed metal kept
       their wires (E22) but let the router break corner-spacing and
       end-of-line rules against that metal (S12). The final stage holds
       only the nets with cut ends: E23 routed to 0 violations with 8
       unchanged nets given new shapes.
     - Peridot-DCC Runs, sections 2.39, 2.44, 2.46, 2.48 and 2.49.

4. Release 1.2 review
=====================

The plan for release 1.2, a change of the record rule carried into R7 by
ECO, was reviewed before the work began. Each finding below gives its
case, its state and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - State
     - Covered by
   * - V1
     - Changing the sources in place leaves release 1.1's sign-off
       judging R7 against the new rule, with a bench that fails on R7 by
       design and a synthesized netlist that the new synthesis
       overwrites.
     - serious
     - Fixed. The sources and ``make signoff`` are release 1.2's.
       ``make release-1.1`` extracts commit c463154 into
       ``build/release_1.1`` and rebuilds R7 there with its own flow, and
       the ECO, the views and the sign-off of 1.2 read ``build/eco``.
     - Run S11, ``make signoff`` at the release commit.
   * - V2
     - A read whose four half-lanes all failed would be reported and
       counted as a match, so a wrong CRC latency gives a clean report.
     - serious
     - Fixed. Such a read gets code 3 and counts in counter 2.
     - Bench run ``test=errors``, cases with all four half-lanes failed
       on the bus and on the EDC pins, each followed by a counter dump
       (run B5).
   * - V3
     - A patch built from the cones of changed registers misses the
       counter events, which reach the counters through clock gate
       enables, so a dump disagrees with the records.
     - serious
     - Fixed. The patch endpoints are the record D pins and the counter
       gates' enable nets, clones included. The enables of counters 0,
       1 and 2 of both channels changed, and their clock-gating checks
       are timed with the patch paths.
     - Counter dumps after each new case, in the RTL and gate-level
       runs, and the sign-off's equivalence check (runs B5 and S11).
   * - V4
     - Frozen placement, with setup mended by sizing that leaves cells
       free and goals from the patch alone, leaves no room for the
       repair the plan requires.
     - serious
     - Fixed. Every R7 cell is held and new cells take free row space.
       The goals come from the patch and trial E16 with a stated
       allowance, set before E17 and kept for the final run E23; the
       earlier nets goal of 221, from a count that left out new and
       removed nets, was missed by S11 and replaced. E23 needed no hold buffer and no sizing, 11
       buffers carry the patch's loads on routed nets, and the router
       gave 8 unchanged nets new shapes.
     - The frozen figures of run S13 against their goals (Peridot-DCC
       Runs, sections 2.48 to 2.50).
   * - V5
     - The ECO session's 12 GB memory cap is below the 30 GB that the
       block's ECO route used.
     - minor
     - Fixed. The cap is 40 GB, and every stage logs its peak memory.
       E9 peaked at 32.6 GB, E11 at 17.9 GB and the final run E23 at
       18.3 GB. While the stage held every unchanged net (E17 to E22) it
       peaked at 11.8 GB under a cap of 20 GB.
     - Runs E9, E11, E22 and E23 (Peridot-DCC Runs, sections 2.46,
       2.48 and 2.49).

5. Release 1.3 review
=====================

The plan for release 1.3, slow and fast timing views of the macros
derived from their typical view and the block re-timed under them, was
reviewed before the work began. Each finding below gives its case, its
state and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - State
     - Covered by
   * - W1
     - Setup and hold of the macros scaled by the ratios of the
       flip-flops' own setup and hold, which cross zero over their
       tables (LVT DFFHQNx1 hold -0.30 ps at TT and -1.95 ps at SS),
       would turn the 50 ps hold into 327 ps and fail every register to
       macro input at SS by more than 200 ps.
     - serious
     - Fixed. Setup and hold take the slow view's clock-to-output factor
       (1.581) in the slow view and keep their typical values in the
       fast view. The view check fails on a factor outside 1.3 to 1.7 at
       SS or 0.6 to 0.8 at FF.
     - ``make macro-view-check`` (run V1), and the same check on views
       without the scaling, which failed on 14 arcs
       (``make macro-view-check-unscaled``).
   * - W2
     - The rule that wrote the per-corner macro copies had no
       prerequisites and no stage stamp hashed a Liberty file, so a
       reused build folder would repair on the old copies while the
       sign-off reads the new views.
     - serious
     - Fixed. Each view is a file target of the generator and the kit's
       files under the names of the flow's macro library list, and the
       views are in the stamp of synthesis, placement, the tree, the
       route stage, the ECO and the views stage. The routed block's
       reports always run. The sign-off reads the same files.
     - A view changed by hand alone reran synthesis (run V2).
   * - W3
     - The hand-off read back the block with the kit's typical macro
       view and carried no macro view, so chip-level timing of the
       handed-off netlist would time a 256x128 read at 240 ps in place
       of 379 ps (344.7 ps in the slow view with the 1.10 derate).
     - serious
     - Fixed. The six views are in the set, its manifest and the
       deliverables table. The constraint read-back loads the set's
       views of the corner, and the port read-back reads each view
       against the macro's abstract.
     - Run D5, ``make handoff`` of release 1.3.
   * - W4
     - The ECO repaired on placement estimates to a 5 ps hold margin,
       while extraction loses up to 17.4 ps of hold at macro inputs
       (run C1), so a mended macro input could return near -10 ps.
     - serious
     - Fixed. R7's nets are timed from its extraction and only new or
       changed nets from estimates, and the macro clock pins carry the
       route stage's 13 ps over the 5 ps margin in the repair.
       The trial E24 added 61 hold buffers and resized nothing.
     - Trial E24 and sign-off S15, macro input hold side by side: 18.0
       ps at FF in the trial, 15.4 ps in S15 (Peridot-DCC Runs, sections
       2.52 and 2.53).
   * - W5
     - Units, index range, threshold voltage and report groups of the
       derivation: ns and pF against ps and fF, a 500 fF load index ten
       times the flip-flops' last, RVT factors quoted where LVT is the
       primary flavour, and a re-timing without crossings and scan.
     - minor
     - Fixed. Units are converted, the table's edge value is used beyond
       it, factors are taken over DFFHQNx1 to x3 of LVT, RVT and SLVT,
       and the re-timing is by the hold report's groups, crossings and
       scan inputs included.
     - Runs V1 and A1 (Peridot-DCC Runs, section 2.51).

6. Release 1.4 review
=====================

The plan for release 1.4, a compact derivative of the same RTL in an
outline at 65% starting utilization beside release 1.3, was reviewed
before the work began, against the floorplan script, the make files, the
hand-off rules, CI and the runs records. Each finding below gives its
case, its state and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - State
     - Covered by
   * - X1
     - The views stage read the only routed database that a rule made,
       the ECO's on R7, so with the build folder pointed at the
       derivative the route rule and the ECO rule would name the same
       file, and the derivative's views would write release 1.3's
       layout; the floorplan check of the routed block read R7's
       databases for either outline.
     - serious
     - Fixed. ``OUTLINE`` selects ``flow/outline/standard.mk`` or
       ``compact.mk``, and each names the rule that makes its routed
       database (``ROUTED_BY``): the ECO for release 1.3, whose rules
       are included for that outline alone, and for the derivative, in
       ``build/compact``, its post-route repair on its own routed
       database (``flow/repair.mk``), which shares only the ECO session's
       script and none of release 1.3's rules. The derivative's floorplan
       check reads its own floorplan and placement.
     - Run S16, ``make OUTLINE=compact signoff``: its log runs no ECO,
       patch or release 1.1 rule, and its die area is 39,532.6 um2; run
       S19 the same on the repaired database. Run S20, the same target
       from an empty build folder at ``ba34c57``, rebuilt every stage
       with none of those rules and gave S19's figures (Peridot-DCC Runs,
       sections 2.57 to 2.59).
   * - X2
     - The hand-off rule emptied ``build/handoff`` and took the limits
       file and the sign-off report by the block's name, so writing the
       derivative's set would delete release 1.3's and ship release
       1.3's limits and verdict.
     - serious
     - Fixed. The set's folder, limits file and sign-off report are
       taken by the configuration's name: ``build/handoff/peridot_dcc``
       and ``build/handoff/peridot_dcc_compact``.
     - Runs D7 and D8: the derivative's set and then release 1.3's, each
       read back, and the derivative's read back again after release
       1.3's was written; runs D9 and D10 the same with the repaired
       derivative's set, and D11 the derivative's set from its rebuild
       in an empty build folder (release 1.3's set was not written
       again there).
   * - X3
     - CI with a second synthesis to placement would run about 33
       minutes against its 20-minute aim.
     - serious
     - Fixed. CI takes the derivative only to its floorplan with taps and
       grid (``make compact-floorplan``): the floorplan check's outline,
       macro, keep-out, pin and layer items, the check on a die over the
       ceiling, ``signoff run --early`` on that database, and the two
       outlines' netlists compared.
     - ``.ci/run`` on a clean clone, with the derivative's floorplan: 13
       min 13 s at db21925 (run CI2), and 20 min 48 s at a0c5921 on a
       machine loaded by two other runs (run CI1); on a later machine,
       17 min 56 s at ``ba34c57`` beside an eight-thread run (CI4) and
       18 min 43 s at ``f6e62ee`` alone (CI5).
   * - X4
     - A 64 to 66% utilization band admits a die over the 39,700 um2
       ceiling (a core of 261.792 x 146.88 um gives 64.05% and a die of
       40,236 um2), and ``--early`` judges no goals.
     - minor
     - Fixed. The derivative's band is 65 to 67%, and the floorplan check
       also holds the die area to the outline's band, at most 39,700 um2
       for the derivative. Its outline is 265.248 x 149.040 um (39,532.6
       um2) at 65.1%.
     - ``make check-floorplan-ceiling``: the check on a copy of the
       derivative's floorplan 2.16 um wider fails on the die area,
       39,854.5 um2 (run F1).
   * - X5
     - R7, the only full implementation at global route, was built by the
       1.1 flow with the typical macro view and lacks the 1.2 patch
       paths, so it is no baseline for the derivative's ideas.
     - minor
     - Fixed, by a run by hand. Release 1.3's outline was taken through
       the current flow to global route and recorded beside the
       derivative, with the tree stage's own stop on the macro taps
       printed instead, since the stage stops there in that outline
       (run T15), and then the taps stage.
     - Runs G3 and G5 in one table (Peridot-DCC Runs, section 2.56).
   * - X6
     - Channel B's PHY pins lie 160.12 to 275.12 um in release 1.3 and
       about 19 um further west in the derivative, so a PHY placed for
       release 1.3 would miss them.
     - minor
     - Fixed. The Specification, section 9.1, states that PHY B moves
       with the east edge, and the Integration Guide, section 5, gives
       both groups' positions for each outline.
     - The pin groups read from the derivative's hand-off abstract (run
       D7, ``scripts/handoff/pin_spans.py``).
