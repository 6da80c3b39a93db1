Run 25: the I/O ECO on run 24's database
========================================

Run 25 is ``make eco-io`` on run 24's signed-off final database, with the flow of this commit. The ECO moves the 150 ``axis_*`` pins to the eastern third of the south edge and tightens the pixel input and stream budgets to 535 and 580 ps (``eco/budgets.sdc``). Every other pin, the clock tree, the flip-flops and the outline stay as they are.

Edits
-----

``flow/eco_io.tcl`` reads the base's final database, removes the fill, and starts an incremental global route, so that the router follows every edit that comes after. The pins are placed in their order up the east edge, which the south edge takes from east to west, one M5 track position every 1.02 um from x = 457.41 to 305.82 um, so that no two port nets cross at the corner. The 149 output buffers and the input's hold buffer and buffer are moved to their pins, and only they are legalized (every other cell is LOCKED meanwhile).

Timing was then read at the after-ECO budgets with placement parasitics. Before the repair the moved buffers' inputs had slews up to 622 ps against the 320 ps limit, the worst output missed by 30.5 ps (``axis_tkeep[3]``, behind an INVx1 that drives eight outputs), and ``axis_tready`` missed by 109.9 ps at SS into the merger lanes' ``reserve`` registers::

   axis_tready (in)                       1153.9
   hold2356/Y (HB4xp67_ASAP7_75t_R)  104.0  1257.9
   input1/Y (BUFx4_ASAP7_75t_L)       48.6  1306.5
   ...
   u_lane/reserve[0]_reg/D                1645.4   required 1535.5, slack -109.9

The repair may touch only the port paths: the cells between the port registers and the stream pins and those that ``axis_tready`` reaches before its first register (454 cells and 737 nets). Every other cell and net, the clock tree included, is dont_touch while ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` run. ``repair_design`` put 146 buffers on 75 nets and resized 46 cells, and ``repair_timing`` added 4 buffers and resized 21 cells. The new and resized cells were legalized with the rest LOCKED.

========================================  ===========  ===========
func, placement parasitics                before       after
========================================  ===========  ===========
SS setup, worst                           -109.9 ps    +19.4 ps
SS setup, worst output                    -30.5 ps     +23.5 ps
SS setup, worst from ``axis_tready``      -109.9 ps    +48.1 ps
SS hold, worst                            +14.7 ps     +14.7 ps
FF hold, worst                            +8.9 ps      +8.9 ps
pins over the slew limit                  75 nets      1 pin
========================================  ===========  ===========

The pin left over the slew limit, ``u_distributor/beat_frame_reg/D`` at 325.7 ps, is at the west end, where nothing was edited; on the extracted route of run 24 no pin exceeds the limit, so it is taken as an artefact of the placement estimate on a routed net. The worst setup path after the repair is the base's (``u_engine1/u_packets/high_offset_22[5]_reg``).

The ECO added 150 cells, moved 178 (the 151 port cells, and 27 resized cells that legalization shifted beside their old places) and resized 57, so 328 cells were added or moved against the specification's 1,500. ``build/eco/changes.txt`` lists each. No clock cell, flip-flop or memory was added, moved or resized. The wires of the 522 nets on a changed cell or a moved pin were removed, and the incremental global route routed them again. The stage took 6 minutes at 8 threads.

Detailed route
--------------

``flow/detail_route.tcl`` then ran on the ECO's folder at 12 threads, as in the base. The router keeps the wires that the database holds, but its first pass still works over the whole block: 50% at 23 minutes, 90% at 44 minutes with 3,191 violations, at the machine's 47 GB and partly from the swap file. It stopped there::

   [ERROR DRT-1231] Pin u_distributor/skid_valid\[1\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_merger/gen_engine\[3\].gen_stripe\[0\].u_lane/beat_low\[56\]_reg/SE does not have access point

Neither flip-flop is near an edit: the first stands at (215.2, 30.5) um, the second at (430.7, 62.6) um, and each pin is on a scan-enable net of 65 to 70 pins driven by a BUFx24, whose wires the ECO kept. This is the failure that stopped the leaf buffer ECO of run 20 (an SE pin there too). The remedy is to remove the wires of the nets on such pins as well, so ``eco/access_pins.txt`` lists the two pins and the edit stage removes their nets' wires with the edited ones (524 nets). The edit stage gave the same cells and figures again.

The route then ran again from the new edit stage. Its first pass got past the point of the first stop and ended with 4,078 violations after 51 minutes (peak 47.6 GB), with no DRT-1231. Most are on M1 to M4 (metal spacing 556 on M1 and 935 on M2, shorts 264 on M2, 403 on M3 and 470 on M4), and the routed wire is 923,503 um against the base's 901,731 um, the length that the 150 port nets gained on their way to the south edge. The second pass had started at 08:21 when the run was stopped at the end of the working session, so run 25 has no routed database.

Open
----

- The ECO's detailed route to its end, with any further DRT-1231 pins added to ``eco/access_pins.txt``; if such stops recur, removing every wire and routing from the guides, as the base does, is the fallback (about 3 h 45 min at 12 threads).
- The ECO's timing stage, fill and GDS, and the whole ``signoff run signoff/snipefly_enc_eco.toml``, which compares the ports, clock tree, logic and outline with the base's final database and bounds the added and moved cells at 1,500.
- The ECO's hand-off views.
- ``flow/eco.tcl``, which the ECO reuses for its Vt swaps after the route, reads the base constraints, so it judges the setup margin of a swap on a port path at the base budgets.
