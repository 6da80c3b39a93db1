Clock study of run 24: hold cells, gated-branch skew and memory lead
====================================================================

Run 24's signed-off trunk tree has 94 to 108 ps of skew, memory clocks that lead the register mean by more than the plan's 40 ps at FF, and more hold cells than run 21's builder tree. This study traces the three figures to their causes on run 24's databases and changes the tree stage (``flow/cts_trunk.tcl``) where the causes lie in it. Arrivals on the final database are read one corner per session with the views' SPEF, as ``scripts/clock_report.tcl`` reads them, and a register's latency is the mean of its early and late arrival, so the derates cancel. Arrivals at the tree stage are those that its balance reads, with placement parasitics and both corners loaded (late arrival at SS, early arrival at FF, each with its derate).

Hold cells
----------

The final database has 13,355 cells named ``hold<N>`` (HB4xp67 delay cells but two buffers). The repair logs count 9,535 insertions in func and 187 in shift at the tree repair and 459 at the global route repair; the difference from the cell count was not traced. Every hold cell is attributed to the pins its output reaches, through other hold cells, and from there to the launching register: by the scan chain's driver for a scan input, by the worst hold path at FF for other pins.

=====================================================  ======  ==========================================
launch to capture (pin reached)                        cells   capture minus launch latency at FF (ps)
=====================================================  ======  ==========================================
scan input, between two gates                          9,095   median +0.2, 10% to 90% -7.1 to +9.7
scan input, ungated to gated                           1,112   median -1.5, -14.7 to +12.6
scan input, gated to ungated                           1,055   median +3.7, -8.5 to +17.8
scan input, under one gate                             789     median +2.2, -1.6 to +8.8
scan input, ungated to ungated                         473     median +2.6, -0.8 to +8.3
functional, under one gate (within an engine)          255     median +3.9, -0.5 to +22.3
functional, between two gates                          174     median +2.2, -19.7 to +21.3
port paths                                             140
functional, ungated to gated                           123     median +47.5, -4.9 to +57.8
functional, ungated to ungated                         89      median +7.1, -3.2 to +14.5
functional, gated to ungated                           24      median +16.1, +12.3 to +21.0
clk_reg and clock gate enables                         18
memory inputs (reached through logic)                  8
total                                                  13,355
=====================================================  ======  ==========================================

Nine in ten hold cells (12,524) sit on scan inputs (``SI``), where the chain's previous flip-flop drives the pin through no logic. A chain hop between two clock groups needs a hold cell in 96% of cases (9,013 of the 9,430 hops from one gate to another in the chain files), a hop inside one group in 9% (788 of 8,298). The launch and capture clocks of these hops are not apart: the median skew is 0.1 ps at FF, and 90% of them lie within -7 to +9 ps. What they lack is a common clock path. Hops inside a group part below the gate, and the tree's early and late derates (0.95 and 1.05) cancel on everything above it. Hops between groups part at a tap or on the trunk, so the derates act on most of the 333 ps of FF insertion, some 30 ps against a clock-to-Q of about 40 ps. The worst hold path into ``u_engine2/u_front/u_blend/u_divider/g_stage[1].remainder[9]_reg/SI`` shows it: the launch clock arrives at 306.8 ps (early), the capture clock at 355.7 ps (late), the common path to ``clk_pix_branch_2_1`` gives back 23.3 ps, and 8 ps of uncertainty and 5.7 ps of hold time remain against a clock-to-QN of 32 ps, so the 50 ps hold cell turns -7 ps into +43.2 ps. The one group where skew does count is functional: 101 of the 123 hold cells from ungated to gated registers feed the late leaves of engine 1's pipeline gate (next section), whose clocks arrive about 48 ps after their launch clocks. No hold cell sits in front of a memory pin, and only 8 reach one through logic: the lead covers the memory inputs (below).

The hold cell count is set by scan stitching across clock groups, not by the tree's skew. The tree stage cannot remove it. Ordering each chain by the gate above its flip-flops would turn about 9,000 hops into hops inside a group.

Skew of the gated branches
--------------------------

=========================================  ==============  ==============  ==============
clk_pix registers (24,825)                 tree SS late    final SS        final FF
=========================================  ==============  ==============  ==============
skew (ps)                                  125.9           108.4           94.1
group means apart (185 groups, ps)         25.8            57.6            30.1
widest group (ps)                          125.9           108.4           94.1
=========================================  ==============  ==============  ==============

The tree column is run 24's ``build/flow/cts.odb`` with placement parasitics, the final columns its final database (TT was not read, ``scripts/clock_report.tcl`` gives 98 ps there). FF arrivals at the tree stage are left out: read in a new session on a saved tree database, the early arrival gave a mean insertion of 191 ps, against 372 ps inside the tree stage on the same trial tree, and the cause was not found. Both ends of the skew lie in one group, engine 1's pipeline gate (564 registers):

==========================================================  =====  ===========  ===========
registers                                                   count  tree SS      final FF
==========================================================  =====  ===========  ===========
seven leaves on ``clkbuf_2_2_0_u_engine1/pipeline_clk``     110    +46 to +58   +43 to +53
the register on the same branch buffer                      1      -68          -41
==========================================================  =====  ===========  ===========

Figures are ps from the register mean.

The branch buffer drives seven leaf buffers and one register. The tree stage moves every clock buffer more than 20 um from the centre of its sinks to that centre, and counts only register and gate clock pins as sinks, so this buffer was centred on its one register at (198, 100) um. Its seven leaves lie at x = 220 to 234 um and y = 24 to 47 um, 55 to 75 um away, so the 110 registers under them arrive 43 to 53 ps after the register mean at FF, and the register next to the buffer 41 ps before it. The placement estimate saw the late leaves at SS (its late arrival) but not at FF. Without this buffer's registers the final database's skew would be 75 ps at SS and 52 ps at FF.

The rest of the spread has three causes. First, the balance sets each group's mean at SS only, with BUFx2 chains, and the chains and the deep subtrees of the large gates do not scale alike from SS to FF. Balanced to 25.8 ps at SS, the group means of the final database stand 30 ps apart at FF, with the large gates early (engine 3's pipeline gate -16 ps and front pipeline -13 ps) and small gates late (engine 0's write queue entries +12 to +14 ps). Second, the balance moves group means only. Inside the large gates' subtrees and tap 0's and tap 7's register trees the registers spread over 32 to 43 ps at FF on the final database (engine 1's pipeline gate aside). Third, the placement estimate takes M5's resistance for every clock wire. Against the register mean, a group's routed mean moved by -29 to +19 ps at SS (77 of 185 groups by more than 10 ps) and by -17 to +22 ps at FF (36 groups), so the routed group means part by 57.6 ps at SS: engine 2's and engine 0's write queue entries (76 registers each) 21 to 26 ps late, and engine 3's front pipeline 31 ps early. A balance on placement parasitics cannot know these shifts.

The 95% target is not a cause here. It fell on engine 3's front pipeline, the latest large group, and every other group was delayed up to it. The whole-buffer steps (23 ps at SS) leave the groups within about 15 ps of the target after three rounds.

Memory lead
-----------

=========================================  ======================  ======================
memory clocks (40)                          SS                      FF
=========================================  ======================  ======================
lead on the register mean, final            54 to 100 ps            42 to 66 ps
lead at the tree stage (derate removed)     58 to 79 ps             not read
=========================================  ======================  ======================

Routing moved each memory's SS lead by -9 to +21 ps (mean +7.5 ps) against the tree stage's estimate. Of the 2,112 timed memory input pins none has a hold cell in front of it, and the least hold slack at FF is 14.6 ps (``u_merger/u_fifo_mem0`` write data). Each pin's slack less its memory's lead gives the lead that pin needs: at most 36.5 ps at FF, 25 ps for 95% of the pins, and 46.5 ps with the repair's 10 ps margin. The mask pins need none, since their paths are long. On the other side, the memory inputs keep at least 113 ps of setup at SS, so setup would allow 184 ps of lead at SS. The tighter limit is the enable of the memory read gates: ``u_engine2/u_row_mem0/u_read_gate`` has 68.6 ps of setup at SS at a lead of 58 ps, so about 127 ps of lead at SS (about 98 ps at FF, since the FF lead is 0.66 to 0.79 of the SS lead). The memory clocks therefore need 37 to 47 ps of lead at FF, and every lead up to about 98 ps at FF keeps setup. Run 24's leads lie in that range but spread over 24 ps at FF, because the script sets them at SS in steps of one BUFx2 (23 ps at SS, about 11 ps at FF) and routing moves them by up to 30 ps against one another.

Tree stage changes
------------------

The changed stage is in ``/var/cache/snipefly/clock_study/cts_trunk.tcl``, with the diff beside it as ``cts_trunk.diff``. ``flow/`` is unchanged.

#. Every clock buffer of the tree below the taps and gates, not only leaf buffers, is moved to the centre of its loads when it lies more than 20 um from it, leaves first and then the buffers above them. Loads include buffers, so a branch buffer is no longer centred on a single register. The roots below gates and taps stay where the builder put them, next to their gate.
#. The balance sets each group at SS and FF together. A target is taken at each corner (95% of the registers, as before), and each group gets the mean of the two corners' buffer counts, so FF is no longer left to however the chains and subtrees scale.
#. After the group balance, leaf clusters below the target get BUFx2 chains at their leaf buffer, and a register hanging on a branch buffer among other buffers gets one at its own clock pin. This reaches the spread inside the large gates' subtrees, which the group mean hides.
#. The memory gates are set against the FF register mean with the early arrivals, to the plan's 40 ps before it, in steps of about 11 ps instead of 23 ps. The inputs need at most 37 ps, and routing moves a lead by about -7 to +15 ps at FF (run 24's SS shift scaled by 0.71), so hold repair may still add a few cells at the memory inputs.
#. The stage prints skew and group spread at both corners before and after the balance, and the memory leads.

The changes rely on no instance name of run 24 beyond the patterns the script already uses (``clk_pix_*`` for the trunk cells, ``ICGx1`` gates, ``u_ram`` memories), so they carry over to a new placement. ``flow/cts_repair.tcl`` is not changed: its hold repair is not what sets the hold cell count.

Trial on run 24's placement
---------------------------

The changed stage ran on run 24's placed database (``build/flow/place.odb``, linked into a scratch folder) at 4 threads, with the memory lead then at 30 ps, from 09:49 to 10:04. It moved 58 clock buffers (run 24: 44 leaf buffers), inserted 488 delay buffers at groups and leaf clusters and 131 at the memory gates (619 in all, run 24: 470), and legalized with at most 10.7 um of displacement. Figures are read at the end of the stage, after legalization, on placement parasitics (SS late and FF early, with derates). The SS column of run 24 is its ``cts.odb`` read the same way in a new session, which gives the same SS figures as the stage itself (the trial's tree reads 56.3 ps both ways after legalization).

=========================================  ==============  ==============
placement parasitics                       run 24 tree     changed tree
=========================================  ==============  ==============
skew at SS (ps)                            125.9           56.3
group means apart at SS (ps)               25.8            35.6
widest group at SS (ps)                    125.9           46.5
skew at FF (ps)                            not read        31.3
group means apart at FF (ps)               not read        12.6
memory lead at SS (ps, late)               61 to 83        51 to 84
memory lead at FF (ps, early)              not read        31 to 41
=========================================  ==============  ==============

The SS skew falls by about 70 ps, most of it from re-centring engine 1's branch buffer. The group means part by 12.6 ps at FF but by 35.6 ps at SS, 10 ps more than run 24's SS-only balance (27.6 ps before legalization), so the two-corner count trades SS spread for FF spread. The widest group is now engine 3's front pipeline (46.5 ps at SS). The memory leads at SS spread as widely as before, since the lead is now set at FF.

Not run
-------

- TT arrivals on the final database were not read in this study.
- No repair, route or sign-off ran on the changed tree. Its effect on hold cells and on the routed skew is unknown.
- The trial ran with a memory lead of 30 ps. The 40 ps of the proposed script was not run.
- The FF early arrivals read in a new session on a saved tree database (191 ps mean insertion on both run 24's and the trial's tree) disagree with those read inside the tree stage (372 ps); the tree-stage FF figures of the trial come from inside the stage.
- The scan chain order by clock group, which would remove most hold cells, is not in this change (``flow/scan.tcl`` and ``flow/scan_chains.tcl`` were not read).
- The gap between 13,355 hold cells on the final database and 10,181 insertions in the repair logs was not traced.
