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

The picture shows the routed database of run R4 (runs table). Channel A
lies in the west half and channel B, mirrored, in the east. The tag
macros (At, Bt) and data macros (Ad, Bd) of each channel's shadow stand
flush north, and the FIFO macros (Af, Bf) in the middle band. Orange is
M4, where most of the routing lies, and the red boxes are the soft
placement blockages at the channel mouths.

## Status

The design is **not signed off**. Run S4 signed off the routed database of
run R4 (commit `c26c67f`) in both modes at SS, TT and FF, and ended in
SIGNOFF FAIL. Lock, size, design, bench, coverage, mutants, goals,
placement, macros, structure, equivalence, RTL comparison, crossings,
corners, parasitics, routing, DRC, LVS, gate-level simulation, power,
clocks and the SDC checks pass. The grid and IR drop checks pass as well,
and failed in S4 only because their pending rows were still listed; those
rows are removed. Setup is met at every corner, and every clock tree meets
its skew and insertion budgets. Two items stay open in `signoff/pending`:

- **slack**: two write data inputs of shadow data macros miss hold by
  2.2 ps at FF, in func and in shift (worst u_cha/u_shadow/u_data3
  wd_in[117]). SS and TT meet.
- **electrical**: 14 loads of one 123-pin net in u_chb/u_shadow see up to
  322.2 ps of slew at FF (320 ps allowed, 314.3 ps at SS).

An ECO on R4 that resized the net's driver and added 20 hold buffers
(E4) was stopped after its second routing pass, with 3,441 spacing
violations on M1 and M2 left across the block (runs record, section 2.27).
Both items therefore stay open on R4.

**RTL freeze** is declared at commit `a475ace`, the last change to `rtl/`.
The frozen outline is the die of 285.12 x 159.84 um (45,574 um2) around a
core of 280.80 x 155.52 um (specification, section 8).

## Targets and results

Each figure below is from the sign-off run S4 on R4 (commit `c26c67f`)
unless the run column names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, routed | 941 / 1000 / 1000 ps | SS core +16.6, cha +109.7, chb +77.8, ring +345.3 ps; TT +177.5, FF +241.7 ps or more | S4 |
| Hold, func, routed | 0 ps | SS +12.5, TT +7.0, FF -2.2 ps (2 endpoints) | S4 |
| Hold, shift, routed | 0 ps | SS +12.5, TT +7.0, FF -2.2 ps (the same 2 endpoints) | S4 |
| Removal, shift, routed | 0 ps | +12.8 ps at FF | S4 |
| Setup, shift, routed | 10 ns | +1,411.8 ps or more | S4 |
| DRC, LVS | clean | pass | S4 |
| Detailed route violations | 0 | 0 | R4 |
| Global route overflow | 0 | 0 | R4 |
| Skew within each domain, SS | 80 ps | core 72.4, cha 37.7, chb 35.4, ring 29.6 ps | S4 |
| Insertion delay, SS | 350 ps | core 334.6, cha 248.1, chb 230.1, ring 246.9 ps | S4 |
| Clock pin slew, TT | 60 ps | 23.5 ps (sign-off clocks figure); the clock report reads up to 70.7 ps at macro clock pins | S4 |
| Slew and capacitance | 320 ps, Liberty limits | 14 pins up to 322.2 ps at FF; capacitance met | S4 |
| Hold buffers | under 10% of standard-cell area | 4.71% (6,984 buffers) | S4 |
| SLVT share of cells | at most 35% | 11.0% | S4 |
| Static IR drop | 3% per rail | VDD 2.01% (estimate) | S4 |
| Power, bench workload | recorded | 226.7 mW, of which macros 183.1 mW (estimate) | S4 |
| Scan chains | 16 of similar length | 16 of 947 to 949 flip-flops | P7 |
| Scan shift simulation | every chain | 16 of 16 chains pass on the routed netlist | S4 |
| Four-state simulation after reset | no unknown control output | passes on the routed netlist | S4 |
| Floorplan and scan check | all items | 15 of 15 pass | P7 |
| Throughput | 68,000 MB/s | 68,013 MB/s (bench workload) | S4 |
| Verdict latency after leaving the FIFO | 7 core cycles | 7 worst case (model), assertion in the RTL | M1, B1 |
| Line and branch coverage | 90% | 99.7% and 98.7% | S4 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | S4 |
| Synthesized cells | about 48,000 | 57,373 (LAT_REACH 32) | P4 |
| Utilization at floorplan | 54 to 58% | 56.4% | P7 |
| Die | 45,550 to 45,600 um2 | 45,574 um2 | S4 |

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
| `make handoff` | collects the hand-off views into `build/handoff` and reads each one back |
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
- `doc/release.rst`: what release 1.0 contains and what stays open.
- `runs/runs.rst`: the table of runs and their records.
