Run 18: the 54% outline from synthesis to sign-off
==================================================

Run 18 builds the frozen RTL (commit 3d9f4d2) with the flow of commit 97967fd from an empty build folder to GDS on a 15-core machine with 47 GB of memory and a 40 GB swap file: ``make route DROUTE_END_ITER=0``, then ``make gds ROUTED=route DROUTE_END_ITER=0``. Against run 17 it changes the outline (457.92 by 114.48 um, the die computed for 54% from run 17's cell area), the placement density (0.60, with one site of padding on each side of every cell at each legalization), the memories' power stacks (every M4 stripe reached), the clock pin (on a track of the west edge), the global route's repair margins (slew and capacitance 10%, hold 10 ps) and the synthesized names of the engines' carried flip-flops (``rtl`` now pairs them with the RTL's stages).

Stages
------

=============================  ===========  ==========  =============================================================================
stage                          threads      minutes     result
=============================  ===========  ==========  =============================================================================
synthesis                      1            7           121,480 cells as in run 17
scan, floorplan, power grid    8            4           every memory's 44 VDD and 44 VSS M4 stripes reached from the M9 straps
global placement               8            5           density 0.60
placement                      8            15          func setup +10.3 ps at SS, hold -13.5 ps at FF before the tree
clock tree                     8            5           2,531 tree buffers
repair after the tree          8            24          func 18, shift 6 (figures below)
global route with repair       8            30          no overflow; func setup -4.7 ps at SS, hold +10.0 ps at FF on the routed estimate
detailed route, first pass     12           48          37,625 violations, peak memory 47.7 GB
ECO stage                      8 and 12     10          stopped (below)
fill, final database, GDS      8 and 1      8
=============================  ===========  ==========  =============================================================================

Minutes are wall-clock times read from the databases' dates and the logs. The placement and routing stages ran 2 to 2.5 times faster than on the 8-core machine of run 17 (global placement 5 minutes against 12, the router's first pass 46 against 81).

Placement
---------

``scripts/cell_density.tcl`` on the global route database gives the cell area of each 20 um tile as a share of the area not under a memory:

.. code-block:: text

   cell density per 20.0 um tile (percent of the area not under a memory), west to east, north row first
      100    11    30     6    31     0    34     2    28     8    28    18    26    20    21    26    26    30    23    28    23    41    20    22
       80    45    79     9    48     -    53     -    50     -    42     -    40     -    33     -    33    56    44    61    36    65    35    46
       60    46    46    53    44    50    58    52    55    53    61    57    53    62    55    49    61    58    44    48    47    56    71    57
       40    54    52    52    54    50    48    55    55    51    69    58    47    61    68    57    46    54    54    62    62    64    65    45
       20    41    50    42    45    54    48    47    47    43    56    52    52    46    52    50    50    51    46    52    51    49    53    24
        0     6    21    29    47    43    40    46    43    36    43    47    49    43    48    54    43    47    49    50    46    45    48     7
   tiles 132, under 15%: 8, over 60%: 14

Against run 17 (24 of 138 tiles under 15%, 22 over 60%), the logic now fills the south-west corner and the eastern edge, and most tiles lie at 40 to 60%.

Clock tree and its repair
-------------------------

The tree builder gave 2,531 buffers. Repair after the tree in func met setup at SS from -52.3 ps with 114 resized cells and 4 buffers, then ran hold repair on 14,227 endpoints with 4,306 buffers. It stopped short (RSZ-0064) at -44.5 ps of hold at SS on scan inputs in the merger, worst ``u_merger/u_output/grant[0]_reg/SI``, whose clock arrives 589 ps after the root against 397 ps at the flip-flop before it in its chain: the gated branches of the merger's output stage come late, as in run 17 (pending row clock_skew). The buffers cost setup, which ended at -19.8 ps at SS. Repair in shift then met hold at both corners with 893 buffers.

The flow's shift view reports -209.5 ps of setup at SS from ``scan_en`` into the ``clk_reg`` flip-flops of the register block (``u_regs/u_control_link/held_control[6]_reg/SE``), through a buffer tree of 30 to 76 loads per stage. The flow leaves ``scan_en`` free with a ``clk_pix`` input delay so that shift paths get hold repair, which turns its path into a ``clk_pix`` to ``clk_reg`` crossing under the 1,111 ps bound. Sign-off holds ``scan_en`` at 1 in shift and at 0 in func, so no path starts from it there.

Global route
------------

=========  ==========  =========  ===========
layer      resources   demand     usage
=========  ==========  =========  ===========
M2         755,493     382,189    50.6%
M3         1,352,203   603,222    44.6%
M4         1,392,280   377,557    27.1%
M5         1,416,700   116,393    8.2%
M6         1,081,898   101,119    9.3%
M7         1,051,595   2,204      0.2%
total      7,050,169   1,582,684  22.4%
=========  ==========  =========  ===========

Usage is of the resources left after the stage's adjustments (0.5 on M2, 0.35 on M3, 0.15 above). There is no overflow on any layer. The wirelength grew from 1,127,164 um (run 17) to 1,183,064 um, since the logic is spread wider. Before repair func had -157.0 ps of setup at SS (TNS -25,414 ps, 542 endpoints; run 17: -50.1) and -26.1 ps of hold at FF. Repair fixed 104 slew violations with 186 buffers and 17 resized cells, brought setup to -4.1 ps with 795 resized cells (728 of them Vt swaps) and 2 buffers removed, and met hold with 1 buffer: func -4.7 ps setup at SS, +12.2 ps hold at SS and +10.0 ps at FF on the routed estimate. Setup stayed 5 ps short of the stage's margin on one endpoint, ``u_engine0/u_packets/desc_length[5]_reg/D``.

Detailed route
--------------

The detailed route ran at 12 threads with ``DROUTE_END_ITER=0``: pin access 12 seconds (the global route stage had already run it), track assignment 1 minute, and the first pass 45.8 minutes (8 h 32 min of CPU), with memory peaking at 47.7 GB. The first pass left 37,625 violations (run 17: 38,132) on 913,267 um of wire and 1,525,115 vias:

===================  =====  =====  ======  ====  =====  ====  =====  ====  =====  ====  =====  ====  ====
violation            M1     V1     M2      V2    M3     V3    M4     V4    M5     V5    M6     V6    M7
===================  =====  =====  ======  ====  =====  ====  =====  ====  =====  ====  =====  ====  ====
cut spacing          0      0      0       0     0      373   0      357   0      20    0      27    0
end of line          0      0      1,484   0     227    0     142    0     30     0     2      0     0
metal spacing        141    0      720     0     1,127  0     739    0     207    0     994    0     0
recheck              49     0      8,421   0     4,687  0     828    0     86     0     9      0     0
short                0      1      2,356   74    913    9     485    41    108    0     54     22    22
end-of-line keepout  0      0      11,142  0     719    0     633    0     172    0     158    0     46
===================  =====  =====  ======  ====  =====  ====  =====  ====  =====  ====  =====  ====  ====

==========  ===========  ===========
layer       run 17 (um)  run 18 (um)
==========  ===========  ===========
M2          188,512      207,711
M3          337,297      359,485
M4          218,356      226,053
M5          63,429       61,610
M6          56,690       57,084
M7          1,165        1,321
==========  ===========  ===========

``scripts/route_markers.py`` bins the markers of the router's report into 20 um tiles:

.. code-block:: text

   markers per 20 um tile, west to east, north row first
      100   129    76    28   169     6   130    51   153     9   141    44   155   139    72    40   100    36    55   113    65   242    52   120
       80   313   234    93   297    21   238   213   348    58   214    68   274   187   115   136   322   290    90   110   105   181   110   186
       60   199   297   192   239   206   258   292   283   289   394   267   245   440   303   343   437   306   209   237   224   445   696   288
       40   210   239   160   184   264   279   244   288   374   466   317   355   486   356   206   288   256   194   247   323   383   372   243
       20   142   192   167   345   219   312   291   318   344   403   289   257   344   241   226   220   335   307   180   220   234   298   115
        0    16   112   170   220   230   262   172   195   153   272   276   206   219   227   218   240   155   235   193   253   245   217    39

Spreading the logic did not lower the first pass's count: the markers follow the logic, 150 to 490 a tile, with one tile at 696 at the east end of the band under the memories. Two thirds are still on M2, most of them end-of-line keep-out and recheck markers, which the router's later passes exist to clear. On this machine one first pass takes 46 minutes at 12 threads, so the route is now limited by the number of passes a session can hold, not by the first pass. The picture (``runs/route.png``, M2 blue, M3 green, M4 red, M5 purple, M6 orange, M9 pink) shows the logic over the whole core and the memories along the north edge.

ECO stage
---------

``make eco`` extracted the dirty route and timed func at SS and FF: setup +16.5 ps at SS, hold -0.9 ps at FF (1.0 ps in all). Repair made 6 new or resized cells. Its detailed route then stopped at the start of its first pass with DRT-1231 (pin ``u_engine1/u_row_arbiter/held_column[6]_reg/D`` has no access point, a net that the ECO had not touched) and did not exit; it was stopped after 5 minutes. The final database takes the route directly (``ROUTED=route``), as in run 17, and the ECO's 6 cells are not in it.
