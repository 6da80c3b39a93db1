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

The router's first pass held about 34 GB at 30% and grew little after that. The machine has 47 GB, so a 40 GB swap file was added under /var/cache for this run.
