Runs 22 and 23: the specification's M6 clock trunk in the flow
===============================================================

Run 22 builds the clock tree of the specification's clock plan in the flow (``make ... CLOCK_TREE=trunk``) on the placement of run 21, which is run 18's: ``clk_pix`` from the middle of the west edge along a trunk of four BUFx24 to two branch levels and eight taps, an early branch for the memory clock gates, and subtrees below the taps and gates by the tree builder. The tree stage is ``flow/cts_trunk.tcl``, the script of the trial in runs/clock_trunk_trial.rst (trial run 6) without change, and it gives the same tree. Two changes were needed after it, in the global route stage.

Global route in two sessions
----------------------------

``flow/global_route_trunk.tcl`` routes every net, then routes the 11 trunk and branch nets (``clk_pix`` and the outputs of the trunk and branch buffers) again alone under ``set_routing_layers -clock M6-M7``, with the other nets' guides kept, and saves the database. insert_buffer had left those nets as signal nets, which take the signal layer range, so they are marked as clock nets first. Tried alone on the tree repair database, the trunk nets then have their runs on M6 and M7 and only their pin stacks below.

The first try of the stage made the repairs in the same session, after the M6 route, and ended with -53.9 ps of hold at SS on ``pix_frame_start`` to ``u_distributor/beat_frame_reg``, and 3,358 ps of hold TNS. The port delays count from the register nearest the mean clock arrival, which the constraints choose when they are read (``at_mean_arrival``), and the flow read them with placement parasitics. With global route parasitics that reference register arrived 71 ps before the port register, although the port registers stayed within -19 to +17 ps of the mean. Read again in a new session with global route parasitics, the same database had +5.0 ps of hold at SS and +2.3 ps at FF. The repairs therefore run in a session of their own (``flow/global_route_repair.tcl``), which reads the constraints with global route parasitics, and whose incremental routes touch only the nets that they change.

Stages
------

Run 22 was built from an empty build folder with ``make gds CLOCK_TREE=trunk`` on commit b7df611, synthesis included; the stages up to the global route gave the same figures as the same scripts had given on run 21's placement before. Stages ran at 8 threads, the detailed route at 12.

==================  ===========  ===================================================================================
stage               time         result (func)
==================  ===========  ===================================================================================
synthesis           7 min        as run 21
scan, floorplan     1 min        as run 21
grid                3 min        as run 21
global placement    3 min        as run 21
placement           10 min       SS setup +10.3 ps, FF hold -13.5 ps before the tree (run 21's figures)
tree                10 min       44 leaf buffers moved to their sinks; 470 delay buffers in 3 rounds; SS setup -96.8 ps, SS hold -81.4 ps, FF hold -91.8 ps
tree repair         24 min       SS setup +8.5 ps, SS hold -11.3 ps, FF hold -46.4 ps (TNS -897); 9,535 hold buffers in func, 187 in shift
global route        18 min       0 overflow on every layer; before repair SS setup -144.0 ps, SS hold -19.6 ps; after SS setup +5.7 ps, SS hold +9.1 ps, FF hold +9.5 ps
detailed route      3 h 25 min   8 passes: 39,045, 4,189, 2,265, 64, 8, 7, 7, 0 violations; peak 47.8 GB; 0 antenna violations
ECO                 7 min        212 Vt swaps for hold, 4 for slew
final and GDS       12 min       the GDS passes ``scripts/check_stream.py``
==================  ===========  ===================================================================================

Slack is in ps on the flow's estimates (placement parasitics through the tree repair, global route parasitics after, the routed SPEF in the ECO stage). Against run 21 at the same stages: the tree repair ends at +8.5 ps of setup (run 21: -9.9) and hold TNS at FF of -897 ps (run 21: -4,472), the global route stage at +5.7, +9.1 and +9.5 ps (run 21: -6.1, +14.4 and +10.0), with 1,169 more hold buffers (9,535 against 8,366). The memory gates' enables, which lost about 100 ps of setup at SS before repair in the trial, are met after the tree repair.

The detailed route took 47 minutes longer than run 21's: at its peak the router held 47.8 GB on the machine's 47 GB and ran partly from the swap file. The routed wire is 901,731 um: M2 210,301, M3 358,654, M4 214,831, M5 59,847, M6 56,203, M7 1,892 um. ``scripts/trunk_layers.py`` on the final database finds the 11 trunk and branch nets with 1,120.3 um on M6 and 400.8 um on M7, and nothing below M6 but pin stacks and jogs (the longest 2 um or less; 17.8 um on M4 in all).

The ECO stage read func at SS and FF with the routed SPEF. Before its swaps SS setup was +29.8 ps, SS hold -1.5 ps and FF hold -10.8 ps (TNS -174.6), after them +16.2, +8.0 and -0.9 ps (TNS -1.0): two rounds left one endpoint under zero on the flow's estimate. OpenSTA did not find 504 of the tree's nets in the routed SPEF (over 1,000 STA-1652 warnings); the next section gives the cause, and the ECO stage thus timed those clock nets without their wire parasitics.

Net names
---------

``flow/cts_trunk.tcl`` asks ``insert_buffer`` for a buffer and its output net with one prefix, and OpenROAD numbers both alike, so each of the tree's 504 buffers (trunk, branches and delay buffers) has an output net of its own name, such as ``u_engine3/u_front/u_neighbours/g_stripe\[0\].u_neighbour_gate/clk_pix_delay_2042``. Three things failed on it in run 22:

- OpenSTA reads a SPEF node ``NET:N`` of such a net as pin N of the instance (STA-1652), so the ECO stage, ``make views`` and ``scripts/clock_report.tcl`` read those clock nets without their parasitics. ``make views`` stopped on its own check: ``views.tcl, 26 views: 501 drivers have only part of their parasitics``.
- The clock report on the final database with the views' SPEF gave 307 / 371 / 416 ps of insertion at SS, against 458 / 523 / 586 ps at global route, for that reason; its figures are not used.
- Sign-off's netlist has a wire and a cell of one name, which Yosys refuses (``Cannot add cell `\clk_pix_branch_1_0_1650' because a signal with the same name was already created``), so its rtl, structure, crossings, equiv and gatesim checks stopped with an error.

The ECO stage now renames each net that shares its name with an instance to ``NAME_net`` (``flow/net_names.tcl``), in both its sessions, before the extraction. On run 22's routed database it renamed 504 nets (0 on a second call), the SPEF written after it has no name twice in its name map (504 before), and it reads back with no STA-1652 warning. The builder's tree has no such nets, and the renaming leaves its stages as they were.

Clock tree
----------

``scripts/clock_report.tcl``, one corner per session, with global route parasitics (``PARASITICS=global_routing``) on the global route database of a first build of the same stages, whose stage figures run 22 repeated to the last digit:

=====================================  ==================  ==================  ==================
clk_pix                                SS                  FF                  TT
=====================================  ==================  ==================  ==================
insertion min / mean / max (ps)        458 / 523 / 586     296 / 339 / 409     355 / 406 / 472
skew (ps)                              128                 113                 117
memory lead on the register mean (ps)  68 to 105           52 to 69            57 to 82
port registers from the mean (ps)      -19 to +17          -7 to +12           -11 to +12
worst clock pin slew (ps)              65.7                39.2                44.4 (limit 60)
=====================================  ==================  ==================  ==================

The memory clocks now lead as the plan asks, by more than its 40 ps at FF: the balance was set with placement parasitics, which take M5's resistance for every clock wire, and the lead grew on the routed layers. Skew is higher than run 21's (130, 83 and 92 ps on its final database), most of it between gated groups. The port registers have about 38 ps of the 56 ps window to spare at SS, where run 21 has 0.6 ps, and the TT clock pin slew 15.6 ps, where run 21 has 0.7 ps.

Sign-off of run 22
------------------

``signoff run signoff/snipefly_enc.toml -j 12 --record`` started on run 22's final database and GDS at 17:07 and was stopped after 48 minutes, once the checks below had reported and the net names were found; it wrote no figures to runs/signoff.csv.

==========  ============  ==========================================================================
check       result        figure
==========  ============  ==========================================================================
rtl         error         Yosys refuses the netlist: a cell and a wire named ``clk_pix_branch_1_0_1650``
structure   error         the same
crossings   error         the same
equiv       error         the same
gatesim     error         12 of 13 items passed; the final netlist's build stopped the same way
others      pass          lock, size, design, bench, coverage and mutants (6, 26, 93 and 100 survive, as in run 21)
lvs         pass          7 items
drc         pass          3 items, 111 of 552 windows
grid        pass          7 items
macros      pass          7 items
==========  ============  ==========================================================================

The timing, power, ir, routing and clock checks had not reported when the run was stopped.

Run 23: the ECO stage again with renamed nets
---------------------------------------------

Run 23 is run 22's routed database taken again through the ECO stage, final and GDS with ``flow/net_names.tcl`` (``make gds CLOCK_TREE=trunk`` on commit 5a0a5aa; only the eco, final and gds stamps changed). The ECO stage renamed 504 nets in each of its sessions and read the routed SPEF with no STA-1652 warning. Before its swaps SS setup was +29.8 ps, SS hold +0.3 ps and FF hold -5.8 ps (TNS -19.7; run 22 read -10.8 ps without the clock nets' parasitics); 50 swaps for hold and 4 for slew left +6.1, +10.6 and +3.0 ps. ECO 7 minutes, final and GDS 12 minutes, at 8 threads.

``make views CLOCK_TREE=trunk`` on run 23 wrote every view, with parasitics on every driver that has a load; the views' worst slack (flow SPEF) is setup +6.1, +226.5 and +319.2 ps, hold +8.6, +9.8 and +5.1 ps at SS, TT and FF. ``scripts/trunk_layers.py`` passes on its final database as on run 22's. ``signoff run signoff/snipefly_enc.toml --only rtl,structure,crossings,equiv,gatesim -j 14`` on run 23 (18:00 to 18:23) ended ``SIGNOFF PARTIAL``, with all five checks passed: rtl 7 items, structure 7, crossings 6, equiv 6, gatesim 24. No whole sign-off run has been made on run 23.

``scripts/clock_report.tcl`` on run 23's final database, one corner per session, with the SPEF that ``make views`` writes:

=====================================  ==================  ==================  ==================
clk_pix                                SS                  FF                  TT
=====================================  ==================  ==================  ==================
insertion min / mean / max (ps)        449 / 510 / 558     293 / 333 / 387     350 / 398 / 449
skew (ps)                              108                 94                  98
memory lead on the register mean (ps)  54 to 100           42 to 66            45 to 78
port registers from the mean (ps)      -22 to +15          -10 to +13          -15 to +13
worst clock pin slew (ps)              64.5                36.8                43.3 (limit 60)
=====================================  ==================  ==================  ==================

The worst clock pin at SS and TT is ``u_engine3/u_stat_mem0/u_ram/wclk``. ``clk_reg`` has 3 ps of skew and 13.9 ps of slew at TT. Against run 21's final database the skew is lower at SS (108 against 130 ps) and higher at FF and TT (94 and 98 against 83 and 92 ps), the memory clocks lead at every corner (run 21: -47 to 24 ps at FF), the TT clock pin slew has 16.7 ps to spare (run 21: 0.7 ps), and the port registers stay 34 ps inside the 56 ps window at SS (run 21: 0.6 ps).

Open
----

- A whole sign-off run on run 23; if it passes, ``CLOCK_TREE=trunk`` becomes the flow's default.
- The memory lead at FF is 42 to 66 ps on run 23's final database, against the plan's 40 ps: the balance is set with placement parasitics, which take M5's resistance for every clock wire.
- The tree stage still names each buffer and its output net alike; the ECO stage renames the nets, so the stages before it time those nets with estimated parasitics only, as they do every net.
- The detailed route ran from the swap file for part of its 3 h 25 min.
