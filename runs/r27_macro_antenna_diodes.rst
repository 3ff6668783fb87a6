R27 to R30: antenna protection at the SRAM macros
=================================================

The antenna checks of the flow and of sign-off judge a net by the antenna figures in the LEF. The SRAM macros' LEF gives each input pin a gate area and the partial metal of its own wire, but no tool of the flow sees the macro's gates and wires on the GDS, nor the order in which the layers join a gate to its driver. On the wafer a diffusion protects a gate only from the layer that joins them. A net into a macro that meets its driver only on Metal4 therefore charges the macro's gate with its Metal2 and Metal3 and the macro's own wire, while ``check_antennas`` and sign-off pass it. The kit's own antenna deck passes it too, because it takes a gate as protected when any diffusion is on its net.

Stricter deck and check
-----------------------

``make antenna-check`` (``scripts/antenna_check.sh``) writes a run-time copy of the kit's ``antenna.drc`` in which a layer's ratio counts as 0 only once the metal up to that layer joins the gate to a diffusion of more than 0.16 um\ :sup:`2`, and every gate is held to the limit without a diode (200 on metal). It runs the copy on ``final.gds`` and reads every item of the report. Metal ratios from 200 up to 220 stand and are listed, anything above 220 and any other antenna item fails, and a missing tool, report, category or ratio fails the check. Each item is placed in the DEF's instances, and an item inside a macro gets the macro pin nearest to it, which is a guess by distance and not a trace.

``make antenna-check-fault`` builds three small layouts from the kit's cells at run time: an ``sg13g2_inv_1`` input on a 400 um Metal3 wire, the same with an ``sg13g2_antennanp`` joined only by Metal4, and the same with the diode joined on Metal2. The check fails the first two at 502 on Metal3 and passes the third. The kit's unmodified deck reports 10 items on the first and none on the second.

R27: the fault on a clean build of b444cf8
------------------------------------------

R27 built b444cf8 in an empty folder with ``THREADS=12 make final`` (1 h 40 min). Its final report at the slow corner gives the same +0.035 ns as R26, so the clean build repeats R26's layout, which had been routed from R24's stages. The strict check (1,412 s on 4 threads) failed on one gate pair inside ``u_row_store.u_ram2.u_macro``:

.. code-block:: text

   FAIL Ant.b_Metal3 sum_m1_m3 262.88 (m1 0.91, m2 99.64, m3 162.33) at 1114.455 1364.600 um,
        in u_row_store.u_ram2.u_macro (RM_IHPSG13_2P_256x16_c2_bm_bist), nearest pin B_ADDR[2] 53.6 um away, net net17353
   ANTENNA FAIL: 10 items, 0 standing between 200 and 220, 10 failing

The same gate fails at every layer from Metal3 up, because the count reaches its driver on none of them. R27's DEF gives ``net17348``, the net into ``B_ADDR[7]``, 17.7 um of Metal2 from the pin and then 162.7 um of Metal3 to a Metal4 jumper just before its driver ``place17348``. At 0.2 um width over the pin's 0.20 um\ :sup:`2` of gate that is 162 on Metal3, and the Metal2 share of 99.64 is the macro's own 81.5 (16.38 um\ :sup:`2` in its LEF) plus the 17.7 um from the pin. The gate thus belongs to ``B_ADDR[7]``. It lies 52 um inside the macro, above the pin of ``B_ADDR[2]``, so the check's nearest-pin guess names the wrong pin.

R28: a diode on every macro input
---------------------------------

``flow/diodes.tcl`` gives every macro input, and every gate that a macro output drives, an ``sg13g2_antennanp`` of its own. The route stage places them after its timing repair and before the router's antenna repair, an input's diode just outside the halo below its pin and a load's beside the load. The ECO stage runs the same procedure after its buffers and delay cells, and a target that has a diode on its net within 100 um keeps it.

R28 (eea78e3, ``THREADS=12`` from R27's ``cts.odb``) placed 1,952 diodes in the route stage (1,696 macro inputs and 256 gates on macro outputs) and 131 more in the ECO stage. The rows outside the halos already hold one tie cell for each of the 1,272 tied macro inputs, so legalization moved the diodes up to 112.5 um, and most landed 40 to 100 um from their pins. The strict check passed with no item (1,399 s on 4 threads). Setup did not:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.18727 ns (at least 0), u_record_engine.use_previous_first_reg/Q
        to u_record_engine.carry_low_reg/D; 10 of 20225 endpoints miss, by 1.025 ns in all

The ECO stage's setup repair had ended at +0.177 ns on its own extraction, and the routing of its 203 changed nets took 0.364 ns. In R27 the same step took 0.115 ns (+0.150 to +0.035 ns).

R29: tie cells as protection, a second repair round
---------------------------------------------------

A tie cell's output diffusion (0.30 um\ :sup:`2` in ``sg13g2_tielo``, 0.39 um\ :sup:`2` in ``sg13g2_tiehi``) is above the deck's 0.16 um\ :sup:`2`, and ``repair_tie_fanout`` gives each of the 1,272 tied inputs a tie of its own, so a tied input whose tie lies within reach needs no diode (47f8e17). On R27's ``detail_place.odb`` that leaves 680 diodes, which legalization moves 44.7 um at most. The ECO stage also extracts again after routing its edits, and repairs setup and hold once more while the slow corner holds less than 0.075 ns.

R29 (47f8e17, ``THREADS=12`` from R28's ``cts.odb``) placed 799 diodes in the route stage, where 1,153 targets were already protected, and 71 and 70 in the ECO stage's two rounds. Its first round ended at +0.150 ns and read -0.204 ns once routed, and the second brought the final report to +0.128 ns at the slow corner. Sign-off (``--only electrical,slack,clocks,antenna,routing,placement,lvs``) passed every check but one:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_row_store.u_ram5.u_macro/A_ADDR[7] 0.5998 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_record_engine.u_ram_lo.u_macro/A_DOUT[23] 68.57 fF (at most 64)

The wires to the diodes that the first round adds load their nets after its slew and capacitance repair. The second round now always runs, and starts with ``repair_design`` on the new extraction (f7d98f3).

The strict check passed R29 with no item (1,250 s on 6 threads). On R29's final database 1,184 of the 1,696 macro inputs have a tie as their nearest protection and 512 a diode, at a median of 56.5 um from the pin and 138.3 um at most; 940 diodes stand at the macros, 970 in all with the router's own.

R30 and R31: the last repair round
----------------------------------

R30 (f7d98f3, from R29's ``route.odb``) made the second round unconditional, with ``repair_design`` ahead of its setup repair. The round inserted two buffers for slew, resized three cells and swapped six pins, and ended at +0.145 ns on its own extraction. Once its 100 changed nets were routed, the final report read -0.280 ns at the slow corner (``u_record_engine.u_ram_hi.b_wdata_q[3]_reg/D``) and a new slew miss at ``u_record_engine.u_ram_lo.u_macro/B_DIN[24]``. In R28, R29 and R30 the stage's repair ends near its 0.15 ns margin and the routing of the changed nets in the record channel takes 0.35 to 0.43 ns from the same record-engine paths. That loss was not traced further.

R31 (def0937, from R29's ``route.odb``) went back to R29's two rounds, which it repeated exactly (117 and 89 changed nets, the same diode counts), and then ran ``repair_design`` with 5% margins alone on a third extraction. That stopped the stage:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_190503_/Y' and net '_101596_'
   at grid (1465200, 730800): found route to 1 pins, expected 2

The flow went back to R29's stage (055c301), so ``make signoff`` builds R29's layout, and R29's two electrical misses stand on the pending list (``signoff/pending``) with their figures.

Sign-off of R29
---------------

``make views-update`` on R29's build gave the LEF byte for byte and new Liberty views (03feedc), and ``signoff run signoff/whithorn_pkf.toml`` ran at 03feedc on R29's build with the two electrical misses on the pending list:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed, 178 s
   PASS  slack        42 of 42 items passed, 184 s
   PASS  antenna      1 of 1 items passed, 67 s
   PASS  lvs          11 of 11 items passed, 858 s
   PASS  ir           2 of 2 items passed, 1161 s
   PASS  drc          3 of 3 items passed, 2345 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN whithorn_pkf (not signed off): 30 passed; open: electrical; not applicable: frozen, levels, faults

The own checks pass on R29: the reset check on the RTL and both netlists, the scan shift through 24 chains, the targets report at both corners and the strict antenna count. CI passed on a clean clone of 03feedc in 14 minutes, with ``make antenna-check-fault``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R27 (= R26's layout)
     - R28
     - R29
   * - Strict antenna count, items over 200
     - 10 (one gate pair, 262.88)
     - 0
     - 0
   * - Diodes at the macros (route stage, ECO stage)
     - none
     - 1,952, 131
     - 799, 141
   * - Setup at the slow corner, sign-off
     - +0.035 ns (R26)
     - -0.187 ns
     - +0.128 ns
   * - Hold at the fast corner, sign-off
     - +0.031 ns (R26)
     - +0.016 ns
     - +0.031 ns
   * - Slew and capacitance misses at the slow corner
     - 0 (R26)
     - not run
     - 2 (pending)
   * - Cell area, sign-off
     - 1,485,723 um\ :sup:`2` (R26)
     - not run
     - 1,490,713 um\ :sup:`2`
   * - Power at the typical corner
     - 141.47 mW (R26)
     - not run
     - 141.55 mW

Not done: no sign-off of a layout without the two electrical misses, no release run, and the ECO stage's loss of setup when it routes its edits was not traced. The strict count was not run on R30 or R31.
