R01 First synthesis and the merge-table depth
=============================================

The first synthesis of the complete RTL (commit 935d313, ``LABELS`` = 128) was made with ``make synth`` (Yosys, slow-corner Liberty, delay-oriented ABC script). ABC's buffers are counted apart, because the placer's repair replaces them.

.. code-block:: text

       69391 1.08E+06 cells          (buffers excluded)
       10727 5.26E+05   sg13g2_dfrbpq_1
          68 2.1E+03    sg13g2_slgcp_1
   cell area 1080272.0 um2 after buffer removal

The requirements estimate about 33,000 cells, and the locked limit plans 66,000. The labeling units alone took about 21,000 cells at 128 labels (labeler with merge table 14,420, record engine 4,905, peak queue 1,928, unit syntheses with the same Liberty), and the two statistics passes about 12,000 to 13,000 each. ``LABELS`` was therefore set to 64, the low end of the accepted range, which comes nearest the 33,000-cell estimate (commit 73984f7).

.. list-table::
   :header-rows: 1

   * - ``LABELS``
     - Cells without buffers
     - Flops
     - Standard-cell area
     - Core at 53%
   * - 128
     - 69,391
     - 10,727
     - 1.080 mm2
     - 2,067 x 1,478 um
   * - 64
     - 61,538
     - 9,494
     - 0.960 mm2
     - 1,989 x 1,421 um

Even at 64 labels the block is about 1.9 times the 33,000-cell estimate, and 7% under the planned 66,000 of the limits. The rest of the excess lies in the statistics passes, whose products (S squared, nQ, E squared and T squared times V, each split over two stages) and five 12-bit squarers per pass were not in the estimate. With 64 labels, 64 peaks can be open at once, and a row end that closes all of them is read out in 128 record-port cycles, within one row time, so the reference model's label-return rule holds in every bench run.

Not checked here: timing of the synthesized netlist (see the placement records).
