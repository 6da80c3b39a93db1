Run 27: the I/O ECO on run 26's database
========================================

Run 27 is the edit stage of ``make eco-io`` (``make build/eco/global_route.odb``) on run 26's final database, with the flow of this commit, at 8 threads beside run 26's sign-off run. It is the same script as run 25, which ran on run 24. The stream pins move to the eastern third of the south edge (doc/integration.rst, Pins), the pixel input and stream budgets tighten to 535 and 580 ps (``eco/budgets.sdc``), and only the port paths may change.

Edits
-----

The 151 port cells moved to their pins with a largest displacement of 0.7 um in legalization, against the long moves of run 25: run 26's stream pins already stand at the south end of the east edge, beside the output stage. At the after-ECO budgets on placement parasitics the worst setup path before repair was -114.3 ps at SS (``u_merger/u_output/priority_mask[7]_reg``). With every other cell and net dont_touch, ``repair_design`` put 121 buffers on 62 nets and resized 50 cells, and ``repair_timing`` added 4 buffers and resized 21 cells::

   eco_io: repair opens 453 cells and 736 nets
   eco_io: 125 cells added, 177 moved, 63 resized
   eco_io: 13 nets with a wire end on a router seam
   eco_io: wires of 514 nets removed
   slack: func   SS  setup worst     23.7 ps  total        0.0 ps
   slack: func   FF  hold  worst      8.9 ps  total        0.0 ps

==========================================  ============  ============
edit stage, func, placement parasitics      run 25        run 27
==========================================  ============  ============
base                                        run 24        run 26
worst setup at SS before repair             -109.9 ps     -114.3 ps
worst setup at SS after repair              +19.4 ps      +23.7 ps
worst hold at FF after repair               +8.9 ps       +8.9 ps
cells added                                 150           125
cells moved                                 178           177
cells resized                               57            63
added and moved, against 1,500              328           302
nets whose wires were removed               522           514
==========================================  ============  ============

``build/eco/changes.txt`` lists each of the 365 cells, and none is a flip-flop, clock cell or memory. The 13 nets with a kept wire end on a first-pass box boundary on their own pin are the write-mask inputs of every memory, on the same pin (``wmask_in[7]``), where run 24's database had 16 nets; the edit stage removes their wires with the edited ones (runs/run25.rst, Access points).

The seam query and the legalization of edits now live in ``flow/eco_routed.tcl``, which the clock leaf split shares (runs/eco_leaf.rst). The edit stage run again from that version on run 26's database, in a trial folder, gave the same counts (125, 177 and 63 cells, 13 seam nets, 514 nets) and the same four slack lines.

Not done
--------

The detailed route, the timing ECO, fill, GDS, views and the whole ``signoff run signoff/snipefly_enc_eco.toml`` have not been run on this edit stage. Its global route database is kept in the build folder, so the route starts from it.
