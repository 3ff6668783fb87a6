# Whithorn-PKF

Whithorn-PKF is the Bragg peak finder of the detector module concentrator: a flat hard macro in IHP SG13G2 at 137.5 MHz that takes the pixel stream of one 256 x 256 readout chip, marks bright and strong pixels with two passes of 5 x 5 local statistics, labels 8-connected strong pixels in one pass, and sends each closed peak as a summed record. It holds about 62,700 logic cells (9,640 flops) and eight two-port SRAM macros.

![layout](runs/layout.png)

The picture is the routed layout of run R08 (RTL frozen at commit 98935c2): row-store macros along the north and south edges, the record pair facing itself across a 240 um channel at the east end of the central band.

**Status.** The design has been routed to GDS with no routing violation, and `signoff run` has read it in both modes at every corner. DRC, LVS, IR drop, power, equivalence, the gate-level bench, routing and antenna checks pass. Setup, hold, slew and clock skew still miss (below), so the block is not signed off. The RTL is frozen at 98935c2 (see the specification).

## Targets

Figures come from the runs in `runs/` at the commits named there. R08 is the sign-off run on the frozen RTL with the flow of 98935c2. Sign-off extracts its own parasitics, so its figures are routed and extracted; earlier figures rest on estimated wires and are estimates. CI (`.ci/run`) passed on a clean clone at commit 138e3be in 16.6 minutes.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner | 7.2727 ns, 220 ps uncertainty, 5% OCV | −0.618 ns on 10 endpoints, worst in the record engine (sign-off, max RC) | R08, 98935c2 |
| Hold at every corner | 50 ps uncertainty, 350 ps between the clocks | −0.261 ns fast (192 endpoints), −0.280 ns typical (26), −0.356 ns slow (8), mostly scan paths | R08, 98935c2 |
| Recovery of the core reset | met | −0.011 ns on 8 of 9,318 clear pins | R08, 98935c2 |
| Slew and capacitance | Liberty limits | 41 pins over slew, 8 over capacitance | R08, 98935c2 |
| Clock insertion (slow) | `axil_clk` built to the `clk` insertion delay, macro clocks about 0.5 ns early | `clk` registers 2.712 to 4.014 ns, `axil_clk` registers 3.415 to 3.455 ns, macro pins 2.503 to 2.869 ns | R08, 98935c2 |
| Port registers | within 500 ps of the mean arrival | 5 peak-link registers 0.595 ns away | R08, 98935c2 |
| Clock slew at typical | 150 ps | 58 pins over, worst 229 ps | R08, 98935c2 |
| Global route | no overflow | 0 overflow | R08, 98935c2 |
| DRC, antennas, LVS | clean | KLayout DRC 0 violations (macros as black boxes, density not checked), router 0, antennas 0, LVS pass | R08, 98935c2 |
| Static IR drop | within 3% per rail, fed at the TopMetal1 pins under the chip's TopMetal2 | 0.19% (2.3 mV) at 111 mW from the gate-level workload, typical corner | R08, 98935c2 |
| Frame rate | at least 2,000 Hz | 2,098.1 Hz (bench `workload`, continuous TVALID) | R07, 98935c2 |
| Latency | constant, at most 1,056 accepted pixels | 1,054, constant in every run, also with 1 to 64-cycle gaps | R07, 98935c2 |
| Outline | about 1.4:1, long axis east-west | 2030.4 x 1459.1 um, 1.392:1 | R08, 98935c2 |
| Starting utilization | 53% | 52.99% (65.29% placed, with the tree and repair buffers) | R08, 98935c2 |
| Scan | full scan, no chain over 600 flops | 24 chains, longest 417, each shifted through on the final netlist | R08, 98935c2 |
| Size | about 33,000 cells (limit plans 66,000) | 62,744 logic cells with 64 labels | R08, 98935c2 |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | R07, 98935c2 |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | R07, 98935c2 |
| `en` and merge broadcast | plain single-cycle paths, slack and loads at both corners | `en`: 305 path ends through 15 buffers, setup +1.422 ns (slow), hold +0.151 ns (fast); broadcast: 64 entries, 384 path ends, setup +0.099 ns (slow), hold +0.272 ns (fast); no exception on either | R08, 98935c2 |

## Open items

- Setup misses by 0.618 ns at the slow corner in the record engine, behind one weak gate on a 260 fF net, and 41 pins miss the slew limit (R08). The ECO stage `flow/eco.tcl` repairs slew and capacitance and adds delay cells for the hold misses on the routed database, but its rerouting does not converge yet (527,930 violations after the first iteration), so the flow runs it with the repair off (`ECO_REPAIR=0`).
- Five peak-link registers sit 0.595 ns from the mean `clk` arrival, and 58 clock pins exceed 150 ps of slew at the typical corner (R08). Both belong to the next clock tree.
- `signoff/pending` lists each miss with its figure.
- The design is about twice the 33,000 cells that the requirements estimate, although within the 66,000 that the limits plan (R01, R08).
- Peak emission order is not specified. The testbench compares peaks as sorted lists.
- Mutant 30 (bit 27 of the peak counter's increment) survives, because no bench run can send 2<sup>27</sup> peaks (R07).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | Verilog, one module per file |
| `model/` | Bit-exact reference model |
| `tb/` | Self-checking top-level testbench and the benches of the own checks |
| `tests/cases/` | Test cases, generated by `tests/cases/generate.py` with the model |
| `constraints/` | SDC for the modes `func` and `scan_shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Own checks that the sign-off command does not make |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Runs table (`runs.csv`) and run records |

## Tools

The project needs the machine's `signoff` command, which is the sign-off, and Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, jq, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.

## Commands

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): lock, design, bench, mutants and coverage through `signoff run --only`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | The testbench on the RTL through `signoff run --only lock,design,bench` |
| `make detail_place` | The flow through detailed placement, with timing at both corners |
| `make signoff` | The whole flow to GDS from a clean checkout, `signoff run`, then the own checks on the final netlist and routed database |
| `make checks` | The own checks: four-state reset simulation, scan shift, targets report |
| `make cases` | Regenerates the test cases from the model |
