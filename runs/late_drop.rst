Late drop run
=============

The ``late_drop`` bench run drops the last row of a frame after the next frame has started, with frames back to back and STATS_RESET at 0, and compares every packet with the reference model. By the specification's epoch rules such a drop does not start a new epoch at the frame that is already under way, so that frame stays in the tainted epoch and its rows are sent raw. The frame after it starts a new epoch, since a row was dropped in the epoch that is current at its start.

Stimulus
--------

The run opens with the three frames of the ``late_overflow`` run, unchanged (same seed and register clock phase), because the bench takes at most twelve runs and design.json lists ``late_drop`` in its place. Its own part is built by ``run_late_drop`` in tests/cases/generate.py:

=====  ================================  ===========  ==============================================================
frame  image                             STATS_RESET  output
=====  ================================  ===========  ==============================================================
3      flat, 4 rows of 0                 1            ``axis_tready`` high; CONTROL set to 0x0FF during the frame
4      zero row, then two coded rows     0            ``axis_tready`` low from the first beat on
5      zero row, then 3 microscopy rows  0            high again from beat 64
6      4 microscopy rows                 0            high
7      2 microscopy rows                 0            high
8      flat, 4 rows of 0                 1            high; CONTROL set to 0x0FF during the frame
9      raw at column 127, then zero row  0            high; then 64 beats of a third row, and the run ends
=====  ================================  ===========  ==============================================================

Frames 4 to 7 follow each other with no idle cycle. The rows of frame 4 are sized from the statistics that frame 3 leaves, so that the payload of the stripe over the frame is 65 words in stripes 1, 2, 3, 6 and 7, and 62, 61 and 62 words in stripes 0, 4 and 5. In the first five stripes the last words of row 2 find no room in the stalled FIFO region. The model is given these drops as the run's stimulus: row 2 of frame 4 as a drop found after the next frame has started (``late_drops``), and row 0 of frame 5 as a plain drop, since that zero row turns raw at its first pixel and cannot reserve its 32 words either. Which rows the slice drops depends on pipeline and merger latencies that the specification does not number, so the drop set was chosen to match the slice and the run then fails on any other. The model gives everything else: no epoch flag on either dropped packet, frame 5 rows 1 to 3 raw, frame 6 row 0 coded with the epoch flag from fresh statistics, and stripes 0, 4 and 5 coded through all four frames with the statistics carried over. STATUS must show OVERFLOW at the end.

The bench compares every packet exactly (``allow_drops`` is not set), so an unexpected drop or a missing one fails the run.

Frames 8 and 9 test the commit pointer. Row 0 of frame 9 passes 2,048 bits at its last column in every stripe and is sent raw, and row 1 is a zero row, coded. A third row follows with no idle cycle, but only its first 64 beats are sent before the run ends. Its reads of the row memory take every other cycle until the end of the zero row, so the replay of row 0 writes its last word into the FIFO after the zero row's last word. The third row codes its 32 pixels of zeros in one bit each (the generator checks that they fill no word), so no later write moves the commit pointer, and the zero row's packet can leave only if the pointer's frontier already covers it. The model codes frame 9 as its two rows; the third row never ends and has no packet.

Results
-------

``signoff run signoff/snipefly_enc.toml --only bench -j 4``, in an output folder of its own, on the working tree after commit 0fbfe14: bench passes, 16 of 16 items, all twelve runs in 10.7 s of simulation. From ``run.test=late_drop.log``::

    late_drop: stripe 2 frame 4 row 2 dropped as expected, epoch flag 0
    late_drop: stripe 1 frame 4 row 2 dropped as expected, epoch flag 0
    late_drop: stripe 2 frame 5 row 0 dropped as expected, epoch flag 0
    late_drop: stripe 1 frame 5 row 0 dropped as expected, epoch flag 0
    late_drop: 312 packets checked, 312 exact (119 raw, 10 dropped), 0 raw after a drop, 0 dropped, 0 late drops, longest stall 832 cycles
    BENCH PASS

Of the 119 raw packets, 96 belong to the ``late_overflow`` frames, 15 are frame 5 rows 1 to 3 in the five stripes, and 8 are frame 9 row 0.

The ports show that the drop was found late through the missing epoch flag on the dropped packet of frame 5 row 0. With the model told that row 2 of frame 4 was dropped before frame 5 started (``drops`` instead of ``late_drops``, written to a scratch folder), frame 5 starts a new epoch and the same run fails at its first differing packet::

    ERROR [9231000] late_drop: header mismatch: expected stripe 2 frame 5 row 0 length 0 raw 0 epoch 1 dropped 1 (4000a00003000000), got stripe 2 frame 5 row 0 length 0 raw 0 epoch 0 dropped 1 (4000a00001000000)
    BENCH FAIL

The timing was also read from a probe in a scratch copy of the RTL (``$display`` in enc_engine on its drop and descriptor outputs and at the statistics stage, and at the top on ``pix_frame_start``), counted in ``clk_pix`` edges:

=====  =====================================================================================
edge   event (engines 1 and 3; engine 0 one cycle later on stripe 1)
=====  =====================================================================================
8078   first beat of frame 5 clocked in at the pins
8080   first pixels of frame 5 fed to the engines
8097   first pixel of frame 5 at the statistics stage, no new epoch (stripe 0; stripe 1 at 8098)
8101   row 2 of frame 4 dropped (stripe 0; stripe 1 at 8102), its dropped descriptor sent
8103   row 0 of frame 5 dropped as it turns raw (stripe 0; stripe 1 at 8104)
=====  =====================================================================================

The drop of frame 4's last row is decided 23 edges after frame 5's first beat reached the pins and 4 edges after that frame's first pixel passed the epoch decision.

The same probe on the ``overflow`` run shows that its third section, which lets the bench infer the drops, already drops the last row of frame 14 in stripes 5 to 7 after frame 15 has started (4 edges after the statistics stage), and then row 0 of frame 15 as a separate packet, with frame 15 rows 1 to 3 raw. That run checks those rows against the pixels, not against the model.

Not checked
-----------

* A late drop after which the next frame's first row arrives raw. With the output stalled, the cause of the drop (no room in the region, or no free descriptor) still holds two cycles later, when the next pixel of the stripe reaches the packet stage and turns that row raw, so the row is dropped as well. A variant with flat rows that ran out of descriptors instead of words dropped the last row late too, but joined row 0 of the next frame to the same dropped packet, which leaves no epoch flag to tell a late drop from an early one. That variant is not in the run.
* The drop happens only in a window of sizes. In trials with the same stimulus, 65 words dropped the last row late in every stripe, 64 words in all stripes but one, and 63 words in none. The generator found no rows for 66 words, and 67 words in stripe 6 dropped the row before frame 5 started. A change of the merger's or the engine's latency can move the window, and the run then fails at the first differing packet rather than passing on a different case.
* The drop decision itself is seen only by the probe, which is not part of the repository.
* In frame 9 the replay's last word follows the zero row's last word by one cycle (probe in a scratch copy, stripe 6). A change of the replay's or the packer's latency can remove that order, and the run then still passes but no longer tests the frontier (mutant 100 in runs/mutants.rst).
