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

Pin band and order
------------------

Since run 26 the pins are placed by script, and the check holds each pin to its edge, the stream to the band below the memories' keep-out (y up to 78.89 um) and both edges to the order of the specification's pin table. Two copies of run 26's global placement were changed by odb: in the first the pin of ``axis_tdata[127]`` was moved 20.016 um north, from y = 65.39 into the macro row at 85.40 um, and in the second the pins of ``pix_data[3]`` and ``pix_data[4]`` changed places. The unchanged database passes and both copies fail:

.. code-block:: none

   $ DATABASE=build/flow/global_place.odb EARLY=1 openroad -exit scripts/check_floorplan.tcl
   ok   pins on their edges in order, clk_pix mid-west, stream below y = 78.89 um
   check_floorplan: pass, build/flow/global_place.odb

   $ DATABASE=moved.odb EARLY=1 openroad -exit scripts/check_floorplan.tcl
   FAIL pins misplaced: {axis_tdata[127] beside the memories}
   check_floorplan: 1 faults in moved.odb
   (exit status 1)

   $ DATABASE=swapped.odb EARLY=1 openroad -exit scripts/check_floorplan.tcl
   FAIL pins misplaced: {west pins out of order at pix_data[4], pix_data[3] expected}
   check_floorplan: 1 faults in swapped.odb
   (exit status 1)
