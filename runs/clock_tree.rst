Clock tree and repair after the tree
====================================

The clock tree stage (``flow/cts.tcl``) builds both trees with OpenROAD's tree builder on the placement of run 11, with LVT buffers (BUFx8, BUFx12f and BUFx16f, BUFx24 at each root), clusters of up to 16 sinks within 30 um, and clock wires estimated on M5. The repair stage (``flow/cts_repair.tcl``) then reads the SDC again with the tree built, so that port budgets count from the register at the mean arrival, and repairs setup and hold at SS and FF, first in func and then hold in shift. Clock figures come from ``scripts/clock_report.tcl`` (one corner per session, placement parasitics); slack from the stage's own reports.

Runs
----

======  ===========================================================  ==========================================================
run     change                                                        result
======  ===========================================================  ==========================================================
12      stock tree, memory gates ICGx1                                memory clock pins at 154.5 ps slew at TT (limit 60); record in clock_checks.rst
13      memory gates ICGx4, moved up the tree by two buffers          lead on the mean -11 to 83 ps at SS, gate clock pins at 113 ps slew at TT; stopped
14      memory gates ICGx4, hung on the nearest leaf buffer's input   memory clocks late by 31 to 77 ps at SS, 146 ps slew at TT; stopped
15      memory gates ICGx4 on the builder's gate branch               kept; repair with plain buffers: 15,770 hold buffers, func FF hold still -78.5; stopped
16      as 15, hold repair may use the delay cells HB1 to HB4         kept; the database of the global route
======  ===========================================================  ==========================================================

In run 13 the gates hung on long branch nets, whose slew rose with the added load. In run 14 the gate's own delay (about 50 ps at SS for ICGx4) outweighed the one leaf buffer skipped. The tree builder's gate branch (run 15) puts the 217 clock gates on a tree of their own, balanced against the registers' tree with 60 delay buffers, and gives the memories a small lead at FF.

Run 16, clock tree
------------------

===========================================  ===============  ===============  ===============
``clk_pix``                                  SS               FF               TT
===========================================  ===============  ===============  ===============
insertion delay min / mean / max (ps)        423 / 480 / 540  271 / 311 / 347  325 / 371 / 415
skew at the registers (ps)                   117              76               90
memory lead on the register mean (ps)        -42 to 35        -20 to 25        -29 to 28
port registers from the mean (ps)            -28 to +35       -16 to +32       -20 to +32
port register window (ps)                    56               56               56
worst clock pin slew (ps)                    64.8             54.0             55.5
===========================================  ===============  ===============  ===============

``clk_reg`` reaches its 43 registers through 5 buffers with 66 to 67 ps of insertion delay at SS and 1 ps of skew. ``clk_pix`` has 2,565 clock buffers and 217 clock gates for 24,825 register clock pins. The worst clock pin slew belongs to a memory write clock (``u_merger/u_fifo_mem1/u_ram/wclk``) and is under the 60 ps limit at TT by 4.5 ps.

The skew comes from the gated branches. The pipeline gates of engines 2 and 3 sit about 35 ps ahead of the mean at SS and the error-table gates of engine 1 about 60 ps behind it. The memory clocks do not have the lead of about 40 ps at FF that the specification plans, so hold repair covers the memory inputs.

Run 16, repair
--------------

==================================  ==============  ==============  ==============  ==============
after                               func SS setup   func SS hold    func FF hold    shift FF hold
==================================  ==============  ==============  ==============  ==============
tree, before repair                 -160.3          -106.7          -88.3           not run
func repair                         +7.5            -13.6           -44.4 (-3,397)  -44.4 (-3,397)
shift hold repair                   not run         not run         not run         +9.9
==================================  ==============  ==============  ==============  ==============

Figures are worst slack in ps, with total negative slack in parentheses where it is not zero. Hold repair ran with a 10 ps margin. The func repair inserted 8,876 hold cells on 14,147 violating endpoints and stopped with RSZ-0064 (not every endpoint within the margin). The worst was a scan link from ``u_engine2/u_front/contexts[42]_reg`` to ``u_engine1/g_replay[0].u_replay/written[7]_reg/SI``, whose clocks are 110 ps apart at FF. The shift repair added 753 more and met hold in shift at both corners. The setup misses before repair were clock gate enables (``u_lane_gate``, ``u_read_gate``), whose gates take the clock ahead of the registers that drive them. The shift figure at SS setup (-3.5 ps at ``u_regs/reg_rdata[8]_reg/SE``) is a flow artefact: the flow times the free ``scan_en`` into the ``clk_reg`` registers under the crossing bound, and sign-off holds it constant.

With delay cells, hold repair used 8,876 cells where plain buffers needed 15,770 and still left -78.5 ps. The two stages took 24 minutes at 8 threads (tree 5 minutes, func repair 15, shift repair 4). The database after repair has 149,695 cells and 51.7% utilization, counted as the specification defines it (``scripts/check_floorplan.tcl``, which passes it with all 24,864 scan flip-flops in the 8 chains).

Port budgets after the tree
---------------------------

OpenSTA's scenes, which the flow uses to time func and shift together, drop the reference pin of a port delay, so the first repair saw the pixel inputs launched from an ideal clock and 537 ps of false hold at ``u_distributor/beat_data[11]_reg/D``. The stages after the tree therefore load one mode at a time, with both corners, and the repair runs once per mode.

Layout
------

``runs/cts_repair.png`` shows the database after the repair, drawn from its DEF by ``scripts/layout_image.py`` with cells coloured by unit (engines 0 to 3 blue, orange, green and red, merger purple, distributor brown, register block pink, other cells grey). The engines are not in data-flow order: parts of engines 0 and 1 lie in the middle of the strip, and the distributor's registers sit near the centre rather than at the west band (pending row unit_order).
