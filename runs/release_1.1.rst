Release 1.1
===========

Release 1.1 puts decoupling capacitance and spare cells into the base layers of release 1.0. RTL (98935c2), constraints, port budgets, floorplan, die area and the sign-off configuration are those of 1.0. The specification gives the decap and spare plans (Decoupling capacitance, Spare cells), and the integration notes what a metal-only change can use.

Release 1.1 is the commit tagged ``release-1.1``, which adds this record to 5266188. Its databases are R15's (``runs/r15_decap_and_spares.rst``): the repository at 0a45448 built from a clean checkout with 12 threads, with the final stage made again after ca2f1f5 and the Liberty views renewed in 3b42299. No later commit changes a flow script, constraint, view or RTL file. R15's whole sign-off run wrote ``runs/signoff.csv``, and ``signoff run signoff/whithorn_pkf.toml --release`` then judged the same database in the clone at 5266188, with that record committed.

Release run
-----------

``signoff run signoff/whithorn_pkf.toml --release -j 14 --out build/signoff/whithorn_pkf_release`` ran in R15's clone at 5266188 on R15's final database and views, beside a CI run. It took 32 minutes.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 56 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  slack        39 of 39 items passed, 405 s
   PASS  clocks       16 of 16 items passed, 679 s
   PASS  gatesim      24 of 24 items passed, 864 s
   PASS  power        4 of 4 items passed, 919 s
   PASS  mutants      2 of 2 items passed, 920 s
   PASS  rtl          7 of 7 items passed, 1418 s
   PASS  lvs          11 of 11 items passed, 1523 s
   PASS  ir           2 of 2 items passed, 1586 s
   PASS  drc          3 of 3 items passed, 1840 s
         note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  routing      6 of 6 items passed, 1897 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS whithorn_pkf: 31 passed; not applicable: frozen, levels, faults

The release run ran 590 KLayout rules and found no violation. Its figures matched R15's record in all 17 items. The own checks ran once on the same database, beside R15's record run (``runs/r15_decap_and_spares.rst``): the reset simulation on the RTL, ``synth.v`` and ``final.v``, the scan shift through all 24 chains, and the targets report at both corners all passed. CI passed on a clean clone of 5266188 in 20 minutes.

No single uninterrupted ``make signoff`` from a clean checkout of the release commit was run, as R12 was for release 1.0. R15 was a clean checkout of 0a45448 whose final stage was made again after ca2f1f5, with the views renewed before the sign-off runs, and the commits between 0a45448 and the release change no stage before the final one. ``git checkout release-1.1`` and ``THREADS=12 make signoff SIGNOFF_ARGS=--release`` rebuild it.

Scope
-----

A release runs the deck's KLayout rules without the kit's extra rules, which the command leaves out of a release of over 10,000 cells. R15's record run ran the whole deck on the same GDS. Neither run checks density or the inside of the SRAM macros, which are the kit's black boxes. The equivalence and RTL checks compare with scan off, and 81 of 31,101 compare points of the RTL check rest on 20,000 random cycles rather than a proof.

What is new against 1.0
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - 1.0 (R11, R12)
     - 1.1 (R15)
   * - Setup, slow, ``func``
     - +0.108 ns
     - +0.160 ns
   * - Hold, fast
     - +0.022 ns
     - +0.018 ns
   * - Decap
     - none
     - 55,925 cells, 1.73 nF (estimate), 21.9% of the core
   * - Spare cells
     - none
     - 70 clusters, 1,260 cells and 140 ties
   * - Placed utilization
     - 67.99%
     - 68.99%
   * - Wire length
     - 3.77 m
     - 3.83 m
   * - Power, typical
     - 136.6 mW
     - 140.3 mW
   * - Static IR drop, ``VDD`` / ``VSS``
     - 0.19% / 0.25%
     - 0.40% / 0.25%
   * - Scan chains
     - 24, longest 417
     - 24, longest 423

Open items
----------

Nothing is pending in sign-off. The items below are not sign-off checks.

- The ``clk`` register arrival spread at the slow corner is 0.708 ns (2.397 to 3.105 ns), against the 0.3 ns aimed at (1.0: 0.636 ns). Its causes are those analysed for release 1.0 (``runs/release_1.0.rst``). R13's rebalancing is not in this repository.
- The ``VDD`` static drop doubled against 1.0 with the same grid, feed points and regional power. The solver's steps along single rails beside decap cells point at its model of the decap's supply pins, which was not resolved.
- The decap's capacitance, leakage and droop are estimates. No dynamic drop was analysed.
- Mutants 0, 22 and 30 survive sign-off's draw (27 of 30 caught, against 26 required). Directed tests catch each of them beside sign-off (``make carry-test``, ``make root-merge-test``, ``make centre-reset-test``, each seen to fail on its mutant). None is proven equivalent at the ports.
