Clock trunk trial
=================

The specification's clock plan brings ``clk_pix`` from the middle of the west edge along an M6 trunk to a balanced tree, with the memory clock pins on an early branch that leads the registers by about 40 ps at FF. The flow's tree stage (``flow/cts.tcl``) builds one tree with OpenROAD's tree builder instead. A trial stage built the plan's tree on run 18's placed database, to be compared with the flow's tree on the same input. The trial script is not part of the flow yet, and the trial went no further than the tree: no repair, route or sign-off ran on it.

Trial tree
----------

Four BUFx24 carry the clock from the pin along y = 57.2 um (x = 2, 76, 153 and 229 um), and two branch levels end in eight tap buffers, one in the middle of each eighth of the strip. Each tap has a buffer of its own for the memory clock gates of its eighth, which is the early branch, and one beside each of the 8 clock gates that drive more than 500 registers, so that their deep subtrees start early. These cells are placed by the script and set FIRM. ``clock_tree_synthesis -clk_nets`` then builds the subtrees on the 8 tap nets, the 177 other gated nets and ``clk_reg``, with the flow's buffers and clustering. Leaf buffers more than 20 um from their sinks' centre move to it. The tree builder does not balance subtrees below ``-clk_nets`` roots (CTS-0179, no delay buffer inserted), so the script balances them itself: it groups the registers by the gate or tap above them and puts BUFx2 chains ahead of early groups, up to the SS arrival that 95% of the registers reach, and holds each memory gate 70 ps ahead of the register mean. This takes three rounds of measuring.

Three tool limits shaped the script. The tree builder skips nets whose driver ``insert_buffer`` made (CTS-0105), so those cells are given netlist names first. ``-clk_nets`` takes a plain string, not a Tcl list (CTS-0056). The builder also moved the clock gates of engine 2's and engine 3's front pipelines by 41 to 55 um in both the flow's stage and the trial, with nothing in its log.

Results
-------

Both trees were built from one copy of run 18's placed database, the flow's with ``flow/cts.tcl`` unchanged (baseline) and the trial's in its sixth version (trial run 6). Figures come from ``scripts/clock_report.tcl``, one corner per session, with placement parasitics.

=====================================  ====================  ====================
clk_pix                                baseline              trial run 6
=====================================  ====================  ====================
insertion SS, min / mean / max (ps)    428 / 496 / 564       522 / 585 / 635
insertion FF (ps)                      290 / 322 / 377       360 / 402 / 459
insertion TT (ps)                      338 / 384 / 441       420 / 470 / 523
skew SS / FF / TT (ps)                 136 / 87 / 103        113 / 99 / 103
memory lead on the mean, SS (ps)       -75 to 15             55 to 76
memory lead on the mean, FF (ps)       -50 to 10             33 to 48
port registers from the mean, SS (ps)  -51 to +60 (fails)    -11 to +16
worst clock pin slew at TT (ps)        88.0 (fails)          44.2
clock buffers                          2,615                 3,041
leaf buffers over 20 um from sinks     51                    0
stage time at 4 threads (min)          5                     13
=====================================  ====================  ====================

The trial's 3,041 buffers hold 26 of the trunk, taps and side branches and 470 delay buffers. ``clk_reg`` is the same in both (5 buffers, 3 ps of skew). The port register window is 56 ps, and the flow's tree misses it only with placement parasitics (run 19 passes sign-off's clocks check on it after the route).

Slack before repair, func, placement parasitics (trial run 3, an earlier version with two side buffers left 42 to 55 um from their gates):

==========================  =====================  =====================
ps (TNS)                    baseline               trial run 3
==========================  =====================  =====================
setup SS                    -52.3 (-2,322)         -102.9 (-11,595)
hold SS                     -138.9 (-112,106)      -86.8 (-22,804)
hold FF                     -100.2 (-156,020)      -99.1 (-50,135)
hold FF, memory inputs      -88.8                  +0.2
==========================  =====================  =====================

The early branch works for the memories' hold, and hold TNS falls to between a fifth (SS) and a third (FF). The cost is setup at the memories' own read and write gates. Their ICG is clocked 70 ps early at SS while its enable comes from registers that now arrive 81 ps later on average, and ``u_engine1/u_row_mem0/u_read_gate/u_icg/ENA`` has -102.9 ps against -2 ps. The plan expects the write path to pay for the lead, but the gate enables pay first.

M6 for the trunk
----------------

The global router was run on the trunk and branch nets alone. With the flow's clock layers (M4 to M7) the trunk ran on M4 (230 um of M4 on one trunk net). A non-default rule with only an M6 layer rule gave the same, since ``create_ndr`` fills in every layer and a rule sets width and spacing, not the layer. This OpenROAD has no layer range per net, and ``set_routing_layers -clock M6-M6`` stops with ODB-0137. ``set_routing_layers -clock M6-M7`` for the trunk nets alone put every horizontal run on M6 with short M7 jogs, but a later global route in the same session routes those nets again under the range then in force. The detailed route of such a trunk was not run to its end (stopped at 90% of its first pass, at 10 GB).

Open
----

- The memory gates' enables lose about 100 ps of setup at SS to the lead.
- Insertion grows by 89 ps at SS from the trunk's depth and the padding to the latest group.
- The trunk keeps M6 only if its nets are routed last under an M6 range, or their guides are put back after the global route. Neither is in the flow.
- Balancing is done at SS only, and FF skew is 99 ps against 87.
- Placement parasitics take M5's resistance for every clock wire (19.3 ohm/um, where M6 has 11.9), so the trunk's delay and slew are overstated.
