# Whithorn-PKF

Whithorn-PKF is the Bragg peak finder of the detector module concentrator: a flat hard macro in IHP SG13G2 at 137.5 MHz that takes the pixel stream of one 256 x 256 readout chip, marks bright and strong pixels with two passes of 5 x 5 local statistics, labels 8-connected strong pixels in one pass, and sends each closed peak as a summed record. It holds about 63,600 logic cells (9,771 flops) and eight two-port SRAM macros.

![layout](runs/layout_r33.png)

The picture is the routed layout of run R33: row-store macros along the north and south edges, the record pair facing itself across a 240 um channel at the east end of the central band, the 70 spare clusters as red squares and the decap in green.

**Status.** Signed off at ba889e3, not yet released. `rtl/` holds the corrected record engine of release 1.2, and the whole flow lays it out in release 1.1's die with release 1.1's pins. Every SRAM input and every gate that an SRAM output drives has antenna protection of its own, a diode on the nearest free site or, for a tied input, its tie cell, and the flow's ECO stage ends with slew and capacitance repair on the extraction of the routed layout, repeated until it changes no cell (specification, Antenna protection). Run R33 lays out ba889e3. `THREADS=12 make signoff SIGNOFF_ARGS=--record` at ba889e3 on R33's build gives SIGNOFF PASS (30 passed; frozen, levels, faults and record not applicable) and renews `runs/signoff.csv`, and the own checks pass, the strict antenna count on the GDS among them (`runs/r33_signoff_excerpts.txt`, `runs/r32_slew_and_capacitance_after_diodes.rst`). Nothing is pending. Figures in this README come from R33 unless a row or paragraph names another run.

Release 1.2 (tag `release-1.2`, `runs/release_1.2.rst`) corrected the erratum of releases 1.0 and 1.1, in which a row where runs of one peak alternate with runs of other peaks on every second pixel overflows the record engine's flush queue, and peaks then leave with wrong sums or stale records while no counter or status bit changes (interface description, Erratum of releases 1.0 and 1.1; run record R16). It did so by an ECO on release 1.1's routed database, whose scripts stay in `eco/` and run at that tag. Release 1.1 (tag `release-1.1`) added decap and spare cells to release 1.0 (commit 0549e67). Releases 1.0 to 1.2 carry the reset exceptions that are now mended.


## Targets

Figures from R33's sign-off run (`THREADS=12 make signoff SIGNOFF_ARGS=--record` at ba889e3), read with sign-off's own extraction at every corner, and from the own checks (reset, scan, targets, antennas) that the same command ran on the same netlists, database and extraction. R29's figure stands beside where it differs. CI (`.ci/run`) passed on clean clones of ba889e3 (15 minutes) and d09c3bc (12 minutes) with an empty HOME; the later commits change documents only.

| Target | Specified | R33 (ba889e3) | R29 (47f8e17) |
|---|---|---|---|
| Core clock, setup at the slow corner | 7.2727 ns, 220 ps uncertainty, 5% OCV | +0.151 ns worst slack in `func` | +0.128 ns |
| Hold at every corner | 50 ps uncertainty, 350 ps between the clocks | +0.114 ns slow, +0.071 ns typical, +0.031 ns fast, both modes | +0.065, +0.072, +0.031 ns |
| Resets in scan shift | recovery and removal at every clear pin | recovery +3.949 ns (slow) and removal +11.036 ns (fast) at the worst of 9,450 clear pins, against the tester's window of 10 to 30 ns | +3.963 ns, +11.012 ns |
| Slew, capacitance and fanout | Liberty limits, fanout 8 | met at every corner in both modes; at the slow corner the worst slew is 0.5115 ns against 0.5952 (`u_record_engine.u_ram_hi.u_macro/B_DIN[29]`) and the worst capacitance 48.28 fF against 64 (`u_row_store.u_ram5.u_macro/A_DOUT[14]`) | missed on two SRAM pins: 0.5998 ns against 0.5952, 68.57 fF against 64 |
| Clock insertion (slow) | `axil_clk` built to the `clk` insertion delay, macro clocks about 0.5 ns early | `clk` registers 2.072 to 2.778 ns, `axil_clk` registers 2.536 to 2.570 ns, macro pins 1.637 to 1.935 ns | 2.069 to 2.768, 2.533 to 2.573, 1.635 to 1.910 ns |
| Port registers | within 500 ps of the mean arrival | 0.367 ns at most, every interface and corner | 0.360 ns |
| Clock slew at the typical corner | 150 ps | 129.6 ps at most over the register clock pins | 128.1 ps |
| Routing | no overflow, no open | 0 overflow at global route, 0 violations of the router, 0 opens, 0 shorts, sign-off's antenna check passes | same |
| Antennas on the GDS | the kit's rules | 0 items of the kit's deck with a driver or diode counted only from the metal that joins it (`make antenna-check`); 799 diodes at the macros | 0 items; 940 diodes |
| KLayout DRC, LVS | clean | 0 violations over 862 KLayout rules, the whole deck with the kit's extra rules, with the SRAM macros as black boxes and density not checked; LVS 11 of 11 | same |
| Static IR drop | within 3% per rail, fed at the TopMetal1 pins under the chip's TopMetal2 | `VDD` 0.37% (4.40 mV), `VSS` 0.26% (3.18 mV) at the gate-level workload's power, typical corner | same |
| Power | none specified | 141.53 mW at the typical corner | 141.55 mW |
| Frame rate | at least 2,000 Hz | 2,098.1 Hz (bench `workload`, continuous TVALID) | same |
| Latency | constant, at most 1,056 accepted pixels | 1,054, constant in every run, also with 1 to 64-cycle gaps | same |
| Outline | about 1.4:1, long axis east-west | 2,030.40 x 1,459.08 um, 1.392:1; the LEF is release 1.1's byte for byte | same |
| Starting utilization | 53% | 53.57% of the corrected netlist in the frozen core (53.00% for the netlist of the RTL freeze), 70.22% placed | 70.25% placed |
| Scan | full scan, no chain over 600 flops | 24 chains, longest 429, each shifted through on the final netlist | same |
| Size | about 33,000 cells (limit plans 66,000) | 63,591 logic cells (9,771 flops) with 64 labels, and 1,400 spare cells | 63,537 logic cells |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | same |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | same |
| `en` | plain single-cycle path, slack and loads at both corners | 7,481 flops (7,415 through 134 clock gates) and 12 macro enables through 87 buffers; setup +1.088 ns (slow), hold +0.358 ns (fast); no exception | +1.091 ns, +0.361 ns |
| Merge broadcast | plain single-cycle path, slack and loads at both corners | 64 entries, 384 path ends; setup +0.512 ns (slow), hold +0.208 ns (fast); no exception | +0.521 ns, +0.208 ns |

## Closed and open

Closed in R33 (`runs/r32_slew_and_capacitance_after_diodes.rst`, `runs/r33_signoff_excerpts.txt`): SIGNOFF PASS with 30 checks passed (frozen, levels, faults and record not applicable, the record renewed by `--record`): setup, hold, recovery and removal at every corner in `func` and in `scan_shift`, slew, capacitance and fanout at every corner in both modes, the reset window's budget, the port budgets and the skew of every port's registers, clock slew, equivalence, the RTL match, structure, crossings, the gate-level bench on both netlists, power, static IR drop, routing, antennas, the grid, the macros, KLayout DRC over 862 rules, LVS, the committed LEF and Liberty views against the rebuilt ones, the goals and the lock. The own checks passed in the same run: the four-state reset simulation on the RTL, the synthesized and the final netlist, the scan shift through all 24 chains, the targets report at both corners and the strict antenna count on the GDS (0 items). The ECO stage's setup repair ended at +0.151 ns and the routed layout read +0.151 ns, so the second round did not run.

Open (nothing is pending, and there are no 'tool:' rows):

- 59 of the 799 SRAM diodes stand 100 to 160 um from the pin or gate they protect, on the nearest free site: 56 at `u_record_engine.u_ram_lo` (55 of its inputs and one gate that it drives), whose pins face the crowded record channel, and 3 at `u_row_store.u_ram3`; the nearest protection of an SRAM input is a median of 56.2 um from the pin and 145.6 um at most. The strict antenna count passes with them, and sign-off's electrical limits hold with their wires.
- The setup loss of 0.35 to 0.43 ns that R28 to R31 saw when the ECO stage's changed nets were routed did not occur in R33. Those runs timed the nets that repair changed without any wire (EST-0027), and R33 estimates them on placement trees; that fits the loss, but no run isolated the one change.
- The antenna count's report names, for a gate inside a macro, the macro pin nearest to the gate, which is a guess: for R27's fault it named `B_ADDR[2]`, while the gate is `B_ADDR[7]`'s by its route and ratios. The LEF carries no antenna figures for the block's own pins (integration notes, Views).
- No `--release` run and no tag for release 1.3. A clean build of ba889e3 from an empty folder (R34, `THREADS=12 make final`) repeats R33's layout: the same synthesized netlist, route database, final DEF and netlist byte for byte, and a GDS that differs only in its time stamps. `make signoff` itself ran on R33's build, which came from R32's route stage and R29's earlier stages, not in one command from an empty folder.
- The Liberty views moved against release 1.2's, since every cell was placed again: port arcs by up to 1.46 ns (`scan_en` setup; 0.83 ns on `s_axil_*` setup, 0.63 ns on a clock to output) at the slow corner (`runs/views_1.2_to_1.3.txt`), and `rst_n` and `axil_rst_n` gained hold arcs. Every port meets its budget at every corner in sign-off, but a chip that timed its paths on release 1.2's views must time them again. The LEF is release 1.1's byte for byte.
- The scan-shift constraints assume that the tester changes the resets only in the middle half of the shift period (integration notes, Test). No test program was checked against that rule.
- The `clk` registers arrive over 0.706 ns (2.072 to 2.778 ns, R33; release 1.2: 0.931 ns) at the slow corner, against the 0.3 ns aimed at with estimated wires (R11: 0.636 ns). It was not analysed for R26, R29 or R33; in release 1.0 it lay between leaves of the ungated tree (`runs/release_1.0.rst`).
- R23's layout gave sign-off's extraction the tie net `spare_28_low` in two pieces, while the router and sign-off's routing check found no open. It did not recur in R24 to R33, and its cause was not traced.
- The base flow's ECO session read the write-data paths of `u_record_engine.u_ram_hi` about 0.4 ns worse than a session with the slow corner alone, in R12 and R15. Those sessions extracted a second time after their clock-leaf splits, at a scale that differed from sign-off's (see the run record), which may be the cause; this was not checked.
- The arrival rule that the queue bound rests on is bounded-checked on the labeler to 270 cycles with 16 labels, not proved. The proofs do not cover the sums formed from the operands, emission reads against flush writes, a reset in mid-traffic or scan (specification, Verification).
- The decap's capacitance, its leakage and the droop figure are estimates from the kit's typical transistor model and a charge-sharing estimate. No dynamic drop was analysed, because no tool here computes it.
- The `VDD` drop of 0.37% (R33) is about twice R12's 0.19% on the same grid (R15: 0.40%). The solver showed steps of up to 3 mV between nodes a few micrometres apart on single Metal1 rails next to decap cells in R15. The cause was not resolved, and the figure stands as sign-off's (`runs/r15_decap_and_spares.rst`).
- Release 1.1's tagged commit, built by itself after R21, fails sign-off's `lock` only, because the tag lacks `signoff/whithorn_pkf_eco.limits.toml` (`runs/release_1.2.rst`).
- Mutant 29 of the draw (bit 27 of `PEAK_COUNT`) survives, because the ports cannot reach 2<sup>27</sup> peaks and a bench run may not preset the counter. `make carry-test` presets the counter from the testbench and checks the carry, and fails on a copy of the RTL with that mutant. Sign-off's mutant check simulates a flattened copy of the design, where the preset cannot build, so the test stands beside the check (specification, Verification).
- Mutants 0 (bit 4 of the first root in the comparison of two merging roots) and 22 (no reset on the first pass's `centre_words`) survive, and neither has shown a difference at the ports. `make root-merge-test` and `make centre-reset-test` check them on their units and fail on a copy of the RTL with the mutant. Neither mutant is proven equivalent at the block's ports.
- The integration notes' table of spare-cell reach by unit is release 1.1's (R15); R33's decap and spare counts stand beside it, from `make base-report`.

## Building each release

| Release | Commit | How | Erratum, reset exceptions |
|---|---|---|---|
| 1.0 | 0549e67 | `git checkout 0549e67`, then `THREADS=12 make signoff SIGNOFF_ARGS=--release` from an empty `build/`. R12 built it so in 2 h 54 min | carries both |
| 1.1 | tag `release-1.1` | `git checkout release-1.1`, then `THREADS=12 make signoff SIGNOFF_ARGS=--release` from an empty `build/`; it rebuilds the layout byte for byte, and its sign-off fails only `lock`, because the tag lacks the ECO's locked limits (`runs/release_1.2.rst`) | carries both |
| 1.2 | tag `release-1.2` | `git checkout release-1.2`, then `THREADS=12 make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release` from an empty `build/`: release 1.1 from `rtl/`, then the ECO (`make eco`, `eco/eco.mk`) on its final database, both sign-off configurations and the own checks on both. R21 built it so in 2 h 8 min | corrects the erratum, carries the exceptions |
| 1.3 | `main` (signed off at ba889e3), not tagged | `THREADS=12 make signoff` from an empty `build/`: the whole flow on `rtl/` with the SRAM antenna protection, sign-off and the own checks (R33's layout) | corrects both |

## Building, checking and taking the views

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): lock, design, bench, mutants and coverage through `signoff run --only`, the carry, root-merge and centre-reset tests with their faults, the erratum's tests on release 1.1's RTL and on `rtl/`, the proofs, the antenna count's fault layouts, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | The testbench on the RTL through `signoff run --only lock,design,bench` |
| `make detail_place` | The flow through detailed placement, with timing at both corners |
| `make signoff` | The whole flow to GDS from a clean checkout (its ECO stage included), sign-off's extraction, the views, `signoff run`, and the own checks on the final netlist and routed database. `SIGNOFF_ARGS` passes `--record` (renews `runs/signoff.csv`) or `--release` (a release run, which compares its figures with that record). `THREADS=12` repeats a run exactly |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and boundary SDC in `build/whithorn_pkf/views/`, from the final database and sign-off's extraction |
| `make views-update` | Copies the rebuilt LEF and Liberty files over the committed ones in `views/` |
| `make views-readback` | Reads the LEF and both Liberty files back and compares arcs of every interface with the block's own timing |
| `make checks` | The own checks: four-state reset simulation, scan shift, targets report, antenna count on the GDS |
| `make antenna-check` | The kit's antenna deck, copied at run time with a driver or diode counted only from the metal that joins it, on `final.gds`; metal ratios over 200 up to 220 are listed, anything more fails (`make antenna-check-fault` runs it on three small layouts, which CI does) |
| `make carry-test` | The directed test of `PEAK_COUNT` across its bit-27 carry, on the RTL with Icarus (`make carry-test-fault` plants the bit-27 fault and expects it to fail) |
| `make root-merge-test`, `make centre-reset-test` | Directed unit tests of the labeler's merge rule and of the first pass's output after a core reset, on the RTL with Icarus (each `-fault` target plants a surviving mutant and expects the test to fail) |
| `make base-report` | Cell counts and areas by kind, the spare clusters' reach from every row and every unit's flops, and the capacitance of the clock nets and the other nets at the typical corner, on the final database (`BASE_ODB` names another, `BASE_SPEF` the typical extraction, without which the placement estimate is used) |
| `make cases` | Regenerates the test cases from the model |
| `make rel11-rtl` | Release 1.1's RTL in `build/rel11/rtl/`: `rtl/` with the record engine's correction (`eco/rtl.patch`) taken out |
| `make flush-case-1.1`, `make record-engine-test-1.1`, `make record-engine-proof-1.1` | The erratum on release 1.1's RTL: the whole-block case `flush_pairs`, the record engine's unit bench and its proof must fail there |
| `make flush-case`, `make record-engine-test`, `make record-engine-proof` | The same on `rtl/`, where they must pass: the six flush cases in Icarus, the unit bench, and SymbiYosys proofs of the queue bound and the record order |

The project needs the machine's `signoff` command, which is the sign-off: only its verdict SIGNOFF PASS signs the block off. It also needs Yosys with read_slang, SymbiYosys with Yices, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, jq, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | Verilog, one module per file |
| `eco/` | Release 1.2's ECO: the RTL patch, the stage's scripts and design description, which `make signoff` no longer runs (they build release 1.2 at its tag), and the record engine's proofs (`eco/formal/`), which CI runs |
| `model/` | Bit-exact reference model |
| `tb/` | Self-checking top-level testbench and the benches of the own checks |
| `tests/cases/` | Test cases, generated by `tests/cases/generate.py` with the model |
| `constraints/` | SDC for the modes `func` and `scan_shift`, and the boundary SDC of the views |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the view scripts |
| `scripts/` | Own checks that the sign-off command does not make |
| `signoff/` | Sign-off configurations (`whithorn_pkf_eco.toml` is release 1.2's ECO, run at its tag), locked limits |
| `views/` | LEF and Liberty views, generated by `make views`, and `views/eco/` for release 1.2's Liberty |
| `runs/` | Runs table (`runs.csv`), sign-off record (`signoff.csv`) and run records |
