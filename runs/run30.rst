Run 30: the mended RTL, the grid on M8 and M9 and scan_en timed
===============================================================

Run 30 lays the block out again after the RTL mends of runs/directed.rst and the flow and constraint changes of runs/grid_m8.rst (M8 and M9 straps with an edge feed, ``scan_en`` timed in shift). It is ``make gds`` from an empty build folder at commit e4fe93e, on a new machine of the same kind (15 cores, 47 GB, a 40 GB swap file made by hand), with the ECO stage's setup swaps of commit 9444661. The first detailed route was stopped at the end of a session; ``make gds`` then ran the route again from the leaf split's database, and the ECO, fill and GDS stages after it. Two stages changed on the way to sign-off: the ECO stage may swap a hold path's endpoint flip-flop, and the final stage removes memory stack cuts under the M8 strap joints and gives the row rings' flip-flops the RTL's names (below).

Synthesis and floorplan
-----------------------

Synthesis gives 138,027 cells and 26,070 flip-flops (run 28: 131,562 and 24,868). The engines grew by 298 flip-flops each for the row-start queue, the longer descriptor queue and the wider row tags. At 20,441 um2 of scan netlist cells, the floorplan's sizing for 54% would have taken the die to 466.56 by 116.64 um (54,420 um2), beyond the specification's limit of 52,423 um2, so flow/floorplan.tcl now holds the height at the limit, and the outline is run 28's 457.92 by 114.48 um. The first start of this run, without that hold, was stopped in its grid stage.

Placement and tree
------------------

Global placement ends at 645,381 um of HPWL (run 28: 622,753 um). The placement stage builds the ``scan_en`` tree (512 BUFx4f over groups of at most 64 of the 26,283 loads, 8 BUFx12f above them) before ``repair_design``. The tree stage's repair added 2,484 hold buffers in the functional mode (run 28: 1,969) and 7 in the shift mode. Slack after the tree's repair, on placement parasitics:

=============  =============  ============  =============  ============
mode           setup SS       hold SS       setup FF       hold FF
=============  =============  ============  =============  ============
func           +8.9 ps        +19.1 ps      +198.7 ps      +9.3 ps
shift          +848.1 ps      +19.1 ps      +974.8 ps      +10.0 ps
=============  =============  ============  =============  ============

Global route and leaf split
---------------------------

The global route has no overflow (1,282,001 um). Its repair took setup at SS from -44.1 ps to +5.4 ps, and the hold buffers after it (197) and their legalization left one endpoint at -11.3 ps at SS (``u_engine2/u_write_queue/fifo_data[9]_reg/D``), with hold at +10.0 ps at FF. The leaf split found no clock pin over 50 ps at TT (worst 45.0 ps on global route parasitics), so it split nothing.

The ECO stage swapped threshold voltages only for hold and slew, so it now also swaps cells on a failing setup path to a faster threshold voltage while the hold slack through the cell keeps its margin plus 10 ps (flow/eco.tcl). A trial of the stage on this global route (placement parasitics from the global route in place of the extracted SPEF) made one setup swap and three slew swaps:

.. code-block:: none

   u_engine2/u_write_queue/_5349_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL setup -11.3 to 11.9 ps at u_engine2/u_write_queue/fifo_data[9]_reg/D
   u_engine2/_588_ TIEHIx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_SL slew 311.2 ps on u_engine2/_256_
   scan_enable_1_378 BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL slew 342.2 ps on scan_enable_1_378_net
   u_merger/_1423_ TIEHIx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_SL slew 496.0 ps on u_merger/_0711_
   slack: func   SS  setup worst      5.4 ps  total        0.0 ps

Two tie cells drive the write masks of a memory pair each (129 pins over about 50 by 30 um), and one ``scan_en`` buffer drives 52 scan enables. Sign-off's electrical check passes on the final database (13 of 13 items).

Detailed route
--------------

The first detailed route (19:35, 14 threads) stood at 80% of its second pass with 11,953 violations when the session's end stopped it. ``make gds`` started it again from ``leaf.odb`` at 14 threads (22:05 to 00:59), with nothing else running, and it ended clean in 7 passes in 2 h 53 min 45 s, with a peak of 38.8 GB:

======  ==========  ==========
pass    violations  time
======  ==========  ==========
0       42,389      50.5 min
1       4,967       63.0 min
2       3,045       40.0 min
3       69          17.6 min
4 to 5  1, 1        2.1 min
6       0           0.5 min
======  ==========  ==========

The wire is 1,007,035 um with 1,540,471 vias (run 28: 963,680 um). Its CPU time was 37 h 5 min against run 28's 13 h 30 min on a faster machine.

ECO stage
---------

On the route's SPEF the ECO stage read -2.0 ps of setup at SS (7 endpoints under its 5 ps margin, all in engine 2's write queue) and -5.4 ps of hold at FF, -13.0 ps at SS. It made 7 setup swaps to a faster Vt, 12 hold swaps to a slower one and 4 slew swaps (the stage's list goes to ``build/flow/eco_swaps.txt``), and left one endpoint at -1.4 ps of hold at FF: ``scan_in[2]`` through its input buffer ``input101`` (already swapped from L to R) to the first flip-flop of chain 2, ``u_engine1/u_packets/count[1]_reg/SI``, whose leaf arrives 54 ps after the reference register's. The path has no other cell. A probe on the ECO's database read the hold slack at FF with the capture flip-flop swapped: +3.2 ps as SDFHx1 R, -10.0 ps as SL, and -1.4 ps as L. A flip-flop of a slower Vt has a shorter hold time at its data pins, so the stage now tries the endpoint's own flip-flop last, on the same terms as the path's cells (setup through it keeps its margin plus 20 ps). The rerun made the same swaps and one more::

   u_engine1/u_packets/count\[1\]_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R hold -1.4 to 3.2 ps at u_engine1/u_packets/count[1]_reg/SI (endpoint)
   slack: func   SS  setup worst      5.5 ps  total        0.0 ps
   slack: func   SS  hold  worst     10.4 ps  total        0.0 ps
   slack: func   FF  setup worst    269.5 ps  total        0.0 ps
   slack: func   FF  hold  worst      3.2 ps  total        0.0 ps

The slew swaps took the two tie cells of the memories' write masks and the ``scan_en`` buffer of the global route's trial, and one AO21 of engine 2's write queue, to SL.

First sign-off and the grid's joints
------------------------------------

The first whole sign-off (``signoff run signoff/snipefly_enc.toml -j 14 --record``, from 01:43) failed two checks and was stopped at 02:30 in its timing check, after func at SS and FF had passed (+5.5 ps setup at SS, +6.0 ps hold at FF):

.. code-block:: none

   FAIL  drc          3 of 5 items passed, 1449 s
           fail rule/V8.S.1-2: 24 of 'Min. spacing between V8 : 57.nm' at (297.85, 87.44) ...
           fail rule/V8.W.1: 24 of 'Exact width of a V8 instance' at (180.65, 85.55) ...
   FAIL  rtl          5 of 6 items passed, 1762 s
           fail registers: 85 of 26219 registers' next states differ from the RTL: u_engine0.u_packets.desc_row[2], ...

The V8 markers lie over the memories. Read from the GDS, each is a two-cut V8 array of a memory pin's M4 to M9 stack (``via8_9_1714_96``, ``via8_9_160_96``, ``via8_9_1426_96``) between the cuts of an M8 strap's joint to M9 (``V8_joint_1980``). flow/pdn.tcl removes the stack cuts centred on the M9 strap where it draws a joint; a memory pin narrower than the strap gets a stack off the strap's centre, which it kept. Such a stack's M8 shape lies inside the M8 strap of its own net, so the joint's cuts already carry it to M9. The final stage now removes those stack arrays (flow/grid_joints.tcl) and stops if one lies next to a joint of the other net or leaves the strap; a second pass must find none. On run 30's ECO database it removed 132 arrays, and the second pass found 0. The grid stage is unchanged, since a change there would start the whole flow again; the final stage's removal is the fix for this layout.

The rtl check left the RTL's ``ring_row[1][14]`` of engine 0 and the netlist's ``ring_row[14]_reg`` without partners, and ``desc_row[2]``, which reads the ring, unproved. The synthesis read flattens each engine's row ring (2 stripes by 6 rows of 12 bits) into one vector, so its 144 flip-flops take flat names, while the rtl check reads the RTL with one 72-bit word per stripe. A small module with the same array, read both ways by Yosys, shows the flat index to be the word's bit plus 72 times (1 - stripe), so the two unpaired names are the same bit. The check had paired the ring's other bits by function and missed this one. The 84 other unpaired registers are the reciprocal table's, which the ``[[retimed]]`` entry for ``weights_7`` covers, since synthesis does move that register.

For this first run the ring of engine 0 was listed in ``[[retimed]]``, which left what it feeds to the check's random runs. The entry is gone. The final stage now gives the 576 ring flip-flops of the four engines the RTL's names (flow/register_names.tcl) and stops unless each engine holds all 144. The rtl check alone (``--only rtl``) on run 30's final database so renamed passed with the ring listed nowhere (7 of 7 items, 1381 s), the ring and ``desc_row`` proved. The final stage and GDS were run again with the rename (4.5 min), and every figure below is of that final database.

Sign-off
--------

The test mode's crossings had not been searched before: with ``scan_en`` held at 1 in the shift mode of runs 28 and 29, no functional path was. With ``scan_en`` timed, the crossings check takes it as 0 and found each handshake synchronizer's first stage behind a gate that joins ``test_mode`` (the first stage's synchronous clear is its domain's reset, whose source ``test_mode`` selects), which it took as a possible glitch. ``test_mode`` is static in each mode, so it is now a ``gated_by`` signal of the handshake entry in signoff/snipefly_enc.block.toml; ``signoff run ... --only crossings`` then passed (8 of 8). The first run with ``[[retimed]]`` and the new final stage had passed drc and rtl and failed crossings, and was stopped for this.

A whole run with ``[[retimed]]`` for the ring and the new final stage reached 22 passed checks and none failed before the end of a session stopped it, with clocks, routing, sdc, constrained, exceptions and record unfinished. After the ring rename the run was started again (``signoff run signoff/snipefly_enc.toml -j 14 --record``, 07:10, beside the ECO revision's detailed route at 14 threads, with up to 15 GB of swap in use) and ends SIGNOFF PASS in 2 h 21 min:

.. code-block:: none

   PASS  lock, design, size, bench, structure, coverage, placement, equiv
   PASS  mutants      2 of 2 items passed, 490 s    (survivors 11, 26, 93)
   PASS  crossings    8 of 8 items passed, 513 s
   PASS  gatesim      24 of 24 items passed, 1099 s
   PASS  lvs          7 of 7 items passed, 1230 s
   PASS  drc          3 of 3 items passed, 2114 s   (111 of 552 windows)
   PASS  rtl          7 of 7 items passed, 2929 s   (186 of 81,450 points on random runs)
   PASS  grid, macros, electrical, parasitics, corners, slack, power
   PASS  ir           2 of 2 items passed, 5769 s   (static, VDD and VSS each fed at the 152 points of power.sources)
   PASS  exceptions   3 of 3 items passed, 7992 s
   PASS  constrained  19 of 19 items passed, 7994 s
   PASS  clocks       16 of 16 items passed, 7994 s
   PASS  sdc          21 of 21 items passed, 7994 s
   PASS  routing      6 of 6 items passed, 8475 s
   SIGNOFF PASS snipefly_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv now holds run 30's figures (cell area 22,201 um2, 149.3 mW at TT on the workload, 1,007,035 um of wire). The 186 points on random runs are the divider's remainder bits and a few packet-state registers, and what stays unpaired is the reciprocal table that synthesis moves (``weights_7``). The exceptions cover 86,501 endpoints against run 28's 7,136: in the shift mode ``test_mode`` and the reset pins reach the reset pin of every flip-flop directly, under their maximum delay of 5 ns. The constrained check notes that ``rst_pix_n``, ``rst_reg_n`` and ``test_mode`` are timed by that maximum delay alone, with no port budget. The clocks check reads a worst register clock pin slew of 38.7 ps at TT (26,070 pins, none over 60 ps) and the 271 ``clk_pix`` port registers within 22.8 ps of the mean at SS, against 55.6 ps.

Worst slack from the timing check's reports:

=====================  ================  ================  ================
mode                   SS                TT                FF
=====================  ================  ================  ================
func setup             +5.5 ps           +200.4 ps         +264.2 ps
func hold              +17.5 ps          +10.5 ps          +6.0 ps
shift setup            +852.8 ps         +936.4 ps         +980.3 ps
shift hold             +17.5 ps          +10.5 ps          +6.0 ps
=====================  ================  ================  ================

Setup at SS is held by engine 2's write queue (``fifo_data[52]``), where the ECO stage's setup swaps stopped at their 5 ps margin. The shift mode times ``scan_en`` on both clocks, and its worst path meets setup by 852.8 ps. The ir check feeds each net only at the north and south ends of its M9 straps (152 points) and reads a worst static drop of 10.4 mV (1.48%) on VDD and 10.7 mV (1.53%) on VSS, against 3%; OpenROAD's analysis of a trial placement had estimated 2.76% and 2.93% (runs/grid_m8.rst).

Views and checks
----------------

``make views`` passes on the final database with the ring rename (09:37 to 10:49 at 8 threads, beside the ECO revision's stages and sign-off): each constraint file gives every signal port its final-database slack within 0.0010 ps, each Liberty model reads back with a port for every signal port, VDD and VSS as pg_pins and ``scan_en`` setup and hold arcs. Its first run stopped in the shift mode at SS, where four ports (``axis_tvalid``, ``rst_pix_n``, ``rst_reg_n``, ``test_mode``) read up to 540 ps more slack from the written file than on the final database: the reset pins' maximum delays ignore clock latency, and at an output port that also drops the reference register's arrival that the output delay counts from, which the written file's numeric delay includes. flow/views.tcl now gives each such input and output pair its own limit, less that arrival.

The checks of our own (``make checks-base``) pass on the same final database: ``make check`` (utilization 53.5%, SLVT 1.3% of 147,149 cells, straps on M8 (42) and M9 (152), 8 chains holding all 26,066 scan flip-flops, pins on their edges in order), ``make scan-flush`` (8 chains), ``make trunk-layers`` (1,033.6 um on M6, 433.4 um on M7) and ``make clock-report`` with the views' SPEF.

Clock tree
----------

``scripts/clock_report.tcl`` on the final database, one corner a session, with the views' SPEF:

========================================  ======================  ======================
clk_pix                                   run 28                  run 30
========================================  ======================  ======================
skew, SS / FF / TT                        69 / 42 / 51 ps         68 / 45 / 53 ps
insertion delay, mean at SS / FF / TT     520 / 342 / 408 ps      505 / 331 / 395 ps
memory lead on the register mean, FF      36 to 59 ps             40 to 66 ps
memory lead, SS / TT                      48 to 91 / 40 to 70     50 to 102 / 43 to 79 ps
port registers from the mean, SS          -18 to +31 ps           -12 to +23 ps (window 56)
worst clock pin slew, TT                  51.8 ps                 43.6 ps (a memory's ``wclk``)
clock buffers                             3,056                   3,220
========================================  ======================  ======================

The tree drives 26,027 register clock pins (run 28: 24,868 flip-flops) with 164 more buffers, and its worst pin is now a memory's clock at 43.6 ps at TT. The memory lead spreads further than run 28's, from 40 to 66 ps at FF, against the 37 to 47 ps that runs/clock_study.rst derives.

Second make
-----------

The first make's build folder went with its machine. On a new machine of the same kind, ``make gds`` made run 30 again from an empty build folder, with base stages whose inputs are those of commit 8df60d1 (2 h 31 min: 48 minutes to the global route, 1 min for the leaf split, 1 h 34 min of detailed route at 14 threads with nothing beside it, 38.2 GB peak, 7 minutes for the ECO stage, final database and GDS). Every figure read on the way is the first make's (HPWL 645,381 um, global route 1,282,001 um, the route's passes and its 1,007,035 um, the ECO stage's swaps and slack), save the route's vias: 1,540,476 against 1,540,471. Its final database is the base that is handed over, and run 31's second make was made on it (runs/run31.rst).

In the same build folder, the whole sign-off run on it (``signoff run signoff/snipefly_enc.toml -j 8 --record``, 19:17 to 20:25, 68 minutes beside the checks below) ends SIGNOFF PASS:

.. code-block:: none

   PASS  lock, size, design, structure, bench, coverage, placement, equiv, grid
   PASS  crossings    8 of 8 items passed, 369 s
   PASS  mutants      2 of 2 items passed, 459 s    (survivors 11, 26, 93)
   PASS  lvs          7 of 7 items passed, 506 s
   PASS  gatesim      24 of 24 items passed, 696 s
   PASS  drc          3 of 3 items passed, 953 s
   PASS  rtl          7 of 7 items passed, 1208 s
   PASS  power, macros, ir, electrical, parasitics, slack, corners
   PASS  exceptions, constrained, clocks, sdc
   PASS  routing      6 of 6 items passed, 4044 s
   SIGNOFF PASS snipefly_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 15 figures in runs/signoff.csv are those of the first make to the last digit, and so is each slack of the table above; the report gives 1,540,476 vias. ``make checks-base`` passed on the same final database in 40 minutes (the views, each constraint file within 0.0010 ps of the final database's port slack; the floorplan check with the figures above; the clock report as in the table below; the scan flush through the 8 chains; the trunk layers, 1,033.6 um on M6 and 433.4 um on M7), and ``make xcheck`` passed. ``make signoff`` was then run whole on the same build folder (commit 8016adb, 20:45 to 23:19): with both revisions' stages and views up to date it ran this sign-off again at 14 jobs (SIGNOFF PASS, 29 checks passed, the record check among them, 1 h 8 min), ``make checks-base`` (9 min), run 31's sign-off and checks (runs/run31.rst) and ``make xcheck``, and passed. runs/route_run30.png, drawn again from this make's GDS, is the same file to the byte.

Not done
--------

- Hold at FF is +6.0 ps, under the 10 ps that a margin should keep, and setup at SS +5.5 ps.
- The memory lead at FF spreads from 40 to 66 ps, above the 37 to 47 ps that the memory inputs need.
- Utilization is 53.5% against the 54% target, with the die held at the specification's limit.
- runs/route_run30.png is the final GDS (``scripts/routed_image.py``); at its scale the M9 straps, 1.98 um at 3 um, cover most of the block.
