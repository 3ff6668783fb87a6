R22 to R26: reset exceptions in scan shift, the ECO stage's extraction, and the corrected RTL laid out by the whole flow
=======================================================================================================================

Two faults in the constraints and the flow, neither of which changes the function, were mended together, and the corrected RTL of release 1.2 was laid out by the whole flow in place of the ECO.

Reset exceptions in scan shift
------------------------------

``constraints/whithorn_pkf.sdc`` set ``set_max_delay $core_period -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n`` and from ``axil_rst_n`` in every mode. Their reason is the two-flop synchronizer, which resolves any arrival at its first stage. In ``scan_shift``, where ``test_mode`` is 1 by case analysis, ``pkf_reset_sync`` passes the pin straight to the domain's reset tree, so the same four exceptions reached every clear pin of the block: no removal check was made there, and recovery was replaced by a 40 ns bound that ignores the clock's insertion delay. Sign-off's record counted 19,282 excepted endpoints of 58,848 for release 1.1 and 19,612 of 59,838 for release 1.2, from four exceptions whose reason names two flops.

Each exception now ends at its synchronizer's first stage (``-to u_reset_core.stage1_reg/D``, ``-to u_reset_axil.stage1_reg/D``) in ``func`` and in the flow. In ``scan_shift`` both resets are tester inputs with no exception: the tester changes them only from a quarter to three quarters of the shift period after the mean clock arrival, as the scan ports count, so recovery and removal are checked at every clear pin against that window (integration notes, Test). The configurations give the window as a port budget (``input_pct = [25, 75]``). The flow holds ``test_mode`` at 0, because it selects only the reset bypass, whose paths need the shift period. The boundary constraints of the views carry the same pair with ``-to`` and leave the bypass timed, so the views now give ``rst_n`` and ``axil_rst_n`` their recovery and removal arcs.

The ECO stage's extraction
--------------------------

``flow/eco.tcl`` extracted once and then called ``adjust_rc`` for each corner with that corner's factor divided by the previous call's, on the belief that ``adjust_rc`` scales what the last call left. It scales the values as extracted, so with ``CORNERS="slow typical fast"`` the typical corner got 1/1.12 of sign-off's capacitance, while the slow and fast corners were right. The stage splits leaf clock nets with a pin over 130 ps of slew at the typical corner and repairs with that corner loaded, so it judged the typical corner on too little capacitance. One procedure, ``write_corner_extractions`` in ``flow/open.tcl``, now extracts and writes each corner's SPEF with absolute factors for the ECO stage, the stage timing reports and ``eco/extract.tcl``.

The corrected RTL laid out by the whole flow
--------------------------------------------

The second mend changes what the base flow builds, so release 1.1's database can no longer be rebuilt at this commit, and both mends need sign-off of a layout again. Rather than a new base and the ECO on top of it, ``rtl/pkf_record_engine.v`` took ``eco/rtl.patch`` and the whole flow built the corrected RTL, release 1.3. The bench runs ``merges_flush`` in place of ``merges``, as the ECO's configuration did. ``eco/``, ``eco/eco.mk`` and ``signoff/whithorn_pkf_eco.toml`` stay in the tree and are no longer built or run by ``make signoff`` or CI. They build release 1.2 at the tag ``release-1.2``. The erratum's tests on release 1.1's RTL now take the patch out of a copy of ``rtl/`` (``make rel11-rtl``).

Runs
----

R22 (7a904bb, ``THREADS=12 make signoff SIGNOFF_ARGS=--record`` in a clean clone) built the layout, and its sign-off run was stopped once two faults of the commit showed:

.. code-block:: text

   FAIL  rebuilt      0 of 3 items passed
           fail views/whithorn_pkf.lef: differs from build/whithorn_pkf/views/whithorn_pkf.lef
   PASS  slack        42 of 42 items passed
   FAIL  sdc          20 of 21 items passed
           fail input_delay/scan_shift: axil_rst_n: no [[timing.port]] gives input_ns (the SDC has [7.123, 27.12] ns
           against the mean clock arrival at slow_1p08V_125C); rst_n: no [[timing.port]] gives input_ns (...)

``flow/floorplan.tcl`` kept the frozen core only while the synthesized cells fitted it at 53%. The corrected netlist holds 1,009,217 um\ :sup:`2` of cells, 53.57% of the frozen core, so the stage derived a new die of 2,041.44 x 1,466.64 um, past the die-area goal of the locked limits and the chip's floorplan. The frozen core of 2,010.24 x 1,436.40 um now stands for any netlist (24a9d19). The reset window had been set from the clock edge at the pin, and sign-off holds every timed input to a budget of the configuration: the window now counts from the mean clock arrival, as the scan ports do, and both configurations give it as ``input_pct = [25, 75]``.

R23 (24a9d19) kept the outline. Its sign-off passed ``sdc``, ``slack``, ``clocks``, ``exceptions`` and ``constrained`` and was stopped in DRC, because two items failed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 1 of 81623 loaded nets have no or partial parasitics (unrouted or open?): spare_28_low
   FAIL  rebuilt      0 of 3 items passed
           fail views/whithorn_pkf.lef: differs from build/whithorn_pkf/views/whithorn_pkf.lef

``place_pins``, run again after the first placement as the flow did since release 1.0, moved 121 of the 257 signal pins within their edge regions to follow the new netlist. ``flow/pins.tcl`` now places every signal pin at the layer and rectangle that the committed LEF gives it, in the floorplan stage, and the placement stage no longer moves pins (da04bf7); on the corrected netlist's floorplan all 257 pins equal the LEF's rectangles. The tie net ``spare_28_low`` of a spare cluster in the south gap came out of sign-off's extraction in two pieces, of 6 and 30 pins, while the router's own check and sign-off's routing check found no open. The cause was not traced, since R24's placement was to show whether it recurs. It did not recur in R24, R25 or R26.

R24 (da04bf7, 1 h 49 min) held the pins: the rebuilt LEF is byte-identical to the committed one, which is release 1.1's. Sign-off passed 28 checks, DRC over the whole deck among them, and failed only ``rebuilt``, on the Liberty views, which were expected to change; the lock was not compared in that clone. The own checks passed. A probe on R24's final database then showed a further fault of the ECO stage's extraction. In one session, the first extraction scaled by 1.12, 1.0 and 0.88 gave sign-off's capacitance exactly, but a second one gave 1/0.88 of it at every corner, because ``adjust_rc`` keeps its last factor and scales the next extraction relative to it:

.. code-block:: text

   clknet_5_16__leaf_clk_regs, pF         slow      typical   fast
   sign-off's extraction (R24)            0.3097    0.2765    0.2433
   first extraction of the session        0.309716  0.276532  0.243349
   second extraction, before 4b06aaf      0.35195   0.314241  0.276532
   second extraction, at 4b06aaf          0.309716  0.276532  0.243349

The stage extracts twice, before and after its clock-leaf splits, so R24's repair after the splits and the stage's ``eco_*.spef`` read every corner 1/0.88 high (median over 81,260 nets of sign-off's over the stage's capacitance: 0.786 slow, 0.880 typical, 1.000 fast). The first fix had mended only the first extraction. The stage now sets the factor back to 1 before each extraction (4b06aaf). R25 rebuilt from R24's ``route.odb``: every stage before the detailed routing had the same inputs, so the stamps kept them.

Before and after
----------------

The first two rows count what sign-off's exceptions cover. The scan-shift rows are sign-off's worst path ends to the 9,450 clear pins, and "before" on the same layout is sign-off's timing of R24's database with the constraints of release 1.2 (``signoff run --only slack,exceptions,constrained,clocks`` in a copy with 29b5a44's SDC and configuration).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Sign-off figure
     - Release 1.2 (R21)
     - R24's layout, release 1.2's SDC
     - R24's layout, its own SDC
     - R26
   * - Excepted / timed endpoints
     - 19,612 / 59,838
     - 19,546 / 59,644
     - 4 / 59,642
     - 4 / 59,642
   * - Recovery at the worst clear pin, ``scan_shift``, slow
     - a 40 ns bound from the pin, clock latency ignored
     - +34.412 ns (the bound), ``u_pixel_in.min_count0[11]_reg/RESET_B``
     - +3.869 ns, ``u_pixel_in.min_count1[11]_reg/RESET_B``
     - +3.868 ns, ``u_pixel_in.min_count1[11]_reg/RESET_B``
   * - Removal at the worst clear pin, ``scan_shift``, fast
     - not checked
     - not checked (no removal item from ``rst_n`` or ``axil_rst_n``)
     - +11.038 ns, ``u_peak_queue.queue[1].entry[68]_reg/RESET_B``
     - +11.038 ns, ``u_peak_queue.queue[1].entry[68]_reg/RESET_B``
   * - Clock slew at the typical corner
     - 136.5 ps (release 1.1: 142.2 ps)
     - 128.03 ps
     - 128.03 ps
     - 127.77 ps
   * - Setup (slow, ``func``) / hold (fast)
     - +0.167 / +0.012 ns
     - +0.064 / +0.004 ns
     - +0.064 / +0.004 ns
     - +0.035 / +0.031 ns

With the exceptions ending at the first stages, four endpoints are excepted (the two ``D`` pins, for the bound and for hold), in ``func`` only. The 9,450 clear pins of each ``scan_shift`` corner now carry recovery and removal checks from ``rst_n`` and ``axil_rst_n``, with several nanoseconds to spare on the tester's window. The record's ``max_delays_ns`` falls from 47.273 (7.2727 in ``func`` and 40 in ``scan_shift``) to 7.2727.

R25 and R26
-----------

R25 (4b06aaf) was the first run whose ECO stage extracted every corner at sign-off's capacitance. Its sign-off, stopped in DRC, passed every other check but one path end:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.081211 ns (at least 0), u_record_engine.carry_addend_low[0]_reg/Q
           to u_record_engine.u_ram_hi.b_wdata_q[3]_reg/D; 1 of 20225 endpoints miss, by 0.08121 ns in all

The stage's setup repair had left that path at +0.025 ns on its own extraction, and the hold cells and the routing of the changed nets that follow took 0.106 ns. In R24 the stage's second extraction, 1/0.88 high at the slow corner, had made it repair further, and sign-off read +0.064 ns. The stage now repairs setup with a margin of 0.15 ns (c8d3cdd, specification, Closure margins). R26 rebuilt from R25's ``route.odb`` in the same way.

R26 (c8d3cdd) ran the detailed routing and the ECO stage again on R25's ``route.odb``, whose inputs are unchanged since da04bf7, with ``THREADS=12``. The stage's setup repair ended at +0.150 ns, as its margin asks, and split 19 leaf clock nets as in R24 and R25. ``make views`` rebuilt the LEF byte for byte and new Liberty views, which 0c77145 commits, and ``signoff run signoff/whithorn_pkf.toml --record`` then ran at 0c77145 on that build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 198 s
   PASS  exceptions   3 of 3 items passed, 307 s
   PASS  clocks       16 of 16 items passed, 307 s
   PASS  sdc          21 of 21 items passed, 308 s
   PASS  lvs          11 of 11 items passed, 748 s
   PASS  ir           2 of 2 items passed, 887 s
   PASS  drc          3 of 3 items passed, 2308 s
   SIGNOFF PASS whithorn_pkf: 30 passed; not applicable: frozen, levels, faults, record

The own checks (``make checks`` on the synthesized and final netlists, the final database and sign-off's extraction) pass: the reset check on the RTL and both netlists, the scan shift through 24 chains of 71 to 429 flops, and the targets report at both corners. Setup at the slow corner is +0.035 ns, from ``u_record_engine.use_previous_second_reg`` to ``carry_low_reg``. Hold is +0.073, +0.071 and +0.031 ns at the slow, typical and fast corners, the fast one at the address input of ``u_row_store.u_ram0``. In ``scan_shift`` the 9,450 clear pins keep +3.868 ns of recovery (slow) and +11.038 ns of removal (fast) against the tester's window. The ``clk`` registers arrive from 2.074 to 2.790 ns at the slow corner (0.716 ns, against the 0.3 ns aimed at), ``axil_clk``'s from 2.535 to 2.574 ns and the macro clock pins from 1.626 to 1.924 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (R21)
     - R26
   * - Setup, slow, ``func`` / hold, fast
     - +0.167 / +0.012 ns
     - +0.035 / +0.031 ns
   * - Clock slew at the typical corner
     - 136.5 ps
     - 127.77 ps
   * - Logic cells, flops
     - 63,591, 9,771
     - 63,537, 9,771
   * - Cell area, placed utilization
     - 1,469,938 um\ :sup:`2`, 69.53%
     - 1,485,723 um\ :sup:`2`, 70.07%
   * - Power, typical corner
     - 140.80 mW
     - 141.47 mW
   * - Static drop, ``VDD`` / ``VSS``
     - 0.40% / 0.25%
     - 0.37% / 0.26%
   * - Decap, spare cells
     - 54,600 cells, 70 clusters
     - 53,439 cells (598,828 um\ :sup:`2`), 70 clusters, every row point within 247.9 um
   * - Longest scan chain
     - 446
     - 429
   * - LEF
     - release 1.1's
     - release 1.1's, byte for byte

R26 reused R24's stages up to the global route, whose inputs are the same at c8d3cdd, so the layout is what a clean build of c8d3cdd gives only if those stages repeat exactly; no clean build of c8d3cdd from an empty build folder was run.

Not checked
-----------

- No sign-off run was made with ``--release`` on R26, and no tag marks it. A release run compares with the record that R26 renewed, and runs the deck without the kit's extra rules, which R26 ran.
- No clean build of c8d3cdd from an empty build folder was run. R26 reused R24's stages up to the global route.
- The tester's reset window is a rule for the test program (integration notes, Test), and no test program was checked against it.
- The cause of R23's split extraction of ``spare_28_low`` was not traced.
- The Liberty arcs of release 1.3 were compared with release 1.2's (``runs/views_1.2_to_1.3.txt``) with the four new hold arcs taken out of a copy, since the comparison stops where the arc sets differ. Those four were read by hand.

