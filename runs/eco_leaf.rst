Clock leaf split on run 26
==========================

Run 26's sign-off fails on 4 clock pins of engine 2's write queue at TT (60.2 to 62.6 ps against 60 ps; runs/run26.rst). Each sits on the leaf net of a write-queue entry gate, which drives 6 or 7 flip-flops from a BUFx16f over some 26 by 25 um, up into the channel between memory pairs 5 and 6. A first trial swapped the drivers of the leaf nets over 56 ps from LVT to SLVT on the routed database (no wire moved) and read the slew again at TT with the routed SPEF: the worst pin fell only from 62.6 to 61.7 ps, since the leaf's wire sets it. That trial's script was not kept.

``flow/eco_leaf.tcl`` splits such leaf nets instead. It reads the routed database with its SPEF at TT alone, takes every clock net whose register, memory or gate pin is over 56 ps, and moves the farther half of its sinks to a copy of its driver, fed from the driver's own input net and placed at their centroid. Only the copies are legalized, and the touched nets, with the nets whose kept wire ends on a router seam at their pin (flow/eco_routed.tcl, shared with the I/O ECO), lose their wires for the incremental global route.

A trial on run 26's routed database (``FLOW_DIR=<trial> BASE_DIR=<run 26> openroad flow/eco_leaf.tcl``, 4 threads) printed::

   eco_leaf: 5 leaf nets with a clock pin over 56.0 ps at TT
   eco_leaf: clknet_3_4_0_u_engine2\/u_write_queue\/g_entry\[10\].entry_clk (62.6 ps, 7 sinks): 4 sinks to clkleaf_split_1 (BUFx16f_ASAP7_75t_L)
   eco_leaf: clknet_3_4_0_u_engine2\/u_write_queue\/g_entry\[13\].entry_clk (62.5 ps, 6 sinks): 3 sinks to clkleaf_split_3 (BUFx16f_ASAP7_75t_L)
   eco_leaf: 13 nets with a wire end on a router seam
   eco_leaf: wires of 28 nets removed

Legalization moved the five copies by 9.4 um at most. ``make leaf`` then ran the stage on run 26's build folder (the same five splits) and started its route at 12 threads. Although only 28 nets lost their wires, the router's first pass worked over the whole block, as the I/O ECO's did (runs/run25.rst), and left 2,097 violations after 50 minutes, with a peak of 36.4 GB::

   [INFO DRT-0199]   Number of violations = 2097.
   [INFO DRT-0267] cpu time = 09:36:32, elapsed time = 00:50:30, memory = 33575.97 (MB), peak = 36405.35 (MB)

The second pass was at 40% after 18 minutes (1,975 violations) when the run was stopped at the end of a working session, so the leaf route has no routed database. Its route, the ECO stage, GDS and a new sign-off run are still to come, and the slew at the split leaves is known only on placement parasitics, which say nothing about the routed figure.

The split before the detailed route
-----------------------------------

The split now runs on the global route instead (``make leaf``, flow/leaf_split.tcl), so that the block has one detailed route. It reads the global route's parasitics at TT, takes every leaf net with a sink over 50 ps, a margin of 10 ps where the routed trial used 4, since the global route only estimates the wire, and splits it the same way; the copies are legalized and the global route takes up the touched nets. flow/eco_leaf.tcl, the split on the routed database, is removed. On run 28's global route, which repeats run 26's (run28.rst), the same five leaves stand out, with nothing between 49.5 and 55 ps::

   leaf_split: 3275 clock nets; worst sink slew at TT, over 40 ps: 49, over 45 ps: 8, over 50 ps: 5, over 55 ps: 5, over 60 ps: 1
   leaf_split: clknet_3_4_0_u_engine2\/u_write_queue\/g_entry\[10\].entry_clk (58.7 ps, 7 sinks): 4 sinks to clkleaf_split_1 (BUFx16f_ASAP7_75t_L)
   leaf_split: clknet_3_4_0_u_engine2\/u_write_queue\/g_entry\[13\].entry_clk (58.6 ps, 6 sinks): 3 sinks to clkleaf_split_3 (BUFx16f_ASAP7_75t_L)
   leaf_split: worst sink slew on the split leaves at TT, global route parasitics: 13.7 ps
   leaf_split: worst clock sink slew at TT, global route parasitics: 49.5 ps

The two leaves that failed run 26's sign-off at 62.6 and 62.5 ps read 58.7 and 58.6 ps here, about 4 ps less than routed.
