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

![Routed layout, standard outline, run E39](doc/images/routed_1_6.png)

The picture shows the standard outline's routed and repaired database of
this release's RTL (run E39, signed off in run S26), drawn 900 pixels
wide with the macros named by unit. Channel A lies in the west half and
channel B, mirrored, in the east. The tag macros (At, Bt) and data
macros (Ad, Bd) of each channel's shadow stand flush north, and the FIFO
macros (Af, Bf) in the middle band. The compact outline's repaired
database of this release's RTL (run E41, sign-off S27) is drawn the same
way in `doc/images/routed_1_6_compact.png`.

## Status

This is release 1.6. Its RTL mends one defect of release 1.5's, with no
other change of function (Peridot-DCC Interface Specification, section
4.5): bursts dropped on a full FIFO before a reset of their channel are
counted in counter 8, whether the write side still held their count or
a FIFO entry that the reset discards carried it. Every FIFO entry
carries the channel's running drop total, which only the core reset
clears (`drops_total` in `rtl/dcc_fifo.sv`), and the shadow's check
stage adds to counter 8 what the total gained since the entry checked
before (`drops_taken` in `rtl/dcc_shadow.sv`); after a channel reset a
drop entry follows when an entry with new drops may have been discarded
and no burst arrives (Peridot-DCC Specification, section 3.1). The
directed bench case `carried_drops_reset` fails on the RTL of `da7d59b`
(counter 8 rose by 316 where 564 drops were certain) and passes on this
RTL (620); `channel_reset_drops` fails on release 1.5's RTL (run B8)
and passes on this one; the bench, coverage and mutants pass (run B9).
The Interface Specification also states which bursts a core reset
discards with `test_mode` at 1 (section 6.2).

**Both outlines are laid out with this RTL. The standard outline is
signed off; the compact outline passes the sign-off command but misses
two targets of its own clock report, so it is not signed off.**

- Standard outline: `make signoff SIGNOFF_ARGS=--record`, started at
  `5f19df9` with the post-route repair of `f9d6440`: synthesis Y3
  (57,968 cells), placement P19, the tree stage T26, global route G11
  (overflow 0), detailed routing R17 (0 violations), the post-route
  repair E39 (0 violations, 131 hold buffers) and sign-off S26,
  **SIGNOFF PASS** with 29 checks (setup at SS +21.6 ps, hold at FF +5.3
  ps) and every own check passing. Hand-off set D16 describes it (`make
  handoff` at `e10e5c4`). The repair holds every net whose stored wire
  ends on one of its own pins at a gcell line while its router runs
  (`flow/cut_ends.tcl`), and reads the rows again before new fill goes
  in (Peridot-DCC Runs, section 2.68).
- Compact outline: `make OUTLINE=compact signoff SIGNOFF_ARGS=--record`,
  started at `1d8021d` with the post-route repair of `f9d6440`: placement
  P20, the tree stage T25, global route G12 (overflow 0), detailed
  routing R18 (0 violations), the post-route repair sessions E40 and E41
  (0 violations each) and sign-off S27, **SIGNOFF PASS** with 29 checks
  (setup at SS +14.0 ps, hold at FF +5.2 ps). Of its own checks, the
  clock report fails at SS, TT and FF: core_clk's skew is 112.1 ps at SS
  against 80 (101.2 at TT, 95.7 at FF) and its insertion 408.7 ps at SS
  against 350, and one cha_clk leaf gives 60.05 ps of clock pin slew at
  SS against 60 (pending rows `compact-clock-tree` and
  `compact-cha-clock-slew`); the other own checks pass, and the target
  ends with status 1. Hand-off set D17 describes it (`make OUTLINE=compact
  handoff` at `b3e2dde`; Peridot-DCC Runs, section 2.69).

The targets table below gives the standard outline's S26 and the
compact outline's S27. The pictures `doc/images/routed_1_6.png` (E39)
and `doc/images/routed_1_6_compact.png` (E41) are of them.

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
  each a reset value that the next edge in reset overwrites (run B9);
  the mutants check passes with 28 of 30 and 20 of 20 caught.
- **compact-clock-tree**: in the compact outline's layout (S27) the
  core_clk tree misses the own clock report's targets, skew 112.1 ps at
  SS against 80 (101.2 at TT, 95.7 at FF) and insertion 408.7 ps at SS
  against 350. The latest register sits on the ungated registers'
  branch, which the tree stage puts behind eight delay buffers to meet
  the gated branches, under a branch 131.7 um wide that routes 27.2 ps
  slower than its estimate; routing widened the registers' spread from
  74.9 ps on the estimate to 96.9 ps. No attempt has been made on this
  tree.
- **compact-cha-clock-slew**: in the compact outline's layout (S27) the
  cha_clk leaf net `clknet_leaf_68_cha_clk_regs` gives 60.05 ps of clock
  pin slew at SS at the scan lock-up latch `scan_lockup_8_chb_clk`, 25.9
  um from its BUFx8 driver, against the 60 ps that the own clock report
  holds at every corner; at TT, the sign-off command's bar, it is 55.3
  ps. Its routed wire has 3.0 kohm and 13.3 fF in the SS extraction.

**RTL freeze** was declared at commit `a475ace`, lifted for the record
rule at `1abdd8f`, and lifted again for the mends and the reach of
release 1.5 and for the mend of release 1.6. The standard outline is
the die of 285.12 x 159.84 um around a core of 280.80 x 155.52 um
(Specification, section 8), and the compact one the die of 265.248 x
149.040 um (section 8.1).

## Targets and results

The standard outline's column gives its sign-off run S26 on the repaired
database E39, and the compact outline's column its sign-off run S27 on
the repaired database E41, both layouts of this release's RTL, unless
the run column names another. Misses are in bold.

| Target | Specification | Standard outline | Run | Compact outline | Run |
|---|---|---|---|---|---|
| Setup, func, routed | 941 / 1000 / 1000 ps | SS core +21.6, cha +57.8, chb +32.1, ring +339.7 ps; TT +181.7 ps or more | S26 | SS core +23.6, cha +26.4, chb +14.0, ring +178.3 ps; TT +179.4 ps or more | S27 |
| Hold, func, routed | 0 ps | SS +11.0, TT +8.3, FF +5.3 ps | S26 | SS +14.0, TT +9.9, FF +5.2 ps | S27 |
| Hold, shift, routed | 0 ps | SS +11.0, TT +8.3, FF +5.3 ps | S26 | SS +14.0, TT +9.9, FF +5.2 ps | S27 |
| Hold at macro inputs, routed | 0 ps | SS +33.1, FF +17.2 ps | S26 | SS +36.2, FF +18.2 ps | S27 |
| Removal, shift, routed | 0 ps | SS +56.5, TT +33.6, FF +18.7 ps | S26 | SS +89.5, TT +59.2, FF +37.1 ps | S27 |
| Setup, shift, routed | 10 ns | +1,350.5 ps or more | S26 | +1,345.7 ps or more | S27 |
| Macro views | slow and fast views, factors 1.3 to 1.7 at SS and 0.6 to 0.8 at FF | x1.581 at SS, x0.677 at FF (estimates) | V1 | the same views | V1 |
| DRC, LVS | clean | pass | S26 | pass | S27 |
| Detailed route violations | 0 | 0, and 0 after the repair | R17; E39 | 0, and 0 after both repairs | R18; E40, E41 |
| Global route overflow | 0 | 0, busiest layer M2 at 32.4% | G11 | 0, busiest layer M2 at 42.3% | G12 |
| Skew within each domain, SS | 80 ps | core 60.0, cha 40.4, chb 45.9, ring 27.6 ps | S26 | **core 112.1**, cha 45.1, chb 65.1, ring 77.4 ps | S27 |
| Insertion delay, SS | 350 ps | core 308.6, cha 254.7, chb 238.0, ring 237.1 ps | S26 | **core 408.7**, cha 237.0, chb 257.7, ring 308.0 ps | S27 |
| Clock pin slew, registers | 60 ps, sign-off bar at TT, held at every corner | SS 32.6, TT 28.2, FF 26.6 ps | S26 | **SS 60.05** (cha_clk, one leaf net), TT 55.3, FF 53.2 ps | S27 |
| Clock pin slew, macros | 227 ps, range of the macros' Liberty views | SS 64.5, TT 43.2, FF 32.0 ps | S26 | SS 56.3, TT 39.2, FF 30.0 ps | S27 |
| Macro leaves | BUFx4 or larger | 21 BUFx4, 8 BUFx5, 3 BUFx8 | S26 | 31 BUFx4, 1 BUFx5 | S27 |
| Macro advance, tree stage | 10 to 25 ps, within 5 ps of target | 31 of 32 within 5 ps, worst error 5.0 ps | T26 | 29 of 32 within 5 ps, worst error 6.7 ps | T25 |
| Hold buffers | under 10% of standard-cell area | 5.21% (7,821 buffers) | S26 | 6.48% (10,041 buffers) | S27 |
| SLVT share of cells | at most 35% | 10.0% | S26 | 9.8% | S27 |
| Static IR drop | 3% per rail | 2.01%, 14.1 mV, worst rail (estimate) | S26 | 2.17%, 15.2 mV, worst rail (estimate) | S27 |
| Power, bench workload | recorded | 226.9 mW, of which macros 183.1 mW (estimate) | S26 | 229.9 mW, of which macros 183.4 mW (estimate) | S27 |
| Scan chains | 16 of similar length | 16 of 951 to 953 flip-flops | S26 | 16 of 951 to 953 flip-flops | S27 |
| Scan shift simulation | every chain | 16 of 16 chains pass on the routed netlist | S26 | 16 of 16 chains pass on the routed netlist | S27 |
| Four-state simulation after reset | no unknown control output | passes on the routed netlist | S26 | passes on the routed netlist | S27 |
| Floorplan and scan check | all items | 16 of 16 on its own placement, the die area item included | S26 | 16 of 16 on its own placement, the die area item included | S27 |
| Throughput | 68,000 MB/s | 68,013 MB/s (bench workload, core_clk period 0.941 ns) | S26 | the same RTL | |
| Verdict latency after leaving the FIFO | 7 core cycles | 7 worst case (model), assertion in the RTL | M1, B8 | the same RTL | |
| Latency reach | 32 to 48 CK | 32 CK (LAT_REACH 34) | B6, B8 | the same RTL | |
| Line and branch coverage | 90% | 100% and 100% | S26 | 100% and 100% | S27 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | S26 | 28 of 30, 20 of 20 | S27 |
| Synthesized cells | about 48,000 | 57,968 (Specification, section 8) | Y3 | 57,968 | S27 |
| Utilization at floorplan | 54 to 58%; 65 to 67% (compact) | 56.5% | S26 | 65.3% | S27 |
| Die | 45,550 to 45,600 um2; at most 39,700 um2 (compact) | 45,574 um2 (285.12 x 159.84 um) | S26 | 39,533 um2 (265.248 x 149.040 um) | S27 |
| Equivalence, RTL comparison, gate-level runs | pass | pass | S26 | pass | S27 |

This release's RTL gives 57,968 synthesized cells (run Y3), 68,013 MB/s of
throughput on the bench workload, and 28 of 30 and 20 of 20 mutants
caught, with the bench and coverage passing (run B9). Every figure names
its record in `runs/runs.rst`. Figures that rest on the derived macro
views or the typical macro view are estimates, which includes every timing
figure on a path through a macro, the power and the IR drop.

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
