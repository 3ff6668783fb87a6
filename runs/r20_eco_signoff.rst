R20 The ECO of release 1.2 in two sessions, and its clock slew
==============================================================

R20 runs the ECO stage as split into a placement session and a routing and repair session (5666ec2), reads its sign-off, and fixes the one check that failed. All runs use ``THREADS=12`` and start from the release 1.1 database of R19's clean build (whose figures equal R15's), with the ECO's synthesis and cones of that build (``synth.v`` and ``edits.tcl``, which ``make eco`` writes again byte for byte).

Try j, at 4871ab1
-----------------

The stage ran 38 minutes: placement 2.9 minutes, then the routing session.

- Placement: 688 cells added and 84 inputs reconnected, 420 dead cells removed; the nine selects copied 33 times with 85 cells of their trees removed; 727 new cells legalised, 308 of them moved over 20 um (the farthest 313 um); 11 early leaves, 20 new leaves, 165 registers put into the scan chains.
- Routed: -4.761 / -0.119 ns of setup / hold (the copies' data inputs not yet buffered).
- Repair rounds, as repaired and then extracted: round 1 +0.444 / -0.650 ns, round 2 +0.410 / -0.076 ns, round 3 +0.505 / +0.069 ns of setup; hold +0.030 ns after each. The stage stopped after round 3 with both slacks positive and added 313 cells in repair.

The stage's timer now sees every path: a new session on round 1's database with the stage's three extractions read -0.650 / +0.030 ns, as the stage did, and its worst path ran from ``use_previous_first_clone3_reg``, which the legaliser had taken 283 um north, across ``u_ram_lo``, from the 13 loads of its group in the channel (Q 0.178 pF, 0.990 ns). Repair mended it in rounds 2 and 3.

``signoff run signoff/whithorn_pkf_eco.toml -j 13`` on try j: SIGNOFF FAIL, 30 checks passed; failed clocks and record; levels and faults not applicable. Passed among them: slack at every corner in both modes (setup +0.069 ns, hold +0.030 ns, the stage's own figures to the picosecond), corners, electrical, equiv, rtl, frozen, rebuilt (the LEF byte-identical), routing, antenna, grid, ir (0.3975%), lvs, drc (0 over every rule, 40 minutes), gatesim, power (140.81 mW) and goals. The own checks passed on the ECO's netlists and database. Figures: cells added 1,050, removed 505, resized 9, moved 9, nets rerouted 2,915; wire 3,974,694 um; 9,771 registers.

What failed:

- clocks: clock slew at the typical corner 187.97 ps against 150 ps on ``u_record_engine.previous_second[37]_reg/CLK``, 11 of 9,944 pins over, in both modes;
- record: no row for the ECO in ``runs/signoff.csv`` yet.

Why the clock slew rose
-----------------------

The 11 pins lie on three leaves of the record engine's gated trees whose buffers stand in the channel (y about 635 um) and whose registers stand south of ``u_ram_hi`` (y about 380 to 440 um), so that each leaf crosses the macro. With sign-off's typical extraction of each database:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Leaf
     - Release 1.1
     - Try j
     - Change
   * - ``clknet_4_1__leaf_u_record_engine.previous_second_clk``
     - 138 ps
     - 188 ps
     - rerouted round the macro, 63 to 101 lines of wiring in the DEF, for a new register beside its buffer (``older_second[15]``)
   * - ``clknet_3_2__leaf_u_record_engine.carry_clk``
     - 140 ps, 0.176 pF of wire
     - 159 ps, 0.200 pF
     - wiring unchanged; coupling to the patch's new wires beside it
   * - ``clknet_4_2__leaf_u_record_engine.sum_second_clk``
     - 122 ps, 0.178 pF
     - 152 ps, 0.212 pF
     - wiring unchanged; coupling as above

The stage had not seen them: its clock slew was not checked, and its typical extraction was 1/1.12 of sign-off's. ``eco/extract.tcl`` scaled each corner relative to the one before, but ``adjust_rc`` scales the extracted values, so the typical corner, second in the list, got the slow corner's factor inverted (0.1825 pF on the first leaf, against 0.2044 pF in sign-off's typical SPEF, 0.2044 / 1.12 = 0.1825). The slow and fast extractions were right, which is why setup and hold agreed.

Changes of 5cd7a91 and a877230
------------------------------

- ``eco/extract.tcl`` gives each corner its own scale.
- After each routing, ``eco/clock_slew.tcl`` reads the clock slew of every register, clock-gate and macro clock pin at the typical corner, in a session that holds that corner alone, on the routed database and its typical extraction. Run on try j's database with sign-off's typical SPEF it found the same 11 pins over 150 ps, the worst at 187.974 ps.
- A leaf with a pin over 140 ps is split: its slow pins, and its other pins within 60 um of one of them, go behind a new buffer of the leaf's master at their centre, on the leaf. The split is legalised, routed and extracted before the round's repair (a repair on the extraction from before the split stopped on the changed nets, EST-0104).
- A leaf whose pins lie more than 250 um from its driver takes no new register, since the router then takes the whole leaf again.
- ``eco/frozen.py`` lists the registers of release 1.1 that the ECO puts on another clock net.

Try k, at 5cd7a91 and a877230
-----------------------------

The first run of 5cd7a91 stopped in round 1 with ``[ERROR EST-0104] inconsistent parasitics state``: repair ran on the extraction from before the split, and the split's nets had none. Commit a877230 routes and extracts the split first. Try k, at a877230:

- Placement as in try j, but for 21 new leaves (one more, as a register no longer joins a leaf that spans over 250 um).
- Routed: -4.658 / -0.100 ns. With the typical extraction now at its own scale, 22 of 10,124 clock pins read over 140 ps, the worst 158.2 ps; six leaves were split (the three of try j, one more of ``previous_first_clk`` south of ``u_ram_hi`` and two of the update gate), legalised (one split buffer moved 66.7 um) and routed. The routing of the 12 changed nets took 27 minutes, since the antenna repair rounds could not clear one scan-enable net (``net19247``, from the first routing) in three tries.
- After the split one pin read 141.5 ps (``previous_second[34]``, on the leaf split before); it was split in round 2, and from then on no clock pin read over 140 ps.
- Repair rounds, as repaired and then extracted: +0.439 / -0.598, +0.519 / -0.289, +0.510 / -0.342 ns of setup; hold +0.029 to +0.030 ns. In rounds 2 and 3 the legalisation put back all four cells that the repair had sized up, each with no free site within 20 um: ``eco_logic_71`` (on the worst path), ``eco_logic_554`` and ``fanout25633``, which are the ECO's own cells, and ``reset_tree_662`` of release 1.1. Round 4 repaired to +0.510 ns with the same four resizes put back again; try k was stopped there.

Change of 3d87542
-----------------

In the routing session only release 1.1's cells, those on the nets from before the edits, are held during legalisation. The ECO's own cells stay free to give way to a resized neighbour, and a resized cell of the ECO moves as a new cell does. Checked on try k's round 3 database before routing: one cell (``reset_tree_662``, of release 1.1) was put back, the other three kept their new size within 20 um, and 37 of the ECO's 1,120 placed cells gave way by up to 39.8 um.

Try l, at 3d87542
-----------------

The same placement and routing as try k (routed -4.658 / -0.100 ns, 22 clock pins over 140 ps), then:

- The first split (six leaves) routed and extracted in 22 minutes, again with three antenna repair rounds; one pin was left at 149.9 ps and split again after round 1 (``previous_second[34]`` and ``[35]``), after which no clock pin read over 140 ps.
- Repair rounds, as repaired and then extracted: +0.434 / -0.944, +0.515 / -0.106, +0.502 / -0.300 ns of setup, hold +0.030 ns; round 4 repaired only to +0.324 ns.
- The ECO's cells that gave way: 189 by up to 54.9 um in round 1, 91 by up to 38.7 um, 63 by up to 55.6 um and 141 by up to 95.0 um in round 4, each move a net to route again and a path to time again. The rounds did not converge, and try l was stopped in round 4's routing.
- Round 3's worst path, timed again in a new session with the round's extraction (-0.2998 ns, as the stage read), runs from ``use_previous_first_clone3_reg``, which the first legalisation took 283 um north of its loads, across ``u_ram_lo`` (Q 0.192 pF, 1.030 ns), and then through 27 ``rebuffer`` cells of ``sg13g2_buf_2`` in series, 3.3 ns, on the branch to ``carry_low_sum[1]``, which setup repair had strung on the side path (a known habit of ``repair_timing``); try l's database held 194 ``rebuffer`` cells and try j's final one 169.

Try m, at 360aac6
-----------------

360aac6 goes back to try j's stage, which met setup and hold at sign-off, and keeps the typical extraction at its own scale, the clock slew check and the split: leaves are split only once setup and hold are met, then routed and extracted, and a further repair round mends what the split cost. The ECO's own cells are held again in legalisation (3d87542 reverted), and a register may again join a leaf of any span (the rule of 5cd7a91 taken out), so that the stage repeats try j up to its first split.

The stage ran 62 minutes (placement 2.7 minutes) and repeated try j to the picosecond up to round 3: routed -4.761 / -0.119 ns; rounds 1 to 3 -0.650, -0.076 and +0.069 ns of setup, hold +0.030 ns; the typical extraction at its own scale changed none of the repair's choices. Then:

- 19 clock pins read over 140 ps, the worst ``previous_second[37]`` at 188.0 ps. Five leaves were split (``eco_leaf_split_0`` to ``4``): ``previous_second_clk`` (three pins, two north and one south of ``u_ram_hi``, whose buffer the legaliser took 128.8 um from their centre), ``carry_clk`` (seven), ``sum_second_clk`` (four), ``previous_first_clk`` (four) and the update gate's copy (three).
- After the split: setup +0.160 ns, hold -0.032 ns (the split registers' clocks came later), three pins at up to 140.9 ps.
- Round 4, as repaired +0.489 / +0.030 ns, extracted +0.174 / +0.030 ns; the last three pins were split (``eco_leaf_split_5``, four pins of the update gate's leaf south of ``u_ram_hi``).
- After that split: setup +0.167 ns, hold +0.012 ns, no clock pin over 140 ps. The stage ended there; repair added 333 cells in all.

``make eco-frozen`` listed 505 removed cells, 9 moved and 25 registers of release 1.1 put on new clock nets (2,554 decap cells taken out, not listed).

``signoff run signoff/whithorn_pkf_eco.toml -j 13 --record`` on try m's database, after ``make eco-frozen``, sign-off's extraction (``--only parasitics``), ``make eco-views`` and ``make eco-views-update``: **SIGNOFF PASS**, 31 checks passed; levels, faults and record not applicable (this run writes the record). DRC took 32 minutes, the whole run 35. The run wrote the ECO's rows of ``runs/signoff.csv``. Figures:

- setup +0.167 ns (slow corner, ``func``; the stage read +0.167 ns), hold +0.080 / +0.056 / +0.012 ns at the slow, typical and fast corners (the stage +0.012 ns), in both modes;
- clock slew at most 136.5 ps at the typical corner, clock skew 0.887 ns, port skew 0.240 ns;
- cells added 1,070, removed 505, resized 9, moved 9, nets rerouted 2,948, each within its goal; 9,771 registers, 63,591 logic cells, cell area 1,469,938 um2 (69.5% of the core);
- wire 3,975,503 um; power 140.80 mW; static drop 0.3975% (4.77 mV); DRC 0 over every rule; LVS, equivalence to the patched RTL, the RTL match and the gate-level bench pass;
- frame rate 2,098.1 Hz, latency 1,054 cycles;
- ``rebuilt``: the LEF byte-identical to release 1.1's, and the Liberty views equal to the committed ``views/eco/`` (renewed from this run).

The own checks on the ECO's netlists and database (``make eco-checks``) pass: the four-state reset simulation on the patched RTL, the synthesised and the final netlist; the scan shift through all 24 chains (the longest 446 flops); the targets report at both corners.

Once the record was committed (2f3adc7), ``signoff run signoff/whithorn_pkf_eco.toml -j 13 --release`` on the same database and extraction gave **SIGNOFF PASS** with 32 checks passed (the record check 17 of 17, every figure equal to the record) and levels and faults not applicable, in 15 minutes (DRC 14.6 minutes of it).

Try m's layout is ``runs/layout_r20.png``. Sign-off's output lines are in ``runs/r20_signoff_excerpts.txt``.

CI
--

``.ci/run`` passed on a clean clone of 3d87542 with an empty HOME in 13 minutes, and on one of 2f3adc7 (the ECO's record, ``[frozen]`` table and views committed) in 14 minutes beside a sign-off run. ``make test`` does not run the ECO stage.

Open after R20
--------------

- The uninterrupted clean ``make signoff`` of both releases at the commit that carries try m's ``[frozen]`` table, views and record has not run. It is to rebuild release 1.1 and try m's ECO exactly (try m repeated try j to the picosecond from the same inputs), with ``ECO_SIGNOFF_ARGS=--release``; then the release record ``runs/release_1.2.rst`` and the tag ``release-1.2``. The ``--release`` run above was made on try m's database, which was built from R19's clean release 1.1 database and that build's ECO synthesis and cones, not in one uninterrupted run.
- The split that puts ``previous_second[34]``, ``[35]`` and ``[37]`` behind one buffer takes pins on both sides of ``u_ram_hi`` (the legaliser placed the buffer 128.8 um from their centre); the three met the aim at sign-off, but a split should group the slow pins by side.
- The first legalisation takes some new cells far from their places: 308 of 727 moved over 20 um, a select copy 283 um across ``u_ram_lo``, since the rows of the record channel are full. Repair buffers the copy's output on later rounds, at a cost in slack.
- Setup repair strings chains of ``rebuffer`` cells on side paths (27 in series on try l); none was removed.
- An antenna violation on a scan-enable net (``net19247``) that the first routing leaves resisted three antenna repair rounds in tries k and l, at 6 to 7 minutes a detailed routing.
- The stage's clock slew check counts 10,124 clock pins (every input on a clock net of a cell other than a buffer, inverter or diode), sign-off's 9,944; the difference was not traced. Both found the same 11 pins over 150 ps on try j.
- Hold at the fast corner is +0.012 ns, below the +0.030 ns margin that repair aims at: the last split came after the last repair.
