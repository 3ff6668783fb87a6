R32 to R34: slew and capacitance with the SRAM antenna protection
=================================================================

R29's layout carried the SRAM antenna protection and passed the strict antenna count, but sign-off's ``electrical`` failed at the slow corner in ``func`` and ``scan_shift`` on two SRAM pins (``runs/r27_macro_antenna_diodes.rst``):

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_row_store.u_ram5.u_macro/A_ADDR[7] 0.5998 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_record_engine.u_ram_lo.u_macro/A_DOUT[23] 68.57 fF (at most 64)

The cause
---------

R29's final database and the flow's final extraction were read in one OpenROAD session (``report_check_types``, ``report_net``), which gives both misses as sign-off does:

.. code-block:: text

   net u_record_engine.u_ram_lo.a_dout[23]: 0.063 pF of wire, 0.006 pF of pins
     u_record_engine.u_ram_lo.a_rdata_q[23]_reg/D  45 um from the pin, the one gate on the net
     macro_diode_145, macro_diode_821, macro_diode_892  103, 112 and 153 um from that gate
   net u_row_store.u_ram5.a_addr_q[7]: 0.051 pF of wire, 0.019 pF of pins, driven by an sg13g2_sdfrbpq_1
     macro_diode_782, macro_diode_869, macro_diode_939  101 to 103 um from the pin A_ADDR[7]

Each net needs one diode and carried three. The route stage had placed one beside the target, and the legalizer moved it just beyond the 100 um reach, because the rows near these pins were full. Each of the ECO stage's two rounds then found the target unprotected and added another, which the legalizer moved as far or farther. The three wires give most of each net's capacitance. The ECO stage's only ``repair_design`` ran before both rounds' diodes, and it could not have seen their wires either: a diode that the procedure connects in the database adds only its pin to the net's parasitics, as the same session showed by connecting one more diode about 200 um away: the net gained the diode's 1.1 fF of pin, and its wire capacitance stayed the extraction's.

R31's ``repair_design`` on a third extraction stopped with RSZ-0074. After the first ``global_route -end_incremental`` with repairs in it, the session estimated changed nets on the incremental router's routes, which lacked the pins that the edit had moved (EST-0026 in R31's second round), and ``repair_design`` could not build a tree from such a route. Before that, in the first round, the session had no estimate at all (EST-0027), so the setup repair timed its new buffers' nets without wire.

The mend (cf3a963)
------------------

- ``macro_diodes`` (``flow/diodes.tcl``) puts a new diode on the free site nearest to its place, just outside the halo below an input's pin or beside a load, and a decap cell on that site gives way. Where no site lies within the 100 um reach, the nearest beyond serves. Each diode records its target pin in a database property, and a target keeps that diode while both stay on one net, so later rounds no longer add a second diode beside one that lies beyond reach. A macro diode that protects no target is removed, and its net's wire is destroyed so that the router lays the net again without the stub.
- The ECO stage sets the placement estimate before each extraction is read. The extraction replaces it on every routed net, and nets that repair changes are estimated on Steiner trees. ``repair_design`` then builds no tree from the incremental router's routes.
- The ECO stage ends with ``repair_design`` (15% margins) on the extraction of the routed layout, after everything that adds load: hold cells, delay cells, diodes and the second round. The diodes that its buffers need follow, the changed nets are routed and extracted, and the loop repeats until repair changes no cell (at most four rounds). The stage then prints every pin over its Liberty limit on the last extraction.

A session on R29's ``eco.odb`` ran the new closing step before the run: ``repair_design`` inserted 5 buffers in 5 nets without RSZ-0074, ``macro_diodes`` added 70 diodes (65 of them beyond reach, on the nearest site) and removed 211 that protected no target, and no pin read over its limit afterwards on the estimate, before any routing.

The run
-------

R32 (cf3a963, ``THREADS=12``) took R29's stages up to the clock tree, whose inputs are unchanged, and ran the route stage, the detailed route with the ECO stage, the final stage and the GDS (44 minutes in all).

.. code-block:: text

   route stage   diodes: 1952 macro inputs and driven gates, 1153 protected already, 799 diodes added
                 (59 beyond reach, 0 left to the legalizer, 0 decap cells replaced), 0 unused diodes removed
   ECO, round 1  16 leaf clock nets split by 29 buffers; repair_design 4 buffers in 5 nets;
                 setup -0.330 to +0.151 ns (6 buffers, 2 resized, 1 pin swap); 14 hold buffers
                 diodes: 1952 macro inputs and driven gates, 1952 protected already, 0 diodes added
                 eco: 52 nets changed
                 eco: 0.151 ns setup slack once routed
   closing step  repair_design: 1 slew violation found at the margin, no cell changed
                 eco: electrical round 1, 0 cells added, removed or resized
                 no pin over its slew or capacitance limit on the last extraction
   final report  setup +0.151 ns (slow), hold +0.031 ns (fast)

The route stage's diodes all stayed where they were placed, so the ECO stage added none, and its routed setup slack equalled what its repair had left (+0.151 ns). In R28 to R31 the same round lost 0.35 to 0.43 ns once routed. Those rounds had timed their new nets without wire, which fits the loss, but no run isolated that one change. The second round did not run. R32 has 799 macro diodes and 830 ``sg13g2_antennanp`` with the router's own (R29: 940 and 970). Of the 1,696 SRAM inputs, 1,183 have a tie as their nearest protection and 513 a diode; the nearest protection is a median of 56.2 um from the pin and 145.6 um at most. 59 diodes stand beyond the 100 um reach, on the nearest free site: 55 for inputs of ``u_record_engine.u_ram_lo`` and one for a gate that it drives, whose pins face the crowded record channel, and 3 for inputs of ``u_row_store.u_ram3``.

R32's views and sign-off
------------------------

``signoff run --only parasitics`` and ``make views`` on R32's build gave the LEF byte for byte and new Liberty views, committed with ``make views-update`` at 2a847ea, where ``signoff/pending`` was removed. ``THREADS=12 make signoff SIGNOFF_ARGS=--record`` at 2a847ea on R32's build then passed ``electrical`` (19 of 19) and ``slack`` (42 of 42), but failed ``routing``:

.. code-block:: text

   FAIL  routing      5 of 9 items passed, 825 s
           fail rules/Metal_Spacing/Metal2: 17 ... _057496_ at 221.280 862.868 um ...
           fail rules/Min_Area/Metal2: 16550 ...
           fail rules/Min_Area/Metal3: 1991 ...
           fail rules/Min_Area/Metal4: 708 ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Its setup, hold, slew and capacitance reports at the slow and fast corners are R33's byte for byte. The ECO stage had written its database after the closing step's extraction, which had taken the router's min-area patches off every wire. In R29 the last routing came after the last extraction. The run was stopped before its DRC. The strict antenna count passed R32's GDS with no item (1,040 s on 6 threads).

R33: the database written after routing (ba889e3)
-------------------------------------------------

``finish_edit`` now writes ``eco.odb`` once its routing and antenna rounds are done, and the stage stops if it reaches its end without a database written. Nothing changes the layout after the last routing: the closing step's last round, which changed no cell, only extracts and repairs nothing. R33 (ba889e3, ``THREADS=12`` from R32's ``route.odb``) repeated R32's stage line for line (the same counts, +0.151 ns once routed, no cell changed in the closing step) and gave the same final report. Its Liberty views, rebuilt from sign-off's extraction, are R32's byte for byte.

Sign-off of R33
---------------

``THREADS=12 make signoff SIGNOFF_ARGS=--record`` at ba889e3 on R33's build ran sign-off's extraction, the views, ``signoff run`` and the own checks, and renewed ``runs/signoff.csv`` (``runs/r33_signoff_excerpts.txt``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 228 s
   PASS  slack        42 of 42 items passed, 241 s
   PASS  routing      6 of 6 items passed, 870 s
   PASS  lvs          11 of 11 items passed, 900 s
   PASS  ir           2 of 2 items passed, 998 s
   PASS  drc          3 of 3 items passed, 2208 s
   SIGNOFF PASS whithorn_pkf: 30 passed; not applicable: frozen, levels, faults, record

   slew/func/slow_1p08V_125C: 0 pins over; worst u_record_engine.u_ram_hi.u_macro/B_DIN[29] 0.5115 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C: 0 pins over; worst u_row_store.u_ram5.u_macro/A_DOUT[14] 48.28 fF (at most 64)

The reset check on the RTL and both netlists, the scan shift through all 24 chains, the targets report at both corners and the strict antenna count (0 items; 1,333 s on 12 threads in ``make signoff``, and 1,314 s on 6 threads in a run of its own on the same GDS) passed. The whole command took 70 minutes. R29's two nets, read with sign-off's slow extraction in an OpenROAD session, now carry one diode each: ``u_row_store.u_ram5.a_addr_q[7]`` 50.3 fF in all (R29: 70), and ``u_record_engine.u_ram_lo.a_dout[23]`` 34.1 fF (R29: 68.6).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R29
     - R32
     - R33
   * - Macro diodes (route stage, ECO stage)
     - 799, 141
     - 799, 0
     - 799, 0
   * - ``sg13g2_antennanp`` in all
     - 970
     - 830
     - 830
   * - Setup at the slow corner, ECO round 1 repaired, then routed
     - +0.150, -0.204 ns
     - +0.151, +0.151 ns
     - +0.151, +0.151 ns
   * - Setup at the slow corner, sign-off
     - +0.128 ns
     - +0.151 ns
     - +0.151 ns
   * - Hold at the fast corner, sign-off
     - +0.031 ns
     - +0.031 ns
     - +0.031 ns
   * - Worst slew and capacitance against the limit, slow corner
     - 0.5998 of 0.5952 ns, 68.57 of 64 fF
     - 0.5115 of 0.5952 ns, 48.28 of 64 fF
     - 0.5115 of 0.5952 ns, 48.28 of 64 fF
   * - Sign-off routing check
     - passed
     - 19,266 min-area and spacing faults
     - passed
   * - Strict antenna count
     - 0 items
     - 0 items
     - 0 items
   * - Cell area, sign-off
     - 1,490,713 um\ :sup:`2`
     - not recorded
     - 1,489,951 um\ :sup:`2`
   * - Power at the typical corner
     - 141.55 mW
     - not recorded
     - 141.53 mW

R34: a clean build of ba889e3
-----------------------------

``THREADS=12 make final`` at ba889e3 in an empty folder (R34, 88 minutes beside other runs) gave R33's ``synth.v``, ``route.odb``, ``final.def`` and ``final.v`` byte for byte, and the same final report (+0.151 ns slow, +0.031 ns fast). Its ``final.gds`` differs from R33's in 1,914 bytes, all in the time stamps of the library and cell records. CI (``.ci/run``) passed on a clean clone of ba889e3 with an empty HOME in 14 min 55 s.

Not done: ``make signoff`` ran on R33's build, not from an empty folder in one command; no release run followed, and no run isolated which change removed the ECO stage's setup loss once routed.
