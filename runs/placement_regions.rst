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
