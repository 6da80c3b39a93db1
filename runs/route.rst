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

===================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
violation            M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
===================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
cut spacing          0      0      0      0      0      387    0      334    0      15     0      4      0
end of line          0      0      2,161  0      300    0      143    0      16     0      0      0      0
metal spacing        153    0      812    0      1,249  0      497    0      277    0      629    0      2
recheck              55     0      7,649  0      5,061  0      1,439  0      231    0      23     0      4
short                0      1      2,304  64     939    8      358    34     157    0      19     4      4
end-of-line keepout  0      0      13,158 0      1,027  0      660    0      185    0      29     0      4
===================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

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
