Placement regions for the units
===============================

The placed database of run 6 has every memory in its planned position, but the engines' logic does not follow the data-flow order beneath them: engine 0 lies partly at the west end and partly in the middle of the strip, and the distributor sits near the middle, pulled by its feeds to all four engines (runs/place.png).

One run gave each engine a placement region from the middle of the channel west of its first memory pair to the middle of the channel east of its second pair, and the merger one from its FIFO pairs to the east edge, as odb regions of type INCLUSIVE with a group per unit. Global placement treated them as fences and stopped:

.. code-block:: none

   [INFO GPL-0014] Region name: u_engine0.
   [INFO GPL-0015] Region area:                  9934.972 um^2
   [INFO GPL-0017] Fixed instances area:         7409.556 um^2
   [INFO GPL-0018] Movable instances area:       5812.126 um^2
   [ERROR GPL-0301] Utilization 230.145 % exceeds 100%.

The placer counts far more fixed area inside a region than its four memories and their keep-outs, and with fences the repair buffers, which join no group, would be legalized outside the regions. The regions were taken out again. The order of the units beneath the memories is listed as open in signoff/pending, since the placed timing is met without it. A second attempt would size the regions from the cells of each unit, or steer the units with the initial positions of their cells.

Why the regions failed
----------------------

On run 24's grid, regions were drawn again for all six units at the middles of the channels (west band, each engine over its two pairs, the merger from its FIFO pairs to the east edge) and global placement was started. Every region reported the same fixed area, 7,409.556 um2, and the same 1,320 dummy instances, whatever its size or place::

   [INFO GPL-0014] Region name: west.
   [INFO GPL-0015] Region area:                  3042.306 um^2
   [INFO GPL-0017] Fixed instances area:         7409.556 um^2
   [INFO GPL-0014] Region name: u_engine0.
   [INFO GPL-0015] Region area:                  9586.784 um^2
   [INFO GPL-0017] Fixed instances area:         7409.556 um^2
   [INFO GPL-0018] Movable instances area:       5727.697 um^2

7,410 um2 is the area of the whole block outside the rows, the 20 memories with their 2 um keep-outs (10 pairs of 20.73 by 35.6 um). The placer fills it with dummy instances and charges all of it to every region, so a region must be 7,410 um2 larger than its cells, and the four engines (5,728 um2 each with padding) cannot all get one on a 52,299 um2 core. The placer's regions therefore cannot hold the units on this floorplan.

Initial positions by unit
-------------------------

``flow/global_place.tcl`` now runs the initial placement alone, then maps each unit's cells linearly into its slice (x between the 1st and 99th percentile of the unit, the south band from 3 um to 5 um below the memories in y), and starts the Nesterov placement from there. At the placer's default first density penalty the wirelength pulled the units together again, and the engines came out interleaved as in run 24. With the first penalty at 0.01 the units spread from their slices before the wirelength acts, and they stay in order west to east, each engine beneath its own memory pairs and the merger beneath the FIFOs (runs/place_units.png, run 26). The final HPWL was 622,560 um against 618,239 um at the default penalty on the same database (trials on run 26's grid, scan chains not stitched).
