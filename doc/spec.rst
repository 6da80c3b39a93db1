Snipefly-ENC specification
==========================

Snipefly-ENC is one of the four identical encoder slices of a camera readout ASIC. It receives 1,024 columns of a 16-bit scientific CMOS sensor as four pixels per cycle of the pixel clock ``clk_pix`` (900 MHz) and codes them losslessly as eight independent stripes of 128 columns. Four encoder engines each code two stripes, one pixel per cycle, alternating between the two. An output merger sends every stripe row as one AXI4-Stream packet on a 128-bit output. A register port on its own clock ``clk_reg`` holds the stripe enables, the statistics reset and the sticky status flags.

The coding follows the regular mode of JPEG-LS (ITU-T T.87, clause A.4 to A.6: context modeling, bias correction, prediction error mapping and the length-limited Golomb code) with the changes listed in this document: a blended prediction replaces the median edge detector, contexts come from a summed gradient activity and three signs, and there is no run mode. The raw fallback follows the block fallback of "Design and Implementation of SoC-based Image Codec IP Cores" (section 3.1.3): a unit whose code would be larger than its raw size is sent raw and flagged in its header.

The bit-exact behaviour is defined here and in the reference model (model/). Where the two disagree the model is wrong. The ports, registers and packet format that a user sees are given in the interface description (doc/interface.rst).

Stripes and the input format
----------------------------

A row of the slice is 256 beats of ``pix_data``. Beat t of a row carries in lane e (bits 16e+15 to 16e) the pixel of column t/2 (integer division) of stripe 2e + (t mod 2). Stripes 2e and 2e+1 belong to engine e. Each engine therefore receives one pixel per beat, and consecutive pixels of one stripe are at least two cycles apart.

Within a stripe, x is the column (0 to 127) and y the row of the frame. Rows of one stripe are coded independently of every other stripe.

Neighbours
----------

Pixel x of row y has the causal neighbours a (west), b (north), c (north-west) and d (north-east). All pixel values are unsigned 16-bit.

==========  ========================  ==============================
neighbour   general case              edges
==========  ========================  ==============================
b           pixel (x, y-1)            0 in row 0 of a frame
c           pixel (x-1, y-1)          b at x = 0
d           pixel (x+1, y-1)          b at x = 127
a           pixel (x-1, y)            b at x = 0 (so 0 in row 0)
==========  ========================  ==============================

Row 0 of every frame sees an all-zero row above, so no prediction reaches across a frame boundary.

Predictor bank
--------------

``PREDICTORS`` (P, 3 to 5) selects the first P of these predictors:

====  ============================================================
i     prediction p_i
====  ============================================================
0     median edge detector: min(a,b) if c >= max(a,b), max(a,b) if c <= min(a,b), else a + b - c
1     a
2     b
3     a + b - c, clamped to 0 ... 65535
4     (b + d + 1) / 2, rounded down
====  ============================================================

Predictor errors
----------------

After pixel x is known, each predictor's error magnitude is stored with the pixel in the row memory:
e_i(x) = min(\|x_value - p_i\|, 2^EB - 1), with EB = floor(48 / P) bits (16 for P = 3, 12 for P = 4, 9 for P = 5).

For the current pixel the error sum of predictor i is

    S_i = e_i(a) + e_i(b) + e_i(c) + e_i(d)

where e_i(a) is the error of the previous pixel of the same row (0 at x = 0), and e_i(b), e_i(c), e_i(d) are the errors stored for the row above at columns x, x-1 and x+1, with the same edge substitutions as the pixels (c and d take b's column at the edges, and all are 0 in row 0). S_i has SB = EB + 2 bits.

Blend
-----

Each predictor is weighted by an 8-bit reciprocal of S_i + 1, taken from a 16-entry table after normalization:

1. v_i = S_i + 1, and E_i = the position of the most significant one of v_i (0 for v_i = 1).
2. f_i = the four bits below that one: (v_i << 4 >> E_i) mod 16.
3. R(f) = floor(4095 / (16 + f)), so R(0) = 255 and R(15) = 132.
4. E_min = the least E_i, and W_i = R(f_i) >> (E_i - E_min), which is 0 for a shift of 8 or more.
5. N = sum of W_i * p_i, D = sum of W_i (at least 132, at most 255 P).
6. The blended prediction is Pb = floor((N + floor(D / 2)) / D), which lies in 0 ... 65535.

The arithmetic is exact. The blend depends only on received pixels, so it is pipelined as deeply as timing needs.

Context
-------

The local gradients are g1 = d - b, g2 = b - c and g3 = c - a (signed). The activity is s = \|g1\| + \|g2\| + \|g3\|, and its level is L = min(15, bit length of s) (0 for s = 0, 1 for s = 1, 2 for s = 2 or 3, and so on). The context index is

    Q = 8 L + 4 [g1 < 0] + 2 [g2 < 0] + [g3 < 0]

which gives 128 contexts per stripe. Unlike JPEG-LS, contexts of opposite sign are not merged and the residual sign is never inverted.

Each context holds A (22 bits), B (8 bits, two's complement), C (8 bits, two's complement) and N (7 bits). The initial values are A = 1024, B = 0, C = 0 and N = 1, as in T.87 clause A.2.1 for a 16-bit range. The reset threshold is 64.

Correction, residual and mapping
--------------------------------

For pixel value X with context Q:

1. Corrected prediction: Px = Pb + C, clamped to 0 ... 65535.
2. Residual: Err = X - Px reduced modulo 2^16 into -32768 ... 32767 (the low 16 bits of X - Px read as a two's complement number).
3. Golomb parameter: k = the least k >= 0 with N * 2^k >= A. Since A <= 33,792 N always holds, k <= 16.
4. Mapping: if k = 0 and 2B <= -N, M = 2 Err + 1 for Err >= 0 and M = -2 (Err + 1) otherwise. Else M = 2 Err for Err >= 0 and M = -2 Err - 1 otherwise. M lies in 0 ... 65535.

Update
------

After coding, the context is updated as T.87 clauses A.6.1 and A.6.2 give for NEAR = 0:

1. B = B + Err and A = A + \|Err\|.
2. If N = 64: A = A >> 1, B = floor(B / 2) rounded toward minus infinity for B < 0 as in T.87 (B = -((1 - B) >> 1)), and N = N >> 1.
3. N = N + 1.
4. If B <= -N: B = B + N, C = C - 1 unless C = -128, and B = -N + 1 if still B <= -N.
   Else if B > 0: B = B - N, C = C + 1 unless C = 127, and B = 0 if still B > 0.

After the update B lies in -63 ... 0 and N in 1 ... 64, so the stated widths hold.

Code
----

The code is the length-limited Golomb code of T.87 clause A.5.3 with qbpp = 16 and LIMIT = 64. With q = M >> k:

* q < 47: q zeros, a one, then the k low bits of M, most significant first (q + 1 + k bits).
* q >= 47: 47 zeros, a one, then the 16 bits of M - 1 (64 bits, the escape code).

Codes are concatenated in column order. The first bit of a row's code is bit 63 of its first payload word. The last word is padded with zeros.

Statistics epochs
-----------------

The statistics of a stripe are reset by starting a new epoch. An epoch starts at a stripe's first pixel of a frame when any of these holds:

* STATS_RESET was 1 in the CONTROL copy that took effect at this frame start,
* the stripe was disabled in the previous frame, or this is the first frame after a pixel-domain reset,
* a row of the stripe was dropped in the epoch that is current at this frame start.

All 128 contexts then read as their initial values. No update from an older epoch reaches a pixel of a newer one, even when the frames follow each other with no idle cycle.

Raw rows
--------

When the code of a stripe row exceeds 2,048 bits, the row is sent raw: 32 payload words with four pixels each, pixel 4j in bits 63 to 48 of word j and pixel 4j+3 in bits 15 to 0. A row is also sent raw when an earlier row of the same stripe and epoch was dropped, because its prediction or statistics then rest on data that the receiver lacks. The statistics are updated over raw rows as over coded ones, since a decoder rebuilds the same state from the raw pixels.

Dropped rows
------------

A stripe row is dropped, and closed as a header-only packet with the dropped flag, when

* its next payload word would overwrite a word of its output FIFO region that the merger has not read,
* the 32 words of a raw packet cannot be reserved in the region when the row turns raw,
* no packet descriptor is free when the packet is sealed, or
* a framing error ends the row before its last pixel.

Rows that are lost while a dropped packet is still waiting for a free descriptor join that packet, so one dropped packet covers a run of consecutive lost rows. Its header carries the first lost row, and the next packet of the stripe shows where the run ended. A drop other than by a framing error sets the sticky OVERFLOW flag.

Reference model
---------------

model/snipefly_model.py codes a sequence of frames bit-exactly into per-stripe packet lists (header fields and payload words), given the CONTROL value in force at each frame start and, for tests that need it, the set of dropped rows. model/snipefly_decode.py decodes such packets and must return every pixel of every row that was not dropped or tainted by a drop. ``make model`` codes and decodes the test images in tests/cases/ and fails on any mismatch.

Micro-architecture
------------------

Units and their connections
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ==========  ==================================================================
module                 instances   content
=====================  ==========  ==================================================================
``snipefly_enc``       1           top: ports, reset synchronizers, units, transport registers
``enc_distributor``    1           input port registers, beat and row counters, framing check, frame control, pixel feed to the engines
``enc_engine``         4           predictor bank, blend, context modeler, statistics loop, coder, packers, raw replay, write queue, row and statistics memories
``enc_merger``         1           packet descriptors, eight stripe lanes, FIFO read control, beat packer, output register slice, the four FIFO memories
``enc_regs``           1           register port, CONTROL and STATUS, both crossings
``sram_1r1w_128x64``   20          wrapper of the kit's ``fakeregfile_128x64``, with a clock gate on each clock pin
``clock_gate``         many        wrapper of the kit's ICG cell, test enable on ``scan_en``
``sync_cell``          several     two-flop synchronizer
``reset_sync``         2           reset synchronizer, asynchronous assert, synchronous release, bypassed by ``test_mode``
=====================  ==========  ==================================================================

Engine sub-modules are named ``engine_*`` and merger sub-modules ``merger_*``. All flip-flops but the reset synchronizers' are rising-edge with a synchronous active-high reset taken from a ``reset_sync`` output, because the kit's scan flip-flop has no asynchronous reset.

Pixel feed (distributor to engine e)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registered at the distributor's output and again at the engine's input. Pixels of a disabled stripe are not fed.

=====================  =====  ============================================================
signal                 width  meaning
=====================  =====  ============================================================
``feed_valid``         1      a pixel is fed in this cycle
``feed_stripe``        1      0 for stripe 2e, 1 for stripe 2e+1 (the beat's parity)
``feed_pixel``         16     pixel value
``feed_row_first``     1      column 0 of a row
``feed_frame_first``   1      column 0 of row 0 of a frame
``feed_epoch``         1      with ``feed_frame_first``: the frame control asks for a new statistics epoch for this stripe (STATS_RESET, newly enabled, or first frame after a pixel-domain reset)
``feed_abort``         1      with ``feed_valid`` low: a framing error, close both stripes' rows in progress as dropped
``row_number``         12     row of the frame in progress, stable from its first beat to the next row's first beat
``frame_number``       16     frame count since the pixel-domain reset (the first frame is 0), stable likewise
=====================  =====  ============================================================

Engine e to merger
~~~~~~~~~~~~~~~~~~~

Registered at the engine's output and at the merger's input, and the same number of cycles on every signal, so that a descriptor never arrives before the last word of its packet has been written.

=====================  =====  ==================  ==========================================================
signal                 width  direction           meaning
=====================  =====  ==================  ==========================================================
``fifo_write``         1      engine to merger    write the FIFO word
``fifo_address``       7      engine to merger    {local stripe, word 0 to 63}
``fifo_data``          64     engine to merger    payload word
``desc_valid``         1      engine to merger    a packet is sealed (at most one per cycle)
``desc_stripe``        1      engine to merger    local stripe of the packet
``desc_frame``         16     engine to merger    frame number
``desc_row``           12     engine to merger    row number (first lost row for a dropped run)
``desc_length``        6      engine to merger    payload words, 0 to 32
``desc_raw``           1      engine to merger    raw packet
``desc_epoch``         1      engine to merger    the row is the first of a statistics epoch
``desc_dropped``       1      engine to merger    header-only dropped packet (length 0)
``read_pointer``       2 x 7  merger to engine    per local stripe, words read so far, modulo 128
``desc_release``       2      merger to engine    per local stripe, one descriptor entry freed
=====================  =====  ==================  ==========================================================

The merger holds four descriptor entries per stripe. The engine starts with four credits per stripe, spends one per descriptor and regains one per ``desc_release`` pulse. A stripe's packets are contiguous in its 64-word region in row order, so the merger reads a packet's words from its own read pointer onward. The delayed read pointer makes the engine's full check conservative, never wrong.

The engine
~~~~~~~~~~

Each engine processes its two stripes interleaved. A pipeline stage holds a pixel of one stripe or a bubble, and the per-stripe state (neighbour registers, context valid bits, packer, packet state, replay) is duplicated and selected by the stripe bit that travels with the pixel. The pipeline never stalls, since the input has no backpressure.

Row memory. Each stripe has a 128 x 64 row memory holding, per column, the pixel (bits 63 to 48) and the P saturated predictor errors (EB bits each, predictor 0 lowest). Pixel x reads column x + 1 of the row above (d), and b and c come from registers that follow the reads. Columns 0 and 1 for the next row are read in the free read cycles after the last pixel of a row. Each pixel causes two masked writes on the write port: the errors as soon as they are known, and the pixel from the stage that decides whether the row overflows. The late pixel write keeps the row above intact for a raw replay of a row that overflows at its last column. When both writes fall in one cycle (after a gap in ``pix_valid`` has moved one stripe's phase), the pixel is written and the error write waits one cycle in a holding register; the next cycle is always free because each kind of write comes at most every second cycle. An address is never read in the cycle that it is written.

Statistics memory and the loop. Each stripe has a 128 x 64 statistics memory holding A, B, C and N. The residual-to-statistics loop has two stages: pixel n reads C, A, N and B in the first and computes its residual, and the second stage updates the context. Pixel n + 1 of the same stripe reaches the first stage at least two cycles after pixel n, so it takes an update of the same context from the second stage's output registers. The memory read is issued ahead of the loop, and every update still in flight for that stripe (not yet readable from the memory) is forwarded by comparing context indices, the newest winning. Each pixel carries its stripe's 2-bit epoch. A stripe's 128 context valid bits clear when the first pixel of a new epoch reaches the statistics read, and an invalid context reads as the initial values. An update from an older epoch is neither forwarded to a newer pixel nor allowed to set a valid bit.

Packer and raw replay. Each stripe's packer appends codes to a 64-bit word and counts the row's bits. The stage that sees the count pass 2,048 bits, or that sees the stripe's epoch tainted by a drop, turns the row raw: the row's write pointer returns to the packet start, 32 words are reserved there (the row is dropped if they cannot be reserved), and the replay reads the row's pixels from the row memory in the free read cycles, four to a word, in column order. A column after the overflow point is read only after its pixel has been written, and every column is read before the next row's pixel write to it. The next row's words start after the 32 reserved ones, and its descriptor waits until the raw packet is sealed, so descriptors leave in row order. A raw packet is sealed when its last replay word is written and the row's last pixel has arrived with no framing error.

Write queue. Both packers and both replays feed one queue per engine, which writes one word per cycle into the engine's FIFO region. Its depth covers the worst burst, escape codes on both stripes (one word per cycle) during a replay (one word per eight cycles), and an overflow of the queue is a design error caught by an assertion.

The merger
~~~~~~~~~~

The merger keeps one lane per stripe. A lane holds its descriptor queue (four entries) and a small word buffer filled from its engine's FIFO, whose read port serves that engine's two lanes in turn. A packet is sent after its descriptor has arrived, header first. A beat carries two words of one packet (the first in ``axis_tdata[63:0]``), ``axis_tkeep`` is 16'h00FF on a final half beat, and ``axis_tlast`` ends a packet. Lanes with a beat ready take the output in round-robin order beat by beat, so packets of different stripes interleave and ``axis_tid`` names the stripe. The output register slice holds ``axis_tvalid`` and the beat until ``axis_tready``.

Register block and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CONTROL crosses to ``clk_pix`` as a held bus under a four-phase request and acknowledge. The register side starts a copy after every write to CONTROL, after its own reset, and when the pixel side asks for one, and starts another after the current one if CONTROL changed in the meantime. The pixel side asks for a copy when its reset ends, and accepts no frame start until that copy has arrived. The distributor applies the newest copy at each accepted frame start. Status events cross back under a four-phase handshake whose request holds the pending event bits. Either domain's reset returns its side of both handshakes to idle. Events closer together than one handshake merge into one.

Every crossing bit goes through a ``sync_cell``, and every held bus is qualified by a synchronized request or acknowledge. Each reset goes through its own ``reset_sync``.

Resets
~~~~~~

A pixel-domain reset alone empties the FIFOs, ends any packet without ``axis_tlast``, holds ``axis_tvalid`` low, and makes the distributor ignore the pixel bus until the first frame start that it can accept. A register-domain reset alone returns the registers to their reset values, which the pixel domain applies at its next frame start, and holds ``reg_ack`` low until it ends. The exact latencies are in the interface description.
