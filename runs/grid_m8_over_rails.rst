Grid: M8 straps over the cell rows
==================================

The first grid had M8 straps (1.2 um, pitch 10.8 um) across the whole block and M9 straps (1.2 um, pitch 6.72 um), with the M2 rails stacked straight to M9. It was built on a stand-in netlist with the block's ports and its 20 memories under the planned instance names, before the RTL elaborated. pdngen stopped:

.. code-block:: none

   [WARNING PDN-0178] Remaining channel (268.5420, 37.7910) - (276.4800, 41.8590) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

An M8 strap runs parallel to the rails and covers about four of them, two of the other net. Those rails can reach M9 only through a stack that passes the M8 strap, so they are left with no connection along the whole width of the block. Narrow M8 straps centred on rails of their own net (0.4 um) still left rows near the memory band unconnected.

The fix keeps M8 over the memories only, in the memory grid, where no rails run, and joins it to the M9 straps there. The rails in the logic band stack straight to M9, whose straps are the block's supply pins. The same run showed two more faults, each mended in the grid or floorplan script:

- The lowest VSS rail lay on the die edge, and pdngen removed its vias (PDN-0195), so check_power_grid failed on VSS (PSM-0069). The core now starts one row (0.27 um) above the south edge.
- Rows in the 8.7 um channels between memory pairs were reported as channels of their own. The memory band now holds cells only in its west band, and the channels carry only the wires into the memory pins.

======================  ==================  ==================
figure                  before              after
======================  ==================  ==================
pdngen                  PDN-0179, stopped   built
check_power_grid VDD    not reached         all shapes connected
check_power_grid VSS    not reached         all shapes connected
======================  ==================  ==================

The static drop of this grid has not been computed yet; it needs a routed database (``signoff run ... --only grid,ir``).
