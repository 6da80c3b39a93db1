Pin map
=======

scripts/pin_map.tcl prints the pin tables of the integration notes (Pins) from a database: one row per interface group and edge, with layer, first and last pin, count and pitch, and a row for each clock pin. It stops with exit status 1 when a port has no placed pin, a pin is not on the die edge or a port belongs to no interface group. ``REVISION=eco`` runs the pin moves of ``flow/eco_io.tcl`` on the database in memory first. Below, ``$RUN26`` stands for run 26's build folder, and every run was read-only on it.

.. code-block:: none

   $ DATABASE=$RUN26/flow/floorplan.odb openroad -no_init -exit scripts/pin_map.tcl
   stream         east  M4     ``axis_tready`` y = 1.020   ``axis_tdata[127]`` y = 65.388  150   0.432

   $ DATABASE=$RUN26/flow/floorplan.odb REVISION=eco openroad -no_init -exit scripts/pin_map.tcl
   stream         south  M5     ``axis_tdata[127]`` x = 305.772  ``axis_tready`` x = 457.404    150   1.008 to 1.056

Run 26's global route database prints the same base table as its floorplan. As a check on the ECO computation, ``REVISION=eco`` on run 24's final database prints the same table as the plain run on run 25's database (the ECO on run 24 after its edit stage), stream row included.

Bad inputs
----------

Two copies of run 26's floorplan database were changed by odb and not kept. In the first the pin of ``axis_tdata[64]`` was set to UNPLACED, and in the second the pin of ``pix_data[7]`` was replaced by a pin of the same size and layer 2 um inside the west edge. Both fail:

.. code-block:: none

   $ DATABASE=unplaced.odb openroad -no_init -exit scripts/pin_map.tcl
   pin_map: axis_tdata[64] has no placed pin
   pin_map: 1 faults in unplaced.odb
   (exit status 1)

   $ DATABASE=moved.odb openroad -no_init -exit scripts/pin_map.tcl
   pin_map: pix_data[7] is not on the die edge (2.000 46.416 2.048 46.440 um)
   pin_map: 1 faults in moved.odb
   (exit status 1)

``REVISION=eco`` also stops with exit status 1 when ``flow/eco_io.tcl`` cannot be read, or when its pin moves cannot be found in it (tried on a copy with the closing comment renamed), and an unknown ``REVISION`` is refused.

Not checked
-----------

The script does not check the order of the pins within a group, their tracks or their spacing against the specification, which scripts/check_floorplan.tcl does. The ECO table rests on the ECO's pin code, run on the floorplan database and not on run 26's final database, which does not exist yet.
