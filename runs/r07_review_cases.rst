R07 Function after DR-23 to DR-27
=================================

The RTL, the reference model and the testbench were changed for DR-23 to DR-27 (see the design review) at commits a1e5ef5 to 7d362a6. ``make function`` then ran ``signoff run --only lock,design,bench,mutants,coverage``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 29 s
   PASS  mutants      2 of 2 items passed, 264 s
   PASS  coverage     3 of 3 items passed, 36 s
   figures: bench_frame_rate_hz=2098.1 bench_latency_cycles=1054

.. list-table::
   :header-rows: 1

   * - Figure
     - R02
     - R07
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
   * - Frame rate, latency
     - 2,098.1 Hz, 1,054
     - 2,098.1 Hz, 1,054
   * - Mutants caught
     - 28 of 30, control 20 of 20
     - 27 of 30, control 20 of 20
   * - Lines, branches covered
     - passed
     - 100% (898 of 898), 99.7% (308 of 309)

The new directed cases were each run against the previous RTL with only the unit under test put back. The surplus-pixel runs in ``framing``, the flat-background spike in ``thresholds`` and the output checks at the third edge in ``reset_core`` and ``reset_axil`` failed there, and pass on the new RTL. The record cases (peaks closing at row 255, column 255 and at cut frames) passed on the previous RTL as well, because there each record word was read one cycle after its write. An assertion in ``pkf_record_engine`` now checks the stricter order in every run.

Three mutants survive. Survivor 0 (the root choice compares ``first_root`` bit 4 stuck at 1) and survivor 22 (``u_pass1.centre_words`` without reset) are the two of R02 and are not observable at the ports. Survivor 30 holds bit 27 of ``PEAK_COUNT``'s increment at 0, which only a run of 2\ :sup:`27` peaks would show, so no bench run can catch it. The uncovered branch is the scan-mode bypass of ``pkf_reset_sync``, which the functional bench never selects.

The first clock tree on this RTL left 24 endpoints with setup misses of up to −1.812 ns, all registers reset through their data inputs (for example ``u_peak_queue.peak_count[5]_reg/D``). Their reset gates had been hung from the leaves of the 9,300-pin clear tree, so the single-cycle path ran through the whole tree. Placement now moves those 66 gates to the root of the tree before the last repair.
