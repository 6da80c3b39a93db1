Run 21: leaf clock buffers moved after the tree, V8 drawn in the grid stage, and a whole sign-off run
=====================================================================================================

Run 21 runs the flow again from the power grid on run 18's scan-inserted netlist and floorplan (same stamps), with the two changes that run 20 called for (``runs/run20.rst``, next pass). ``flow/pdn.tcl`` draws the grid's two-cut V8 arrays again at a cut pitch of 0.114 um right after pdngen, with the code that run 20's ECO stage used, and the ECO stage swaps threshold voltages only again. ``flow/cts.tcl`` moves every leaf clock buffer that drives registers and stands more than 20 um from their centroid to that centroid before legalization. The result was routed clean, taken to GDS and through a whole sign-off run.

Stages
------

All stages ran at 8 threads, the detailed route at 12, on the build of commit 537ff07 (flow) merged into main as 04fcc19.

================  ===========  ===================================================================================
stage             time         result
================  ===========  ===================================================================================
pdn               3 min        ``pdn: 27328 V8 arrays of the grid drawn again in 5 via types``
global placement  5 min        as run 18
placement         12 min       func SS setup +10.3 ps, FF hold -13.5 ps before the tree (run 18's figures)
tree              3 min        46 leaf buffers moved to their registers
tree repair       20 min       SS setup -37.3 to -9.9 ps, SS hold -139.4 to -45.0 ps; 8,366 hold buffers
global route      29 min       SS setup -155.5 ps before repair, -6.1 ps after; SS hold +14.4 ps, FF hold +10.0 ps
detailed route    2 h 38 min   7 passes: 38,064, 3,833, 2,116, 42, 2, 2, 0 violations; peak 47.7 GB; 0 antenna violations
ECO               5 min        119 Vt swaps for hold, 4 for slew
final and GDS     5 min        the GDS passes ``scripts/check_stream.py``
================  ===========  ===================================================================================

Slack of the stages is in ps on the flow's own estimates (placement parasitics up to the tree repair, global route parasitics after), func mode. The first pass of the detailed route ran beside a CI run on the same machine. The routed wire is 908,915 um: M2 203,938, M3 357,595, M4 227,689, M5 61,943, M6 56,646, M7 1,101 um.

The ECO stage read func at SS and FF with the routed SPEF. Before its swaps SS hold was -5.2 ps and FF hold -0.7 ps, after them +10.4 and +3.7 ps, with SS setup +24.6 ps.

Clock tree
----------

``scripts/clock_report.tcl``, one corner per session, with the SPEF that ``make views`` writes from the final database:

=====================================  ==================  ==================  ==================
clk_pix                                SS                  FF                  TT
=====================================  ==================  ==================  ==================
insertion min / mean / max (ps)        399 / 461 / 529     268 / 301 / 351     318 / 357 / 409
skew (ps)                              130                 83                  92
memory lead on the register mean (ps)  -72 to 30           -47 to 24           -56 to 26
worst clock pin slew (ps)              65.2                57.5                59.3 (limit 60)
=====================================  ==================  ==================  ==================

The worst clock pin is ``u_engine1/u_stats/k_21[1]_reg/CLK`` at every corner, on a branch net that also drives 8 leaf buffers. Runs 19 and 20 had 64.4 ps at TT on engine 3's write queue, behind leaf buffers 45 to 68 um from their registers; those were among the 46 that moved. ``clk_reg`` has 4 ps of skew and 16.7 ps of slew at TT.

Sign-off
--------

``signoff run signoff/snipefly_enc.toml -j 10 --record`` ran on the final database of run 21 and its GDS from 05:57 to 07:31 (1 h 34 min, 14.5 GB peak), with the pending list of commit ac7e4c2 (no clocks row), and ended with ``SIGNOFF PASS snipefly_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. It wrote its 15 figures to runs/signoff.csv.

==============  ============  ====================================================================================================================
check           result        figure
==============  ============  ====================================================================================================================
clocks          pass          clock pin slew at TT 59.3 ps against 60 at ``u_engine1/u_stats/k_21[1]_reg/CLK``, 0 of 24,868 pins over (runs 19 and 20: 64.4 ps on 7 pins); port registers at most 55.0 ps from the mean at SS (``u_distributor/beat_data[61]_reg``), 48.8 at TT, 47.0 at FF, against 55.6
drc             pass          258 rules on 111 of the die's 552 windows, 0 judged markers; 56,136 markers in 16 rules that stock blocks also break are not judged
ir              pass          VDD 6.95 mV (0.99%) at ``u_engine1/u_row_mem0/u_ram``, VSS 6.72 mV (0.96%) at ``u_engine2/u_row_mem0/u_ram``, against 3%
routing         pass          908,916 um of signal wire; 0 opens of 152,853 signal nets, 0 shorts, 0 router markers, nothing above M7
lvs             pass          7 items; 0 opens of 152,855 nets, 0 shorts, every port labelled
electrical      pass          worst slew 307.6 ps against 320 (``u_engine1/u_write_queue/_4324_/A`` at SS), worst load 17.2 fF against 23.0
power           pass          148.2 mW on the workload at TT
slack           pass          every mode and corner met (table below)
others          pass          lock, design, size, bench (16), structure, coverage, equiv, mutants, gatesim (24), rtl, placement, crossings, grid, macros, parasitics, corners, exceptions, constrained, sdc, goals
==============  ============  ====================================================================================================================

=====  ======  =========  ========
mode   corner  setup      hold
=====  ======  =========  ========
func   SS      +24.6      +9.5
func   TT      +231.5     +5.6
func   FF      +328.3     +3.8
shift  SS      +871.8     +9.5
shift  TT      +945.6     +5.6
shift  FF      +986.9     +3.8
=====  ======  =========  ========

Slack is in ps on sign-off's extraction. The worst setup path at SS runs from ``u_engine2/u_stats/mapped_21[8]_reg`` to ``u_engine2/u_packets/high_offset_22[4]_reg``; the worst hold at every corner is the pixel input ``pix_row_start`` to ``u_distributor/beat_row_reg``. Two margins are thin: the clock pin slew (0.7 ps under its limit) and the port register spread at SS (0.6 ps under its window). Against run 20, setup at SS gained 2.5 ps and hold at SS lost 1.9 ps; the cell area fell by 2.4 um2 and the wire by 318 um.

Checks of our own
~~~~~~~~~~~~~~~~~

=================================  ====================================================================================================
script                             result on the final database of run 21
=================================  ====================================================================================================
``scripts/check_floorplan.tcl``    pass: utilization 54.0%, SLVT on 0.9% of 151,441 cells (LVT 133,799, RVT 16,341, SLVT 1,301), 8 chains holding all 24,864 scan flip-flops
``scripts/scan_flush.sh``          pass on all 8 chains, 0 mismatched and 0 unknown bits, shift 225 s
``scripts/clock_report.tcl``       pass: clock pin slew 59.3 ps at TT (table above)
``make views``                     every view written, one corner per session; worst slack of the views (flow SPEF) setup +24.6, +240.2 and +332.3 ps, hold +6.4, +7.2 and +2.5 ps at SS, TT and FF
=================================  ====================================================================================================

runs/route.png is the routed layout of run 21 (``scripts/routed_image.py`` on its GDS).
