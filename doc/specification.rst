Whithorn-PKF specification
==========================

Whithorn-PKF is the Bragg peak finder of the detector module concentrator. One instance serves one 256 x 256 readout chip. It takes one pixel per enabled cycle, marks pixels that stand out of the local background (bright) and pixels that belong to a diffraction spot (strong), joins 8-connected strong pixels into peaks and sends each closed peak as a summed record. The block is a flat hard macro in IHP SG13G2, clocked at 137.5 MHz, with six two-port 256x16 SRAM macros for the last six pixel rows and two two-port 256x32 SRAM macros for the label records.

Ports, registers and the protocols at the pins are given in the interface description. This document gives the function, its exact arithmetic, the implementation, the floorplan and the clocking. The reference model in ``model/`` implements the function bit for bit and is part of the hand-off.

Function
--------

Pixel classes
^^^^^^^^^^^^^

Each accepted pixel has a photon count *x* (bits 11:0), a saturated flag (bit 12) and a bad flag (bit 13). A pixel is eligible in pass 1 unless it is bad or saturated. It is eligible in pass 2 unless it is bad, saturated or bright.

Window
^^^^^^

Both passes use the 5 x 5 window centred on the pixel, within the pixel's own frame. A window position is used only when it lies in the same frame as the centre, within rows 0 to 255 and columns 0 to 255, and the position in the centre's row of the same column lies in the centre's frame too. Window positions in an earlier or later frame are never used, and the window never wraps from one row to the next. The second condition matters only near the end of a frame cut short in mid-row. There, the columns past the last pixel of the cut frame are left out whole, including their upper rows, which do belong to the frame.

For each centre and each pass, with the sums taken over the eligible pixels of the window other than the centre itself:

- *n*, the number of eligible pixels (0 to 24)
- *S*, the sum of their counts (17 bits)
- *Q*, the sum of their squared counts (29 bits)

Then the variance numerator is *V* = *n*·*Q* − *S*\ :sup:`2` (34 bits, never negative) and the excess is *E* = *n*·*x* − *S* (signed, 18 bits), with *x* the centre's count whether or not the centre is eligible.

Threshold test
^^^^^^^^^^^^^^

A threshold register holds *t* in sigma as unsigned 4.4, so its 8-bit value is *T* = 16·*t*. The test with threshold *T* passes when

    *E* > 0 and 256·*E*\ :sup:`2` > *T*\ :sup:`2`·*V*

in exact integers of up to 50 bits. This is *E*/*n* > *t*·sqrt(*V*)/*n* without a division or a root.

Bright and strong
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Flag
     - Rule
   * - bright
     - Saturated, or not bad and the pass-1 test passes with ``SIGMA_BRIGHT``.
   * - strong
     - Saturated, or not bad and *x* ≥ ``MIN_COUNT`` and either the pass-2 window holds fewer than two eligible pixels besides the centre and the pixel is bright, or it holds two or more and the pass-2 test passes with ``SIGMA_STRONG``.

Pass 2 uses the pass-1 bright flags of every pixel in its window. The centre is left out of its own window because with it included *E*\ :sup:`2`/*V* can never exceed *n* − 1, so no threshold above 4.9 sigma could be passed by an unsaturated pixel, however far it stood above its background. With the centre left out, a pixel of height *a* over a flat background has *V* = 0 and passes any threshold. With no eligible pixel in its pass-1 window, *E* = 0 and an unsaturated pixel is not bright. Each frame is processed with the configuration copied at its start (see the interface description).

Peaks
^^^^^

A peak is a set of strong pixels of one frame that are joined by 8-connectivity, built in one pass in raster order. Each strong pixel looks at its labeled neighbours west, north-west, north and north-east within its frame (row 0 has no north neighbours, column 0 no west or north-west, column 255 no north-east).

- With no labeled neighbour, the pixel takes a new label. When all ``LABELS`` labels are in use, the pixel stays unlabeled, ``OVERFLOW_COUNT`` increments and ``STATUS.OVERFLOW`` is set. An unlabeled pixel belongs to no peak and joins none.
- With labeled neighbours, the pixel joins their peak. When the neighbours belong to two peaks, the peaks merge. At most two peaks meet at one pixel.

A peak is closed at the end of the first row that adds no pixel to it, and every open peak is closed when its frame ends. A frame ends when the next frame's first pixel is accepted, so a frame's last peaks leave only once later pixels arrive. A closed peak is sent as one record (see the interface description).

Label pool
^^^^^^^^^^

A peak holds one label for each pixel that took a new label, until its record has been read out. The pool has ``LABELS`` labels. The design sets ``LABELS`` to 64, the low end of the accepted 64 to 128, because the block's cell count at 128 was about twice the planned 33,000 cells (see the synthesis record in ``runs/``). Row ends are the events at which a pixel in column 0 is accepted into the labeler, which ends the previous row, or the previous frame when the pixel is at row 0. At each row end, first the labels of the peaks closed at the previous row end are returned, then the peaks due at this row end are closed. Returned labels can be taken from the second pixel of the row on.

The reference model follows this rule exactly. The design returns a peak's labels at the first row end after the peak's record has been read, which is the same row end whenever the record is read within one row time. Emission reads two words per label on port A, so 64 labels closing at one row end are read in 128 cycles, well within the 256 enabled cycles of a row. Under a sustained worst pattern the records wait behind flushes (see Record engine), labels return later, and ``OVERFLOW_COUNT`` can then be higher than the model's.

Latency and throughput
^^^^^^^^^^^^^^^^^^^^^^

The pipeline advances only when a pixel is accepted. Nothing inside the block stalls the input, so the throughput is one pixel per clock cycle, 2,098 frames per second at 137.5 MHz with ``s_axis_tvalid`` held high. The output lags the input by exactly 1,054 accepted pixels (see the interface description for the cycle-level rule).

Implementation
--------------

Units
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Instance
     - Module
     - Function
   * - ``u_reset_core``, ``u_reset_axil``
     - ``pkf_reset_sync``
     - Two-stage reset synchronizers, bypassed by ``test_mode``
   * - ``u_pixel_in``
     - ``pkf_pixel_in``
     - Input registers, the enable ``en``, stream index, frame position, framing checks, configuration banks, position tags of delayed pixels
   * - ``u_row_store``
     - ``pkf_row_store``
     - Six ``pkf_sram_2p_256x16`` macros (``u_ram0`` to ``u_ram5``) holding the last six stream rows, their port schedule, and the row-start flops
   * - ``u_pass1``, ``u_pass2``
     - ``pkf_window_stats``
     - Column sums, window sums, variance numerator and threshold test
   * - ``u_pixel_out``
     - ``pkf_pixel_out``
     - Flag insertion and the east output registers
   * - ``u_labeler``
     - ``pkf_labeler`` with ``pkf_merge_table``
     - One-pass labeling, label pool, closure at row and frame ends, run accumulator
   * - ``u_record_engine``
     - ``pkf_record_engine``
     - Two ``pkf_sram_2p_256x32`` macros (``u_ram_lo``, ``u_ram_hi``), record read-modify-write, summing of closed peaks
   * - ``u_peak_queue``
     - ``pkf_peak_queue``
     - Eight-peak queue, drop counting and the peak link
   * - ``u_regs``
     - ``pkf_regs``
     - AXI4-Lite slave and register file on ``axil_clk``

Kit cells and macros appear only in the wrappers ``pkf_sram_2p_256x16``, ``pkf_sram_2p_256x32``, ``pkf_clock_gate`` and ``pkf_reset_sync``.

Enable and clock gating
^^^^^^^^^^^^^^^^^^^^^^^

The enable ``en`` is the registered acceptance of an input transfer. Its flop is loaded with ``s_axis_tvalid`` while the block is out of reset and locked to the stream, or on a start of frame. It drives every clock gate of the pixel pipeline, every pipeline flop that is not gated, and the memory enables of the six row-store macros, in one cycle across the full width of the block. It is a plain single-cycle path through a buffer tree. Its register is placed at the centre of its loads.

Every register bank with an enable is clock gated through ``pkf_clock_gate``, which holds one ``sg13g2_slgcp_1``, except the registers reset through their data inputs (below), which take their enable through a multiplexer on the ungated clock. The test enable of every gate is ``scan_en``, so every gate passes the clock during scan shift. Flops have an asynchronous reset driven by their domain's synchronized reset. The reset synchronizer output both asserts and releases the reset, so a flop of one domain never changes asynchronously while the other domain captures from it.

Static timing covers the release of an asynchronous reset (recovery and removal) but not the clear-to-output arcs of its assertion, which can take most of a period through the buffer tree of some 9,000 clear pins. Registers whose outputs are captured outside their reset's reach are therefore reset through their data inputs, on an ungated clock, from the synchronizer output. These are the registers that drive the east and north output ports, the status flags and counters that the register file reads, and the configuration and control registers that the core reads. Their reset is an ordinary single-cycle path and is timed as one. They take the reset one cycle after the asynchronously cleared flops, and while their reset is asserted, their D input is forced to the reset value, so the clearing of the logic behind them never reaches their outputs.

Stages are counted in enabled cycles. A value is at stage *s* of pixel *j* when it is loaded at the *s*-th enabled edge after pixel *j* entered the input register. Stage 0 is the input register. When pixel *j* is at stage 0, stage *s* holds the values of pixel *j* − *s*.

Stream index and tags
^^^^^^^^^^^^^^^^^^^^^

The stream index counts accepted pixels, and no frame start resets it. The row store addresses pixel *p* at address *p* mod 256 in macro (*p* div 256) mod 6, so pixel *p* − 256 is the pixel one row up whenever both lie in one frame, whatever the alignment of frames to the count. The index is kept as an 8-bit column count and a stream-row count modulo 6, because a plain binary count would break the modulo-6 sequence when it wraps.

Each pixel carries a tag of its frame parity, frame row and frame column. The row store keeps only the frame parity (bit 15 of each word). The tag of a pixel *d* places back, for *d* up to 1,054, follows from the current frame position *P* (row times 256 plus column) and the length *L* of the previous frame: it is *P* − *d* in the current frame when *P* ≥ *d*, and *P* + *L* − *d* in the previous frame otherwise. Since a frame start less than 1,056 pixels after the previous one is ignored, no window and no output delay spans more than one frame boundary. A pixel before the first frame start after reset has no tag and is never used.

Window masking
^^^^^^^^^^^^^^

A column of five pixels at stream index *q* holds pixels *q*, *q* − 256, *q* − 512, *q* − 768 and *q* − 1024, with the middle pixel *q* − 512 at frame row *m*. Each column is masked against its own middle pixel:

- the two older pixels are used when *m* ≥ 2 and *m* ≥ 1 respectively
- the two newer pixels are used when their frame parity equals the middle pixel's

A window centred on pixel *c* takes the five columns whose middle pixels are *c* − 2 to *c* + 2. The column whose middle pixel is *c* + *k* is used when that middle pixel has the centre's frame parity and the centre's column plus *k* lies in 0 to 255. Because no two frame starts are closer than 1,056 pixels, this is exactly the window rule above, including its second condition.

Row store
^^^^^^^^^

Raw pixels (bits 13:0), the pass-1 bright flag (bit 14) and the frame parity (bit 15) share each 16-bit word. Pass 1 takes its newest row from the input and the four rows above from the macros. Pass 2 takes its newest row straight from pass 1, with the bright flag, and the four rows above from the macros.

Pass 1 has a depth *D*\ :sub:`1` = 10 stages from its column input to the bright flag, and pass 2 has *D*\ :sub:`2` = 10. Every macro access is registered in and out, so data requested at stage *s* is in the capture register at stage *s* + 3. The offsets follow.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Pass-1 column input of pixel *q*
     - stage 3 of *q* (requested at stage 0)
   * - Pass-1 bright flag of centre *c* = *q* − 514
     - stage 13 of *q*, that is when pixel *c* + 527 is at stage 0
   * - Bright write-back of *c*
     - requested with the flag, on port A
   * - Pass-2 column input of pixel *q*\ :sub:`2`
     - when pixel *q*\ :sub:`2` + 530 is at stage 0, three stages after its flag (requested when *q*\ :sub:`2` + 527 is at stage 0)
   * - Pass-2 strong flag of centre *q*\ :sub:`2` − 514
     - when pixel *q*\ :sub:`2` + 540 is at stage 0
   * - Output register of pixel *i*
     - loaded at the enabled edge that takes pixel *i* + 1,054 out of stage 0
   * - Delayed write of pixel *p*
     - requested when pixel *p* + 16 is at stage 0, on port A

The three stages between the bright flag and the pass-2 column exist so that the tail of a row's bright write-back on port A ends before pass 2 starts to read that macro on port A in its next role. The write delay of 16 places every write after pass 2's last read of the same address.

The port schedule of the macro that receives stream row *s*, in request times counted from the enabled cycle in which pixel 256·*s* is at stage 0:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Access
     - Port
     - Cycles
   * - write of row *s*
     - A
     - 16 to 271
   * - pass-1 reads (row *s* as rows above 1 to 4)
     - B
     - 256 to 1279, the first 15 columns of row *s* as the row above excepted
   * - bright write-back of row *s*
     - A
     - 527 to 782
   * - pass-2 reads (row *s* as rows above 1 and 2)
     - A
     - 783 to 1294
   * - pass-2 reads (row *s* as rows above 3 and 4)
     - B
     - 1295 to 1806
   * - write of row *s* + 6
     - A
     - 1552 on

Pass-2 reads of row *s* on port B run until cycle 1806, while pass 1 starts to read row *s* + 6 from the same macro on port B at cycle 1792. Pass 1 therefore takes the first 15 columns of the row above from flops that capture the first 15 pixels of every stream row. With this, no macro sees two accesses on one port in a cycle, and no macro sees a read and a write of one address in one cycle. Both rules are assertions in every simulation: the first in ``pkf_row_store``, where requests meet, and the second in the macro wrappers.

Statistics
^^^^^^^^^^

Each pass forms masked column sums of the five rows (five 12-bit squarers), keeps the last five column sums in registers, and adds the five masked column sums of the window. It then forms *S*\ :sup:`2`, *n*·*Q*, *E*, *E*\ :sup:`2` and *T*\ :sup:`2`·*V*, each product in at least two stages, and compares. *T*\ :sup:`2` is computed when a configuration bank is loaded. At the slow corner a 17-bit product takes most of a period, which sets the ten stages.

Labeling
^^^^^^^^

The labeler takes pass 2's output, one pixel per enabled cycle. The label step is one enabled cycle per pixel because the next pixel's west neighbour depends on it. A previous-row store of 254 entries (valid bit and label) is a shift register of flops, so it needs no read multiplexer. The two remaining pixels of the row above are held as roots in a north window (north-west, north and north-east), which makes up the 256. The merge table holds ``LABELS`` entries, each pointing at its root, with an allocated bit and a record-valid bit per label. A new label points at itself. On a merge the smaller root wins, and every allocated entry equal to the retired root is rewritten to the winner in the same cycle.

To keep the label cycle short, the north-east label is read one cycle early and its root looked up then. The north-west, north and north-east roots are registers that take the broadcast like table entries, so a root retired in the label cycle is already replaced when the next pixel uses it. The label cycle holds the choice of the smaller root and the table broadcast. It is a plain single-cycle path.

Each root has two flags, touched in the previous row and touched in this row, which a merge ORs into the winner. At a row end, a root touched in the previous row but not in this one closes. At a frame end every open root closes. A closed root is handed to the record engine. A closed peak's labels are freed at the first row end after the record engine has read them, their entries then point at themselves again, and their allocated and record-valid bits clear. The broadcast and the emission match only allocated labels, and emission reads only labels whose record is valid, so a freed label never adds a stale record.

Consecutive strong pixels with one root accumulate in a run accumulator (pixel count, intensity, column and row sums, flags). The accumulator is flushed to its root's record when a run of another root starts, when the run's root is retired by a merge, and at each row end.

Record engine
^^^^^^^^^^^^^

Each label owns a 128-bit record at addresses 2*L* and 2*L* + 1 of the two 256x32 macros, used side by side as one 256x64 memory (``u_ram_lo`` holds bits 31:0). With 64 labels only the lower 128 addresses are used. The record words have the layout of the two peak beats. A flush of a label whose record is not yet valid is two writes on port B. Any other flush is two reads on port A and two writes on port B, with forwarding between flushes that hit the same record. Merges are not written to memory.

When a peak closes, the records of every allocated label whose entry is the closed root and whose record is valid are read and summed, using the port-A cycles that flushes leave free, and the sum goes to the peak queue. Emission of a closed root starts only after every flush queued up to the row end that closed it, the run accumulator's flush at that row end included, has written its record. Without that order, a peak whose last strong pixel is the last pixel of a frame would be read before its only record is valid, and an older root could be read between a flush's read and its write. The record engine and the peak queue run on every clock, independent of ``en``.

A pixel causes at most one flush, at a row end or at a labeled pixel whose root is not the run's. A pixel whose west neighbour is labeled starts from that neighbour's root, so it can change the run only by a merge with a smaller north-east root, and the pixel after a merge never flushes, because its north-east neighbour is then empty or in the same component. Within a row, flushes therefore come at most on every second pixel, with one more where a pixel with no labeled west neighbour is followed by a merge. A row end can add one more, so three flushes can come in three consecutive enabled cycles (a one-pixel peak at column 255, the row end and a merge at column 1). A start of frame that cuts a frame short can put a row end right after a merge, and the new frame's first row holds no merges. Since rows are 256 pixels long, at most (*n* + 4)/2 flushes arrive in any *n* consecutive cycles. This arrival rule rests on the argument above and on a bounded model check of the labeler (below), and an assertion checks it in every RTL run. Flushes wait in a queue of four entries and always take priority over emission. Every flush starts in the first free slot. A flush of a record that an earlier flush is still writing takes that flush's sums instead of reading the memory. When the earlier flush started two, three or four cycles before, its sums are taken from the registers that hold the last flush's sums. When it started four cycles before, behind a flush of another record, that flush has since replaced them, and a second pair of registers, which hold the sums of the flush before the last, supplies them. A flush five or more cycles behind reads the memory, which the earlier flush has written by then. Under the arrival rule the queue then never holds more than three entries, which is proved (see Verification). An assertion also checks the queue in every simulation.

In releases 1.0 and 1.1 the flush four cycles behind waited one cycle instead of forwarding, so two flushes took five cycles. Where runs of one peak alternate with runs of others on every second pixel, flushes come every two cycles and every second one meets that wait, so the queue gained one entry every four cycles. Nothing stopped it at four entries, and queued flushes were overwritten (the erratum in the interface description). Under a sustained worst pattern, such as 64 one-pixel vertical stripes, flushes take every port cycle, so closed peaks wait, labels return late, and the open-peak limit is what gives.

Peak queue
^^^^^^^^^^

The queue holds eight peaks of two beats. A peak that arrives at a full queue is dropped and counted. The link outputs are registered.

Register file and configuration banks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The register file runs on ``axil_clk``. ``axil_clk`` reaches the block as its own port with its rising edges aligned to every second rising edge of ``clk``, so the two clocks are timed together and data crosses as plain single-cycle paths with no synchronizer. Only levels cross. Every status flag and counter lives in the ``clk`` domain and is read across. A clear from the register file is a level held for at least one ``axil_clk`` period.

The configuration has two banks selected by frame parity. A frame start fills the bank of the new frame's parity, and each pass and the labeler read the bank of the pixel they work on. The labeler passes the peak-enable bit of the closing frame with each closed root. The frame number travels with the pixels to the labeler.

Scan
^^^^

Scan is full, with 24 chains of at most 600 flops. Chains 0 to 22 hold the ``clk`` flops and chain 23 the ``axil_clk`` flops, so no chain mixes the two domains and no lockup latch is needed. No chain ends on a synchronizer's first stage. In scan shift, ``test_mode`` bypasses both reset synchronizers, so the tester controls every reset. The scan ports stand in the RTL with ``scan_out`` tied low until the flow stitches the chains.

Floorplan
---------

Data flows west to east. Pixels enter on the west edge. The row-store macros stand in two rows along the north and south edges, the statistics between them in the west, the labeler east of the statistics, and the record macros as a facing pair at the east end of the central band, with the record engine in the channel between their pin edges. Pixel output and the peak link leave on the east edge, and the register interface enters on the north edge over the north-east corner.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Macro
     - Instance
     - Place
   * - RS0 to RS2
     - ``u_row_store.u_ram0`` to ``u_ram2``
     - North edge from the west corner, R0, pins facing south
   * - RS3 to RS5
     - ``u_row_store.u_ram3`` to ``u_ram5``
     - South edge from the west corner, MX, pins facing north, with a 40 um gap near the middle for ``clk`` and ``rst_n``
   * - REC0, REC1
     - ``u_record_engine.u_ram_lo``, ``u_ram_hi``
     - East end of the central band, REC0 in R0 over REC1 in MX, 240 um between their pin edges, 110 um from the east edge of the core

Macros keep a 20 um halo, and the channel mouths get soft placement blockages. No layer below Metal5 crosses a macro, so every net between the channel and the rest of the block leaves through a mouth. The channel is therefore wide enough to hold the record engine's 1,250 flops and their logic (about 0.12 mm\ :sup:`2`) inside it, and the corridor east of the pair holds the peak queue's link registers and the east-edge wires. A 100 um channel overflowed global routing by 5,921 edges, because the record engine and the peak queue spilled around the ends of the pair (R05, R06 in ``runs/``). The peak queue and the register file fill the north-east corner east of RS2, under the ``s_axil_*`` pins. ``m_peak_*`` leave on the east edge beside the channel's east mouth and ``m_axis_*`` on the east edge below the record pair. The test pins use the free south-east segment.

Sizes
^^^^^

Utilization is the standard-cell area of the synthesized netlist without ABC's buffers, plus the macro area, over the core area. The frozen netlist (``LABELS`` = 64) was first mapped with the kit's Liberty into 63,014 logic cells, 9,639 of them flops, in 0.992 mm\ :sup:`2`. The macros add 6 x 419.95 x 136.97 um plus 2 x 702.83 x 136.97 um, which is 0.538 mm\ :sup:`2`. At 53% the core is 2.887 mm\ :sup:`2`. At 1.4:1, rounded to whole sites (0.48 um) and rows (3.78 um), it is 2,010.24 x 1,436.40 um. Margins of 10.08 um on the west and east and 11.34 um on the south and north give the die of 2,030.40 x 1,459.08 um, 2.963 mm\ :sup:`2` at 1.39:1, which is frozen with the RTL. The platform's Liberty, which the flow now maps with, gives 63,022 logic cells in 0.993 mm\ :sup:`2`, and the frozen core holds them at 53.00% (R10).

Synthesis maps every flop to ``sg13g2_dfrbpq_1`` (49.0 um\ :sup:`2`), and scan replacement turns each into ``sg13g2_sdfrbpq_1`` (63.5 um\ :sup:`2`), which adds 0.140 mm\ :sup:`2` once the outline is fixed. The clock tree with its gate copies, the reset tree, the buffers and hold cells of repair and the antenna diodes add about 0.29 mm\ :sup:`2` more. The routed design holds 1.426 mm\ :sup:`2` of standard cells, which with the macros fill 67.99% of the core (R11).

The requirements estimate about 33,000 cells, and the first plan counted about 9,000 flops and 24,000 other cells, 0.8 mm\ :sup:`2` in a core near 1,880 x 1,340 um. The frozen netlist is 1.9 times that estimate, within the 66,000 cells that the locked limits plan. In the first synthesis the two statistics passes took about 12,000 to 13,000 cells each, and the labeling units about 21,000 at 128 labels (labeler with merge table 14,420, record engine 4,905, peak queue 1,928). Setting ``LABELS`` to 64 removed 7,853 cells (R01). The remaining excess lies in the statistics passes, whose five 12-bit squarers and products *S*\ :sup:`2`, *n*·*Q*, *E*\ :sup:`2` and *T*\ :sup:`2`·*V*, each over two stages, the estimate left out (R01).

With this die, the north row of macros ends at x = 1,349.93 um and the south row, with its 40 um gap, at x = 1,389.93 um, so the strip east of the rows is about 650 um wide outside their halos (R08). A record macro needs 742.83 um with its halos, so the pair faces itself across the central band instead, at x = 1,207.49 to 1,910.32 um, 110 um from the core's east edge.

Power grid
^^^^^^^^^^

The grid is Metal1 rails under vertical TopMetal1 straps, which are also the block's supply pins. Metal5 straps cross the macros to reach their Metal4 supply pins. TopMetal2 stays free for the chip. Signals route on Metal1 to Metal5. The specified static drop is 3% per rail, fed at the TopMetal1 pins where the chip's TopMetal2 crosses them. Because the concentrator's own grid adds to it, the grid is designed for about 1.5% inside the block, and the integration notes give the split.

Decoupling capacitance
^^^^^^^^^^^^^^^^^^^^^^

The block draws about 0.83 nC from its supply in every cycle (137 mW at the typical corner, 1.2 V and 137.5 MHz, R11). Most of it is drawn just after the rising clock edge, when the clock tree, the registers and the enable tree switch together. The clock nets alone hold 168 pF at global route with the slow corner's wire model (R15), so every edge takes about 0.20 nC from the rails within the clock's slew. Decap is sized so that this charge, taken from the capacitance between the rails with no help from the grid, lowers the supply by no more than 10%. That asks for nine times the clock nets' capacitance, about 1.51 nF. The slow corner's 1.08 V lies the same 10% below the nominal supply.

The kit's decap cells are thin-oxide MOS capacitors. The figures below are estimates from the kit's typical transistor model at 1.2 V and 25 °C, with the leakage from the typical Liberty (R14).

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Cell
     - Sites
     - Capacitance
     - Per site
     - Leakage
   * - ``sg13g2_decap_8``
     - 7
     - 35.5 fF
     - 5.07 fF
     - 0.79 nW
   * - ``sg13g2_decap_4``
     - 4
     - 17.9 fF
     - 4.48 fF
     - 0.40 nW

Decap goes in at two points of the flow. After the last global route, and before detailed routing so that the router sees it, the route stage places fixed decap where the charge is drawn. Every clock buffer and clock gate first gets three times the capacitance that it drives, in the gaps of its own row and the two rows on either side, within 20 um. The 40 um bins with the most logic area then get decap in their smallest gaps first, until the total reaches nine times the clock nets' capacitance. In every bin, half of the free sites stay free for legalization, antenna diodes and the ECO stage's repair. Where a setup path within 0.15 ns of a miss passes through the bin or a neighbouring bin, 80% stay free. Only gaps of four sites or more take decap, and each gap is filled from one end, so that the sites left free stay together. The final stage then fills what the ECO stage left free with decap ahead of plain fill, because no repair follows.

In R15 the route stage placed 21,090 decap cells (13,056 ``sg13g2_decap_8`` and 8,034 ``sg13g2_decap_4``) of 607 pF on 32.7% of the free sites: 267 pF beside 3,389 clock drivers and the rest in the densest bins. It stopped short of the 1.51 nF target, because 758 of the 1,380 bins lay on or beside a path within 0.15 ns of a miss at global route and kept 80% of their sites free. The final fill put 34,835 more (28,346 and 6,489) of 1,122 pF into the gaps that the ECO stage left free.

.. list-table:: Decap in R15's final database (estimates, typical corner)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Decap cells
     - 55,925 (41,402 ``sg13g2_decap_8``, 14,523 ``sg13g2_decap_4``)
   * - Capacitance
     - 1.73 nF, 11.3 times the clock nets' 152.5 pF
   * - Area
     - 631,241 um\ :sup:`2`, 28.9% of the rows and 21.9% of the core
   * - Leakage
     - 38.5 uW
   * - Droop at a clock edge, charge sharing
     - 8.1% (152.5 / (152.5 + 1,729)), within the 10% budget

The clock nets' capacitance here is from sign-off's extraction at the typical corner (``make base-report``). The droop figure counts the decap alone. It leaves out the grid, which refills the charge during the edge, and the capacitance of the idle logic (the other nets hold 1.20 nF) and of the wells, which all lower the droop. It also leaves out the package's inductance and the shape of the current within the edge, which no tool here computes: no dynamic drop was analysed.

Spare cells
^^^^^^^^^^^

Spare cells stand in clusters for a metal-only change. A cluster holds the cells that a typical patch of this design needs, with two buffers strong enough to drive a long ECO net.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - Register, the design's scan flop with clear
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - Gating and inversion
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - Gating
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - Compare and parity
   * - ``sg13g2_mux2_1``
     - 1
     - Select
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
     - Complex gates
   * - ``sg13g2_buf_4``, ``sg13g2_buf_8``
     - 1 each
     - Long ECO nets
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - Ties of the cluster's inputs

The clusters sit on a 200 um grid that starts 100 um inside the core's lower-left corner, 10 by 7 points. A point on a macro or its halo moves to the nearest point of a row. Every point of every row, sampled every 20 um, then lies within 250.2 um (Manhattan distance) of a cluster's centre, and every unit has between 2 (each two-flop reset synchronizer) and 37 clusters within 200 um of its flops (``make base-report`` on the final database of R15). The 70 clusters hold 1,260 cells (1,120 gates and 140 flops) and 140 tie cells in 21,972 um\ :sup:`2`. That is 2.0% of the 63,022 logic cells of the synthesized netlist and 2.2% of their area.

The spares are placed after global placement, before the scan chains are stitched. Every gate input is tied low through the cluster's ``sg13g2_tielo`` and every output is left open. The gates and ties are marked ``dont_touch``, so that repair neither sizes nor removes them and the tie cells are not split. A change reconnects a spare input from the tie net to its new driver.

The spare flops are not marked, because the tree builder stops on a flop that it may not touch. Their clock pins are on ``clk`` from the start, so the tree builder makes them sinks of the ungated tree, balanced with the other registers, and a change never adds a load to a leaf that is already at its fanout limit. Their data inputs are tied low and their clears tied high through the cluster's ties. The chains are stitched through them by location like every other flop, so their scan connection is in place and the scan check shifts through them. A change that uses a spare flop reconnects its data input and output, and moves its clear from the tie to the nearest leaf of the core reset tree. The 140 clocked spare flops draw 0.84 mW (6.0 uW each) in their own clock pins at the typical corner, by sign-off's power analysis of R15, and their leaf wires and the clock buffers that drive them draw more, which was not separated (the tree of R15 has 47 buffers more than R12's).

Antenna protection
^^^^^^^^^^^^^^^^^^

The router's antenna check and sign-off judge a net by the antenna figures in the LEF of its cells and macros. They see neither the wires and gates inside the SRAM macros nor the order in which the metal layers join a gate to its driver. On the wafer a driver's or diode's diffusion protects a gate only once the metal that joins them is etched, so a macro input whose net reaches its driver only on Metal4 carries all of its Metal2 and Metal3 on the macro's gate, on top of the macro's own wire (up to 82 of the limit of 200 on an address pin).

Every macro input, and every gate that a macro output drives, therefore has protection of its own. A tied input within 100 um of its tie cell is protected by it, because the tie's output diffusion (0.30 um\ :sup:`2` in ``sg13g2_tielo``, 0.39 um\ :sup:`2` in ``sg13g2_tiehi``) counts as a diode, and each tied pin has a tie of its own. Every other input, and each gate on a macro output net, gets an ``sg13g2_antennanp`` (2.0 um\ :sup:`2` of diffusion, 1.1 fF) that records the pin it protects. A new diode takes the free site nearest to a point just outside the halo below an input's pin, or beside a load, and a decap cell on that site gives way to it. Where the logic leaves no site within 100 um of the pin, as in the record channel, the nearest site beyond serves. A pin keeps its diode while both stay on one net, and a macro diode that protects no pin any more is removed with its wire. The route stage places the diodes after its timing repair and before the router's own antenna repair, and the ECO stage places them again after each of its edits.

A diode and its wire load the net that they protect, as do the ECO stage's hold cells and its second repair round. The ECO stage therefore ends with slew and capacitance repair (15% under the limits) on the extraction of the routed layout. The diodes that its buffers need are added, the changed nets are routed and extracted again, and the repair is repeated until it changes no cell, for at most four rounds.

R33 places 799 diodes in the route stage and none in the ECO stage, 830 ``sg13g2_antennanp`` with the router's own. 531 of the 799 stand within 60 um of their target and 59 beyond 100 um, on the nearest free site. Of the 1,696 SRAM inputs, 1,183 have a tie as their nearest protection and 513 a diode, at a median of 56.2 um from the pin and 145.6 um at most.

``make antenna-check`` runs the kit's antenna deck on the final GDS with a stricter count. A layer's metal counts toward a gate unless the metal up to that layer already joins the gate to a diffusion of more than 0.16 um\ :sup:`2`, and every gate is held to the limit of 200 without the higher limit that the kit allows with a diode. Metal ratios from 200 up to 220 are accepted and listed. A higher ratio, and any item of another antenna rule, fails. The deck's own count takes a gate as protected when any diffusion is on its net, and reports nothing on a wire whose diode only a higher metal joins (``make antenna-check-fault``).

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Sinks
   * - ``clk``
     - 7.2727 ns
     - All core flops, clock gates and the eight macros
   * - ``axil_clk``
     - 14.5454 ns
     - The register file and its reset synchronizer

The ``axil_clk`` tree is built to the insertion delay of the ``clk`` tree at the crossing registers, because its few sinks would otherwise be clocked about 1 ns early. The macro clock pins are tapped about 0.5 ns ahead of the registers that feed and capture them. This gives the 5.1 to 5.4 ns read paths room and covers the macros' input hold (about 0.9 ns at the slow corner and 0.37 ns at the fast one).

Timing budget
^^^^^^^^^^^^^

At 7.2727 ns with 220 ps of setup uncertainty and 5% derates, about 6.7 ns is usable at the slow corner. The paths that set the design are the macro read capture (5.4 ns clock-to-output of the 256x32 macro), the label cycle (about 6.2 ns with scan-flop setup and a three-level broadcast tree), the ``en`` broadcast, the statistics products and the 36-bit adds of the record flush. Each is a plain single-cycle path with no timing exception.

Port budgets are counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_*``
     - ``clk``
     - 2.9 ns
     - 
   * - ``m_axis_*``
     - ``clk``
     - 
     - 2.9 ns
   * - ``m_peak_*``
     - ``clk``
     - 3.6 ns
     - 3.6 ns
   * - ``s_axil_*``
     - ``axil_clk``
     - 7.3 ns
     - 7.3 ns

Corners are the kit's ``slow_1p08V_125C`` (setup), ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` (hold). The kit's fast SRAM view is characterised at 1.32 V and −55 °C and is paired by role with the standard cells' fast corner.

Clock tree
^^^^^^^^^^

Every clock gate is split into copies that each drive one compact group of at most 64 of its registers, so the tree below a gate stays local and the long distances are covered once, by the tree above the gates. A bank behind one gate can span the die (the labeler's previous-row store, 1,778 flops over 1,866 um), and its gate would otherwise need a second die-wide tree in series with the first. Tree buffers stand up to 300 um apart. Subtrees whose registers arrive more than 0.2 ns before the latest are delayed at their input, which leaves about 0.1 ns for the difference between estimated and extracted wires within the 0.3 ns aimed at across all registers. The macro taps hang from the tree through a buffer at the driver of the net they take, so that their long wires do not load the registers of that net. A few small gated banks in the record channel get leaf nets that run several hundred micrometres from the tree's last buffers, which stand in the channel, to their registers; the ECO stage reads the clock slew at the typical corner on the extracted wires and splits every leaf net with a register pin over 130 ps into compact groups of registers, each behind a buffer at its centre.

Closure margins
^^^^^^^^^^^^^^^

The flow times every stage as sign-off does: the platform's Liberty, the kit's extraction rules with the LEF's via resistance, and wire capacitance scaled by 1.12 at the slow corner, 1.0 at the typical corner and 0.88 at the fast corner, each factor applied to the values as extracted. The margins below are what the flow holds beyond the limits.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Margin
     - Reason
   * - Hold after the clock tree
     - 50 ps
     - Placement moves when the hold cells are legalized
   * - Hold on the global route
     - 80 ps
     - Detailed routing adds coupling that the guides do not show
   * - Setup in the ECO stage
     - 150 ps
     - The hold cells and the routing of the changed nets that follow the repair took 106 ps from the write data of ``u_ram_hi`` (R25)
   * - Hold in the ECO stage
     - 30 ps
     - Extracted wires, the same as sign-off's
   * - Slew and capacitance
     - 15% under the limits
     - One net grew by 60% from the global to the detailed route (R08)
   * - Slew and capacitance at the end of the ECO stage
     - 15% under the limits, on the extraction of the routed layout, until repair changes no cell
     - Hold cells and diodes added after the stage's first repair left one SRAM input 4.6 ps over its slew limit and one SRAM output 4.6 fF over its capacitance limit (R29)
   * - Longest unbuffered net
     - 400 um
     - The same net, 378 um long, ended at 0.26 pF behind an ``o21ai_1``
   * - Farthest load of an SRAM output
     - 150 um, then a buffer outside the halo
     - SRAM outputs drove loads up to 317 um away; extracted, 11 of them passed their 64 fF limit at the slow corner (R10, before the ECO stage)
   * - SRAM output capacitance in the ECO stage
     - 15% under the limit, else a buffer outside the halo
     - One output at 66.62 fF after the ECO stage had buffered the others (R10)
   * - Clock slew at the typical corner in the ECO stage
     - 130 ps, against sign-off's 150 ps
     - 15 register clock pins up to 179.68 ps on wide leaf nets (R10)

Verification
------------

The testbench ``tb/whithorn_pkf_tb.sv`` drives the ports from the test cases in ``tests/cases/``, which ``tests/cases/generate.py`` writes with the reference model, and compares every output pixel and every peak with the model bit for bit. Each peak is matched to the model's peak as it arrives, and the latest send time of the interface description (Peak order) is checked for every peak. Register reads are compared with the values that the model gives for the cycle of the read. Each run prints its latency in accepted pixels and its longest peak wait, and fails on any difference.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``workload``
     - Two whole diffraction frames with ``s_axis_tvalid`` held high, then a flush. Gives the frame rate and latency figures and the activity for power.
   * - ``gaps``
     - 64 rows with random input gaps, ``m_peak_tready`` toggling
   * - ``reset_core``
     - Core reset between the two beats of a peak, during a long stream with a counter read inside it, and a start of frame in the first cycle after the release
   * - ``reset_axil``
     - Register-interface reset in mid-traffic, with the core running on and the next frame taking the reset values
   * - ``registers``
     - Identification and reset values, the widths of the writable registers, and unlisted addresses, which read zero and ignore writes
   * - ``backpressure``
     - Forty peaks against a stalled link, so eight wait and the rest are dropped and counted
   * - ``overflow``
     - Every label in use, new peaks counted as label overflows, and exactly ``LABELS`` open peaks
   * - ``framing``
     - Surplus transfers after row 255, column 255, frames cut at columns 1, 37 and 255, markers 1,055 and 1,056 pixels after a start of frame
   * - ``merges_flush``
     - Root changes and merges on consecutive pixels, at row ends and on the first pixels of runs, U shapes whose labels are reused, and peaks on the last and first rows of consecutive frames, then the record engine's five flush patterns (below)
   * - ``pixels``
     - Sums past 32 bits, and bright pixels whose pass-2 windows hold fewer than two eligible pixels
   * - ``thresholds``
     - Single pixels over a flat background at several thresholds, in the middle, at an edge and in a corner, and surrounded by bad pixels
   * - ``status``
     - Single framing errors on both phases of ``axil_clk``, clearing of the sticky flags and counters held at zero

In ``gaps`` a gap follows each pixel with probability 1/14, and its length is drawn uniformly from 1 to 64 cycles (NumPy's default generator, seed 2). The run prints how many gaps of 1 and of 64 cycles occurred and fails unless both occur and no gap exceeds 64 cycles.

Assertions in the RTL check that no row-store macro port gets two requests in one cycle, that the flush queue never overflows, that every closed root has a record to read and that emission waits for the flushes of its row end. They are active in every RTL run and absent from netlists.

The same runs are made on the synthesized and the final netlist by sign-off, from three random start states and from all ones, with scan held off. Sign-off also draws mutants of the RTL and measures line and branch coverage over all runs. A mutant in bit 27 of ``PEAK_COUNT`` survives sign-off's draw, because reaching that bit through the ports takes 2\ :sup:`27` peaks and a bench run may not reach inside the design. The directed test ``make carry-test`` (``tb/peak_count_carry_tb.sv``, Icarus) presets the counter to 0x07FF_FFFD from the testbench, sends six single-pixel peaks through the ports, and reads ``PEAK_COUNT`` over AXI4-Lite after each one, across the carry into bit 27 and through a clear. With bit 27 of the increment held at zero in a copy of the RTL (``make carry-test-fault``) it fails at the third peak. The test cannot join sign-off's mutant check as an extra bench, because that check simulates a flattened copy of the design in which the preset's hierarchical name no longer exists, and the bench then does not build. Two more mutants survive the draw. Neither has shown a difference at the block's ports, and neither has been proven equivalent there. Each is caught instead by a directed testbench of its own unit in Icarus. These benches stand beside sign-off's mutant check for the same reason as the carry test, since the flattened copy has no such units. The first mutant forces bit 4 of the first root high in the comparison of two merging roots, so that root 16 wins over root 1. The peak's sums do not depend on that choice, and the order in which peaks leave is free within the bound of the interface description. ``make root-merge-test`` (``tb/merge_root_tb.sv``) drives ``pkf_labeler`` with a pattern in which root 1 in the north-west meets root 16 in the north-east, and root 17 in the west meets root 15 in the north-east. Against the rule under Labeling (the smaller root wins, and every entry of the retired root is rewritten to the winner), it checks the label that each merging pixel's run is flushed to, the roots closed at every row end and the labels whose entry is each root. With the mutant planted in a copy of the RTL (``make root-merge-test-fault``), the first merge's run is flushed to label 16, root 16 closes in place of root 1, and root 1 holds no label. The second mutant removes the reset of ``centre_words``, a two-word shift register of pixel words in the first statistics pass. A core reset clears the pixel pipeline (interface description, Resets), and a column reaches the output of a pass as the flag of its middle pixel 12 enabled cycles after it is taken (Row store), so the first 11 outputs after a release can only be cleared words. ``make centre-reset-test`` (``tb/centre_reset_tb.sv``) resets ``pkf_window_stats`` twice in mid-traffic, once right after an accepted column and once in a gap, with the enable low during the reset as at the block. It takes a column in the first cycle after each release and checks that the first 11 outputs are zero and the later ones are the middle words of the new columns. With the mutant planted (``make centre-reset-test-fault``), the 7th and 8th enabled cycles after the release give two words of the pixels taken before the reset. At the block's ports these words are expected to stay hidden, because they stand for pixels before the first frame start, which are never used. This is reasoned from the RTL and not proven.

The record engine has a unit testbench and proofs of its own, beside the runs above. ``make record-engine-test`` (``tb/record_engine_tb.sv``, Icarus) drives ``pkf_record_engine`` with the real memory wrappers from a model of the labeler working on generated images, feeds the same pixels to the real ``pkf_labeler`` and fails on any difference in flushes, closures or matches, so every flush stream is one that the labeler produces. It checks every peak against the sum of its flushes, every written word, and a queue of at most four entries. Five cases of the block's testbench drive the record engine's flush patterns: ``flush_pairs`` and ``flush_pairs_long`` (the comb of the erratum, to columns 44 and 200), ``flush_row_end`` (a flush four cycles after the last one of its record with no flush between, across a row end), ``flush_triple_row_end`` and ``flush_triple_cut`` (three flushes in three cycles at a row end and at a cut frame). The bench run ``merges_flush`` is the ``merges`` case followed by the five patterns, each after a core reset and with its frame cut at row 32 so that the case fits the testbench's memories. ``make flush-case`` runs all six in Icarus. ``make flush-case-1.1`` and ``make record-engine-test-1.1`` must fail on release 1.1's RTL, which ``make rel11-rtl`` rebuilds in ``build/rel11/rtl/`` by taking the correction (``eco/rtl.patch``) out of a copy of ``rtl/``.

``make record-engine-proof`` runs SymbiYosys on ``eco/formal/record_engine.sby``, with the engine's free inputs as ports of a harness, clock gates as enables and the memories replaced by a model of one tracked record with the wrappers' latency (free data for every other address). The results are these.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Task
     - Property
     - Result
   * - ``queue_bound``
     - At most three entries queued, and no flush written into a full queue, for every stream that keeps the arrival rule
     - Proved by induction (k = 2). Release 1.1 fails at its 15th cycle.
   * - ``record_order``
     - Each flush of the tracked record adds exactly the words that the earlier flushes wrote (zero on a first flush), writes port B at its own address in its fourth and fifth cycles only, leaves the queue in order, and never reads an address on the edge that writes it
     - Proved by induction (k = 5), on release 1.1 too
   * - ``record_cover``
     - The tracked record is fed at distances 2, 3, 4 with another flush between, 4 with an emission or an idle slot between, and 5 or more, and the queue reaches three
     - All seven reached. On release 1.1 the two distance-4 cases are not reached.
   * - ``flush_arrival``
     - The labeler's flushes keep the arrival rule (16 labels, every cycle enabled, free frame starts at least 1,056 pixels apart)
     - Bounded to 270 cycles from reset, not complete

The proofs do not cover the sums formed from the operands, emission reads against flush writes, a reset in mid-traffic or scan. ``make record-engine-proof-1.1`` must find the counterexample on release 1.1.

RTL freeze
----------

The RTL is frozen at commit 98935c2, the netlist of the first complete run to GDS. Any later change to ``rtl/`` needs a reason from a timing or sign-off report, a review finding or a failing test, and is recorded in ``runs/`` with it. The one change since, the record engine's correction of the flush-queue erratum (R16), was first laid out as an ECO on release 1.1's database (release 1.2, with the change kept as ``eco/rtl.patch``) and is now part of ``rtl/``, from which the whole flow builds release 1.3 (R33). The die derived under Sizes is the die-area goal, which the locked limits (``signoff/whithorn_pkf.limits.toml``) hold on ``die_area_um2``.
