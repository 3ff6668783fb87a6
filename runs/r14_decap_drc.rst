R14 Decap cells in the final fill against the Metal1 rules
==========================================================

The final stage fills the rows with ``sg13g2_fill_*`` alone, on the grounds that the kit's decap cells break M1.b next to routed wires. No run had shown that. R14 filled R12's ECO database (release 1.0, commit 0549e67) with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` ahead of the plain fill and checked the streamed layout with the kit's Metal1 rules. The same database with plain fill alone is the control. Neither layout has a Metal1 violation, so the reason given for leaving the decap cells out does not hold on this database.

Run
---

Each layout was made in its own OpenROAD session from ``flow/open.tcl`` with 4 threads and an output folder outside the build, on R12's ``eco.odb``. The control's DEF is identical to R12's ``final.def`` (same SHA-256).

.. code-block:: tcl

   read_db eco.odb
   filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
   global_connect
   check_supplies
   check_placement -verbose
   write_def decap.def

The GDS was streamed with ``$PYTHON_EXE flow/gds.py decap.def decap.gds``, as the flow streams it, and checked with the kit's deck on its Metal1 table (M1.a, M1.b, M1.e, M1.f, M1.g and M1.i). A table run leaves out the off-grid, angle, density and extra decks. ``--density_thr`` also sets the thread count of a table run, and without it the deck is handed no valid count.

.. code-block:: text

   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=decap.gds \
       --topcell=whithorn_pkf --table=metal1 --mp=1 --density_thr=4 --run_mode=deep --run_dir=drc_decap

   [INFO DPL-0001] Placed 87383 filler instances.
   tables selected: metal1
   KLayout will use 4 thread(s) in tiling mode.
   metal1_drw has 4884328 polygons
   KLayout DRC run for tables 'metal1' completed in 313.15 seconds
   --- KLayout DRC Check Passed: No DRC violations detected in the layout. ---

.. list-table:: R12's ECO database, KLayout 0.30.8, Metal1 table
   :header-rows: 1

   * - Figure
     - Plain fill (control, as R12)
     - Decap cells, then plain fill
   * - ``sg13g2_decap_8`` / ``sg13g2_decap_4``
     - 0 / 0
     - 3,399 / 12,519
   * - ``sg13g2_fill_8`` / ``_4`` / ``_2`` / ``_1``
     - 36,683 / 15,918 / 20,196 / 21,384
     - 36,683 / 0 / 16,797 / 17,985
   * - Metal1 drawing polygons
     - 4,894,525
     - 4,884,328
   * - M1.a, M1.e, M1.f, M1.g, M1.i
     - 0
     - 0
   * - M1.b
     - 0
     - 0
   * - Deck run time
     - 284 s
     - 313 s

Cause
-----

The router never puts a Metal1 wire over an empty site. Signals route on Metal2 to Metal5, and the only Metal1 that routing adds is the landing pad of a Via1 on a cell pin (261,934 pads, 119,017 ``Via1_XY`` and 142,917 ``Via1_YY``, each 0.29 x 0.21 um). Measured on the streamed layout against the outlines of the cells placed before fill, no pad reaches outside its cell, so every site that the fill later takes was free of routed Metal1.

The decap cells have no obstruction in the LEF. Their VDD and VSS pins are combs, the rails with fingers that reach into the cell, and the kit's GDS draws exactly these shapes. The fingers of ``sg13g2_decap_4`` come within 0.13 um of both sides of the cell, and those of ``sg13g2_decap_8`` within 0.175 um (west) and 0.155 um (east). The plain fill cells carry the rails alone. On the decap layout no Via1 pad lies within 0.40 um of any of the 70,470 placed fingers. The nearest Metal1 of a neighbouring cell is 0.235 um from a finger, against the 0.18 um of M1.b, for example:

.. code-block:: text

   0.235 um  finger edge x 1778.750, y 1334.560 to 1335.275  neighbour edge x 1778.985, y 1334.745 to 1335.300
   0.235 um  finger edge x 1543.070, y 1198.480 to 1199.195  neighbour edge x 1543.305, y 1198.665 to 1199.220
   0.235 um  finger edge x 1558.430, y 1145.560 to 1146.275  neighbour edge x 1558.665, y 1145.745 to 1146.300

The routed Metal1 that comes nearest a decap cell is a pad 0.185 um from a rail (for example, the pad at x 164.055 to 164.265 um whose lower edge is at y 918.945 um, above the rail edge at y 918.760 um). The grid draws the same rail there, so 199 pads lie 0.180 to 0.185 um from rail Metal1 in both layouts alike.

The deck does find the fault that the final stage's comment describes. A probe layout of ``sg13g2_decap_4`` with a Via1 pad 0.10, 0.15 and 0.185 um west of its western VDD finger, checked with the same command, gives two M1.b markers and leaves the 0.185 um case clean:

.. code-block:: text

   Violated rules are : {'M1.b'}
   edge-pair: (0.13,2.55;0.13,3.06)|(0.03,2.91;0.03,2.7)
   edge-pair: (10.13,2.601;10.13,3.009)|(9.98,2.91;9.98,2.7)

Fix
---

The comment in the final stage is wrong for this flow, and the decap cells can go ahead of the plain fill in its ``filler_placement``, as in R14. Moving them before detailed routing is not needed while signals keep off Metal1. It would become the safe order if Metal1 were ever opened to routing, because the router would then see the fingers. Before the final stage takes the decap cells, ``write_verilog -remove_cells`` must list them too (or the netlist must keep them for LVS), and the layout needs the whole DRC deck, LVS and sign-off. No flow script was changed in R14.

Decap capacitance and leakage
-----------------------------

The figures are estimates from the kit's typical model. ngspice-45 ran with the kit's ngspice initialisation file (PSP 103 through OSDI), ``.lib cornerMOSlv.lib mos_tt`` (which includes ``sg13g2_moslv_mod.lib``), and the cells from the kit's standard-cell SPICE netlist, at 25 °C with VDD at 1.2 V on VSS. The small-signal capacitance is the imaginary part of the supply current at 1, 10 and 100 MHz over 2πf, equal at all three. The charge was taken by ramping the supply from 0 to 1.2 V in 1 ns and integrating its current. Cell areas are from the LEF (1.92 x 3.78 um and 3.36 x 3.78 um).

.. list-table:: Typical corner, 1.2 V, 25 °C
   :header-rows: 1

   * - Figure
     - ``sg13g2_decap_4``
     - ``sg13g2_decap_8``
   * - Area
     - 7.2576 um²
     - 12.7008 um²
   * - Small-signal C at 1.2 V
     - 17.92 fF
     - 35.47 fF
   * - Per area
     - 2.47 fF/um²
     - 2.79 fF/um²
   * - Charge from 0 to 1.2 V (mean C)
     - 16.26 fC (13.55 fF)
     - 32.08 fC (26.73 fF)
   * - Leakage, kit's and platform's typical Liberty (``cell_leakage_power``)
     - 395.59 pW
     - 791.198 pW
   * - Leakage, ngspice DC at 1.2 V
     - 329.67 pA (395.60 pW)
     - 668.91 pA (802.69 pW)

.. code-block:: text

   leak4 = 3.296658e-10
   leak8 = 6.689110e-10
   1.000000e+06    1.792089e-14     (decap_4, -Im(I)/2 pi f)
   1.000000e+06    3.547478e-14     (decap_8)
   charge4 = 1.62581e-14 from= 0.00000e+00 to= 1.00000e-09

The capacitance is mostly that of the two gates in inversion. It falls to 4.25 and 8.13 fF at 0 V, reaches 16.8 and 33.2 fF at 0.6 V and changes by less than 0.3% between 1.08 and 1.32 V. The kit's and the platform's typical Liberty give the same leakage for both cells. The ngspice current matches the Liberty for ``sg13g2_decap_4`` and lies 1.5% above it for ``sg13g2_decap_8``.

For scale, the typical Liberty (kit's and platform's alike) gives 2.938 fF for the CLK pin of ``sg13g2_sdfrbpq_1`` and 17.05 fF for the A pin of ``sg13g2_buf_16``. One ``sg13g2_decap_4`` therefore matches about six scan-flop clock pins or one ``buf_16`` input. R14's fill holds 15,918 decap cells over 134,028 um², about 345 pF between the rails at 1.2 V, with 7.6 uW of leakage by the Liberty.

Not checked
-----------

- Only the Metal1 table ran. The extra deck's M1.c, M1.c1 and M1.d, the density rules M1.j and M1.k, and every other table were not run on the decap layout.
- LVS, timing, power, IR drop and sign-off were not run with the decap cells. The effect of the decap cells on supply noise was not measured.
- The capacitance and leakage are typical-corner estimates from the cell netlist, without the cell's layout parasitics or the series resistance of its wiring. No other corner was simulated.
