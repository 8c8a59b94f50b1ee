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

![Routed layout, release 1.5](doc/images/routed_1_5.png)

The picture shows release 1.5's routed and repaired database in the
standard outline (run E31), drawn 900 pixels wide with the macros named
by unit. Channel A lies in the west half and channel B, mirrored, in the
east. The tag macros (At, Bt) and data macros (Ad, Bd) of each channel's
shadow stand flush north, and the FIFO macros (Af, Bf) in the middle band.
The compact outline's repaired database (run E33) is drawn the same way
in `doc/images/routed_1_5_compact.png`.

## Status

This is release 1.5. It mends four defects of release 1.4's RTL and
raises the predictor's latency reach, with no other change of function
(Peridot-DCC Interface Specification, sections 4.4, 4.5, 5.2, 5.3 and
6.1):

- the predictor takes its start offsets from the register copy in the
  decode cycle, so a schedule flush and the switch to new latencies fall
  in one window, and the EDC unit checks each burst with the CRC latency
  that placed it;
- a change of DBI_WR_EN clears the channel's shadow;
- drops after the last accepted burst reach counter 8 in a drop entry of
  the FIFO;
- a snapshot that completes in the cycle in which a reset arrives is not
  captured again, so its values stand until the next SNAPSHOT write;
- LAT_REACH is 34, so RL and WL take effect up to 32 CK.

Each mend has directed bench cases that fail on release 1.4's RTL (run
B6: 8 of the 14 local runs fail) and pass on this RTL, with every other
check of the function (run B7). The Interface Specification also states
each reset's minimum, the bursts discarded around a core reset, the order
of device setting changes, and the gaps that a reader verifying the block
from its ports needs.

Both outlines carry the new RTL, so each is a new implementation from
synthesis, by the same stages: the route stage, then the post-route
repair (`flow/repair.mk`), with no functional patch and no clock edits.
The standard outline (`make signoff SIGNOFF_ARGS=--record`, started at
`459d598`, run S21) was built from synthesis on: global route G6, detailed
routing R11 with 0 violations, and the post-route repair E31, which added
101 hold buffers and routed 213 nets with 0 violations. Its sign-off
ended in **SIGNOFF PASS** with 29 checks: setup at SS +8.2 ps, hold at FF
+5.5 ps, DRC, LVS, equivalence, gate-level runs, IR drop and the bench
among them. Every own check passed (four-state and scan simulation,
cell share, clock report, slack and hold reports, floorplan check). Its
hand-off set was written and read back (run D12). The standard outline
of release 1.5 is signed off.

The compact outline (`make OUTLINE=compact signoff
SIGNOFF_ARGS=--record`, started at `0a2a780` and, after S22, again at
`a64167f`, run S23) was built from synthesis by the same
stages and two more sessions that its outline file turns on: a
functional setup session at global route after the shift session
(`flow/route_setup.tcl`, run G8: core_clk setup at SS from -49.3 ps on
the global-route estimate after the shift session, G7, to +3.1 ps), and
a second post-route repair session with the shift constraints (run E33,
16 hold buffers), since the first (E32) left 7 shift hold misses between
domains at FF, down to -3.1 ps (run S22). Detailed routing R12 ended
with 0 violations. The sign-off command gave **SIGNOFF PASS** with 29
checks (setup at SS +24.9 ps, hold at FF +5.1 ps), and every own check
passed but the clock report at SS: core_clk misses the block's tree
targets, with 85.5 ps of skew against 80 and 370.6 ps of insertion
against 350, so `make OUTLINE=compact signoff` ended with status 1. **The
compact outline is not signed off**, because its core_clk tree misses the
skew and insertion targets at SS; the miss stands in `signoff/pending`
(`compact-clock-tree`) with its cause. Its hand-off set was written and
read back (run D13).

The signed-off layouts of release 1.4 (runs S15 and S17 of release 1.3's
routed block R7 with its ECO, and S19 and S20 of the compact derivative)
carry release 1.4's RTL and are not this release. The scripts that made
them and that the new layouts do not need stay in the tree, outside the
build and CI, and run at commit `3992d94`: the release 1.1 rebuild, the
verdict patch and the ECO (`flow/eco.mk`, `flow/eco_patch.tcl`,
`scripts/eco_patch.py` and `tests/eco_patch/`), and the derivative's clock
edits (`flow/outline/compact_repair.tcl`).

Figures that pass through a macro rest on the derived macro views and
are estimates (Specification, section 7.1).

The rows of `signoff/pending` are:

- **mutant-survivors**: two mutants survive that no legal use observes,
  each a reset value that the next edge in reset overwrites (run B7);
  the mutants check passes with 28 of 30 and 20 of 20 caught.
- **compact-clock-tree**: the compact outline is not signed off, since
  its core_clk tree misses the skew and insertion targets at SS (85.5
  and 370.6 ps against 80 and 350, run S23).

**RTL freeze** was declared at commit `a475ace`, lifted for the record
rule at `1abdd8f`, and lifted again for the mends and the reach of
release 1.5. The standard outline is the die of 285.12 x 159.84 um around
a core of 280.80 x 155.52 um (Specification, section 8), and the compact
one the die of 265.248 x 149.040 um (section 8.1).

## Targets and results

The columns give the standard outline of release 1.5, from its sign-off
run S21 on the repaired database E31 unless the run column names
another, and the compact outline of release 1.5, from its sign-off run
S23 on the repaired database E33 unless the run column names another.
Misses are in bold.

| Target | Specification | Standard outline | Run | Compact outline | Run |
|---|---|---|---|---|---|
| Setup, func, routed | 941 / 1000 / 1000 ps | SS core +8.2, cha +87.1, chb +83.1, ring +310.4 ps; TT +165.3 ps or more | S21 | SS core +24.9, cha +28.7, chb +59.7, ring +202.3 ps; TT +170.7 ps or more | S23 |
| Hold, func, routed | 0 ps | SS +11.5, TT +7.5, FF +5.5 ps | S21 | SS +6.6, TT +7.4, FF +5.1 ps | S23 |
| Hold, shift, routed | 0 ps | SS +11.5, TT +7.5, FF +5.5 ps | S21 | SS +6.6, TT +7.4, FF +5.1 ps | S23 |
| Hold at macro inputs, routed | 0 ps | SS +39.5, FF +18.0 ps | S21 | SS +42.4, FF +18.0 ps | S23 |
| Removal, shift, routed | 0 ps | SS +68.2, TT +42.9, FF +25.7 ps | S21 | SS +70.8, TT +42.9, FF +23.1 ps | S23 |
| Setup, shift, routed | 10 ns | +1,425.1 ps or more | S21 | +4,226.5 ps or more | S23 |
| Macro views | slow and fast views, factors 1.3 to 1.7 at SS and 0.6 to 0.8 at FF | x1.581 at SS, x0.677 at FF (estimates) | V1 | the same views | V1 |
| DRC, LVS | clean | pass | S21 | pass | S23 |
| Detailed route violations | 0 | 0, and 0 after the repair | R11; E31 | 0, and 0 after both repairs | R12; E32, E33 |
| Global route overflow | 0 | 0, busiest layer M2 at 32.6% | G6 | 0, busiest layer M2 at 42.0%, before the setup session | G7 |
| Skew within each domain, SS | 80 ps | core 60.4, cha 46.4, chb 39.9, ring 25.6 ps | S21 | **core 85.5**, cha 60.1, chb 44.2, ring 67.9 ps | S23 |
| Insertion delay, SS | 350 ps | core 321.2, cha 261.1, chb 250.7, ring 252.6 ps | S21 | **core 370.6**, cha 258.7, chb 232.6, ring 305.1 ps | S23 |
| Clock pin slew, registers | 60 ps, sign-off bar at TT, held at every corner | SS 59.4, TT 53.6, FF 50.8 ps | S21 | SS 60.0, TT 56.4, FF 55.6 ps | S23 |
| Clock pin slew, macros | 227 ps, range of the macros' Liberty views | SS 56.7, TT 39.5, FF 30.2 ps | S21 | SS 57.0, TT 39.9, FF 30.7 ps | S23 |
| Macro leaves | BUFx4 or larger | 23 BUFx4, 9 BUFx5 | S21 | - | |
| Macro advance, tree stage | 10 to 25 ps, within 5 ps of target | 14.0 to 23.4 ps, 31 of 32 within 5 ps | T20 | 30 of 32 within 5 ps, all within the limits | T21 |
| Hold buffers | under 10% of standard-cell area | 5.46% (8,205 buffers) | S21 | 6.12% (9,314 buffers) | S23 |
| SLVT share of cells | at most 35% | 11.1% | S21 | 10.4% | S23 |
| Static IR drop | 3% per rail | 2.01%, 14.1 mV, worst rail (estimate) | S21 | 2.17%, 15.2 mV, worst rail (estimate) | S23 |
| Power, bench workload | recorded | 227.6 mW, of which macros 183.1 mW (estimate) | S21 | 228.3 mW, of which macros 183.3 mW (estimate) | S23 |
| Scan chains | 16 of similar length | 16 of 947 to 949 flip-flops | S21 | 16 of 947 to 949 flip-flops | S23 |
| Scan shift simulation | every chain | 16 of 16 chains pass on the routed netlist | S21 | 16 of 16 chains pass on the routed netlist | S23 |
| Four-state simulation after reset | no unknown control output | passes on the routed netlist | S21 | passes on the routed netlist | S23 |
| Floorplan and scan check | all items | 16 of 16 on its own placement, the die area item included | S21 | 16 of 16 on its own placement, the die area item included | S23 |
| Throughput | 68,000 MB/s | 68,013 MB/s (bench workload, core_clk period 0.941 ns) | S21 | the same RTL | |
| Verdict latency after leaving the FIFO | 7 core cycles | 7 worst case (model), assertion in the RTL | M1, B7 | the same RTL | |
| Latency reach | 32 to 48 CK | 32 CK (LAT_REACH 34) | B6, B7 | the same RTL | |
| Line and branch coverage | 90% | 100% and 100% | S21 | 100% and 100% | S23 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | S21 | 28 of 30, 20 of 20 | S23 |
| Synthesized cells | about 48,000 | 57,538 (Specification, section 8) | Y1 | the same netlist | Y1 |
| Utilization at floorplan | 54 to 58%; 65 to 67% (compact) | 56.3% | P10 | 65.1% | P11 |
| Die | 45,550 to 45,600 um2; at most 39,700 um2 (compact) | 45,574 um2 (285.12 x 159.84 um) | S21 | 39,533 um2 (265.248 x 149.040 um) | S23 |
| Equivalence, RTL comparison, gate-level runs | pass | pass | S21 | pass | S23 |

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
- `doc/release.rst`: what release 1.5 contains, its figures, and what stays open.
- `runs/runs.rst`: the table of runs and their records.
