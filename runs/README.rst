Runs
====

Each run that decided something has a record in this folder. Slack figures are in ps at the named corner, with ideal clocks and placement parasitics unless a record says otherwise. Figures through a memory rest on its typical-only view with the 10% derate, so they are estimates. From run 12 on, clocks are propagated through the built tree. Global route figures are on the router's estimate of the parasitics. Run 17's and run 18's figures are sign-off's, on the extracted route after one pass of the detailed router, whose violations stand in the DRC column. Run 19's are sign-off's on run 18's global route taken through every pass of the router (0 violations), run 20's on the same route with the grid's V8 arrays redrawn by the ECO stage, and run 21's on run 18's placement taken again through the tree (leaf clock buffers moved to their registers), the route and the ECO stage. Runs 22 to 24 build the trunk tree (``CLOCK_TREE=trunk``). The figures of runs 22 and 23 marked ECO are the ECO stage's, on the routed SPEF, since neither has a whole sign-off run to its verdict, and run 24's are sign-off's. Run 25's and run 27's are the I/O ECO's edit stage, on placement parasitics at the after-ECO budgets, run 26's are sign-off's, whose run fails only on the clock pin slew at TT, and run 28's, run 29's (the I/O ECO on run 28) and run 30's are sign-off's. Run 31's (the I/O ECO on run 30) are sign-off's.

========  ==========================  ================  ==============  ===============  ==========  ========  ======  ==========  ====================================
run       netlist                     stage reached     WNS func SS     TNS func SS      hold FF     overflow  DRC     cell area   record
========  ==========================  ================  ==============  ===============  ==========  ========  ======  ==========  ====================================
1         stand-in, 20 memories       grid              not timed       not timed        not timed   n/a       n/a     3,939       grid_m8_over_rails.rst
2         stand-in, 20 memories       placement         +4.8            0                -13.7       n/a       n/a     4,085       check_floorplan_moved_pin.rst, flow_checks.rst
3         full RTL, P = 3, 4, 5       synthesis         n/a             n/a              n/a         n/a       n/a     20,058      synth_full_rtl.rst (area at P = 4)
4         full RTL, P = 4             global placement  -2,742          -5,622,787       -10.0       n/a       n/a     20,058      global_place_memory_band.rst
5         full RTL, P = 4             global placement  -2,837          -5,985,115       -14.1       n/a       n/a     20,058      global_place_memory_band.rst
6         full RTL, P = 4             placement         -482.9          -198,479         n/a         n/a       n/a     20,058      place_full_rtl.rst (stopped in repair)
7         full RTL, P = 3             placement         +10.2           0                -13.8       n/a       n/a     19,982      place_full_rtl.rst
8         full RTL, P = 3             global placement  failed          n/a              n/a         n/a       n/a     19,645      placement_regions.rst
9         full RTL, P = 3             placement         +9.4            0                -14.1       n/a       n/a     19,909      place_full_rtl.rst
10        full RTL, P = 3             placement         +9.4            0                -14.1       n/a       n/a     19,909      place_full_rtl.rst
11        full RTL, P = 3             placement         +9.4            0                -14.1       n/a       n/a     19,908      place_full_rtl.rst, place.png
12        full RTL, P = 3             clock tree        not repaired    n/a              n/a         n/a       n/a     n/a         clock_checks.rst (memory clock slew 154.5 ps at TT)
13        full RTL, P = 3             clock tree        not repaired    n/a              n/a         n/a       n/a     n/a         clock_tree.rst (stopped)
14        full RTL, P = 3             clock tree        not repaired    n/a              n/a         n/a       n/a     n/a         clock_tree.rst (stopped)
15        full RTL, P = 3             tree repair       +12.1           0                -75.3       n/a       n/a     n/a         clock_tree.rst (stopped)
16        full RTL, P = 3             global route      +4.6            0                +5.0        0         n/a     22,292      clock_tree.rst, route.rst (detailed route stopped after one pass)
17        full RTL, P = 3             route, 1 pass     +27.1           0                -1.8        0         38,132  22,277      route.rst, signoff_first.rst (dirty route)
18        full RTL, P = 3             route, 1 pass     +16.5           0                -1.5        0         37,625  22,470      run18.rst (dirty route)
19        full RTL, P = 3             sign-off          +22.1           0                +3.8        0         0       22,470      run19.rst
20        full RTL, P = 3             sign-off          +22.1           0                +3.8        0         0       22,470      run20.rst, clock_trunk_trial.rst
21        full RTL, P = 3             sign-off          +24.6           0                +3.8        0         0       22,467      run21.rst
22        full RTL, P = 3             sign-off stopped  +16.2 (ECO)     0 (ECO)          -0.9 (ECO)  0         0       n/a         run22.rst
23        full RTL, P = 3             GDS               +6.1 (ECO)      0 (ECO)          +3.0 (ECO)  0         0       n/a         run22.rst
24        full RTL, P = 3             sign-off          +6.1            0                +5.1        0         0       22,282      run24.rst, route.png
25        I/O ECO on run 24           route stopped     +19.4           0                +8.9        n/a       n/a     n/a         run25.rst
26        full RTL, P = 3             sign-off (FAIL)   +16.6           0                +6.0        0         0       21,326      run26.rst, route.png, route_units.png, congestion.rst
27        I/O ECO on run 26           global route      +23.7           0                +8.9        n/a       n/a     n/a         run27.rst
28        full RTL, P = 3             sign-off          +22.2           0                +6.8        0         0       21,328      run28.rst, route.png
29        I/O ECO on run 28           sign-off          +21.3           0                +7.0        0         0       21,345      run29.rst
30        mended RTL, P = 3           sign-off          +5.5            0                +6.0        0         0       22,201      run30.rst, route_run30.png, directed.rst, grid_m8.rst
31        I/O ECO on run 30           sign-off          +5.9            0                +6.0        0         0       22,218      run31.rst
========  ==========================  ================  ==============  ===============  ==========  ========  ======  ==========  ====================================

Cell area is in um2, standard cells with taps and memories aside, after the scan swap or at the stage reached. runs/signoff.csv holds the figures of the last whole sign-off run of each revision, written by ``signoff run signoff/snipefly_enc.toml --record`` (run 30) and ``signoff run signoff/snipefly_enc_eco.toml --record`` (run 31); the sign-off command's record check compares later runs with it.

