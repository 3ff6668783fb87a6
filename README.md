# Whithorn-PKF

Whithorn-PKF is the Bragg peak finder of the detector module concentrator: a flat hard macro in IHP SG13G2 at 137.5 MHz that takes the pixel stream of one 256 x 256 readout chip, marks bright and strong pixels with two passes of 5 x 5 local statistics, labels 8-connected strong pixels in one pass, and sends each closed peak as a summed record. It holds about 63,000 logic cells (9,639 flops) and eight two-port SRAM macros.

![layout](runs/layout.png)

The picture is the routed layout of run R11 (commit d34d850, RTL frozen at 98935c2): row-store macros along the north and south edges, the record pair facing itself across a 240 um channel at the east end of the central band.

**Status.** The block is signed off, and release 1.0 is recorded (`runs/release_1.0.rst`). Release 1.0 is commit 0549e67 as built by run R12, one uninterrupted `THREADS=12 make signoff SIGNOFF_ARGS="--release -j 14"` from a clean checkout. Its `signoff run --release` gives SIGNOFF PASS in both modes at every corner, with 31 checks passed, three not applicable and nothing pending, and the own checks pass on the same database. R12 rebuilt R11's databases byte for byte (the GDS apart from its timestamps), so the figures below are R11's, which wrote the sign-off record. Later commits add the carry test and documents and change no RTL, constraint, flow script, view or sign-off configuration. The RTL is frozen at 98935c2 (see the specification).

## Targets

Figures come from run R11, the clean rebuild that wrote `runs/signoff.csv`, read by `signoff run` with its own extraction at every corner (`runs/r11_macro_outputs_and_clock_leaves.rst`). R12, the release run of commit 0549e67, rebuilt the same databases and compared its figures with that record within the release bars (`runs/release_1.0.rst`). CI (`.ci/run`) passed on a clean clone of 6d7d3b3 in 19 minutes, and later commits change only documents and run records.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner | 7.2727 ns, 220 ps uncertainty, 5% OCV | +0.108 ns worst slack in `func` | R11 |
| Hold at every corner | 50 ps uncertainty, 350 ps between the clocks | +0.024 ns slow, +0.045 ns typical, +0.022 ns fast, both modes | R11 |
| Slew, capacitance and fanout | Liberty limits, fanout 8 | met at every corner | R11 |
| Clock insertion (slow) | `axil_clk` built to the `clk` insertion delay, macro clocks about 0.5 ns early | `clk` registers 2.417 to 3.053 ns, `axil_clk` registers 2.783 to 2.846 ns, macro pins 1.959 to 2.220 ns | R11 |
| Port registers | within 500 ps of the mean arrival | met on every interface | R11 |
| Clock slew at the typical corner | 150 ps | met on every clock pin | R11 |
| Global route | no overflow | 0 overflow | R11 |
| Router DRC and antennas | clean | 0 violations, 0 antenna nets, after the ECO stage | R11 |
| KLayout DRC, LVS | clean | 0 violations over 862 KLayout rules, with the SRAM macros as black boxes and density not checked; LVS 11 of 11 | R11 |
| Static IR drop | within 3% per rail, fed at the TopMetal1 pins under the chip's TopMetal2 | VDD 0.19% (2.27 mV), VSS 0.25% (3.04 mV) at 137 mW from the gate-level workload, typical corner | R11 |
| Frame rate | at least 2,000 Hz | 2,098.1 Hz (bench `workload`, continuous TVALID) | R11 |
| Latency | constant, at most 1,056 accepted pixels | 1,054, constant in every run, also with 1 to 64-cycle gaps | R11 |
| Outline | about 1.4:1, long axis east-west | 2,030.40 x 1,459.08 um, 1.392:1, the frozen die-area goal | R11 |
| Starting utilization | 53% | 53.00% (67.99% placed, with the trees and repair cells) | R11 |
| Scan | full scan, no chain over 600 flops | 24 chains, longest 417, each shifted through on the final netlist | R11 |
| Size | about 33,000 cells (limit plans 66,000) | 63,022 logic cells with 64 labels | R11 |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | R11 |
| Coverage | 90% of lines and branches | 100% of lines (902), 99.7% of branches (310 of 311) | R11 |
| `en` | plain single-cycle path, slack and loads at both corners | 7,481 flops (7,415 through 134 clock gates) and 12 macro enables through 68 buffers; setup +1.416 ns (slow), hold +0.325 ns (fast); no exception | R11 |
| Merge broadcast | plain single-cycle path, slack and loads at both corners | 64 entries, 384 path ends; setup +0.579 ns (slow), hold +0.242 ns (fast); no exception | R11 |

## Closed and open

Closed in R11 and again in the release run R12, with SIGNOFF PASS: setup, hold, recovery and removal at every corner in both modes, the port budgets and the skew of every port's registers, slew, capacitance and fanout, clock slew, equivalence, the RTL match, structure, crossings, the gate-level bench on both netlists, power, static IR drop, routing, antennas, the grid, the macros, KLayout DRC, LVS, the committed views against the rebuilt ones, and the goals (frame rate, latency, die area). The own checks passed on the final netlist and routed database: the four-state reset simulation, the scan shift through all 24 chains and the targets report at both corners. `runs/signoff.csv` holds R11's figures, and R12's release run matched all 17 of them.

Open:

- The `clk` registers arrive over 0.636 ns at the slow corner with sign-off's extraction (2.417 to 3.053 ns, the enable register 0.2 ns early by design), against the 0.3 ns aimed at with estimated wires. From the 1st to the 99th percentile they span 0.388 ns (2.479 to 2.867 ns). The seven latest registers sit behind the ECO stage's split-leaf buffers. The rest of the spread lies between leaves of the ungated tree at the east end. The latest of them passes four balance buffers (0.49 ns), which the tree step placed from estimated wires, and its registers arrive 0.54 ns after those of a leaf about 450 um south that passes none (R11 database, `runs/release_1.0.rst`). Run R13 balanced the leaves again in the ECO stage, on the extracted wires, and brought the 1st to 99th percentile to 0.297 ns with sign-off's slack unchanged in the checks it ran (`runs/r13_clock_balance.rst`). Its commits are not in this repository, so R13 cannot be rebuilt from it, and the change is not part of any release.
- Mutant 30 (bit 27 of `PEAK_COUNT`) survives sign-off's draw, because the ports cannot reach 2<sup>27</sup> peaks and a bench run may not preset the counter. The directed test `make carry-test` presets the counter from the testbench and checks the carry, and it fails on a copy of the RTL with that mutant. Sign-off's mutant check simulates a flattened copy of the design, where the preset cannot build, so the test stands beside the check and not in it (specification, Verification).
- Mutants 0 (bit 4 of the first root in the comparison of two merging roots) and 22 (no reset on the first pass's `centre_words`) survive sign-off's draw, and neither has shown a difference at the ports. The directed unit tests `make root-merge-test` and `make centre-reset-test` check the surviving root of a merge and the first pass's cleared output after a core reset, on the RTL with Icarus. Each fails on a copy of the RTL with its mutant (`make root-merge-test-fault`, `make centre-reset-test-fault`). Neither mutant is proven equivalent at the block's ports (specification, Verification).

## Building, checking and taking the views

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): lock, design, bench, mutants and coverage through `signoff run --only`, the carry, root-merge and centre-reset tests with their faults, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | The testbench on the RTL through `signoff run --only lock,design,bench` |
| `make detail_place` | The flow through detailed placement, with timing at both corners |
| `make signoff` | The whole flow to GDS from a clean checkout, the ECO stage included, sign-off's extraction, the views, `signoff run`, then the own checks on the final netlist and routed database. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` makes the whole run a release run, which compares its figures with that record. `THREADS=12` repeats R11 and R12 exactly |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and boundary SDC in `build/whithorn_pkf/views/`, from the final database and sign-off's extraction |
| `make views-update` | Copies the rebuilt LEF and Liberty files over the committed ones in `views/` |
| `make views-readback` | Reads the LEF and both Liberty files back and compares arcs of every interface with the block's own timing |
| `make checks` | The own checks: four-state reset simulation, scan shift, targets report |
| `make carry-test` | The directed test of `PEAK_COUNT` across its bit-27 carry, on the RTL with Icarus (`make carry-test-fault` plants the bit-27 fault and expects it to fail) |
| `make root-merge-test`, `make centre-reset-test` | Directed unit tests of the labeler's merge rule and of the first pass's output after a core reset, on the RTL with Icarus (each `-fault` target plants a surviving mutant and expects the test to fail) |
| `make base-report` | Cell counts and areas by kind (logic, buffers, clock tree, flops, hold cells, ties, diodes, spares, decap, fill, macros), the spare clusters' reach from every row and every unit's flops, and the capacitance of the clock nets and the other nets at the typical corner, on the final database (`BASE_ODB` names another, `BASE_SPEF` the typical extraction, without which the placement estimate is used) |
| `make cases` | Regenerates the test cases from the model |

The project needs the machine's `signoff` command, which is the sign-off: only its verdict SIGNOFF PASS signs the block off. It also needs Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, jq, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | Verilog, one module per file |
| `model/` | Bit-exact reference model |
| `tb/` | Self-checking top-level testbench and the benches of the own checks |
| `tests/cases/` | Test cases, generated by `tests/cases/generate.py` with the model |
| `constraints/` | SDC for the modes `func` and `scan_shift`, and the boundary SDC of the views |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the view scripts |
| `scripts/` | Own checks that the sign-off command does not make |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `views/` | LEF and Liberty views, generated by `make views` |
| `runs/` | Runs table (`runs.csv`), sign-off record (`signoff.csv`) and run records |
