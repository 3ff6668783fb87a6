R06 Wider record channel and two-corner macro taps
==================================================

R05 overflowed around the record pair, because the 100 um channel could not hold the record engine (1,248 flops) and the peak queue (1,166 flops) that its data pulled in, and both units spilled around the ends of the pair. No vertical layer crosses a macro below Metal5, so every net between the channel and the cells beyond the pair took the long way round its mouths. The 40 um corridor east of the pair carried the east-edge signals past it as well.

The trial kept the netlist of R05 (a42ff0a) and changed the floorplan and the tree:

- channel between the pin edges of REC0 and REC1 widened from 100 to 240 um, which still leaves about 275 um of the band above and below the pair for the capture logic of RS2 and RS5
- pair moved 70 um west, so the corridor to the east edge is 110 um wide and takes the peak queue's link registers
- macro taps aimed at both corners, each against the earliest register of its wrapper, so that a tap that lands early at the slow corner is early at the fast one too

Placement now keeps the record engine in the channel and the west mouth, and the peak queue in the east corridor and the north-east corner. Global routing had no overflow, at the stock adjustments of R05 and also at the 0.65, 0.5, 0.15 and 0.15 that placement plans with, which the flow now uses for both:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          211983        123022           58.03%             0 /  0 /  0
   Metal3          368199        203539           55.28%             0 /  0 /  0
   Metal4          512061         80616           15.74%             0 /  0 /  0
   Metal5          643514         76032           11.82%             0 /  0 /  0
   Total          1735757        483209           27.84%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R06
   * - Global-route overflow
     - 5,921
     - 0
   * - Setup WNS after the tree (slow, estimated wires)
     - −0.329 ns
     - −0.007 ns
   * - Hold WNS after the tree (fast)
     - −0.026 ns, 1 endpoint
     - +0.027 ns
   * - Setup WNS, TNS on the global route (slow)
     - −7.578 ns, −594.957 ns
     - −1.532 ns, −116.489 ns
   * - Hold WNS on the global route (fast)
     - −1.280 ns, 1,220 endpoints
     - −0.208 ns, 356 endpoints
   * - Cells, of which buffers
     - 77,944, 14,556
     - 76,948, 13,603

The worst paths on the global route were read one by one. The record engine's carry adds (−1.53 ns) start at a control flop whose clock arrives 0.85 ns after the capturing flop's, once the clock nets follow their guides, and they pass two ``sg13g2_buf_1`` that placement repair had put on nets of 0.2 pF, with 1.3 ns slews. The merge table (−0.72 ns) and the statistics products (−0.58 ns) pass similar ``buf_1`` stages. None of these is repaired today, since the flow repairs only after the tree, on estimated wires.

The next run therefore repairs setup and hold at both corners on the global route, with incremental rerouting, inserts antenna diodes there rather than after detailed routing, and keeps repair off ``sg13g2_buf_1``. It runs on the RTL with the changes of DR-23 to DR-27. Detailed routing was not run on this trial.
