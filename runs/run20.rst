Run 20: the grid's V8 arrays redrawn by the ECO stage, and a whole sign-off run
==============================================================================

Run 20 takes run 19's routed database (``runs/run19.rst``) through the ECO stage of commit dcc8fa4, fill, the final database and the GDS, and then through a whole sign-off run. The stages from synthesis to the detailed route are run 19's, whose stamps are unchanged. The ECO stage swaps the same threshold voltages as in run 19 and now also draws the power grid's V8 arrays again. Sign-off's drc check passes on the result, so one check stays open: clocks, on the clock pin slew of 7 register clock pins at TT. A detailed-route ECO that moved the far leaf buffers behind those pins was tried first and stopped on a router error.

Grid vias
---------

``flow/pdn.tcl`` stacks the M2 rails and the memories' M4 stripes to the M9 straps with ``add_pdn_connect -cut_pitch {0.078 0.078} -max_columns 2``, and pdngen takes that pitch on every cut layer of the stack. V8 has 0.040 um cuts and a LEF spacing of 0.057 um, so two cuts 0.078 um apart broke the deck's V8.S.1-2 (5,805 markers in the sample of run 19). The ECO stage now finds each two-cut V8 array of VDD and VSS, defines a via with the same cuts 0.114 um apart and the same M9 extent, and puts it in place of the old one at the same centre. Where the strap under the array is narrower than two cuts at that pitch (0.154 um), one cut is drawn. M8 and M9 carry no signal, so no wire moves.

=================================  ============  ===========  ==================
V8 array (width by height, nm)     VDD           VSS          cuts after
=================================  ============  ===========  ==================
600 by 80, core rails              12,436        12,648       2 at 0.114 um
600 by 80, memory stripes          1,056         1,056        2 at 0.114 um
372 and 492 by 80, memory edges    0             88           2 at 0.114 um
122 by 80, memory edge             0             44           1
=================================  ============  ===========  ==================

The stage reports ``eco: 27328 V8 arrays of the grid drawn again in 5 via types``, and ``check_power_grid`` finds every shape of both nets connected afterwards. The swaps of the stage are those of run 19 (71 for hold, 6 for slew), on the same input. The stage took 9 minutes at 8 threads, and fill, the final database and the GDS another 10.

Leaf buffer ECO, stopped
------------------------

Before the via fix, a stage was tried that moved every leaf buffer that drives registers and stands more than 30 um from their centroid to that centroid, held every other cell in place (LOCKED through ``detailed_placement``), removed the wires of the moved buffers' nets, and routed them again with ``global_route -start_incremental`` and ``-end_incremental`` and then ``detailed_route``. It found 19 such buffers (18 in engine 3's write queue, 30 to 67 um away, and one of engine 1's pipeline clock) and placed them 2.2 to 9.4 um from their centroids. The detailed router then ran a whole first pass over the block at 12 threads: 50% of it in 26.5 minutes, at 45.6 GB of memory and 600 violations. It stopped there with::

   [ERROR DRT-1231] Pin u_engine3/u_front/row_first_held\[12\]_reg/SE does not have access point

That flip-flop stands at (349.9, 43.7) um, more than 50 um from every moved buffer, and none of its nets was touched. Run 18's database stopped the same way (``runs/run19.rst``). The stage was dropped from the flow. Removing the wires of the failing pin's net and routing again might pass that pin, but each try costs the first half of a pass, and the rest of the block had not been reached. The fix therefore moves the leaf buffers after the tree, before any routing (below).

Sign-off
--------

``signoff run signoff/snipefly_enc.toml -j 10 --record`` ran on the final database of run 20 and its GDS from 00:10 to 02:20 (2 h 9 min), with the pending list of commit dcc8fa4, while the checks of our own below ran beside it, and it ended with ``SIGNOFF OPEN snipefly_enc (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record``. Its 15 figures equal run 19's, so runs/signoff.csv is unchanged.

==============  ============  ====================================================================================================================
check           result        figure
==============  ============  ====================================================================================================================
drc             pass          258 rules on 111 of the die's 552 windows, 0 judged markers (5,805 in run 19); 56,352 markers in 16 rules that stock blocks also break are not judged
clocks          open          clock pin slew at TT 64.4 ps on 7 of 24,868 register clock pins, worst ``u_engine3/u_write_queue/entries[444]_reg/CLK``, in func and shift
ir              pass          VDD 6.95 mV (0.99%) at ``u_engine1/u_row_mem0/u_ram``, VSS 6.72 mV (0.96%) at ``u_engine2/u_row_mem0/u_ram``, against 3%
routing         pass          909,230 um of signal wire (the figure of run 19)
lvs             pass          7 items
slack           pass          the same as run 19 (table below)
others          pass          lock, design, size, bench (16), structure, coverage, equiv, mutants, gatesim (24), rtl, electrical, parasitics, corners, grid, exceptions, constrained, sdc, crossings, power (148.2 mW), macros, placement, goals
==============  ============  ====================================================================================================================

=====  ======  =========  ========
mode   corner  setup      hold
=====  ======  =========  ========
func   SS      +22.1      +11.4
func   FF      +323.6     +3.8
func   TT      +230.3     +8.6
=====  ======  =========  ========

Slack is in ps on sign-off's extraction. Shift has the same hold figures and +866.4 ps of setup at SS, as in run 19.

Checks of our own
~~~~~~~~~~~~~~~~~

=================================  ====================================================================================================
script                             result on the final database of run 20
=================================  ====================================================================================================
``scripts/check_floorplan.tcl``    pass: utilization 54.1%, SLVT on 0.7% of 151,470 cells, 8 chains holding all 24,864 scan flip-flops
``scripts/scan_flush.sh``          pass on all 8 chains, 0 mismatched and 0 unknown bits, shift 243 s
``scripts/clock_report.tcl``       fail: clock pin slew 64.4 ps at TT; skew 130, 81 and 90 ps at SS, FF and TT, memory lead -47 to 22 ps at FF
``make views``                     every view written; worst slack of the FF view +328.1 ps setup, +3.1 ps hold
=================================  ====================================================================================================

The layout picture of run 19 (runs/route.png) stands for run 20, whose signal wires are the same.

Next pass
---------

A next pass runs the flow again from the power grid with two changes. The V8 arrays are drawn at 0.114 um in ``flow/pdn.tcl`` right after pdngen, with the code of the ECO stage, which then swaps threshold voltages only again. After the tree, every leaf buffer that drives registers and stands more than 20 um from their centroid moves to it before legalization. The placement of the next pass reports the same slack as run 18's, and 46 buffers moved after its tree. With placement parasitics at TT the worst clock pin slew after the tree fell from 88.0 ps (run 18's tree on run 18's placement) to 64.8 ps (``scripts/clock_report.tcl`` on both tree databases). The worst pin is now ``u_engine1/u_stats/k_21[1]_reg/CLK``, one register on a branch net that also drives 8 leaf buffers. The routed figure is not known yet. Run 18's tree read 88.0 ps with placement parasitics and 64.4 ps on the routed extraction of run 19, at different pins. A trial of the specification's M6 trunk is described in ``runs/clock_trunk_trial.rst``.
