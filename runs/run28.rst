Run 28: the closure build, signed off
=====================================

Run 28 is run 26's flow with the clock leaf split moved to the global route (flow/leaf_split.tcl, runs/eco_leaf.rst), built from an empty build folder on a new machine of the same kind (15 cores, 47 GB, with a 40 GB swap file made by hand). It ends SIGNOFF PASS, so it replaces run 24 as the signed-off base.

Run 26 failed sign-off on 4 clock pins of engine 2's write queue at TT (60.2 to 62.6 ps against 60), on entry-gate leaf nets that reach into the channel between memory pairs 5 and 6. A split of those leaves on the routed database needed a second whole detailed route. Split on the global route instead, before the one detailed route, they cost 51 seconds.

Build
-----

``make global_route`` (22:45 to 23:13, 8 threads), ``make leaf`` (51 s) and ``make gds`` (23:17 to 00:31; the detailed route at 14 threads). Up to the global route the stages repeat run 26 exactly: HPWL 622,753 um at global placement, 863 hops between clock groups in the chains, 1,969 hold buffers after the tree, and the same global route slacks (+5.2 ps setup at SS, +10.0 ps hold at FF).

The leaf split found the same leaves as the routed trial on run 26, and nothing between 49.5 and 55 ps::

   leaf_split: 3275 clock nets; worst sink slew at TT, over 40 ps: 49, over 45 ps: 8, over 50 ps: 5, over 55 ps: 5, over 60 ps: 1
   leaf_split: 5 leaf nets with a clock pin over 50.0 ps at TT
   leaf_split: worst sink slew on the split leaves at TT, global route parasitics: 13.7 ps
   leaf_split: worst clock sink slew at TT, global route parasitics: 49.5 ps

The detailed route ended clean in 7 passes in 1 h 6 min, with a peak of 37.3 GB. Its CPU time was 13 h 30 min against run 26's 34 h 12 min at 12 threads, so this machine's cores are some 2.5 times faster, and the route times of the two runs do not compare.

======  =================  =====================  =================  =========================
pass    run 26 violations  time (12 threads)      run 28 violations  time (14 threads)
======  =================  =====================  =================  =========================
0       40,250             52 min                 39,823             17.5 min
1       4,630              67 min                 4,511              23.0 min
2       2,446              35 min                 2,313              13.7 min
3       84                 17 min                 66                 5.9 min
4 to 5  17, 15             4 min                  9, 9               3.1 min
6 to 7  15, 0              12 min                 0                  2.3 min
all                        3 h 7 min                                 1 h 6 min
peak                       35.9 GB                                   37.3 GB
======  =================  =====================  =================  =========================

The wire is 963,680 um with 1,461,615 vias (run 26: 963,901 um). The ECO stage met setup at SS by +16.6 ps before its swaps and hold at FF by +2.9 ps; 19 swaps for hold and 7 for slew left hold at +6.3 ps at FF. ``scripts/check_stream.py`` passes on the GDS.

Sign-off
--------

``signoff run signoff/snipefly_enc.toml -j 14 --record``, 00:32 to 01:22 (50 min), beside the I/O ECO's edit stage and the first half of its route (up to 10 GB of swap in use)::

   PASS  clocks       16 of 16 items passed, 2603 s
           slew/func/TT: 51.798 ps (at most 60), u_engine2/u_write_queue/entries[498]_reg/CLK; 0 of 24868 pins over
   SIGNOFF PASS snipefly_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=21328 wire_length_um=9.6368e+05 power_mw=147.59 period_ns=1.111 setup_slack_ns=0.022178 hold_slack_ns=0.006846 ...

runs/signoff.csv now holds run 28's figures.

=====================================  ================  ==========================================================
worst slack (sign-off)                 ps                path class
=====================================  ================  ==========================================================
setup, func, SS                        +22.2             ``axis_tready`` into the output stage's ``priority_mask``
setup, func, TT / FF                   +194.6 / +287.9   the same path
hold, func and shift, SS               +11.4             ``scan_in[1]`` to the first flip-flop of chain 1
hold, func and shift, TT               +13.3             distributor skid register to its neighbour
hold, func and shift, FF               +6.8              engine 1: ``pixel_context[2]`` to ``u_stats/context_18[2]``
=====================================  ================  ==========================================================

One margin is under 10 ps, hold at FF. The path runs from a flip-flop of engine 1's front end to one of its statistics stage with almost no logic between, and the capture leaf arrives later than the launch leaf. The ECO stage's hold swaps stop at 6 ps, which is about where such paths are left.

The project's own checks on the final database all pass: ``make check`` (utilization 51.9%, SLVT 0.7% of 139,798 cells, 8 chains, pins on their edges in order), ``make scan-flush`` (8 chains), ``make trunk-layers`` (1,027.7 um on M6, 421.1 um on M7) and ``make clock-report`` with the views' SPEF. ``make views`` passes (25 min at 8 threads beside the ECO's route): each constraint file gives every signal port its final-database slack within 0.0005 ps, and each Liberty model reads back with a port for every signal port and VDD and VSS as pg_pins.

Clock tree
----------

``scripts/clock_report.tcl`` on the final database, one corner a session, with the views' SPEF:

========================================  ======================  ======================
clk_pix                                   run 26                  run 28
========================================  ======================  ======================
skew, SS / FF / TT                        71 / 48 / 56 ps         69 / 42 / 51 ps
insertion delay, mean at SS / FF / TT     520 / 342 / 407 ps      520 / 342 / 408 ps
memory lead on the register mean, FF      36 to 59 ps             36 to 59 ps
memory lead, SS / TT                      47 to 91 / 39 to 70     48 to 91 / 40 to 70 ps
port registers from the mean, SS          -19 to +34 ps           -18 to +31 ps (window 56)
worst clock pin slew, TT                  62.6 ps                 51.8 ps
clock buffers                             3,051                   3,056
========================================  ======================  ======================

The five split leaves bring the worst clock pin at TT from 62.6 to 51.8 ps and take 5 to 6 ps off the skew. The memory lead is unchanged, so it still spreads from 36 to 59 ps at FF against the 37 to 47 ps that runs/clock_study.rst derives.

Before and after
----------------

=========================================  =====================  =====================  =====================
figure                                     run 24                 run 26                 run 28
=========================================  =====================  =====================  =====================
verdict                                    SIGNOFF PASS           SIGNOFF FAIL (clocks)  SIGNOFF PASS
setup, func, SS                            +6.1 ps                +16.6 ps               +22.2 ps
hold, SS / TT / FF                         +10.3 / +9.8 / +5.1    +9.0 / +12.9 / +6.0    +11.4 / +13.3 / +6.8
TNS, every mode and corner                 0                      0                      0
hold buffers after the tree                9,535                  1,969                  1,969
clock skew, SS / FF / TT                   108 / 94 / 98 ps       71 / 48 / 56 ps        69 / 42 / 51 ps
memory lead at FF                          42 to 66 ps            36 to 59 ps            36 to 59 ps
clock pin slew, TT (sign-off)              36.7 ps                62.6 ps                51.8 ps
cell area / utilization                    22,282 um2 / 53.7%     21,326 um2 / 51.9%     21,328 um2 / 51.9%
wire length                                901,731 um             963,901 um             963,680 um
detailed route                             3 h 41 min, 12 thr.    3 h 7 min, 12 thr.     1 h 6 min, 14 thr. (faster machine)
route peak memory                          47.7 GB (with swap)    35.9 GB                37.3 GB
first-pass violations                      39,045                 40,250                 39,823
static IR drop, VDD / VSS                  0.99% / 0.96%          0.99% / 1.00%          0.99% / 1.00%
power, workload at TT                      148.0 mW               147.6 mW               147.6 mW
=========================================  =====================  =====================  =====================

Not done
--------

- Hold at FF is +6.8 ps, under the 10 ps that a margin should keep.
- The memory lead at FF spreads from 36 to 59 ps, above the 37 to 47 ps that the memory inputs need.
- Utilization stays at 51.9% against the 54% target, with the die held by the specification's limits.
- The route peak of 37.3 GB leaves 10 GB of the machine's memory, and the sign-off run beside the ECO's route pushed up to 10 GB into swap.
