# Whithorn-PKF

Whithorn-PKF is the Bragg peak finder of the detector module concentrator: a flat hard macro in IHP SG13G2 at 137.5 MHz that takes the pixel stream of one 256 x 256 readout chip, marks bright and strong pixels with two passes of 5 x 5 local statistics, labels 8-connected strong pixels in one pass, and sends each closed peak as a summed record. It holds about 63,000 logic cells (9,639 flops) and eight two-port SRAM macros.

![layout](runs/layout.png)

The picture is the routed layout of run R15 (the base layers of release 1.1, RTL frozen at 98935c2): row-store macros along the north and south edges, the record pair facing itself across a 240 um channel at the east end of the central band, the 70 spare clusters as red squares and the decap in green.

**Status.** Releases 1.0 and 1.1 carry an erratum: a row in which runs of one peak alternate with runs of other peaks on every second pixel overflows the record engine's flush queue, and peaks then leave with wrong sums or with stale records, while no counter or status bit changes (interface description, Erratum of releases 1.0 and 1.1; run record R16). Release 1.2 corrects it by an ECO on release 1.1's routed database, with the same outline, pins and LEF. Its RTL patch (`eco/rtl.patch`), the failing tests, the proofs and the ECO stage (`make eco`) are in the repository. In run R20 (`runs/r20_eco_signoff.rst`) the ECO stage at 360aac6 (try m), run on the release 1.1 database of R19's clean build, gave **SIGNOFF PASS** for the ECO's configuration (`signoff/whithorn_pkf_eco.toml`) in both modes at every corner, 31 checks passed, with `--record`, which wrote the ECO's rows of `runs/signoff.csv`; the own checks pass on its netlists and database. Its `[frozen]` table and Liberty views (`views/eco/`) are committed from that run, and the LEF is release 1.1's, byte for byte. With the record committed, `signoff run --release` of the ECO's configuration on the same database gave SIGNOFF PASS, 32 checks passed, the record 17 of 17. Release 1.2 is not yet released: the uninterrupted clean `make signoff` of both releases at this commit, the release record and the tag are open (Closed and open). Figures of release 1.2 below come from runs at commits 37d49fd (R16), 7006a0d (R17), 01008c0 to 5de29f4 (R18), cdf4723 to 2e7abce (R19) and 4871ab1 to 360aac6 (R20).

Release 1.1 is signed off and recorded (`runs/release_1.1.rst`), and R19 rebuilt it in one uninterrupted `make signoff` from a clean checkout (cdf4723) with SIGNOFF PASS and every recorded figure equal to R15's. Its base layers carry 55,925 decap cells and 70 clusters of spare cells. R15, a clean build, gives SIGNOFF PASS in both modes at every corner in its whole sign-off run (30 checks passed, four not applicable, nothing pending, DRC over all 862 rules), which wrote `runs/signoff.csv`. `signoff run --release` on the same database then gave SIGNOFF PASS with 31 checks passed and the record 17 of 17, and the own checks pass on the same database.

Release 1.0 is commit 0549e67 as built by run R12 (`runs/release_1.0.rst`): no decap and no spare cells, signed off with SIGNOFF PASS in both modes at every corner. Release 1.1 adds decap and 70 clusters of spare cells to the base layers and changes nothing else that reaches the layout: RTL, constraints, floorplan, die area and timing budgets are those of 1.0.

## Targets

Figures come from run R15, the clean build of the 1.1 base layers whose whole sign-off run wrote `runs/signoff.csv`, read by `signoff run` with its own extraction at every corner (`runs/r15_decap_and_spares.rst`), unless the row names another run. The own checks (reset, scan, targets) ran on the same final database. CI (`.ci/run`) passed on a clean clone of 2f3adc7, which holds the ECO's record, `[frozen]` table and views, with an empty HOME in 14 minutes, beside a sign-off run (R20).

| Target | Specified | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner | 7.2727 ns, 220 ps uncertainty, 5% OCV | +0.160 ns worst slack in `func` | R15 |
| Hold at every corner | 50 ps uncertainty, 350 ps between the clocks | +0.079 ns slow, +0.060 ns typical, +0.018 ns fast, both modes | R15 |
| Slew, capacitance and fanout | Liberty limits, fanout 8 | met at every corner | R15 |
| Clock insertion (slow) | `axil_clk` built to the `clk` insertion delay, macro clocks about 0.5 ns early | `clk` registers 2.397 to 3.105 ns, `axil_clk` registers 2.779 to 2.836 ns, macro pins 1.877 to 2.152 ns | R15 |
| Port registers | within 500 ps of the mean arrival | met on every interface | R15 |
| Clock slew at the typical corner | 150 ps | met on every clock pin | R15 |
| Global route | no overflow | 0 overflow | R15 |
| Router DRC and antennas | clean | 0 violations, 0 antenna nets, after the ECO stage | R15 |
| KLayout DRC, LVS | clean | 0 violations over 862 KLayout rules, with the SRAM macros as black boxes and density not checked; LVS 11 of 11 with the decap and spare cells in the netlist | R15 |
| Static IR drop | within 3% per rail, fed at the TopMetal1 pins under the chip's TopMetal2 | VDD 0.40% (4.77 mV), VSS 0.25% (2.98 mV) at 140.3 mW from the gate-level workload, typical corner (R11: 0.19% and 0.25%) | R15 |
| Power | none specified | 140.3 mW at the typical corner (R11: 136.6 mW), of which decap leakage 0.04 mW and spare cells 0.84 mW | R15 |
| Frame rate | at least 2,000 Hz | 2,098.1 Hz (bench `workload`, continuous TVALID) | R15 |
| Latency | constant, at most 1,056 accepted pixels | 1,054, constant in every run, also with 1 to 64-cycle gaps | R15 |
| Outline | about 1.4:1, long axis east-west | 2,030.40 x 1,459.08 um, 1.392:1, the frozen die-area goal | R15 |
| Starting utilization | 53% | 53.00% (68.99% placed, with the trees, repair cells and spares; R11 67.99%) | R15 |
| Scan | full scan, no chain over 600 flops | 24 chains, longest 423 with the spare flops, each shifted through on the final netlist | R15 |
| Size | about 33,000 cells (limit plans 66,000) | 63,022 logic cells with 64 labels, and 1,400 spare cells | R15 |
| Decap | sized from the clock edge's charge for 10% droop (specification) | 1.73 nF in 55,925 cells, 11.3 times the clock nets' 152.5 pF, 21.9% of the core; droop 8.1% by charge sharing (estimates) | R15 |
| Spare cells | 1 to 2% of the logic cells, every area within reach | 70 clusters, 1,260 cells (2.0%), every row point within 250.2 um of a cluster | R15 |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | R15 |
| Coverage | 90% of lines and branches | 100% of lines (902), 99.7% of branches (310 of 311) | R15 |
| `en` | plain single-cycle path, slack and loads at both corners | 7,481 flops (7,415 through 134 clock gates) and 12 macro enables through 69 buffers; setup +1.149 ns (slow), hold +0.305 ns (fast); no exception | R15 |
| Merge broadcast | plain single-cycle path, slack and loads at both corners | 64 entries, 384 path ends; setup +0.745 ns (slow), hold +0.252 ns (fast); no exception | R15 |

## Release 1.2

The patch adds a second pair of forwarding registers to the record engine, so that a flush four cycles behind a write-back of its record forwards instead of waiting (specification, Record engine). Its tests and proofs, from R16 on release 1.1's RTL and on the patched RTL, are these.

| Item | Release 1.1's RTL | Patched RTL |
|---|---|---|
| Case `flush_pairs` (comb to column 44), Icarus | 2 queue overflows, peak A's column sum 1,526 for 1,518 | passes, 12 peaks exact |
| Case `flush_pairs_long` (comb to column 200), Icarus | 9 overflows, peak A 295 pixels for 303 | passes, 51 peaks exact |
| Cases `flush_row_end`, `flush_triple_row_end`, `flush_triple_cut`, `merges_flush`, Icarus | pass (no comb) | pass |
| Unit bench of the record engine, seeds 1 to 12 | fails every seed, first overflow at cycle 816 | passes every seed, queue at most 2 deep |
| Sign-off's bench with `merges_flush` in place of `merges` (`make eco-function`), Verilator | not run | 12 runs pass, frame rate 2,098.1 Hz, latency 1,054 |
| Queue bound of three entries under the arrival rule, SymbiYosys | fails at cycle 15 | proved by induction (k = 2) |
| Record order (each flush adds exactly what earlier flushes wrote) | proved (k = 5) | proved (k = 5) |
| Arrival rule on the labeler (at most (*n* + 4)/2 flushes in *n* cycles) | bounded to 270 cycles, 16 labels | same labeler |

R17's ECO: 83 changed register and clock-gate inputs, 132 new registers and 556 copied gates, 418 dead cells removed, no spare cells used (the 29 clusters within reach hold 58 flops against the 132 needed). Timing repair in the ECO's session ended at 0.000 ns of setup slack and +0.030 ns of hold slack on its own extraction and estimates, with 3.992 m of wire (4.3% more than release 1.1). The `[frozen]` table lists the 418 removed cells and 15 cells that repair sized up and the legaliser moved. Sign-off read 2.44 ns of setup miss on that database and 29 nets without complete wires, so release 1.2 is not signed off (Closed and open). `runs/layout_r17.png` is the ECO's layout.

R18's ECO (try e at commit c933b16, `runs/r18_eco_routing_and_repair.rst`): the same 84 changed inputs, 688 new cells (132 registers) and 420 removed cells; the global router, run on the whole design, routes the 1,429 changed nets, the detailed router ends every routing with 0 violations and the last antenna check finds none. Three repair rounds read -1.116, -1.141 and -0.829 ns of setup slack and +0.012 to +0.031 ns of hold on the session's own extraction, while each round's repair had ended near 0 ns on its estimates. The worst path runs from `u_record_engine.use_previous_first_reg` through 1.15 ns of the select's buffer tree (eight `sg13g2_buf_16`), 17 copied gates and six buffers from repair to `carry_low_sum[12]`. The wire ends at 3.969 m.

R19's ECO (try i at commit 2e7abce, `runs/r19_clean_build_and_select_copies.rst`): the same cones; the nine select registers of the adder copied 33 times by row band, with six inverters for the loads that took a select inverted, 10 early leaves and 13 new leaves, 165 registers put into the scan chains. Five repair rounds read -0.424, -0.237, -0.113, -0.005 and -0.012 ns on the session's extraction, which missed the paths of the registers behind the session's own leaves; sign-off reads -0.227 ns. `runs/layout_r19.png` is that layout.

R20's ECO (`runs/r20_eco_signoff.rst`): try j at 4871ab1 ran the two-session stage in 38 minutes; its rounds read -0.650, -0.076 and +0.069 ns on the stage's extraction; a new session on round 1's database read the same -0.650 ns, and sign-off the same +0.069 ns on the final one. Its sign-off passed 30 checks, with setup +0.069 ns and hold +0.030 ns at every corner in both modes, and failed clock slew (11 pins, up to 188 ps at the typical corner) and the record. Figures: 1,050 cells added, 505 removed, 9 resized, 9 moved, 2,915 nets rerouted, 3.975 m of wire, 140.81 mW. 

Try m (360aac6) repeated try j to the picosecond up to round 3, then split five clock leaves with pins over 140 ps at the typical corner, repaired once more (+0.174 ns) and split one more leaf, and ended at +0.167 / +0.012 ns with no clock pin over 140 ps. Its sign-off with `--record`: SIGNOFF PASS, 31 checks passed; setup +0.167 ns, hold +0.080, +0.056 and +0.012 ns at the slow, typical and fast corners; clock slew at most 136.5 ps; 1,070 cells added, 505 removed, 9 resized, 9 moved, 2,948 nets rerouted, each within the ECO's goals; 3.976 m of wire; 140.80 mW; static drop 0.3975%; DRC 0; LVS, equivalence to the patched RTL and the gate-level bench pass; frame rate 2,098.1 Hz and latency 1,054 cycles. `runs/layout_r20.png` is try m's layout.

## Closed and open

Closed in R15, the clean build of the 1.1 base layers, with SIGNOFF PASS in its whole sign-off run (`--record`): setup, hold, recovery and removal at every corner in both modes, the port budgets and the skew of every port's registers, slew, capacitance and fanout, clock slew, equivalence, the RTL match, structure, crossings, the gate-level bench on both netlists, power, static IR drop, routing, antennas, the grid, the macros, KLayout DRC, LVS, the committed views against the rebuilt ones, and the goals (frame rate, latency, die area). Structure, equivalence and LVS accept the spare and decap cells with no new exception or waiver. The own checks passed on the same final netlist and routed database: the four-state reset simulation, the scan shift through all 24 chains (the spare flops included) and the targets report at both corners. `runs/signoff.csv` holds R15's figures.

Closed for the ECO of release 1.2 in R20 (try m at 360aac6, `runs/r20_eco_signoff.rst`), with SIGNOFF PASS of `signoff/whithorn_pkf_eco.toml` in its whole run with `--record`: setup, hold, recovery and removal at every corner in both modes, port budgets, slew, capacitance, fanout and clock slew, equivalence to the patched RTL, the RTL match, structure, crossings, the gate-level bench on both netlists with the erratum's cases, power, static IR drop, routing, antennas, the grid, the macros, KLayout DRC, LVS, the `[frozen]` comparison with release 1.1's database (ports, pins, pin order, outline, placement and clock tree, with the listed exceptions), the views against the committed ones (the LEF release 1.1's), and the goals, the ECO's own included. The own checks passed on the ECO's netlists and database. `runs/signoff.csv` holds its figures as the `whithorn_pkf_eco` rows.

Open:

- Release 1.2 is signed off as an ECO (R20's try m, SIGNOFF PASS with `--record`, then with `--release` against the committed record) but not released. Open: one uninterrupted `THREADS=12 make signoff ECO_SIGNOFF_ARGS=--release` from a clean checkout of this commit, which must rebuild release 1.1 and try m's ECO exactly and give SIGNOFF PASS for both, then the release record `runs/release_1.2.rst`, the tag `release-1.2`, and a targets table from the ECO's sign-off. Try m ran on the release 1.1 database of R19's clean build (whose sign-off figures equal R15's), with the ECO's synthesis and cones copied from that build's directory, which `make eco` writes again byte for byte.
- In the ECO, the split that put `previous_second[34]`, `[35]` and `[37]` behind one buffer took pins on both sides of `u_ram_hi` (the legaliser placed the buffer 128.8 um from their centre); they met the aim at sign-off, but a split should group slow pins by side. Hold at the fast corner is +0.012 ns, below the +0.030 ns that repair aims at, since the last split came after the last repair. The first legalisation moves 308 of 727 new cells over 20 um (a select copy 283 um across `u_ram_lo`), because the rows of the record channel are full, and setup repair strings `rebuffer` chains on side paths (27 in series on try l); neither was changed. Tries k and l, which split leaves before every round or let the ECO's cells give way, did not converge (`runs/r20_eco_signoff.rst`).
- On the machine of R19 the whole clean `make signoff` of both releases took 2 h 46 min: the base flow 47 minutes, its sign-off run 44 minutes, the ECO stage 60 minutes beside it and the ECO's sign-off run 41 minutes. In R20 a repair round of the ECO stage took 8 to 15 minutes (repair, legalisation, global and detailed routing of the changed nets, antenna repair, extraction), and 22 to 27 minutes where the antenna repair could not clear a scan-enable net in three tries. On this machine try m's stage took 62 minutes and its sign-off run 35 (DRC 32).
- The ECO's own targets are set in `signoff/whithorn_pkf_eco.toml` with their reasons: at most 1,270 cells added (2% of release 1.1's logic cells), 600 removed, 20 resized, 20 moved and 4,000 nets rerouted. Try m's sign-off counted 1,070, 505, 9, 9 and 2,948.
- The arrival rule that the queue bound rests on is bounded-checked on the labeler to 270 cycles with 16 labels, not proved. The proofs do not cover the sums formed from the operands, emission reads against flush writes, a reset in mid-traffic or scan (specification, Verification).

- The `clk` registers arrive over 0.708 ns at the slow corner with sign-off's extraction (2.397 to 3.105 ns, the enable register 0.2 ns early by design), against the 0.3 ns aimed at with estimated wires (R11: 0.636 ns). The latest registers sit behind the ECO stage's split-leaf buffers, and the rest of the spread lies between leaves of the ungated tree at the east end, as analysed for release 1.0 (`runs/release_1.0.rst`). Run R13 balanced the leaves of R12 again in the ECO stage, but its commits are not in this repository, so R13 cannot be rebuilt from it, and the change is not part of any release (`runs/r13_clock_balance.rst`).
- The decap's capacitance, its leakage and the droop figure are estimates from the kit's typical transistor model and a charge-sharing estimate. No dynamic drop was analysed, because no tool here computes it.
- R15's `VDD` drop of 0.40% is twice R12's 0.19% on the same grid, with the same feed points and nearly the same power in the region of its worst point. The solver shows steps of up to 3 mV between nodes a few micrometres apart on single Metal1 rails, 69 of them against 9 in R12, next to decap cells. The cause was not resolved, and the figure stands as sign-off's (`runs/r15_decap_and_spares.rst`).
- The ECO session reads the write-data paths of `u_record_engine.u_ram_hi` about 0.4 ns worse than a session with the slow corner alone, in R12 as in R15, and repairs them by resizing. The cause of that difference was not traced (`runs/r15_decap_and_spares.rst`).
- Release 1.1's tagged commit has not been built again by itself: R19's uninterrupted clean build ran at cdf4723, whose base flow files are release 1.1's, and gave release 1.1's committed views (the `rebuilt` check) and R15's recorded figures.
- The worst hold at the fast corner, +0.018 ns on a `clk` to `axil_clk` crossing, is 4 ps below R11's. No spare or decap cell is on the path, and the difference was not traced further.
- Mutant 30 (bit 27 of `PEAK_COUNT`) survives sign-off's draw, because the ports cannot reach 2<sup>27</sup> peaks and a bench run may not preset the counter. The directed test `make carry-test` presets the counter from the testbench and checks the carry, and it fails on a copy of the RTL with that mutant. Sign-off's mutant check simulates a flattened copy of the design, where the preset cannot build, so the test stands beside the check and not in it (specification, Verification).
- Mutants 0 (bit 4 of the first root in the comparison of two merging roots) and 22 (no reset on the first pass's `centre_words`) survive sign-off's draw, and neither has shown a difference at the ports. The directed unit tests `make root-merge-test` and `make centre-reset-test` check the surviving root of a merge and the first pass's cleared output after a core reset, on the RTL with Icarus. Each fails on a copy of the RTL with its mutant (`make root-merge-test-fault`, `make centre-reset-test-fault`). Neither mutant is proven equivalent at the block's ports (specification, Verification).

## Building each release

| Release | Commit | How | Erratum |
|---|---|---|---|
| 1.0 | 0549e67 | `git checkout 0549e67`, then `THREADS=12 make signoff SIGNOFF_ARGS=--release` from an empty `build/`. R12 built it so in 2 h 54 min. | carries it |
| 1.1 | tag `release-1.1` | `git checkout release-1.1`, then `THREADS=12 make signoff SIGNOFF_ARGS=--release` from an empty `build/` (see `runs/release_1.1.rst`) | carries it |
| 1.2 | not yet tagged | `THREADS=12 make signoff ECO_SIGNOFF_ARGS=--release` from an empty `build/` builds release 1.1 from `rtl/`, then the ECO (`make eco`) on its final database, and runs both sign-off configurations and the own checks on both. R19 ran `make signoff` at cdf4723 in 2 h 46 min (release 1.1 passed); R20's try m gave SIGNOFF PASS for the ECO on R19's release 1.1 database; the uninterrupted run at this commit has not run | corrected |

## Building, checking and taking the views

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): lock, design, bench, mutants and coverage through `signoff run --only`, the carry, root-merge and centre-reset tests with their faults, the erratum's tests on release 1.1's RTL and on the patched RTL, the proofs, the ECO configuration's bench, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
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
| `make eco-rtl` | Applies `eco/rtl.patch` to a copy of `rtl/` in `build/eco/rtl/`, the RTL of release 1.2 |
| `make eco` | The ECO of release 1.2 on release 1.1's final database: synthesis of the patched RTL, the changed cones copied in (`eco/cones.py`), dead gates removed and new cells placed in one session (`eco/functional.tcl`), then routed, repaired and filled in another (`eco/route.tcl`, `eco/repair.tcl`), GDS and picture, in `build/whithorn_pkf_eco/` |
| `make eco-signoff` | Sign-off's extraction, the views and `signoff run` of the ECO's configuration (`signoff/whithorn_pkf_eco.toml`, `ECO_SIGNOFF_ARGS` as `SIGNOFF_ARGS`), then the own checks on the ECO's RTL, netlists and database |
| `make eco-views-update`, `make eco-frozen` | Renew the committed Liberty of release 1.2 in `views/eco/`, and the ECO's `[frozen]` table from both layouts' DEF files |
| `make eco-function` | Lock, design and the testbench on the patched RTL, through the ECO's configuration |
| `make flush-case-1.1`, `make record-engine-test-1.1`, `make record-engine-proof-1.1` | The erratum on release 1.1's RTL: the whole-block case `flush_pairs`, the record engine's unit bench and its proof must fail there |
| `make flush-case`, `make record-engine-test`, `make record-engine-proof` | The same on the patched RTL, where they must pass: the six flush cases in Icarus, the unit bench, and SymbiYosys proofs of the queue bound and the record order |

The project needs the machine's `signoff` command, which is the sign-off: only its verdict SIGNOFF PASS signs the block off. It also needs Yosys with read_slang, SymbiYosys with Yices, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, jq, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | Verilog, one module per file (release 1.1) |
| `eco/` | Release 1.2: the RTL patch, the ECO stage's scripts, the proofs (`eco/formal/`) and the ECO's design description |
| `model/` | Bit-exact reference model |
| `tb/` | Self-checking top-level testbench and the benches of the own checks |
| `tests/cases/` | Test cases, generated by `tests/cases/generate.py` with the model |
| `constraints/` | SDC for the modes `func` and `scan_shift`, and the boundary SDC of the views |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the view scripts |
| `scripts/` | Own checks that the sign-off command does not make |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `views/` | LEF and Liberty views, generated by `make views`, and `views/eco/` for release 1.2's Liberty, not yet written |
| `runs/` | Runs table (`runs.csv`), sign-off record (`signoff.csv`) and run records |
