Mutants
=======

``signoff run signoff/snipefly_enc.toml --only mutants`` drew 50 mutants on commit 3d9f4d2 and the checks passed their bars with six survivors. Tests were then added for each survivor, and the run on commit d203fea caught 28 of the 30 drawn over all modules and 18 of the 20 in control logic.

The draw depends only on the RTL, which is unchanged since, so the same 50 mutants were drawn again on the working tree after commit 0fbfe14, with the ``late_drop`` run in the bench (runs/late_drop.rst), at ``-j 4`` in an output folder of its own (8 min 20 s). The check passed: 28 of 30 caught over all modules (one proved equivalent), and 19 of 20 in control logic (one proved equivalent). Mutant 100 is now caught, and 6, 26 and 93 survive.

=========  =========================================================  =========================================================
mutant     change                                                     outcome
=========  =========================================================  =========================================================
3          engine_packets, last word of a row counted one word on     caught by the overflow run: a zero row whose last word takes the region's last free word under a held stall, with drops not allowed
104        engine_replay, queued replay cancel compare inverted       caught by the framing run: a raw row cut while its replay waits behind another, then a dense coded row in the freed space
100        engine_write_queue, commit frontier ``ahead`` always true   caught by the late_drop run: ``stripe 6: 1 packets missing from frame 9 row 1 on``
6          engine_replay, ``started`` set at a finish or cancel        survives, equivalent at the ports (argument below)
26         memory write enable held high at the memory's pin          survives, equivalent while ``scan_en`` is 0 (proof of the clock gate and reading of the memory model, below)
93         engine front end, abort shift register not reset           survives, equivalent at the ports (argument below)
=========  =========================================================  =========================================================

Mutant 100
----------

With ``ahead`` always true the frontier follows the last word written to the stripe's region instead of the furthest one. It falls back when the replay of a raw row writes its last word after the next row, coded, has written its own last word beyond the raw block. The commit pointer then stops at the end of the raw block, and the coded row's words are released only by the stripe's next write. In every earlier run the replay's last word came at least 10 cycles before the next coded row's last word, because a next row that starts a frame does not read the row memory and leaves the replay every cycle, and the next write came soon after in any case. The late_drop run now ends with a row that turns raw at its last column, a zero row, and 64 beats of a third row. The third row's reads keep the replay to every other cycle, so its last word is written one cycle after the zero row's last word (probe in a scratch copy), and the third row codes its pixels in one bit each and writes nothing. The mutant leaves the zero row's packet unsent at the end of the run.

Survivor 6
----------

``started`` tells an active replay that the next row has begun writing, and it is read only while the replay's row is not the row being written. After a finish or a cancel the new active row is either the start arriving in that cycle or the queued row. A start leaves the packet stage in the same cycle as that row's pixel write at its start column, so from the next cycle on the write tag is the row's own, the read limit comes from ``written``, and the original sets ``started`` too while the row is current. The two differ only for a queued row whose start column was 0 and whose whole row had been written before it was promoted. The original would then never read that row, and this cannot happen while the active replay reads each column before the next row writes it, which the specification requires and an assertion in engine_replay checks in every bench run. A probe in a scratch copy that kept the original ``started`` beside the mutated one in all eight replays saw them differ in 46 cycles over the twelve runs, every time while the row was current and ``started`` was not read. This is an argument from reading and from that probe, not a proof.

Survivor 26
-----------

The mutant holds the memory's ``wen_in`` at 1 while the write clock gate keeps its real enable. The memory model writes only on a rising ``wclk``, and with ``scan_en`` at 0 the gate passes a rising edge only when ``write_enable`` was 1 before it, so the mutant writes exactly the words that the original writes. The clock and its gate are unchanged, so the memory is still clocked only in its access cycles. SymbiYosys proved the gate's part by k-induction (``smtbmc yices``, ``multiclock on``) on ``rtl/clock_gate.sv`` with the kit cell model of tb/models/kit_cells.v, for the property that every rising ``gated_clk`` follows a step with ``enable`` at 1 while ``test_enable`` is 0. A cover of a rising ``gated_clk`` was reached, and with ``test_enable`` left free the same property fails in its base case. The step from that property to equal writes is read from the model's five lines. Only a raised ``scan_en`` shows the mutant, and the bench holds it at 0, as functional operation does.

Survivor 93
-----------

Without its reset the abort shift register of engine 2's front end keeps shifting through a pixel-domain reset, so an abort of a framing error that the reset interrupted can leave the register after the reset ends. Every valid bit and every row-in-progress flag is reset, and a new pixel enters the shift register only after the reset, behind any leftover abort bit. The bit therefore reaches the statistics stage and the packet stage while no row is in progress there, where it closes nothing, owes no reset and sets no flag. Its only effect is to open the back-end pipeline clock gate for the few cycles that it takes to pass, with no pixel in flight. None of the twelve runs resets the pixel domain while an abort is in flight (probe in a scratch copy), and a run that did would show nothing at the ports by the same argument. The mutant does break the specification's rule that every flip-flop but the reset synchronizers' has a synchronous reset, which the bench cannot see at the ports. This is an argument from reading, not a proof.

Mutants 11 and 106
------------------

After the RTL change that widened the row tags to 3 bits and lets each replay track its own row, the check drew two new survivors (numbers from the draw of commit 6c8efbd). Both change the ports, and each is now caught by a directed testbench (``make directed``), which the sign-off bench does not run, so the check still counts them as survivors.

Mutant 11 inverts address bit 4 of entry 8 of engine 0's write queue on the hold path of the ``beyond`` flag. A code word that waits there beyond the unread region (64 to 69 words ahead of the read pointer) with that bit at 1 is then taken as inside it, written a cycle later over an unread word of an earlier packet, and the commit pointer passes the words behind it. In the bench runs only one waiting word landed in that entry, with bit 4 at 0 (probe in a scratch copy). The waiting_words testbench stalls the output for 700 cycles from 13 different beats of a frame of 22-word rows, for eight images, each frame from a pixel-domain reset, and compares every coded row with the same frame sent unstalled and every raw row with its pixels. With the mutant applied by hand the first failure is ``waiting_words_tb.dut.u_merger.gen_check[0].gen_stripe[0].commit_written``, and with assertions off five checks fail at the ports, the first ``image 3, stall of 700 cycles from beat 344: stripe 0 sent nothing for row 0``.

Mutant 106 holds ``row_tag`` of stripe 7's replay when a replay finishes and hands over to the queued row or to a start in the same cycle. A framing error that then cuts the new row sends a cancel with the new row's tag, which the replay no longer matches. It goes on reading the cut row, waits for the next row's first pixel, and writes 32 words into the block that the cut row freed. The next row starts at that block, so if that row codes faster than the stale replay writes (more than 32 bits a pixel, since the replay writes a word every four cycles), some of its words are overwritten after they are written. The framing run of the bench reaches the missed cancel once, but its next rows code slowly and the stale words are overwritten before they are read. The replay_cancel testbench exhausts the descriptors under a stall, so the rows after the drop are raw from their first pixel, cuts row 7, 8 or 9 at beat 24, 28 or 32, and opens the next frame with a row whose first 21 pixels alternate between escapes and fresh contexts and which then stays coded. With the mutant applied by hand the assertion ``replay_owed`` in engine 3's write queue fails first, and with assertions off 21 of the 27 cases fail at the ports, the first ``stall 1300, row 7 cut at beat 24, gap 4: stripe 7 coded payload of stripe 7 frame 1 row 0 length 28 raw 0 epoch 1 dropped 0 differs from the same row sent whole``.

Both testbenches pass on the RTL as it is. They were written against this draw's instances, so the stimulus sweeps are broad, but a later change of the queue's fill order or the replay's timing can move the cases that hit them.
