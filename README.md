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

![Routed layout](doc/images/routed.png)

The picture shows release 1.3's routed database of run E25 (runs table),
R7 with the ECO of releases 1.2 and 1.3. Channel A lies in the west half and
channel B, mirrored, in the east. The tag macros (At, Bt) and data macros
(Ad, Bd) of each channel's shadow stand flush north, and the FIFO macros
(Af, Bf) in the middle band. Orange is M4, where most of the routing
lies, and the red boxes are the soft placement blockages at the channel
mouths.

## Status

This is release 1.4. It adds a compact derivative of the block beside
release 1.3: the same RTL, netlist, function, bench and limits, in an
outline at 65% starting utilization with a die of 265.248 x 149.040 um
(39,532.6 um2), 13.3% below release 1.3's 45,573.6 um2, or 24,164 um2 of
die over the ASIC's four checkers (Specification, sections 8.1 and 9.1).
`OUTLINE=compact` selects it; one set of stage scripts serves both
outlines, each with its figures in `flow/outline/`, its build folder, its
sign-off configuration and the rule that makes its routed database.

![Compact derivative, routed](doc/images/compact_routed.png)

The picture shows the derivative's repaired database of run E28, drawn
900 pixels wide, with the macros named as above: the same
topology, the FIFO rows 2 um closer under the data macros, and the
centre north between the channels 46.4 um wide in place of 66.3 um.

The derivative routed with 0 violations (run R8), and a post-route
repair stage (`flow/repair.mk`, run E28) then ran release 1.3's ECO
session on its own routed database: clock edits that mend what the tree
stage left in the compact centre (`flow/outline/compact_repair.tcl`),
timing repair on the database's own extraction and routing of the 288
changed nets, with 0 violations. Its sign-off, run S19 (`make
OUTLINE=compact signoff SIGNOFF_ARGS=--record` at `ac55108`), ended in
**SIGNOFF PASS** with 29 checks: setup at SS +0.7 ps, hold at FF +3.1 ps,
the worst register clock pin at 40.0 ps at TT, DRC, LVS, equivalence,
gate-level runs, IR drop and the die ceiling among them. Every own check
passed but the clock report: core_clk skew is 92.8 ps and insertion
364.3 ps at SS, against the Specification's 80 and 350 ps (129.5 and
401.0 ps before the repair, run S16). That miss stands in
`signoff/pending` after three attempts, with its cause: the tree builder
left its level buffers and delay cells in the compact centre's column,
30 to 75 um from the leaves that they drive. The derivative is signed
off by the sign-off command; its tree misses the project's own skew and
insertion targets. On a new machine, the same target rebuilt the
derivative from an empty build folder at `ba34c57` (run S20, 4 hours 38
minutes) and ended in **SIGNOFF PASS** with every figure of S19's
report but the RTL simulation's run time, and the same own check
results; its hand-off set was written and read back (run D11, runs
record 2.59).

Release 1.3, the routed block of release 1.1, R7, with the ECO of
releases 1.2 and 1.3, is unchanged. Of the files that its stamps hash,
only `flow/eco.tcl` changed, twice, for the derivative's repair (its hold
repair now buffers an input of a held cell where OpenROAD stops); after
each change `make eco` reran release 1.3's ECO (runs E27 and E29) and
wrote a `final.odb` byte-identical to E25's, so its views stage and
sign-off stand (runs record 2.58). `make handoff` at this release (runs
D6, D8 and D10) reran neither its ECO nor its views stage. Its sign-off,
run S15 (`make signoff` at `bc2d6d9`), ended
in **SIGNOFF PASS** with 30 checks and every own check passing, and
`make signoff` at `85ddca4` (run S17) ended in
**SIGNOFF PASS** again with 31 checks, its recorded figures unchanged,
and every own check passing. Release 1.3 was not rebuilt on the new
machine: its detailed routing and the derivative's need about 30 GB each
and cannot share the machine, and the two in sequence did not fit in one
session; since `ac55108` no file that its stages read has changed but
the derivative's rows of `runs/signoff.csv` and `signoff/pending`.
Figures that pass through a macro rest on the derived macro views and are
estimates (Specification, section 7.1).

The rows of `signoff/pending` are:

- **mutant-survivors**: two mutants survive that no legal use observes
  (runs B4 and B5); the mutants check passes with 29 of 30 and 19 of 20
  caught.
- **eco-kept-wires**: the router gave 20 of the 71,248 nets that the ECO
  did not change new shapes in its later passes (run E25).
- **compact-clock-tree**: the derivative's own clock report in S19, above
  (skew 92.8, 85.1 and 82.9 ps at SS, TT and FF; insertion 364.3 ps at SS).

**RTL freeze** was declared at commit `a475ace` and lifted for the record
rule at `1abdd8f`. Release 1.3's outline is the die of 285.12 x 159.84 um
around a core of 280.80 x 155.52 um (Specification, section 8).

## Targets and results

The release 1.3 column is from its sign-off run S15 on the ECO database
unless the run column names another, and the compact column from the
derivative's sign-off run S19 on its repaired database E28 unless the
last column names another; its rebuild from an empty build folder, runs
E30 and S20, gave the same figures.
Misses are in bold.

| Target | Specification | Release 1.3 | Compact (1.4) | Run (1.3; compact) |
|---|---|---|---|---|
| Setup, func, routed | 941 / 1000 / 1000 ps | SS core +29.1, cha +34.3, chb +33.7, ring +329.6 ps; TT +173.3 ps or more | SS core +0.7, cha +21.8, chb +4.2, ring +225.9 ps; TT +169.0 ps or more | S15; S19 |
| Hold, func, routed | 0 ps | SS +15.3, TT +7.8, FF +4.8 ps | SS +19.2, TT +11.4, FF +3.9 ps | S15; S19 |
| Hold, shift, routed | 0 ps | SS +15.3, TT +7.8, FF +4.8 ps | SS +19.2, TT +11.4, FF +3.1 ps | S15; S19 |
| Hold at macro inputs, routed | 0 ps | SS +49.5, FF +15.4 ps | SS +42.7, FF +14.7 ps | S15; S19 |
| Removal, shift, routed | 0 ps | SS +48.8, TT +30.8, FF +16.1 ps | SS +83.1, TT +49.7, FF +27.7 ps | S15; S19 |
| Setup, shift, routed | 10 ns | +1,402.5 ps or more | +1,414.8 ps or more | S15; S19 |
| Macro views | slow and fast views, factors 1.3 to 1.7 at SS and 0.6 to 0.8 at FF | x1.581 at SS, x0.677 at FF (estimates) | the same views | V1 |
| DRC, LVS | clean | pass | pass | S15; S19 |
| Detailed route violations | 0 | 0 after the ECO | 0 after the repair | E25; E28 |
| Global route overflow | 0 | 0 | 0, busiest layer M2 at 41.9% | R7; G5 |
| Skew within each domain, SS | 80 ps | core 58.9, cha 37.2, chb 41.5, ring 27.1 ps | **core 92.8**, cha 49.8, chb 50.1, ring 78.5 ps | S15; S19 |
| Insertion delay, SS | 350 ps | core 327.6, cha 247.7, chb 237.2, ring 246.0 ps | **core 364.3**, cha 245.8, chb 247.7, ring 314.7 ps | S15; S19 |
| Clock pin slew, registers | 60 ps, sign-off bar at TT, held at every corner | SS 46.4, TT 42.1, FF 40.2 ps | SS 45.9, TT 40.0, FF 38.0 ps | S15; S19 |
| Clock pin slew, macros | 227 ps, range of the macros' Liberty views | SS 56.2, TT 39.0, FF 29.9 ps | SS 56.6, TT 39.4, FF 30.2 ps | S15; S19 |
| Macro leaves | BUFx4 or larger | 20 BUFx4, 11 BUFx5, 1 BUFx12f | 29 BUFx4, 3 BUFx5 | T12; T17 |
| Macro advance, tree stage | 10 to 25 ps, within 5 ps of target | 12.4 to 22.2 ps, 26 of 32 within 5 ps | 12.8 to 23.6 ps, 28 of 32 within 5 ps | T12; T17 |
| Hold buffers | under 10% of standard-cell area | 5.15% (7,710 buffers) | 5.79% (8,852 buffers) | S15; S19 |
| SLVT share of cells | at most 35% | 11.0% | 10.4% | S15; S19 |
| Static IR drop | 3% per rail | VDD 2.01%, VSS 1.61% (estimates) | 2.17%, 15.2 mV, worst rail (estimate) | S15; S19 |
| Power, bench workload | recorded | 227.2 mW, of which macros 183.1 mW (estimate) | 229.3 mW, of which macros 183.4 mW (estimate) | S15; S19 |
| Scan chains | 16 of similar length | 16 of 947 to 949 flip-flops | the same | S15; S19 |
| Scan shift simulation | every chain | 16 of 16 chains pass on the routed netlist | the same | S15; S19 |
| Four-state simulation after reset | no unknown control output | passes on the routed netlist | the same | S15; S19 |
| Floorplan and scan check | all items | 15 of 15 on R7's placement | 16 of 16 on its own placement, the die area item included | S15; S19 |
| Throughput | 68,000 MB/s | 68,013 MB/s (bench workload, core_clk period 0.941 ns) | the same | S15; S19 |
| Verdict latency after leaving the FIFO | 7 core cycles | 7 worst case (model), assertion in the RTL | the same RTL | M1, B1 |
| Line and branch coverage | 90% | 100% and 99.1% | the same | S15; S19 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | the same | S15; S19 |
| Synthesized cells | about 48,000 | 57,409 | 57,409, the same netlist | S15; S19 |
| Utilization at floorplan | 54 to 58% (1.3); 65 to 67% (compact) | 56.4% | 65.1% | P7; F1 |
| Die | 45,550 to 45,600 um2 (1.3); at most 39,700 um2 (compact) | 45,574 um2 | 39,533 um2 (265.248 x 149.040 um) | S15; S19 |
| Frozen against R7 | ports, pins, pin order, outline, clock tree, placement | all kept; 208 cells added (goal 216), 0 resized (goal 4), 75 removed | not applicable, a new implementation | S15 |
| Nets rerouted | at most 490 (own goal) | 478 | not applicable | S15 |
| Equivalence, RTL comparison, gate-level runs | pass | pass | pass | S15; S19 |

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
that holds the folder (`build/make.pid` for release 1.3's outline,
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
- `doc/release.rst`: what release 1.4 contains, the derivative against release 1.3, and what stays open.
- `runs/runs.rst`: the table of runs and their records.
