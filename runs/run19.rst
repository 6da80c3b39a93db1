Run 19: the detailed route to the end, a Vt-swap ECO and a whole sign-off run
=============================================================================

Run 19 continues run 18 (``runs/run18.rst``) from its global route database: the stages from synthesis to global route are run 18's, with the frozen RTL of commit 3d9f4d2 and the flow of commit 97967fd, whose stage stamps are unchanged. ``make route`` then ran the detailed router with ``DROUTE_END_ITER`` at its default (64), ``make eco`` the ECO stage of commit 50e8420 (Vt swaps only, below), and ``make gds`` fill, the final database and the GDS. The machine has 15 cores, 47 GB of memory and a 40 GB swap file; nothing else ran beside the detailed route.

Stages
------

===============================  ===========  ==========  ======================================================================
stage                            threads      minutes     result
===============================  ===========  ==========  ======================================================================
synthesis to global route        8            85          run 18's databases (``runs/run18.rst``)
detailed route                   12           163         0 violations after 8 passes, peak memory 47.8 GB
ECO stage                        8            9           71 swaps for hold, 6 for slew (4 min of it the extraction)
fill, final database, GDS        8 and 1      8
sign-off, whole run              10 jobs      117         SIGNOFF OPEN: drc and clocks open, 26 checks pass
===============================  ===========  ==========  ======================================================================

Minutes are wall-clock times read from the logs and the databases' dates.

Detailed route
--------------

The router's passes, at 12 threads (``build/flow/route.log``):

=====  ==================  ==============  =========  ==========
pass   kind                violations      minutes    CPU hours
=====  ==================  ==============  =========  ==========
0      first               37,625          45.1       8.3
1      optimization        4,042           60.8       11.2
2      optimization        2,083           34.5       6.2
3      optimization        35              18.4       3.1
4      guides tiles        8               1.6        0.1
5      guides tiles        1               0.3        0.0
6      guides tiles        1               0.0        0.0
7      stubborn tiles      0               2.3        0.4
=====  ==================  ==============  =========  ==========

The first pass repeats run 18's exactly (37,625 violations, the same table of kinds), as it should at the same thread count. The whole route took 2 h 43 min (29.4 CPU hours), pin access and track assignment included, and left 909,234 um of wire on M2 to M7 (M2 204,110, M3 357,576, M4 227,409, M5 61,753, M6 57,038, M7 1,346) and 1,485,964 vias, 4,024 um and 39,151 vias fewer than the first pass. The kit has no antenna rules, so the stage's antenna loop did not run. Memory peaked at 47.8 GB in the second pass; the swap file held 2 GB of it.

A detailed route started on run 18's routed database, to continue its passes, assigned tracks to every guide again and ran a new first pass (stopped after 5 minutes): the router does not continue from a database's wires. The same happens in an ECO that moves any cell, which is why the ECO stage below does not.

ECO stage
---------

``flow/eco.tcl`` now changes only threshold voltages. ASAP7's L, R and SL cells of one function have the same size, pins and obstructions, and differ only in their implant layers (read from the three cell LEFs of the kit: the 212 macros of each match once the Vt layer names are set aside), so a swap changes no wire. The stage reads the routed database with the SPEF that ``flow/eco_extract.tcl`` writes in a session of its own, and times func at SS and FF. For hold, each path under a 6 ps margin is walked from its endpoint back to its start, and its cells move one Vt slower (SL to L, L to R) while the setup slack through the cell keeps 25 ps before and 5 ps after the swap; a swap that does not raise the endpoint's hold slack is undone. For slew, the driver of each pin within 12 ps of Liberty's 320 ps limit moves one Vt faster, unless the hold slack through it would fall under the margin. Every swap is listed in ``build/flow/eco_swaps.txt``.

The stage's first version took the path ends of the timer and read their points during the swaps, and OpenROAD stopped with a segmentation fault in ``Path::vertex`` after the first swap: the path ends go stale once the timing changes. The stage now reads each endpoint and its cells before the first swap of a round.

=================================  ==================  ==================
func, flow's extraction            before the ECO      after
=================================  ==================  ==================
setup SS (ps)                      +22.1               +22.1
hold SS (ps)                       -2.2                +11.4
setup FF (ps)                      +329.1              +329.1
hold FF (ps)                       -2.5 (TNS -4.9)     +6.0
=================================  ==================  ==================

67 endpoints were under the margin. 71 swaps met them in one round (33 scan flip-flops and 36 buffers, inverters and gates from L to R, 2 buffers and inverters from SL to L), most of them on write data and address paths into the memories of engine 2 and the merger, and ``input67`` (BUFx4, L to R) on ``pix_row_start``, which took the port register ``u_distributor/beat_row_reg`` from -2.2 to +6.1 ps at SS. 6 nets had a pin within the slew margin: two flip-flops of engine 1's write queue (335.3 and 321.0 ps, the pins that sign-off found over the limit in run 18), three inverters of engine 2, and the tie cell of a 257-pin constant net in the merger; their drivers moved to SLVT. After the stage the flow's timer reads no slew or capacitance violation at SS (``report_check_types -max_slew -max_capacitance -violators``, in a session of its own on the ECO database with the same SPEF).

Clock pin slew
~~~~~~~~~~~~~~

On the ECO database with the routed SPEF, 7 register clock pins exceed 60 ps at TT (an eighth has 59.9 ps), worst 64.4 ps at ``u_engine3/u_write_queue/entries[444]_reg/CLK`` (a session of its own at TT, not a committed script; ``make clock-report`` gives the figure on the final database below). All 8 hang on one leaf net, ``clknet_3_5__leaf_u_engine3/u_write_queue/g_entry[10].entry_clk``: a BUFx24 at (434.8, 78.6) um drives 10 flip-flops at x 395 to 408 um and y 100 to 113 um, about 61 um away. The tree builder placed it there (the same place in cts.odb, cts_repair.odb and global_route.odb), and the gated branches of engine 3's write queue have leaf buffers 45 to 62 um from their sinks. The slew is the wire's: the buffer's input slew is 12.6 ps, and swapping it to SLVT gained 0.5 ps. The fix moves such buffers to their sinks after the tree, before repair and routing, so it needs the flow again from the tree.

Scan flush on the final database
--------------------------------

``make scan-flush`` on the final database of run 19 failed at first: chains 0 to 6 returned about half of their bits wrong from the first bit on, chain 7 (``clk_reg``) passed. The ECO stage had swapped 35 scan flip-flops to RVT and SLVT, and the script gave those the kit's RVT model while the LVT ones took the project's model in tb/models, so the chains mixed two flip-flop models. The likely cause, read from the two models and not traced in the simulation: the kit's model changes its output through gates within the clock edge's time step, and the project's model samples its input when its clock edge comes, which can be some gate evaluations later in the same step when its clock passes more buffers; it then takes the new bit. With one model for every flip-flop the chains pass: the script now gives a cell the project's model of its function in whichever Vt that model is named (``scripts/scan_flush_chains.py``), and the run passed on all 8 chains with 0 mismatched and 0 unknown bits (146 bits on chains 0 to 5, 145 on chain 6, 3,651 on chain 7; shift 263 s). With ``--kit-flops`` (the kit's model for every flip-flop, clock gate and reset synchronizer) the run passed as well, with the same figures and a shift of 393 s. The first, failing run used the script of commit 50e8420.

Sign-off
--------

``signoff run signoff/snipefly_enc.toml -j 10 --record`` ran on the final database of run 19 and its GDS, started at 20:29 with the pending list of commit 50e8420, and ended at 22:26, after 1 h 57 min, with ``SIGNOFF OPEN snipefly_enc (not signed off): 26 passed; open: drc, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record``. It wrote its 15 figures to runs/signoff.csv. A second run, ``--only slack,electrical,clocks,lvs -j 3`` with its own output folder, ran beside it from 20:29 so that the pending list could be read against those checks early; its figures equal the whole run's. Nothing else ran beside them but the checks of our own below.

==============  ============  ===========================================================================================================
check           result        figure
==============  ============  ===========================================================================================================
lock            pass
rebuilt         n/a           no view is listed as rebuilt
frozen          n/a           the configuration freezes nothing
size            pass
design          pass
bench           pass          16 runs
structure       pass          the 23 unused register bits of the register port listed under ``[[allow]]``
antenna         n/a           the kit has no antenna rules
coverage        pass
equiv           pass          final netlist against the synthesized one, with ``scan_en`` and ``test_mode`` at 0
mutants         pass          survivors 6, 26, 93 and 100 as in ``runs/mutants.rst``
gatesim         pass          24 runs
crossings       pass
grid            pass
placement       pass
rtl             pass
lvs             pass          0 of 152,884 nets open, 0 shorts, every port labelled, every n-well tapped, GDS and database alike (7 items)
drc             open          258 rules run on 111 of the die's 552 windows; one judged rule broken, V8.S.1-2, 5,805 markers (the same count as in run 18's sample); 56,352 markers in 16 rules that stock blocks also break are not judged; run 18's dirty route broke 18 judged rules more
macros          pass
power           pass          148.2 mW at TT (``power_mw``): 108.2 mW on the workload's activity (internal 83.7, switching 21.7, leakage 2.8; 46.2 of it in the 20 memories, summed from power/instances.tsv) and 2.0 mW for each memory from the limits' ``macro_mw``
ir              pass          VDD 6.95 mV (0.99%) at ``u_engine1/u_row_mem0/u_ram``, VSS 6.73 mV (0.96%) at ``u_engine2/u_row_mem0/u_ram``, against 3%
electrical      pass          no slew, capacitance or fanout over its limit
slack           pass          table below
parasitics      pass
corners         pass
exceptions      pass
constrained     pass
clocks          open          clock pin slew 64.4 ps at TT on 7 of 24,868 register clock pins, in func and shift, worst ``u_engine3/u_write_queue/entries[444]_reg/CLK``, against 60 ps; port registers within the window
sdc             pass
routing         pass          0 violations of the router's checker, 0 of 152,882 signal nets open, 0 shorts, nothing outside the die, no net above M7 or supply above M9; 909,234 um of signal wire, 1,485,964 vias
levels          n/a           no macro is a hardened block
goals           pass          die_area_um2 52,422.7 (at most 52,423) and bench_pixels_per_cycle 4 (at least 4)
faults          n/a           no ``[[fault]]`` is listed
record          n/a           15 figures written to runs/signoff.csv by ``--record``, not compared
==============  ============  ===========================================================================================================

The routing check ran the router's checker over five strips of the die with two tile sizes (17 and 21 um; 2 to 10 minutes a strip, one strip at a time). Each tiling reported markers of its own, mostly end-of-line keep-out and spacing markers on M2 along two lines across the die with 17 um tiles and a few Min Width markers with 21 um tiles, at different places; the check passed. Its description says that a bare ``drt::check_drc`` reports false markers at its tiles' edges and that those are left out. A probe of our own, ``drt::check_drc`` on a 40 by 10 um box with the database's own GCell grid, found 4 markers on M4 at another place. These were read, not judged further. The router's last pass reported 0 violations, and the KLayout deck found no marker on M1 to M7 in its sample of windows outside the rules that stock blocks also break.

Slack in ps, worst endpoint of each mode and corner, on sign-off's extraction of the clean route:

=====  ======  =========  ========
mode   corner  setup      hold
=====  ======  =========  ========
func   SS      +22.1      +11.4
func   FF      +323.6     +3.8
func   TT      +230.3     +8.6
shift  SS      +866.4     +11.4
shift  FF      +984.7     +3.8
shift  TT      +941.6     +8.6
=====  ======  =========  ========

The worst hold is the port register ``u_distributor/beat_row_reg`` at FF (+3.8 ps; the flow's extraction read +6.0 there after the ECO), whose clock comes through the ``clk_pix_regs`` branch at 324 ps. The worst setup endpoint at SS is the enable of a memory read gate in engine 3 (``u_engine3/u_row_mem0/u_read_gate/u_icg/ENA``, +22.1 ps in both the flow's and sign-off's extraction).

Clock tree, by scripts/clock_report.tcl
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final database with the SPEF of the hand-off views (``make views``, then ``make clock-report``), one corner per session:

===================================  =================  =================  =================
clk_pix, final database              SS                 FF                 TT
===================================  =================  =================  =================
insertion min / mean / max (ps)      401 / 462 / 531    269 / 302 / 350    319 / 358 / 409
skew (ps)                            130                81                 90
memory lead on the mean (ps)         -72 to 28          -47 to 22          -56 to 24
port registers from the mean (ps)    -47 to +53         -25 to +45         -33 to +47
worst clock pin slew (ps)            65.6               65.4               64.4
===================================  =================  =================  =================

``clk_reg`` has 52 ps of insertion at TT with 4 ps of skew. The script fails on the clock pin slew at TT, as sign-off does. The tree is run 18's (2,615 clock buffers, 217 clock gates); the clean route moved its figures by 1 or 2 ps.

Checks of our own on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ========================================================================================================================================================================================
script                             result
=================================  ========================================================================================================================================================================================
``scripts/check_floorplan.tcl``    pass: utilization 54.1%, outline 457.92 x 114.48 um, SLVT on 0.7% of 151,470 cells (LVT 134,031, RVT 16,333, SLVT 1,106), 8 chains holding all 24,864 scan flip-flops, pins on their edges, clk_pix mid-west
``scripts/scan_flush.sh``          pass on all 8 chains after the model fix above (first run failed, see above)
``scripts/clock_report.tcl``       fail: clock pin slew 64.4 ps at TT (table above); SS and FF pass
``scripts/xcheck.sh``              pass in CI (the RTL is unchanged since commit 3d9f4d2)
``make views``                     every view written and checked (doc/integration.rst)
=================================  ========================================================================================================================================================================================

What the next pass changes
~~~~~~~~~~~~~~~~~~~~~~~~~~

- drc: the core grid's stacked vias (``add_pdn_connect -grid core -layers {M2 M9}``) take one cut pitch, 0.078 um, for every cut layer, and V8 needs 0.114 um. Connect M2 to M9 in two steps whose V8 array has a pitch of 0.114 um, check the stacks with the grid probe, and run the flow again from the power grid.
- clocks: after the tree, move each leaf buffer that stands more than about 20 um from the centre of its sinks to them, legalize, and repair as now. Engine 3's write queue has leaf buffers 45 to 62 um from their sinks.
- Route time: the route takes 2 h 43 min at 12 threads, and the whole sign-off run 1 h 57 min, so a whole pass from an empty build folder needs two sessions, or a route saved between them.
