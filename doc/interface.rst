Snipefly-ENC interface
======================

The slice has a pixel input, an AXI4-Stream output and a register port. The pixel input and the output run on ``clk_pix``, the register port on ``clk_reg``. The two clocks are asynchronous.

Ports
-----

=====================  =====  ======  =========  ====  ==============================================
port                   dir    width   clock      edge  function
=====================  =====  ======  =========  ====  ==============================================
``clk_pix``            in     1                  west  pixel clock, 900 MHz
``rst_pix_n``          in     1                  west  pixel-domain reset, asynchronous assert, active low
``pix_valid``          in     1       clk_pix    west  a beat is on ``pix_data``
``pix_frame_start``    in     1       clk_pix    west  the beat is beat 0 of a frame (read with ``pix_valid``)
``pix_row_start``      in     1       clk_pix    west  the beat is beat 0 of a row (read with ``pix_valid``)
``pix_data``           in     64      clk_pix    west  four 16-bit pixels, lane e in bits 16e+15 to 16e
``axis_tvalid``        out    1       clk_pix    east  output beat valid
``axis_tready``        in     1       clk_pix    east  sink accepts the beat
``axis_tdata``         out    128     clk_pix    east  two 64-bit words, the first in bits 63 to 0
``axis_tkeep``         out    16      clk_pix    east  16'hFFFF, or 16'h00FF on a final half beat
``axis_tlast``         out    1       clk_pix    east  last beat of a packet
``axis_tid``           out    3       clk_pix    east  stripe of the beat
``clk_reg``            in     1                  west  register clock, 100 MHz
``rst_reg_n``          in     1                  west  register-domain reset, asynchronous assert, active low
``reg_req``            in     1       clk_reg    west  request, held until acknowledged
``reg_write``          in     1       clk_reg    west  1 for a write
``reg_addr``           in     16      clk_reg    west  byte address
``reg_wdata``          in     32      clk_reg    west  write data
``reg_ack``            out    1       clk_reg    west  acknowledge, high for one cycle
``reg_rdata``          out    32      clk_reg    west  read data of a read, valid with ``reg_ack``, 0 otherwise (a write's acknowledge included)
``test_mode``          in     1                  west  1 in test: reset synchronizers pass their reset input
``scan_en``            in     1                  west  scan shift enable, also the clock gates' test enable
``scan_in``            in     8                  west  scan chain inputs (chains 0 to 6 on clk_pix, 7 on clk_reg)
``scan_out``           out    8                  west  scan chain outputs
=====================  =====  ======  =========  ====  ==============================================

``test_mode`` and ``scan_en`` are held at 0 in functional operation.

Pixel input
-----------

A row is 256 beats. Beat t of a row carries in lane e the pixel of column t/2 (integer division) of stripe 2e + (t mod 2). ``pix_frame_start`` marks beat 0 of a frame and ``pix_row_start`` beat 0 of every row, the first row of a frame included. Both are read only when ``pix_valid`` is high, and a beat with ``pix_frame_start`` starts a row whether or not ``pix_row_start`` is set. The bus has no ready signal, and ``pix_valid`` may drop between any two beats for any number of cycles.

A frame has any number of rows up to 4,096. The row number in packet headers counts rows from 0 at each frame start and wraps at 4,096.

Framing errors
~~~~~~~~~~~~~~

A beat with ``pix_row_start`` that is not beat 0 of a row (the row in progress is short), or a beat 256 of a row without ``pix_row_start`` (the row is long), is a framing error. The slice then closes the stripe rows in progress as dropped packets, sets FRAMING_ERROR, and discards input until the next frame start. A stripe row is in progress when it has received at least one but fewer than 128 of its pixels, so a row cut at beat 255 is complete in the even stripes and dropped in the odd ones, and a row cut after beat 0 is dropped in the even stripes only. A beat that shows a framing error and carries ``pix_frame_start`` is accepted as beat 0 of a new frame. A beat with ``pix_row_start`` but no ``pix_frame_start`` while input is being discarded is ignored, as is every beat before the first frame start after a reset.

The abort of the cut row takes one cycle of the pixel feed, which the distributor borrows by holding the new frame's first beat for one cycle. The borrowed cycle is returned at the next cycle with ``pix_valid`` low, or at the next beat that is ignored while the slice waits for a frame start. A second frame start that cuts a row before that cycle has come is treated as a plain framing error: the beat is discarded and the slice waits for the next frame start.

Output packets
--------------

Every stripe row of an enabled stripe becomes one packet: a 64-bit header, then 0 to 32 payload words. Packets of one stripe leave in row order. With ``axis_tready`` high, a row's packet leaves within 2,000 ``clk_pix`` cycles of the row's last pixel. Beats of packets of different stripes may interleave, and ``axis_tid`` gives each beat's stripe. A beat holds two words of one packet, the earlier one in ``axis_tdata[63:0]``. A packet with an odd number of words ends with a half beat, whose ``axis_tkeep`` is 16'h00FF and whose upper word is 0.

Header
~~~~~~

=========  =====  ==================================================================
bits       width  field
=========  =====  ==================================================================
63:61      3      stripe
60:45      16     frame number, counted from 0 after a pixel-domain reset, wrapping
44:33      12     row number within the frame (first lost row for a dropped packet)
32:27      6      payload words (0 to 32)
26         1      raw: the payload is the row's 128 pixels, four to a word
25         1      epoch: the statistics were reset before this row
24         1      dropped: no payload, this row and any later rows up to the next packet's row were lost
23:0       24     0
=========  =====  ==================================================================

A coded payload is the row's Golomb code, most significant bit first, padded with zeros to a whole word. A raw payload holds pixel 4j in bits 63 to 48 of word j and pixel 4j+3 in bits 15 to 0.

Backpressure
~~~~~~~~~~~~

``axis_tready`` may be low at any time. A stripe row is dropped when its FIFO region is full. With every row raw, no row is dropped while ``axis_tready`` is low for at most 120 cycles in every window of 256 cycles, including a single stall of 120 cycles. With coded rows the allowance is larger. Beyond the allowance, any row that the slice holds or receives before its output has drained may be dropped. The merger reads at most three payload words of a stripe beyond those that the sink has accepted.

Resets
------

Each reset is asserted asynchronously and released through its own two-stage synchronizer. ``test_mode`` makes both synchronizers pass their reset input straight through.

Pixel domain. The pixel logic leaves reset at the third rising edge of ``clk_pix`` after ``rst_pix_n`` rises. It then asks the register domain for a fresh copy of CONTROL and accepts no frame start until that copy has arrived. The fresh copy holds every CONTROL write acknowledged before the pixel logic left reset. With ``clk_reg`` running and the register domain out of reset, the copy arrives within 3 ``clk_reg`` plus 8 ``clk_pix`` periods of ``rst_pix_n`` rising (35 ``clk_pix`` cycles at the nominal clocks) after a reset of at least 3 ``clk_reg`` periods, within 6 ``clk_reg`` plus 7 ``clk_pix`` periods (61 cycles) after a shorter one, and never before the fifth edge. While the register domain is in reset, the copy follows the end of that reset. A pixel-domain reset alone empties the FIFOs, ends a packet in flight without ``axis_tlast``, holds ``axis_tvalid`` low, and leaves the registers as they are.

Register domain. ``reg_ack`` stays low while the register domain is in reset, and a request held across the end of the reset is acknowledged after the third ``clk_reg`` edge from ``rst_reg_n`` rising. A register-domain reset alone returns CONTROL and STATUS to their reset values. The register side then sends a fresh copy of CONTROL, which the pixel domain applies like a CONTROL write acknowledged at the fourth ``clk_reg`` edge after ``rst_reg_n`` rises. A CONTROL write whose copy has not reached the pixel domain when ``rst_reg_n`` falls may be lost, and frame starts until the fresh copy applies use the value that the pixel domain held. A status event that the pixel domain found before or during the register reset, and that had not yet reached STATUS, is reported after the reset ends.

Register port
-------------

A request is held with its address, ``reg_write`` and write data until ``reg_ack`` is high for one cycle, which also carries the read data. The next request may start in the cycle after the acknowledge. Accesses are whole 32-bit words. Every address not in the table, 0x0001 to 0x0003 included, is unmapped. Unmapped addresses read zero and ignore writes.

=========  ==========  ==========================  ========  =============================================
address    register    field                       reset     function
=========  ==========  ==========================  ========  =============================================
0x0000     CONTROL     STRIPE_EN[7:0]              0xFF      enable of each stripe, applied at the next frame start
                       STATS_RESET[8]              1         reset the statistics at every frame start
0x0004     STATUS      OVERFLOW[0]                 0         a row was dropped for lack of FIFO or descriptor space (write 1 to clear)
                       FRAMING_ERROR[1]            0         a framing error was seen (write 1 to clear)
=========  ==========  ==========================  ========  =============================================

Bits not listed read 0.

``reg_ack`` is high in the cycle after ``reg_req`` is first high, and never in two cycles in a row.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A CONTROL write applies to every frame start whose beat reaches the pins at least 6 ``clk_reg`` plus 10 ``clk_pix`` periods (about 71 ns at the nominal clocks) after the ``clk_reg`` edge that acknowledged the write. A frame start closer to the write than that uses either the old or the new value. A write made while an earlier copy is still crossing is followed by one more copy, so the newest value always arrives.
* A framing error is readable in STATUS within 10 ``clk_reg`` plus 10 ``clk_pix`` periods of its beat at the pins, and OVERFLOW within the same time after the dropped packet's header has left. An event that has not reached STATUS when ``rst_pix_n`` falls may be lost.
* A write of 1 to a STATUS bit in the same ``clk_reg`` cycle as a new event for that bit leaves the bit set.
* Events that come closer together than one crossing of the status handshake merge into one.
* Packets of different stripes interleave on the output beat by beat in round-robin order among the lanes that have a beat ready. Their relative order is free, and only the order within one stripe is defined.
