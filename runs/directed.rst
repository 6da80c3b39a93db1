Directed tests of the RTL mends
===============================

Five faults were found by driving the ports as the interface description allows, and each is mended at its cause in the RTL. Each has a directed testbench that drives only the ports of ``snipefly_enc`` and checks one behaviour. ``make directed`` runs them (scripts/directed.sh builds each under Verilator with assertions on), and ``make ci`` runs them beside the bench. Each was run on the RTL before its mend (the RTL of commit b66fd9f, exported to a scratch folder and read through ``DIRECTED_RTL``) and failed, and passes on the mended RTL.

==============  ============================================================  ==========================================  ===========
test            behaviour checked                                             before the mend (commit b66fd9f)            after
==============  ============================================================  ==========================================  ===========
reset_outputs   ``axis_tvalid``, ``reg_ack`` and ``reg_rdata`` low from the   12 of 202 checks fail                       202 passed
                moment a reset pin falls, with the clocks stopped, and at
                power-up before any clock edge
reset_epoch     epoch flag on each stripe's first row after a pixel reset     24 of 1,895 checks fail                     2,086 passed
                or power-up whose first frame gives the odd stripes no pixel
control_copy    the first frame after a pixel reset uses every CONTROL write  8 of 4,774 checks fail                      4,696 passed
                acknowledged before the pixel logic left reset
drop_epoch      the epoch starts in the stripe that lost a row and in no      62 checks fail                              66,666 passed
                other; the stripe codes again after it
row_queue       frame starts 2 to 9 cycles apart: a dropped packet for each   assertion ``ring_room`` fails at 539 ns     9,541 passed
                cut row, then both rows of the next frame on every stripe
==============  ============================================================  ==========================================  ===========

Lines from the runs before the mends:

.. code-block:: none

   FAIL [20.016 ns] power-up, clocks not started: axis_tvalid is 1 at 0.006 ns, 0.005 ns after the reset pins fell
   FAIL [12774.279 ns] power-up, frame cut by a row start: stripe 1's first row after the reset has no epoch flag: stripe 1 frame 1 row 0 length 15 raw 0 epoch 0 dropped 0
   FAIL [25966.293 ns] second write 2 clk_reg later, release 300 ns, frame start 361 ns after its acknowledge: frame 0 coded with stripes 0 2 4 6 (the overwritten 0x055), not 0 2 5 7 of CONTROL 0a5
   FAIL [73084.357 ns] stripe 1: no epoch at frame 127 after a drop of frame 126 row 0: stripe 1 frame 127 row 0 length 32 raw 1 epoch 0 dropped 0
   [539000] %Error: engine_packets.sv:669: Assertion failed in row_queue_tb.dut.u_engine0.u_packets.g_check[0].ring_room: 'assert' failed.

Two more testbenches answer mutants that survived sign-off's bench after the mends (runs/mutants.rst, mutants 11 and 106): waiting_words stalls the output from 13 beats of a frame of long coded rows and compares every row with the same frame sent unstalled, and replay_cancel cuts a raw row that a replay has just taken over and opens the next frame with a row that codes fast. Each fails with its mutant applied by hand and passes on the RTL.

reset_release checks the timing exception of the I/O ECO revision (eco/reset_release.sdc), which gives the path from the pixel reset synchronizer's release to ``axis_tvalid`` two cycles. Unlike the others it reads the design's own signals: at every release of the synchronized pixel reset it requires the output stage's ``output_valid`` to read 0 in both cycles after the release edge, so that the gate on ``axis_tvalid`` holds the port low whatever the release's arrival. It resets the pixel domain 24 times, each during a frame at a different cycle and clock phase, with the output stalled in every other frame. The run passes (25 releases, 24 of the resets with ``output_valid`` high when the pin fell, 89 checks). With ``+break_valid``, which forces ``output_valid`` high at the third release, it fails::

   FAIL [1622.616 ns] release 3: output_valid is 1 in the first cycle after the reset's release
   FAIL [1623.727 ns] release 3: output_valid is 1 in the second cycle after the reset's release

Mends
-----

* Outputs in reset: ``axis_tvalid``, ``reg_ack`` and ``reg_rdata`` are gated by the synchronized reset, which is asserted asynchronously, so they fall with the pin and are low at power-up. The gate is timed as part of each port's output path, and the I/O ECO revision gives the pixel reset's release two cycles to ``axis_tvalid`` (reset_release, above). The other stream outputs are not gated, since a sink reads them only with ``axis_tvalid``.
* Drop epochs: the packet stage reports each stripe's drop and its epoch on their own, on the free-running clock, and the statistics owe the reset to that stripe.
* Row queue: the row-start queue holds 12 entries per stripe (at most 11 rows start between a row's first beat and its decision at stage 22 when frame starts come two cycles apart), the queue to the descriptor 6, a row that joins a waiting dropped packet gives its entry back, and row tags are 3 bits wide. The replay tracks its own row rather than comparing tags, since two-bit tags wrapped once the queue no longer overflowed.
* Reset epoch: the distributor keeps the epoch owed by a pixel reset per stripe until the stripe's first pixel of a frame.
* CONTROL copy: the pixel side of the CONTROL handshake resets into its acknowledging phase and holds it until its synchronizer shows the request, so a copy in flight at a pixel reset is retired without a capture, and the copy that ends the wait holds every write acknowledged before the pixel logic left reset. The fresh copy now arrives within 3 ``clk_reg`` plus 8 ``clk_pix`` periods of ``rst_pix_n`` rising after a reset of at least 3 ``clk_reg`` periods (3 plus 6 before), and within 6 ``clk_reg`` plus 7 ``clk_pix`` periods after a shorter one. These bounds come from the design of the handshake and a probe of random clock ratios and reset pulses (more than 80 seeds, worst arrivals at 0.99 and 0.95 of the bounds), not from a proof.

The reference model starts a stripe's epoch at its first pixel of a frame, as the specification's epoch rule now reads; ``make cases`` writes the same cases as before.

Weaknesses
----------

* The directed tests run outside sign-off's bench, so its mutants check does not see them, and mutants 11 and 106 stay survivors there.
* drop_epoch accepts an epoch one frame late whenever the only lost row is a frame's last row and its dropped packet left after the next frame began, since the ports do not show when the drop was decided. Two drops in one cycle come from 4 of its 35 stalls on the old RTL, so a change of latency can move that window.
* reset_outputs samples every 10 ps from 5 ps after the pins fall, at one clock phase, and needs its all-ones start (tb/reset_outputs_tb.args).
* control_copy depends on the clock phase at the issue's 361 ns timing; the four cases at the copy's bound fail on the old RTL in every order.
* row_queue has no raw row before a burst of frame starts, so the replay's own-row tracking is not exercised by it.
* With ``clk_pix`` below 150 MHz and ``clk_reg`` at 100 MHz, a register-domain reset can leave the CONTROL handshake one phase out of step until the next pixel reset. The pixel side's acknowledge of a copy that the reset cut short can arrive after the register side has started the fresh copy, which then takes it for the fresh copy's acknowledge, so the fresh copy is never captured. This needs a ``clk_pix`` period somewhat longer than the ``clk_reg`` period, and the rated clocks do not show it. The limit of 150 MHz leaves a third of a ``clk_reg`` period of margin.
* The model's decoder (model/snipefly_decode.py) rejects a stripe that skipped a frame and starts no epoch, which the specification allows when a cut frame gives an enabled stripe no pixel.
