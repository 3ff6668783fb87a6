Release 1.2
===========

Release 1.2 corrects the erratum of releases 1.0 and 1.1 in the record engine (interface description, Erratum of releases 1.0 and 1.1) by a functional ECO on release 1.1's routed database. Outline, pins, pin order, supply pins and the LEF are those of release 1.1. Its RTL is release 1.1's with ``eco/rtl.patch`` applied, which adds a second pair of forwarding registers so that a flush four cycles behind a write-back of its record forwards instead of waiting (specification, Record engine).

Release 1.2 is the commit tagged ``release-1.2``, which adds this record and the results below to 0bcfd87. Its databases are those of run R21, one uninterrupted ``make signoff`` from a clean checkout of d4d8f4a, which rebuilt release 1.1, ran the ECO stage on its final database and judged both with ``--release``. No later commit changes an RTL file, the patch, a constraint, a flow or ECO stage script, a view or a sign-off configuration: caafe54 adds the report target ``make eco-views-compare`` (``scripts/liberty_compare.py``) and documents, and 0bcfd87 and the release commit add documents. CI (``.ci/run``) passed on a clean clone of 0bcfd87 with an empty HOME in 15 minutes (887 s).

R21
---

The repository at d4d8f4a was cloned into an empty folder with an empty build folder and built with ``THREADS=12 make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release``. No commit entered the clone and nothing was started by hand. The run took 2 h 8 min (09:48 to 11:56 UTC) and ended with exit status 0:

- release 1.1's flow to ``final.odb``, 48 minutes;
- sign-off's extraction and the views of release 1.1, 3 minutes; its ``--release`` sign-off run, 18 minutes (DRC done at 16 minutes); its own checks, 3 minutes;
- beside them, the ECO stage (``make eco``), 60 minutes: synthesis of the patched RTL and the cones, 1 minute; placement session, 3 minutes; routing, four repair rounds and two clock-leaf splits, 56 minutes;
- the ECO's extraction and views, 2 minutes; its ``--release`` sign-off run, 13 minutes (DRC done at 13 minutes); its own checks, 2 minutes.

The lines of both sign-off runs, the ECO stage's rounds and the own checks are in ``runs/r21_signoff_excerpts.txt``.

.. code-block:: text

   signoff run signoff/whithorn_pkf.toml --release          (release 1.1)
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 211 s
   PASS  clocks       16 of 16 items passed, 394 s
   PASS  gatesim      24 of 24 items passed, 687 s
   PASS  lvs          11 of 11 items passed, 902 s
   PASS  drc          3 of 3 items passed, 983 s
   PASS  ir           2 of 2 items passed, 1049 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS whithorn_pkf: 31 passed; not applicable: frozen, levels, faults

   signoff run signoff/whithorn_pkf_eco.toml --release      (release 1.2)
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 158 s
   PASS  clocks       16 of 16 items passed, 231 s
   PASS  frozen       7 of 7 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 422 s
   PASS  lvs          11 of 11 items passed, 610 s
   PASS  drc          3 of 3 items passed, 762 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS whithorn_pkf_eco: 32 passed; not applicable: levels, faults

   own checks, each release on its own netlists, database and extraction
   RESET CHECK PASS                          (RTL, synth.v, final.v)
   SCAN CHECK PASS                           (24 chains; 1.1: 71 to 423 flops, 1.2: 71 to 446)
   TARGETS PASS at the slow corner
   TARGETS PASS at the fast corner

Both runs passed every check that applies, in both modes (``func``, ``scan_shift``) at every corner, with nothing pending and no ``signoff/pending`` file.

Release 1.1 rebuilt
^^^^^^^^^^^^^^^^^^^

Release 1.1's figures equal R15's record in all 17 items (the ``record`` check): setup +0.160 ns (slow, ``func``), hold +0.079, +0.060 and +0.018 ns at the slow, typical and fast corners, cell area 1,454,309 um\ :sup:`2` (68.99% placed), 3,827,008 um of wire, 140.25 mW, static drop 0.3975% (4.77 mV), DRC 0, 63,020 logic cells and 9,639 registers, 2,098.1 frames per second and a latency of 1,054. ``make views`` rebuilt the LEF and both Liberty files byte for byte equal to the committed ones (the ``rebuilt`` check). ``synth.v``, ``detail_place.odb``, ``cts.odb``, ``route.odb``, ``detail_route.odb``, ``eco.odb``, ``final.odb``, ``final.v`` and ``final.def`` have the same checksums as those of R19's clean build at cdf4723. This is the uninterrupted clean build of release 1.1 that its release record lacks, at a commit whose base flow files are release 1.1's.

Release 1.2 rebuilt
^^^^^^^^^^^^^^^^^^^

The ECO stage repeated R20's try m (360aac6), from which the ECO's record, ``[frozen]`` table and Liberty views were committed: the same rounds to the picosecond (routed -4.761 / -0.119 ns of setup / hold; rounds -0.650, -0.076 and +0.069 ns; five leaves split; round 4 +0.174 ns; one more leaf split; +0.167 / +0.012 ns), and ``synth.v``, ``edits.tcl``, ``eco_placed.odb``, ``final.odb``, ``final.v`` and ``final.def`` have the same checksums as try m's. The two GDS files differ only in the timestamps of their library and structure records (317 of them) and are equal once those are cleared. The ECO's Liberty views came out byte for byte equal to ``views/eco/``, and its LEF equal to release 1.1's. Its figures equal the ECO's record (R20, try m) in all 17 items:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (R21)
     - Release 1.2 (R21)
   * - Setup, slow corner, ``func``
     - +0.160 ns
     - +0.167 ns
   * - Hold, slow / typical / fast
     - +0.079 / +0.060 / +0.018 ns
     - +0.080 / +0.056 / +0.012 ns
   * - Clock slew at the typical corner (register clock pins)
     - 142.2 ps
     - 136.5 ps
   * - Clock skew / port register skew (sign-off's figures)
     - 0.674 / 0.233 ns
     - 0.887 / 0.240 ns
   * - Logic cells, registers
     - 63,020, 9,639
     - 63,591, 9,771
   * - Cell area, placed utilization
     - 1,454,309 um\ :sup:`2`, 68.99%
     - 1,469,938 um\ :sup:`2`, 69.53%
   * - Wire
     - 3,827,008 um
     - 3,975,503 um
   * - Power, typical corner
     - 140.25 mW
     - 140.80 mW
   * - Static drop
     - 0.3975% (4.77 mV)
     - 0.3975% (4.77 mV)
   * - Against release 1.1 (``[frozen]``)
     - 
     - 1,070 cells added, 505 removed, 9 resized, 9 moved, 2,948 nets rerouted
   * - Scan chains
     - 24, longest 423
     - 24, longest 446
   * - Frame rate, latency
     - 2,098.1 Hz, 1,054
     - 2,098.1 Hz, 1,054
   * - Mutants, coverage
     - 90% and 100%; 100% of lines, 99.68% of branches
     - 90% and 100%; 100% of lines, 99.69% of branches

``make base-report`` on the ECO's final database with sign-off's typical extraction (run after R21, on its database) counts 54,600 decap cells in 615,670 um\ :sup:`2` (21.3% of the core, against 55,925 cells and 21.9% in release 1.1), 1,400 spare cells in 70 clusters (none used, every row point within 250.2 um of a cluster), 3,750 clock buffers and 164 clock gates, and 156.9 pF on the clock nets (release 1.1: 152.5 pF). Scaled by area from release 1.1's estimate, the decap holds about 1.68 nF, 10.7 times the clock nets' capacitance; both figures are estimates (specification, Decoupling capacitance).

The ``frozen`` check compared release 1.2's database with release 1.1's: ports, pins, pin order and outline equal, and placement and clock tree equal but for the listed exceptions (505 removed and 9 moved cells, 25 registers of release 1.1 on new clock nets), with the ECO's own goals met (at most 1,270 cells added, 600 removed, 20 resized, 20 moved, 4,000 nets rerouted; ``signoff/whithorn_pkf_eco.toml`` gives the reasons). Equivalence is to the patched RTL, and the gate-level bench ran with the erratum's case ``merges_flush`` in the cases.

The tagged release 1.1 built by itself
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After R21, ``git checkout release-1.1`` (227488d) and ``THREADS=12 make signoff SIGNOFF_ARGS=--release`` ran in a clean clone with an empty build folder, in 70 minutes. ``synth.v``, ``final.odb`` and ``final.def`` have the checksums of R21's release 1.1, and the own checks pass. ``signoff run --release`` gave 30 checks passed, the record 17 of 17 and ``rebuilt`` 3 of 3, and **SIGNOFF FAIL** on ``lock`` alone: "1 of 2 locked files are missing or changed: signoff/whithorn_pkf_eco.limits.toml". The ECO's locked limits were brought into ``signoff/`` after release 1.1 was tagged, so the tagged commit lacks a file that the lock holds today. Release 1.1's own limits file passed the lock, and its layout is the one that R21 signed off with SIGNOFF PASS at d4d8f4a.

Scope
-----

A release run executes the deck's KLayout rules without the kit's extra rules, which the command leaves out of a release of over 10,000 cells; R15's and R20's record runs ran the whole deck on release 1.1's and try m's GDS, which are equal to R21's but for timestamps. No run checks density or the inside of the SRAM macros, which are the kit's black boxes. The equivalence and RTL checks compare with scan off. In the ECO's RTL check, 88 of 31,602 compare points rest on 20,000 random cycles rather than a proof.

The erratum
-----------

Releases 1.0 and 1.1 carry the erratum, release 1.2 does not. A row in which runs of one peak alternate with runs of other peaks on every second pixel can overflow the record engine's four-entry flush queue; peaks then leave with wrong sums or with stale records, while peak counts, counters and ``STATUS`` stay right (interface description, Erratum of releases 1.0 and 1.1; run record R16). The tests and proofs of the correction:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.1's RTL
     - Release 1.2's RTL
   * - Whole-block case ``flush_pairs`` and ``flush_pairs_long``, Icarus
     - fail (2 and 9 queue overflows)
     - pass
   * - Record engine's unit bench, seeds 1 to 12
     - fails every seed
     - passes, queue at most 2 deep
   * - Queue bound of three entries under the arrival rule, SymbiYosys
     - fails at cycle 15
     - proved by induction (k = 2)
   * - Record order
     - proved (k = 5)
     - proved (k = 5)
   * - Arrival rule on the labeler
     - bounded to 270 cycles, 16 labels, not proved
     - same labeler

``make test`` runs each of them on both RTL versions, and expects the failures on release 1.1's.

Building each release
---------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Release
     - Commit
     - How
   * - 1.0
     - 0549e67
     - ``git checkout 0549e67``; ``THREADS=12 make signoff SIGNOFF_ARGS=--release`` from an empty ``build/`` (R12, 2 h 54 min)
   * - 1.1
     - tag ``release-1.1``
     - ``git checkout release-1.1``; ``THREADS=12 make signoff SIGNOFF_ARGS=--release`` from an empty ``build/`` (70 minutes) rebuilds R21's release 1.1 layout byte for byte; its sign-off fails only ``lock``, since the tag lacks the ECO's locked limits (above). R21's build at d4d8f4a gives SIGNOFF PASS for the same layout
   * - 1.2
     - tag ``release-1.2``
     - ``git checkout release-1.2``; ``THREADS=12 make signoff SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release`` from an empty ``build/``, which builds release 1.1 first and then the ECO on its final database (R21, 2 h 8 min). Release 1.2's views are in ``build/whithorn_pkf_eco/views/``; its Liberty files equal ``views/eco/``, and its LEF equals ``views/whithorn_pkf.lef``

The ECO stage repeats exactly only with ``THREADS=12``, the count with which its record was made.

Open items
----------

Nothing is pending in either sign-off configuration. The items below are not sign-off checks.

- In the ECO, one clock-leaf split (``eco_leaf_split_0``) serves registers on both sides of ``u_ram_hi``, and the legaliser placed its buffer 128.8 um from their centre; they meet the clock slew limit, but a split should group slow pins by side.
- Hold at the fast corner is +0.012 ns, below the +0.030 ns that the stage's repair aims at, because the last split came after the last repair. It passes sign-off's limit.
- The first legalisation moves 308 of 727 new cells over 20 um (the farthest 313 um), because the rows of the record channel are full; setup repair strings ``rebuffer`` chains on side paths. Neither was changed.
- The ``clk`` register arrival spread at the slow corner grew from 0.708 ns (release 1.1) to 0.931 ns (2.164 to 3.095 ns, the targets report): the ECO's early leaves clock the adder's select registers and their copies earlier by design, and the split leaves put 25 registers about one buffer later. Sign-off's port register skew (0.240 ns) and every path pass.
- The arrival rule that the queue bound rests on is bounded-checked on the labeler to 270 cycles with 16 labels, not proved. The proofs do not cover the sums formed from the operands, emission reads against flush writes, a reset in mid-traffic or scan.
- Release 1.1's open items stand for release 1.2 (``runs/release_1.1.rst``): the ``VDD`` static drop that doubled against release 1.0, the decap figures as estimates with no dynamic drop analysed, and the three surviving mutants (0, 22 and 30 in release 1.1's draw; the same faults are 0, 22 and 29 in the ECO's), which directed tests catch beside sign-off.
- The ECO stage's clock slew check counts 10,124 clock pins and sign-off's 9,944. Counted on try m's final database (equal to R21's), the stage's pins are 9,944 register clock pins, 164 clock-gate clock pins and 16 SRAM clock pins, so that sign-off's count is the register clock pins; the stage's check covers the clock gates and macros as well.
