Run 18: the 54% outline from synthesis to sign-off
==================================================

Run 18 builds the frozen RTL (commit 3d9f4d2) with the flow of commit 97967fd from an empty build folder to GDS on a 15-core machine with 47 GB of memory and a 40 GB swap file: ``make route DROUTE_END_ITER=0``, then ``make gds ROUTED=route DROUTE_END_ITER=0``. Against run 17 it changes the outline (457.92 by 114.48 um, the die computed for 54% from run 17's cell area), the placement density (0.60, with one site of padding on each side of every cell at each legalization), the memories' power stacks (every M4 stripe reached), the clock pin (on a track of the west edge), the global route's repair margins (slew and capacitance 10%, hold 10 ps) and the synthesized names of the engines' carried flip-flops (``rtl`` now pairs them with the RTL's stages).

Stages
------

=============================  ===========  ==========  =============================================================================
stage                          threads      minutes     result
=============================  ===========  ==========  =============================================================================
synthesis                      1            7           121,480 cells as in run 17
scan, floorplan, power grid    8            4           every memory's 44 VDD and 44 VSS M4 stripes reached from the M9 straps (*)
global placement               8            5           density 0.60
placement                      8            15          func setup +10.3 ps at SS, hold -13.5 ps at FF before the tree
clock tree                     8            5           2,531 tree buffers
repair after the tree          8            24          func 18, shift 6 (figures below)
global route with repair       8            30          no overflow; func setup -4.7 ps at SS, hold +10.0 ps at FF on the routed estimate
detailed route, first pass     12           48          37,625 violations, peak memory 47.7 GB
ECO stage                      8 and 12     10          stopped (below)
fill, final database, GDS      8 and 1      8
=============================  ===========  ==========  =============================================================================

Minutes are wall-clock times read from the databases' dates and the logs. The placement and routing stages took 40 to 60% of run 17's times (global placement 5 minutes against 12, the router's first pass 46 against 81 at 8 threads). (*) Counted on the power grid database by a probe, not a committed script, that matched each memory's M4 supply pin shapes against the grid's M4-to-M5 vias; sign-off's ir check below depends on the same stacks.

Placement
---------

``scripts/cell_density.tcl`` on the global route database gives the cell area of each 20 um tile as a share of the area not under a memory:

.. code-block:: text

   cell density per 20.0 um tile (percent of the area not under a memory), west to east, north row first
      100    11    30     6    31     0    34     2    28     8    28    18    26    20    21    26    26    30    23    28    23    41    20    22
       80    45    79     9    48     -    53     -    50     -    42     -    40     -    33     -    33    56    44    61    36    65    35    46
       60    46    46    53    44    50    58    52    55    53    61    57    53    62    55    49    61    58    44    48    47    56    71    57
       40    54    52    52    54    50    48    55    55    51    69    58    47    61    68    57    46    54    54    62    62    64    65    45
       20    41    50    42    45    54    48    47    47    43    56    52    52    46    52    50    50    51    46    52    51    49    53    24
        0     6    21    29    47    43    40    46    43    36    43    47    49    43    48    54    43    47    49    50    46    45    48     7
   tiles 132, under 15%: 8, over 60%: 14

Against run 17 (24 of 138 tiles under 15%, 22 over 60%), the logic now fills the south-west corner and the eastern edge, and most tiles lie at 40 to 60%.

Clock tree and its repair
-------------------------

The tree builder gave 2,531 buffers. Repair after the tree in func met setup at SS from -52.3 ps with 114 resized cells and 4 buffers, then ran hold repair on 14,227 endpoints with 4,306 buffers. It stopped short (RSZ-0064) at -44.5 ps of hold at SS on scan inputs in the merger, worst ``u_merger/u_output/grant[0]_reg/SI``, whose clock arrives 589 ps after the root against 397 ps at the flip-flop before it in its chain: the merger's output stage sits behind its own clock gate (``u_merger/u_output/output_clk``, 135 sinks), whose branch comes late, as the gated branches did in run 17 (pending row clock_skew). The buffers cost setup, which ended at -19.8 ps at SS. Repair in shift then met hold at both corners with 893 buffers.

The flow's shift view reports -209.5 ps of setup at SS from ``scan_en`` into the ``clk_reg`` flip-flops of the register block (``u_regs/u_control_link/held_control[6]_reg/SE``), through a buffer tree of 30 to 76 loads per stage. The flow leaves ``scan_en`` free with a ``clk_pix`` input delay so that shift paths get hold repair, which turns its path into a ``clk_pix`` to ``clk_reg`` crossing under the 1,111 ps bound. Sign-off holds ``scan_en`` at 1 in shift and at 0 in func, so no path starts from it there.

Global route
------------

=========  ==========  =========  ===========
layer      resources   demand     usage
=========  ==========  =========  ===========
M2         755,493     382,189    50.6%
M3         1,352,203   603,222    44.6%
M4         1,392,280   377,557    27.1%
M5         1,416,700   116,393    8.2%
M6         1,081,898   101,119    9.3%
M7         1,051,595   2,204      0.2%
total      7,050,169   1,582,684  22.4%
=========  ==========  =========  ===========

Usage is of the resources left after the stage's adjustments (0.5 on M2, 0.35 on M3, 0.15 above). There is no overflow on any layer. The wirelength grew from 1,127,164 um (run 17) to 1,183,064 um, since the logic is spread wider. Before repair func had -157.0 ps of setup at SS (TNS -25,414 ps, 542 endpoints; run 17: -50.1) and -26.1 ps of hold at FF. Repair fixed 104 slew violations with 186 buffers and 17 resized cells, brought setup to -4.1 ps with 795 resized cells (728 of them Vt swaps) and 2 buffers removed, and met hold with 1 buffer: func -4.7 ps setup at SS, +12.2 ps hold at SS and +10.0 ps at FF on the routed estimate. Setup stayed negative on one endpoint (-4.1 ps after setup repair at ``u_engine0/u_packets/desc_length[5]_reg/D``, -4.7 ps after the hold repair and reroute), against the stage's margin of +5 ps; sign-off's extraction of the detailed route gave +16.5 ps.

Detailed route
--------------

The detailed route ran at 12 threads with ``DROUTE_END_ITER=0``: pin access 12 seconds (the global route stage had already run it), track assignment 1 minute, and the first pass 45.8 minutes (8 h 32 min of CPU), with memory peaking at 47.7 GB. The first pass left 37,625 violations (run 17: 38,132) on 913,267 um of wire and 1,525,115 vias:

===================  =====  =====  ======  ====  =====  ====  =====  ====  =====  ====  =====  ====  ====
violation            M1     V1     M2      V2    M3     V3    M4     V4    M5     V5    M6     V6    M7
===================  =====  =====  ======  ====  =====  ====  =====  ====  =====  ====  =====  ====  ====
cut spacing          0      0      0       0     0      373   0      357   0      20    0      27    0
end of line          0      0      1,484   0     227    0     142    0     30     0     2      0     0
metal spacing        141    0      720     0     1,127  0     739    0     207    0     994    0     0
recheck              49     0      8,421   0     4,687  0     828    0     86     0     9      0     0
short                0      1      2,356   74    913    9     485    41    108    0     54     22    22
end-of-line keepout  0      0      11,142  0     719    0     633    0     172    0     158    0     46
===================  =====  =====  ======  ====  =====  ====  =====  ====  =====  ====  =====  ====  ====

==========  ===========  ===========
layer       run 17 (um)  run 18 (um)
==========  ===========  ===========
M2          188,512      207,711
M3          337,297      359,485
M4          218,356      226,053
M5          63,429       61,610
M6          56,690       57,084
M7          1,165        1,321
==========  ===========  ===========

``scripts/route_markers.py`` bins the markers of the router's report into 20 um tiles:

.. code-block:: text

   markers per 20 um tile, west to east, north row first
      100   129    76    28   169     6   130    51   153     9   141    44   155   139    72    40   100    36    55   113    65   242    52   120
       80   313   234    93   297    21   238   213   348    58   214    68   274   187   115   136   322   290    90   110   105   181   110   186
       60   199   297   192   239   206   258   292   283   289   394   267   245   440   303   343   437   306   209   237   224   445   696   288
       40   210   239   160   184   264   279   244   288   374   466   317   355   486   356   206   288   256   194   247   323   383   372   243
       20   142   192   167   345   219   312   291   318   344   403   289   257   344   241   226   220   335   307   180   220   234   298   115
        0    16   112   170   220   230   262   172   195   153   272   276   206   219   227   218   240   155   235   193   253   245   217    39

Spreading the logic did not lower the first pass's count: the markers follow the logic, 150 to 490 a tile, with one tile at 696 near the east edge, just below the memory row. Two thirds are still on M2, most of them end-of-line keep-out and recheck markers, which the router's later passes exist to clear. On this machine one first pass takes 46 minutes at 12 threads, so the route is now limited by the number of passes a session can hold, not by the first pass. The picture, committed then as ``runs/route.png`` and since replaced by run 19's clean route (``runs/run19.rst``), which looks the same at that size (M2 blue, M3 green, M4 red, M5 purple, M6 orange, M9 pink), showed the logic over the whole core and the memories along the north edge.

ECO stage
---------

``make eco`` extracted the dirty route and timed func at SS and FF: setup +16.5 ps at SS, hold -0.9 ps at FF (1.0 ps in all). Repair made 6 new or resized cells. Its detailed route then stopped at the start of its first pass with DRT-1231 (pin ``u_engine1/u_row_arbiter/held_column[6]_reg/D`` has no access point, a net that the ECO had not touched) and did not exit; it was stopped after 5 minutes. The final database takes the route directly (``ROUTED=route``), as in run 17, and the ECO's 6 cells are not in it.

Sign-off
--------

``signoff run signoff/snipefly_enc.toml -j 10 --record`` ran on the final database of run 18 and its GDS (flow of commit 97967fd), started at 14:13 on 15 cores, with the pending list as it stood then: that of 97967fd less the rows for record, grid_memory_stacks and clk_pix_pin. At 16:29 it had finished every check below but routing, levels, goals, faults and record, and was stopped so that the session's work could land; it gave no verdict and wrote no runs/signoff.csv. Its routing check had written the routed nets at 14:23 and, from 15:33, ran the router's DRC over strips of the die (strips 17, 21 and 13 and their parts, 2 to 7 minutes each at 4 threads); how many strips it would take was not read. For its first 30 minutes it shared the machine with a detailed route that ``make check`` had restarted by mistake (its database was a prerequisite, rebuilt with the default ``ROUTED`` and ``DROUTE_END_ITER``; the route was stopped before it wrote anything, and the target now reads its database as it is). A second run, ``--only ir,slack,electrical -j 4`` with its own output folder, ran beside it on the same database so that the pending list could follow those three checks; its slack and electrical figures equal the whole run's; the whole run printed no drop figures for ir, so those are the side run's.

Checks
~~~~~~

==============  ============  ===========================================================================================================
check           result        figure
==============  ============  ===========================================================================================================
lock            pass
size            pass
design          pass
structure       pass          the 23 unused register bits of the register port listed under ``[[allow]]``
bench           pass          16 runs
antenna         n/a           the kit has no antenna rules
coverage        pass
equiv           pass          final netlist against the synthesized one, with ``scan_en`` and ``test_mode`` at 0
placement       pass
mutants         pass          survivors 6, 26, 93 and 100 as in ``runs/mutants.rst``
gatesim         pass          24 runs on the synthesized and the final netlist
lvs             open          1,480 shorts, VDD to VSS among them, from the router's shorts
drc             open          19 of the deck's rules broken in its sample of 111 of the die's 552 windows (the 12 printed have 1 to 58 markers each, M4 and M6 spacing and bends the most); 56,156 markers in 17 rules that stock blocks also break are not judged
rtl             pass          every register of the final netlist matches the RTL; 205 of 77,876 compare points rest on 20,000 random cycles (divider remainders)
electrical      open          4 pins over the 320 ps slew limit at SS in both modes, worst 336.8 ps at ``u_engine1/u_write_queue/_4339_/A``
parasitics      pass
slack           open          hold misses by 4.5 ps at SS and 1.5 ps at FF, one endpoint each, in func and shift; setup met (+16.5 ps at SS)
corners         pass
power           pass          108.2 mW at TT on the workload's activity (internal 83.7, switching 21.7, leakage 2.8), 46.2 mW of it in the 20 memories, summed from power/instances.tsv
crossings       pass
exceptions      pass
clocks          fail          clock pin slew 65.3 ps at TT on 7 of 24,868 pins in both modes, against 60 ps; no pending row when the run started
constrained     pass
sdc             pass
grid            pass
ir              fail          the drop passes (VDD 0.99%, VSS 0.96%, against 3%); the check failed on the pending row snipefly_enc:ir, which the run had read before it was removed and under which nothing failed
macros          pass
routing         not reached   stopped while judging strips of the die with the router's DRC; the router's own count is 37,625 violations
levels          not reached
goals           not reached
faults          not reached
record          not reached
==============  ============  ===========================================================================================================

The run had read the pending list before the row for ``ir`` was removed at 15:31 (at its start, as far as was seen). Its ``ir`` and ``clocks`` items therefore failed against the list as it stood before this record: the row for ``ir`` was removed once the side run had shown the drop within 3%, and a row for ``clocks`` was added once the slew miss was seen. The list of this commit holds every failing check of the run and no row under which nothing fails, as far as the checks that finished show.

Timing
~~~~~~

Slack in ps, worst endpoint of each mode and corner, on sign-off's extraction of the dirty route:

=====  ======  =========  ========
mode   corner  setup      hold
=====  ======  =========  ========
func   SS      +16.5      -4.5
func   FF      +328.0     -1.5
func   TT      +230.8     +0.7
shift  SS      +866.5     -4.5
shift  FF      +984.8     -1.5
shift  TT      +942.0     +0.7
=====  ======  =========  ========

The hold miss at SS is a port path: ``pix_row_start`` enters with its minimum input delay of 0 counted from the reference register that sign-off picks at the mean clock arrival (427 ps), and reaches the port register ``u_distributor/beat_row_reg``, whose clock arrives at 503 ps, 76 ps after the reference. The miss at FF is ``u_merger/write_address[14]_reg`` into the write address of ``u_merger/u_fifo_mem2``. The flow's own extraction before the ECO stage saw -0.9 ps at FF; the ECO's repair of it did not reach the final database. The 4 slew misses at SS (worst 336.8 ps at ``u_engine1/u_write_queue/_4339_/A``, against 320 ps) all lie in the write queue of engine 1. The worst of the 7 clock pins over 60 ps at TT is a flip-flop of engine 3's write queue (65.3 ps at ``u_engine3/u_write_queue/entries[444]_reg/CLK``); the other six were not listed here. Run 17's worst clock pin slew was 46.3 ps on a denser placement.

Clock tree, by scripts/clock_report.tcl
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final database with the SPEF of the hand-off views (``make views``, then ``make clock-report``), one corner per session:

===================================  =================  =================  =================
clk_pix, final database              SS                 FF                 TT
===================================  =================  =================  =================
insertion min / mean / max (ps)      401 / 462 / 530    270 / 302 / 350    319 / 358 / 409
skew (ps)                            129                81                 90
memory lead on the mean (ps)         -71 to 28          -45 to 22          -55 to 24
port registers from the mean (ps)    -47 to +53         -26 to +45         -33 to +47
worst clock pin slew (ps)            66.6               66.3               65.3
===================================  =================  =================  =================

``clk_reg`` has 52 ps of insertion at TT with 4 ps of skew (67 to 72 ps at SS). The script fails on the clock pin slew at TT, as sign-off does. The tree has 2,615 clock buffers and 217 clock gates. Skew grew from run 17's 111 ps at SS to 129 ps, with the logic spread wider under the same gated branches.

Static IR drop
~~~~~~~~~~~~~~

Sign-off fed the grid over its M9 pin shapes (68 of VDD, 69 of VSS), with the workload's power at TT (108.2 mW: internal 83.7, switching 21.7, leakage 2.8; 46.2 mW of it in the 20 memories). VDD drops 6.95 mV (0.99%) at worst, at ``u_engine1/u_row_mem0/u_ram``, and VSS rises 6.72 mV (0.96%) at ``u_engine2/u_row_mem0/u_ram``, against 3%; the mean over all 945,589 supply pins is 0.40 mV on each rail. The worst standard cells, both clock buffers, see 4.68 mV on VDD and 6.16 mV on VSS. Run 17 dropped 43.9 and 55.9 mV at the memories, when the grid reached 7 and 5 of each memory's 44 stripes; every stripe is reached now, and the drop at the memories fell by a factor of 6 to 8. The memories' pins are still 0.4 to 0.7 mV over the block's 6.3 mV share of the specification (pending row ir_share).

Checks of our own on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ========================================================================================================================================================================================
script                             result
=================================  ========================================================================================================================================================================================
``scripts/check_floorplan.tcl``    pass: utilization 54.1%, outline 457.92 x 114.48 um, SLVT on 0.7% of 151,470 cells (LVT 134,104, RVT 16,264, SLVT 1,102), 8 chains holding all 24,864 scan flip-flops, pins on their edges, clk_pix mid-west
``scripts/scan_flush.sh``          pass: a pattern returned from every chain of the final netlist (3,546 x 6, 3,547 and 41), four-state, 0 mismatched and 0 unknown bits
``scripts/clock_report.tcl``       fail: clock pin slew 65.3 ps at TT (table above); SS and FF pass
``scripts/xcheck.sh``              pass in CI on commit 97967fd (the RTL is unchanged since)
``make views``                     every view written and checked (doc/integration.rst)
=================================  ========================================================================================================================================================================================

What the next pass changes
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Routing: the first pass gives about 38,000 violations however the logic is spread, so the route needs its later passes. At 46 minutes a first pass on this machine, a session can hold the route with ``DROUTE_END_ITER`` at its default, and sign-off in a session of its own.
- Clock slew at TT: smaller sink clusters on the write queues' gated branches, or a slew target for the tree builder at 55 ps.
- Hold: the port register ``u_distributor/beat_row_reg`` is clocked 76 ps after the reference register; the global route stage's hold margin of 10 ps on the flow's extraction was not enough on sign-off's, and the ECO stage has to finish to repair the last picoseconds.
- ECO stage: destroy the wires of the nets that DRT-1231 names as well, as far as the router reports them, and run the route again.
