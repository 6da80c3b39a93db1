Congestion and cell density at global route
===========================================

The congestion map shows how much of the routing capacity the global router's plan takes in each part of the block. scripts/congestion_map.tcl reads a global route database, prints a summary per layer and draws a heat map. ``scripts/cell_density.tcl`` draws its 20 um density tiles in the same way when ``IMAGE`` is set. Both pictures are drawn by scripts/heat_map.py with the KLayout Python module (``$PYTHON_EXE``, else python3). Both were run at 2 threads on the global route databases of run 24 and run 26, read-only. Below, ``$RUN24`` and ``$RUN26`` stand for the runs' build folders:

.. code-block:: none

   DATABASE=$RUN26/flow/global_route.odb IMAGE=runs/congestion_run26.png openroad -threads 2 -no_init -exit scripts/congestion_map.tcl
   DATABASE=$RUN26/flow/global_route.odb IMAGE=runs/density_run26.png openroad -threads 2 -no_init -exit scripts/cell_density.tcl

A congestion run takes about two minutes and up to 1.9 GB, and a density run about 10 seconds.

Method
------

The map is built on tiles of 4 router gcells, which is 2.28 um on this block (gcells of 0.57 um, 201 by 50 tiles). ``GCELLS`` changes the count. The demand of a tile on a layer is the wire length of the router's guides (the ``dbNet`` guides that flow/global_route_trunk.tcl and flow/global_route_repair.tcl leave in the database) inside the tile. A guide is taken to run from the centre of its first gcell to the centre of its last, as the router's segments do, so a guide of one gcell (a via or a pin access) adds no wire. Clock nets with the tree's non-default rule count as many tracks as their width and spacing cover (2 on every layer).

The capacity of a tile on a layer is the track length of the layer's track grid inside the tile, less what obstructions take. The memories' LEF obstructions (M1 to M3 over the whole memory, M4 but for 0.1 um at each side), the supply rails and straps, the via stacks of the grid and any routing blockage are counted. A track is lost over the stretch between the first and the last obstruction that comes within a minimum-width wire's half width plus spacing of it in the tile. The via stacks under the M9 straps therefore close the vertical tracks that they sit on for the whole tile, and a memory edge closes only the part of a tile that the memory covers. The router's layer adjustments (M2 0.5, M3 0.35, M4 to M7 0.15) are not applied, so 100% means that every free track is used.

The summary counts a tile for a layer where at least a quarter of the layer's track length in it is free. That leaves out M2 to M4 over the memories. The wire in tiles that are left out is printed as ``elsewhere``. The picture has two panels, the horizontal layers (M2, M4, M6) and the vertical ones (M3, M5, M7), each with the demand and capacity of its layers added up over every tile, the memories' outlines drawn, and the colour in steps of 10% (blue over 100%).

The guides' wire length agrees with the router's own figure. The router's first pass reported a demand of 1,677,724 gcell edges for run 26 and 1,570,351 for run 24 (global_route.log), which at 0.57 um an edge is 956,303 and 895,100 um. The guides of the final databases, after the repairs and their incremental routes, give 956,775 and 896,090 um.

Summary
-------

The script prints one line per layer::

   layer  free %  tiles    wire um  elsewhere  mean %   >80%  >100% worst %  worst tile x, y um
   M4       88.5   9098     244756        200    25.3      1      0    80.3  289.56-291.84, 77.52-79.80
   M5       95.2  10050      74656          0     7.2      2      0    81.5  285.00-287.28, 79.80-82.08
   M2, M4 and M6 (horizontal)   worst  57.5% at 296.40-298.68, 77.52-79.80
   M3, M5 and M7 (vertical)     worst  59.5% at 287.28-289.56, 79.80-82.08

These are run 26's lines for M4 and M5 and its two panels. Both runs' figures follow, run 24 first in each column. The free share of the track length is the same in both runs (M2 76.9%, M3 85.9%, M4 88.5%, M5 95.2%, M6 98.2%, M7 95.2%), since the floorplan and grid are the same.

=====  ===================  ============  ===========  ============  ============
layer  wire (um)            mean demand   over 80%     over 100%     worst tile
=====  ===================  ============  ===========  ============  ============
M2     226,529 / 220,732    21.7 / 21.2%  0 / 0        0 / 0         50.5 / 45.1%
M3     344,792 / 338,346    27.6 / 27.1%  0 / 0        0 / 0         62.5 / 63.6%
M4     200,629 / 244,756    20.8 / 25.3%  0 / 1        0 / 0         76.7 / 80.3%
M5     65,634 / 74,656      6.3 / 7.2%    0 / 2        0 / 0         75.7 / 81.5%
M6     56,728 / 75,201      7.0 / 9.3%    0 / 0        0 / 0         57.6 / 69.9%
M7     1,778 / 3,084        0.2 / 0.4%    0 / 0        0 / 0         24.6 / 36.8%
=====  ===================  ============  ===========  ============  ============

No tile is over 100% on any layer in either run. Run 26 has three tiles over 80%, one on M4 and two on M5, and the worst tile of both layers lies at the mouth of the channel between pairs 5 and 6, beside pair 6's south-west corner. Its wire is 6.8% longer than run 24's, and the extra length lies on M4 to M7, while M2 and M3 carry slightly less. The worst tiles lie here (x and y in um, pair numbers as in the specification's floorplan):

========  =============================  =================================  ========================================================
run       layer                          worst tile                         place
========  =============================  =================================  ========================================================
24        M2                             250.80-253.08, 36.48-38.76         middle of the strip, below pair 5
24        M3                             287.28-289.56, 79.80-82.08         mouth of the channel between pairs 5 and 6
24        M4                             435.48-437.76, 57.00-59.28         east channel, 22 um below the memories
24        M5                             412.68-414.96, 79.80-82.08         mouth of the FIFO channel, at pair 9's west pin edge
24        horizontal                     291.84-294.12, 95.76-98.04         M6 over pair 6's row memory
24        vertical                       433.20-435.48, 79.80-82.08         mouth of the east channel, at pair 9's east pin edge
26        M2                             419.52-421.80, 36.48-38.76         merger, below pair 9
26        M3                             392.16-394.44, 79.80-82.08         mouth of the FIFO channel, at pair 8's east pin edge
26        M4                             289.56-291.84, 77.52-79.80         below the south-west corner of pair 6
26        M5                             285.00-287.28, 79.80-82.08         mouth of the channel between pairs 5 and 6
26        horizontal                     296.40-298.68, 77.52-79.80         below pair 6
26        vertical                       287.28-289.56, 79.80-82.08         mouth of the channel between pairs 5 and 6
========  =============================  =================================  ========================================================

Pictures
--------

.. image:: congestion_run26.png

.. image:: congestion_run24.png

In run 26 (runs/congestion_run26.png) the demand gathers in a band along the south edge of the memory row, from engine 2's pairs to the FIFOs. It is strongest below engine 3's first pair (pair 6) and at the mouth of the FIFO channel. The vertical layers peak at the channel mouths on the memories' pin edges, most of all on the west side of pair 6 and in the FIFO channel, and a narrow strip of vertical demand runs along the east edge beside the stream pins. M6 crosses over the engine memories, which shows as colour inside their outlines in the horizontal panel. The south half of the block is light in both panels.

In run 24 (runs/congestion_run24.png) the horizontal panel has a band through the middle of the strip, at y of about 37 um, from engine 1 to the merger, where its worst M2 tile lies. Run 24's units are not placed in data-flow order (runs/run26.rst), which is the likely cause. The merger's area below and east of pair 9 is warm on the horizontal layers, and the vertical layers show streaks down from the pin edges of both FIFO pairs. The tile at the channel mouth on the west side of pair 6 (x = 287.28 to 289.56 um) is run 24's worst M3 tile and run 26's worst vertical tile.

.. image:: density_run26.png

.. image:: density_run24.png

The density pictures (runs/density_run26.png, runs/density_run24.png) draw the 20 um tiles that scripts/cell_density.tcl prints, counted from the core's south-west corner. A tile left blank is one that the script prints as ``-`` (less than a quarter of it free of memory).

The script first credited each cell, and each 20 um piece of a memory, wholly to the tile that holds its south-west corner, and took 400 um2 as the area of every tile, also for the top row (14.21 um high) and the east column (17.92 um wide). The row memory of pair 0 (x = 39.15 to 47.51 um) was thus counted in the tile at x = 20 to 40 um, which it enters by 0.85 um, so that tile read 63% on the area left, and a tile that a pair straddles read blank, high or low depending on where its memories' corners fell. The script now cuts every cell and memory at the tile edges and takes each tile's own area. The figures that runs/run26.rst first quoted change with it::

   as first printed:  tiles 132, under 15%: 12, over 60%: 2        (run 26)
                      tiles 132, under 15%: 8, over 60%: 13        (run 24)
   cut at the tiles:  tiles 130, under 15%: 2, over 60%: 1         (run 26)
                      tiles 130, under 15%: 3, over 60%: 12        (run 24)

Run 26 is still the more even of the two. Run 24's dense tiles lie mostly in the middle rows (y = 40 to 80 um) across the engines and the merger, and run 26's cells are spread evenly over the middle rows. The pictures are drawn from the corrected script.

Bad inputs
----------

Two copies of run 26's global route database were written to /tmp by odb, the first with the guides of every net cleared (``clearGuides``) and the second with those of ``axis_tvalid`` alone, and both were deleted after the run. A missing database and a missing ``IMAGE`` were tried as well. Each stops before any picture is written::

   $ DATABASE=/tmp/cmap/no_guides.odb IMAGE=/tmp/cmap/x.png openroad -threads 2 -no_init -exit scripts/congestion_map.tcl
   congestion_map: /tmp/cmap/no_guides.odb has no guides on M2 M3 M4 M5 M6 M7
   (exit status 1)

   $ DATABASE=/tmp/cmap/one_net.odb IMAGE=/tmp/cmap/x.png openroad -threads 2 -no_init -exit scripts/congestion_map.tcl
   congestion_map: nets with two or more pins and no guides: 1
   (exit status 1)

   $ DATABASE=/tmp/cmap/missing.odb IMAGE=/tmp/cmap/x.png openroad -threads 2 -no_init -exit scripts/congestion_map.tcl
   congestion_map: /tmp/cmap/missing.odb cannot be read
   (exit status 1)

   $ DATABASE=$RUN26/flow/global_route.odb openroad -threads 2 -no_init -exit scripts/congestion_map.tcl
   congestion_map: IMAGE is not set
   (exit status 1)

The 175 nets without guides in run 26's database all have a single pin. The script also stops on a database without a gcell grid, a layer without a track grid, a guide wider than one gcell across its layer's direction and a memory in an orientation other than R0, MX, MY or R180, none of which was tried. scripts/heat_map.py stops on a line that it cannot read (tried with a tile line of three numbers), and scripts/cell_density.tcl stops when the picture cannot be drawn (tried with ``PYTHON_EXE=/bin/false``)::

   heat_map: /tmp/cmap/bad.txt line 3 not understood: tile 0 0 2.28
   Error: cell_density.tcl, 89 cell_density: heat map: child process exited abnormally

Not covered
-----------

- The demand is the router's plan, not the detailed route. Vias, pin access and the wire inside a guide's end gcells are not counted, so the channel mouths and dense pin areas are busier on M2 and M3 than the map shows.
- The capacity leaves out standard cell pins and obstructions, the memories' signal pins on M4 and the line-end and via enclosure rules. The stretch of a track between two obstructions in one tile is counted as lost even where a short wire could use part of it. This touches the vertical tracks under the straps most, whose via stacks repeat every 0.54 um.
- The router's layer adjustments are left out, so the percentages are not the router's usage figures. The router keeps half of M2 and 35% of M3 free, so an M2 tile near 50% here (run 24's worst, 50.5%) is near what the router allows itself, although its blockage model differs from this one.
- A guide places a wire only to its gcell, and a tile averages over 4 by 4 gcells, so a narrow channel mouth can read lower than its busiest tracks.
- The markers of run 26's detailed route (second pass, 4,630 violations) were not compared with the map.
- The density picture does not mark the 60% and 15% bounds beyond its 10% colour steps.
