R05 Clock tree and first global route
=====================================

The flow was extended past detailed placement (``flow/cts.tcl``, ``flow/route.tcl``) and run on the design of commit a42ff0a. The tree is built with IHP's fanout limit of 8, with the eight macro clock pins and the enable register tapped early, and with delay buffers that bring the ``axil_clk`` registers to the insertion delay of the ``clk`` tree. The SDC is then read again with ``clock_tree_built`` set, and setup and hold are repaired at the slow and fast corners. Wires are still estimated.

.. code-block:: text

   corner slow, placed, estimated wires
   clk registers, mean latency 3.615 ns
   axil_clk registers, mean latency 3.594 ns, after 20 delay buffers
   core registers crossing to axil_clk, mean latency 3.612 ns
   u_row_store.u_ram0.u_macro/A_CLK         3.079 3.025
   u_record_engine.u_ram_hi.u_macro/A_CLK   3.109 3.169

   corner slow, clock tree, estimated wires
   wns -0.329 ns
   tns -1.674 ns
   u_record_engine.u_ram_hi.b_wdata_q[3]_reg/D (sg13g2_sdfrbpq_1)    9.77   10.09   -0.33 (VIOLATED)
   corner fast, clock tree, estimated wires
   wns -0.026 ns
   hold failing endpoints 1

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (R03)
     - After the tree and repair
   * - Setup WNS, TNS (slow)
     - +0.024 ns, 0
     - −0.329 ns, −1.674 ns
   * - Hold WNS (fast)
     - −0.266 ns (ideal clocks)
     - −0.026 ns, 1 endpoint
   * - Cells, of which buffers
     - 70,994, 8,048
     - 77,944, 14,556
   * - Cell area
     - 1.170 mm2
     - 1.287 mm2

The macro clock pins arrive 0.4 to 0.6 ns before the mean register latency, as planned for their read paths and input hold. The ``axil_clk`` registers are within 20 ps of the ``clk`` registers they exchange data with. The remaining setup misses are all in the record engine, from the read capture of the 256x32 macros through the record add to the write registers of port B.

The first global route (``set_global_routing_layer_adjustment`` 0.4, 0.3, 0.1 and 0.1 on Metal2 to Metal5, 25 congestion iterations) did not converge:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          379856        175216           46.13%             1 /  5 / 1406
   Metal3          503840        258022           51.21%             5 /  1 / 1009
   Metal4          553685         56847           10.27%             1 /  6 / 2317
   Metal5          689156         76595           11.11%             7 /  1 / 1189
   Total          2126537        566680           26.65%            14 / 13 / 5921

Binning the overflow of ``route_congestion.drc`` in 200 um squares puts all of it between x = 1,200 and 2,000 um and y = 400 and 1,000 um, which is the record pair and the channel between their pin edges. The channel holds the record engine, most of the peak queue (1,166 flops, pulled there by its data from the record engine), their clock subtrees and the 64 read and 64 write data pins of each macro, and the corridor east of the pair carries the east-edge signals past it. The rest of the die routes with room to spare (Metal4 and Metal5 are about 10% used).

Timing read on the global route, with wire parasitics estimated from the routing guides, shows how far the detours around the record pair reach:

.. code-block:: text

   corner slow, global route, estimated wires
   wns -7.578 ns
   tns -594.957 ns
   u_record_engine.u_ram_hi.b_wdata_q[0]_reg/D (sg13g2_sdfrbpq_1)    9.90   17.48   -7.58 (VIOLATED)
   corner fast, global route, estimated wires
   wns -1.280 ns
   hold failing endpoints 1220
   [INFO ANT-0002] Found 139 net violations.

The flow went on into detailed routing on this global route as a trial. The full router held 48,613 violations after its first pass and was stopped after 25 minutes. A second trial limited to two passes, with antenna repair skipped, was taken on through fill, ``final.odb``, ``final.v`` and GDS only to exercise those stages. It left 16,553 violations (10,000 shorts, 6,221 spacing, 319 cut spacing, 8,384 of them in the record band) and 94 antenna nets, so its extracted timing (setup +0.997 ns, hold −0.228 ns on 685 endpoints) describes a shorted layout and is not a result.

Two clock-tree points were read on this run. The macro taps are aimed at the slow corner only, and at the fast corner the ``u_ram_hi`` tap lands 0.19 ns after its write-data registers, which gives −0.41 ns of hold on ``B_DIN`` before repair and accounts for many of the 3,256 hold buffers, most of them in the congested band. Aiming every tap at both corners, relative to the earliest register of each wrapper, took hold at the tree from −0.41 ns on 735 endpoints to −0.21 ns on 575 in a trial. The ``clk`` registers spread from 3.34 to 3.88 ns, which may break the sign-off rule of 300 ps from the mean at port registers. Both belong in the next tree. The enable then showed +0.847 ns of setup and +0.220 ns of hold with 54 loads, and the broadcast +0.044 ns and +0.203 ns over 384 path ends, on the shorted layout, so these too are estimates.

Next run: a wider channel between the record macros, the peak queue and register file held in the north-east corner as the plan places them, and a lower placement density in the channel. A fence for those two units at densities of 0.58 and 0.63 made global placement diverge (GPL-0307), so the region must leave more room than that. The record-engine setup misses are to be read again on that placement. Detailed routing, GDS and the whole sign-off were not run.
