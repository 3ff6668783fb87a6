R08 First complete run to GDS and sign-off
==========================================

The frozen RTL (98935c2) was taken through the whole flow: synthesis, floorplan, scan replacement, power grid, placement with the reset-tree split of R07, the clock tree with taps aimed at both corners, global routing with repair at both corners and antenna diodes, and detailed routing. The flow scripts were those of commit 98935c2. ``signoff run`` then read the final database and GDS.

Global routing had no overflow, and detailed routing ended clean after four iterations and two rounds of antenna repair:

.. code-block:: text

   Metal2          217982        124771           57.24%             0 /  0 /  0
   Metal3          377666        211645           56.04%             0 /  0 /  0
   Total          1781220        495678           27.83%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 19220.     (first iteration)
   [INFO DRT-0199]   Number of violations = 0.         (fourth)
   [INFO ANT-0002] Found 0 net violations.

The first sign-off run could not build the final netlist:

.. code-block:: text

   ERROR: Cannot add cell `\axil_clk_delay_0' because a signal with the same name was already created

The clock-tree script gave each delay buffer and tap buffer a net of the same name as the instance, which Verilog and SPEF cannot hold. Seven checks (rtl, structure, crossings, equiv, gatesim, power, ir) stopped on it, and 25 nets lost their parasitics. ``flow/cts.tcl`` now names those nets ``*_out``, and the new stage ``flow/eco.tcl`` renames any net that shares an instance's name. This run was repeated with that stage alone (``ECO_REPAIR=0``), which leaves the routed layout unchanged, and the figures below are from the repeated run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, size, placement, antenna, grid, coverage, macros, equiv, parasitics, corners, exceptions, constrained, sdc, gatesim, power, routing, ir, lvs, rtl
     - pass
   * - structure, crossings
     - failed on four constant response bits, 30 unread inputs and a crossing entry for ``scan_shift``, a mode that the check does not search. Listed under ``[[allow]]`` with reasons and the entry removed, after which both passed (``--only structure,crossings`` on the same database)
   * - slack
     - setup −0.618 ns at the slow corner (10 endpoints; the five in the report are the record engine's carry adds and row sum), hold −0.261 ns at the fast corner (192 endpoints), −0.280 ns typical (26), −0.356 ns slow (8), mostly scan paths between gated and free branches of the tree; recovery −0.011 ns (8 of 9,318 clear pins)
   * - electrical
     - 41 pins over the slew limit (worst 3.84 ns on an ``o21ai_1`` driving 260 fF), 8 pins over capacitance
   * - clocks
     - five peak-link registers 0.595 ns from the mean ``clk`` arrival (limit 0.5 ns), 58 clock pins over 150 ps of slew at the typical corner (worst 229 ps)
   * - drc
     - pass, 0 violations
   * - record
     - no row in ``runs/signoff.csv`` yet

The record-engine setup miss is a single ``o21ai_1`` driving a 260 fF net with a 3.8 ns slew, which also accounts for most of the slew misses. The flow's own extraction at nominal RC had read this database at +0.560 ns, which points to the maximum RC of sign-off on that slow net. The hold misses were left by repair on the global route (RSZ-0064), mostly shift paths where the chain crosses from a gated branch of the tree to a free one, 0.46 ns apart at the fast corner.

The own checks passed on this run: the four-state reset simulation on the RTL, ``synth.v`` and ``final.v``, the scan shift through all 24 chains of the final netlist (416 flops each in chains 0 to 22, 71 in chain 23), and the targets report with sign-off's parasitics at both corners.

.. code-block:: text

   clk registers         insertion 2.712 to 4.014 ns, skew 1.303 ns, 9568 pins    (slow)
   clk macros            insertion 2.503 to 2.869 ns, skew 0.366 ns, 16 pins
   axil_clk registers    insertion 3.415 to 3.455 ns, skew 0.040 ns, 71 pins
   en setup              1.422 ns worst slack, 305 path ends                      (slow)
   en hold               0.151 ns worst slack, 305 path ends                      (fast)
   broadcast setup       0.099 ns worst slack, 384 path ends                      (slow)
   broadcast hold        0.272 ns worst slack, 384 path ends                      (fast)

The targets report first counted antenna diodes as clock fanout (10 on one leaf net). Sign-off counts them as capacitance and not as fanout, so the report now does the same, and the largest clock fanout is 8.

The full ECO stage (repair of slew and capacitance on the extracted wires, then delay cells at 849 hold endpoints in six rounds) was tried on this database. Its detailed routing stopped at once:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2029.92, 832.86) end=(2029.44, 833.28), layer Metal3 on net m_peak_tdata[28]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(21.07, 148.18) end=(16.8, 149.1), layer Metal2 on net net21156

The router cannot read back its own off-track steps to ports and macro pins. A second trial removed the wires of every net on a port or a macro pin as well (3,636 nets in all). Its router passed that point but held 527,930 violations after its first iteration, against 19,220 for the whole design from scratch, and was stopped. The repair part of the stage is therefore off in the flow (``ECO_REPAIR=0``) until its rerouting converges. Nine record-engine carry registers were left out of the hold repair because their setup slack was below the 0.5 ns reserve.

The KLayout DRC decks of sign-off found no violation on this GDS (``drc_violations`` 0, after 84 minutes), with the SRAM macros read as black boxes and density not checked. Static IR drop was 0.19% (2.3 mV) at 111 mW, with the supplies fed at the 259 crossing points of ``signoff/whithorn_pkf.power.toml``. The run's last check, ``record``, stopped because ``runs/signoff.csv`` has no row yet. Figures go there with ``--record`` once timing closes.
