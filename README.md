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

The picture shows the routed database of run R6 (runs table). Channel A
lies in the west half and channel B, mirrored, in the east. The tag
macros (At, Bt) and data macros (Ad, Bd) of each channel's shadow stand
flush north, and the FIFO macros (Af, Bf) in the middle band. Orange is
M4, where most of the routing lies, and the red boxes are the soft
placement blockages at the channel mouths.

## Status

The design is **signed off**, and this is release 1.0.1. The routed
database is that of run R6 (flow at commit `3e335fd`), rebuilt by `make`
from an empty build folder with the same figures. Run S7, `make signoff`
on it at commit `679b74f`, ended in SIGNOFF PASS with all 29 checks that
apply passed (lock, size, design, bench, coverage, mutants, goals,
placement, macros, structure, grid, IR drop, equivalence, RTL
comparison, crossings, corners, parasitics, routing, DRC, LVS,
gate-level simulation, power, clocks, slack, electrical, SDC,
constraints, exceptions and record), and every own check of the routed
block passed. Setup, hold and reset removal meet at every corner in both
modes. `make handoff` writes the constraints of each mode and corner with
every port budget resolved to its figure, so that they read in any timer,
and reads every view back (run D1, Peridot-DCC Release 1.0.1).

One row stays in `signoff/pending`, and it is not a sign-off miss:

- **mutant-survivors**: two mutants survive that no legal use observes
  (run B4); the mutants check passes with 29 of 30 and 19 of 20 caught.

The one miss of S5 (reset removal in shift at FF, -0.9 ps) was closed at
its cause: the flow's shift sessions had set the port budgets before the
shift constant left the scan_en port, so they took their reference
registers from the ungated registers alone and timed `core_rst_n` 13.9 ps
later than the sign-off (Peridot-DCC Runs, section 2.32). S6 gives
+24.1 ps at FF.

**RTL freeze** is declared at commit `a475ace`, the last change to `rtl/`.
The frozen outline is the die of 285.12 x 159.84 um (45,574 um2) around a
core of 280.80 x 155.52 um (specification, section 8).

## Targets and results

Each figure below is from the sign-off run S7 on R6 unless the run column
names another. S6, the sign-off of release 1.0 on the same database, gave
the same figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, routed | 941 / 1000 / 1000 ps | SS core +26.5, cha +76.4, chb +66.1, ring +342.9 ps; TT +175.8, FF +240.4 ps or more | S7 |
| Hold, func, routed | 0 ps | SS +14.7, TT +8.7, FF +2.7 ps | S7 |
| Hold, shift, routed | 0 ps | SS +14.7, TT +8.7, FF +2.7 ps | S7 |
| Removal, shift, routed | 0 ps | SS +65.8, TT +41.8, FF +24.1 ps | S7 |
| Setup, shift, routed | 10 ns | +1,409.1 ps or more | S7 |
| DRC, LVS | clean | pass | S7 |
| Detailed route violations | 0 | 0 | R6 |
| Global route overflow | 0 | 0 | R6 |
| Skew within each domain, SS | 80 ps | core 69.0, cha 38.0, chb 37.0, ring 28.8 ps | S7 |
| Insertion delay, SS | 350 ps | core 330.3, cha 248.4, chb 231.4, ring 246.3 ps | S7 |
| Clock pin slew, registers | 60 ps, sign-off bar at TT, held at every corner | SS 46.8, TT 42.5, FF 40.6 ps | S7 |
| Clock pin slew, macros | 227 ps, range of the macros' Liberty views | SS 103.7, TT 70.5, FF 52.5 ps (u_chb/u_fifo/u_ram0) | S7 |
| Slew and capacitance | 320 ps, Liberty limits | met; worst slew 258.1 ps at SS | S7 |
| Hold buffers | under 10% of standard-cell area | 5.63% (8,469 buffers) | S7 |
| SLVT share of cells | at most 35% | 10.8% | S7 |
| Static IR drop | 3% per rail | VDD 2.01%, VSS 1.62% (estimates) | S7 |
| Power, bench workload | recorded | 227.3 mW, of which macros 183.1 mW (estimate) | S7 |
| Scan chains | 16 of similar length | 16 of 947 to 949 flip-flops | S7 |
| Scan shift simulation | every chain | 16 of 16 chains pass on the routed netlist | S7 |
| Four-state simulation after reset | no unknown control output | passes on the routed netlist | S7 |
| Floorplan and scan check | all items | 15 of 15 pass | S7 |
| Throughput | 68,000 MB/s | 68,013 MB/s (bench workload) | S7 |
| Verdict latency after leaving the FIFO | 7 core cycles | 7 worst case (model), assertion in the RTL | M1, B1 |
| Line and branch coverage | 90% | 99.7% and 98.7% | S7 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | S7 |
| Synthesized cells | about 48,000 | 57,373 (LAT_REACH 32) | P4 |
| Utilization at floorplan | 54 to 58% | 56.4% | P7 |
| Die | 45,550 to 45,600 um2 | 45,574 um2 | S7 |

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
| `make eco`, `make route-calibration` | ECO on a routed database (the installed router then routes every net again, run E4), and global-route against extracted slack by path group |

The test command is `make ci`. The project's own checks on the routed
block are `make xsim-final scan-sim-final cell-share-final clock-report
slack-report hold-report check-floorplan`; each fails on a miss and stands under a pending key without
a colon while it misses. The `signoff` command is the sign-off; no script
of the project repeats its checks. The build folder `build/` may be a link to
a scratch disk and is never committed.

## Documents

- `doc/specification.rst`: the design, pipeline, clocking, resets, memories,
  size and outline derivation, floorplan.
- `doc/interface.rst`: ports, command encoding, record formats, register
  map, clearing rules and resets, enough to verify the block from.
- `doc/design_review.rst`: the review findings and the test or run of each.
- `doc/models.rst`: the Murphi models and what they found.
- `doc/integration.rst`: the hand-off views and what chip integration needs.
- `doc/release.rst`: what release 1.0.1 contains and what stays open.
- `runs/runs.rst`: the table of runs and their records.
