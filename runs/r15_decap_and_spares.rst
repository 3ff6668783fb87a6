R15 Decap and spare cells in the base layers, from a clean checkout
====================================================================

R15 builds the block with the base layers of release 1.1: 70 clusters of spare cells placed after global placement (``flow/spares.tcl``), decap placed before detailed routing beside the clock drivers and in the densest logic (``flow/decap.tcl``), and decap ahead of plain fill in the final stage. RTL (98935c2), constraints, floorplan, die area and every flow setting that release 1.0 used stay as they were. R15 is compared below with R12, the release run of 1.0 (commit 0549e67), whose databases were the same as R11's.

Run
---

The repository at commit 0a45448 was cloned into an empty folder with an empty build folder and built with ``THREADS=12 make final``. Every stage ran with 12 threads. Three kinds of commit were pulled into the clone while it ran, none of which touched a stage before the one that was made again:

- ca2f1f5, the final fill without ``sg13g2_fill_8``. The first final stage at 0a45448 gave 23,850 ``sg13g2_fill_8`` and only 168 pF of decap, because the detailed placer fills a gap with the widest cell that fits, whatever the order of the list. Stamps follow the content of each stage's inputs, so only the final stage ran again, from the same ``eco.odb``.
- ee409e9 and 69c2ac7, ``make base-report`` (``scripts/cell_kinds.tcl``, ``scripts/spare_reach.tcl``, ``scripts/net_capacitance.tcl``), which reads databases and touches no stage.
- 3b42299, the Liberty views renewed from R15's final database. ``signoff run --only parasitics`` and ``make views`` ran first on that database, and ``make views-update`` copied the Liberty files (the LEF was unchanged).

The whole sign-off run was then started by hand in the clone at 3b42299, ``signoff run signoff/whithorn_pkf.toml --record -j 14 --out build/signoff/whithorn_pkf``, and the own checks ran beside it (``make checks`` with the final netlist, the final database and the copies of sign-off's extraction from the parasitics run).

For the comparison of cell kinds and routing effort, commit 0549e67 was also built again with ``THREADS=12 make final`` in a folder of its own, at low priority beside R15. Its cell counts and router figures below are from that build. Its run times are not comparable, because it shared the machine.

Stage times of R15: synthesis 2 min, floorplan to detailed placement 9 min, clock tree 16 min, global route 15 min, detailed route 47 min, ECO stage 56 min, final stage and GDS 1 min, each final timing report 3 min.

Placement
---------

``flow/spares.tcl`` placed 70 clusters, 1,260 gates and ties and 140 flops (``spares: 70 clusters, 1260 gates and ties, 140 flops, farthest row point 239 um from a cluster``, measured to the cluster's placement point). Detailed placement gave a worst slack of +0.013 ns at the slow corner with ideal clocks and estimated wires, against +0.016 ns in R12. The tie cells stayed at 1,628, as in R12, so repair did not split the spare ties.

Clock tree
----------

The 140 spare flops are sinks of the ungated register tree, whose root now has 602 sinks against 462 in R12. The tree has 47 more buffers (3,713 clock buffers in the final database, ECO split buffers included, against 3,666). The ECO stage split four leaf clock nets by 14 buffers (R12: six nets, 15 buffers).

Decap before routing
--------------------

.. code-block:: text

   decap: 21090 cells, 607 pF (267 pF beside 3389 clock drivers), on 32.7% of the free sites; clock nets 168 pF; 758 of 1380 bins on critical paths

The stage stopped short of its target of nine times the clock nets' capacitance (1.51 nF), because 758 of the 1,380 bins lay on or beside a path within 0.15 ns of a miss at global route and kept 80% of their free sites. The final stage filled the rest: 34,835 more decap cells of 1,122 pF.

Routing
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R12 (0549e67, built again)
     - R15
   * - Global route overflow
     - 0
     - 0
   * - Detailed route, first iteration
     - 18,866 violations
     - 19,437 violations
   * - Iterations to 0 violations
     - 8
     - 7
   * - Router CPU time, main routing
     - 3 h 54 min
     - 4 h 19 min
   * - Antenna nets after routing, rounds
     - 8, one round
     - 4, one round
   * - ECO routing rounds, first iteration
     - 97 and 311 violations, 0 after 4 iterations each
     - 145 and 275 violations, 0 after 4 and 6 iterations
   * - Wire length, final
     - 3,769,738 um
     - 3,827,007 um (+1.5%)

The router finished in fewer iterations with the decap in place, at 11% more CPU time for its main routing. Of the 57,269 um of added wire, 36,434 um lie on nets that touch a spare cell: 12,163 um on the 140 tie nets, 20,144 um on 291 scan nets into and out of the spare flops, and 4,127 um on the 72 leaf clock nets that carry spare flops (the whole of each net). The rest follows from the different placement.

Timing
------

Sign-off's figures, read from its own extraction at every corner (``build/signoff/whithorn_pkf/timing``), in nanoseconds. R11's are the record of release 1.0, which R12 matched.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Corner
     - R11/R12
     - R15
   * - Setup, ``func``
     - slow
     - +0.108
     - +0.160
   * - Hold, worst of both modes
     - slow
     - +0.024
     - +0.079
   * - Hold, worst of both modes
     - typical
     - +0.045
     - +0.060
   * - Hold, worst of both modes
     - fast
     - +0.022
     - +0.018
   * - Recovery, ``func``
     - slow
     - not in the record
     - +0.447
   * - ``clk`` register insertion
     - slow
     - 2.417 to 3.053
     - 2.397 to 3.105
   * - SRAM clock pins
     - slow
     - 1.959 to 2.220
     - 1.877 to 2.152
   * - ``axil_clk`` registers
     - slow
     - 2.783 to 2.846
     - 2.779 to 2.836

The worst setup path ends at ``u_pass2.product3_8[17]_reg/D``. The worst hold at the fast corner is a ``clk`` to ``axil_clk`` crossing, ``u_pixel_in.frame_count[29]_reg`` to ``u_regs.s_axil_rdata[29]_reg``, which carries the 350 ps of inter-clock uncertainty. It is 4 ps below R11's worst. The path's cells are all logic of the design and no spare or decap cell is on it. Why this crossing came out 4 ps lower than in R11 was not traced further.

The ECO stage's first setup repair started from -0.532 ns on 12 endpoints, led by ``u_record_engine.u_ram_hi.b_wdata_q[2]_reg/D`` (R12: -0.483 ns on 7, led by ``b_wdata_q[3]``). It resized 10 cells and reached +0.011 ns (R12: 6 cells, +0.008 ns). A session with the slow corner alone on R15's routed database before the ECO stage, with the flow's extraction, reads -0.091 ns on the same endpoint, and the split leaves carry neither its launching nor its capturing register. The ECO session, which holds both corners, reads these paths about 0.4 ns worse in R12 as in R15. The cause of that difference was not traced, and it does not come from the new cells.

Hold repair placed 1,027 delay cells, against 903 in R12. Counted by where each chain of delay cells ends, 577 sit on scan paths into a ``SCD`` pin (R12: 468), 37 of them into spare flops, and 450 on other paths (R12: 435). The added hops of the chains through the 140 spare flops account for most of the increase.

The flow's own final timing gave +0.160 ns setup at the slow corner and +0.018 ns hold at the fast corner on its extraction, equal to sign-off's.

Cells
-----

Cell counts and areas by kind from ``make base-report`` on each final database. Inverters count as logic. The kit's cells carry their own well ties, so there are no tap cells.

.. list-table::
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - Kind
     - R12 cells
     - R12 area (um\ :sup:`2`)
     - R15 cells
     - R15 area (um\ :sup:`2`)
   * - Logic
     - 53,327
     - 519,058
     - 53,327
     - 519,078
   * - Buffers
     - 10,252
     - 126,293
     - 10,271
     - 126,783
   * - Clock buffers
     - 3,666
     - 138,043
     - 3,713
     - 142,340
   * - Clock gates
     - 164
     - 5,059
     - 164
     - 5,059
   * - Flops
     - 9,639
     - 612,131
     - 9,639
     - 612,131
   * - Hold delay cells
     - 903
     - 13,107
     - 1,027
     - 14,907
   * - Tie cells
     - 1,628
     - 11,815
     - 1,628
     - 11,815
   * - Antenna diodes
     - 35
     - 191
     - 41
     - 223
   * - Spare cells
     - 0
     - 0
     - 1,400
     - 21,972
   * - Decap
     - 0
     - 0
     - 55,925
     - 631,241
   * - Fill
     - 94,181
     - 760,074
     - 37,247
     - 100,222
   * - SRAM macros
     - 8
     - 537,657
     - 8
     - 537,657

The targets report gives a placed utilization of 68.99% (1,454,309 um\ :sup:`2` of standard cells and the macros over the core), against 67.99% in R11. The spares make 0.76 points of the difference.

Decap
-----

R15's final database holds 41,402 ``sg13g2_decap_8`` and 14,523 ``sg13g2_decap_4``, 1.73 nF by the capacitances of R14 (35.47 fF and 17.92 fF from the kit's typical transistor model), in 631,241 um\ :sup:`2`: 28.9% of the rows and 21.9% of the core. Their leakage is 38.5 uW at the typical corner by the same record's Liberty figures. ``make base-report`` with sign-off's typical extraction gives 152.5 pF on the 3,405 clock nets and 1,202.2 pF on the other 76,533 nets. The decap is 11.3 times the clock nets' capacitance, and the charge-sharing estimate of the droop at a clock edge, with the decap alone, is 152.5 / (152.5 + 1,729) = 8.1%, within the 10% budget of the specification. All these figures are estimates, and no dynamic drop was analysed.

Spares
------

``make base-report`` on the final database: every row point, sampled every 20 um, lies within 250.2 um of a cluster's centre. The units' distances and the clusters within 200 um of each are in the integration notes.

Power and IR drop
-----------------

Sign-off's power at the typical corner, with the gate-level workload's activity, is 140.3 mW (R11: 136.6 mW). The decap cells draw 38.5 uW of leakage and the spare cells 0.84 mW, nearly all of it in the clock pins of the 140 spare flops. The rest of the increase lies in the larger clock tree and the hold cells, which was not split further.

.. list-table:: Static IR drop at the typical corner, fed at the 259 points of ``signoff/whithorn_pkf.power.toml``
   :header-rows: 1
   :widths: 30 35 35

   * - Rail
     - R11 (R12 equal)
     - R15
   * - ``VDD``
     - 0.19% (2.27 mV)
     - 0.40% (4.77 mV)
   * - ``VSS``
     - 0.25% (3.04 mV)
     - 0.25% (2.98 mV)

To compare the ``VDD`` figure, ``signoff run --only parasitics,power,ir`` was also run on the rebuilt R12 database. It gave 0.19% (2.27 mV) and 136.6 mW, R11's figures, with its worst point at the west edge (x 27, y 711 um). R15's worst ``VDD`` point lies in the south-east corner (x 1,996, y 91 um), east of the last ``VDD`` strap at x = 1,922.58 um, where R12 reads 1.40 mV. The two databases have the same special nets, line for line, and the same power feed points, and the cells east of that strap and below y = 250 um draw 2.05 mW in R15 against 2.00 mW in R12. The difference lies in the solver's results along single Metal1 rails. On the rail at y = 90.72 um, R15 reads 1.48 mV at x = 1,934.6 um and 4.35 mV at x = 1,941.8 um, beside a ``sg13g2_decap_8``. Over the whole block, R15 has 69 such steps of more than 0.5 mV between nodes less than 10 um apart on one rail, and R12 has 9. A continuous rail carrying these cells' currents cannot drop that much over so short a length, so the higher figure most likely comes from how the solver joins the supply pins of the decap cells to the rails, and not from the grid. This was not resolved. The figure stands as sign-off's, and it is well within the block's 1.5% share of the 3% budget.

Sign-off
--------

The whole run gave SIGNOFF PASS with 30 checks passed and four not applicable (``frozen``, ``levels``, ``faults``, and ``record``, which a recording run writes and does not compare). DRC ran all 862 KLayout rules of the deck on the GDS with decap and spare cells and found no violation, with the SRAM macros as black boxes and density not checked. Structure, equivalence and LVS passed with the spare and decap cells in the netlist, and the configuration lists the same 8 exceptions as for release 1.0.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 448 s
   PASS  slack        39 of 39 items passed, 568 s
   PASS  clocks       16 of 16 items passed, 1019 s
   PASS  mutants      2 of 2 items passed, 1108 s
   PASS  gatesim      24 of 24 items passed, 1230 s
   PASS  power        4 of 4 items passed, 1252 s
   PASS  lvs          11 of 11 items passed, 1804 s
   PASS  ir           2 of 2 items passed, 1880 s
   PASS  routing      6 of 6 items passed, 2192 s
   PASS  drc          3 of 3 items passed, 5074 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS whithorn_pkf: 30 passed; not applicable: frozen, levels, faults, record

   RESET CHECK PASS                          (RTL, synth.v, final.v)
   SCAN CHECK PASS                           (24 chains, 71 to 423 flops, the 140 spare flops included)
   TARGETS PASS at the slow corner
   TARGETS PASS at the fast corner

The whole run took 87 minutes with 14 jobs, and DRC, the last check, ended 85 minutes in. The recorded figures: setup +0.160 ns, hold +0.018 ns, 140.25 mW, cell area 1.454 mm\ :sup:`2`, 3.83 m of wire, 58,848 timed endpoints, 8 exceptions. ``make views-readback`` on R15's views agrees with the block's own timing on every input arc and gives every clock-to-output 22 to 25 ps later at the slow corner and 9 to 11 ps later at the fast one, as for release 1.0.
