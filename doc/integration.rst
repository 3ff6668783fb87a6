Integration notes
=================

Whithorn-PKF is delivered as a flat hard macro for the detector module concentrator, which carries eight instances, one per readout chip. The die is 2,030.40 x 1,459.08 um, the same in every release. Pixels enter on the west edge and leave on the east edge beside the peak link. The register interface enters on the north edge with its own clock and reset, and ``clk``, ``rst_n`` and the test ports enter on the south edge. This page gives what the concentrator top must provide and what it receives.

Views
-----

``make views`` writes the hand-off views from the final database that sign-off reads. Corners are the kit's, and the fast views pair the standard cells at 1.32 V and −40 °C with the kit's fast SRAM view at 1.32 V and −55 °C.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - View
     - How it is made
     - Corner
   * - GDS
     - The routed block, cell ``whithorn_pkf``, streamed by KLayout from the final DEF with the kit's own layouts of the standard cells and SRAM macros in place of their abstracts
     - None
   * - LEF
     - Abstract of the same database. Signal pins are on their routing layers and the supply pins on TopMetal1. Metal1 to Metal5 and TopMetal1 are obstructed over the whole block except at the pins, and TopMetal2 is left free for the chip.
     - None
   * - Liberty
     - Timing model of the block's ports, one file per corner. Each is written in an OpenROAD session with only its corner loaded, with sign-off's extracted parasitics of that corner, from the boundary constraints (``constraints/whithorn_pkf_boundary.sdc``), which set no driving cell on any input and leave ``scan_en`` and ``test_mode`` free.
     - ``slow_1p08V_125C``, ``fast_1p32V_m40C``
   * - Netlist
     - The final Verilog netlist with the scan chains stitched, without fill cells
     - None
   * - SPEF
     - Sign-off's extracted parasitics, one file per corner
     - The slow corner at maximum RC, the fast corner at minimum RC
   * - SDC
     - The boundary constraints, with the clocks and the port budgets that the block was timed against
     - None

No input of the Liberty views has a driving cell, because the timing-model writer would add that cell's delay to every arc from a clock port and make hold at a data input look better than it is. A session with more than one corner loaded would give every view the slow clock-to-output times, so each corner is written alone.

The LEF gives the block's pins no antenna figures, so the chip's antenna check counts no gate behind an input pin, and a long chip wire into the block can break the kit's rule on the block's own input gates. The chip must protect each of the block's inputs itself, for example with a diode beside the pin, as the block does at its SRAM inputs (specification, Antenna protection).

The specification and the reference model (``model/pkf_model.py``) are handed over with the views.

Pins
----

Each group of pins is placed in a region of its edge that the macros leave free, next to the logic it serves. Positions are in micrometres from the die's lower-left corner. The LEF view gives the exact place and layer of every pin.

.. list-table::
   :header-rows: 1
   :widths: 10 38 8 24 20

   * - Edge
     - Ports
     - Pins
     - Region
     - Layers
   * - West
     - ``s_axis_tdata[15:0]``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - 19
     - y = 168.31 to 1,290.77
     - Metal3
   * - East
     - ``m_axis_tdata[15:0]``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``
     - 19
     - y = 252.57 to 452.57
     - Metal3
   * - East
     - ``m_peak_tdata[63:0]``, ``m_peak_tvalid``, ``m_peak_tlast``, ``m_peak_tready``
     - 67
     - y = 609.54 to 849.54
     - Metal3
   * - North
     - ``s_axil_*``, ``axil_clk``, ``axil_rst_n``
     - 100
     - x = 1,369.93 to 2,030.40
     - Metal2
   * - South
     - ``clk``, ``rst_n``
     - 2
     - x = 909.98 to 949.98
     - Metal2
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - 50
     - x = 1,409.93 to 2,030.40
     - Metal2
   * - Over the block
     - ``VDD``, ``VSS``
     - 
     - Vertical straps over the full height
     - TopMetal1

The regions follow from the macro places of the frozen floorplan. The west region lies between the halos of the two row-store rows, ``m_peak_*`` face the east mouth of the record channel and ``m_axis_*`` lie below the record pair. ``clk`` and ``rst_n`` enter through the 40 um gap in the south row of macros, near the middle of the edge.

Signals route on Metal1 to Metal5 only, and the chip can cross the block on TopMetal2 alone.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - Pin
     - Frequency
     - Source
     - Insertion delay inside the block (slow corner, R33)
   * - ``clk``
     - 137.5 MHz
     - The chip's core clock
     - Registers 2.072 to 2.778 ns, SRAM macro pins 1.637 to 1.935 ns
   * - ``axil_clk``
     - 68.75 MHz
     - ``clk`` divided by two outside the block
     - Registers 2.536 to 2.570 ns

``axil_clk`` must be divided synchronously from ``clk`` outside the block, with its rising edges aligned to every second rising edge of ``clk`` at the block's pins. The two clocks are timed together inside the block and data crosses between them without synchronizers, so the chip must hold this alignment. The block's ``axil_clk`` tree is built to the insertion delay of its ``clk`` tree, so the skew at the pins is also the skew seen between the crossing registers. In scan shift both clocks run at 25 MHz.

The skew between the rising edges of ``clk`` and ``axil_clk`` at the block's pins must stay within ±300 ps at every corner, including the on-chip variation of the chip's two clock branches. The block is timed with this allowance added to the uncertainty of every path between the two clocks, which gives 520 ps for setup and 350 ps for hold instead of 220 ps and 50 ps. The Liberty views hold only arcs at the ports and not the register paths between the two clocks inside the block, so the chip's timing run does not see these paths. The chip must therefore check the skew between the two pins explicitly, at every corner.

Resets
------

``rst_n`` and ``axil_rst_n`` are asynchronous, active-low inputs. Each is synchronized inside the block by two stages on its own clock, which pass both the assertion and the release. The interface description gives the edges at which a reset acts. Both clocks must run while a reset is asserted, because the assertion is clocked through the synchronizer as well.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Clears the pixel pipeline, the labels, the peak queue, the counters, the status flags and the configuration banks. The register file keeps its values and reads the counters as zero. No pixel is accepted, both east outputs are invalid and ``m_peak_tready`` is ignored until the release has passed the synchronizer. After that, input is discarded up to the next start of frame.
   * - ``axil_rst_n``
     - Returns the register file to its reset values, with every AXI4-Lite READY and VALID held low. The core keeps running on the configuration of the frames already started, and the next start of frame copies the reset values. Counters and status flags are not changed.

A core reset between the two beats of a peak cuts that peak. The event builder must discard a first beat that is not followed by a second one with ``m_peak_tlast`` high. The interface description gives the cycle-level behaviour.

Port budgets
------------

Each budget is the part of the clock period that the chip may use outside the block, counted from the mean clock arrival at the block's port registers. The block uses the rest of the period. Every minimum delay is 0 ns, so inputs may change right at the mean clock arrival, and the chip's receiving registers are assumed to need no hold time beyond it.

.. list-table::
   :header-rows: 1
   :widths: 28 14 29 29

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - Pixel in, ``s_axis_*``
     - ``clk``
     - 2.9 ns
     - 
   * - Pixel out, ``m_axis_*``
     - ``clk``
     - 
     - 2.9 ns
   * - Peak link, ``m_peak_*``
     - ``clk``
     - 3.6 ns
     - 3.6 ns
   * - AXI4-Lite, ``s_axil_*``
     - ``axil_clk``
     - 7.3 ns
     - 7.3 ns
   * - Scan, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - both
     - 10 ns at 25 MHz
     - 10 ns at 25 MHz

The block was timed with every input driven by ``sg13g2_buf_4`` and every output loaded with 10 fF. Every output is driven from a register, except ``scan_out`` in scan shift.

Streams
-------

The pixel output follows the input by exactly 1,054 accepted pixels, measured as 1,054 in every bench run (R07). A frame's last four rows and its last peaks therefore leave the block only as later pixels are accepted. At the end of an acquisition the source must send one more frame, or at least 1,057 further pixels, to flush the block, because the last peaks of a frame close only when the row end made by the flush's start of frame acts, 1,056 pixels after it. The flush data must begin with a start of frame, because a pixel after row 255, column 255 without one is discarded along with everything up to the next start of frame, and counts a framing error.

The order in which closed peaks leave on the link is given in the interface description. Every record carries the low 8 bits of its frame number.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps, 4.0 um wide, one of each net every 150 um, with the two nets 75 um apart. ``VSS`` straps are centred at x = 47.58 um and every 150 um after it, and ``VDD`` straps at x = 122.58 um and every 150 um after it. They run over the full height of the die, above Metal1 rails and, over the SRAM macros, Metal5 straps.

The chip must cross the straps with its own TopMetal2 grid and connect at every crossing of the same net. The IR-drop figure assumes horizontal TopMetal2 straps, one pair every 150 um from the die's lower edge, with ``VDD`` centred at y = 37.5 um and ``VSS`` at y = 112.5 um within each pitch. That gives 259 feed points, 133 for ``VDD`` and 126 for ``VSS``, which ``scripts/power_sources.tcl`` writes from the power grid into ``signoff/whithorn_pkf.power.toml``. A chip grid with another pitch or offset needs new feed points and a new IR-drop run.

The specified static drop is 3% per rail from the chip's supply to the block's cells, and the drops of the two grids add. The block's grid is designed for about 1.5% from the crossings, which leaves about 1.5% for the concentrator's own grid up to the crossings. With the feed points above, the block's drop was 0.37% (4.40 mV) on ``VDD`` and 0.26% (3.18 mV) on ``VSS`` at 141.5 mW, the power of the gate-level workload at the typical corner (R33). The worst ``VDD`` point lies at the west edge, at (24.7, 959.6) um.

Decap and spare cells
---------------------

From release 1.1 the base layers carry decoupling capacitance and spare cells. Both are described in the specification (Decoupling capacitance, Spare cells). The figures below are those of release 1.1 (run R15). On R33's database ``make base-report`` counts 53,182 decap cells in 595,902 um\ :sup:`2` (20.6% of the core, about 1.63 nF scaled by area from R15's estimate), 1,400 spare cells in the same 70 clusters with every row point within 247.9 um of a cluster, and 158.4 pF on the clock nets.

The block holds 55,925 decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) of about 1.73 nF, 11.3 times the capacitance of its clock nets, in 21.9% of the core. About a third of it stands beside the clock tree's drivers and in the densest logic, placed before detailed routing, and the rest fills the gaps left after the last repair. Their leakage is about 38.5 uW at the typical corner, and they are in the netlist for LVS. The decap is an estimate from the kit's typical transistor model, and the droop that it allows at a clock edge (about 8% by charge sharing, the decap alone) is an estimate too. The chip's own decap and package are not part of it, and no dynamic drop was analysed.

Seventy spare clusters of 18 cells stand on a 200 um grid over the core, named ``spare_<cluster>_<index>``. Each holds two ``sg13g2_sdfrbpq_1`` scan flops with clear, two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, one each of ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``, ``sg13g2_buf_4`` and ``sg13g2_buf_8``, and a ``sg13g2_tielo`` and ``sg13g2_tiehi`` that tie the cluster's inputs (nets ``spare_<cluster>_low`` and ``spare_<cluster>_high``). Gate outputs are open. The spare flops are clocked by ``clk`` as sinks of the ungated tree, their clears are tied high, and they are stitched into the scan chains like every other flop.

The table gives, for each unit, how far its flops lie from the nearest cluster's centre (Manhattan distance) and how many clusters lie within 200 um of at least one of its flops, on the final database of R15 (``make base-report``). Every point of every row lies within 250.2 um of a cluster.

.. list-table::
   :header-rows: 1
   :widths: 28 14 20 18 20

   * - Unit
     - Flops
     - Mean distance (um)
     - Farthest (um)
     - Clusters within 200 um
   * - ``u_labeler``
     - 2,751
     - 91.7
     - 221.5
     - 32
   * - ``u_pass1``
     - 1,474
     - 97.4
     - 195.8
     - 32
   * - ``u_pass2``
     - 1,489
     - 98.0
     - 201.8
     - 32
   * - ``u_peak_queue``
     - 1,167
     - 96.7
     - 199.9
     - 17
   * - ``u_pixel_in``
     - 352
     - 108.8
     - 222.3
     - 22
   * - ``u_pixel_out``
     - 19
     - 64.7
     - 146.6
     - 10
   * - ``u_record_engine``
     - 1,252
     - 85.8
     - 190.8
     - 29
   * - ``u_regs``
     - 69
     - 145.0
     - 238.3
     - 4
   * - ``u_reset_axil``
     - 2
     - 182.5
     - 184.7
     - 2
   * - ``u_reset_core``
     - 2
     - 102.3
     - 107.8
     - 2
   * - ``u_row_store``
     - 1,062
     - 77.7
     - 199.2
     - 37

Metal-only changes
^^^^^^^^^^^^^^^^^^

A change to the logic after the base layers are fixed can be made in the signal metals alone. It may rewire Metal1 to Metal5 and Via1 to Via4 inside the block. Activ, GatPoly, the contacts and the cells stay as they are, and TopMetal1, which carries the supply pins, stays as well. A change can use:

- the gates and buffers of the clusters within reach, with their inputs moved from the tie net to new drivers;
- the two spare flops of a cluster, which are already on the clock tree and in a scan chain. Using one moves its data input from the tie net, its clear from the tie to the nearest leaf of the core reset tree, and its output to the new loads. Its clock and scan connections stay as they are;
- the decap cells, which can be given up to free their Metal1 for routing, but not replaced by logic, since their sites hold no spare transistor that a metal change can use.

A change that moves a port, uses more cells than the clusters within reach hold, or needs a new clock gate needs a new base. Every change must be judged again by sign-off: timing, the scan chains, equivalence against the changed RTL, LVS and DRC.

Release 1.2
^^^^^^^^^^^

Release 1.2 corrects the record engine's erratum of releases 1.0 and 1.1 (interface description, Erratum of releases 1.0 and 1.1) by an ECO on release 1.1's routed database. Die, core, pins, pin order and the LEF are those of release 1.1. The change needed 132 flops and about 540 gates in the record channel, against 58 spare flops and 464 spare gates in the 29 clusters within 200 um of the record engine, so it could not be made in metal. It changes the base layers.

Release 1.2 is the commit tagged ``release-1.2`` (``runs/release_1.2.rst``), where ``make signoff`` builds release 1.1 and then the ECO (``eco/``, ``eco/eco.mk``). Later commits keep those scripts but no longer run them. Run R21, one uninterrupted build of both releases from a clean checkout, gave SIGNOFF PASS with ``--release`` for release 1.1 and for the ECO, and rebuilt R20's try m, from which the ECO's views and record were taken, byte for byte. The table below gives that layout. The counts of cells added, removed, resized and moved and of nets rerouted are those of sign-off's ``[frozen]`` comparison with release 1.1's database, which counts neither the fill nor the decap taken out to make room (``runs/r20_eco_signoff.rst``, ``runs/release_1.2.rst``).

The ECO copied the fan-in cones of the 84 register and clock-gate inputs whose logic changed, and added the 132 new registers. Cells that drove only the replaced logic were removed. New cells went onto free sites and onto the sites of fill and of decap taken out beside them; every cell of release 1.1 stayed in place but for nine that timing repair sized up and the legaliser moved. The changes to the layout are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Cells or nets
   * - Registers added
     - 132 scan flops of the patch: ``older_first``, ``older_second`` (64 each), ``issue_older``, ``update_older``, ``use_older_first``, ``use_older_second``, all in ``u_record_engine``; and 33 copies of the adder's nine select registers (``*_clone*_reg``), each driving one group of the select's loads in place of its buffer tree
   * - Gates added
     - 556 copied gates of the changed cones, 6 inverters for select loads that take a select inverted, and the buffers of timing repair for slew, setup and hold and the antenna diodes of routing (the stage's repair rounds left 333 more cells than they found)
   * - Cells added in all
     - 1,070 (goal: at most 1,270, 2% of release 1.1's logic cells)
   * - Cells removed
     - 505: 420 gates, buffers and diodes that drove only the replaced logic, and 85 buffers, inverters and diodes of the selects' trees (goal: at most 600)
   * - Cells of release 1.1 resized or moved
     - 9 resized by timing repair and 9 moved by the legaliser (goal: at most 20 each)
   * - Clock tree
     - 11 new leaves (``eco_leaf_early_*``) that clock the select registers and their copies as early as the adder's capture registers allow, and 20 new leaves (``eco_leaf_*``) for new registers that no leaf reached within 60 um; the other new registers joined leaves of their twins or the nearest leaf with room. Six leaves of release 1.1 that cross ``u_ram_hi`` and read over 140 ps of clock slew at the typical corner were split: 25 of their registers now hang on new buffers (``eco_leaf_split_*``) on those leaves, about one buffer delay later. Every other buffer of the tree is unchanged; clock slew is at most 136.5 ps at the typical corner
   * - Scan chains
     - Each of the 165 new registers stands just ahead of the nearest register of the record engine, so chains in the record channel grew by up to 165 flops in all (longest chain in the ECO's scan report)
   * - Wiring
     - 2,948 nets routed again on Metal1 to Metal5 and Via1 to Via4 (goal: at most 4,000), 3.976 m of wire against 3.827 m in release 1.1; TopMetal1 and the supply grid unchanged

The Liberty views of release 1.2 are ``views/eco/whithorn_pkf_slow_1p08V_125C.lib`` and ``views/eco/whithorn_pkf_fast_1p32V_m40C.lib``, written from the ECO's database and sign-off's extraction of it (R20's try m; R21 rebuilt them byte for byte). The LEF, the boundary SDC and the pin list stay those of release 1.1, and sign-off found the rebuilt LEF byte-identical. The netlist, the SPEF and the GDS are those of the ECO's database. A chip that took release 1.1's views renews the Liberty, netlist, SPEF and GDS; its floorplan, pins and supply connections stay. The erratum and its exposure are in the interface description (Erratum of releases 1.0 and 1.1).

The port arcs moved between the two releases although no port's logic changed. ``make eco-views-compare``, at the tag ``release-1.2``, compares the committed views of the two releases table by table (``runs/views_1.1_to_1.2.txt``); in nanoseconds, release 1.2 less release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Arc
     - Kind
     - Slow
     - Fast
   * - ``m_peak_tready`` to ``clk``
     - setup, rising data
     - -0.201
     - -0.067
   * - ``rst_n`` to ``clk``
     - setup, falling data
     - +0.194
     - +0.080
   * - ``clk`` to ``m_axis_tdata[1]``
     - clock to output, rising
     - +0.134
     - +0.046
   * - ``clk`` to ``m_peak_tdata[18]``
     - clock to output, rising
     - +0.089
     - +0.031
   * - every other arc
     - 
     - within 0.08
     - within 0.03

The largest output change was traced: the ECO's router took the net from ``u_pixel_out.m_axis_tdata[1]_reg`` to its output buffer again, on a longer way through Metal5 (59 fF against 42 fF at the slow corner with sign-off's extraction), so that the register's clock-to-output grew from 0.502 to 0.579 ns, and the register's clock came 20 ps later. The other differences were not traced one by one. Every port still meets its budget at every corner (sign-off's port budget check, R20). A chip that timed its paths to the block on release 1.1's views times them again on release 1.2's.

The views of release 1.2 were read back as those of release 1.1 were (below), on the ECO's database and sign-off's extraction of it (R20, try m, ``runs/r20_eco_readback.txt``): the input arcs agree exactly with the block's own timing, and the views give every clock-to-output 22 to 25 ps later than the block at the slow corner and 9 to 11 ps later at the fast one, as for release 1.1.

Release 1.3
^^^^^^^^^^^

Release 1.3 has the function of release 1.2 and is laid out again by the whole flow from the corrected RTL, in release 1.1's die and with its pins: the flow places every signal pin at the rectangle of the committed LEF, and the rebuilt LEF is byte-identical to release 1.1's (R24, R26, R29, R33). Two faults of releases 1.0 to 1.2 that change no function are mended in it. Their reset constraints excepted every clear pin in scan shift from removal and recovery (see Test), and the flow's ECO stage extracted the typical corner, and after its clock-leaf splits every corner, at a scale other than sign-off's (``runs/r22_reset_constraints_and_typical_extraction.rst``). ``make signoff`` builds it from ``rtl/`` and signs it off. Every SRAM input and every gate driven by an SRAM output has antenna protection of its own, and ``make antenna-check`` counts the kit's antenna rules on the GDS with a driver or diode protecting a gate only from the metal that joins them (specification, Antenna protection). Run R33 lays it out, and ``make signoff`` at ba889e3 gives SIGNOFF PASS on it with the own checks passing, the stricter antenna count among them (``runs/r32_slew_and_capacitance_after_diodes.rst``). No release run or tag has followed yet.

Every cell may have moved, so a chip that took release 1.2's views renews the Liberty views, the netlist, the SPEF and the GDS. Its floorplan, pins and supply connections stay. The Liberty views now give ``rst_n`` and ``axil_rst_n`` setup and hold arcs against their clocks, which come from the bypass paths to the clear pins (recovery and removal) and apply in scan test, where the tester drives the resets. In functional operation both resets stay asynchronous, and the chip needs no check on them. At the slow corner the new hold arcs are 0.516 ns for ``rst_n`` and 1.389 ns for ``axil_rst_n`` (rising data, R33). The other arcs moved against release 1.2's by up to 1.46 ns on ``scan_en`` setup, 0.83 ns on ``s_axil_*`` setup and 0.63 ns on a clock to output at the slow corner, and by up to 0.53 ns at the fast corner (``runs/views_1.2_to_1.3.txt``, R33). Every port meets its budget at every corner in sign-off (R33), but a chip that timed its paths to the block on release 1.2's views must time them again.

Test
----

``test_mode`` and ``scan_en`` must be low in functional operation. In scan test ``test_mode`` is high, which bypasses both reset synchronizers so the tester drives the resets directly. Shift runs at 25 MHz on both clocks. There are 24 chains of at most 600 flops, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 22 are clocked by ``clk`` and chain 23 by ``axil_clk``.

In scan test the tester may change ``rst_n`` only from 10 ns to 30 ns after a rising edge of ``clk``, and ``axil_rst_n`` in the same window after a rising edge of ``axil_clk``, that is from a quarter to three quarters of the shift period. The window counts from the mean clock arrival at the block's registers, as the scan budgets under Port budgets do, which lies 1.0 to 2.3 ns after the edge at the pin (R33, fast to slow corner). The block's ``scan_shift`` constraints time recovery and removal at every clear pin, and the data paths from both resets, against that window: in R33 the worst clear pin keeps +3.949 ns of recovery and +11.036 ns of removal.

Liberty readback
----------------

Each Liberty view was read back with the LEF (``make views-readback``) and compared with the block's own timing at the same corner, on the final database and sign-off's parasitics of R33 (``runs/r33_views_readback.txt``), over a few arcs of every interface. Inputs are compared on their setup and hold arcs and outputs on their clock-to-output arcs, with ideal edges at the pins, no uncertainty, no derate and 10 fF loads, which is how the model writer times the block. Figures are in nanoseconds. The input arcs agree exactly. The views give every clock-to-output 22 to 25 ps later than the block at the slow corner and 9 to 11 ps later at the fast one, and their early and late figures are one arc, so a hold check at the chip against an output of the block is optimistic by up to that much. The LEF and the Liberty views name the same 257 signal pins.

.. list-table::
   :header-rows: 1
   :widths: 22 16 15 15 16 16

   * - Arc
     - Kind
     - Liberty, slow
     - Block, slow
     - Liberty, fast
     - Block, fast
   * - ``s_axis_tvalid`` to ``clk``
     - setup
     - -0.575
     - -0.575
     - -0.330
     - -0.330
   * - ``s_axis_tvalid`` to ``clk``
     - hold
     - 1.100
     - 1.100
     - 0.541
     - 0.541
   * - ``clk`` to ``m_axis_tvalid``
     - clock to output
     - 2.489
     - 2.465
     - 1.135
     - 1.126
   * - ``m_peak_tready`` to ``clk``
     - setup
     - 0.390
     - 0.390
     - 0.017
     - 0.017
   * - ``m_peak_tready`` to ``clk``
     - hold
     - 1.165
     - 1.165
     - 0.601
     - 0.601
   * - ``clk`` to ``m_peak_tvalid``
     - clock to output
     - 2.635
     - 2.610
     - 1.176
     - 1.166
   * - ``s_axil_awvalid`` to ``axil_clk``
     - setup
     - 0.848
     - 0.848
     - 0.198
     - 0.198
   * - ``s_axil_awvalid`` to ``axil_clk``
     - hold
     - 1.552
     - 1.552
     - 0.664
     - 0.664
   * - ``axil_clk`` to ``s_axil_rdata[0]``
     - clock to output
     - 2.998
     - 2.973
     - 1.254
     - 1.244

Enable and merge broadcast
--------------------------

The enable ``en`` and the merge-table broadcast close as plain single-cycle paths with no timing exception. The table gives their path ends and worst slacks in nanoseconds on the final database of R33, with sign-off's parasitics of each corner (``make checks``). The ``en`` register drives 188 pins through a tree of 87 buffers: 104 clock-gate enables, 79 other logic pins, four antenna diodes and one scan input. Through the 134 clock gates that it enables it clocks 7,415 flops, and with the flops that take it at a data pin and the 12 enable pins of the row-store macros it reaches 7,481 flops and 12 macro pins in one cycle. The broadcast writes all 64 table entries, 384 root bits, and its worst path at the slow corner runs through 24 cells from ``u_labeler.north_west_valid_reg``.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Path
     - Path ends
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``en``
     - 404
     - +1.088
     - +1.112
     - +4.685
     - +0.358
   * - Merge broadcast
     - 384
     - +0.512
     - +0.678
     - +4.446
     - +0.208

Not checked
-----------

- The skew between the ``clk`` and ``axil_clk`` pins is in no Liberty arc, and only the chip's own check covers it.
- The Liberty views are compared with the block's timing only on the arcs listed above. No view is made at the typical corner.
- Static IR drop was computed at the typical corner, at the workload's power and with the feed points above. Dynamic drop and the current density in the straps were not checked. The decap's capacitance and the droop figure are estimates.
- DRC ran on the KLayout decks with the SRAM macros as black boxes, and density was not checked (R33).
- Scan capture, with ``test_mode`` high and ``scan_en`` low, is not a timed mode. Only functional operation and scan shift are timed.
- No chip-level run has read the views yet.
- The LEF carries no antenna figures, and no chip wire into the block was checked against the antenna rules.
