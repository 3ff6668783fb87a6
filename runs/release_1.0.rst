Release 1.0
===========

Release 1.0 is commit 0549e67 as built by run R12, one uninterrupted ``make signoff`` from a clean checkout, and judged by ``signoff run signoff/whithorn_pkf.toml --release``. A release run compares its figures with ``runs/signoff.csv``, which R11's whole sign-off run wrote, and it allows nothing pending. R12 gives SIGNOFF PASS with 31 checks passed, three not applicable and nothing pending, and the own checks pass on the same database.

R12
---

The repository at 0549e67 was cloned into an empty folder with an empty build folder and built with ``THREADS=12 make signoff SIGNOFF_ARGS="--release -j 14"``. No commit entered the clone and nothing was started by hand. The run took 2 h 54 min: synthesis to detailed placement 12 min, clock tree 50 min, global route 12 min, detailed route 35 min, ECO stage, final database and GDS 32 min, final timing, sign-off's extraction and the views 7 min, the release run 22 min, the own checks 5 min.

Every database from synthesis to the final one has the same checksum as R11's (``synth.v``, ``detail_place.odb``, ``cts.odb``, ``route.odb``, ``detail_route.odb``, ``eco.odb``, ``final.odb``, ``final.v``), since every stage ran with 12 threads in both runs. The two GDS files differ only in the timestamps of their library and structure records (317 of them), and are equal once those are cleared. ``make views`` rebuilt the LEF and both Liberty files identical to the committed ones.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 36 s
   PASS  electrical   19 of 19 items passed, 262 s
   PASS  slack        39 of 39 items passed, 272 s
   PASS  clocks       16 of 16 items passed, 481 s
   PASS  mutants      2 of 2 items passed, 593 s
   PASS  gatesim      24 of 24 items passed, 635 s
   PASS  ir           2 of 2 items passed, 1036 s
   PASS  lvs          11 of 11 items passed, 1156 s
   PASS  rtl          7 of 7 items passed, 1191 s
   PASS  drc          3 of 3 items passed, 1306 s
         note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS whithorn_pkf: 31 passed; not applicable: frozen, levels, faults

   RESET CHECK PASS                          (RTL, synth.v, final.v)
   SCAN CHECK PASS                           (24 chains, 71 to 417 flops)
   TARGETS PASS at the slow corner
   TARGETS PASS at the fast corner

The release figures equal R11's record: setup +0.108 ns (slow), hold +0.022 ns (fast), 136.6 mW, cell area 1.426 mm\ :sup:`2`, 67.99% placed, 3.77 m of wire, 2,098.1 frames per second and a latency of 1,054.

R11's routed database was also judged with ``--release -j 6``, in a checkout of 0549e67, whose commits after R11's record change only documents. It gave the same verdict, SIGNOFF PASS with 31 passed and the record 17 of 17.

Scope
-----

A release runs 590 of the deck's KLayout rules, because the command leaves the kit's extra rules out of a release of over 10,000 cells. R11's record run ran all 862 on a GDS equal to R12's and found none violated. Neither run checks density or the inside of the SRAM macros, which are the kit's black boxes. The equivalence and RTL checks compare with scan off, and 105 of 31,101 compare points of the RTL check rest on 20,000 random cycles rather than a proof.

Open items
----------

Nothing is pending. ``signoff/pending`` does not exist, and every release bar passed. The items below are not sign-off checks.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Item
     - Figure
     - Cause
   * - ``clk`` register arrival spread, slow corner
     - 0.636 ns (2.417 to 3.053 ns), 0.388 ns from the 1st to the 99th percentile, against the 0.3 ns aimed at
     - The seven latest registers sit behind the ECO stage's split-leaf buffers. The rest lies between leaves of the ungated tree at the east end (below).
   * - Mutants 0, 22 and 30
     - survive, 27 of 30 caught against the 26 required
     - Mutant 30 needs 2\ :sup:`27` peaks at the ports. ``make carry-test`` catches it beside the check, from a preset that sign-off's flattened mutant bench cannot build. Mutants 0 and 22 are thought invisible at the ports but are not proven equivalent.

Clock spread at the east end
----------------------------

The register arrivals were read from R11's final database with sign-off's slow extraction. Two leaves of the ungated register tree at the east end, about 450 um apart, bound the spread. The latest passes four balance buffers, which the clock tree step placed from estimated wires, and the earliest passes none.

.. code-block:: text

   leaf                       registers at          arrival   balance buffers on the branch
   clkbuf_leaf_73_clk_regs    x 1,686 y 393 um      2.417 ns  none
   clkbuf_leaf_51_clk_regs    x 1,828 y 824 um      2.957 ns  clock_balance_139, _36, _37, _38 (0.485 ns)

   eco_clock_3 (split leaf)   x 1,688 y 378 um      3.053 ns  behind clkbuf_3_2__f_u_record_engine.carry_clk

The tree step balances with the platform's clock wire model on estimated routes. Read with that model on the final placement, leaves 73 to 79 of the ungated tree, whose registers are the earliest in the extraction, arrive 0.42 to 0.45 ns later than the extraction gives, and the split leaves 0.10 ns earlier. Over all registers the estimate differs from the extraction by -0.13 to +0.45 ns (standard deviation 0.06 ns). A single layer's resistance and capacitance in place of the platform's clock model shifts the mean but matches no better (correlation 0.55 with Metal4, 0.64 with Metal3, 0.59 with the platform's model), so a new wire model would not correct the balance.

.. code-block:: text

   clock wire model          registers, 1st to 99th percentile   estimate minus extraction
   platform (flow)           2.703 to 2.961 ns                   mean +0.185, -0.126 to +0.452 ns
   Metal3                    2.751 to 3.029 ns                   mean +0.238, -0.079 to +0.416 ns
   Metal4                    2.554 to 2.904 ns                   mean +0.090, -0.254 to +0.183 ns
   extraction (sign-off)     2.479 to 2.867 ns

Setup and hold pass at every corner with this spread. Balancing the subtrees again on the extracted wires, in the ECO stage, is therefore the next step, and it needs a new sign-off run. These figures were read in an OpenSTA session on the final database at the slow corner, outside the flow.
