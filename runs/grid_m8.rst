Grid on M8 and M9, a feed at the edges, and scan_en timed in shift
==================================================================

A trial of the grid and constraint changes for the next layout, on a trial build of the RTL as it stood (``make global_route FLOW_DIR=build/trial``). Its floorplan was copied to a folder of its own and taken through the grid, placement and tree stages there at 4 threads. Two faults of the signed-off layout are mended here.

Grid
----

The grid of run 28 had no M8 strap, and sign-off took its static drop with every M9 strap fed along its whole length. Only the pad layer lies above M9, so the chip can meet the block's grid only at its edges. Fed at the north and south ends of its 0.6 um M9 straps alone, that grid drops 7.7% on OpenROAD's analysis, as the specification's estimate of 52 mV foretold.

The M9 straps are now 1.98 um wide and 6 um apart for each net, the widest that the rule of a whole strap of each net over every memory (6 + 1.98 < 8.36 um) and the 1 um spacing of wide M9 allow. M8 straps of 0.3 um run east-west, 5.4 um apart for each net. pdngen builds no rail stack through an M8 strap of the rail's own net: an M8 strap centred on a VDD rail stopped it with PDN-0179, reported on the VDD rails under the strap::

   [WARNING PDN-0178] Remaining channel (0.0000, 0.5310) - (457.9200, 1.6290) on M2 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

flow/pdn.tcl therefore draws the M8 straps after pdngen. Each lies on a rail of its own net, so that rail's stacks pass through it, and keeps 0.1 um from every M8 pad of the other net, on the rails 0.27 um away and on the memory stripes alike. Each is joined to every M9 strap of its net by a V8 array of 2 by 17 cuts at 0.114 um, in place of the stack's own two cuts there. On the trial floorplan::

   pdn: 30981 V8 arrays of the grid drawn again in 24 via types
   pdn: 21 VDD and 21 VSS M8 straps, 3192 V8 joints to M9
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

A script of this trial (not kept in the repository) read the grid back: every memory has all 44 of its VDD and all 44 of its VSS stripes stacked, the nearest M8 shape of the other net lies 0.1 um from each strap, no pad of the strap's own net sticks out from under a strap, and the closest V8 cuts of an array are 0.074 um apart (0.114 um pitch). pdngen warns (PDN-0110) at 44 stripes where a VDD strap overlaps the edge of a memory by 0.064 um, too little for a via; that memory's whole strap stacks all 44. The placement stage's check_power_grid passes on both nets with the first version of these straps (1.6 um M9 straps, 6.72 um apart), which the placement below was built on.

Drop
----

Static drop from OpenROAD's analyze_power_grid at TT on the trial's legal placement (build/trial/place.odb), with each grid rebuilt by flow/pdn.tcl in the session. Each instance's power is report_power's at the default activity, the logic's scaled so that the block takes run 28's 147.6 mW with the memories at the Memory power figures (5.6, 4.4 and 3.2 mW, 92.8 mW in all). M8 and M9 are read at 0.4 ohm per square. "Edges" feeds each strap at its two ends, "whole length" every 2 um along it.

==========================================  ============  ============  ====================================
grid                                        VDD           VSS           feed
==========================================  ============  ============  ====================================
run 28's grid (0.6 um M9, 6.72 um, no M8)   1.61%         2.41%         whole length
run 28's grid                               7.71%         7.64%         edges
1.6 um M9 at 6.72 um, M8 at 5.4 um          1.63%         not read      whole length
1.6 um M9 at 6.72 um, M8 at 5.4 um          3.73%         4.12%         edges
1.98 um M9 at 6 um, M8 at 5.4 um (chosen)   2.76%         2.93%         edges
1.98 um M9 at 6 um, M8 at 2.7 um            2.70%         2.86%         edges
1.98 um M9 at 6 um from x = 2.46 um         2.89%         3.07%         edges
==========================================  ============  ============  ====================================

The chosen grid reads 19.3 mV on VDD, at a cell of engine 1's packer (188.2, 62.6 um), and 20.5 mV on VSS, at ``axis_tdata[67]`` on the east edge, with 14.4 and 18.4 mV at the worst memory supply pins. The limit at TT is 21 mV, so the margin is under 1 mV. The specification's estimate from the geometry gives 8.0 mV in the logic band and 16.3 mV at a memory pin. This analysis reads run 28's grid fed along its whole length at 1.61% and 2.41%, where sign-off read 0.99% and 1.00% on the routed layout with the workload's power, so its default activity places the power harsher than the workload does. Halving the M8 pitch gained 0.4 to 0.5 mV. Moving the M9 pattern to be symmetric about the middle lost 0.9 mV, since it moved the straps against the hot spots of this placement.

Scan enable
-----------

constraints/shift.sdc held ``scan_en`` at 1, so no path from it was timed in sign-off. It now has an input delay of 5 ns (at most) and 0 (at least) on each clock, and the launch from the other clock is held to the shift period by ``set_max_delay -through``. The flow's own shift timing no longer overrides ``scan_en``, and the hold repair of the shift mode after the tree now covers it.

On the trial placement ``repair_design`` had strung the 25,081 scan and test enables into one chain of about 50 buffers, 4.7 ns at SS, which left 188 ps of setup against the 5 ns budget. The placement stage now builds a tree for it by position before ``repair_design``: 512 groups of up to 64 loads, each under a BUFx4f at its centre, and 8 BUFx12f above them.

===========================================  ===================  ==================
scan_en, shift mode, placement (ideal clock)  trial (chain)       tree
===========================================  ===================  ==================
port to farthest scan enable, SS              4,712 ps             729 ps
setup, SS                                     +188.1 ps            +4,161.3 ps
setup at a clock gate, SS                     not read             +4,187.9 ps
setup, ``clk_reg`` registers, SS              +4,531.2 ps          +4,563.5 ps
hold, FF                                      not read             +137.3 ps
hold at a clock gate, FF                      not read             +158.8 ps
===========================================  ===================  ==================

After the tree stage (propagated clocks, placement parasitics, before the repair that follows the tree), ``scan_en`` has +3,981 ps of setup at SS (from ``clk_pix`` to the ``clk_reg`` registers under the shift-period bound; +3,994 ps at a ``clk_pix`` clock gate, +4,555 ps at the ``clk_reg`` registers) and +73.1 ps of hold at FF (``u_engine0/u_front/u_neighbours/north_4[0]_reg/SE``; +166.5 ps at a clock gate, +157.6 ps at the ``clk_reg`` registers). The hold repair of the shift mode after the tree, which works to a 10 ps margin, has nothing to do on these paths, so the global route's repair, which reads the functional mode alone, was left as it is.

The Liberty model now frees ``scan_en`` (flow/views.tcl), and flow/views_checks.tcl wants its setup and hold arcs. A model written at SS from the placement in the views' way has both; one written with ``scan_en`` held at 0, as before, fails the check::

   views: build/h25/model_test_ss.lib gives scan_en setup_rising and hold_rising arcs
   Error: ... views: build/h25/model_held_ss.lib gives scan_en no setup_rising arc

Sign-off's early checks (``signoff run ... --early``) on the placement, from a scratch configuration with the project's limits and both modes, pass the sdc, constrained and exceptions checks for ``scan_en`` once a ``[[timing.port]]`` entry gives its budget in the shift mode::

   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed

Without that entry the sdc check fails (``scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 5] ns as written at SS)``), so the block configuration needs it. Both ``set_max_delay -through`` lines have their reasons and match paths. The one exception that matched no path, ``set_max_delay`` from ``rst_reg_n`` and ``test_mode`` to ``reg_ack`` and ``reg_rdata``, belongs to the gated register port outputs of the mended RTL, which the trial's netlist (the RTL of commit b66fd9f) does not have.

Floorplan check
---------------

scripts/check_floorplan.tcl now wants the supply's long wires on M1 and M2 (rails) and M8 and M9 (straps) and on no other layer, with M8 running east-west and M9 north-south. The trial's own placement, with run 28's grid, fails, and the placement with M8 straps passes::

   $ DATABASE=build/trial/place.odb EARLY=1 openroad -exit scripts/check_floorplan.tcl
   FAIL supply wires on M1 (1744), M2 (1744), M9 (137), rails on M1 and M2 and straps on M8 and M9 wanted
   check_floorplan: 1 faults in build/trial/place.odb
   (exit status 1)

   $ DATABASE=build/h25/flow/place.odb EARLY=1 openroad -exit scripts/check_floorplan.tcl
   ok   signals to M7, supply rails on M1 and M2, straps on M8 (42) and M9 (136)
   check_floorplan: pass, build/h25/flow/place.odb

Not done
--------

- Nothing was routed, so neither the router's checker nor the kit's deck has read the M8 straps and V8 arrays, and sign-off has not measured the drop with the new feed.
- The drop was analyzed on a placement with power at the default activity, not on the workload's power.
- The tree stage's repair (``make cts_repair``) and the global route were stopped or not run in this trial, so the ``scan_en`` slacks are those of the tree before repair, on placement parasitics. ``make views`` was not run, so the written shift constraints with the ``scan_en`` budget were not checked against the final database.
- The placement and tree of this trial carry the first version of the grid (1.6 um M9 straps, 6.72 um apart); the chosen grid was built and checked on the floorplan and analysed on the trial's placement only.
