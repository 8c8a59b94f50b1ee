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

The picture shows the routed database of run R7 (runs table). Channel A
lies in the west half and channel B, mirrored, in the east. The tag
macros (At, Bt) and data macros (Ad, Bd) of each channel's shadow stand
flush north, and the FIFO macros (Af, Bf) in the middle band. Orange is
M4, where most of the routing lies, and the red boxes are the soft
placement blockages at the channel mouths.

## Status

The design is **signed off**, and this is release 1.1. The routed
database is that of run R7, built by the flow at commit `b1f2e95` on the
placement of release 1.0.1 with a new clock tree stage (run T12): every
macro clock pin is driven by a leaf of BUFx4 or larger, each clock pin
has its own target advance, and the tree stage fails on a macro clocked
outside 10 to 25 ps ahead of its registers. Run S8, `make signoff` on R7
at commit `c6b4911`, ended in SIGNOFF PASS with all 29 checks that apply
passed (lock, size, design, bench, coverage, mutants, goals, placement,
macros, structure, grid, IR drop, equivalence, RTL comparison,
crossings, corners, parasitics, routing, DRC, LVS, gate-level
simulation, power, clocks, slack, electrical, SDC, constraints,
exceptions and record), and every own check of the routed block passed.
Setup, hold and reset removal meet at every corner in both modes, and
every mission target that R6 met still holds. Against R6, R7 has less
margin in cha_clk setup, hold at FF and reset removal in shift at FF
(table below), and more in core_clk setup, core_clk skew and macro clock
slew. `make handoff` wrote and read back the hand-off set of R7 (run D2,
Peridot-DCC Release 1.1).

One row stays in `signoff/pending`, and it is not a sign-off miss:

- **mutant-survivors**: two mutants survive that no legal use observes
  (run B4); the mutants check passes with 29 of 30 and 19 of 20 caught.

The block's ECO stage is still not proven on the routed block (runs E5
and E6, design review L6).

**RTL freeze** is declared at commit `a475ace`, the last change to `rtl/`.
The frozen outline is the die of 285.12 x 159.84 um (45,574 um2) around a
core of 280.80 x 155.52 um (specification, section 8).

## Targets and results

Each figure below is from the sign-off run S8 on R7 unless the run column
names another, and the R6 column gives release 1.0.1's figure (run S7)
where it differs.

| Target | Specification | Measured (R7) | R6 | Run |
|---|---|---|---|---|
| Setup, func, routed | 941 / 1000 / 1000 ps | SS core +33.7, cha +34.3, chb +62.9, ring +330.6 ps; TT +173.5, FF +244.3 ps or more | SS core +26.5, cha +76.4, chb +66.1, ring +342.9 ps | S8 |
| Hold, func, routed | 0 ps | SS +15.3, TT +7.8, FF +1.6 ps | SS +14.7, TT +8.7, FF +2.7 ps | S8 |
| Hold, shift, routed | 0 ps | SS +15.3, TT +7.8, FF +1.6 ps | SS +14.7, TT +8.7, FF +2.7 ps | S8 |
| Removal, shift, routed | 0 ps | SS +49.1, TT +30.3, FF +15.9 ps | SS +65.8, TT +41.8, FF +24.1 ps | S8 |
| Setup, shift, routed | 10 ns | +1,402.5 ps or more | +1,409.1 ps or more | S8 |
| DRC, LVS | clean | pass | pass | S8 |
| Detailed route violations | 0 | 0 | 0 | R7 |
| Global route overflow | 0 | 0 | 0 | R7 |
| Skew within each domain, SS | 80 ps | core 59.0, cha 37.2, chb 41.5, ring 27.1 ps | core 69.0, cha 38.0, chb 37.0, ring 28.8 ps | S8 |
| Insertion delay, SS | 350 ps | core 327.5, cha 247.7, chb 237.1, ring 246.0 ps | core 330.3, cha 248.4, chb 231.4, ring 246.3 ps | S8 |
| Clock pin slew, registers | 60 ps, sign-off bar at TT, held at every corner | SS 46.4, TT 42.1, FF 40.2 ps | SS 46.8, TT 42.5, FF 40.6 ps | S8 |
| Clock pin slew, macros | 227 ps, range of the macros' Liberty views | SS 56.2, TT 39.0, FF 29.9 ps | SS 103.7, TT 70.5, FF 52.5 ps | S8 |
| Macro leaves | BUFx4 or larger | 20 BUFx4, 11 BUFx5, 1 BUFx12f | four BUFx2, six BUFx3 | T12 |
| Macro advance, tree stage | 10 to 25 ps, within 5 ps of target | 12.4 to 22.2 ps, 26 of 32 within 5 ps | -14.1 to 40.8 ps, 6 of 32 | T12 |
| Hold buffers | under 10% of standard-cell area | 5.12% (7,649 buffers) | 5.63% (8,469 buffers) | S8 |
| SLVT share of cells | at most 35% | 11.0% | 10.8% | S8 |
| Static IR drop | 3% per rail | VDD 2.01%, VSS 1.61% (estimates) | VDD 2.01%, VSS 1.62% | S8 |
| Power, bench workload | recorded | 227.2 mW, of which macros 183.1 mW (estimate) | 227.3 mW | S8 |
| Scan chains | 16 of similar length | 16 of 947 to 949 flip-flops | same | S8 |
| Scan shift simulation | every chain | 16 of 16 chains pass on the routed netlist | same | S8 |
| Four-state simulation after reset | no unknown control output | passes on the routed netlist | same | S8 |
| Floorplan and scan check | all items | 15 of 15 pass | same | S8 |
| Throughput | 68,000 MB/s | 68,013 MB/s (bench workload) | same | S8 |
| Verdict latency after leaving the FIFO | 7 core cycles | 7 worst case (model), assertion in the RTL | same | M1, B1 |
| Line and branch coverage | 90% | 99.7% and 98.7% | same | S8 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same | S8 |
| Synthesized cells | about 48,000 | 57,373 (LAT_REACH 32) | same | P4 |
| Utilization at floorplan | 54 to 58% | 56.4% | same | P7 |
| Die | 45,550 to 45,600 um2 | 45,574 um2 | same | S8 |

Every figure names its record in `runs/runs.rst`. Figures that rest on the
typical-only SRAM views are estimates, which includes every timing figure
on a path through a macro, the power and the IR drop.

## Using the repository

The project needs these installed tools: the `signoff` command (the
project's sign-off, which judges what the flow builds), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. The Murphi models need `rumur` (Debian package) and run
outside CI.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, which `.ci/run` calls |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (outside CI) |
| `make model-test` | the reference model's unit tests |
| `make cts route views` | clock trees, routing and hand-off views |
| `make signoff` | rebuilds to the GDS, then `signoff run` and every own check on the routed block |
| `make handoff` | writes the constraints of each mode and corner, collects the hand-off views into `build/handoff` and reads each one back |
| `make clock-diagnosis` | core_clk delays by gate, region and branch on the routed database |
| `make layout-picture` | the routed picture with the macros named by unit |
| `make eco`, `make route-calibration` | ECO on a routed database (not yet proven on the block, runs E5 and E6), and global-route against extracted slack by path group |

The test command is `make ci`. The project's own checks on the routed
block are `make xsim-final scan-sim-final cell-share-final clock-report
slack-report hold-report check-floorplan`; each fails on a miss and stands under a pending key without
a colon while it misses. The `signoff` command is the sign-off; no script
of the project repeats its checks. The build folder `build/` may be a link to
a scratch disk and is never committed. One `make` at a time may work in it:
a second invocation stops at once and names the process that holds the
folder (`build/make.pid`).

## Documents

- `doc/specification.rst`: the design, pipeline, clocking, resets, memories,
  size and outline derivation, floorplan.
- `doc/interface.rst`: ports, command encoding, record formats, register
  map, clearing rules and resets, enough to verify the block from.
- `doc/design_review.rst`: the review findings and the test or run of each.
- `doc/models.rst`: the Murphi models and what they found.
- `doc/integration.rst`: the hand-off views and what chip integration needs.
- `doc/release.rst`: what release 1.1 contains and what stays open.
- `runs/runs.rst`: the table of runs and their records.
