Design review
=============

The plan was reviewed before design work against the requirements alone. Concrete cases were worked through it step by step, covering area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans and the design's own hazards, and its budgets were recomputed. Only faults that a case could show are listed, each with its failing case. The plan was fixed as shown, and the last column names the test or run that covers the fix. DR-23 to DR-27 come from a second review of the plan after the trial netlist, in which each case was also run on the design as it then stood. DR-28 is the flush-queue overflow of releases 1.0 and 1.1, and DR-29 to DR-36 come from a review of its fix for release 1.2, made from the requirements and the fix's plan before the patch was written, in which each case was worked cycle by cycle and run on an implementation of the plan. Bench runs are the ``+test=`` runs of ``tb/whithorn_pkf_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - In the first columns of each stream row, the macro that has just received a row is read by pass 1, read by pass 2 for the tail of an older row and written with the delayed tail, three accesses on two ports. The tail of the bright write-back also meets pass 2's first read of the same macro.
     - High
     - The first 15 pixels of every stream row are kept in flops for pass 1. Pass 2 starts three stages after the bright flag, so the write-back ends before pass 2 reads that macro on port A (port schedule in the specification).
     - Assertions in ``pkf_row_store`` (one request per port) and in the macro wrappers (no read and write of one address), active in every bench run. Runs ``workload``, ``gaps`` and ``framing`` cross row and frame changes.
   * - DR-2
     - With the macro chosen as frame row mod 6, frame *k*'s first rows overwrite rows 252 to 254 of frame *k* − 1 while pass 2 still needs them. Cut frames corrupt rows the same way.
     - High
     - The row store is a delay line addressed by a free-running count of accepted pixels. Frame position is used only for masking.
     - Run ``workload`` (two whole frames back to back) and run ``framing`` (frames cut at columns 1, 37 and 255).
   * - DR-3
     - The 703 um record macros do not fit the strip east of the row-store rows. Keeping the order at 1.4:1 needs 2,163 um of width, which is 40% utilization.
     - High
     - The record macros form a facing pair at the east end of the central band, with the record engine in the channel between them.
     - First placement, with the floorplan check in CI (macro orientation, halos, channel).
   * - DR-4
     - About 8,100 to 8,800 scan flops of at least 63.5 um\ :sup:`2` give 0.51 to 0.56 mm\ :sup:`2` alone, so the planned core would start at 57%.
     - Medium
     - The outline is derived from the first synthesis at 53%.
     - Synthesized area and placed utilization in ``runs/``.
   * - DR-5
     - A threshold written for frame *k* would be applied to the last rows of frame *k* − 1 still in the pipeline.
     - Medium
     - Two configuration banks selected by frame parity. A start of frame less than 1,056 pixels after the previous one is ignored, so at most two frames are in flight.
     - Run ``thresholds`` (every threshold changed between frames, both frames checked).
   * - DR-6
     - A one-cycle core event launched on a ``clk`` edge between two ``axil_clk`` edges is missed by a flag kept in the register domain.
     - Medium
     - Every status flag and counter lives in the ``clk`` domain and is read across. Clears are levels held for an ``axil_clk`` period.
     - Run ``status`` (single events on both phases of ``axil_clk``).
   * - DR-7
     - A freed label still pointing at an old root, or a label retired before its first flush, adds an old record to a later peak.
     - Medium
     - Freed entries point at themselves again. Allocated and record-valid bits gate the broadcast and the emission.
     - Run ``merges_flush`` (label reuse after U-shaped merges and after a merge in a run's first two pixels).
   * - DR-8
     - A root change followed by a merge asks for four record reads in two cycles, and a row end can ask for three flushes in three cycles.
     - Medium
     - A flush queue of four entries with priority over emission, and the bound stated in the specification.
     - Run ``merges_flush``, with the assertion that the flush queue never overflows.
   * - DR-9
     - The concentrator's grid adds its drop to the block's, so a block at the full 3% exceeds 3% at its cells.
     - Medium
     - The limit stays 3% for the block, and the grid is designed for about 1.5%. The integration notes give the split.
     - Static drop in the full sign-off run.
   * - DR-10
     - A bottom-edge peak could merge with the next frame's top-edge peak.
     - Low
     - Every open root closes at a frame end and row 0 masks its north neighbours.
     - Runs ``merges_flush`` and ``pixels`` (peaks on both frame edges).
   * - DR-11
     - A frame's last rows and peaks leave only as later pixels arrive.
     - Low
     - The source sends one more frame, or at least 1,057 pixels, at the end of an acquisition.
     - Integration notes. Every bench run ends with a flush.
   * - DR-12
     - About 9,000 flops leave no margin in 16 chains of 600.
     - Low
     - 24 chains.
     - Floorplan check in CI (chain count and length).
   * - DR-13
     - The macros need about 0.9 ns of input hold at the slow corner and the read paths need time.
     - Low
     - Macro clock pins are tapped about 0.5 ns ahead of their registers.
     - Clock-tree stage and timing at both corners.
   * - DR-14
     - The kit's fast SRAM view is at −55 °C, the standard cells' at −40 °C.
     - Low
     - The two are paired by role as the fast corner.
     - Fast-corner timing.
   * - DR-15
     - The few ``axil_clk`` sinks would be clocked about 1 ns before the ``clk`` registers they exchange data with.
     - Low
     - The ``axil_clk`` tree is built to the ``clk`` tree's insertion delay.
     - Clock-tree stage, skew between the domains.
   * - DR-16
     - A peak beat accepted during a pixel gap would be sent twice if the queue ran on ``en``.
     - Low
     - The record engine, queue and link run on every clock.
     - Runs ``gaps`` and ``backpressure``.
   * - DR-17
     - A reset of one domain could change flops asynchronously under the other domain's capture.
     - Low
     - Resets assert and release through their synchronizers.
     - Runs ``reset_core`` and ``reset_axil``.
   * - DR-18
     - A core reset between a peak's two beats cuts the peak.
     - Low
     - Stated in the interface description and the integration notes.
     - Run ``reset_core``.
   * - DR-19
     - A frame whose last pixel is not followed by a start of frame.
     - Low
     - Superseded by DR-23.
     - Run ``framing``.
   * - DR-20
     - Ten to twelve stages a pass leave the 28-stage depth budget tight.
     - Low
     - Ten stages a pass and a fixed latency of 1,054 accepted pixels.
     - Run ``workload`` (``latency_cycles``).
   * - DR-21
     - The label cycle is estimated at about 6.2 ns.
     - Low
     - The root-flag merge is moved out of the label cycle.
     - Placed timing at the slow corner.
   * - DR-22
     - Under a sustained worst pattern (128 one-pixel vertical stripes) flushes take every record port cycle.
     - Low
     - Closed peaks wait and labels return late. The specification states the bound.
     - Run ``merges_flush`` (vertical stripes).
   * - DR-23
     - One surplus pixel after a frame's 65,536th starts a new frame, and the real start of frame one pixel later is ignored as too early. Every later frame is then shifted by one pixel until a core reset.
     - High
     - A transfer after row 255, column 255 without a start of frame counts one framing error, and input is discarded up to the next start of frame, as after a core reset. Flush data must begin with a start of frame.
     - Run ``framing`` (one surplus pixel, then a surplus run of 1,281 transfers, each followed by whole frames checked against the model). It failed on the previous RTL.
   * - DR-24
     - With the centre in its own window, *E*\ :sup:`2`/*V* never exceeds *n* − 1, so an unsaturated pixel of 4,000 over a flat background of 10 is not bright at 5.0 sigma. Thresholds from 4.9 upwards mark only saturated pixels.
     - High
     - The centre is left out of its own window in both passes. An empty pass-1 window gives *E* = 0, so the pixel is not bright unless saturated.
     - Run ``thresholds`` (the spike at 5.0, 8.0 and 15.9375 sigma, in the middle, at an edge and in a corner, and a pixel surrounded by bad pixels). It failed on the previous RTL.
   * - DR-25
     - A root closing at a row end could be read for emission while that row end's flushes were still in flight, so its last run could be missed.
     - Medium
     - Emission of a closed root waits until every flush queued up to its closing row end has been written. In the previous RTL the read of each record word came after its write, so no wrong sum was produced, but 617 of 967 emissions in the workload started with such flushes in flight.
     - An assertion in ``pkf_record_engine`` in every bench run, and runs ``framing`` and ``merges_flush`` (peaks closing at row 255, column 255 and at cut frames, checked bit-exact). These runs also passed on the previous RTL.
   * - DR-26
     - ``clk`` and ``axil_clk`` arrive from separate branches of the chip's tree. Skew between the two pins is seen by no timing run, since the block's Liberty view has no register paths between the clocks.
     - Medium
     - Paths between the clocks carry a further 300 ps of setup and hold uncertainty, and the integration notes require the chip to hold the skew at the pins within that.
     - Sign-off timing in ``func`` at both corners, with the uncertainty in the SDC.
   * - DR-27
     - Reset assertion reaches the output ports and the other domain through clear pins, whose clear-to-output arcs static timing does not time. The peak link could change several nanoseconds after the edge and be captured half cleared.
     - Medium
     - Registers that drive output ports, the counters and status flags that the register file reads, and the configuration registers that the core reads are reset through their data inputs on the ungated clock, so their reset is an ordinary timed path.
     - Runs ``reset_core`` and ``reset_axil`` (outputs hold through the second edge and clear at the third), and sign-off timing of the paths from the synchronizers to those registers.
   * - DR-28
     - In a row whose runs alternate between one peak and others on every second pixel (a comb whose teeth stand between one-pixel peaks), every second flush is of a record whose write-back started four cycles earlier behind another flush. Release 1.1 holds that flush for one cycle, so two flushes take five cycles while they arrive every four. The queue of four is written with no full check, entries are overwritten, and peaks leave with wrong sums or with the contents of stale records. DR-8's bound did not hold, and no run reached the case.
     - High
     - The flush forwards instead of waiting. A second pair of sum registers holds the sums of the flush before the last, and every flush starts in the first free slot. The queue bound is proved under the labeler's arrival rule.
     - Runs ``flush_pairs`` and ``flush_pairs_long``, part of ``merges_flush``, which fail on release 1.1 (``make flush-case-1.1``, R16). The unit bench ``make record-engine-test`` (``make record-engine-test-1.1`` must fail), and the proof ``make record-engine-proof``.
   * - DR-29
     - The plan gave no operand selects. With release 1.1's word-1 memory select, which is the complement of the forward flag, a flush that takes the older sums also adds stale read data, and with the forward flag widened it takes both sum registers at once. Both variants wrote wrong words in the alternating case.
     - Medium
     - Exactly one source for each word: the memory, the last flush's sums or the older sums, selected as the specification gives. An emission in the slot between two flushes of one record needs no term of its own, since the last flush's sums are then still in place.
     - An assertion in ``pkf_record_engine`` that at most one source is selected, in every RTL run. Runs ``flush_pairs`` and ``flush_pairs_long``.
   * - DR-30
     - A flush of one record four cycles after the last one with no flush in between occurs at block level only across a row end. A select that takes the older sums whenever the flush is four cycles behind passes both comb cases.
     - Medium
     - None in the design. A block case takes that branch.
     - Run ``flush_row_end``, which fails with that select planted.
   * - DR-31
     - The arrival rule that sizes the queue was stated but not derived, and nothing checked it. Besides a row end, a frame cut by an early start of frame also gives three flushes in three cycles.
     - Medium
     - The specification derives the rule, and an assertion counts the excess of flushes over one every second cycle in every RTL run. The review's searches gave at most (*n* + 3)/2 flushes in *n* cycles, but a bounded check of the labeler then found a stream with one more, a frame cut right after a merge, 20 pixels after a row-end triple. The rule is therefore (*n* + 4)/2, under which the queue holds at most three entries.
     - The assertion in ``pkf_record_engine``, and runs ``flush_triple_row_end`` and ``flush_triple_cut``.
   * - DR-32
     - A proof that reaches the queue count by a hierarchical name passed for every bound, because the name was read as a new undriven wire.
     - Medium
     - The proof reads the engine through ports, and control runs must fail: release 1.1's engine, and the fixed engine under a loosened arrival rule.
     - ``make record-engine-proof`` and ``make record-engine-proof-1.1``.
   * - DR-33
     - The stored operand feeds the first record adder stage, the block's most repaired setup path, and the plan widened its AND-OR from three terms to five. The new registers are 128 direct flop-to-flop paths, which with clock gates of their own would launch and capture on different gated clocks.
     - Medium
     - The older sum registers share the clock gates of the last flush's sum registers, which have the same enables, and hang on the same leaves.
     - Sign-off timing of the ECO at every corner, compared with R15 in the ECO's run record (release 1.2), and of release 1.3 (R33).
   * - DR-34
     - The fix needs 132 flops and several hundred gates in the record channel, against two spare flops in each of 70 clusters, so it cannot be made in metal.
     - Medium
     - A base-layer ECO on release 1.1's database: the changed registers' cones are copied in, dead gates removed, new cells placed on the final stage's fill, clock, reset and scan connected, routed and repaired, with outline, pins and LEF kept (release 1.2). Release 1.3 builds the corrected RTL with the whole flow in the same outline.
     - The ECO's sign-off configuration with its ``[frozen]`` table, the scan shift and reset checks on the ECO's netlist and database (release 1.2), and sign-off of release 1.3 (R33).
   * - DR-35
     - The plan did not give the reset and scan of the new flops.
     - Low
     - Every new flop takes the core reset through its clear pin, as the record engine's others do, and joins a ``clk`` chain.
     - The four-state reset check on the patched RTL, the resynthesized and the final netlist, and the scan shift check on the ECO's database (release 1.2) and on release 1.3's (R33).
   * - DR-36
     - The specification, the interface description and this table still described the wait and a queue that never overflows.
     - Low
     - Both documents describe the forwarding and the erratum. *W* is kept, and its five cycles for each strong pixel now hold one cycle of margin.
     - The documents of release 1.2.
