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

ECO stage, final and GDS
------------------------

``make FLOW_DIR=<folder> gds`` then took 9 minutes (18:26 to 18:35). Before its swaps the routed database met setup by +16.6 ps at SS and hold by +2.4 ps at FF; 19 swaps for hold and 7 for slew left hold at +6.1 ps at FF. The GDS passes ``scripts/check_stream.py``::

   slack: func   SS  setup worst     16.6 ps  total        0.0 ps
   slack: func   FF  hold  worst      6.1 ps  total        0.0 ps
   stream: 1460907 signal vias of 6 kinds in the DEF

Sign-off
--------

``signoff run signoff/snipefly_enc.toml -j 14 --record`` ran on the final database and GDS from 18:35 to 20:26 (1 h 51 min at 14 jobs), beside the project's own checks and the ECO's edit stage (runs/run27.rst). It ends SIGNOFF FAIL on one check, clocks::

   FAIL  clocks       14 of 16 items passed, 5740 s
           fail slew/func/TT: 62.605 ps (at most 60), u_engine2/u_write_queue/entries[435]_reg/CLK; 4 of 24868 pins over
           fail slew/shift/TT: 62.605 ps (at most 60), u_engine2/u_write_queue/entries[435]_reg/CLK; 4 of 24868 pins over
   SIGNOFF FAIL snipefly_enc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=21326 wire_length_um=9.639e+05 power_mw=147.58 period_ns=1.111 setup_slack_ns=0.016598 hold_slack_ns=0.006022 ...

The run wrote its figures to runs/signoff.csv, which keeps run 24's, the signed-off base's. Every other check passes, timing included: setup and hold are met in both modes at every corner, and the port registers sit within the window. The four clock pins over the 60 ps limit at TT are flip-flops of engine 2's write queue (``entries[435]``, ``[193]``, ``[445]`` and ``[446]``, 60.2 to 62.6 ps), on the leaf nets of two entry clock gates (``g_entry[10]`` and ``g_entry[13]``). Each such leaf net drives 7 flip-flops from a BUFx16f over some 26 by 25 um, up into the channel between memory pairs 5 and 6, so the wire sets the slew. A trial that swapped the five worst leaf drivers from LVT to SLVT on the routed database (no wire moved) took the worst pin only from 62.6 to 61.7 ps, so a Vt swap cannot mend it. The leaf nets have to be split, with a clone of each driver placed among its far flip-flops, and that needs a routed ECO.

=====================================  ================  ========================================================
worst slack (sign-off)                 ps                path class
=====================================  ================  ========================================================
setup, func, SS                        +16.6             engine 1: ``read_pointers[10]`` to ``u_packets/desc_valid``
setup, func, TT / FF                   +195.7 / +288.3   ``axis_tready`` into the output stage's ``priority_mask``
hold, func and shift, SS               +9.0              ``scan_in[1]`` to the first flip-flop of chain 1
hold, func and shift, TT               +12.9             distributor skid register to its neighbour
hold, func and shift, FF               +6.0              engine 1 front end: ``contexts_held[24]`` to ``contexts[17]``
=====================================  ================  ========================================================

Two hold margins are under 10 ps. At FF the path is a flip-flop feeding the next one with no logic between, inside engine 1's gated pipeline clock, whose capture leaf arrives 22 ps after the launch leaf once reconvergence is credited; the ECO stage's hold swaps stop at 6 ps, which is where this path was left. At SS the path runs from the ``scan_in[1]`` port, whose minimum input delay is 0 at the mean register arrival, to the first flip-flop of its chain, so its margin is the short path from the pin less the lateness of that flip-flop's clock against the mean arrival.

The project's own checks on the final database: ``make check`` passes (utilization 51.9%, SLVT 0.7% of 139,793 cells, 8 chains of 3,546, one of 3,547 and 41 flip-flops, pins on their edges in order), ``make scan-flush`` passes on all 8 chains, ``make trunk-layers`` passes (1,027.5 um on M6, 421.1 um on M7), and ``make views`` passes (52 min at 8 threads; each constraint file gives every signal port its final-database slack within 0.001 ps). ``make clock-report`` with the views' SPEF fails at TT on the same pin as sign-off (62.6 ps).

Clock tree
----------

``scripts/clock_report.tcl`` on the final databases, one corner a session, with the views' SPEF:

========================================  ======================  ======================
clk_pix                                   run 24                  run 26
========================================  ======================  ======================
skew, SS / FF / TT                        108 / 94 / 98 ps        71 / 48 / 56 ps
insertion delay, mean at SS / FF / TT     510 / 333 / 398 ps      520 / 342 / 407 ps
memory lead on the register mean, FF      42 to 66 ps             36 to 59 ps
memory lead, SS / TT                      54 to 100 / 45 to 78    47 to 91 / 39 to 70 ps
port registers from the mean, SS          -22 to +15 ps           -19 to +34 ps (window 56)
worst clock pin slew, TT                  43.3 ps                 62.6 ps
clock buffers                             3,041                   3,051
========================================  ======================  ======================

The balance in the tree stage holds after routing: skew falls by a third to a half at every corner. The memory lead at FF (36 to 59 ps) is closer to the 37 to 47 ps that runs/clock_study.rst derives than run 24's, but still spreads 23 ps across the 40 memories, and reaches 59 ps on the memories farthest from their gates.

Before and after
----------------

=========================================  =====================  =====================
figure                                     run 24                 run 26
=========================================  =====================  =====================
verdict                                    SIGNOFF PASS           SIGNOFF FAIL (clocks)
setup, func, SS                            +6.1 ps                +16.6 ps
setup, func, TT / FF                       +220.5 / +315.2 ps     +195.7 / +288.3 ps
TNS, func, every corner                    0                      0
hold, SS / TT / FF                         +10.3 / +9.8 / +5.1    +9.0 / +12.9 / +6.0 ps
hold buffers after the tree                9,535                  1,969
clock skew, SS / FF / TT                   108 / 94 / 98 ps       71 / 48 / 56 ps
memory lead at FF                          42 to 66 ps            36 to 59 ps
clock pin slew, TT (sign-off)              36.7 ps                62.6 ps
cells on the final database                149,841                139,793
cell area / utilization                    22,282 um2 / 53.7%     21,326 um2 / 51.9%
wire length                                901,731 um             963,901 um
detailed route time, 12 threads            3 h 41 min             3 h 7 min
route peak memory                          47.7 GB (with swap)    35.9 GB (no swap)
first-pass violations                      39,045                 40,250
static IR drop, VDD / VSS                  0.99% / 0.96%          0.99% / 1.00%
power, workload at TT                      148.0 mW               147.6 mW
=========================================  =====================  =====================

Not done
--------

- Sign-off fails on the clock pin slew at TT (4 pins of engine 2's write queue, 62.6 ps against 60). The leaf split stage (``make leaf``, flow/eco_leaf.tcl, runs/eco_leaf.rst) now stands between the route and the ECO stage; its route, the ECO stage, GDS and a new sign-off run of run 26 are still to come, and until then run 24 stays the signed-off base.
- The memory lead at FF spreads from 36 to 59 ps, above the 37 to 47 ps that the memory inputs need.
- The scan chain script looks up each flip-flop's clock driver on the whole clock net, which makes the stitching take about 8 minutes.
