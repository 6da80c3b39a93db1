Floorplan check on a moved pin
==============================

scripts/check_floorplan.tcl holds a placed database to the floorplan and scan targets. To see it fail, a copy of a placed stand-in database (build/flow/scratch, not kept) had the pin of ``axis_tdata[0]`` moved from the east edge to the west edge by odb, and both databases were checked:

.. code-block:: none

   $ DATABASE=build/flow/scratch/flow/place.odb openroad -exit scripts/check_floorplan.tcl
   ok   pins on their edges, clk_pix mid-west
   check_floorplan: pass, build/flow/scratch/flow/place.odb

   $ DATABASE=build/flow/scratch/moved_pin.odb openroad -exit scripts/check_floorplan.tcl
   FAIL pins misplaced: {axis_tdata[0] (west)}
   check_floorplan: 1 faults in build/flow/scratch/moved_pin.odb
   (exit status 1)

The first version of the chain trace also failed on the good database, because ``buffer_ports`` puts a buffer between each scan port and its chain. The trace now follows buffers.
