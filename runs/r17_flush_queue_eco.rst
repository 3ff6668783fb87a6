R17 Functional ECO of the record engine on release 1.1's database
==================================================================

R17 puts the record-engine patch of release 1.2 (``eco/rtl.patch``) into R15's final database, the routed layout of release 1.1, with the ECO stage of the repository (``eco/cones.py``, ``eco/functional.tcl``, ``eco/repair.tcl``), and takes the result through the ECO's sign-off configuration (``signoff/whithorn_pkf_eco.toml``). The stage ran at commit 7006a0d from a copy of the repository's scripts (identical to the committed ones, checked with ``cmp``), with 8 threads, on R15's ``final.odb`` and on the cones that ``make`` wrote from the synthesis of the patched RTL. Its outputs were then put into the build folder with stamps written by ``make``, so that ``make eco`` and the sign-off targets took them as made.

Patch and cones
---------------

``eco/cones.py`` simulates release 1.1's final netlist and the resynthesized netlist of the patched RTL with 8,192 random vectors, with every register, clock gate and macro output as a named input, and compares every register, clock-gate and macro input and every output port. Run on release 1.1's own synthesis against its final netlist, it finds no difference, so scan, buffering, repair and the spare cells do not show as changes.

.. code-block:: text

   compared endpoints: 21442 in the new netlist, 21568 in the database
   changed inputs: 83        (carry_* 66, queue_read 2, queue_count 3, flush_stage[1], issue_forward,
                              issue_reads, use_previous_first, use_previous_second,
                              u_ram_lo.a_addr_q[1..6], the issue clock gate's enable)
   new registers: 132        (older_first 64, older_second 64, issue_older, update_older,
                              use_older_first, use_older_second)
   registers of the database that the new netlist lacks: 0
   copied cells: 556         (the new netlist's buffers are left out and left to repair)

Each changed input gets a copy of its fan-in cone from the new netlist, cut wherever a net has the simulated value of a net in the database, which is then reused. Random simulation can take two different functions for equal, so the copy rests on sign-off's equivalence check against the resynthesized netlist. The 418 gates, buffers and diodes whose outputs lost every load were removed. The new registers are scan flops beside the register that feeds them. Each takes its clock from the nearest leaf of its gate's tree with fewer than eight sinks (``older_first`` and ``older_second`` on the leaves of ``previous_first`` and ``previous_second``, which had four sinks each), its clear from the nearest net of the core reset tree with room, and a place in a scan chain just ahead of the nearest register of the record engine.

Metal-only change
-----------------

Not possible. The patch needs 132 flops and 556 gates, while the 29 spare clusters within 200 um of the record engine's flops hold 58 flops and 464 gates (16 a cluster, of which two ``sg13g2_nand2_1`` against 136 needed). No clock gate is needed, but the flops alone exceed the spares more than twice over. The new cells were placed on the sites of the final stage's fill, which was taken out (72,082 cells) and put back after routing.

Placement and routing
---------------------

The 688 new cells were legalised with every other cell locked, on average 40 um and at most 283 um from the centre of what they connect to, for 2% more half-perimeter wire. The record channel is full near the adder, so some of the copied gates went far.

The router read R15's routed wires back from its saved database and routed the 729 nets whose pins changed. Its first pass went over the whole die and left 4,295 violations, against about 250 when the base flow's ECO routes in the session that routed the block. Four passes cleared them. The wire grew from 3.827 m to 3.975 m (3.9%), so the router also moved wires of nets that the patch did not touch. Antenna repair then added 27 and 5 diodes in two rounds, each a further pass over the whole die (about 10 minutes).

The database that the ECO's routing session saved could not be routed again in another session. A first attempt to repair timing in a second session stopped with ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on port and macro-pin nets, and with the wires of the 2,198 nets onto ports and macro pins taken up its first pass gave 575,322 violations. The repair therefore runs in the session that routed the patch, as the base flow's ECO stage does. Edits made while the global router tracked changes stopped its update with signal 11 on one synthesis of the patch, so the router's incremental session now starts after the cone copy and the sweep.

Timing repair
-------------

Read on the extracted wires of the routed patch, in the routing session, with every corner loaded:

.. code-block:: text

   worst slack max -3.51
   worst slack min -0.11

The setup miss starts at ``use_older_first_reg``, whose output drove the 64 bits of the operand select with no buffer (0.65 pF, 4.06 ns of slew), since the copy leaves the new netlist's buffers to repair. The hold misses are scan paths from a new register into the register after it (``u_ram_lo.b_wdata_q[12]_reg/SCD``, -0.111 ns). Repair, which could size cells and add buffers but not remove or clone them, added 118 buffers on 78 nets, sized up 31 cells and inserted 11 hold buffers, and ended at 0.000 ns of setup slack (``u_record_engine.carry_middle_sum[13]_reg/D``) and +0.030 ns of hold slack on the flow's estimate of the new nets. The second routing took three passes, and two antenna rounds added 13 and 1 diodes. The wire ends at 3.992 m, 4.3% more than release 1.1's. The stage took 2 h 29 min with 8 threads (20:52 to 23:21), most of it in about eight passes of the router over the whole die, and the final fill placed 71,150 cells. The last antenna check found no net.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (R15)
     - ECO (R17, flow)
   * - Registers added, gates copied
     - 
     - 132, 556
   * - Cells removed by the sweep
     - 
     - 418
   * - Buffers, hold buffers, diodes added by repair
     - 
     - 118, 11, 46 (143 cells from repair and its antenna rounds)
   * - Wire
     - 3.827 m
     - 3.992 m
   * - Setup, hold (flow)
     - +0.160, +0.018 ns (sign-off)
     - 0.000, +0.030 ns (flow's extraction and estimates)

Sign-off
--------

``make eco`` then made the GDS and the picture (``runs/layout_r17.png``), and ``eco/frozen.py`` wrote the ``[frozen]`` table from both layouts' DEF files: 418 cells removed and 15 cells of release 1.1 moved, all of them cells that repair sized up and the legaliser moved. The whole run of the ECO's configuration (``signoff run signoff/whithorn_pkf_eco.toml --record -j 12``) and its extraction for the views started at 23:23 on this database. Neither had finished when this record was committed, so no check of release 1.2 has a verdict here, and the Liberty of release 1.2 is not yet in ``views/eco/``. The whole run's ``[[rebuilt]]`` check erred at its start (``there is no file build/whithorn_pkf_eco/views/whithorn_pkf.lef``), because the views were still being built beside it, so that run cannot give SIGNOFF PASS. Its other checks still give their verdicts. By 23:35 these had ended:

.. code-block:: text

   PASS  lock, design, bench (16 items), size, placement, structure, antenna, coverage, crossings,
         grid, electrical (19 items), mutants, corners (12 items), macros (11 items)
   ERROR rebuilt      there is no file build/whithorn_pkf_eco/views/whithorn_pkf.lef
   FAIL  parasitics   29 of 80307 loaded nets have no or partial parasitics (unrouted or open?):
                      eco_logic_491_y, eco_logic_482_y, eco_logic_480_y, eco_logic_439_y, eco_logic_427_y and 24 more
   FAIL  slack        setup/func/slow_1p08V_125C: -2.4401 ns, u_record_engine.use_read_reg/Q to
                      u_record_engine.carry_low_reg/D; 27 of 20225 endpoints miss, by 14.15 ns in all

Later in the same run (by 23:51):

.. code-block:: text

   PASS  exceptions, constrained, sdc, power
   FAIL  clocks       slew/func/typ_1p20V_25C: 253.32 ps (at most 150), u_record_engine.previous_second[52]_reg/CLK;
                      53 of 9911 pins over
   FAIL  gatesim      final/test=merges_flush: fails from seed1, seed2, seed3, ones: BENCH FAIL merges_flush:
                      segment 3: peak not found in the model: frame 0, 758 pixels, intensity 637, column sum 65261,
                      row sum 5607, saturated 1, edge 1
   FAIL  frozen       listed: 1 frozen.except names that match no change: FILLER_*

The gate-level failure is the worst finding: the resynthesized netlist passes every run, but the ECO's final netlist adds peak A's row-9 run twice in the ``flush_row_end`` part of ``merges_flush`` (758 pixels for 509), the case of a flush four cycles behind its record with no flush between. Its cause was found after the run. The base flow cloned the issue stage's clock gate (``u_record_engine.u_issue_gate.u_cell_copy1``), and ``eco/cones.py`` compares inputs by instance name, so the clone, which the new netlist does not have, was neither compared nor reconnected. In the ECO's database the original gate's enable is the new ``slot_start`` (net ``eco_logic_493_y``), while the clone's enable is still release 1.1's (net ``net25326``, through the old buffer ``wire25351``, which the sweep kept because the clone still loads it). The issue registers behind the clone therefore load one cycle late where the patch removed the wait. A run of ``eco/cones.py`` with 65,536 vectors in place of 8,192 gave the same edits, so no reused net was found wrong by more vectors. The cone copy must treat a ``_copyN`` clone's inputs as its original's. Sign-off's equivalence check, which ended at 23:54, agrees:

.. code-block:: text

   FAIL  equiv        registers: 42 of 9771 registers' next states differ from the synthesised netlist:
                      u_record_engine.issue_column_sum[16]_reg, ... and 37 more

The 42 are all issue-stage registers (``issue_column_sum`` 12, ``issue_intensity`` 13, ``issue_count`` 9, ``issue_flags`` 8), the ones behind the clone, and every other register's next state was proved equal. Commit ac4fa05 makes the cone copy update clones, which then reports 84 changed inputs with the clone's enable among them, and still none for release 1.1 against itself. It was not yet tried in a layout. By 00:19 the run had also ended these checks:

.. code-block:: text

   PASS  ir           2 of 2 items
   FAIL  rtl          42 of 10099 registers' next states differ from the RTL (the same issue registers)
   FAIL  lvs          29 opens: eco_logic_183_y is in 2 pieces, the smallest with
                      u_record_engine.carry_low_sum[16]_reg/D ... and 24 more
   FAIL  routing      29 of 80337 signal nets open (the same 29 nets)

DRC had not ended. The clock leaves that took the 64 new registers each now drive eight sinks over the record channel and exceed the clock slew limit, so they need buffers of their own. The final stage's fill came back with the same names at the same places, so ``FILLER_*`` must leave the ``[frozen]`` exceptions.

Release 1.2's database therefore misses setup by 2.44 ns and has 29 of the patch's nets without complete wires. The worst path runs through the buffered ``use_read`` select (a ``sg13g2_buf_2`` driving 267 fF at 0.70 ns of slew), a chain of 19 copied gates, and a last ``sg13g2_o21ai_1`` that drives 145 fF to ``carry_low_reg`` (1.40 ns of slew, 1.10 ns). Repair saw 0.000 ns because the nets that it changed had no extracted wires and were timed with the wire-load model (EST-0027), and the copied gates stand up to 283 um from the logic they connect, where the channel had free sites. The 29 nets have neither wires nor routing guides in the final database. Each joins a copied gate to the input it now drives (for example ``eco_logic_491_y`` to ``u_record_engine.queue_read[1]_reg/D``). They were made before the global router's incremental session started, which was moved there to avoid its crash, and a net made then is routed only if a later change marks it, here the legaliser moving one of its cells. These 29 gates kept their first places, so their nets were never routed. The stage must mark every net that it made or changed once the router's session has started, for example by connecting a pin of each again. Both must be fixed in the stage before release 1.2 can be signed off: placement of the copied cones near their loads (room made in the channel), repair again on extracted wires after the first repair's routing, and the routing of every new net checked before the fill.

Not done
--------

No uninterrupted ``make signoff`` from a clean checkout has built release 1.1 and the ECO and signed off both. The ECO's own targets for its ``[frozen]`` figures are not set. The stage's routing passes over the whole die are its largest cost and the cause of the wire growth, and were not reduced.
