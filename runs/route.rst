Global and detailed route
=========================

Run 16 continues from the database after the post-tree repair (``runs/clock_tree.rst``). The global route stage (``flow/global_route.tcl``) routes signals on M2 to M7 with the platform's 0.25 layer adjustment, times func at SS and FF on the routed estimate, repairs slew, setup and hold with incremental reroutes, and checks antennas (ASAP7 has no antenna rules, so none are found). The detailed route stage (``flow/detail_route.tcl``) routes the global route's guides with OpenROAD's detailed router at 8 threads.

Global route
------------

=========  ==========  =========  ===========
layer      resources   demand     usage
=========  ==========  =========  ===========
M2         1,194,899   420,406    35.2%
M3         1,687,581   575,329    34.1%
M4         1,302,136   299,410    23.0%
M5         1,318,202   107,304    8.1%
M6         998,484     97,348     9.7%
M7         970,860     2,216      0.2%
total      7,472,162   1,502,013  20.1%
=========  ==========  =========  ===========

No layer overflows anywhere, so the congestion map is empty and the router wrote no congestion report. The wirelength is 1,126,966 um. M7 is almost unused and M5 and M6 carry under a tenth of their tracks, so the block could route in a smaller outline. The channels between the memory pairs (R11) show no overflow either. The router found no clock nets, because the timing views are read only after the global route, so the clock nets were routed as signals on M2 to M7 and not held to M4 and above.

========================  ===========  ===========  ===========  ===========
func, ps                  SS setup     SS hold      FF setup     FF hold
========================  ===========  ===========  ===========  ===========
before repair             -49.4        +10.6        +324.5       -4.7 (-20.3)
after repair              +4.6         +10.6        +324.4       +5.0
========================  ===========  ===========  ===========  ===========

The routed estimate took 54 ps from the placement estimate's setup slack. Repair fixed 15 slew violations with 29 buffers, met setup with 369 resized cells and 22 buffers (the worst endpoint was ``u_engine3/u_packets/desc_frame[13]_reg/D``), and met hold on 247 endpoints. The stage took 34 minutes at 8 threads, 16 of them in the router's pin access.

Detailed route
--------------

The first detailed route stopped 9 minutes into its first pass with DRT-0255 on ``clk_pix``. The pin placer had centred the pin on the west edge (x = -0.012 to 0.012 um) and 12 nm off the M4 tracks (DRT-0422 warned of it at the global route). The stage now moves the pin inside the die onto the nearest M4 track (``place_pin -force_to_die_boundary``, y = 58.332 um) before it routes. The pin placement in ``flow/setup.tcl`` is left as it was, since changing it would rebuild every stage from global placement. It stays open as the pending row clk_pix_pin.

The second attempt passed the pin and ran its first pass (iteration 0) in 82.6 minutes of 8 threads (10 h 19 min of CPU), after 16 minutes of pin access and one of track assignment. Its memory grew to 34 GB at 30% of the pass and peaked at 45.9 GB, against the machine's 47 GB, so a 40 GB swap file was added under /var/cache during the run. The pass left 40,396 violations:

===================  =====  =====  ========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
violation            M1     V1     M2        V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
===================  =====  =====  ========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
cut spacing          0      0      0         0      0      387    0      334    0      15     0      4      0
end of line          0      0      2,161     0      300    0      143    0      16     0      0      0      0
metal spacing        153    0      812       0      1,249  0      497    0      277    0      629    0      2
recheck              55     0      7,649     0      5,061  0      1,439  0      231    0      23     0      4
short                0      1      2,304     64     939    8      358    34     157    0      19     4      4
end-of-line keepout  0      0      13,158    0      1,027  0      660    0      185    0      29     0      4
===================  =====  =====  ========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

==========  ===========
layer       wire (um)
==========  ===========
M2          216,918
M3          350,604
M4          194,005
M5          52,267
M6          55,206
M7          1,283
total       870,286
==========  ===========

The pass placed 1,560,709 vias, 897,507 of them between M2 and M3. Two thirds of the violations lie on M2 (26,084) and M3 (8,576), while M5 to M7 carry 12% of the wire and M7 almost none. The second pass (iteration 1) had started when the run was stopped at 02:24, because at that rate the route could not have finished, been filled, streamed and signed off within the session.

Next global route
-----------------

The violations point at the lower layers, where the global route allowed 35% use of M2 and 34% of M3 under the platform's flat 0.25 adjustment. The global route stage now keeps more of M2 (0.5) and M3 (0.35) free and less of M4 to M7 (0.15), so that wires move up to the nearly empty layers, and it reads the timing views before it routes, so that the clock nets are known to the router and kept on M4 to M7. Run 17 applies both to the database after the post-tree repair of run 16.

Run 17, global route
~~~~~~~~~~~~~~~~~~~~

=========  ==========================  ==========================
layer      run 16 demand (usage)       run 17 demand (usage)
=========  ==========================  ==========================
M2         420,406 (35.2%)             352,406 (44.5%)
M3         575,329 (34.1%)             564,231 (40.0%)
M4         299,410 (23.0%)             360,426 (24.8%)
M5         107,304 (8.1%)              120,357 (8.1%)
M6         97,348 (9.7%)               99,865 (8.9%)
M7         2,216 (0.2%)                1,987 (0.2%)
total      1,502,013 (20.1%)           1,499,272 (20.4%)
=========  ==========================  ==========================

Usage is of the resources left after each run's adjustments. The router now found 2,789 clock nets. The new adjustments moved 68,000 of M2's demand to M4, with no overflow on any layer and the same wirelength (1,127,164 um), but they moved almost nothing to M5 to M7. Nothing is congested, so the router has no reason to climb, and the block's long nets run east-west, where M7 (vertical) serves none. Before repair, func at SS had -50.1 ps of setup (run 16: -49.4) and func at FF -3.5 ps of hold (run 16: -4.7), so the change costs no timing. Whether it lowers the detailed router's M2 violations is only known from the next detailed route.

Repair then fixed 11 slew violations with 21 buffers, met setup with 415 resized cells and 16 buffers, and met hold on 122 endpoints with 108 cells: func +5.2 ps setup at SS, +5.0 ps hold at FF and +15.8 ps hold at SS on the routed estimate. The stage took 34 minutes at 8 threads. Its database (``build/flow/global_route.odb``) is where the next detailed route starts.

Run 17, detailed route
~~~~~~~~~~~~~~~~~~~~~~

The detailed route of run 17 starts from the global route above with 8 threads. Pin access took 14.8 minutes and the first pass 81.0 minutes (10 h 9 min of CPU), with memory peaking at 45.3 GB. The first pass left 38,132 violations (run 16: 40,396) on 865,452 um of wire and 1,510,470 vias:

===================  =====  ========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
violation            M1     M2        V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
===================  =====  ========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
cut spacing          0      0         0      0      364    0      239    0      25     0      12     0
end of line          0      1,569     0      225    0      163    0      34     0      0      0      0
metal spacing        157    713       0      1,170  0      532    0      227    0      621    0      2
recheck              46     8,413     0      4,952  0      927    0      112    0      17     0      0
short                0      2,462     89     1,030  11     352    24     135    0      16     8      9
end-of-line keepout  0      11,646    0      808    0      697    0      262    0      48     0      14
===================  =====  ========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

==========  ===========  ===========
layer       run 16 (um)  run 17 (um)
==========  ===========  ===========
M2          216,918      188,512
M3          350,604      337,297
M4          194,005      218,356
M5          52,267       63,429
M6          55,206       56,690
M7          1,283        1,165
==========  ===========  ===========

The first attempt went on into the second pass, which ran at under half the pace of the first: 20% of it in 19.9 minutes, against 8.0 minutes for 20% of the first pass. The whole second pass would have taken about three hours, and the route could not have converged in the session. It was stopped, and the stage was run again with ``DROUTE_END_ITER=0``, which stops the router after its first pass and saves the database with its violations. The rerun gave the same 38,132 violations (the router repeats exactly at a fixed thread count) in 98.5 minutes. That database (``build/flow/route.odb``) is the dirty route of the first full sign-off run (``runs/signoff_first.rst``), with fill placed and no ECO stage.

Where the violations are
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/route_markers.py`` bins the 30,190 markers of the router's report into 20 um tiles. They are spread over the whole logic area at 200 to 550 a tile, with no hot spot at the eastern end or in the channels between the memories, so no local fix would remove most of them. Three quarters of them are on M2 (end-of-line keep-out, recheck, shorts).

``scripts/cell_density.tcl`` gives the cell area of each 20 um tile as a share of the area not under a memory, on the same placement (global route database of run 17):

.. code-block:: text

   cell density per 20.0 um tile (percent of the area not under a memory), west to east, north row first
      100     1     2     5    40     2    35    11    33    25    25    36    23    31    21    32    19    60     9    39     0    57     7     4     0
       80    13    24     9    57     -    50     -    49     -    45     -    37    55    43    66    28    99    19    61     -    68     -    17     2
       60    41    50    55    61    52    60    57    52    60    57    76    57    52    71    53    66    66    54    47    54    61    73    54    12
       40    56    48    57    63    55    51    54    56    56    55    78    58    53    73    65    53    56    59    64    65    50    59    49     6
       20    15    28    28     5    31    47    50    46    52    47    56    56    51    52    63    49    50    49    53    57    52    65    33     0
        0     0     0     0     0    10    44    42    44    46    30    47    50    44    51    53    48    51    51    43    42    48    27     8     0
   tiles 138, under 15%: 24, over 60%: 22

The placer packed the logic to its target density of 0.65 and left 24 of the 138 tiles nearly empty: the south-west corner, the western memory band and the eastern edge. The cells average 46% of the free area, but most of the logic sits at 50 to 78%, which is where ASAP7's M2 pin access binds. Run 17's routed picture, committed then as ``runs/route.png`` and since replaced by run 18's and then run 19's (``runs/run19.rst``), showed the same: the empty corners carried only the M2 rails.

Next detailed route
~~~~~~~~~~~~~~~~~~~

Two changes follow from this record. The placement density target is to come down from 0.65 to about the average cell density plus a margin (0.50), so that the logic spreads into the empty corners before the outline is shrunk to the 54% of the specification. The router is to go on from the saved dirty route in passes of its own (``DROUTE_END_ITER``), with each pass's database saved, since one pass at 8 threads takes up to three hours at this violation count and a session cannot hold a whole route.

Run 18 (``runs/run18.rst``) placed at 0.60 with padding on the 54% outline. Its logic spread into the corners, but its first pass left 37,625 violations, about as many as run 17's.
