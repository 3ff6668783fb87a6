R13 clock balance on the extracted wires
========================================

Release 1.0 leaves the ``clk`` registers spread over 0.636 ns at the slow corner (2.417 to 3.053 ns, 0.388 ns from the 1st to the 99th percentile), against the 0.3 ns aimed at. The release record traces the early tail to the tree step, which balances on the platform's clock wire model. That model puts leaves 73 to 79 of the ungated tree at the east end 0.42 to 0.45 ns later than the extraction does, so the tree step padded other branches and left these leaves early. No single wire model fits the extraction better, so R13 balances again in the ECO stage, on the extracted wires.

The branch and its commits 90bde1a and bd44418, which this record names, are not in the repository. R13 therefore cannot be rebuilt from the repository, and its figures stand only as the record of that run. The change is described here so that it can return in a release of its own. Release 1.1 does not contain it.

Change
------

The ECO stage (branch ``clock-balance``, commit 90bde1a, in ``flow/eco.tcl``) measures every ``clk`` register's clock arrival once the split leaves are routed and extracted. Every leaf whose earliest register lies more than half a stage below the 99th percentile less 0.25 ns gets a chain of ``sg13g2_buf_2`` stages (0.13 ns each) ahead of its driver, as long as its latest register stays below the 99th percentile. The enable register's tap keeps its lead. The chains are routed and extracted again before electrical, setup and hold repair.

Run
---

R13 started from R12's databases, which equal a clean build of 0549e67 up to ``route.odb``, and ran ``THREADS=12 make final`` with the changed ECO stage, then ``signoff run --only parasitics,slack,clocks,electrical,antenna,routing`` and the targets report on sign-off's extraction.

.. code-block:: text

   eco: clk registers 2.495 to 3.147 ns, 99th percentile 2.955 ns
   eco: 225 balance buffers
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
      0* | ... |   -0.529 | ... | u_record_engine.u_ram_hi.b_wdata_q\[3\]_reg/D
   final | ... |    0.007 | ... | u_record_engine.u_ram_hi.b_wdata_q\[3\]_reg/D
   [INFO RSZ-0032] Inserted 14 hold buffers.

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
         note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed

The ECO stage's own measure (all corners loaded, its own extraction) reads the registers about 0.08 ns later than sign-off's slow extraction, so the leaves were chosen on a slightly shifted scale. 215 leaves got one stage and five got two.

Results
-------

The Liberty views were renewed from R13's database (branch commit bd44418; the LEF is unchanged), and the whole sign-off run, ``signoff run signoff/whithorn_pkf.toml --record -j 14``, was started on it. At the stop it had passed 28 checks (rebuilt, bench, gatesim, mutants, coverage, equivalence, the RTL match, slack, clocks, electrical, power, IR drop, routing, antennas, LVS and the rest) with none failed, and DRC was still running. The own checks passed on the same database: the reset check on the RTL, ``synth.v`` and ``final.v``, the scan check on all 24 chains, and the targets report at both corners.


Slow corner, sign-off's extraction, the same 9,568 ``clk`` registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (release 1.0)
     - R13
   * - ``clk`` registers, earliest to latest
     - 2.417 to 3.053 ns
     - 2.448 to 3.052 ns
   * - the same without the enable register
     - 2.417 to 3.053 ns
     - 2.543 to 3.052 ns
   * - 1st to 99th percentile
     - 2.479 to 2.867 ns (0.388 ns)
     - 2.568 to 2.865 ns (0.297 ns)
   * - setup, slow / hold, fast (sign-off)
     - +0.108 / +0.022 ns
     - +0.108 / +0.024 ns
   * - hold, slow and typical (sign-off)
     - +0.024 / +0.045 ns
     - +0.024 / +0.089 ns
   * - ``en`` setup slow / hold fast
     - +1.416 / +0.325 ns
     - +1.418 / +0.326 ns
   * - broadcast setup slow / hold fast
     - +0.579 / +0.242 ns
     - +0.625 / +0.259 ns
   * - antenna diodes in the netlist
     - 35
     - 66

The early tail is gone: leaves 73 and 54 moved 0.24 ns later, and the earliest ordinary register now arrives at 2.543 ns. Between the 1st and 99th percentile the registers lie within 0.297 ns. The enable register stays 0.1 ns ahead of the rest, as the tree step intends.

Still open
----------

- The seven registers behind the ECO stage's split-leaf buffers still arrive at 3.03 to 3.05 ns, 0.19 ns after the 99th percentile. The split adds a stage in series with the leaf. Feeding the split buffers from the leaf driver's input instead would remove it, but the parent nets have eight loads already.
- The first stage of each chain is a ``buf_2``, whose small gate leaves the long parent wire over the antenna ratio. Antenna repair put 30 diodes on ``clknet_4_6_0_clk_regs`` alone, and the netlist holds 31 more diodes than R12's. A larger first stage would avoid them.
- The flow's own final report reads setup at +0.029 ns against sign-off's +0.108 ns.
- The change is not on the main line. DRC on R13's GDS, the integration figures and a whole ``make signoff`` from a clean checkout come before it is.
