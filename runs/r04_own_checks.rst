R04 Own checks on the placed design
===================================

The project's own checks cover what the sign-off command does not: the four-state reset simulation, the scan shift through every chain, and the targets report. They were run from a clean clone at commit a42ff0a, after ``.ci/run`` had built the placed database (``make reset-check``, ``make scan-check SCAN_SOURCE=build/whithorn_pkf/place.odb``, and their planted-fault targets).

.. list-table::
   :header-rows: 1

   * - Check
     - Design
     - Result
     - Time
   * - Reset, Icarus, every flop and memory unknown at the start
     - RTL
     - RESET CHECK PASS, 4,505 cycles, no control output unknown after any reset
     - 3 s
   * - Reset
     - ``synth.v`` with the kit's cell models
     - RESET CHECK PASS, same sequence and counts
     - 71 s
   * - Reset, planted fault (queue counter without reset)
     - RTL copy
     - RESET CHECK FAIL, ``m_peak_tvalid`` unknown from 87.3 ns
     - 3 s
   * - Scan shift at 40 ns, 24 chains
     - netlist written from ``place.odb``
     - SCAN CHECK PASS, chains 0 to 22 of 409 to 410 flops, chain 23 of 71 flops
     - 49 s
   * - Scan shift, planted fault (two scan inputs swapped)
     - netlist copy
     - SCAN CHECK FAIL, 2 of 24 chains
     - 51 s

.. code-block:: text

   rst_n alone in mid-traffic: 860 cycles, every checked control output known
   axil_rst_n alone in mid-traffic: 236 cycles, every checked control output known
   RESET CHECK PASS
   SCAN CHECK PASS chain 23, 71 flops, 403 bits compared
   SCAN CHECK PASS

Icarus loses bits behind a clock tree with the kit's zero-delay flip-flop models, so the checks use run-time copies of the models with 100 ps from clock to output. The scan check compares each chain's output against the pattern shifted in, delayed by the chain's length from the flow's chain report, and checks the first and last flop of each chain by name. A swap of two flops inside one chain that keeps its length is therefore not detected.

The targets report fails until a clock tree exists, because it cannot measure skew and insertion delay. That miss stands in ``signoff/pending``.
