# Whithorn-PKF

Whithorn-PKF is the Bragg peak finder of the detector module concentrator: a flat hard macro in IHP SG13G2 at 137.5 MHz that takes the pixel stream of one 256 x 256 readout chip, marks bright and strong pixels with two passes of 5 x 5 local statistics, labels 8-connected strong pixels in one pass, and sends each closed peak as a summed record. It holds about 63,000 logic cells (9,639 flops) and eight two-port SRAM macros.

![layout](runs/layout_r20.png)

The picture is the routed layout of release 1.2 (run R21, equal to R20's try m): row-store macros along the north and south edges, the record pair facing itself across a 240 um channel at the east end of the central band, the 70 spare clusters as red squares and the decap in green. `runs/layout.png` is release 1.1's (R15).

**Status.** Release 1.2 is released: the commit tagged `release-1.2` (`runs/release_1.2.rst`). It corrects the erratum of releases 1.0 and 1.1, in which a row where runs of one peak alternate with runs of other peaks on every second pixel overflows the record engine's flush queue, and peaks then leave with wrong sums or with stale records while no counter or status bit changes (interface description, Erratum of releases 1.0 and 1.1; run record R16). The correction is an ECO on release 1.1's routed database with the same outline, pins and LEF. Run R21, one uninterrupted `THREADS=12 make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release` from a clean checkout of d4d8f4a in 2 h 8 min, rebuilt release 1.1 and the ECO and gave **SIGNOFF PASS** for both with `--release`: release 1.1 with 31 checks passed and the record 17 of 17 (every figure R15's), release 1.2 with 32 checks passed and the record 17 of 17 (every figure R20's try m, whose database it rebuilt byte for byte). The own checks pass on both. Figures in this README come from R21 at d4d8f4a unless a row or paragraph names another run; the commits after d4d8f4a change no RTL, patch, constraint, flow script, view or sign-off configuration.

Release 1.1 (tag `release-1.1`, `runs/release_1.1.rst`) adds decap and 70 clusters of spare cells to the base layers of release 1.0 and changes nothing else that reaches the layout. Release 1.0 is commit 0549e67 as built by run R12 (`runs/release_1.0.rst`). Both carry the erratum.

## Targets

Figures of release 1.2 from R21's sign-off run of the ECO's configuration (`signoff/whithorn_pkf_eco.toml`, `--release`), read with sign-off's own extraction at every corner, and from the own checks (reset, scan, targets) on the same netlists, database and extraction. Release 1.1's figure from the same run stands beside where it differs. CI (`.ci/run`) passed on a clean clone of 0bcfd87 with an empty HOME in 15 minutes.

| Target | Specified | Release 1.2 (R21) | Release 1.1 (R21 = R15) |
|---|---|---|---|
| Core clock, setup at the slow corner | 7.2727 ns, 220 ps uncertainty, 5% OCV | +0.167 ns worst slack in `func` | +0.160 ns |
| Hold at every corner | 50 ps uncertainty, 350 ps between the clocks | +0.080 ns slow, +0.056 ns typical, +0.012 ns fast, both modes | +0.079, +0.060, +0.018 ns |
| Slew, capacitance and fanout | Liberty limits, fanout 8 | met at every corner | met |
| Clock insertion (slow) | `axil_clk` built to the `clk` insertion delay, macro clocks about 0.5 ns early | `clk` registers 2.164 to 3.095 ns, `axil_clk` registers 2.779 to 2.836 ns, macro pins 1.877 to 2.151 ns | `clk` registers 2.397 to 3.105 ns, the rest equal |
| Port registers | within 500 ps of the mean arrival | 0.240 ns at most, every interface and corner | 0.233 ns |
| Clock slew at the typical corner | 150 ps | 136.5 ps at most over 9,944 register clock pins | 142.2 ps |
| Routing | no overflow, no open | 0 violations of the router, 0 opens, 0 shorts, antenna check passes | same |
| KLayout DRC, LVS | clean | 0 violations over the release's 590 KLayout rules (R20's record run: 0 over all rules), with the SRAM macros as black boxes and density not checked; LVS 11 of 11 | same (R15: 0 over 862 rules) |
| Static IR drop | within 3% per rail, fed at the TopMetal1 pins under the chip's TopMetal2 | `VDD` 0.40% (4.77 mV), `VSS` 0.25% (2.98 mV) at the gate-level workload's power, typical corner | same |
| Power | none specified | 140.80 mW at the typical corner | 140.25 mW |
| Frame rate | at least 2,000 Hz | 2,098.1 Hz (bench `workload`, continuous TVALID) | same |
| Latency | constant, at most 1,056 accepted pixels | 1,054, constant in every run, also with 1 to 64-cycle gaps | same |
| Outline | about 1.4:1, long axis east-west | 2,030.40 x 1,459.08 um, 1.392:1, release 1.1's LEF byte for byte | same |
| Starting utilization | 53% | 53.00% (69.53% placed, with the trees, repair cells, spares and the ECO) | 68.99% placed |
| Scan | full scan, no chain over 600 flops | 24 chains, longest 446, each shifted through on the final netlist | longest 423 |
| Size | about 33,000 cells (limit plans 66,000) | 63,591 logic cells with 64 labels, and 1,400 spare cells | 63,020 |
| Against release 1.1 | the ECO's own goals (`signoff/whithorn_pkf_eco.toml`) | 1,070 cells added (at most 1,270), 505 removed (600), 9 resized (20), 9 moved (20), 2,948 nets rerouted (4,000); ports, pins, pin order and outline unchanged | |
| Decap | sized from the clock edge's charge for 10% droop (specification) | 54,600 cells, 615,670 um2, 21.3% of the core; about 1.68 nF, 10.7 times the clock nets' 156.9 pF (estimates, R15's 1.73 nF scaled by area) | 55,925 cells, 1.73 nF (estimate) |
| Spare cells | 1 to 2% of the logic cells, every area within reach | 70 clusters, 1,260 cells, none used by the ECO; every row point within 250.2 um of a cluster | same |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20), drawn on the patched RTL | same |
| Coverage | 90% of lines and branches | 100% of lines (927), 99.7% of branches (320 of 321) | 902 lines, 310 of 311 branches |
| `en` | plain single-cycle path, slack and loads at both corners | 7,481 flops (7,415 through 134 clock gates) and 12 macro enables through 69 buffers; setup +1.154 ns (slow), hold +0.294 ns (fast); no exception | +1.149 ns, +0.305 ns |
| Merge broadcast | plain single-cycle path, slack and loads at both corners | 64 entries, 384 path ends; setup +0.743 ns (slow), hold +0.252 ns (fast); no exception | +0.745 ns, +0.252 ns |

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

The ECO (`make eco`, scripts in `eco/`) synthesises the patched RTL, copies the fan-in cones of the 84 changed register and clock-gate inputs into release 1.1's final database, removes the gates that drove only the replaced logic, copies the adder's nine select registers 33 times by row band, places the new cells on free, fill and decap sites, hangs the new registers on new or nearby clock leaves and in the scan chains, and then routes, repairs and extracts in rounds until setup and hold are met, splitting the clock leaves whose pins read over 140 ps at the typical corner. No spare cells are used: the 29 clusters within reach of the record engine hold 58 flops against the 132 new ones, so no metal-only change was possible. What changed in the layout and in the views is in the integration notes (Release 1.2).

The ECO took four runs to close: R17 (sign-off read 2.44 ns of setup miss and 29 nets without complete wires), R18 (routing clean; the extraction read -0.83 ns where repair had ended near 0 ns on its estimates), R19 (the selects copied by row band; the stage's extraction missed paths behind its own leaves; sign-off -0.227 ns) and R20 (try j met setup and hold but missed clock slew on leaves crossing `u_ram_hi`; try m split those leaves and passed). Their run records are `runs/r17_flush_queue_eco.rst` to `runs/r20_eco_signoff.rst`, and `runs/layout_r17.png` to `runs/layout_r20.png` their layouts.

## Closed and open

Closed in R21 (`runs/release_1.2.rst`), one uninterrupted clean `make signoff` at d4d8f4a with `--release` for both configurations:

- Release 1.1 (`signoff/whithorn_pkf.toml`): SIGNOFF PASS, 31 checks passed, frozen, levels and faults not applicable, the record 17 of 17 against R15's: setup, hold, recovery and removal at every corner in both modes, the port budgets and the skew of every port's registers, slew, capacitance and fanout, clock slew, equivalence, the RTL match, structure, crossings, the gate-level bench on both netlists, power, static IR drop, routing, antennas, the grid, the macros, KLayout DRC, LVS, the committed views against the rebuilt ones, and the goals. Its databases have the checksums of R19's clean build.
- Release 1.2 (`signoff/whithorn_pkf_eco.toml`): SIGNOFF PASS, 32 checks passed, levels and faults not applicable, the record 17 of 17 against R20's try m: the same checks on the ECO's database, with equivalence to the patched RTL, the gate-level bench with the erratum's case, the `[frozen]` comparison with release 1.1's database (ports, pins, pin order, outline, placement and clock tree, with the listed exceptions), the LEF byte-identical to release 1.1's and the Liberty views to `views/eco/`, and the ECO's own goals. Its database has the checksum of try m's.
- The own checks passed on each release's netlists, database and extraction: the four-state reset simulation on the RTL, the synthesised and the final netlist, the scan shift through all 24 chains (the spare flops included) and the targets report at both corners.

Open (none of them is a sign-off check; nothing is pending and there are no 'tool:' rows):

- In the ECO, the split that put `previous_second[34]`, `[35]` and `[37]` behind one buffer took pins on both sides of `u_ram_hi` (the legaliser placed the buffer 128.8 um from their centre); they meet the limit, but a split should group slow pins by side. Hold at the fast corner is +0.012 ns, below the +0.030 ns that repair aims at, since the last split came after the last repair. The first legalisation moves 308 of 727 new cells over 20 um (a select copy 283 um across `u_ram_lo`), because the rows of the record channel are full, and setup repair strings `rebuffer` chains on side paths (27 in series on R20's try l); neither was changed. An antenna violation on a scan-enable net resisted three repair rounds in R20's tries k and l, whose stages did not converge (`runs/r20_eco_signoff.rst`).
- The `clk` registers arrive over 0.931 ns at the slow corner in release 1.2 (2.164 to 3.095 ns) and 0.708 ns in release 1.1 (2.397 to 3.105 ns), against the 0.3 ns aimed at with estimated wires (R11: 0.636 ns). The ECO's early leaves clock the select registers and their copies earlier by design, and its split leaves put 25 registers about one buffer later; in release 1.1 the latest registers sit behind split-leaf buffers of the base's ECO stage, and the rest of the spread lies between leaves of the ungated tree at the east end, as analysed for release 1.0 (`runs/release_1.0.rst`). Run R13 balanced the leaves of R12 again, but its commits are not in this repository, so R13 cannot be rebuilt from it, and the change is not part of any release (`runs/r13_clock_balance.rst`).
- The arrival rule that the queue bound rests on is bounded-checked on the labeler to 270 cycles with 16 labels, not proved. The proofs do not cover the sums formed from the operands, emission reads against flush writes, a reset in mid-traffic or scan (specification, Verification).
- The decap's capacitance, its leakage and the droop figure are estimates from the kit's typical transistor model and a charge-sharing estimate. No dynamic drop was analysed, because no tool here computes it.
- The `VDD` drop of 0.40% (R15, R21) is twice R12's 0.19% on the same grid, with the same feed points and nearly the same power in the region of its worst point. The solver shows steps of up to 3 mV between nodes a few micrometres apart on single Metal1 rails, 69 of them against 9 in R12, next to decap cells. The cause was not resolved, and the figure stands as sign-off's (`runs/r15_decap_and_spares.rst`).
- The base flow's ECO session reads the write-data paths of `u_record_engine.u_ram_hi` about 0.4 ns worse than a session with the slow corner alone, in R12 as in R15, and repairs them by resizing. The cause of that difference was not traced (`runs/r15_decap_and_spares.rst`).
- Release 1.1's tagged commit (227488d), built by itself after R21, rebuilt R21's release 1.1 layout byte for byte and passed 30 checks, the record 17 of 17 and the own checks, but sign-off failed `lock`: the tag lacks `signoff/whithorn_pkf_eco.limits.toml`, which the lock holds since the ECO began. Release 1.1's SIGNOFF PASS stands on R21's build of the same layout at d4d8f4a (`runs/release_1.2.rst`).
- The worst hold of release 1.1 at the fast corner, +0.018 ns on a `clk` to `axil_clk` crossing, is 4 ps below R11's. No spare or decap cell is on the path, and the difference was not traced further.
- Mutant 30 of release 1.1's draw, 29 of the ECO's (bit 27 of `PEAK_COUNT`), survives, because the ports cannot reach 2<sup>27</sup> peaks and a bench run may not preset the counter. The directed test `make carry-test` presets the counter from the testbench and checks the carry, and it fails on a copy of the RTL with that mutant. Sign-off's mutant check simulates a flattened copy of the design, where the preset cannot build, so the test stands beside the check and not in it (specification, Verification).
- Mutants 0 (bit 4 of the first root in the comparison of two merging roots) and 22 (no reset on the first pass's `centre_words`) survive both draws, and neither has shown a difference at the ports. The directed unit tests `make root-merge-test` and `make centre-reset-test` check the surviving root of a merge and the first pass's cleared output after a core reset, on the RTL with Icarus. Each fails on a copy of the RTL with its mutant (`make root-merge-test-fault`, `make centre-reset-test-fault`). Neither mutant is proven equivalent at the block's ports (specification, Verification).

Machine time: R21 took 2 h 8 min on this machine with `THREADS=12`: release 1.1's flow 48 minutes, its sign-off run 18, the ECO stage 60 beside it, the ECO's sign-off run 13. The ECO stage repeats exactly only at `THREADS=12`.

## Building each release

| Release | Commit | How | Erratum |
|---|---|---|---|
| 1.0 | 0549e67 | `git checkout 0549e67`, then `THREADS=12 make signoff SIGNOFF_ARGS=--release` from an empty `build/`. R12 built it so in 2 h 54 min. | carries it |
| 1.1 | tag `release-1.1` | `git checkout release-1.1`, then `THREADS=12 make signoff SIGNOFF_ARGS=--release` from an empty `build/` (see `runs/release_1.1.rst`); it rebuilds the layout byte for byte, and its sign-off fails only `lock`, because the tag lacks the ECO's locked limits. The release 1.2 build above signs the same layout off | carries it |
| 1.2 | tag `release-1.2` | `git checkout release-1.2`, then `THREADS=12 make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release` from an empty `build/`: release 1.1 from `rtl/`, then the ECO (`make eco`) on its final database, both sign-off configurations and the own checks on both. Release 1.2's views are in `build/whithorn_pkf_eco/views/`. R21 built it so in 2 h 8 min (`runs/release_1.2.rst`) | corrected |

## Building, checking and taking the views

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): lock, design, bench, mutants and coverage through `signoff run --only`, the carry, root-merge and centre-reset tests with their faults, the erratum's tests on release 1.1's RTL and on the patched RTL, the proofs, the ECO configuration's bench, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | The testbench on the RTL through `signoff run --only lock,design,bench` |
| `make detail_place` | The flow through detailed placement, with timing at both corners |
| `make signoff` | Release 1.1's whole flow to GDS from a clean checkout (its own ECO stage included), sign-off's extraction, the views, `signoff run`, the own checks on the final netlist and routed database; beside it the ECO of release 1.2 (`make eco`), then `make eco-signoff`. `SIGNOFF_ARGS` and `ECO_SIGNOFF_ARGS` pass `--record` (renews the configuration's rows of `runs/signoff.csv`) or `--release` (a release run, which compares its figures with that record) to each configuration's run. `THREADS=12` repeats R11, R12, R15, R19 and R21 exactly |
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
| `make eco-views-compare` | Compares the committed Liberty views of release 1.1 (`views/`) and release 1.2 (`views/eco/`) table by table, the largest differences first (`scripts/liberty_compare.py`) |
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
| `views/` | LEF and Liberty views, generated by `make views`, and `views/eco/` for release 1.2's Liberty (its LEF is release 1.1's) |
| `runs/` | Runs table (`runs.csv`), sign-off record (`signoff.csv`) and run records |
