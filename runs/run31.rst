Run 31: the I/O ECO on run 30's database
========================================

Run 31 is ``make eco-io`` on run 30's final database, the base of the mended RTL (runs/run30.rst). The databases handed over are those of the second make of both runs, made one after the other in one build folder, in which both revisions' whole sign-off runs and checks passed (Sign-off, below); the first make of each was lost with its machine. The edit, route and ECO stage figures below were read on both makes alike, and the route's times are the first make's. The script is that of run 29: the stream pins move to the eastern third of the south edge, the pixel input and stream budgets tighten to 535 and 580 ps (``eco/budgets.sdc``), and only the port paths may change. A first start of the route on run 30's database before the ring rename (runs/run30.rst, first sign-off) was stopped after 37 minutes, since the rename changed the base.

Edits
-----

The edit stage ran at 8 threads beside run 30's sign-off::

   eco_io: 150 port cells moved to their pins
   eco_io: repair opens 471 cells and 768 nets
   eco_io: 126 cells added, 161 moved, 103 resized
   eco_io: 367 nets with a wire end on a router seam
   eco_io: wires of 959 nets removed
   slack: func   SS  setup worst   -108.9 ps  total     -108.9 ps
   slack: func   FF  hold  worst      7.4 ps  total        0.0 ps

``build/eco/changes.txt`` lists the 390 cells (287 added or moved against 1,500).

The one failing endpoint is ``axis_tvalid``. The mended RTL gates it with the synchronized pixel reset, so that it falls with ``rst_pix_n`` (runs/directed.rst, reset_outputs), and the release of that reset runs from ``u_reset_pix/u_stage2`` near the west edge through 13 buffers, about 450 ps at SS, to the gate by the stream pins in the south-east::

   560.7 ^ u_reset_pix/u_stage2/CLK (DFFASRHQNx1_ASAP7_75t_SL)
   643.2 v u_reset_pix/_4_/Y (OA21x2_ASAP7_75t_SL)
   ...    (wire834 to u_merger/wire820, BUFx16f_ASAP7_75t_SL)
  1096.4 ^ u_merger/u_output/_2042_/Y (NOR2x2_ASAP7_75t_SL)
  1163.5 ^ axis_tvalid (out)
  1054.9   data required time (580 ps output delay)
  -108.6   slack (VIOLATED)

The base meets this path at its 445 ps budget. The edit stage's repair, 53 Vt swaps and one upsizing over the 29 endpoints that failed at first, took the other 28 above 10 ps and left 109 ps on this one. The release comes only at a ``clk_pix`` edge, and at that edge the output stage's ``output_valid`` and ``grant`` are cleared, so ``axis_tvalid`` stays low for the two cycles after the release whenever it arrives. ``eco/reset_release.sdc`` gives the path from the synchronizer to ``axis_tvalid`` two cycles, with its hold at the launch edge, and the ECO's timing stage, views and sign-off read it after ``eco/budgets.sdc``. The directed testbench reset_release checks ``output_valid`` low in both cycles after each of 25 releases and fails when ``output_valid`` is forced high at one (runs/directed.rst). The edit stage reads the budgets alone, so its figures above are without the exception.

Route
-----

The route ran at 14 threads (07:20 to 09:43, beside run 30's sign-off, with up to 15 GB of swap in use) and ended clean in 7 passes in 2 h 22 min 36 s, with a peak of 38.2 GB:

======  ==========  ==========
pass    violations  time
======  ==========  ==========
0       5,202       54.7 min
1       1,977       46.4 min
2       1,912       19.0 min
3       6           19.9 min
4 to 5  1, 1        1.3 min
6       0           1.2 min
======  ==========  ==========

The wire is 1,023,687 um with 1,549,005 vias (run 30: 1,007,035 um), 16,652 um more for the stream's move to the south edge.

ECO stage
---------

The ECO stage (flow/eco_io_swaps.tcl at the after-ECO budgets and the exception, on the route's SPEF) read +5.9 ps of setup at SS and +3.6 ps of hold at FF. It made no setup or hold swap: the hold endpoint under its 6 ps target is ``scan_in[2]`` to the first flip-flop of chain 2, whose input buffer and flip-flop the base's ECO stage had already swapped. It made 3 slew swaps on the output stage's inverters (``u_merger/u_output/_1059_``, ``_1034_``, ``_1032_`` to SL, 320 to 325 ps at SS). The tie cells of the memories' write masks in engine 2 and the merger keep their pins over the 308 ps target, since a TIEHIx1 has no faster Vt.

After its swaps the stage printed a worst setup slack of -671.3 ps at SS and -409.4 ps at FF, while its own path report of the same session shows every group met (+5.9 ps at SS, ``u_engine2/u_write_queue/fifo_data[52]``). This is the stale figure of run 29 (signoff/pending, eco_swap_report), and sign-off's timing is the measure below.

Clock tree
----------

``scripts/clock_report.tcl`` on run 31's final database with the ECO views' SPEF (``make checks-eco``) reads the tree of run 30 at every corner to within 1 ps, as sign-off's frozen check with ``clock_tree`` kept requires:

=====================================  ======================  ======================
``clk_pix``                            run 30                  run 31
=====================================  ======================  ======================
insertion delay, mean at SS / TT / FF  505 / 395 / 331 ps      505 / 395 / 331 ps
skew, SS / TT / FF                     68 / 53 / 45 ps         68 / 53 / 45 ps
memory lead on the register mean, FF   40 to 66 ps             40 to 66 ps
=====================================  ======================  ======================

The port registers lie -12 to +22 ps from the mean at SS, -9 to +15 ps at TT and -9 to +11 ps at FF, and the worst clock pin slew is 43.6 ps at TT, at a memory's ``wclk``.

Views and checks
----------------

On the databases of the second make (Sign-off, below), in the build folder of both revisions' sign-off runs, ``make checks-eco`` passed in 42 minutes (19:17 to 19:59, beside the base's sign-off run): ``make eco-io-views`` (each constraint file gives every signal port its final-database slack within 0.0010 ps; the Liberty models read back with a port for every signal port, VDD and VSS as pg_pins and ``scan_en`` setup and hold arcs), the floorplan check (utilization 53.6%; 147,275 cells, 141,325 LVT, 4,001 RVT and 1,949 SLVT, 1.3%; the stream pins on the eastern third of the south edge; 8 chains holding all 26,066 scan flip-flops), the clock report above, the scan flush (a pattern shifted through each of the 8 chains of the final netlist, 0 mismatched and 0 unknown bits) and the trunk layers (1,033.6 um on M6 and 433.4 um on M7, no run below M6 longer than 2 um). On the first make of run 31 the views, the floorplan check and the clock report had passed with the same figures, save 0.0005 ps for the views' largest slack difference.

Sign-off
--------

The first whole sign-off run (``signoff run signoff/snipefly_enc_eco.toml -j 14 --record``, from 10:13) was cut off by the machine's shutdown at about 12:30, with every check that had ended passed and exceptions, constrained, clocks, sdc, routing and record running, and the build folder went with the machine.

On a new machine of the same kind, ``make gds`` made the base again from an empty build folder (2 h 31 min: 48 minutes to the global route, 1 min for the leaf split, 1 h 34 min of detailed route at 14 threads with nothing beside it, 38.2 GB peak, and 7 minutes for the ECO stage, final database and GDS), and ``make eco-io`` made run 31 again on it (1 h 37 min: edit stage 5 minutes, detailed route 1 h 24 min, 40.8 GB peak, ECO stage, final database and GDS 8 minutes). Every figure read on the way is that of the first make: global placement HPWL 645,381 um, global route 1,282,001 um, the base route's passes (42,389, 4,967, 3,045, 69, 1, 1, 0) and its 1,007,035 um, the base ECO stage's slack (+5.5 ps setup at SS, +3.2 ps hold at FF), the ECO's edit counts and slack above, its route's passes and its 1,023,687 um and 1,549,005 vias, and its ECO stage's swaps and slack. The rebuilt base's route has 1,540,476 vias where the first make gives 1,540,471, and the base's whole sign-off run, ``make checks-base`` and ``make xcheck`` then passed on it in the same build folder (runs/run30.rst, Second make).

The whole sign-off run on these databases (16:55 to 18:25, 1 h 30 min at 14 jobs with nothing beside it) ends SIGNOFF PASS: 29 checks passed; not applicable: antenna, rebuilt, levels, faults, record. The frozen check reads no change to the ports, the clock tree, the logic or the outline against the base, and runs/signoff.csv now holds run 31's figures (cell area 22,218 um2, 149.5 mW at TT on the workload, 1,023,687 um of wire, 287 cells disturbed, 19 exceptions covering 86,503 endpoints). The static drop is 1.48% on VDD and 1.53% on VSS (10.4 and 10.7 mV) with the edge feed, and the clocks check reads 38.8 ps of register clock pin slew at TT. Worst slack from the timing check:

==========================  ==========  ==========  ==========
func                        SS          TT          FF
==========================  ==========  ==========  ==========
setup                       +5.9        +143.9      +203.9
hold                        +15.0       +8.7        +6.0
==========================  ==========  ==========  ==========

The worst setup path at SS ends at ``u_engine2/u_write_queue/fifo_data[52]``, and ``axis_tready`` to the grant meets its 580 ps budget by +17.8 ps at SS. The shift mode reads +852.8 ps of setup at SS, +936.4 at TT and +980.3 at FF, as in run 30.

``make signoff``, run whole on the same build folder (commit 8016adb, 20:45 to 23:19), ran this sign-off again at 14 jobs (SIGNOFF PASS, 30 checks passed, the record check comparing with runs/signoff.csv among them, 1 h 7 min) and ``make checks-eco`` (9 min, the views up to date), after the base's, and passed.

Not done
--------

- Hold at FF is met by +6.0 ps, no more than the ECO stage's 6 ps margin; the memory clocks lead the mean register by 40 to 66 ps at FF (signoff/pending, memory_lead); utilization 53.6%.
- The stale figure that the ECO stage prints after its swaps (signoff/pending, eco_swap_report).
