Placement of the full RTL
=========================

``make place`` ran from synthesis to the placed database on commit 3d9f4d2, where PREDICTORS defaults to 3. Synthesis gave 122,227 cells (10,333 buffers aside) and 24,868 flip-flops, 19,645 um2 after the scan swap (19,982 um2 after repair, taps aside), and the floorplan is 466.56 by 116.64 um with channels of 25.93 um. The run took 30 min 46 s on 8 threads: synthesis 8 min, scan swap and floorplan 1 min, grid 3.5 min, global placement 4.6 min and the place stage 14 min.

``repair_design`` fixed 373 slew and 2 capacitance violations with 1,236 buffers. ``repair_timing`` started from 285 failing endpoints in func at SS:

.. code-block:: none

   [INFO RSZ-0094] Found 285 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -166.769 |  -120736.8 |   -10145.1 |    285 | u_engine0/u_packets/desc_frame\[9\]_reg/D
       final |       3 |     465 |       31 |      0 |     6 |    +0.0% |   10.188 |  -115000.0 |        0.0 |      0 | u_engine2/u_packets/desc_row\[10\]_reg/D
   [INFO RSZ-0051] Resized 465 instances: 56 up, 0 up match, 0 down, 409 VT

An earlier run on the engine back end as of commit c7346e9 had started at -816.6 ps, with 35 levels of logic from the merger's read pointer through the write queue's full check into the packet length, and ``repair_timing`` with a pass over all 1,872 failing endpoints made no progress in 13 minutes. With ``-repair_tns 0`` (worst path first) it reached -482.9 ps after 1,073 iterations and was stopped. The RTL then gained registers on that path, and the place stage keeps ``-repair_tns 0`` with at most 3,000 iterations.

Slack after placement, in ps, with ideal clocks and placement parasitics (build/flow/place.slack):

======  ======  ============  ===========  ============  ===========
mode    corner  setup WNS     setup TNS    hold WNS      hold TNS
======  ======  ============  ===========  ============  ===========
func    SS      +10.2         0            +19.5         0
func    FF      +398.1        0            -13.8         -634.3
shift   SS      +630.4        0            +19.5         0
shift   FF      +790.8        0            -13.8         -634.3
======  ======  ============  ===========  ============  ===========

Worst paths in func at SS (build/flow/place.paths):

==============================================  =========================================================  ========
class                                           endpoint                                                   slack
==============================================  =========================================================  ========
any                                             u_engine2/u_packets/desc_row[10]_reg/D                     +10.2
memory read (from a memory's read clock)        u_engine2/u_front/u_neighbours/northeast_4[3]_reg/D        +582.9
pixel and stream inputs                         u_merger/gen_engine[0].gen_stripe[0].u_lane/reserve[0]     +209.9
stream outputs                                  axis_tkeep[3]                                              +431.0
clock crossings (bound of 1,111 ps)             u_regs/u_control_link.u_acknowledge_sync/stage1_reg/D      +928.8
==============================================  =========================================================  ========

The memory paths rest on the typical-only view with the 10% derate, so they are estimates. The statistics loop was reported in this run through any cell of the loop, which picked up paths into the packet logic (+11.3 ps); the report now takes paths that start and end in the loop. Hold at FF is negative before the clock tree, as expected with ideal clocks, and is repaired after it. SLVT takes 0.4% of the cells (504 of 134,106), RVT 684.

The check script passed the placed database with EARLY=1 (utilization 47.5% measured, 53.1% with the 15% growth still to come). The engines' logic is not in data-flow order beneath the memories (runs/placement_regions.rst).

Run 9 repeated the place stage with the register block's link modules kept as modules and the supply checks of run 8's commit, on the same RTL (commit 3d9f4d2, 121,480 cells, 24,868 flip-flops, 19,548 um2 after the scan swap). Run 10 repeated global placement and placement once more after the chain file gained its inversion note, and gave the same slack as run 9. Its ``make place`` took 22 min 13 s from global placement onwards. Slack after placement of run 10, in ps:

======  ======  ============  ===========  ============  ===========
mode    corner  setup WNS     setup TNS    hold WNS      hold TNS
======  ======  ============  ===========  ============  ===========
func    SS      +9.4          0            +19.5         0
func    FF      +400.7        0            -14.1         -834.8
shift   SS      +527.3        0            +19.5         0
shift   FF      +733.0        0            -14.1         -834.8
======  ======  ============  ===========  ============  ===========

Worst paths of run 10 in func at SS:

==============================================  =========================================================  ========
class                                           endpoint                                                   slack
==============================================  =========================================================  ========
any (from u_engine3/u_write_queue/head[2])      u_engine3/u_write_queue/count[4]_reg/D                     +9.4
statistics loop (start and end in u_stats)      u_engine0/u_stats/stat_write_data[19]_reg/D                +102.6
memory read (from a memory's read clock)        u_engine3/u_front/u_neighbours/northeast_4[8]_reg/D        +593.1
pixel and stream inputs (axis_tready)           u_merger/gen_engine[0].gen_stripe[0].u_lane/reserve[0]     +218.1
stream outputs                                  axis_tkeep[3]                                              +439.2
clock crossings (bound of 1,111 ps)             u_regs/status[0]_reg/D                                     +894.1
==============================================  =========================================================  ========

In shift at SS the worst endpoint is the SE pin of register-domain flip-flops (+527.3 ps): the flow times scan_en from clk_pix in that mode, so those paths fall under the 1,111 ps crossing bound. Sign-off holds scan_en at 1 there instead. The check script passed run 10 with EARLY=1: utilization 47.4% measured and 52.9% with the growth still to come, SLVT on 0.3% of 133,206 cells (374), RVT 791, and 8 chains of 3,546 or 3,547 flip-flops on clk_pix and 41 on clk_reg.

Run 11 (commit d103ad4) rebuilt from the scan swap after the stitching began to remove the buffer and tie cell that held scan_out low in the synthesized netlist, which run 10 had left without a load. It took 21 min 49 s from the scan swap to the placed database and gave the same slack and worst paths as run 10, with one cell less area (19,908 um2). The check script passed it with EARLY=1, and runs/place.png shows it: memories in black, engines 0 to 3 in blue, orange, green and red, the merger in purple, the distributor in brown and the register block in pink.
