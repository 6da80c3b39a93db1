Run 26: the closure build
=========================

Run 26 builds the block again from run 24's netlist (the same RTL and synthesis script) with five changes, each made at the cause that a reading of run 24 found:

* every pin placed by script, grouped by interface and in bit order (doc/spec.rst, Pins), and held to its edge, band and order by scripts/check_floorplan.tcl (runs/check_floorplan_moved_pin.rst);
* the units started in their slices before the Nesterov placement (runs/placement_regions.rst);
* the rail V1 arrays at 0.54 um pitch, which cut the detailed router's memory (runs/route_memory.rst);
* scan chains that keep each clock group together, and a tree stage that re-centres every clock buffer, balances at SS and FF and sets the memory lead at FF (runs/clock_study.rst).

It ran as ``make FLOW_DIR=<folder> route`` at 8 threads and the route at 12, on 15 cores, with the synthesized netlist of run 24 in the folder. The figures below are the stages' own reports.

Global placement
----------------

The units lie in data-flow order west to east, each engine beneath its own two memory pairs and the merger beneath the FIFOs (runs/place_units.png). Engine 3 spills under the first FIFO pair, and a few hundred of engine 2's cells sit inside engine 3's area in the south. The share of each unit's cell area inside its own slice, and the HPWL, against run 24:

=====================  ==============  ==============
global placement       run 24          run 26
=====================  ==============  ==============
engine 0 in its slice  50.8%           73.7%
engine 1               36.2%           76.9%
engine 2               37.9%           71.0%
engine 3               59.5%           57.4%
merger                 95.5%           96.5%
HPWL                   619,576 um      622,753 um
SS setup, worst/total  -3,777/-7.50M   -3,919/-7.03M
=====================  ==============  ==============

The placement slack is taken before any buffering, so only its total means much. The scan stitching found 29 to 181 hops between clock groups in each ``clk_pix`` chain, 863 in all, where run 24's chains had 9,430 hops from one gate to another.

Placement, tree and repair
--------------------------

``repair_design`` put 2,444 buffers on 746 nets against run 24's 1,348 on 428: with the units in order, the distributor's feeds to engine 3 and engine 0's to the merger cross most of the strip. The placed setup slack at SS is +9.9 ps (run 24: +10.3).

The tree stage moved 39 clock buffers to the centre of their loads and added 521 delay buffers (398 at groups and leaf clusters, 123 at memory gates)::

   cts: before the balance, SS arrivals: skew 130.6 ps, group means 102.0 ps apart
   cts: before the balance, FF arrivals: skew 71.8 ps, group means 58.2 ps apart
   cts: after the balance, SS arrivals: skew 46.0 ps, group means 25.4 ps apart
   cts: after the balance, FF arrivals: skew 27.7 ps, group means 13.8 ps apart
   cts: memory lead at FF 27.6 to 39.9 ps

These are placement-parasitic figures. Run 24's tree stage left 125.9 ps of skew at SS on the same estimate (runs/clock_study.rst). The hold repair after the tree found 1,991 endpoints and inserted 1,969 hold buffers, against 12,832 endpoints and 9,535 buffers in run 24.

Global route
------------

The global route has no overflow. It is 4.5% longer than run 24's (1,226,307 against 1,173,341 um; 23.8% of the resources against 22.3%), the price of the units' order. Cell density in 20 um tiles (scripts/cell_density.tcl, cells cut at the tile edges) is more even: 1 of 130 tiles above 60% against 12, and 2 below 15% against 3::

   tiles 130, under 15%: 2, over 60%: 1        (run 24: under 15%: 3, over 60%: 12)

The script first gave each cell to the tile of its south-west corner, which read 2 tiles over 60% and 12 under 15% here (runs/congestion.rst). The congestion map from the router's guides (runs/congestion.rst, runs/congestion_run26.png) has no tile over 100% on any layer, and three over 80% (one on M4, two on M5), all at the mouth of the channel between pairs 5 and 6; run 24 had none over 80%. Run 26's demand gathers along the south edge of the memory row from engine 2 to the FIFOs, where run 24's lay in a band through the middle of the strip.

After the repairs (97 buffers for slew, 38 and 720 resizes for setup, 325 hold buffers) the worst paths at SS are engine packet and write-queue registers and the enables of engine 3's row-memory read gates::

   u_engine2/u_write_queue/g_entry[6].beyond_reg/D    slack 5.24
   u_engine3/u_row_mem0/u_read_gate/u_icg/ENA         slack 5.54
   u_engine1/u_packets/desc_frame[11]_reg/D           slack 7.53

=====================================  ==============  ==============
global route, func, GRT parasitics     run 24          run 26
=====================================  ==============  ==============
SS setup, worst                        +5.7 ps         +5.2 ps
FF hold, worst                         +9.5 ps         +10.0 ps
SS hold, worst                         +9.1 ps         +19.9 ps
hold buffers after the tree            9,535           1,969
=====================================  ==============  ==============

Detailed route
--------------

The route ran at 12 threads with no swap in use. A first attempt was stopped in its third pass at the end of a working session, and the route was run again from the saved global route (``make FLOW_DIR=<folder> route``, 15:15 to 18:26). It repeated the first attempt's passes exactly (40,250 and 4,630 violations) and ended clean in 8 passes, in 3 h 7 min of routing against run 24's 3 h 41 min. The peak was 35.9 GB, in the second pass, against run 24's 47.7 GB, so the route fits the machine's 47 GB with 11 GB to spare::

   [INFO DRT-0199]   Number of violations = 40250.
   [INFO DRT-0267] cpu time = 09:47:11, elapsed time = 00:51:46, memory = 30803.63 (MB), peak = 33228.59 (MB)
   [INFO DRT-0199]   Number of violations = 4630.
   [INFO DRT-0267] cpu time = 12:42:05, elapsed time = 01:06:56, memory = 32581.23 (MB), peak = 35944.81 (MB)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 34:11:46, elapsed time = 03:07:01, memory = 31857.59 (MB), peak = 35944.81 (MB)

======  =================  ===========  =================  ===========
pass    run 24 violations  time         run 26 violations  time
======  =================  ===========  =================  ===========
0       39,045             59 min       40,250             52 min
1       4,189              83 min       4,630              67 min
2       2,265              44 min       2,446              35 min
3       64                 21 min       84                 17 min
4 to 6  8, 7, 7            6 min        17, 15, 15         6 min
7       0                  7 min        0                  10 min
all                        3 h 41 min                      3 h 7 min
peak                       47.7 GB                         35.9 GB
======  =================  ===========  =================  ===========

The routed wire is 963,901 um against run 24's 901,731 um (+6.9%), with 1,460,907 vias. M2 carries less and M4 to M7 more, as the congestion map of the global route showed (runs/congestion.rst):

=====  ==========  ==========
layer  run 24      run 26
=====  ==========  ==========
M2     210,301 um  206,377 um
M3     358,654 um  353,535 um
M4     214,831 um  257,567 um
M5     59,847 um   69,020 um
M6     56,203 um   74,142 um
M7     1,892 um    3,256 um
=====  ==========  ==========

Not done
--------

- The route was stopped in its third pass at the end of a working session, so run 26 has no routed database, ECO stage, GDS or sign-off run. The next run resumes from its global route.
- The routed skew, memory lead, power and IR drop, and the margins on the sign-off run, are not known yet.
- The scan chain script looks up each flip-flop's clock driver on the whole clock net, which makes the stitching take about 8 minutes.
