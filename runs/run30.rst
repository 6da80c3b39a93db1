Run 30: the mended RTL, the grid on M8 and M9 and scan_en timed, to the detailed route
======================================================================================

Run 30 lays the block out again after the RTL mends of runs/directed.rst and the flow and constraint changes of runs/grid_m8.rst (M8 and M9 straps with an edge feed, ``scan_en`` timed in shift). It is ``make gds`` from an empty build folder at commit e4fe93e, on a new machine of the same kind (15 cores, 47 GB, a 40 GB swap file made by hand), with the ECO stage's setup swaps of commit 9444661. It was stopped in its detailed route at the end of the session, so it has no final database and no sign-off.

Synthesis and floorplan
-----------------------

Synthesis gives 138,027 cells and 26,070 flip-flops (run 28: 131,562 and 24,868). The engines grew by 298 flip-flops each for the row-start queue, the longer descriptor queue and the wider row tags. At 20,441 um2 of scan netlist cells, the floorplan's sizing for 54% would have taken the die to 466.56 by 116.64 um (54,420 um2), beyond the specification's limit of 52,423 um2, so flow/floorplan.tcl now holds the height at the limit, and the outline is run 28's 457.92 by 114.48 um. The first start of this run, without that hold, was stopped in its grid stage.

Placement and tree
------------------

Global placement ends at 645,381 um of HPWL (run 28: 622,753 um). The placement stage builds the ``scan_en`` tree (512 BUFx4f over groups of at most 64 of the 26,283 loads, 8 BUFx12f above them) before ``repair_design``. The tree stage's repair added 2,484 hold buffers in the functional mode (run 28: 1,969) and 7 in the shift mode. Slack after the tree's repair, on placement parasitics:

=============  =============  ============  =============  ============
mode           setup SS       hold SS       setup FF       hold FF
=============  =============  ============  =============  ============
func           +8.9 ps        +19.1 ps      +198.7 ps      +9.3 ps
shift          +848.1 ps      +19.1 ps      +974.8 ps      +10.0 ps
=============  =============  ============  =============  ============

Global route and leaf split
---------------------------

The global route has no overflow (1,282,001 um). Its repair took setup at SS from -44.1 ps to +5.4 ps, and the hold buffers after it (197) and their legalization left one endpoint at -11.3 ps at SS (``u_engine2/u_write_queue/fifo_data[9]_reg/D``), with hold at +10.0 ps at FF. The leaf split found no clock pin over 50 ps at TT (worst 45.0 ps on global route parasitics), so it split nothing.

The ECO stage swapped threshold voltages only for hold and slew, so it now also swaps cells on a failing setup path to a faster threshold voltage while the hold slack through the cell keeps its margin plus 10 ps (flow/eco.tcl). A trial of the stage on this global route (placement parasitics from the global route in place of the extracted SPEF) made one setup swap and three slew swaps:

.. code-block:: none

   u_engine2/u_write_queue/_5349_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL setup -11.3 to 11.9 ps at u_engine2/u_write_queue/fifo_data[9]_reg/D
   u_engine2/_588_ TIEHIx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_SL slew 311.2 ps on u_engine2/_256_
   scan_enable_1_378 BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL slew 342.2 ps on scan_enable_1_378_net
   u_merger/_1423_ TIEHIx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_SL slew 496.0 ps on u_merger/_0711_
   slack: func   SS  setup worst      5.4 ps  total        0.0 ps

Two tie cells drive the write masks of a memory pair each (129 pins over about 50 by 30 um), and one ``scan_en`` buffer drives 52 scan enables. Whether their slews stay under the 320 ps limit after the swaps is for sign-off's electrical check on the routed layout.

Detailed route
--------------

The detailed route started at 19:35 at 14 threads. Its first pass ended with 42,389 violations after about 58 min (run 28: 39,823 after 17.5 min), using about 12.8 cores on average, so this machine is much slower than run 28's per core.

Its second pass stood at 80% with 11,953 violations at 21:25, 2 h 0 min after the start, with a peak of 37.8 GB, when the session's end stopped it. At run 28's pace relative to this run (pass 0 took 3.3 times as long) the route would have needed about 2 h more.

Not done
--------

The detailed route was not finished, so the ECO stage, the final database, the GDS, the views, the sign-off run and the project's own checks on the layout were not run, and the I/O ECO revision was not made on this base. Both revisions of the mended RTL remain to be laid out to the end and signed off.
