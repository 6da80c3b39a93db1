First full sign-off run
=======================

``signoff run signoff/snipefly_enc.toml -j 8 --record`` ran on the final database of run 17: the detailed route after its first pass (38,132 router violations, ``runs/route.rst``), with fill placed and without the ECO stage (``make gds ROUTED=route DROUTE_END_ITER=0``), streamed to GDS. The flow scripts are those of commit b97b46a, the sign-off configuration that of 049fd59 (time-outs tripled), and the RTL is the frozen one of 3d9f4d2. The run started at 07:36 with 8 cores. By 09:28 it had finished every check below but routing, goals and record. It was stopped there at the session's end, so it gave no verdict and wrote no runs/signoff.csv. Every check that failed is on the pending list with its figure.

Checks
------

==============  ============  ===========================================================================================================
check           result        figure
==============  ============  ===========================================================================================================
lock            pass
size            pass
bench           pass          16 runs
design          pass
structure       pass          the 23 unused register bits of the register port listed under ``[[allow]]``
antenna         pass          the kit has no antenna rules
coverage        pass
equiv           pass          final netlist against the synthesized one, with ``scan_en`` and ``test_mode`` at 0
gatesim         pass          every run on the synthesized and the final netlist
mutants         pass          survivors 6, 26, 93 and 100 as in ``runs/mutants.rst``
rtl             open          200 of 25,034 registers differ from the RTL (see below)
drc             open          16 of the deck's rules broken in its sample of 113 of the die's 564 windows, from 1 marker (V1.S.3) to 87 (M4.S.2); 58,756 markers in 17 rules that stock blocks also break are not judged
grid            pass
placement       pass
crossings       pass
electrical      open          8 pins over the 320 ps slew limit at SS in both modes, worst 334.8 ps at ``u_merger/descriptor[13]_reg/D``
parasitics      pass
slack           open          hold at FF misses on 6 of 51,895 endpoints by 1.8 ps at worst (4.5 ps in all), in func and shift
corners         pass
lvs             open          1,638 shorts, VDD to VSS among them, from the router's shorts
macros          pass
clocks          pass          port registers within the window at every corner, clock pin slew within 60 ps at TT
routing         not reached   the router's own count is 38,132 violations (runs/route.rst)
power           pass          107.5 mW at TT on the workload's activity (internal 83.3, switching 21.3, leakage 2.8), 46.1 mW of it in the 20 memories, summed from power/instances.tsv
ir              open          VDD 43.9 mV (6.27%), VSS 55.9 mV (7.98%), both at the memories' supply pins, against 3%
goals           not reached
record          not reached
==============  ============  ===========================================================================================================

Timing
------

Sign-off extracts the routed wires afresh, so its timing includes the detours and shorts of the dirty route. Slack in ps, worst endpoint of each mode and corner:

=====  ======  =========  ========
mode   corner  setup      hold
=====  ======  =========  ========
func   SS      +27.1      +15.0
func   FF      +333.7     -1.8
func   TT      +243.7     +6.5
shift  SS      +893.2     +15.0
shift  FF      +998.4     -1.8
shift  TT      +961.4     +6.5
=====  ======  =========  ========

The worst func setup path at SS is the enable of a memory read clock gate (``u_engine3/u_row_arbiter/held_reg`` to ``u_engine3/u_row_mem0/u_read_gate/u_icg``). The global route's estimate gave +5.2 ps there, so the extracted route is 22 ps better. The six hold misses at FF lie in the write queue of engine 2 (worst ``u_engine2/u_write_queue/entries[348]_reg`` to ``fifo_data[32]_reg``), where the routed wire is shorter than the estimate. The ECO stage is built to repair them and the 8 slew misses on the routed database, and has not run on this dirty route.

Equivalence with the RTL
------------------------

``rtl`` compares the final netlist with the RTL register by register, matched by name. The 200 registers that differ, and the 124 netlist registers with no partner, are the fields that ``engine_front`` carries beside its pipeline with alternate stages inverted (``epoch_held``, ``frame_first_held``, ``row_first_held``, ``stripe_held``). Synthesis names each flip-flop after one wire on its output, and for these chains it picked the alias wires of the next stage (the flip-flop that feeds ``epoch_held[3]`` is named ``epoch[4]_reg``), so the check pairs registers that hold different stages. ``equiv`` passes against the synthesized netlist, and ``gatesim`` passes every run on both netlists, so no function is changed. The synthesis script is to name the flip-flops after their own registers at the next synthesis.

Checks of our own on the final database
---------------------------------------

=================================  ========================================================================================================================================================================================
script                             result
=================================  ========================================================================================================================================================================================
``scripts/check_floorplan.tcl``    pass: utilization 51.7%, outline 466.56 x 116.64 um, SLVT on 0.5% of 149,839 cells (LVT 134,249, RVT 14,826, SLVT 764), 8 chains holding all 24,864 scan flip-flops, pins on their edges
``scripts/scan_flush.sh``          pass: a pattern returned from every chain of the final netlist (3,546 x 6, 3,547 and 41), four-state
``scripts/clock_report.tcl``       pass, on the SPEF of the hand-off views (figures below)
``scripts/xcheck.sh``              pass in CI on commit a01d511
``make views``                     every view written and checked (doc/integration.rst)
=================================  ========================================================================================================================================================================================

===================================  =================  =================  =================
clk_pix, final database              SS                 FF                 TT
===================================  =================  =================  =================
insertion min / mean / max (ps)      392 / 446 / 503    255 / 292 / 328    304 / 347 / 390
skew (ps)                            111                73                 86
memory lead on the mean (ps)         -42 to 42          -20 to 32          -28 to 35
port registers from the mean (ps)    -35 to +34         -22 to +31         -26 to +31
worst clock pin slew (ps)            63.8               44.8               46.3
===================================  =================  =================  =================

The port registers stay inside the 56 ps window at every corner, and the worst clock pin slew at TT is 46.3 ps against 60. ``clk_reg`` has 48 ps of insertion at TT with 2 ps of skew.

Static IR drop
--------------

Sign-off fed the grid over its M9 straps, with the power of the workload at TT and each memory at its Liberty clock power plus the 2.0 mW estimate (46.1 mW for the 20 memories). VDD drops 43.9 mV (6.27%) at worst and 0.41 mV on average, and VSS rises 55.9 mV (7.98%) at worst and 0.42 mV on average. The 14 VDD and 18 VSS pins over the 3% limit are all memory supply pins. The worst standard cell sees 4.5 mV on VDD (0.65%, a clock buffer of engine 1) and 7.4 mV on VSS (1.06%, a clock delay buffer). The drop is in the via stacks from the M9 straps to the memories' M4 stripes: the grid reaches only 7 of each memory's 44 VDD stripes and 5 of its 44 VSS stripes, with two cuts per level (pending row grid_memory_stacks), where the specification asks for every stripe. The stacks to every stripe are the fix, at the next pass from the power grid stage.
