Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it step by step: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below is a case that fails, and the plan and the specification were changed to remove it. Rows R1 to R11 come from the first review and rows S1 to S5 from a second review of the revised plan.

A finding is serious when the failing case corrupts coded data or misses a sign-off target, and minor when it breaks a stated limit or margin or leaves behaviour undefined. A later change to the architecture is reviewed the same way and adds its rows here.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - test or run
   * - R1
     - STATS_RESET is 1 and frames follow with no idle cycle. The first pixel of a frame shares a context with the last pixel of the previous frame, whose update is still in flight. Forwarding by context index gives it the old A, B, C and N, and the late write-back marks the context valid again, so the decoder, which starts from the initial values, goes wrong for the rest of the stripe. A drop found in the last row fails the same way.
     - serious
     - Every pixel carries its stripe's statistics epoch. The valid bits clear when the first pixel of a new epoch reaches the statistics read, and an update from an older epoch is neither forwarded to a newer pixel nor allowed to set a valid bit.
     - boundary
   * - R2
     - CONTROL crosses as a toggle-qualified bus. After two writes the toggle is back at its reset value, so a pixel-domain reset alone restores the reset CONTROL with no toggle to fetch the written one, and the stripes run on values that the register no longer shows. A register-domain reset alone never reaches the pixel side, and a toggle status handshake can raise a cleared OVERFLOW.
     - serious
     - CONTROL crosses under a four-phase request and acknowledge. It is sent after every write and after a register-domain reset, and the pixel side asks for a copy when its reset ends. Status uses a four-phase handshake that either reset returns to idle.
     - resets, control
   * - R3
     - A noisy row passes 2,048 bits at column 116, turns raw, and its header leaves at once. The sensor then ends the row after 250 beats. The dropped packet that a framing error calls for can no longer be sent, so the packet is short or carries pixels of the row before.
     - serious
     - A raw packet's header leaves only after the row's last beat has arrived in order. A framing error before then closes the row as a dropped packet.
     - framing
   * - R4
     - The overflow is decided about 15 stages after the row memory write-back. For an overflow at column 127 with rows back to back, the replay reads column x at cycle 255 + D + 2x and the next row writes it at 256 + w + 2x, so every replayed column already holds the next row when D > w + 1.
     - serious
     - The row memory takes two masked writes per pixel: the errors as soon as they are known and the pixel from the overflow stage, which costs no extra flip-flop because the pixel travels there anyway.
     - late_drop (its opening frames are the late_overflow run's)
   * - R5
     - Sign-off adds the 2.0 mW estimate to the memory's clock-pin power from its Liberty (1.345 pJ per edge on both clocks, 4.84 mW free-running). That is about 7 mW per memory and 140 mW for the 20, against the 40 mW that the grid was sized for, so the static drop exceeds 3%.
     - serious
     - The grid is sized for 7 mW per memory, memory clocks are gated to their access cycles, and a VDD and a VSS M9 strap run over every memory, stacked down to all its M4 supply stripes.
     - sign-off's ir check: run 17 missed with stacks to 7 of 44 stripes (6.27% on VDD, 7.98% on VSS, runs/signoff_first.rst); run 18, with every stripe reached, passes at 0.99% and 0.96% (runs/run18.rst), and so do run 19 on its clean route (runs/run19.rst) run 20 with the grid's V8 arrays redrawn (0.99% and 0.96%, runs/run20.rst), and run 21, signed off (0.99% and 0.96%, runs/run21.rst)
   * - R6
     - Sign-off counts all cells, taps and macros of the final layout. 6,000 um2 of cells leaves 0.063 um2 for each cell that is not a flip-flop, and the tree, hold buffers, taps and repair add about 500 um2, so the 293 by 73 um outline gives (7,000 + 5,618) / 21,389 = 59%, not 54%.
     - serious
     - Utilization is defined as sign-off measures it. The first floorplan is about 306 by 76 um, and the outline is fixed from the cell area of the first full pass.
     - floorplan check script and sign-off's placement check on run 17 (51.7%, runs/signoff_first.rst) and on run 18, whose outline was computed from run 17's cell area (54.1%, runs/run18.rst)
   * - R7
     - One FIFO write port per engine serves both packers and both replays. Escape codes on both stripes, from fresh contexts meeting large residuals after a statistics reset, give one word per cycle, and a replay adds one every eight cycles, so 1.125 words per cycle arrive and about 15 words back up.
     - minor
     - A write queue per engine with stated arbitration, whose depth is derived from that burst. An overflow of the queue is an assertion failure.
     - escape
   * - R8
     - A 33-word packet takes 17 beats, so eight raw stripes need 136 of every 256 cycles. With ``axis_tready`` low half the time, a beat is lost per row and rows drop after about 16 rows.
     - minor
     - The tolerance is stated in beats: with every row raw, at most 120 cycles of ``axis_tready`` low in every 256.
     - backpressure, overflow
   * - R9
     - With two reset synchronizer stages and synchronous-reset flip-flops, a frame start one cycle after ``rst_pix_n`` rises is discarded, and the slice waits a whole frame.
     - minor
     - The interface description states the release latency in ``clk_pix`` cycles. The runs put a frame start on each side of it, and a register access in the first cycle after ``rst_reg_n`` rises.
     - resets
   * - R10
     - A 50 ps lead of the memory clocks built from buffers shrinks to about 29 ps at FF, and with the 50 ps hold of the typical-only memory view the memory inputs miss hold by about 4 ps.
     - minor
     - The lead is set for hold at FF (about 40 ps there, 70 ps at SS), the write path's setup is checked at SS with it, and the remaining hold buffers are counted in the clock tree's run record. As built, the memory clocks lead the mean register by only -47 to 22 ps at FF in runs 19 and 20 and -47 to 24 ps in run 21, and hold repair and the ECO stage's Vt swaps cover the memory inputs. A trial of the plan's trunk with an early memory branch led by 33 to 48 ps at FF, and cost about 100 ps of setup at SS on the memory gates' enables (runs/clock_trunk_trial.rst). The plan's tree, the flow's default since run 24 (``CLOCK_TREE=trunk``), leads by 42 to 66 ps at FF and 54 to 100 ps at SS on the final database of run 24, with the enables met after the tree repair, and run 24 passes the whole sign-off (runs/run22.rst, runs/run24.rst).
     - runs/clock_tree.rst (lead and hold cells of run 16), scripts/clock_report.tcl and sign-off's hold slack at FF on runs 19 to 21, +3.8 ps (runs/run19.rst, runs/run20.rst, runs/run21.rst); scripts/clock_report.tcl on run 22's global route database (runs/run22.rst); scripts/clock_report.tcl on run 24's final database and sign-off's hold slack at FF on run 24, +5.1 ps (runs/run24.rst)
   * - R11
     - A 5 um channel between macros has about 320 vertical tracks for about 290 signals. A stage has about 915 ps after the scan flip-flop's clock-to-output and setup, not the 950 ps that the plan's table gave.
     - minor
     - Channels are at least 8 um wide, and the budget table gives 915 ps.
     - floorplan check script, global route overflow of run 16 (runs/route.rst)
   * - S1
     - A one-cycle gap in ``pix_valid`` shifts one stripe's phase, so the late pixel write and the early error write of a row memory fall in the same cycle at different addresses, and the memory has one write port.
     - serious
     - The pixel is written and the error write waits one cycle in a holding register. Each kind of write comes at most every second cycle, so the next cycle is free.
     - gaps
   * - S2
     - A long output stall makes more packet descriptors than a queue holds. A flat image codes a row in 2 words, so a 64-word region holds 32 rows, and rows that are dropped use no FIFO word but still need a descriptor.
     - serious
     - A full descriptor queue counts as an overflow, and one dropped packet covers a run of consecutive lost rows. The frame and row numbers of the stripe's next packet show where the run ended.
     - overflow
   * - S3
     - With STATS_RESET at 0 and frames back to back, a drop in the last row of a frame is found too late to reset the statistics of the next frame, so the next rows are coded against statistics that the receiver lacks.
     - serious
     - From a drop until the stripe's statistics are actually reset, its rows are sent raw. The taint follows the epoch, and the reset is owed only while the dropped row's epoch is current.
     - overflow, boundary
   * - S4
     - The allowance of 120 stall cycles in 256 comes from the average bandwidth, not from buffer space. One continuous stall of 120 cycles at the wrong moment loses rows, because replayed raw words are overwritten sooner than the average suggests.
     - minor
     - A raw packet's header leaves at the row's last pixel and its words follow the replay under a commit pointer (row B1), so a raw row no longer holds its words for a row time. The interface description states that a single stall of 120 cycles within the average limit loses no row.
     - backpressure
   * - S5
     - It was undefined whether a frame start that cuts a row short begins a new frame or is discarded with the rest of the input.
     - minor
     - Such a beat drops the short row, sets FRAMING_ERROR and is accepted as beat 0 of the new frame, with the statistics reset applied on that beat.
     - framing
   * - B1
     - Found by the backpressure run, not by reading. The first RTL sealed a raw packet only after its replay had written all 32 words. The replay runs for a row time at one word in eight cycles, so a raw row held half of its stripe's 64-word region before the merger could start on it. With every row raw, a stall of more than 16 cycles dropped rows.
     - serious
     - As the plan states, the header leaves once the row's last pixel has arrived with no framing error, and the words follow the replay. Each engine gives the merger a commit pointer per stripe, the end of the contiguous written prefix, and the merger reads only below it. A single 120-cycle stall now loses no row.
     - backpressure
   * - B2
     - Found by the first synthesis, not by reading. The plan's size estimate assumed about 9,000 cells and 2,000 flip-flops per engine. The engines came out at about 27,000 cells and 5,500 flip-flops each, and the slice at 122,227 cells at PREDICTORS = 3. The blend pipeline carries the pixel and its flags through 17 stages, the kit's flip-flop has only an inverted output, and the write queue, the 256 context valid bits and the per-stripe packet state are all flip-flops. The number of predictors moves the total by only 4% each.
     - serious
     - None in this revision, so the size target is missed. The RTL as it stands synthesizes to 138,027 cells at PREDICTORS = 3 (run 30), 127,102 of them not buffers, 10% over the 125,000 cells planned after the trial synthesis, since the mends of the reset outputs, drop epochs and row queue added 298 flip-flops per engine. PREDICTORS is 3, the value nearest the plan, the outline is sized from the real cell area, and the miss is the row cell_count of signoff/pending. Candidates for a later revision are a shorter blend (fewer carried fields), register-file storage for the write queue and the valid bits, and narrower queue entries.
     - synthesis record
