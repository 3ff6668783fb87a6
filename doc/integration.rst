Integration notes
=================

Whithorn-PKF is delivered as a flat hard macro for the detector module concentrator, which carries eight instances, one per readout chip. This page gives what the concentrator top must provide and what it receives.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - The routed block, cell ``whithorn_pkf``
   * - LEF
     - Abstract with signal pins on Metal2 to Metal5 and supply pins on TopMetal1
   * - Liberty
     - Timing models at ``slow_1p08V_125C`` and ``fast_1p32V_m40C``, each written in a session with one corner loaded
   * - Netlist
     - The final Verilog netlist with scan
   * - SPEF
     - Extracted parasitics, one file per corner
   * - SDC
     - The block's constraints by mode (``func``, ``scan_shift``)

The specification and the reference model (``model/pkf_model.py``) are handed over with the views.

Clocks
------

``clk`` runs at 137.5 MHz. ``axil_clk`` runs at 68.75 MHz and must be divided synchronously from ``clk`` outside the block, with its rising edges aligned to every second rising edge of ``clk`` at the block's pins. The two clocks are timed together inside the block, and data crosses between them without synchronizers, so the chip must hold this alignment. The block's ``axil_clk`` tree is built to the insertion delay of its ``clk`` tree, so the same skew at the pins is seen inside.

The skew between the rising edges of ``clk`` and ``axil_clk`` at the block's pins must stay within ±300 ps at every corner, including the on-chip variation of the chip's two clock branches. The block is signed off with this allowance added to the setup and hold uncertainty of every path between the two clocks (520 ps setup, 350 ps hold). The block's Liberty view describes arcs at its ports and not the register paths between the two clocks inside it, so the chip's timing run does not see these paths, and the chip must check the skew between the two pins explicitly.

Resets
------

``rst_n`` and ``axil_rst_n`` are asynchronous inputs, each synchronized inside the block with two stages, so each takes effect two cycles of its clock after the pin changes. Each resets only its own domain. The registers that drive output ports are reset through their data inputs and change one cycle later, three edges after the pin. A core reset between the two beats of a peak cuts that peak, so the event builder must discard a first beat that is not followed by a second one with ``m_peak_tlast`` high.

Streams
-------

A frame's last four rows and its last peaks leave the block only as later pixels are accepted. At the end of an acquisition the source must send one more frame, or at least 1,056 further pixels, to flush the block. The pixel output follows the input by 1,054 accepted pixels.

Physical
--------

Pins are grouped by side. ``s_axis_*`` enter on the west edge. ``m_axis_*`` and ``m_peak_*`` leave on the east edge. ``s_axil_*``, ``axil_clk`` and ``axil_rst_n`` enter on the north edge over the north-east corner. ``clk`` and ``rst_n`` enter on the south edge near the middle, and the test ports use the south-east segment of that edge.

Signals route on Metal1 to Metal5. The supply pins ``VDD`` and ``VSS`` are the vertical TopMetal1 straps. TopMetal2 is left to the chip, which must cross the TopMetal1 straps with its own TopMetal2 grid and connect at the crossings.

The specified static drop is 3% per rail from the chip's supply to the block's cells. The block's grid is designed for about 1.5% from its TopMetal1 pins, which leaves about 1.5% for the concentrator's own grid.

Test
----

``test_mode`` and ``scan_en`` must be low in functional operation. In scan test ``test_mode`` is high, which bypasses both reset synchronizers so the tester drives the resets directly. Shift runs at 25 MHz on both clocks. There are 24 chains of at most 600 flops, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 22 are clocked by ``clk`` and chain 23 by ``axil_clk``.
