R16 Flush-queue overflow in releases 1.0 and 1.1
=================================================

Releases 1.0 and 1.1 lose and repeat record flushes on a legal pixel stream. R16 records the failing tests on the released RTL (``rtl/``, unchanged since 98935c2) before the fix. The same tests pass on the patched RTL of release 1.2 (``eco/rtl.patch``), whose runs are in R17.

Cause
-----

A flush holds the record port for a two-cycle slot and writes its record four and five cycles after it starts. A flush of the same record that reaches the head of the queue while the earlier one is in its fourth stage (``head_behind``) cannot read the memory, and the registers it would forward from are about to be replaced by the flush in between. Release 1.1 holds ``flush_start`` for one cycle instead. In a row whose runs alternate between one peak and others on every second pixel, flushes come every two cycles and every second one meets that wait, so two flushes take five cycles while they arrive every four. ``QUEUE_DEPTH`` is 4 and the queue is written with no full check, so entries are overwritten and the count runs past the depth. The overflow assertion exists only in simulation, and no bench run of release 1.1 reached it.

Whole block
-----------

The cases ``flush_pairs`` and ``flush_pairs_long`` (``tests/cases/generate.py``, expected peaks from the model) hold one frame with a comb and two zero frames, at full rate with the reset values of the registers. Row 10 holds the spine of peak A, rows 11 and 12 its teeth at every fourth column, and row 12 a one-pixel peak at columns 2, 6, 10 and so on, up to column 44 in ``flush_pairs`` (12 peaks) and column 200 in ``flush_pairs_long`` (51 peaks). They were run with ``scripts/flush_case_test.sh --expect-fail CASE rtl`` (Icarus 13, the kit's cell and SRAM models). Cycle numbers count ``clk`` edges of the bench.

.. code-block:: text

   flush_pairs
   ERROR: rtl/pkf_record_engine.v:171: record engine: flush queue overflow (30473316 ps, cycle 4191)
   ERROR: rtl/pkf_record_engine.v:171: record engine: flush queue overflow (30487860 ps, cycle 4193)
   BENCH FAIL flush_pairs: segment 0: peak not found in the model: frame 0, 69 pixels, intensity 69,
       column sum 1526, row sum 726, saturated 1, edge 1

   flush_pairs_long
   nine overflow assertions at cycles 4191, 4193, 4195, 4263, 4265, 4267, 4335, 4337 and 4339
   "root N read before the flushes of its row end were written" for roots 0 to 4, cycles 4664 to 4672
   BENCH FAIL flush_pairs_long: segment 0: peak not found in the model: frame 0, 295 pixels, intensity 295,
       column sum 29644, row sum 3087, saturated 1, edge 1

Peak A's column sum is 1,526 against the model's 1,518 in ``flush_pairs``, because a queue entry was read twice. In ``flush_pairs_long`` peak A has 295 pixels against 303. The bench stops at its first failing peak. A copy of the bench that does not stop (not kept) also showed one peak with X in every field in ``flush_pairs`` and ten in ``flush_pairs_long``, which are peaks whose first flush was overwritten, so their records were never written. ``PEAK_COUNT``, the drop and overflow counters and ``STATUS`` did not change in that copy.

Record engine alone
-------------------

``tb/record_engine_tb.sv`` drives ``pkf_record_engine`` with the real memory wrappers from a model of the labeler, which works pixel by pixel on generated images, and checks every peak against the sum of its flushes in a sequential model. The same pixels also go through the real ``pkf_labeler``, and any difference in flushes, closures or matches fails the run, so the flush streams are ones that the labeler produces. The images hold alternating records at distances of one to eight cycles, runs of one to four pixels, merges and root changes on consecutive pixels, row ends, emission in progress, input gaps and first flushes on reused labels. The bench also fails when ``queue_count`` passes 4. ``scripts/record_engine_test.sh rtl --expect-fail`` (seed 1, 31,772 cycles):

.. code-block:: text

   BENCH FAIL queue at cycle 816: queue_count 5 is above the depth of 4
   (overflow assertions at cycles 816, 818, 820, 888, 890, 892, 960, 962 and 964; deepest queue_count 7)
   BENCH FAIL peak at cycle 1091: root 0 ... gives intensity 642246, ... count 292, ... expected intensity 656351, ... count 300
   BENCH FAIL x at cycle 1109: peak of root 9 has unknown bits
   BENCH FAIL end at cycle 31772: 4032 record words written for 2032 flushes
   BENCH FAIL record_engine: 21 failures, the first at cycle 816
   9 flush queue overflow assertions, 566 error or warning lines, 15 BENCH FAIL lines

Seeds 1 to 12 all fail on release 1.1, first at cycle 816, with 9 to 17 overflows. 557 order assertions ("root N read before the flushes of its row end were written") follow the first overflow. They never appear with the same stimulus on the patched RTL, so they are taken to follow from the overflow, which is not proven.

Both scripts were seen to fail on bad inputs: a missing case or RTL folder, a missing tool or kit model, a bench that passes where a failure is expected (the patched RTL), a write-data bit forced high in a copy of the patched RTL (456 peak failures) and a labeler merge-rule fault in the bench's model (2,626 model failures).

Kept
----

``make flush-case-1.1`` and ``make record-engine-test-1.1`` run in ``make test`` and pass only while release 1.1's RTL shows the failure. ``make flush-case-1.1-long`` runs the longer case, which takes about two minutes in Icarus and is left out of ``make test``.

Not covered
-----------

The unit bench reaches ``queue_count`` and the memory's write request by hierarchical name, so it runs on RTL only. It drives no frame to row 255, no long run of the 64-stripe worst pattern, no reset in mid-traffic and no sums near their field widths. The X peaks and the unchanged counters were seen only in the copy of the bench that was not kept.
