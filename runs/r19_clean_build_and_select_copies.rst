R19 Clean build of both releases, and copies of the adder's selects
===================================================================

R19 runs one ``make signoff`` from a clean checkout on a new machine, which rebuilds release 1.1 and signs it off and runs the ECO of release 1.2 and its sign-off, and then finds and fixes the causes of the ECO's misses in the stage. All runs use ``THREADS=12`` unless the text says otherwise. Release 1.2 is not signed off at the end of R19.

Clean ``make signoff`` at cdf4723
---------------------------------

``THREADS=12 make signoff`` ran from a clean clone of cdf4723 with an empty build folder from 20:28 to 23:14 (2 h 46 min), without a stop. The ECO stage in it is that of da05dce; cdf4723 adds only the logging of each repair round.

Release 1.1:

- The flow to ``final.odb`` took 47 minutes, the whole sign-off run 44 minutes (DRC 40 minutes of it, run beside the ECO stage).
- ``signoff run signoff/whithorn_pkf.toml``: SIGNOFF PASS, 31 checks passed; frozen, levels and faults not applicable; the record check 17 of 17.
- Every figure of ``runs/signoff.csv`` (R15) came out equal: setup +0.160168 ns, hold +0.017651 ns, cell area 1,454,308.7 um2, wire 3,827,007.9 um, power 140.253 mW, 58,848 timed and 19,282 excepted endpoints, 8 exceptions. The static drop is 0.3975% (4.77 mV), as in R15.
- Own checks on the same netlists and database: the four-state reset simulation passes on the RTL, the synthesised and the final netlist; the scan shift passes on all 24 chains; the targets report passes at both corners.

This is the uninterrupted clean build of release 1.1 that its release record lacked.

Release 1.2 (ECO try f, the stage of da05dce): the stage ran 60 minutes (routed -4.150 / -0.135 ns setup / hold; repair rounds 1 to 3: -1.238 / +0.024, -0.835 / +0.017 and -0.509 / +0.007 ns on the session's extraction). ``signoff run signoff/whithorn_pkf_eco.toml``: SIGNOFF FAIL, 22 checks passed; failed frozen, grid, routing, ir, drc, lvs, slack, clocks, rebuilt and record. The own checks passed on the ECO's netlists and database (reset, scan on 24 chains, targets at both corners). What each failure showed:

- slack: setup -0.509 ns at the slow corner, ``use_read_reg`` to ``carry_low_reg``, 24 endpoints. This equals the session's figure after round 3: the stage's extraction now reads as sign-off does.
- routing, lvs, grid, ir, drc: one ``VDD`` to ``VSS`` short on Metal1 (1,260.96, 423.36 um), 97 supply pins cut off from the grid, and NWell and pSD errors (NW.a, NW.c to NW.f, pSD.a, c, d, f, g) at the same places. The legalisation step of a repair round puts back, at its old place and size, a resized cell that found no site within 20 um, but kept the orientation that the legaliser had given it elsewhere (``_154255_``, R0 at 1,778.4 / 767.34 um in the start database, MX at the same place after the ECO): its rails then met the row's the wrong way round.
- clocks: clock slew of up to 222 ps at the typical corner against 150 ps on 30 pins. The leaves of the record engine's gated trees have their buffers north of ``u_ram_hi``; the patch's copies of registers south of it joined their twins' leaves there, and one new leaf drove ten pins across the macro.
- frozen, rebuilt, record: the committed ``[frozen]`` table and the missing ``views/eco/`` belong to the ECO's result, and are written from it once it passes.

Why the extraction read worse than repair
-----------------------------------------

Try f's databases of round 1 were timed again, in sessions of their own, with the stage's slow-corner models:

.. list-table::
   :header-rows: 1
   :widths: 55 20

   * - Database and wires
     - Worst setup slack
   * - as repaired, before legalisation: repair's own view (extraction, and estimates on the nets it changed)
     - +0.214 ns
   * - as repaired, every net estimated from placement
     - +0.108 ns
   * - legalised and routed, every net estimated
     - -0.314 ns
   * - legalised and routed, extracted, three corners loaded
     - -1.238 ns
   * - legalised and routed, extracted, the slow corner alone
     - -1.238 ns

So 0.42 ns went to legalisation, and 0.92 ns lay between the estimate and the extraction of the same places; loading three corners changed nothing. On the extracted worst path, ``use_previous_second_clone1_reg`` at (1,527, 422) um drove loads at y = 777 and 796 um, north of ``u_ram_hi`` (y 473 to 610 um), and the router took the net round the macro: 0.233 pF, 1.403 ns in the register and 0.997 ns in the next buffer. The copies' loads had been grouped by halving the longer side of their spread, which cut the 800 x 400 um spread into strips across both rows.

Placement of the copied cones
-----------------------------

Before any routing, the placed database of each variant was timed with placement estimates at the slow corner, in a session of its own (worst ``clk`` setup slack, before repair; these are estimates):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Variant
     - Worst slack
   * - try f's stage: centres of neighbours, then the legaliser (293 of 700 cells moved over 20 um)
     - -3.282 ns
   * - the same places before the legaliser (cells overlap)
     - -2.33 ns
   * - decap taken out within 80 um instead of 25 um
     - -3.250 ns
   * - cells of release 1.1 within 15 um free to give way (1,177 of them moved, up to 135 um)
     - -3.543 ns
   * - the analytic placer on the new cells, every other cell fixed, density 0.85
     - not timed: the new cells moved 997 um at the median

The rows beside the record SRAMs are 93 to 98% full of cells of release 1.1 with the decap taken out (40 um bins), so the placer's overflow stayed at 0.66 and it spread the new cells over the die. Neither the wider room nor the freed neighbours helped, and both were dropped. The worst path of try f's placement launched from ``use_older_second_reg`` (the patch's select, 64 loads, no buffer yet) at 3.017 ns of clock latency, and ended at ``carry_low_reg``, whose clock comes through the record engine's carry gate at 2.494 ns: the register tree reaches the selects about 0.3 to 0.5 ns after the gated trees reach the adder's results.

Changes of 500d96a
------------------

- All nine select registers of the adder (``use_read``, ``use_previous_first``/``second``, ``use_older_first``/``second``, ``add_flush_first``/``second``, ``add_sum_first``/``second``) are copied, their buffer trees removed, inverters included (the loads that took a select inverted get an inverter of their own beside the group's copy).
- Loads are split first into bands where their rows lie more than 100 um apart, then into groups of up to 16 in each band.
- The copies and the patch's two selects take new leaves on a net of their tree that reaches them, with a leaf's delay, up to 0.35 ns before the capture register's clock, where such a net's driver lies within 150 um; the others go to leaves as before.
- A new register joins its twin's leaf only within 60 um of the leaf's driver.
- A resized cell put back by the legalisation step keeps its orientation.
- Registers keep their size during repair, so that their clock leaves are not routed again.
- Up to five repair rounds.

Try g, with the first three changes only, routed at -5.403 / -0.087 ns (the copies' data inputs not yet buffered), and round 1 ended at +0.264 ns on repair's view and -0.439 / +0.030 ns on the extraction (try f: -1.238 ns). Its worst path then ran from ``add_flush_first_reg``'s own group through ``_144847_``, a gate of release 1.1 that repair had resized and whose output net to the copied logic the extraction gave 0.155 pF. Try g was stopped in round 2 for try h.

Try h, at 500d96a, stopped in repair round 1 with ``[ERROR RSZ-3006] Failed to insert buffer before loads``: the registers that repair was to keep at their size were marked dont_touch, and repair_design then could not put a buffer in front of ``u_record_engine.flush_stage[1]_reg/D``. Commit 2e7abce keeps them at their size by barring their masters instead.

Try i, at 2e7abce
-----------------

The stage ran 62 minutes from a copy of the clean run's ``edits.tcl`` and ``synth.v`` (both byte-identical to those that ``make eco`` wrote again afterwards) on the clean run's release 1.1 database:

- 33 copies of the nine selects (four of each, but two of ``add_flush_first`` and three of ``add_flush_second``), six inverters for the 24 loads that took a select inverted, and 85 buffers, inverters and diodes of the selects' trees removed.
- 10 early leaves on ``delaynet_*`` and ``clknet_*`` nets of the ``clk`` tree, 23 to 147 um from their drivers; 10 registers found no such net within 150 um and went to leaves as before; 13 new leaves below; 165 registers put into the scan chains.
- Routed: -5.089 / -0.072 ns (the copies' data inputs not yet buffered).
- Repair rounds 1 to 5, as repaired and then extracted: +0.299 / -0.424, +0.208 / -0.237, +0.296 / -0.113, +0.202 / -0.005, +0.202 / -0.012 ns of setup; hold +0.030 ns after each. In rounds 2 to 5 four resized cells found no site within 20 um and were put back at their old size.

On round 1's database the estimate and the extraction of the same places now agree (-0.434 against -0.466 ns), so the gap that remains lies in legalisation.

``make eco`` then wrote the GDS and the picture (``runs/layout_r19.png``), ``make eco-frozen`` the ``[frozen]`` table (505 cells removed, 1,791 decap removed, 7 moved), ``make eco-views`` the views, and ``signoff run signoff/whithorn_pkf_eco.toml -j 13``: SIGNOFF FAIL, 29 checks passed; failed slack, clocks and record. Passed among them: equiv, rtl, lvs, drc (0 over every rule), routing, grid, ir (0.40%), frozen (placement, clock tree, ports, pins, pin order, outline), rebuilt (the LEF byte-identical to release 1.1's), electrical, gatesim, structure and goals. The own checks on the ECO's netlists and database pass (reset on the RTL and both netlists, scan shift on 24 chains, targets at both corners). Figures: cells added 986, removed 505, resized 7, moved 7, nets rerouted 2,801; wire 4,011,519 um; 9,771 registers; power 140.92 mW; frame rate 2,098.1 Hz, latency 1,054.

What failed:

- setup -0.227 ns at the slow corner, ``use_previous_first_clone3_reg`` to ``carry_low_reg``, 3 endpoints;
- hold -0.049, -0.096 and -0.132 ns at the slow, typical and fast corners in both modes, ``older_first[12]_reg`` to the scan input of ``u_ram_lo.b_wdata_q[12]_reg``, 4 endpoints at the fast corner;
- clock slew 216 ps at the typical corner on ``use_read_clone3_reg/CLK``, 13 pins over 150 ps: the legaliser moved copies up to 300 um from the early leaf that was chosen at their first places;
- record: no row for the ECO in ``runs/signoff.csv`` yet (the ``--record`` run comes after a pass).

The stage's own last reading was -0.012 / +0.030 ns. A new session on the final database with the stage's own three extractions reads -0.2266 / -0.132 ns, and one with sign-off's slow extraction alone -0.2266 / -0.049 ns, as sign-off does. In the stage's session, ``report_checks -through use_previous_first_clone3_reg/Q`` finds no path at all once the clock edits are made (a place-only run, estimated wires), while a new session on the database written at that point finds the path at +0.23 ns: the stage's timer does not clock the registers behind the leaves that the session itself inserted, so repair never saw their paths. Reading the SDC again did not change that, and ``sta::network_changed`` followed by reading the SDC stops on the reference-pin input delays. In try f, whose new leaves drove only registers far from the worst paths, the stage and sign-off read the same -0.509 ns.

Open after R19
--------------

- The stage must time the registers behind its own new leaves. The last commit of R19 splits it into a placement session (``eco/functional.tcl``, which writes ``eco_placed.odb`` and the nets' signatures from before the edits) and a routing and repair session (``eco/route.tcl``). A run of it with ``THREADS=8`` (ea99a01's placement, 5666ec2's split) routed the 1,572 changed nets in the new session with no router stop, read -4.761 / -0.119 ns at the routed measure (the copies' data inputs not yet buffered) and +0.444 / +0.030 ns after round 1's repair on its own view; it was cut off in round 1's routing when R19 ended, so its extraction and sign-off were not seen.
- The changes of ea99a01 (legalisation before the clocks are chosen, a repair margin of 0.5 ns) have run only as far as placement.
- Release 1.2 is not signed off; its views, ``[frozen]`` table, ``[[goal]]`` entries for the ECO's figures, record, release run and tag wait for a passing ECO.
Sign-off's own output lines are in `runs/r19_signoff_excerpts.txt`.
