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
