Snipefly-ENC specification
==========================

Snipefly-ENC is one of the four identical encoder slices of a camera readout ASIC. It receives 1,024 columns of a 16-bit scientific CMOS sensor as four pixels per cycle of the pixel clock ``clk_pix`` (900 MHz) and codes them losslessly as eight independent stripes of 128 columns. Four encoder engines each code two stripes, one pixel per cycle, alternating between the two. An output merger sends every stripe row as one AXI4-Stream packet on a 128-bit output. A register port on its own clock ``clk_reg`` holds the stripe enables, the statistics reset and the sticky status flags.

The coding follows the regular mode of JPEG-LS (ITU-T T.87, clause A.4 to A.6: context modeling, bias correction, prediction error mapping and the length-limited Golomb code) with the changes listed in this document: a blended prediction replaces the median edge detector, contexts come from a summed gradient activity and three signs, and there is no run mode. The raw fallback follows the block fallback of "Design and Implementation of SoC-based Image Codec IP Cores" (section 3.1.3): a unit whose code would be larger than its raw size is sent raw and flagged in its header.

The bit-exact behaviour is defined here and in the reference model (model/). Where the two disagree the model is wrong. The ports, registers and packet format that a user sees are given in the interface description.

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

where e_i(b), e_i(c), e_i(d) are the errors stored for the row above at columns x, x-1 and x+1, with the same edge substitutions as the pixels (c and d take b's column at the edges). e_i(b), e_i(c) and e_i(d) are 0 in row 0, while e_i(a) is the previous pixel's error in every row (0 at x = 0). S_i has SB = EB + 2 bits.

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
* the stripe was disabled in the previous frame, or this is its first frame with a pixel after a pixel-domain reset,
* a row of the stripe was dropped in the epoch that is current at this frame start.

All 128 contexts then read as their initial values. No update from an older epoch reaches a pixel of a newer one, even when the frames follow each other with no idle cycle. A drop of a frame's last row can be found after the stripe's next frame has begun. The epoch then starts one frame later, and the rows between are raw.

Raw rows
--------

When the code of a stripe row exceeds 2,048 bits, the row is sent raw: 32 payload words with four pixels each, pixel 4j in bits 63 to 48 of word j and pixel 4j+3 in bits 15 to 0. A row is also sent raw when an earlier row of the same stripe and epoch was dropped, because its prediction or statistics then rest on data that the receiver lacks. The statistics are updated over raw rows as over coded ones, since a decoder rebuilds the same state from the raw pixels.

Dropped rows
------------

A stripe row is dropped, and closed as a header-only packet with the dropped flag, when

* its next payload word would overwrite a word of its output FIFO region that the merger has not read,
* the 32 words of a raw packet cannot be reserved in the region when the row turns raw,
* no packet descriptor is free when the packet is sealed,
* more than six of its code words would have to wait in the engine's write queue for unread words of the region to be read, or the queue comes within six entries of full while such words wait, or
* a framing error ends the input while the row has received at least one but fewer than 128 of its pixels.

Rows that are lost while a dropped packet is still waiting for a free descriptor join that packet, so one dropped packet covers a run of consecutive lost rows. Its header carries the first lost row, and the next packet of the stripe shows where the run ended. A dropped packet can leave before its row's last pixel has arrived. A drop other than by a framing error sets the sticky OVERFLOW flag.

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
``feed_epoch``         1      with ``feed_frame_first``: the frame control asks for a new statistics epoch for this stripe (STATS_RESET, newly enabled, or first frame with a pixel after a pixel-domain reset)
``feed_abort``         1      with ``feed_valid`` low: a framing error, close both stripes' rows in progress as dropped
``row_number``         12     row of the frame in progress, stable from its first beat to the next row's first beat
``frame_number``       16     frame count since the pixel-domain reset (the first frame is 0), stable likewise
=====================  =====  ============================================================

Engine e to merger
~~~~~~~~~~~~~~~~~~~

Registered at the engine's output and at the merger's input, with the same number of cycles on every signal. The merger reads a word only below its stripe's commit pointer, which passes a word two cycles after that word's write has reached the FIFO memory, so a word is never read in the cycle in which it is written.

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
``commit_pointer``     2 x 7  engine to merger    per local stripe, every word before it has been written (end of the contiguous written prefix, modulo 128)
=====================  =====  ==================  ==========================================================

The merger holds four descriptor entries per stripe. The engine starts with four credits per stripe, spends one per descriptor and regains one per ``desc_release`` pulse. A stripe's packets are contiguous in its 64-word region in row order, so the merger reads a packet's words from its own read pointer onward. The delayed read pointer makes the engine's full check conservative, never wrong.

The engine
~~~~~~~~~~

Each engine processes its two stripes interleaved. A pipeline stage holds a pixel of one stripe or a bubble, and the per-stripe state (neighbour registers, context valid bits, packer, packet state, replay) is duplicated and selected by the stripe bit that travels with the pixel. The pipeline never stalls, since the input has no backpressure.

Row memory. Each stripe has a 128 x 64 row memory holding, per column, the pixel (bits 63 to 48) and the P saturated predictor errors (EB bits each, predictor 0 lowest). Pixel x reads column x + 1 of the row above (d), and b and c come from registers that follow the reads. Columns 0 and 1 for the next row are read in the free read cycles after the last pixel of a row. Each pixel causes two masked writes on the write port: the errors as soon as they are known, and the pixel from the stage that decides whether the row overflows. The late pixel write keeps the row above intact for a raw replay of a row that overflows at its last column. When both writes fall in one cycle (after a gap in ``pix_valid`` has moved one stripe's phase), the pixel is written and the error write waits one cycle in a holding register. The next cycle is always free, because each kind of write comes at most every second cycle. An address is never read in the cycle that it is written.

Statistics memory and the loop. Each stripe has a 128 x 64 statistics memory holding A, B, C and N. The residual-to-statistics loop has two stages: pixel n reads C, A, N and B in the first and computes its residual, and the second stage updates the context. Pixel n + 1 of the same stripe reaches the first stage at least two cycles after pixel n, so it takes an update of the same context from the second stage's output registers. The memory read is issued ahead of the loop, and every update still in flight for that stripe (not yet readable from the memory) is forwarded by comparing context indices, the newest winning. Each pixel carries its stripe's 2-bit epoch. A stripe's 128 context valid bits clear when the first pixel of a new epoch reaches the statistics read, and an invalid context reads as the initial values. An update from an older epoch is neither forwarded to a newer pixel nor allowed to set a valid bit.

Packer and raw replay. Each stripe's packer appends codes to a 64-bit word and counts the row's bits. The stage that sees the count pass 2,048 bits, or that sees the stripe's epoch tainted by a drop, turns the row raw: the row's write pointer returns to the packet start, 32 words are reserved there (the row is dropped if they cannot be reserved), and the replay reads the row's pixels from the row memory in the free read cycles, four to a word, in column order. A column after the overflow point is read only after its pixel has been written, and every column is read before the next row's pixel write to it. The next row's words start after the 32 reserved ones. A raw packet's descriptor leaves once the row's last pixel has arrived with no framing error, without waiting for the replay, and its words follow the replay under the commit pointer, which stops at the replay's next word while the replay runs. A raw row's space and descriptor credit are reserved when it turns raw, so it can no longer be dropped once its descriptor has left. Descriptors leave in row order, so a coded row after a raw row waits for the raw row's descriptor.

Write queue. Both packers and both replays feed one queue per engine, which writes one word per cycle into the engine's FIFO region. Its depth covers the worst burst, escape codes on both stripes (one word per cycle) during a replay (one word per eight cycles), and an overflow of the queue is a design error caught by an assertion.

The merger
~~~~~~~~~~

The merger keeps one lane per stripe. A lane holds its descriptor queue (four entries) and a small word buffer filled from its engine's FIFO, whose read port serves that engine's two lanes in turn. A packet is sent after its descriptor has arrived, header first, and each payload word once the commit pointer has passed it. A beat carries two words of one packet (the first in ``axis_tdata[63:0]``), ``axis_tkeep`` is 16'h00FF on a final half beat, and ``axis_tlast`` ends a packet. Lanes with a beat ready take the output in round-robin order beat by beat, so packets of different stripes interleave and ``axis_tid`` names the stripe. The output register slice holds ``axis_tvalid`` and the beat until ``axis_tready``.

Register block and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CONTROL crosses to ``clk_pix`` as a held bus under a four-phase request and acknowledge. The register side starts a copy after every write to CONTROL, after its own reset, and when the pixel side asks for one, and starts another after the current one if CONTROL changed in the meantime. The pixel side asks for a copy when its reset ends, and accepts no frame start until that copy has arrived. The distributor applies the newest copy at each accepted frame start. Status events cross back under a four-phase handshake whose request holds the pending event bits. A register-domain reset returns its side of both handshakes to idle, and a pixel-domain reset its side of the status handshake. A pixel-domain reset leaves the pixel side of the CONTROL handshake acknowledging until its synchronizer shows the request, so a copy in flight is retired without a capture. Events closer together than one handshake merge into one.

Every crossing bit goes through a ``sync_cell``, and every held bus is qualified by a synchronized request or acknowledge. Each reset goes through its own ``reset_sync``.

Resets
~~~~~~

A pixel-domain reset alone empties the FIFOs, ends any packet without ``axis_tlast``, holds ``axis_tvalid`` low, and makes the distributor ignore the pixel bus until the first frame start that it can accept. A register-domain reset alone returns the registers to their reset values, sends the pixel domain a fresh copy of CONTROL, and holds ``reg_ack`` low until it ends. The exact latencies are in the interface description.

Size
----

The specification estimates the slice at about 50,000 cells after synthesis, about 9,500 of them flip-flops.

==============================  =========  ==========  ======
unit                            instances  cells each  cells
==============================  =========  ==========  ======
stripe distributor              1          2,000       2,000
encoder engine                  4          9,000       36,000
output merger                   1          8,000       8,000
register block and crossings    1          1,500       1,500
transport and test                                     2,500
total                                                  50,000
==============================  =========  ==========  ======

Transport and test holds the registers on long crossings, the clock gates and the scan logic outside the units. ``PREDICTORS`` was to be the sizing parameter. Synthesis of the RTL of run 24 (buffers and memories not counted) gives:

==============================  ==========  ==========  ==========  ========
unit                            P = 3       P = 4       P = 5       estimate
==============================  ==========  ==========  ==========  ========
engine 0                        27,391      28,274      29,735      9,000
engines 1 to 3 (each)           27,537      28,446      29,876      9,000
output merger                   10,062      10,062      10,062      8,000
distributor, registers, top     1,416       1,416       1,423       6,000
total                           121,480     125,089     130,820     50,000
flip-flops                      24,868      24,948      25,088      9,500
==============================  ==========  ==========  ==========  ========

This trial synthesis corrected the planned size to 125,000 cells. The specification's limits set ``cells`` to 250,000, twice the planned size, because synthesis settings alone move the count by about half.

The engines come to three times their estimate and carry most of the difference. The blend's weight reciprocals, products and normalizing divide are pipelined over 17 stages to meet 1.111 ns, and every stage carries the pixel and its flags. The 256 context valid bits, the packet state of each stripe and the 16 entries of the write queue are all flip-flops. In the first synthesis of the full RTL the largest engine modules at P = 4 were the write queue (4,985 cells, 1,629 of them flip-flops), the packet logic (4,839), the statistics loop (2,803), the divider (2,339) and the product (2,129). The merger is 2,062 cells over its estimate. Each of its eight lanes keeps a queue of four 37-bit descriptors and a buffer of two payload words in flip-flops, 2,208 bits in all. The distributor, the register block and the top come to 1,416 cells, under the 6,000 estimated for them with transport and test.

Each predictor moves the total by about 4%, far less than the gap to the estimate, so ``PREDICTORS`` is 3, the value nearest 50,000. No logic is added or removed to bring the count nearer either figure. The gap is a finding of the design review (row B2). The throughput of four pixels per cycle does not depend on it. Run 24's synthesis gives 131,562 cells, the P = 3 total above and 10,082 buffers. The RTL as it stands (run 30) gives 138,027 cells at P = 3, 127,102 of them not buffers, and 26,070 flip-flops: each engine holds 5,613 flip-flops (28,714 cells in engine 0 and 28,962 in each of the others, buffers aside), 298 more than before for its row-start queue, its longer descriptor queue and wider row tags. The floorplan below is sized from the real cell area.

Floorplan
---------

Outline
~~~~~~~

The block is a 4:1 rectangle with its long edges running east-west. The core fills the outline except one row (0.27 um) along the south edge, which keeps the vias of the lowest rail inside the die. Utilization is measured as sign-off measures it on the final layout: all standard cells and taps (fill and decap aside) plus the macros, over the core area. The target is 54%. The floorplan script sizes the outline from the netlist after the scan swap, with a growth of 14% for the clock tree, hold buffers and repair, which is what run 17 grew from its scan netlist to its final database (19,548 to 22,277 um2):

===============================================  ===========
item                                             area (um2)
===============================================  ===========
cells after the scan swap                        19,548
growth, 14%                                      2,737
standard cells                                   22,285
20 memories of 8.36 x 33.6 um (280.9 um2 each)   5,618
total                                            27,903
===============================================  ===========

Taps are kept out of the sizing by lowering the target by 0.6 points, so the core needs 27,903 / 0.534 = 52,253 um2, which at 4:1 is 457.2 by 114.3 um. The height is rounded up to a whole number of 8-row steps (2.16 um), so that a memory flush with the north edge has its M4 pins on the M4 track grid. This gives 53 steps, 114.48 um, and a width of 457.92 um. The core is 457.92 by 114.21 um (52,299 um2), 423 rows of 8,480 sites. The specification's limits hold the die at 52,423 um2 at most, and this outline gives 52,422.7 um2, so the floorplan script keeps it when a larger netlist would round the height up to the next step, as the RTL of run 30 does (116.64 um). Tap cells stand every 25 um in each row, with an end cap at each row end, 6,189 cells (181 um2) in all. The final database of run 24 holds 22,282 um2 of cells, so it gives (22,282 + 181 + 5,618) / 52,299 = 53.7%. Every 100 um2 of cells moves the utilization by 0.19 points. The first outline, sized from the first full synthesis with a growth of 15%, was 466.56 by 116.64 um and measured 51.7% on its routed database, so the outline was sized again from the final cell area of the first full pass.

Data flows west to east, from the input and register block at the west end through engines 0 to 3 in order to the FIFOs, the merger and the output stage at the east end.

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

All 20 memories stand upright (33.6 um north-south) in one row, flush with the north edge, from y = 80.88 um to the top. They form back-to-back pairs. The western memory of a pair is placed R0, with its pins facing west, and the eastern one MY, with its pins facing east, 8.37 um east of its partner's west edge (the next whole site). Every pin edge therefore faces a channel, and each channel between two pairs serves two memories.

=================  ==================================================================  =====
memory             nets at the pin edge                                                count
=================  ==================================================================  =====
row memory         64 read data, 64 write data, 2 mask, 14 address, 2 enable, 2 clock  148
statistics memory  45 read data, 45 write data, 14 address, 2 enable, 2 clock          108
output FIFO        64 read data, 64 write data, 14 address, 2 enable, 2 clock          146
=================  ==================================================================  =====

Each engine pair holds one row memory (R0) and one statistics memory (MY) of the same stripe, so every channel between engine pairs serves 148 + 108 = 256 nets. The channel between the two FIFO pairs serves 292, which sets the width. Signals leave a channel vertically on M3, M5 and M7 (pitches 36, 48 and 64 nm), which give 1/0.036 + 1/0.048 + 1/0.064 = 64 tracks per um. A 5 um channel has 321 tracks for about 290 nets. That is a use of 90% before the pin-access vias and the hold buffers at the channel mouth are counted, too much for the router. Channels are therefore at least 8 um wide (514 tracks, 57%). A pair is 8.37 + 8.36 = 16.73 um wide, and the floorplan spreads the width left after the 14 um west band and the ten pairs evenly over eleven channels, (457.92 - 14 - 10 x 16.73) / 11 = 25.15 um each. Such a channel has 1,610 tracks, so it also takes standard cells. Rows stop 2 um from each memory on its west, east and south sides, and a placement blockage covers the same keep-out so that global placement stays out of it too. The rows in a channel are thus about 21 um long.

==========  ============================================  ===========
pair        memories (R0, MY)                             west edge x
==========  ============================================  ===========
0, 1        engine 0: row and statistics of stripe 0, 1   39.15, 81.00
2, 3        engine 1: stripes 2, 3                        122.90, 164.75
4, 5        engine 2: stripes 4, 5                        206.66, 248.51
6, 7        engine 3: stripes 6, 7                        290.41, 332.26
8, 9        FIFOs 0 and 1, FIFOs 2 and 3                  374.17, 416.02
==========  ============================================  ===========

The pair pitch is 16.73 + 25.15 = 41.88 um, and the floorplan script snaps each pair to the site grid (0.054 um). The band from x = 0 to 14 um at the west end has no memory and holds the pin registers, the distributor and the register block. The last channel (x = 432.75 to 457.92 um) runs to the east edge. Each engine's logic lies in the south band below its four memories, and the merger lies below the FIFOs. Global placement starts each unit in a slice that ends at the middles of the channels: the distributor and register block west of the first pair, each engine over its two pairs and the merger from its FIFO pairs to the east edge. The engines need more room than their slices give at the placement density, so they spill a little beyond them. In run 26, 71 to 77% of each of engines 0 to 2's cell area, 57% of engine 3's and 97% of the merger's lies in its own slice after global placement, against 36 to 60% for the engines in run 24.

Buses and long crossings
~~~~~~~~~~~~~~~~~~~~~~~~

The south band, 114.48 - 33.6 = 80.88 um high, holds no macro, so the east-west buses run in it unbroken. Per engine they are, from the tables of the micro-architecture, 72 FIFO write signals, 39 descriptor signals and 16 signals back from the merger (127), and 22 feed signals from the distributor, plus the row and frame numbers (28) common to all engines. The heaviest cut, just west of the merger, carries 4 x 127 = 508 signals. The horizontal layers give 59 tracks per um (M2 six free tracks in each 0.27 um row, M4 and M6 pitches of 48 and 64 nm), about 4,800 across the band, so that cut uses about a tenth of them. Signals also cross the macros on M5 to M7, because the memories block M1 to M4 only.

A path longer than about 150 um carries no logic and is registered at both ends. The distributor, in the west band, is about 300 um from engine 3, and engine 0 is up to about 400 um from the FIFOs. A transport register is added where placed timing shows a need.

The output stage sits in the south-east corner, from about x = 420 um and below y = 20 um. From there each output register is within about 130 um of wire of its pin in both revisions, on the east edge and on the ECO's south edge (x = 305.28 to 457.92 um), so the ECO moves no output register and only rebuffers and reroutes the output nets.

Pins
~~~~

The floorplan script places every pin, grouped by interface and in bit order, on the M4 track grid 0.432 um (nine tracks) apart. The order on each edge is:

====================  ====  ========================  ===================================================================================================
edge                  pins  span                      order (south to north on the west and east edges, east to west on the south edge)
====================  ====  ========================  ===================================================================================================
west                  18    y = 34.76 to 42.11 um     ``scan_in[0]`` to ``[7]``, ``scan_en``, ``test_mode``, ``scan_out[0]`` to ``[7]``
west                  69    y = 43.40 to 72.78 um     ``pix_data[0]`` to ``[31]``, ``clk_pix`` at y = 57.23 um, ``pix_data[32]`` to ``[63]``, ``pix_valid``, ``pix_frame_start``, ``pix_row_start``, ``rst_pix_n``
west                  85    y = 74.08 to 110.36 um    ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_ack``, ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to ``[31]``, ``reg_rdata[0]`` to ``[31]``
east                  150   y = 1.02 to 65.39 um      ``axis_tready``, ``axis_tvalid``, ``axis_tlast``, ``axis_tid[0]`` to ``[2]``, ``axis_tkeep[0]`` to ``[15]``, ``axis_tdata[0]`` to ``[127]``
south, after the ECO  150   x = 457.40 to 305.77 um   the east edge's order, each on the M5 track nearest its 1.02 um share
north                 0
====================  ====  ========================  ===================================================================================================

``clk_pix`` stands on the M4 track nearest the middle of the west edge, with the pixel bus on both sides of it. The test pins lie to the south and the register port to the north, two pitches from the pixel bus. The stream pins start at the south-east corner, beside the output stage, and end 13.5 um below the memories' keep-out. A pin is 48 by 24 nm, inside the die, since the router cannot reach a pin centred on the edge (DRT-0255). Signals route on M1 to M7, and M8 and M9 carry only power. scripts/check_floorplan.tcl holds every pin to its edge, its band and this order.

Clocks
------

``clk_pix`` enters at the middle of the west edge (y = 57.23 um) and runs east along a trunk of four BUFx24 buffers, at 2 um and at a sixth, a third and half of the die width, to the middle of the strip. From there branches of BUFx24 halve the strip twice, and the third level ends in eight taps, one BUFx16f for each eighth of the strip at the trunk's height. The trunk and branch nets are routed on M6 and M7 in a global route of their own. Below each tap the flow's tree builder makes a balanced subtree with LVT buffers (BUFx8 to BUFx16f, BUFx24 at each root), clusters of up to 16 registers within 30 um, and clock wires on M4 to M7. A clock buffer more than 20 um from the centre of its loads is moved to it, leaf buffers first and then the buffers above them. The registers are then grouped by the gate above them, or by tap where ungated, and delay buffers in front of each early group bring it up to the arrival that 95% of the registers reach, with a target at SS and one at FF and each group given the mean of the two corners' buffer counts. Leaf clusters that stay early get delay buffers at their leaf buffer. Scan chains keep the flip-flops of each clock group together (Test), since a chain hop between groups parts high in the tree, where the derates leave no common path. Sign-off holds the registers on port paths to within 5% of the period or 30 ps of their mean clock arrival, whichever is larger. At ``clk_pix`` 5% is 56 ps, more than 30 ps, so the 5% figure binds (500 ps at ``clk_reg`` and in the shift mode). The ``pix_*`` registers at the west end and the ``axis_*`` registers at the east end, about 450 um apart, all fall in this window, so the tree is balanced along the whole strip rather than by region.

A clock gate of more than 500 registers takes the clock from a BUFx16f of its own on the tap level and drives a four-level subtree. The other gates hang on the taps' subtrees, so a gated register is reached through its gate and a small tree after it, and the gated branches set the skew (108 ps at SS, 94 ps at FF and 98 ps at TT on the final database of run 24 in the run records).

The memories need 50 ps of hold at every corner on their timed input pins:

==================  =====================================================  =====  ==========
memory              timed input pins                                       count  total
==================  =====================================================  =====  ==========
row memory          64 data, 64 mask, 14 address, 2 enable                 8      1,152
statistics memory   45 data, 14 address, 2 enable (mask tied high)         8      488
output FIFO         64 data, 14 address, 2 enable (mask tied high)         4      320
total                                                                             1,960
==================  =====================================================  =====  ==========

At FF a register's clock-to-QN is about 40 ps, 23 ps short of the memory's hold with the typical-view derate and the hold uncertainty (50 x 1.1 + 8 = 63 ps). The plan drives the memory clock pins from an early branch that leads the registers by about 40 ps at FF (about 70 ps at SS, since buffer delays at FF are about 0.55 of those at SS), paid from the write path's setup slack. As built, each memory clock pin is driven by its own ICGx4 gate, with no buffer after it. The gates were upsized from the wrapper's ICGx1 in the clock tree stage, because ICGx1 gave the memory clock pins 154 ps of slew at TT against the 60 ps limit. The memory gates of each eighth take the clock from a BUFx16f of their own on the tap level, and delay buffers in front of each gate set it 30 ps before the register mean at FF, read with the early arrivals. The memory inputs need 37 to 47 ps of lead at FF for their hold, and the read gates' enables keep setup up to about 98 ps (runs/clock_study.rst, from run 24's routed database, where routing added 10 to 22 ps to the lead that the tree stage set). Run 24 set 70 ps at SS instead and led by 42 to 66 ps at FF. Hold repair covers the memory inputs where the lead falls short, and the run records count its cells.

``clk_reg`` has a small tree of its own at the west end, where all its registers lie.

Clock gates are the kit's ICG behind ``clock_gate``, with ``scan_en`` on the test enable, so every gated register is clocked during scan shift. They are placed

* per engine, on the pipeline valid,
* per stripe state bank,
* per merger lane,
* on every clock pin of every memory (40), which is clocked only in its access cycles.

Timing budgets
--------------

All budgets are at SS (0.63 V, 100 C) with 35 ps of setup uncertainty and a 5% derate, taken here as 5% of the period (56 ps). The kit's Liberty at SS gives the scan flip-flop SDFHx1 (LVT) a clock-to-QN of 78 ps (40 ps clock slew, 2.9 fF) and a setup of 25 ps (40 ps on both pins). The memory has only a typical view, with a read of 218 ps and a setup and hold of 50 ps, each taken with the 10% derate, so the two memory rows of the table are estimates.

=============================  ==============================================  ======================
path                           arithmetic                                      budget
=============================  ==============================================  ======================
stage of logic                 1,111 - 35 - 56 - 78 - 25                       about 915 ps
memory read to register        1,111 - 35 - 56 - 218 x 1.1 - 25                755 ps of logic
register to memory input       1,111 - 35 - 56 - 78 - 50 x 1.1 - 70 (lead)     817 ps of route
residual-to-statistics loop    two stages                                      about 915 ps each
pixel input                    1,111 - 445 - 35                                631 ps for buffers and setup
pixel input, after the ECO     1,111 - 535 - 35                                541 ps
stream output                  1,111 - 445 - 35                                631 ps from the clock
stream output, after the ECO   1,111 - 580 - 35                                496 ps
register port                  10,000 - 5,000 - 35, each way                   4,965 ps
crossing                       set_max_delay, one ``clk_pix`` period           1,111 ps
scan shift                     both clocks at 10 ns, scan ports 5 ns each way  4,965 ps
=============================  ==============================================  ======================

Port delays count from the mean clock arrival at the port registers, and their minimum is 0. ``axis_tready`` is an input of the stream and is built for the stream's after-ECO figure (580 ps, 496 ps left), the tighter reading. The crossing bound is ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on every path between the two clocks and from ``rst_pix_n`` and ``rst_reg_n``. One ``clk_pix`` period keeps a held bus settled well before the synchronized request can enable its capture, at least two destination cycles after the request rises.

Power grid
----------

Cells take power from the kit's M1 and M2 rails (0.018 um). The M9 straps run north-south over the full height, 1.98 um wide, with the straps of each net 6 um apart and a VDD strap 3 um east of each VSS strap (VSS centred at x = 1.0 + 6 k um, VDD at 4.0 + 6 k um). That gives 76 straps of each net, which are the block's supply pins. The M9 straps cross the rails and are joined to every rail of their net by a via stack at each crossing. Because 6 + 1.98 um is less than a memory's 8.36 um width, a whole VDD and a whole VSS strap lie over every memory wherever it stands. Each of these straps is stacked down to all 44 of that net's M4 stripes in the memory, two cuts a level. The straps carry the block's current in from its north and south edges (Drop), so they are as wide as this rule and the 1 um that M9 needs between long wires of 1 um or more allow.

The M8 straps run east-west over the whole width, 0.3 um wide, about 5.4 um apart for each net, with the VDD and VSS straps alternating (21 of each net). Each M8 strap lies on a rail of its own net, whose stacks pass through it, and keeps 0.1 um from the stacks of the other net on the rails 0.27 um to either side, so no rail loses a stack. Over the memory row, where no rail crosses a memory, a strap moves to the nearest rail of its net that also clears the stacks of the other net's memory stripes by 0.1 um. A V8 array of 2 by 17 cuts (0.114 um pitch) joins each M8 strap to every M9 strap of its net that it crosses. Without M8 the M9 straps are tied to each other only through the rails, which for one net act east-west as a sheet of 15.2 ohm per um x 0.54 um = 8.2 ohm per square (M1 and M2 together, Drop). An M8 strap of 0.3 um has 1.33 ohm per um (0.4 ohm per square), so the M8 straps of a net at 5.4 um act as a sheet of 7.2 ohm per square beside the rails. Over the memory row, where the rails stop at the channels, the M8 straps are the only such tie, and they share a memory's current with the straps of the channels beside it.

A strap that covers a stack of the other net cuts it. The first grid's M8 straps (1.2 um) over the cell rows left whole rows without a stack, and the grid generator stopped (runs/grid_m8_over_rails.rst). M8 straps of 1.2 um, 7.2 um apart per net, over the memories (up to run 17) left only 7 of the 44 VDD and 5 of the 44 VSS stripes of each memory stacked, and sign-off read 6.27% and 7.98% of drop at the memories' supply pins. The grid generator also builds no rail stack through an M8 strap of the rail's own net, so the grid script draws the M8 straps and their V8 arrays itself once the generator has built the rest.

Memory power
~~~~~~~~~~~~

Sign-off adds 2.0 mW to each memory (the specification's estimate) on top of the power that the memory's Liberty gives its clock pins, 1.345 pJ per edge on ``rclk`` and ``wclk``. A free-running clock pin thus takes 2 x 1.345 pJ x 900 MHz = 2.42 mW, and a memory with both clocks free-running 2.0 + 4.84 = 6.84 mW. The memory clocks are gated to their access cycles. Each stripe's pixels arrive every second cycle, so the activity with pixels flowing is

==================  ==========================================  ===========  ===========  ======
memory              accesses                                    rclk         wclk         mW
==================  ==========================================  ===========  ===========  ======
row memory          one read per pixel, two writes per pixel    0.5 (1 raw)  1            5.6
statistics memory   one read and one write per pixel            0.5          0.5          4.4
output FIFO         one word per four pixels at most            0.25         0.25         3.2
==================  ==========================================  ===========  ===========  ======

During a raw replay the row memory reads in every cycle (6.8 mW). The 20 memories then take about 93 mW with coded rows and 103 mW with every row raw. The grid is sized for the free-running 6.84 mW per memory (137 mW for all 20) plus the logic. The plan's 50 mW of logic for 50,000 cells, scaled to the 122,227 cells of the first synthesis, gives about 120 mW, which the workload's power replaces after the first full pass. Sign-off computes power at the typical corner (0.7 V), so the grid carries up to 257 / 0.7 = 367 mA per rail, 0.79 mA per um of the block's width.

Drop
~~~~

The specification allows a static drop of 3% per rail, 18.9 mV at the slow corner's 0.63 V (sign-off computes the drop at the typical corner, where 3% of 0.7 V is 21 mV). The block is built flat as the only level, so it is held to the 3% itself, from the points where the chip feeds it to its cells. Only the pad layer lies above M9, so the chip can meet the block's grid only at the block's edges. Sign-off's power tables therefore feed each net at the north and south ends of its M9 straps alone, two points a strap 0.4 um inside the die, and the straps carry the block's whole current north-south. The drop in the chip's grid down to those points adds to the block's. The estimate uses the kit's extraction figures (M1 31.3 and M2 29.7 ohm per um at 0.018 um, M4 0.43 ohm per square, M8 and M9 0.4 ohm per square as sign-off reads them) and the platform's single-cut via resistances of 17.2 ohm (V1 to V3), 11.8 ohm (V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm (V8).

Straps. A strap fed at both ends drops most where its load divides between the two feeds. The block takes 147.6 mW at TT in run 28's workload, 211 mA a rail. Of this the memories take about 92.8 mW at the activities given under Memory power (132.6 mA), in the north 33.6 um, and the logic about 54.8 mW (78.3 mA) in the south band. Shared evenly over the 76 straps of a net (1.98 um, 0.2 ohm per um), a strap then drops 6.7 mV at most, at y = 72 um, where the memories' current from the north end meets the logic's from the south. A strap that alone carried a row memory's 8.0 mA (5.6 mW) would drop 21.9 mV, which the M8 straps avoid by sharing that current with the straps of the channels beside it. The first grid's 0.6 um straps, 6.72 um apart, drop 24.9 mV on the same basis, and 52 mV for the grid's sizing of 257 mW spread evenly.

Rails. The rails carry the cell current east-west to the nearest M9 strap of their net. Where the logic is densest, taken as twice the average (120 mW on the 48,676 um2 outside the macros), a rail that serves 0.54 um of rows draws 3.8 uA per um. M1 and M2 together give 15.2 ohm per um, so a rail between straps L um apart drops 3.8 uA x 15.2 x L^2 / 8. The stack from M2 to the strap has two cuts on every level but V5, which has one, so it is 46 ohm, and it adds 3.8 uA x L x 46 ohm. The two reach the 18.9 mV limit at about L = 40 um. At the straps' pitch of 6 um, set by the width rather than by this path, the rail path drops 0.3 + 1.0 = 1.3 mV. The outermost straps lie 1.0 um (VSS) and 4.0 um (VDD) from the west edge and 6.92 um (VSS) and 3.92 um (VDD) from the east edge, where a rail is fed from one side only and drops at most 1.4 + 1.2 = 2.6 mV.

Memory path. A memory at 6.84 mW draws 9.8 mA, about 0.22 mA on each of its 44 VDD stripes. The straps keep their pitch over the memory row, so a strap can stand anywhere across a memory, and where only one strap of a net lies over a memory it can be as close as 0.99 um to one end. A stripe fed there runs about 7.3 um to its far end and drops 0.22 mA / 8.26 um x 4.5 ohm per um x 7.3^2 / 2 = 3.2 mV (M4 at 4.5 ohm per um). With two cuts on each level and one on V5 (29 ohm) the stack from M4 to M9 adds 6.4 mV, so the path drops about 9.6 mV.

The estimate adds these paths: 6.7 + 1.3 = 8.0 mV in the logic band and 6.7 + 9.6 = 16.3 mV at a memory pin, within the 21 mV at TT. OpenROAD's analysis of the static drop on the trial placement of runs/grid_m8.rst, with the same feed points and each instance's power at the default activity scaled to 147.6 mW (the memories at their Memory power figures), reads 19.3 mV (2.76%) on VDD at a cell of engine 1 and 20.5 mV (2.93%) on VSS at an output register on the east edge, within the limit by less than 1 mV. The same analysis reads 53.9 mV (7.7%) for the first grid with that feed, and 1.61% and 2.41% for the first grid fed along its whole length, where sign-off read 0.99% and 1.00% on run 28, so its spread of the power is the harsher of the two. Halving the M8 pitch took 0.4 to 0.5 mV off the drop. Sign-off computes the drop itself on the routed database at the typical corner, and reads 1.48% on VDD and 1.53% on VSS on run 30 with the same feed.

Test
----

The block has full scan with the kit's scan flip-flop SDFH, which has only a QN output, so the data inverts at every stage of a chain and a chain of odd length inverts end to end. Only the reset synchronizers are not scanned. Scan insertion stitches 8 chains by placement:

=======  ===========  ==========================================================================================
chain    clock        registers
=======  ===========  ==========================================================================================
0 to 6   ``clk_pix``  3,546 each (chain 6: 3,547), each covering a region of the strip and returning to the west edge
7        ``clk_reg``  41, the register block and the ``clk_reg`` side of the crossings
=======  ===========  ==========================================================================================

Within its band a chain runs east along the lower half and back west along the upper half, with the flip-flops of each clock group (the gate above them, or the tap's eighth of the strip where ungated) kept together in the order of the group's mean position. On run 24, whose chains followed position alone, 9,013 of 9,430 hops between clock groups needed a hold cell against 788 of 8,298 hops inside one (runs/clock_study.rst). Every chain stays in one clock domain, so no lockup latch is needed. No chain ends on the first stage of a synchronizer. Scan shifts at 100 MHz in the mode ``shift``, with both clocks at 10 ns and ``test_mode`` at 1. ``scan_en`` is timed in that mode, from an input delay of 5 ns on each clock to every scan enable and clock gate test enable, so the switch between shift and capture is checked. ``test_mode`` makes each reset synchronizer pass its reset pin directly, so that the reset pins act at once during test. In functional operation both are held at 0.

Clock-domain crossings
----------------------

=============================  ======================  =========================================================================
crossing                       direction               scheme
=============================  ======================  =========================================================================
CONTROL copy (9 bits)          ``clk_reg`` to pixel    held bus, loaded the cycle before its request rises and held until the acknowledge returns, captured on the synchronized request
CONTROL request                ``clk_reg`` to pixel    ``sync_cell``, four-phase
CONTROL acknowledge            pixel to ``clk_reg``    ``sync_cell``, four-phase
copy request after reset       pixel to ``clk_reg``    ``sync_cell``, held until the copy has arrived
status event bits              pixel to ``clk_reg``    held bus, loaded the cycle before its request rises and held until the acknowledge returns, captured on the synchronized request
status request                 pixel to ``clk_reg``    ``sync_cell``, four-phase
status acknowledge             ``clk_reg`` to pixel    ``sync_cell``, four-phase
``rst_pix_n``                  pin to ``clk_pix``      ``reset_sync``, asynchronous assert and synchronous release, bypassed by ``test_mode``
``rst_reg_n``                  pin to ``clk_reg``      ``reset_sync``, as for ``rst_pix_n``
=============================  ======================  =========================================================================

Every path between the clocks has the bound given in the timing budgets. A synchronized reset that travels more than about 150 um is registered on its way like any other long crossing, and those stages are part of the release latency given in the interface description.
