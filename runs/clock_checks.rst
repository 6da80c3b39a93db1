Clock tree and final layout checks
==================================

The clock tree is measured by ``scripts/clock_report.tcl``, which reads a database with one corner's Liberty, ``constraints/func.sdc`` with ``clock_tree_built`` set (so the clocks are propagated) and either the placement estimate of the parasitics or a SPEF named by ``SPEF``. Only one corner is loaded in a session, because the latencies of several loaded corners mix in one arrival. ``make clock-report`` (scripts/layout_checks.mk) runs it at SS, FF and TT on ``CLOCK_DATABASE`` (default ``final.odb``) and writes ``clock_SS.rpt``, ``clock_FF.rpt`` and ``clock_TT.rpt`` in the flow folder.

The script walks each clock from its port through buffers, inverters and clock gates to the register and memory clock pins, and stops with an error on any other cell that a clock reaches and on a register clock pin of the timer that no walk found. A clock pin's arrival is its rising-edge latency midway between the early and the late arrival, so the 5% derates cancel. Insertion delay, skew and the mean are taken over the register clock pins, with memories and clock gates aside. The port registers of a clock are those reached from an input or driving an output that is timed on it in the functional mode (``pix_*``, ``axis_*`` and scan chains 0 to 6 on ``clk_pix``, ``reg_*`` and chain 7 on ``clk_reg``). The script fails when a clock has no clock buffer, when a port register lies further from the mean than 5% of the period or 30 ps (whichever is larger), and, at TT only, when a clock pin (register, memory or clock gate) has a slew above 60 ps. At SS and FF the slew is reported and not judged.

Clock tree database
-------------------

The first database of the clock tree stage (``cts.odb``, built on the placement of run 11 with the stage's first settings, before timing repair) was copied to build/clockcheck and measured with placement parasitics, one session per corner (about 90 s each at two threads)::

    DATABASE=build/clockcheck/cts.odb CORNER=SS REPORT=build/clockcheck/cts_SS.rpt openroad -no_init -exit -threads 2 scripts/clock_report.tcl

=====================================  ===============  ===============  ===============
``clk_pix``                            SS               FF               TT
=====================================  ===============  ===============  ===============
register clock pins                    24,825           24,825           24,825
insertion delay min / mean / max (ps)  426 / 488 / 544  273 / 316 / 366  327 / 377 / 427
skew (ps)                              118              93               99
memory arrival min / max (ps)          470 / 518        282 / 312        349 / 385
memory lead on the mean (ps)           -30 to 18        4 to 34          -8 to 28
port registers                         265              265              265
port registers from the mean (ps)      -54 to +45       -37 to +46       -43 to +46
window (ps)                            56               56               56
clock gates, clock buffers             217, 2,561       217, 2,561       217, 2,561
worst clock pin slew (ps)              236.1            110.2            154.5
result                                 pass             pass             fail (slew)
=====================================  ===============  ===============  ===============

``clk_reg`` has 43 register clock pins and 5 clock buffers. Its insertion delay is 66 to 67 ps at SS, 39 to 41 ps at FF and 49 to 50 ps at TT, its 22 port registers lie within 1 ps of the mean against a window of 500 ps, and its worst clock pin slew is 15.7 ps at SS and 11.2 ps at TT.

The TT run fails on the memory clock pins::

    clk_pix worst clock pin slew at u_merger/u_fifo_mem1/u_ram/wclk
    FAIL clk_pix clock pin slew 154.5 ps at TT, above 60 ps
    clock_report: 1 faults

The tree has these faults:

- Every memory clock pin is driven directly by its wrapper's ``ICGx1_ASAP7_75t_L`` with no buffer after it, and all 40 pins have a slew of 233 to 236 ps at SS. A script of the same walk that listed each memory pin (not kept) showed this. The worst register clock pin has 59.9 ps at SS and the worst clock gate pin 48.4 ps, so at TT, where slews are lower, the memory pins are the only pins over the limit.
- The memory clocks are not on an early branch. The specification asks for a lead of about 70 ps at SS and 40 ps at FF. The measured lead is -30 to 18 ps at SS and 4 to 34 ps at FF, so some memories are clocked after the mean register.
- The stream's port registers use 54 of the 56 ps window at SS. The output stage's gated branch (``u_merger/u_output/u_output_gate``, 135 registers, mean 435 ps at SS) is 53 ps early, and the lane registers that ``axis_tready`` reaches (``reserve``, ``low_valid``, ``high_valid``, ``beat_last``) are up to 45 ps late, so the two ends of the stream interface are about 100 ps apart.
- At SS the ungated registers arrive at 477 to 525 ps and the gated ones at 426 to 544 ps. The skew comes from gated branches at both ends: the pipeline gates of engines 2 and 3 (about 445 ps) and the error-table gates of engine 1 (about 542 ps).

The timing that the clock tree stage wrote (``cts.slack``) has a hold slack of -537.2 ps at SS on ``u_distributor/beat_data[11]_reg/D``, a pixel input register. That is close to the register's clock latency, which is what an input delay counted from the ideal clock edge gives on a propagated tree. The cause was not traced here.

Database without a tree
-----------------------

The placed database (``place.odb`` of run 11, copied to build/clockcheck) has ideal clocks, and the script fails on it, as it must::

    clock buffers                                           0                0
    FAIL clk_pix has no clock buffer, so the database has no clock tree
    FAIL clk_pix port registers lie -26513 to +7611 ps from the mean, beyond 56 ps
    FAIL clk_reg has no clock buffer, so the database has no clock tree
    clock_report: 3 faults
    (exit status 1)

A missing database, a missing SPEF and an unknown corner each stopped the script with exit status 1 and a message naming the cause (``clock_report: no SPEF at build/clockcheck/none.spef``). While the script was written, it stopped twice on names that the timer could not find (instance names that the database keeps with backslash escapes, and port patterns with escaped brackets), which is how a missing piece fails. The SPEF path has not run on a real SPEF, because no routed database exists yet.

Floorplan check on the final database
-------------------------------------

``scripts/check_floorplan.tcl`` now leaves out fill and decap by their LEF class (CORE SPACER) rather than by name, leaves out taps from the Vt mix by their class (CORE WELLTAP), and fails on a cell whose Vt flavour it cannot read. With ``EARLY=0`` it reports the utilization without any growth, as the specification defines it.

=================================================  =========  =================================================
database (copies in build/clockcheck)              EARLY      result
=================================================  =========  =================================================
``place.odb``, run 11                              1          pass, 47.4% measured, 52.9% with the growth
``cts.odb``                                        0          fail, utilization 49.1%, outside 50 to 58%
``cts.odb`` with fill and decap in every gap       0          fail, utilization 49.1% (fill not counted)
``cts.odb`` with 40% of LVT cells swapped to SLVT  0          fail, SLVT on 39.9%, and the Vt of ``ODD_CELL``
and one cell of a made-up master ``ODD_CELL``                 not read
=================================================  =========  =================================================

The other checks (outline, memory pairs and channels, keep-outs, pin sides, layers, straps over the memories, Vt mix and the 8 chains) passed on all four databases. On ``cts.odb`` the SLVT share is 0.3% of 135,763 cells. The filled copy held 230,473 fill and decap cells, placed by ``filler_placement`` in a scratch session.

The chain trace followed at most eight cells between two scan flip-flops, which hold repair on the routed database can exceed. A copy of ``cts.odb`` with ten ``BUFx2`` buffers put by odb into one link of chain 1 (``beat_data[1]_reg`` to ``beat_data[0]_reg``) broke the old trace (``FAIL chain 1 does not reach scan_out[1]``, ``chains hold 24858 of 24864 scan flip-flops``). The trace now goes 64 cells deep and passes that copy with all 24,864 scan flip-flops in the 8 chains.

The clock tree adds about 1.7 points to the placed 47.4%, far less than the 15% of cell growth that the floorplan allows for. The check therefore fails the clock tree database at 49.1%, and the final database will pass only if repair adds about 500 um2 of cells. That is a miss of the outline against the 54% target, which the specification fixes from the final cell area of the first full pass. It stays a listed miss until that pass exists.

Not run
-------

Neither script has run on a routed or final database or on a SPEF, since the flow had not written one. The database after timing repair (``cts_repair.odb``) was not written either, because that stage was stopped during hold repair.
