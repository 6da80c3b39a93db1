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

Access points
-------------

The two pins had access points. The router's pin access stage, run alone (``pin_access``) on an edit stage built without the two nets' wires removed, finds a point on every pin, as it did in the route that stopped::

   #unique  instances     = 567
   #stdCellPinNoAp        = 0
   #stdCellPinCnt         = 526626

Both SE pins get their points at 0.225 um or more from the cell's west edge, on the pin's M1 stub and its M2 bar, in this run and in ``pin_access`` on the base's database before its route. Both cells stand across a seam of the router's first pass, which works in boxes of 7 gcells (3.99 um) from the die's origin. The seam is at x = 215.46 um for ``skid_valid[1]_reg`` (placed at 215.244 um) and at 430.92 um for ``beat_low[56]_reg`` (at 430.704 um). The M2 bar starts 5 nm west of the seam, and every access point lies 9 nm or more east of it. The kept wire of each scan-enable net comes along the bar from the west and ends exactly on the seam, where two workers of the base's first pass joined it (decoded from the database)::

   net1573  M2 (214713, 30555) to (215460, 30555), (215460, 30555) to (215469, 30555)
   net1442  M2 (430569, 62865) to (430920, 62865), (430920, 62865) to (430929, 62865)

A point on a seam lies in the boxes on both sides, so the worker west of the seam meets the pin at the kept wire's end but has none of its access points in its box. This mechanism is read from the geometry; the router's debug output was not used. The base's first pass had no wires to keep, so it never met this. The edit plays no part: the same wire ends are in run 24's routed database. The other suspects were checked as well. The nets' guides cover both sides of the seam, no other net's wire lies on the M2 bar east of the seam, and although the edit changes the instance classes (571 unique instances against 555) and the number of points on these pins, every point lies east of the seam in both runs.

The edit stage now removes the wires of every net that has a wire end on one of its own pins exactly on a first-pass seam, and ``eco/access_pins.txt`` is gone. On run 24's routed database 16 nets have such an end. Besides the two scan-enable nets there is a third (``partial_8[83]_reg/SE``, whose bar reaches 18 nm past the seam) and 13 write-mask nets at the memories' ``wmask_in[7]`` pins on the seam at y = 103.74 um. Only the first two stopped the route, but telling them apart needs each instance class's access points, which the database gives the Tcl interface only as each pin's preferred point. The edit stage was run again with the query (7 minutes at 8 threads):

==========================================  =============  ===========
edit stage                                  pin list       seam query
==========================================  =============  ===========
nets whose wires are removed                524            538
wire ends on a first-pass seam left         14             0
pins without an access point (pin_access)   0              0
cells added, moved, resized                 150, 178, 57   150, 178, 57
SS setup, worst (placement parasitics)      +19.4 ps       +19.4 ps
==========================================  =============  ===========

No detailed route was run on it, so the absence of DRT-1231 rests on the query and not on a route. ``pin_access`` does not show DRT-1231, since it reports no pin without a point even on the database whose route stopped. The later passes work on boxes shifted by a few gcells, and if they are shifted by 2 and 5 gcells (OpenROAD's defaults, not read from this build), 73 and 61 pins have kept wire ends on those seams. The query leaves them, since those passes only rework boxes with violations; whether such an end can stop a later pass was not checked. The route of run 25 was 20% into its second pass, without DRT-1231, when it was stopped.
