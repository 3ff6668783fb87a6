R02 Testbench and mutants on the RTL
====================================

The twelve runs of ``tb/whithorn_pkf_tb.sv`` were first run on the integrated RTL (commit 935d313) with the generated cases. Ten of them stopped early on the record engine's own assertion:

.. code-block:: text

   %Error: pkf_record_engine.v:519: Assertion failed in whithorn_pkf_tb.dut.u_record_engine:
           record engine: closed root 1 has no record to read
   BENCH FAIL registers: CONTROL reads 00000000, expected 00000001

The bench drove both resets low from time zero. Verilator starts every flop at 0, so the synchronized reset never fell, and flops behind closed clock gates (the merge table, the configuration registers) were never reset. Silicon resets them, because the reset is a level, so the bench now releases both resets for two ``axil_clk`` cycles before asserting them. The same order serves the gate-level runs from random starts.

The first comparison with the reference model also showed two points where the specification had to be settled: the window rule near the end of a frame cut in mid-row (the columns past the last pixel are left out whole), and the reset value of ``SIGMA_BRIGHT``. With the centre in its own window no unsaturated pixel can exceed 4.9 sigma, so the planned 6.0 marked only saturated pixels. It now resets to 4.0.

Mutants were then drawn by ``signoff run signoff/whithorn_pkf.toml --only mutants`` (commit 4e0be23):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 253 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Survivor
     - Fault
     - Answer
   * - 3
     - ``s_axil_araddr[3]`` stuck in the decode of ``OVERFLOW_COUNT``, so 0x2C aliases it
     - Every unlisted address is read while the counters are non-zero
   * - 11
     - ``m_axis_tvalid`` never reset
     - A core reset cuts into running traffic, and the east outputs are checked low from the third edge after ``rst_n`` falls
   * - 16, 112
     - Faults that act only on labels 22 and 52
     - A band of up to 62 open multi-row peaks, with U and V shapes whose arms hold labels 40 to 61 and merge
   * - 0
     - Which of two merging roots wins
     - Not visible at the ports. Records are summed over every label of the closed root, whichever label is the root.
   * - 22
     - ``u_pass1.centre_words`` never reset
     - Not visible at the ports. Its stale words belong to centres without a frame tag, which every window masks.

After the new tests (commit 64144e8) the same command gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - All modules
     - 25 of 30 (83.3%)
     - 28 of 30 (93.3%)
   * - Control logic
     - 19 of 20
     - 20 of 20
   * - Bench time, twelve runs
     - 6.6 s
     - 7.2 s

Coverage (``--only coverage``) passed at the first try, 3 of 3 items.
