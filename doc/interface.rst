Interface
=========

Whithorn-PKF has four interfaces: the pixel input on the west edge, the pixel output and the peak link on the east edge, and an AXI4-Lite register interface on the north edge. The pixel and peak interfaces are clocked by ``clk``. The register interface is clocked by ``axil_clk``. This page gives what is seen at the ports and registers, in enough detail to verify the block from it. How the function is computed is given in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 137.5 MHz (7.2727 ns).
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Synchronized inside the block.
   * - ``axil_clk``
     - in
     - 
     - Register clock, 68.75 MHz. Its rising edges coincide with every second rising edge of ``clk`` at the pins.
   * - ``axil_rst_n``
     - in
     - async
     - Register-interface reset, active low. Synchronized inside the block.
   * - ``s_axis_tdata[15:0]``
     - in
     - ``clk``
     - Input pixel. Bits 11:0 photon count, bit 12 saturated, bit 13 bad pixel, bits 15:14 ignored.
   * - ``s_axis_tvalid``
     - in
     - ``clk``
     - A pixel is transferred in every cycle in which it is high. There is no TREADY.
   * - ``s_axis_tuser``
     - in
     - ``clk``
     - Start of frame, marks the pixel at row 0, column 0.
   * - ``s_axis_tlast``
     - in
     - ``clk``
     - End of row, marks the pixel at column 255.
   * - ``m_axis_tdata[15:0]``
     - out
     - ``clk``
     - Output pixel. Bits 13:0 as received, bit 14 bright, bit 15 strong.
   * - ``m_axis_tvalid``
     - out
     - ``clk``
     - High for one cycle with each output pixel.
   * - ``m_axis_tuser``
     - out
     - ``clk``
     - High on the output pixel at row 0, column 0 of a frame.
   * - ``m_axis_tlast``
     - out
     - ``clk``
     - High on the output pixel at column 255.
   * - ``m_peak_tdata[63:0]``
     - out
     - ``clk``
     - Peak record beat.
   * - ``m_peak_tvalid``
     - out
     - ``clk``
     - Beat valid. Once high, it stays high with stable data until the beat is taken.
   * - ``m_peak_tlast``
     - out
     - ``clk``
     - High on the second beat of each peak.
   * - ``m_peak_tready``
     - in
     - ``clk``
     - The beat is taken in each cycle in which ``m_peak_tvalid`` and ``m_peak_tready`` are both high.
   * - ``s_axil_*``
     - 
     - ``axil_clk``
     - AXI4-Lite slave, 8-bit address, 32-bit data, no AWPROT or ARPROT.
   * - ``test_mode``
     - in
     - 
     - Low in functional operation. High in scan test, where it also bypasses both reset synchronizers.
   * - ``scan_en``
     - in
     - 
     - Scan shift enable. Low in functional operation.
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - ``clk``, ``axil_clk``
     - Scan chains 0 to 23. Chains 0 to 22 are clocked by ``clk`` and chain 23 by ``axil_clk``.

Every output is driven from a register, except ``scan_out`` in scan shift.

Pixel input
-----------

A pixel is transferred at each rising edge of ``clk`` at which ``s_axis_tvalid`` is high. The source cannot be stalled, and gaps of any length are allowed. Transfers that the block accepts are numbered from 0 after each core reset. This number is the pixel's stream index.

After a core reset the block discards every transfer until the first one with ``s_axis_tuser`` high. That transfer is accepted as row 0, column 0 of a frame, and from then on every transfer is accepted. Each accepted pixel gets a frame position. Columns run from 0 to 255 and rows from 0 to 255. The position advances by one column with each accepted pixel and wraps to the next row after column 255.

A start of frame is normally seen on the pixel that follows row 255, column 255. The other cases are these.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - ``s_axis_tuser`` on a pixel that is not at row 0, column 0, at least 1,056 accepted pixels after the previous frame start
     - The frame is cut. The pixel starts a new frame at row 0, column 0. One framing error.
   * - ``s_axis_tuser`` less than 1,056 accepted pixels after the previous frame start
     - The marker is ignored and the pixel keeps its position. One framing error.
   * - No ``s_axis_tuser`` on the transfer after row 255, column 255
     - That transfer and every later one are discarded until the next transfer with ``s_axis_tuser`` high, which starts a new frame at row 0, column 0, as after a core reset. One framing error.
   * - ``s_axis_tlast`` on a pixel whose column is not 255
     - The marker is ignored. One framing error.
   * - No ``s_axis_tlast`` on a pixel at column 255
     - Not checked. The position wraps as usual.

Markers on discarded transfers are not checked. A pixel counts at most one framing error, even when two of these cases meet on it. Each frame start, normal or not, increments ``FRAME_COUNT``. Frames are numbered from 0 after each core reset, and the low 8 bits of this number are the frame number of the peaks found in the frame.

Pixel output
------------

Every accepted pixel leaves on the pixel output with its bright and strong flags, in input order, with ``m_axis_tdata[13:0]`` equal to the bits received. The output is a delay line counted in accepted pixels. If input transfer *i* + 1,054 is sampled at rising edge *k*, pixel *i* is driven with ``m_axis_tvalid`` high from edge *k* + 1, and the receiver samples it at edge *k* + 2. With ``s_axis_tvalid`` held high, each pixel is therefore sampled at the output 1,056 clock cycles after it was sampled at the input. The last 1,054 pixels of a stream stay inside the block until later pixels push them out, and the row end that closes the last peaks of a frame is made by the next start of frame, at stream index *j*, and acts only after input pixel *j* + 1,056 is sampled (see Peak order). The source must therefore send one more frame, or at least 1,057 further pixels that begin with a start of frame, at the end of an acquisition.

``m_axis_tuser`` and ``m_axis_tlast`` give the output pixel's frame position as the block assigned it. They do not repeat the input markers, so an ignored start of frame or a misplaced end of row is not passed on.

Peak link
---------

A peak leaves as two beats. The second beat has ``m_peak_tlast`` high. A peak's two beats are always sent back to back, and the link runs on every clock, independent of pixel gaps.

.. list-table:: First beat (``m_peak_tlast`` low)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 35:0
     - Column sum, the sum over the peak's pixels of photon count times column
   * - 63:36
     - Intensity, the sum of the photon counts

.. list-table:: Second beat (``m_peak_tlast`` high)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 35:0
     - Row sum, the sum over the peak's pixels of photon count times row
   * - 52:36
     - Pixel count
   * - 60:53
     - Frame number, low 8 bits
   * - 61
     - Saturated, set when any pixel of the peak is saturated
   * - 62
     - Edge, set when any pixel of the peak lies in row 0, row 255, column 0 or column 255
   * - 63
     - Zero

The photon count of a saturated pixel is its bits 11:0 as received. All sums are exact for any peak of one frame (not in releases 1.0 and 1.1, see the erratum below). The centroid is the column sum or row sum divided by the intensity, which is left to the receiver.

The block holds up to eight peaks waiting to be sent, besides a peak whose first beat has been taken. A peak that closes while eight are waiting is dropped. It increments ``DROP_COUNT`` and sets ``STATUS.DROP``. ``PEAK_COUNT`` increments at the edge after the one that takes the second beat of a peak. While ``CONTROL.PEAK_ENABLE`` was low at the start of the peak's frame, its peaks are discarded without being counted.

Peak order
^^^^^^^^^^

The order in which closed peaks are sent is not specified, not even between peaks of different frames. Each record carries its frame number, and a receiver that needs an order must sort. What is specified is the latest time at which a peak is sent.

A peak closes at a row end, made by the pixel in column 0 after the first row that adds no pixel to the peak, or by the first pixel of the next frame (see the specification). Let *j* be the stream index of that pixel. The row end acts at the first rising edge of ``clk`` after input pixel *j* + 1,056 is sampled, and the peak is not sent before that edge. Count the rising edges at which ``m_peak_tready`` is high, from the act edge on and including it. Unless the peak is dropped, its second beat is taken at or before the edge at which this count reaches

    *W* = 64 + 2·``LABELS`` + 5·*S* + 8·*R*

which is 192 + 5·*S* + 8·*R* with the 64 labels of the block as delivered. *S* is the number of strong pixels and *R* the number of pixels in column 0 (a pixel with ``m_axis_tuser`` high or after one with ``m_axis_tlast`` high) among the output pixels from pixel *j* to the last one driven up to that edge. With ``m_peak_tready`` held high no peak is dropped, because the link sends a peak every two cycles and the record engine needs at least two cycles for each peak.

*W* follows from the record engine. Each label's record is read in one slot of two cycles on the record port, and each flush takes one slot ahead of any read. When the peak closes, at most ``LABELS`` labels are in use, and reading them takes 2·``LABELS`` cycles. The record engine reads the waiting root with the smallest label first, so a peak that closes later can be sent first. Any further label that such a peak holds was taken after the row end, at most one for each strong pixel. A strong pixel therefore adds at most one read and one flush (4 cycles, counted as 5, the figure of releases 1.0 and 1.1, whose flushes could wait one cycle more). A row end adds one flush and holds the reads until every flush queued up to it has been written (8 cycles). The remaining 64 cycles cover the three cycles to the first read, a slot in progress, up to seven flushes queued before the row end, ten cycles from the last read to the second beat, and up to seven peaks ahead in the queue.

Where about one pixel in five is strong over a long stretch, *W* grows as fast as time and limits nothing. This is the case under a sustained worst pattern, such as 64 one-pixel vertical stripes (328 cycles of *W* for each row of 256 pixels), where flushes can take every slot of the record port while the pattern lasts and closed peaks wait.

Erratum of releases 1.0 and 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Releases 1.0 and 1.1 can send wrong sums on a legal pixel stream and report nothing. Release 1.2 corrects this with the same ports, cycle timing, latency and LEF, and release 1.3 keeps the correction. Their Liberty views are new (integration notes, Release 1.2 and Release 1.3).

The fault needs runs of one peak that alternate with runs of other peaks in one row, with a run starting on every second enabled pixel. An example is a row whose strong pixels stand in every second column and belong alternately to one large peak and to single-pixel peaks (a comb whose teeth reach down between isolated pixels). Each such pair of runs costs the record engine one cycle more than the input gives, so the backlog grows by one entry every four enabled cycles while the pattern lasts. With full-rate input a pattern of about ten pairs in one row is enough, while pixel gaps give the engine the cycles it lacks. Streams whose strong pixels form compact spots, separated by more than two columns within a row, do not show the fault.

Once the backlog passes four entries, run sums are lost or applied twice. The intensity, pixel count, column sum and row sum of the peaks involved can be too low or too high, and a peak whose first run is lost is sent with the fields that its label's record held from an earlier peak, frame number and flags included. The number of peaks sent, ``PEAK_COUNT``, ``DROP_COUNT`` and every ``STATUS`` bit are unaffected, so the fault cannot be seen from the registers.

Register interface
------------------

The slave accepts one write and one read at a time. A write is accepted when ``s_axil_awvalid`` and ``s_axil_wvalid`` are both high. ``s_axil_awready`` and ``s_axil_wready`` are then asserted together for one cycle, and ``s_axil_bvalid`` follows in the next cycle and stays high until ``s_axil_bready``. No new write is accepted while ``s_axil_bvalid`` is high. A read is accepted with ``s_axil_arready`` for one cycle, ``s_axil_rvalid`` follows in the next cycle, and no new read is accepted while ``s_axil_rvalid`` is high. Every response is OKAY. ``s_axil_wstrb`` is ignored and every write updates the whole register. Addresses that are not listed read as zero and ignore writes. Address bits 1:0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 12 48

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x504B4601
     - Identification
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x00000001
     - Bit 0 ``PEAK_ENABLE``, bit 1 ``CLEAR_COUNTERS``
   * - 0x08
     - ``SIGMA_BRIGHT``
     - RW
     - 0x00000040
     - Bits 7:0, bright threshold in sigma, unsigned 4.4 (reset 4.0)
   * - 0x0C
     - ``SIGMA_STRONG``
     - RW
     - 0x00000030
     - Bits 7:0, strong threshold in sigma, unsigned 4.4 (reset 3.0)
   * - 0x10
     - ``MIN_COUNT``
     - RW
     - 0x00000002
     - Bits 11:0, least photon count of a strong pixel
   * - 0x14
     - ``STATUS``
     - RW1C
     - 0x00000000
     - Bit 0 ``FRAMING``, bit 1 ``OVERFLOW``, bit 2 ``DROP``, sticky
   * - 0x18
     - ``FRAME_COUNT``
     - RO
     - 0
     - Frame starts
   * - 0x1C
     - ``PEAK_COUNT``
     - RO
     - 0
     - Peaks sent
   * - 0x20
     - ``DROP_COUNT``
     - RO
     - 0
     - Peaks dropped at a full queue
   * - 0x24
     - ``OVERFLOW_COUNT``
     - RO
     - 0
     - Strong pixels left unlabeled because no label was free
   * - 0x28
     - ``FRAMING_COUNT``
     - RO
     - 0
     - Framing errors

Unused bits read as zero. The counters are 32 bits wide and wrap.

Configuration timing
^^^^^^^^^^^^^^^^^^^^

``SIGMA_BRIGHT``, ``SIGMA_STRONG``, ``MIN_COUNT`` and ``CONTROL.PEAK_ENABLE`` are copied at each frame start into the configuration bank of the new frame. Every pixel and every peak of a frame is processed with the values that the registers held when the frame's first pixel was accepted. A write that completes (``s_axil_bvalid`` asserted) at least four ``clk`` cycles before the start-of-frame transfer applies to that frame, and a write that completes later applies to the next one at the latest.

Counters and status
^^^^^^^^^^^^^^^^^^^

Counters and status flags belong to the core and are read across by the register interface. While ``CONTROL.CLEAR_COUNTERS`` is 1 all five counters are held at zero. It stays 1 until it is written with 0. Writing 1 to a ``STATUS`` bit clears it. The clear reaches the core as a level of one ``axil_clk`` period and acts in its first ``clk`` cycle. A status event in that cycle or later sets the flag, so an event is never lost. A read accepted at edge *a* returns the value held after edge *a* − 1, or a later one.

``PEAK_COUNT`` counts as the peak link describes. The other counters and the flags count an event at these rising edges of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Counter and flag
     - Edge at which an event is counted
   * - ``FRAME_COUNT``
     - The second edge after the edge that samples the frame start
   * - ``FRAMING_COUNT``, ``STATUS.FRAMING``
     - The second edge after the edge that samples the transfer with the error
   * - ``OVERFLOW_COUNT``, ``STATUS.OVERFLOW``
     - For strong pixel *i*, the first edge after input pixel *i* + 1,055 is sampled
   * - ``DROP_COUNT``, ``STATUS.DROP``
     - The edge at which the record engine hands the peak to the full queue. It is free between the edge at which the row end that closes the peak acts and the last edge that the peak's bound *W* allows for its second beat (see Peak order)

Requests that meet
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - Read and write of one register accepted in the same cycle
     - The read returns the value from before the write.
   * - Write to a configuration register in the cycle of a frame start
     - The new frame gets either the old or the new value. Which one is not specified.
   * - ``STATUS`` write-1-to-clear and a status event together
     - The flag stays set.
   * - ``CLEAR_COUNTERS`` and a counted event together
     - The counter is zero.
   * - A peak closes while eight peaks wait, besides a peak whose first beat has been taken
     - The new peak is dropped. Waiting peaks are kept.

Resets
------

Each domain has its own reset, synchronized by two stages, which pass both assertion and release. If the pin changes before rising edge *f* of the domain's clock, the synchronized reset changes at edge *f* + 1, and the registers that drive outputs follow at edge *f* + 2, because they are reset through their data inputs (see the specification). After a release of ``rst_n``, the first transfer that can be accepted is the one sampled at edge *f* + 2.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the pixel pipeline, the labels, the peak queue, the counters, the status flags and the configuration banks. The register file keeps its values. While the reset is asserted, and until its release has passed the synchronizer, no pixel is accepted, both east outputs are invalid and ``m_peak_tready`` is ignored. After the release, input is discarded until the next start of frame. A reset between the two beats of a peak cuts that peak, and the receiver must discard a lone first beat.
   * - ``axil_rst_n`` alone
     - Returns the register file to its reset values. The AXI4-Lite slave holds every READY and VALID low during its reset. The core keeps running on the configuration banks of the frames already started, and the next frame start copies the reset values. Counters and status flags are not changed.

The register interface reads the counters as zero while the core is in reset.
