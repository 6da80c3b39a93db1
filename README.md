# Snipefly-ENC

Snipefly-ENC is one of the four encoder slices of a camera readout ASIC. It takes 1,024 columns of a 16-bit scientific CMOS sensor as four pixels per cycle of a 900 MHz pixel clock and codes them losslessly, as eight independent 128-column stripes, into one AXI4-Stream packet per stripe row. Four engines each code two interleaved stripes with a blend of causal predictors, JPEG-LS context modeling and bias correction, and a length-limited Golomb code, and a row whose code would be larger than its pixels is sent raw. The block is built flat in ASAP7 at the SS corner with 20 register-file macros.

![Run 26, routed clean on the 457.92 by 114.48 um outline: memories along the north edge, M2 blue, M3 green, M4 red, M5 purple, M6 orange, M7 cyan, M9 straps pink](runs/route.png)

The specification is doc/spec.rst, what is seen at the ports and registers is doc/interface.rst, and the integration notes are doc/integration.rst. doc/design_review.rst holds the review of the plan and the test or run that covers each finding.

## Status

The RTL, the reference model and the testbench are complete, and the flow is scripted from synthesis to GDS and the hand-off views. The first full pass is signed off on the specification's clock plan: run 24 (runs/run24.rst) ends SIGNOFF PASS with 28 checks passed in a whole sign-off run (`signoff run signoff/snipefly_enc.toml -j 14 --record`, 1 h 59 min), and its figures are in runs/signoff.csv. Run 24 is `make gds` with the flow's default, `CLOCK_TREE=trunk`, from an empty build folder (5 h 27 min). `clk_pix` runs from the middle of the west edge along an M6 trunk to a balanced tree (1,120 um on M6 and 401 um on M7), the memory clock gates hang on an early branch, and the repairs after global route run in a session of their own that reads the constraints with global route parasitics (runs/run22.rst). The detailed router cleared its 39,045 first-pass violations in 8 passes (3 h 44 min at 12 threads), and an ECO stage renames the clock nets that share their buffers' names and swaps threshold voltages (50 for hold, 4 for slew) before fill and GDS. On the final database setup and hold are met in every mode and corner, no pin exceeds a slew or capacitance limit, the clock pin slew at TT is 43.3 ps against 60, LVS and DRC pass, and the static IR drop is 0.99% on VDD and 0.96% on VSS against 3%. Two margins are thin: setup at SS (+6.1 ps) and hold at FF (+5.1 ps). The memory clocks lead the mean register by 42 to 66 ps at FF, more than the plan's 40 ps, and gated branches give 94 to 108 ps of skew (signoff/pending). Run 21 (runs/run21.rst), on the tree builder's one balanced tree (`CLOCK_TREE=builder`), passed the whole sign-off before it. The I/O ECO revision is scripted (`make eco-io`, runs/run25.rst) and meets its budgets on placement parasitics with 328 cells added or moved, but it is not routed yet. Its first detailed route stopped on DRT-1231 at two scan-enable pins that no edit touched, and the second, with those nets' wires removed too, had finished its first pass (4,078 violations) when it was stopped, so the revision has no GDS and no sign-off run.

A closure build, run 26 (runs/run26.rst), takes the base's open findings at their cause. It is routed clean and runs the whole sign-off (1 h 51 min at 14 jobs), which fails on one check only: 4 of 24,868 clock pins, flip-flops of engine 2's write queue on two entry-gate leaf nets that reach into the channel between memory pairs 5 and 6, have 60.2 to 62.6 ps of slew at TT against 60 ps. A Vt swap of their drivers gains only 0.9 ps, so the leaf nets are to be split by a routed ECO before run 26 is signed off; until then run 24 stays the signed-off base, and the ECO revision waits for the mended run 26. Every other check passes on run 26: setup +16.6 ps at SS, hold +6.0 ps at FF and +9.0 ps at SS (the two margins under 10 ps and their path classes are in the record), skew 71, 48 and 56 ps at SS, FF and TT against 108, 94 and 98, and the memory lead at FF 36 to 59 ps against 42 to 66. The pins are placed by script in interface groups and bit order (doc/integration.rst, Pins), the units stay in data-flow order beneath their memories through the route (runs/route_units.png), and scan chains that keep each clock group together cut the hold buffers after the tree from 9,535 to 1,969. With the rail V1 arrays at 0.54 um pitch the detailed route took 3 h 7 min at 12 threads and peaked at 35.9 GB with no swap in use, against 3 h 41 min and 47.7 GB (runs/route_memory.rst). The wire is 6.9% longer (963,901 um), and utilization falls to 51.9% with the smaller cell area, against the 54% target (signoff/pending). The I/O ECO's edit stage on run 26 (run 27, runs/run27.rst) adds 125 cells and moves 177, and meets the after-ECO budgets on placement parasitics. The bench's late_drop run provokes a drop that is found after the next frame has started, and the views of run 26 write constraint files with the port delays as numbers and Liberty models with supply pins.

RTL freeze: the RTL is frozen at commit 3d9f4d2, the RTL of the placement runs and of run 16. A later change to rtl/ needs a reason from a report, a review or a failing test.

| target (specification) | measured | source |
|---|---|---|
| pixel clock 900 MHz (1.111 ns) at SS, 35 ps setup and 8 ps hold uncertainty, 5% OCV | func WNS +6.1 ps at SS, TNS 0 (sign-off, extracted clean route); +220.5 ps at TT, +315.2 ps at FF | runs/run24.rst, run 24 |
| hold at FF | +5.1 ps at FF (u_engine1/u_stats/value_18[4]_reg), +10.3 ps at SS, +9.8 ps at TT, in func and shift (sign-off) | runs/run24.rst, run 24 |
| register clock 100 MHz, scan shift 100 MHz | shift setup +869.5 ps at SS; clk_reg met in both modes (sign-off) | runs/run24.rst, run 24 |
| port delays of 445 ps (pixel and stream) and 5 ns (register port), counted from the mean clock arrival | port registers within the window at every corner: at most 22.5 ps from the mean at SS, 14.5 at TT, 12.8 at FF, against 55.6 (sign-off's clocks check) | runs/run24.rst, run 24 |
| clock pin slew at most 60 ps at TT | run 24: 43.3 ps at u_engine3/u_stat_mem0/u_ram/wclk, none of 24,825 register and 40 memory clock pins over (scripts/clock_report.tcl); sign-off's clocks check gives 36.7 ps on 24,868 clock pins. Run 26: 62.6 ps, 4 pins over (sign-off and scripts/clock_report.tcl), open | runs/run24.rst, runs/run26.rst |
| four pixels per cycle | 4.0 pixels per cycle in the workload run | `signoff run ... --only bench` |
| about 50,000 cells (estimate); 125,000 planned after the trial synthesis | 131,562 cells after synthesis at PREDICTORS = 3 (sign-off), 121,480 of them not buffers (125,089 at 4, 130,820 at 5), 24,868 flip-flops; 149,841 cells on the final database, fill and taps aside | runs/signoff.csv, runs/run24.rst, run 24; runs/synth_full_rtl.rst |
| 20 memories | 20 `fakeregfile_128x64` behind `sram_1r1w_128x64` | |
| 4:1 outline, long edges east-west, 54% utilization | 457.92 by 114.48 um, 53.7% on the final database (cells 22,282 um2 by sign-off, memories 5,618 um2, on a 52,299 um2 core; 54.0% in run 21) | scripts/check_floorplan.tcl and sign-off on the final database of run 24 |
| pins: pixel, clock and register port west, output east | run 24: on their edges, placed by the pin placer; run 26: placed by script in interface groups and bit order, the stream below the memories, held by scripts/check_floorplan.tcl; pin map in doc/integration.rst | runs/check_floorplan_moved_pin.rst, runs/pin_map.rst, runs/run26.rst |
| signals on M1 to M7, power on M8 and M9 | routed on M2 to M7 (M6 56,203 um and M7 1,892 um of 901,731 um); grid on M8 and M9 only | runs/run24.rst, run 24 |
| SLVT at most 32% of cells | 0.7% of 149,841 cells (LVT 134,586, RVT 14,237, SLVT 1,018) | scripts/check_floorplan.tcl on the final database of run 24 |
| scan: 8 chains, 7 on `clk_pix` and 1 on `clk_reg` | 3,546 (chain 6: 3,547) and 41 flip-flops, a pattern shifted through every chain of the final netlist (scripts/scan_flush.sh) | runs/run24.rst, run 24 |
| static IR drop at most 3% per rail | VDD 0.99% (6.95 mV) and VSS 0.96% (6.72 mV), both at memory supply pins (sign-off) | runs/run24.rst, run 24 |
| routed clean on M1 to M7 | routing passes (sign-off: 0 opens, 0 shorts, 0 router markers, nothing above M7); LVS passes; DRC passes (0 judged markers) | runs/run24.rst, run 24 |
| both revisions signed off (base and after the I/O ECO) | base: SIGNOFF PASS (28 checks, run 24; run 21 before it); closure build run 26: SIGNOFF FAIL on the clock pin slew alone; the ECO revision: edit stage on run 26 (run 27), not routed | runs/run24.rst, runs/run26.rst, runs/run27.rst, runs/signoff.csv, signoff/pending |

The engines and the merger are larger than the specification's estimate, and the engines carry most of the difference (about 27,000 cells each against 9,000): a 17-stage blend pipeline with a Booth product and a radix-4 divider, 256 context valid bits, and a 16-entry write queue of 77-bit words per engine. `PREDICTORS` moves the total by only 4% per predictor, so it is set to 3, the value nearest the estimate. The trial synthesis corrected the planned size to 125,000 cells, and the specification's limits set `cells` to 250,000, twice that, because synthesis settings alone move the count by about half. The reasons per unit are in doc/spec.rst (Size).

### Outline for 54% utilization

The final database of run 18 holds 22,470 um2 of cells, 181 um2 of taps and 5,618 um2 of memories, 28,268 um2 in all (fill aside). At 54% that needs a core of 52,349 um2. On a 4:1 outline whose core is one row (0.27 um) lower than the die, 4H (H - 0.27) = 52,349 um2 gives a die of 458.14 by 114.53 um, 52,472 um2. Rounded to whole steps of 2.16 um in height, so that the memories' M4 pins stay on the track grid, the die is 457.92 by 114.48 um (52,423 um2), which gives 54.1%; the next step (116.64 um) would give 51.8%. Run 18 is built on that outline, which run 17's cell area had given. Run 19's final database holds the same cells, since its ECO stage only swaps cells for others of the same size, and gives the same 54.1%. Run 21, placed again from run 18's netlist, gives 54.0% (22,467 um2 of cells by sign-off). Run 24, synthesized again and built with the trunk tree, gives 53.7% (22,282 um2). The specification's limits hold the die area between 52,000 and 52,423 um2, and sign-off measures 52,422.7 um2 on run 24.

### Checks of our own

The sign-off command makes every check that it names. These scripts cover what it does not, and each was seen to fail on a bad input (the run records say which):

| script | what it holds | record |
|---|---|---|
| scripts/check_floorplan.tcl (`make check`) | outline, memory pairs and channels, keep-outs, pin sides, routing and grid layers, straps over the memories, utilization as the specification defines it, SLVT share at most 32%, the 8 scan chains | runs/clock_checks.rst |
| scripts/clock_report.tcl (`make clock-report`) | insertion delay, skew, memory lead and port register spread per clock at SS, FF and TT, one corner per session; clock pin slew at TT | runs/clock_checks.rst, runs/clock_tree.rst |
| scripts/scan_flush.sh (`make scan-flush`) | a pattern shifted through every scan chain of a database's netlist, four-state | runs/scan_flush.rst |
| scripts/xcheck.sh (`make xcheck`) | no control output unknown after reset, four-state Icarus | runs/xcheck.rst |
| scripts/trunk_layers.py (`make trunk-layers`) | the `clk_pix` trunk and branch nets of the trunk tree routed on M6 and M7, with no run below M6 longer than 2 um; it fails on a database without their wires (the tree stage's) | runs/run22.rst |
| scripts/pin_map.tcl | every port has a placed pin on the die edge; prints the pin tables of doc/integration.rst by interface, for the ECO revision too | runs/pin_map.rst |
| scripts/congestion_map.tcl, scripts/cell_density.tcl | routing demand from the global router's guides against each layer's free tracks, and cell density, in tiles, with a heat map | runs/congestion.rst |
| scripts/stream_gds.sh, scripts/check_stream.py | the GDS holds every cell's layout (only the memory, which ships without one, may be empty) and the signal vias | runs/gds_stream.rst |

## Use

The tools are the machine's own: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository. The kit is ASAP7 as the OpenROAD flow scripts install it under /opt/orfs/flow/platforms/asap7.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the flow through global placement, `signoff run --early` on that database, the floorplan and scan check, and the four-state reset check |
| `make model` | codes and decodes the model's test images at PREDICTORS 3, 4 and 5 and fails on any mismatch |
| `make cases` | writes the testbench cases in tests/cases/ again from the model |
| `make place` | synthesis, scan swap, floorplan, power grid, global and detailed placement |
| `make route` | clock tree, repair after the tree (func, then shift), global route with repair, the clock leaf split, detailed route (`DROUTE_END_ITER=N` stops the router after pass N and saves the dirty route; runs 17 and 18 used 0, run 19 the default). `CLOCK_TREE=trunk` (the default, runs 22 to 24) builds the specification's M6 trunk with an early memory branch (flow/cts_trunk.tcl), routes the trunk on M6 and M7, and repairs in a session of its own; `CLOCK_TREE=builder` (run 21) builds one balanced tree with the tree builder |
| `make leaf` | the clock leaf split on the global route (flow/leaf_split.tcl): a leaf net with a clock pin within 10 ps of the 60 ps slew limit at TT on global route parasitics gets a copy of its driver among its far sinks, placed and globally routed, before the detailed route (`make route` starts from it) |
| `make gds` | the ECO stage on the detailed route (threshold-voltage swaps for hold and slew; no wire moved), fill, the final database, DEF and netlist, and the GDS (`ROUTED=route` takes the routed database without the ECO) |
| `make eco-io` | the I/O ECO revision on the base's final database into build/eco/: the axis_* pins to the south edge, their port cells moved and the port paths repaired at the after-ECO budgets (flow/eco_io.tcl, eco/budgets.sdc), then the detailed route, timing ECO, fill and GDS stages of the base; build/eco/changes.txt lists the disturbed cells |
| `make views` | the hand-off views of doc/integration.rst in build/flow/views/: LEF, netlist, SPEF, constraints, chain file and one Liberty model per corner |
| `make signoff` | both revisions from the stages whose inputs changed: the base to GDS, its whole `signoff run` and the checks of our own on its final database and views (`make signoff-base`), then the I/O ECO, its sign-off run and checks (`make signoff-eco`); each part's time goes to build/flow/signoff_times.txt, and any verdict but PASS fails it (runs/make_signoff.rst). It runs outside CI and has not been run whole |
| `make check`, `make clock-report`, `make scan-flush`, `make xcheck`, `make trunk-layers` | the checks of our own, one at a time |

Each stage saves a database in build/flow/ and runs again only when the content of its inputs changes. OpenROAD runs at 8 threads, and the detailed route at `ROUTE_THREADS` (14 by default since run 28, 12 before; the router repeats exactly only at a fixed count). From an empty build folder `make gds` took 5 h 27 min on 15 cores in run 24 (3 h 44 min of it the detailed route; 2 h 38 min in run 21 with the builder's tree). In run 26 the detailed route took 3 h 11 min and peaked at 35.9 GB at 12 threads, with no swap in use, and the ECO stage, final database and GDS 9 minutes; the whole sign-off run takes about 2 hours at 14 jobs (1 h 51 min on run 26), and the views 52 minutes.

build/ is a working folder and is not part of the repository.
