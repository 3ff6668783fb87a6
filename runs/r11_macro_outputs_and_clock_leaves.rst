R11 SRAM output buffers, split clock leaves and a clean rebuild
==============================================================

R10 left two classes in sign-off: one SRAM output pin at 66.62 fF on its 64 fF limit at the slow corner, and 15 register clock pins over 150 ps of slew at the typical corner, worst 179.68 ps. R11 fixes both at their cause and rebuilds the block from a clean checkout.

Causes
------

On R10's final database, with sign-off's extraction, the slow clock pins sat on six leaf nets of small gated banks in the record engine. Their drivers, the tree's last buffers, stand in the record channel at y = 631 to 638 um, and their registers lie up to 250 um south of it and several hundred micrometres apart. The buffers' outputs switch in 44 to 48 ps, so the slew comes from the wire alone.

.. code-block:: text

   leaf net                                              loads  sink span       driver   worst pin
   clknet_4_1__leaf_u_record_engine.previous_second_clk      4  446 x 393 um    buf_16   179.7 ps
   clknet_3_3__leaf_u_record_engine.carry_clk                7  190 x 242 um    buf_16   176.7 ps
   clknet_4_5__leaf_u_record_engine.u_update_gate.gated_clk  4   95 x 268 um    buf_16   153.8 ps

``u_record_engine.u_ram_hi.u_macro/A_DOUT[25]`` drove one buffer 217 um away, at the core's east edge. On the clock tree database, 169 of the 256 SRAM outputs had a load beyond 80 um and the farthest was 317 um away. Repair on the global route saw these nets under the limit with its 15% margin, and the extraction read 11 of them over it (R10a). The ECO stage buffered ten, and the eleventh stayed over.

Fixes
-----

- Global route (``flow/route.tcl``): every SRAM output whose farthest load lies beyond 150 um gets a ``sg13g2_buf_8`` just outside the halo, held from timing repair until the stage ends. 122 outputs were buffered. The capacitance violations that the first repair found on the global route fell from 65 (R10) to 5, and the second repair found none (R10: 10).
- ECO stage (``flow/eco.tcl``), on the extracted wires: every leaf clock net with a register pin over 130 ps at the typical corner is split into groups of registers no wider than 100 um, each behind a ``sg13g2_buf_8`` at its centre, and every SRAM output over 85% of its capacitance limit at the slow corner gets a buffer outside the halo.
- The ECO stage routes and extracts these edits before timing repair (second commit below). The first form repaired timing with the new leaf nets still unwired.

Run
---

The repository at commit 0de8ac2 was cloned into an empty folder and built with ``make signoff SIGNOFF_ARGS=--record``, with 12 threads for every stage. Synthesis through the clock tree gave databases identical to R10's (the same checksums for ``detail_place.odb`` and ``cts.odb``). Three commits were pulled into the clone while it ran, each before the stage it touches:

- d34d850, ECO edits routed and extracted before repair. It came from R11v below, which ran the first form on the same routed database. The clone was stopped during its first detailed routing and made again from ``route.odb``.
- 1ad0217, ``signoff/pending`` removed, since R11v showed nothing failing under either row.
- a52d948, the Liberty views renewed from R11's database. The first ``make signoff`` was stopped as its whole sign-off run started, after ``make views`` had built views that differed from R10's. The LEF was unchanged.

The second ``make signoff`` repeated sign-off's extraction and the views. Its whole run, asked for with ``--record --release``, stopped at once with "SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own", so the whole run was started by hand as the recipe gives it, ``signoff run signoff/whithorn_pkf.toml --record -j 14 --out build/signoff/whithorn_pkf``. The own checks ran beside it, with the copies of sign-off's extraction that ``make views`` places in ``build/whithorn_pkf/views/``.

R11v, the first form of the ECO edits on R11's routed database (``route.odb`` and ``detail_route.odb`` have the same checksums in both), read by ``signoff run --only parasitics,slack,clocks,electrical,antenna,routing``:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/capacitance/*: nothing fails under the pending row whithorn_pkf:electrical:capacitance/*: remove the row
   FAIL  slack        34 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.042861 ns (at least 0), u_record_engine.carry_addend_low[0]_reg/Q to u_record_engine.u_ram_hi.b_wdata_q[3]_reg/D
         fail hold/func/fast_1p32V_m40C: -0.026216 ns (at least 0), u_record_engine.previous_second[50]_reg/Q to u_record_engine.carry_middle_sum[13]_reg/SCD
   FAIL  clocks       16 of 17 items passed
         fail pending/slew/*: nothing fails under the pending row whithorn_pkf:clocks:slew/*: remove the row

Both misses end on registers of the split leaves, which timing repair had read without their new wires.

Flow
----

.. code-block:: text

   122 macro outputs buffered at the halo                         (global route)
   [INFO RSZ-0036] Found 5 capacitance violations.
   [INFO RSZ-0032] Inserted 407 hold buffers.
   Total          1781220        509133           28.58%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.                    (eighth iteration, then one antenna round)
   eco: 6 leaf clock nets split by 15 buffers
   eco: 0 macro outputs buffered
   eco: 21 nets changed                                           (router 311, 18, 13, 0)
   [INFO RSZ-0094] Found 7 endpoints with setup violations.       (extracted again)
   [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 18 hold buffers.
   eco: 58 nets changed                                           (router 308, 36, 26, 0; antennas 0)

.. list-table:: Flow timing, extraction scaled as sign-off scales it
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
   * - Global route (estimated wires)
     - −0.208 ns (TNS −2.920 ns)
     - −0.023 ns, 3 endpoints failing
   * - Detailed route, before the ECO
     - −0.068 ns (TNS −0.101 ns)
     - +0.002 ns
   * - Final, after the ECO
     - +0.108 ns
     - +0.022 ns

Sign-off
--------

The whole run gave SIGNOFF PASS, its figures written to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock, rebuilt (3 of 3), design, bench (16 of 16), placement, size, structure, antenna, crossings, grid, coverage, equiv
   PASS  macros, parasitics, electrical (19 of 19), corners, slack (39 of 39), mutants, exceptions, clocks (16 of 16), constrained, sdc
   PASS  gatesim (24 of 24), power, routing, ir, rtl, lvs (11 of 11), drc (862 KLayout rules, 4,141 s), goals (3 of 3)
   N/A   frozen, levels, faults, record (15 figures written, not compared)
   figures: bench_frame_rate_hz=2098.1 bench_latency_cycles=1054 synth_cells=1.2555e+05 die_area_um2=2.9625e+06 core_area_um2=2.8875e+06 cell_area_um2=1.4257e+06 wire_length_um=3.7697e+06 power_mw=136.62 period_ns=7.2727 setup_slack_ns=0.10818 hold_slack_ns=0.021935 timed_endpoints=58569 exceptions=8 excepted_endpoints=19284 max_delays_ns=47.273
   SIGNOFF PASS whithorn_pkf: 30 passed; not applicable: frozen, levels, faults, record

Static drop was 0.19% (2.27 mV) on ``VDD`` and 0.25% (3.04 mV) on ``VSS`` at 137 mW. Mutants 0, 22 and 30 survive as in R10 (27 of 30, and 20 of 20 in control logic). Coverage is 100% of lines and 99.7% of branches. DRC read the SRAM macros as black boxes and did not check density.

.. list-table:: Worst slack in sign-off, ns
   :header-rows: 1

   * - Mode
     - Setup slow
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``func``
     - +0.108
     - +0.024
     - +0.045
     - +0.022
   * - ``scan_shift``
     - +27.512
     - +0.024
     - +0.045
     - +0.022

Own checks on the final netlist and database: the reset check passed on the RTL, ``synth.v`` and ``final.v``, the scan check shifted through all 24 chains (416 or 417 flops, the ``axil_clk`` chain 71), and the targets report passed at both corners.

.. list-table:: R10 against R11
   :header-rows: 1

   * - Figure
     - R10
     - R11
   * - Setup, slow
     - +0.009 ns
     - +0.108 ns
   * - Hold, worst corner
     - +0.032 ns fast
     - +0.022 ns fast
   * - SRAM output pins over 64 fF (slow)
     - 1, 66.62 fF
     - 0
   * - Clock pins over 150 ps (typical)
     - 15, worst 179.68 ps
     - 0
   * - ``clk`` register insertion, slow
     - 2.366 to 2.949 ns
     - 2.417 to 3.053 ns
   * - Cell area, placed utilization
     - 1.424 mm\ :sup:`2`, 67.92%
     - 1.426 mm\ :sup:`2`, 67.99%

Still open
----------

The ``clk`` registers now arrive over 0.636 ns at the slow corner (2.417 to 3.053 ns), 0.054 ns more than in R10, because the split leaves add a buffer in front of their registers. On R10's database, 98% of the registers arrived within 0.38 ns (2.469 to 2.851 ns, 1st to 99th percentile). The early tail is the row store's pipeline gate and the pixel input banks at the west end, and the late tail the record engine's capture and carry banks in the record channel. Balancing with the extracted wires, leaf by leaf, is the next step.
