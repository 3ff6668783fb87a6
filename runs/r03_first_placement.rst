R03 First placement on the designed floorplan
=============================================

The complete RTL with 64 labels (commit 3a8c13b, flow of commit da763ad) was taken through ``make detail_place``: synthesis, floorplan at 53%, scan replacement, power grid, timing-driven global placement with chain stitching and ``repair_design``, legalization, then ``repair_timing`` and detailed placement. Timing is at the slow corner for setup and the fast corner for hold, one corner per OpenROAD session, with 5% derates, 220 ps of setup and 50 ps of hold uncertainty, ideal clocks and estimated wires. ``runs/placement.png`` shows the result (cell outlines dark, macros light, TopMetal1 straps in blue).

.. code-block:: text

   corner slow, placed, ideal clocks, estimated wires
   wns 0.027 ns
   tns 0.000 ns
   u_pass1.product1_8[27]_reg/D (sg13g2_sdfrbpq_1)    6.68    6.66    0.03 (MET)
   u_pass2.product1_8[28]_reg/D (sg13g2_sdfrbpq_1)    6.72    6.68    0.04 (MET)
   u_record_engine.update_row_high[23]_reg/D (sg13g2_sdfrbpq_1)    6.59    6.52    0.06 (MET)

   corner fast, placed, ideal clocks, estimated wires
   wns -0.265 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die (core)
     - 2006.4 x 1440.2 um (1986.2 x 1417.5 um), aspect 1.393
   * - Utilization at the floorplan
     - 53.04% (synthesized cells without ABC buffers plus macros, over the core)
   * - Cells after placement
     - 70,670, of which 8,273 buffers, 1.168 mm2
   * - Flops, clock gates
     - 9,496, 70
   * - Setup, slow corner
     - WNS +0.027 ns, TNS 0
   * - Hold, fast corner
     - WNS −0.265 ns (ideal clocks, before the tree and hold repair)
   * - Global route (a look only)
     - 0 overflow, 4.45 m of wire, Metal2 55.9% and Metal3 52.0% used
   * - Scan chains
     - 23 on ``clk`` of 409 to 411 flops, chain 23 with the 71 ``axil_clk`` flops

The worst setup paths are the second stage of the statistics products (T squared times V, E squared) in both passes. The label step and the ``en`` broadcast have more room at this stage (``scripts/report_targets.tcl``, estimated wires: broadcast +0.23 ns, ``en`` +2.4 ns at the slow corner). The failing hold endpoints are the 256x32 macros' ``B_DIN`` pins, which need 0.40 ns of hold. The clock tree taps the macro clocks early and hold repair follows it, so this figure is not yet meaningful.

The record pair first stood flush with the east edge. Global routing then overflowed on 1,739 edges, because nets could not cross the macros in the vertical direction. A 40 um corridor east of the pair removed every overflow, and the pair now stands 40 um in from the edge.

Not yet done at this stage: the clock tree, and timing with extracted parasitics.

The same stages were run again from a clean clone at commit da763ad, whose record-macro wrapper has only the ports the record engine uses (``make detail_place`` after ``.ci/run``): setup WNS +0.024 ns with TNS 0 at the slow corner, hold −0.266 ns at the fast corner, 70,994 cells, 1.170 mm2. ``make targets-report`` on that database gives the enable and broadcast figures below, with ideal clocks and wires estimated from placement, so they are estimates until the clock tree and extraction exist.

.. list-table::
   :header-rows: 1

   * - Item
     - Slow corner
     - Fast corner
   * - ``en`` loads
     - 54 sink pins through 9 buffers
     - same
   * - ``en`` worst setup, hold
     - +2.627 ns, +0.971 ns
     - +5.193 ns, +0.370 ns
   * - Broadcast loads
     - 64 of 64 table entries, 384 root bits
     - same
   * - Broadcast worst setup, hold
     - +0.263 ns, +0.734 ns
     - +4.208 ns, +0.275 ns
   * - Exceptions touching either
     - none
     - none

The enable reaches 54 pins, not the several thousand flops that the requirements name as a risk, because every pipeline bank is behind a clock gate whose enable is ``en``. The gates themselves are the loads that the clock tree must serve in time (see the clock-tree record).
