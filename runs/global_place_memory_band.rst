Global placement: rows beside the memories
==========================================

The first floorplan of the full RTL (commit c7346e9 with the engine edits then in progress, 124,120 cells, 20,058 um2 after the scan swap) left the whole memory band without rows except its 14 um west band, to keep the channels free for the wires into the memory pins. The outline from the cell area was 466.56 by 116.64 um with channels of 25.93 um. Global placement at a target density of 0.65 saw the rows filled beyond that target and took 18 minutes:

.. code-block:: none

   [INFO GPL-0017] Fixed instances area:        15387.061 um^2
   [INFO GPL-0019] Utilization:                    66.818 %

At this size a 26 um channel holds about 1,660 vertical tracks on M3, M5 and M7 for the 256 to 292 wires of the plan's count, so the channels can take cells as well. The floorplan now cuts the rows only in a 2 um keep-out around each memory, with a placement blockage over the same keep-out so that global placement keeps out of it before legalization. The rows in the channels are 22 um long and get their taps from tapcell.

=======================================  ===============  ===============
figure                                   empty band       rows in channels
=======================================  ===============  ===============
fixed area seen by the placer (um2)      15,387           7,593
utilization of the free area             66.8%            55.7%
global placement run time                17 min 56 s      4 min 54 s
func SS worst setup slack, unrepaired    -2,742 ps        -2,837 ps
=======================================  ===============  ===============

The unrepaired slack is dominated by unbuffered high-fanout nets, and is not a measure of either floorplan. Both runs passed the grid and supply checks; the check script passed the second one with EARLY=1.
