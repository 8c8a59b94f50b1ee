# Peridot-DCC

Peridot-DCC is the GDDR6 data capture checker of the protocol analyzer ASIC,
one per probed device. It watches the device's two 16-bit channels through
their PHYs, predicts from the command stream where every BL16 burst lands,
checks the EDC CRC of every half burst, compares each read against the last
write to the same address, and sends one verdict record per burst on a
128-bit AXI4-Stream to trace memory. The analyzer's 8-bit register ring
configures it and reads its counters. The block is one flat level,
`peridot_dcc`, in ASAP7 with 22 platform SRAM macros and four clock domains
(`core_clk` at 1.0625 GHz, `cha_clk` and `chb_clk` up to 1.0 GHz, `ring_clk`
at 100 MHz).

![Routed layout, release 1.6](doc/images/routed_1_6.png)

The picture shows release 1.6's routed and repaired database in the
standard outline (run E36), drawn 900 pixels wide with the macros named
by unit. Channel A lies in the west half and channel B, mirrored, in the
east. The tag macros (At, Bt) and data macros (Ad, Bd) of each channel's
shadow stand flush north, and the FIFO macros (Af, Bf) in the middle band.
The compact outline's repaired database (run E35) is drawn the same way
in `doc/images/routed_1_6_compact.png`.

## Status

This is release 1.6. It mends one defect of release 1.5's RTL, with no
other change of function (Peridot-DCC Interface Specification, section
4.5): bursts dropped on a full FIFO before a reset of their channel are
counted in counter 8. Release 1.5 cleared the FIFO's pending drop count
with the channel's own reset, so such drops were lost; the count is now
cleared by the core reset alone, as counter 8 itself is, or when an
entry carries it (`rtl/dcc_fifo.sv`). The directed bench case
`channel_reset_drops` fails on release 1.5's RTL (counter 8 did not
move where 318 drops were certain) and passes on this RTL, with every
other check of the function (run B8). The Interface Specification also
states which bursts a core reset discards with `test_mode` at 1
(section 6.2).

Both outlines carry the new RTL, so each is a new implementation from
synthesis, by the same stages as release 1.5. The standard outline's
global placement lowers the placer's density step bound to 1.03
(`flow/outline/standard_place.tcl`), since at the default the new
netlist's placement diverged (runs P13 to P17).

The standard outline (`make groute` at `8df8182`, then `make signoff
SIGNOFF_ARGS=--record` at `baecc5e`, run S25) was built from synthesis
on: placement P18, global route G10, detailed routing R14 with 0 violations, and the post-route
repair E36, which added 51 hold buffers and routed 104 nets with 0
violations. Its sign-off ended in **SIGNOFF PASS** with 29 checks:
setup at SS +24.2 ps, hold at FF +5.1 ps, DRC, LVS, equivalence,
gate-level runs, IR drop and the bench among them. Every own check
passed (four-state and scan simulation, cell share, clock report, slack
and hold reports, floorplan check). Its hand-off set was written and
read back (run D15). The standard outline of release 1.6 is signed off.

The compact outline (`make OUTLINE=compact place groute` at `2468b28`,
then `make OUTLINE=compact signoff SIGNOFF_ARGS=--record` at `da7d59b`,
run S24) was built from
synthesis by the same stages and the two more sessions that its outline
file turns on: the setup session at global route (G9) and the second
post-route repair session with the shift constraints (E35, after E34).
Detailed routing R13 ended with 0 violations. The sign-off command gave
**SIGNOFF FAIL**: 28 checks passed (setup at SS +16.6 ps, hold at FF
+5.2 ps) and the clocks check failed on the clock pin slew at TT, 119.1
ps against 60 at `u_ring_reset/u_second/CLK`, one of the eight sinks of
a ring_clk leaf net that the tree stage stretched about 70 um west to
the ring reset synchronizer. The own clock report fails at every corner
on that slew, at SS on core_clk (skew 98.0 ps against 80, insertion
390.0 ps against 350) and ring_clk (skew 81.3 ps), and at TT on
core_clk's skew (81.7 ps); the other own checks passed. **The compact
outline is not signed off.** The misses stand in `signoff/pending` with
their figures (the ring_clk skew's cause not yet read), and no attempt
has been made on this layout. Its hand-off set was written and read back (run D14) and
carries the failing sign-off report.

The signed-off layouts of earlier releases carry earlier RTL and are not
this release. The scripts that made release 1.4's layouts and that the
new layouts do not need stay in the tree, outside the build and CI, and
run at commit `3992d94`: the release 1.1 rebuild, the verdict patch and
the ECO (`flow/eco.mk`, `flow/eco_patch.tcl`, `scripts/eco_patch.py` and
`tests/eco_patch/`), and the derivative's clock edits
(`flow/outline/compact_repair.tcl`).

Figures that pass through a macro rest on the derived macro views and
are estimates (Specification, section 7.1).

The rows of `signoff/pending` are:

- **mutant-survivors**: two mutants survive that no legal use observes,
  each a reset value that the next edge in reset overwrites (run B8);
  the mutants check passes with 28 of 30 and 20 of 20 caught.
- **compact-clock-tree**: the compact outline is not signed off, since
  its core_clk tree misses the skew and insertion targets at SS (98.0
  and 390.0 ps against 80 and 350, run S24), and its ring_clk skew at SS
  is 81.3 ps against 80.
- **compact-ring-clock-slew**: the compact outline's ring_clk leaf net
  `net9697` gives 119.1 ps of clock pin slew at TT against 60 (run S24),
  which fails the sign-off command's clocks check.

**RTL freeze** was declared at commit `a475ace`, lifted for the record
rule at `1abdd8f`, and lifted again for the mends and the reach of
release 1.5 and for the mend of release 1.6. The standard outline is
the die of 285.12 x 159.84 um around a core of 280.80 x 155.52 um
(Specification, section 8), and the compact one the die of 265.248 x
149.040 um (section 8.1).

## Targets and results

The columns give the standard outline of release 1.6, from its sign-off
run S25 on the repaired database E36 unless the run column names
another, and the compact outline of release 1.6, from its sign-off run
S24 on the repaired database E35 unless the run column names another.
Misses are in bold.

| Target | Specification | Standard outline | Run | Compact outline | Run |
|---|---|---|---|---|---|
| Setup, func, routed | 941 / 1000 / 1000 ps | SS core +31.6, cha +24.2, chb +54.3, ring +311.2 ps; TT +177.4 ps or more | S25 | SS core +17.7, cha +16.6, chb +89.9, ring +213.9 ps; TT +178.9 ps or more | S24 |
| Hold, func, routed | 0 ps | SS +10.8, TT +7.0, FF +5.1 ps | S25 | SS +17.2, TT +11.2, FF +5.2 ps | S24 |
| Hold, shift, routed | 0 ps | SS +10.8, TT +7.0, FF +5.1 ps | S25 | SS +17.2, TT +11.2, FF +5.2 ps | S24 |
| Hold at macro inputs, routed | 0 ps | SS +41.0, FF +15.8 ps | S25 | SS +47.0, FF +18.0 ps | S24 |
| Removal, shift, routed | 0 ps | SS +74.6, TT +43.2, FF +23.5 ps | S25 | SS +85.6, TT +56.4, FF +36.2 ps | S24 |
| Setup, shift, routed | 10 ns | +1,416.6 ps or more | S25 | +1,358.9 ps or more | S24 |
| Macro views | slow and fast views, factors 1.3 to 1.7 at SS and 0.6 to 0.8 at FF | x1.581 at SS, x0.677 at FF (estimates) | V1 | the same views | V1 |
| DRC, LVS | clean | pass | S25 | pass | S24 |
| Detailed route violations | 0 | 0, and 0 after the repair | R14; E36 | 0, and 0 after both repairs | R13; E34, E35 |
| Global route overflow | 0 | 0, busiest layer M2 at 33.9% | G10 | 0, busiest layer M2 at 42.5% | G9 |
| Skew within each domain, SS | 80 ps | core 63.8, cha 48.8, chb 42.4, ring 25.8 ps | S25 | **core 98.0**, cha 53.9, chb 61.2, **ring 81.3** ps | S24 |
| Insertion delay, SS | 350 ps | core 309.4, cha 275.5, chb 234.4, ring 246.3 ps | S25 | **core 390.0**, cha 255.2, chb 248.7, ring 306.6 ps | S24 |
| Clock pin slew, registers | 60 ps, sign-off bar at TT, held at every corner | SS 47.9, TT 44.1, FF 42.6 ps | S25 | **SS 121.7, TT 119.1, FF 118.8 ps** (ring_clk, one leaf net) | S24 |
| Clock pin slew, macros | 227 ps, range of the macros' Liberty views | SS 56.6, TT 39.3, FF 30.2 ps | S25 | SS 57.0, TT 39.9, FF 30.8 ps | S24 |
| Macro leaves | BUFx4 or larger | 26 BUFx4, 2 BUFx5, 3 BUFx6f, 1 BUFx12f | S25 | - | |
| Macro advance, tree stage | 10 to 25 ps, within 5 ps of target | 14.0 to 24.1 ps, 31 of 32 within 5 ps | T23 | 12.2 to 24.8 ps, 30 of 32 within 5 ps | T22 |
| Hold buffers | under 10% of standard-cell area | 5.55% (8,328 buffers) | S25 | 6.42% (9,852 buffers) | S24 |
| SLVT share of cells | at most 35% | 10.7% | S25 | 10.2% | S24 |
| Static IR drop | 3% per rail | 2.01%, 14.0 mV, worst rail (estimate) | S25 | 2.16%, 15.1 mV, worst rail (estimate) | S24 |
| Power, bench workload | recorded | 227.0 mW, of which macros 183.1 mW (estimate) | S25 | 229.6 mW, of which macros 183.3 mW (estimate) | S24 |
| Scan chains | 16 of similar length | 16 of 947 to 949 flip-flops | S25 | 16 of 947 to 949 flip-flops | S24 |
| Scan shift simulation | every chain | 16 of 16 chains pass on the routed netlist | S25 | 16 of 16 chains pass on the routed netlist | S24 |
| Four-state simulation after reset | no unknown control output | passes on the routed netlist | S25 | passes on the routed netlist | S24 |
| Floorplan and scan check | all items | 16 of 16 on its own placement, the die area item included | S25 | 16 of 16 on its own placement, the die area item included | S24 |
| Throughput | 68,000 MB/s | 68,013 MB/s (bench workload, core_clk period 0.941 ns) | S25 | the same RTL | |
| Verdict latency after leaving the FIFO | 7 core cycles | 7 worst case (model), assertion in the RTL | M1, B8 | the same RTL | |
| Latency reach | 32 to 48 CK | 32 CK (LAT_REACH 34) | B6, B8 | the same RTL | |
| Line and branch coverage | 90% | 100% and 100% | S25 | 100% and 100% | S24 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | S25 | 28 of 30, 20 of 20 | S24 |
| Synthesized cells | about 48,000 | 57,562 (Specification, section 8) | Y2 | the same netlist | Y2 |
| Utilization at floorplan | 54 to 58%; 65 to 67% (compact) | 56.3% | S25 | 65.1% | S24 |
| Die | 45,550 to 45,600 um2; at most 39,700 um2 (compact) | 45,574 um2 (285.12 x 159.84 um) | S25 | 39,533 um2 (265.248 x 149.040 um) | S24 |
| Equivalence, RTL comparison, gate-level runs | pass | pass | S25 | pass | S24 |

Every figure names its record in `runs/runs.rst`. Figures that rest on the
derived macro views or the typical macro view are estimates, which
includes every timing figure on a path through a macro, the power and the
IR drop.

## Using the repository

The project needs these installed tools: the `signoff` command (the
project's sign-off, which judges what the flow builds), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, and GNU `time` (`/usr/bin/time`) for the stages' peak
memory. Detailed routing needs about 29 GB of memory and the post-route
repair about 19 GB (runs R9 and E30), so one outline routes at a time on a
48 GB machine. The Murphi models need `rumur` (Debian package) and run
outside CI.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, which `.ci/run` calls, with the compact derivative taken to its floorplan (`compact-floorplan`) |
| `OUTLINE=compact` | on any target below that builds or checks the block: the compact derivative in `build/compact`, with its figures in `flow/outline/compact.mk` and its configuration `signoff/peridot_dcc_compact.toml`; the default, `OUTLINE=standard`, is the standard outline in `build`, with `flow/outline/standard.mk` and `signoff/peridot_dcc.toml` |
| `make signoff` | the outline from synthesis to GDS (the route stage routes it in the outline's `flow` folder, and the post-route repair writes the database that is signed off into its `final` folder), then `signoff run` on the outline's configuration and every own check on it |
| `make repair` | the post-route repair alone: one session of `flow/eco.tcl` on the outline's routed database, with timing repair on its own extraction and routing of the changed nets |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make check-floorplan` | floorplan and scan targets on the placed database, against the outline's figures |
| `make check-floorplan-early`, `make early-floorplan` | the floorplan check's outline, macro, keep-out, pin and layer items, and `signoff run --early`, on the floorplan with taps and grid |
| `make check-floorplan-ceiling` | the floorplan check on a copy of the floorplan with a die 2.16 um wider, which must fail on the die area |
| `make taps` | after the tree stage, steps the leaf buffer of each macro tap outside its advance limits and runs the tap report |
| `make groute`, `make groute-report` | clock trees and global route with its repair; then slack by clock at SS on the global-route estimate, beside the stage's congestion and density by region, for comparing outlines |
| `make tap-report-check` | the tree stage's tap report on a tree database with one macro tap made late, which must fail on that pin alone |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (outside CI) |
| `make model-test` | the reference model's unit tests |
| `make cts route` | clock trees, then global and detailed routing, of the outline |
| `make macro-views` | the slow and fast macro views, derived from the kit's typical view into `build/flow/lib` |
| `make macro-view-check` | each macro's clock-to-output, setup and hold at SS and FF against typical, in OpenSTA |
| `make macro-view-check-unscaled` | the same check on views without the scaling, which must fail |
| `make views` | hand-off views and GDS of the repaired database |
| `make handoff` | writes the constraints of each mode and corner, collects the hand-off views into `build/handoff/NAME` (NAME the configuration's, `peridot_dcc` or `peridot_dcc_compact`) with that configuration's limits and sign-off report, and reads each one back |
| `make setup-group-report` | setup slack by the hold report's path groups on the routed block, for a re-timing |
| `make clock-diagnosis` | core_clk delays by gate, region and branch on the routed database |
| `make layout-picture` | the routed picture with the macros named by unit |

The test command is `make ci`. The project's own checks on the routed
block are `make xsim-final scan-sim-final cell-share-final clock-report
slack-report hold-report check-floorplan-final`; each fails on a miss and stands under a pending key without
a colon while it misses. The `signoff` command is the sign-off; no script
of the project repeats its checks. The build folder `build/` may be a link to
a scratch disk and is never committed. One `make` at a time may work on an
outline's build: a second invocation stops at once and names the process
that holds the folder (`build/make.pid` for the standard outline,
`build/compact/make.pid` for the derivative's), while one `make` of each
outline may run side by side.

## Documents

- `doc/specification.rst`: the design, pipeline, clocking, resets, memories,
  size and outline derivation, floorplan.
- `doc/interface.rst`: ports, command encoding, record formats, register
  map, clearing rules and resets, enough to verify the block from.
- `doc/design_review.rst`: the review findings and the test or run of each.
- `doc/models.rst`: the Murphi models and what they found.
- `doc/integration.rst`: the hand-off views and what chip integration needs.
- `doc/release.rst`: what release 1.6 contains, its figures, and what stays open.
- `runs/runs.rst`: the table of runs and their records.
