Run 29: the I/O ECO on run 28's database
========================================

Run 29 is ``make eco-io`` on run 28's final database, the signed-off base (runs/run28.rst). The script is that of runs 25 and 27: the stream pins move to the eastern third of the south edge, the pixel input and stream budgets tighten to 535 and 580 ps (``eco/budgets.sdc``), and only the port paths may change.

Edits
-----

The edit stage ran at 8 threads beside run 28's sign-off and gave run 27's counts, as run 28 repeats run 26 up to the leaf split::

   eco_io: 151 port cells moved to their pins
   eco_io: repair opens 453 cells and 736 nets
   eco_io: 125 cells added, 177 moved, 63 resized
   slack: func   SS  setup worst     23.7 ps  total        0.0 ps
   slack: func   FF  hold  worst      8.8 ps  total        0.0 ps

``build/eco/changes.txt`` lists the 365 cells (302 added or moved against 1,500).

Access points
-------------

The first route, at 14 threads, had 3,705 violations after its first pass (17 min) and 1,695 after its second, and stopped 40% into its third pass::

   [ERROR DRT-1231] Pin u_merger/gen_engine\[2\].gen_stripe\[0\].u_lane/entry\[72\]_reg/SE does not have access point

No edit touched that flip-flop or its scan-enable net (``net2649``, 76 pins), whose wire was kept from run 28's route. That wire has a via onto the pin's M1 shape at x = 388.170 um, which is gcell line 681. The seam query of runs 25 and 27 took the first pass's box boundaries only, every seventh gcell line from the origin, and found 13 nets. The router shifts its boxes from pass to pass, by 5 gcells in the third, and 681 is 5 lines short of 686, a multiple of 7, so line 681 was a box boundary in that pass. The query now takes every gcell line (flow/eco_routed.tcl), and the edit stage removes the wires of 380 nets with such a wire end on their own pin, 881 nets in all against 514.

The edit stage and the route were run again with ``make eco-io`` with run 28's final database and GDS held as they are (``-o``), since flow/eco_routed.tcl is an input of the leaf split too, which would otherwise have rebuilt the base in the same folder. The leaf split calls only the legalization in that file, so the base's result would be the same.

Route
-----

The second route ran at 14 threads (01:30 to 02:22, with run 28's views and a local CI run beside it) and ended clean in 7 passes in 51 min 45 s, with a peak of 37.4 GB. Its first pass left more violations than the first attempt's (5,282 against 3,705), since 881 nets had lost their wires against 514, and it went through the third pass, where the first attempt had stopped, with no DRT-1231:

======  ==========  ==========
pass    violations  time
======  ==========  ==========
0       5,282       17.6 min
1       1,850       16.9 min
2       1,703       7.0 min
3       27          6.4 min
4 to 5  4, 4        1.1 min
6       0           2.9 min
======  ==========  ==========

The wire is 980,297 um with 1,468,518 vias (run 28: 963,680 um), 16,617 um more for the stream's move to the south edge.

ECO stage
---------

The ECO stage (flow/eco_io_swaps.tcl at the after-ECO budgets, on the route's SPEF) found +17.1 ps of setup at SS and +4.2 ps of hold at FF, and made one swap for each::

   u_engine2/u_write_queue/entries\[826\]_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R hold 4.2 to 12.7 ps at u_engine2/u_write_queue/entries[1058]_reg/SI
   u_merger/u_output/_1030_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL slew 341.4 ps on net196

Three more nets have a pin over the stage's 308 ps slew target at SS, the tie-high nets of the memories' write masks (``u_engine0/_256_``, ``u_engine2/_256_``, ``u_merger/_0711_``), whose TIEHIx1 drivers have no faster Vt. A fresh session on the final database reads 355, 341 and 659 ps at SS on them. These are seam nets whose wires the edit stage removed, so the route laid them again.

After its swaps the stage printed a worst setup slack of -648.0 ps at SS and -400.1 ps at FF, each on a single endpoint, while its own path report of the same session shows every group met (+17.1 ps at SS). A fresh OpenSTA session on the final database with the route's SPEF at SS alone reads +24.7 ps (``u_engine1/u_packets/desc_valid``). The -648 ps line is therefore taken as a stale figure of the swap session, whose cause was not found; sign-off's timing is the reference.

Sign-off
--------

``signoff run signoff/snipefly_enc_eco.toml -j 14`` on the final database and GDS, 02:27 to 03:21 (54 min, beside the ECO's views): every check passed but ``record``, which failed because runs/signoff.csv had no row for the ECO revision yet::

   PASS  frozen       4 of 4 items passed, 342 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for snipefly_enc_eco: run once with --record, and commit it
   figures: ... cell_area_um2=21345 wire_length_um=9.803e+05 power_mw=147.69 period_ns=1.111 setup_slack_ns=0.021318 hold_slack_ns=0.006961 ... cells_disturbed=302
   SIGNOFF FAIL snipefly_enc_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The run was started again with ``--record`` on the same databases, 03:24 to 04:22 (58 min), and ends SIGNOFF PASS, with the record check not applicable since it writes the figures::

   PASS  frozen       4 of 4 items passed
   SIGNOFF PASS snipefly_enc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

runs/signoff.csv now holds the ECO revision's rows beside the base's. The figures below are the first run's, on the same databases.

The frozen check against run 28's final database reads 0 changes to the ports, the clock tree, the logic and the outline, and sign-off's equivalence check proves the ECO netlist equal to the synthesized netlist of the frozen RTL (182 of 182 outputs, 24,908 of 24,908 register next states, 2,920 of 2,920 memory inputs). The goal ``cells_disturbed`` reads 302 against 1,500.

=====================================  ================  ================  ==========================================================
worst slack (sign-off)                 run 28 (base)     run 29 (ECO)      path class in run 29
=====================================  ================  ================  ==========================================================
setup, func, SS                        +22.2 ps          +21.3 ps          ``axis_tready`` into the output stage's ``priority_mask``
setup, func, TT / FF                   +194.6 / +287.9   +140.9 / +205.3   ``axis_tready`` (580 ps budget)
stream outputs, setup at SS            (445 ps budget)   +81.5 ps          ``axis_tdata[115]`` (580 ps budget)
hold, func and shift, SS               +11.4 ps          +10.3 ps          ``scan_in[1]`` to the first flip-flop of chain 1
hold, func and shift, TT               +13.3 ps          +12.6 ps          the same path
hold, func and shift, FF               +6.8 ps           +7.0 ps           engine 1: ``pixel_context[2]`` to ``u_stats/context_18[2]``
clock pin slew, TT                     51.8 ps           51.8 ps           ``u_engine2/u_write_queue/entries[498]_reg/CLK``
port registers from the mean, SS       30.7 ps           30.5 ps           against 55.6 ps
static IR drop, VDD / VSS              0.99% / 1.00%     0.99% / 1.03%
power, workload at TT                  147.6 mW          147.7 mW
cell area                              21,328 um2        21,345 um2
wire length                            963,680 um        980,297 um
=====================================  ================  ================  ==========================================================

Hold at FF (+7.0 ps) is the one margin under 10 ps, on the same base path as in run 28, which the ECO did not touch.

Clock tree
----------

``scripts/clock_report.tcl`` on both final databases, one corner a session, each with its own views' SPEF. The ECO revision differs from the base only in the mean insertion delay at SS and FF (1 ps later) and the earliest port register (1 ps earlier); the tables are otherwise the same line for line:

========================================  ==========================  ==========================
clk_pix                                   run 28 (base)               run 29 (ECO)
========================================  ==========================  ==========================
insertion delay, min / mean / max, SS     484 / 520 / 553 ps          484 / 521 / 553 ps
insertion delay, min / mean / max, FF     323 / 342 / 366 ps          323 / 343 / 366 ps
insertion delay, min / mean / max, TT     383 / 408 / 434 ps          383 / 408 / 434 ps
skew, SS / FF / TT                        69 / 42 / 51 ps             69 / 42 / 51 ps
memory lead on the register mean, SS      48 to 91 ps                 48 to 91 ps
memory lead on the register mean, FF      36 to 59 ps                 36 to 59 ps
memory lead on the register mean, TT      40 to 70 ps                 40 to 70 ps
port registers from the mean, SS          -18 to +31 ps               -19 to +31 ps
port registers from the mean, FF          -9 to +23 ps                -10 to +23 ps
worst clock pin slew, TT                  51.8 ps                     51.8 ps
clock buffers / clock gates               3,056 / 217                 3,056 / 217
========================================  ==========================  ==========================

``clk_reg`` reads 61 / 62 / 63 ps of insertion at SS, 2 ps of skew, in both. The project's own checks pass on the ECO's final database: ``REVISION=eco make check`` (the stream on the eastern third of the south edge in order), ``make scan-flush`` (8 chains), ``make trunk-layers`` and ``make clock-report``. ``make eco-io-views`` passes its checks (each constraint file within 0.0005 ps of the final database's port slacks), run with run 28's final database held as it is (``-o``), as the route was.
