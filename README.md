# Snipefly-ENC

Snipefly-ENC is one of the four encoder slices of a camera readout ASIC. It takes 1,024 columns of a 16-bit scientific CMOS sensor as four pixels per cycle of a 900 MHz pixel clock and codes them losslessly, as eight independent 128-column stripes, into one AXI4-Stream packet per stripe row. Four engines each code two interleaved stripes with a blend of causal predictors, JPEG-LS context modeling and bias correction, and a length-limited Golomb code, and a row whose code would be larger than its pixels is sent raw. The block is built flat in ASAP7 at the SS corner with 20 register-file macros.

![Run 21, routed clean on the 457.92 by 114.48 um outline: memories along the north edge, M2 blue, M3 green, M4 red, M5 purple, M6 orange, M9 straps pink](runs/route.png)

The specification is doc/spec.rst, what is seen at the ports and registers is doc/interface.rst, and the integration notes are doc/integration.rst. doc/design_review.rst holds the review of the plan and the test or run that covers each finding.

## Status

The RTL, the reference model and the testbench are complete, and the flow is scripted from synthesis to GDS and the hand-off views. The first full pass is signed off: run 21 (runs/run21.rst) ends SIGNOFF PASS with 28 checks passed in a whole sign-off run (`signoff run signoff/snipefly_enc.toml -j 10 --record`, 1 h 34 min), and its figures are in runs/signoff.csv. Run 21 takes run 18's placement again with two changes: the power grid's V8 arrays are drawn at the deck's cut pitch in the grid stage, and after the tree every leaf clock buffer more than 20 um from its registers moves to them (46 moved). The detailed router cleared its 38,064 first-pass violations in 7 passes (2 h 38 min at 12 threads), and an ECO stage swaps threshold voltages (119 for hold, 4 for slew) before fill and GDS. On the final database setup and hold are met in every mode and corner, no pin exceeds a slew or capacitance limit, the clock pin slew at TT is 59.3 ps against 60, LVS and DRC pass, and the static IR drop is 0.99% on VDD and 0.96% on VSS against 3%. Two margins are thin: the clock pin slew (0.7 ps) and the port register spread at SS (0.6 ps). The specification's M6 clock trunk with its early memory branch is in the flow as `CLOCK_TREE=trunk` but not signed off: run 22 routed it clean with the trunk on M6 and M7, and its sign-off stopped in five netlist checks on clock nets that shared their buffers' names; run 23 renames them in the ECO stage (runs/run22.rst). Run 24, the same stages built again from an empty build folder with the same figures, passed every check that reported in a whole sign-off run (26 checks, none failed) before that run was stopped at the end of a working session with its routing check and the record still to come (runs/run24.rst). The late I/O ECO revision is not built yet.

RTL freeze: the RTL is frozen at commit 3d9f4d2, the RTL of the placement runs and of run 16. A later change to rtl/ needs a reason from a report, a review or a failing test.

| target (specification) | measured | source |
|---|---|---|
| pixel clock 900 MHz (1.111 ns) at SS, 35 ps setup and 8 ps hold uncertainty, 5% OCV | func WNS +24.6 ps at SS, TNS 0 (sign-off, extracted clean route) | runs/run21.rst, run 21 |
| hold at FF | +3.8 ps at FF (the port register u_distributor/beat_row_reg), +9.5 ps at SS, +5.6 ps at TT, in func and shift (sign-off) | runs/run21.rst, run 21 |
| register clock 100 MHz, scan shift 100 MHz | shift setup +871.8 ps at SS; clk_reg met in both modes (sign-off) | runs/run21.rst, run 21 |
| port delays of 445 ps (pixel and stream) and 5 ns (register port), counted from the mean clock arrival | port registers within the window at every corner: at most 55.0 ps from the mean at SS, 48.8 at TT, 47.0 at FF, against 55.6 (sign-off's clocks check) | runs/run21.rst, run 21 |
| clock pin slew at most 60 ps at TT | 59.3 ps at u_engine1/u_stats/k_21[1]_reg/CLK, 0 of 24,868 register clock pins over (sign-off and scripts/clock_report.tcl) | runs/run21.rst, run 21 |
| four pixels per cycle | 4.0 pixels per cycle in the workload run | `signoff run ... --only bench` |
| about 50,000 cells | 121,480 cells at PREDICTORS = 3 after synthesis (125,089 at 4, 130,820 at 5), 24,868 flip-flops, buffers aside; 151,470 cells in the final netlist, fill and taps aside | runs/synth_full_rtl.rst; runs/run19.rst, run 19 |
| 20 memories | 20 `fakeregfile_128x64` behind `sram_1r1w_128x64` | |
| 4:1 outline, long edges east-west, 54% utilization | 457.92 by 114.48 um, 54.0% on the final database (cells 22,467 um2 by sign-off, memories 5,618 um2, on a 52,299 um2 core) | scripts/check_floorplan.tcl on the final database of run 21 |
| pins: pixel, clock and register port west, output east | held by scripts/check_floorplan.tcl | runs/clock_checks.rst, run 16 |
| signals on M1 to M7, power on M8 and M9 | routed on M2 to M7 (M7 1,101 um of 908,915 um); grid on M8 and M9 only | runs/run21.rst, run 21 |
| SLVT at most 32% of cells | 0.9% of 151,441 cells (LVT 133,799, RVT 16,341, SLVT 1,301) | scripts/check_floorplan.tcl on the final database of run 21 |
| scan: 8 chains, 7 on `clk_pix` and 1 on `clk_reg` | 3,546 (chain 6: 3,547) and 41 flip-flops, a pattern shifted through every chain of the final netlist | runs/run21.rst, run 21 |
| static IR drop at most 3% per rail | VDD 0.99% (6.95 mV) and VSS 0.96% (6.72 mV), both at memory supply pins (sign-off) | runs/run21.rst, run 21 |
| routed clean on M1 to M7 | routing passes (sign-off: 0 opens, 0 shorts, 0 router markers, nothing above M7); LVS passes; DRC passes (0 judged markers) | runs/run21.rst, run 21 |
| both revisions signed off (base and after the I/O ECO) | base: SIGNOFF PASS (28 checks); the ECO revision is not built | runs/run21.rst, runs/signoff.csv, signoff/pending |

The cell count is far above the plan's 50,000 in every unit but the distributor and register block. The engines carry most of it (about 27,000 cells each against 9,000): a 17-stage blend pipeline with a Booth product and a radix-4 divider, 256 context valid bits, and a 16-entry write queue of 77-bit words per engine. `PREDICTORS` moves the total by only 4% per predictor, so it is set to 3, the value nearest the plan. The locked limits give a planned size of 100,000 cells, which is not the requirements' 50,000; both figures are in signoff/pending.

### Outline for 54% utilization

The final database of run 18 holds 22,470 um2 of cells, 181 um2 of taps and 5,618 um2 of memories, 28,268 um2 in all (fill aside). At 54% that needs a core of 52,349 um2. On a 4:1 outline whose core is one row (0.27 um) lower than the die, 4H (H - 0.27) = 52,349 um2 gives a die of 458.14 by 114.53 um, 52,472 um2. Rounded to whole steps of 2.16 um in height, so that the memories' M4 pins stay on the track grid, the die is 457.92 by 114.48 um (52,423 um2), which gives 54.1%; the next step (116.64 um) would give 51.8%. Run 18 is built on that outline, which run 17's cell area had given. Run 19's final database holds the same cells, since its ECO stage only swaps cells for others of the same size, and gives the same 54.1%. Run 21, placed again from run 18's netlist, gives 54.0% (22,467 um2 of cells by sign-off). The locked limits hold no goal on die_area_um2 yet; the project's sign-off configuration carries one at 52,423 um2.

### Checks of our own

The sign-off command makes every check that it names. These scripts cover what it does not, and each was seen to fail on a bad input (the run records say which):

| script | what it holds | record |
|---|---|---|
| scripts/check_floorplan.tcl (`make check`) | outline, memory pairs and channels, keep-outs, pin sides, routing and grid layers, straps over the memories, utilization as the specification defines it, SLVT share at most 32%, the 8 scan chains | runs/clock_checks.rst |
| scripts/clock_report.tcl (`make clock-report`) | insertion delay, skew, memory lead and port register spread per clock at SS, FF and TT, one corner per session; clock pin slew at TT | runs/clock_checks.rst, runs/clock_tree.rst |
| scripts/scan_flush.sh (`make scan-flush`) | a pattern shifted through every scan chain of a database's netlist, four-state | runs/scan_flush.rst |
| scripts/xcheck.sh (`make xcheck`) | no control output unknown after reset, four-state Icarus | runs/xcheck.rst |
| scripts/trunk_layers.py (`make trunk-layers`) | the `clk_pix` trunk and branch nets of the trunk tree routed on M6 and M7, with no run below M6 longer than 2 um; it fails on a database without their wires (the tree stage's) | runs/run22.rst |
| scripts/stream_gds.sh, scripts/check_stream.py | the GDS holds every cell's layout (only the memory, which ships without one, may be empty) and the signal vias | runs/gds_stream.rst |

## Use

The tools are the machine's own: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository. The kit is ASAP7 as the OpenROAD flow scripts install it under /opt/orfs/flow/platforms/asap7.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the flow through global placement, `signoff run --early` on that database, the floorplan and scan check, and the four-state reset check |
| `make model` | codes and decodes the model's test images at PREDICTORS 3, 4 and 5 and fails on any mismatch |
| `make cases` | writes the testbench cases in tests/cases/ again from the model |
| `make place` | synthesis, scan swap, floorplan, power grid, global and detailed placement |
| `make route` | clock tree, repair after the tree (func, then shift), global route with repair, detailed route (`DROUTE_END_ITER=N` stops the router after pass N and saves the dirty route; runs 17 and 18 used 0, run 19 the default). `CLOCK_TREE=builder` (the default, run 21) builds one balanced tree with the tree builder; `CLOCK_TREE=trunk` builds the specification's M6 trunk with an early memory branch (flow/cts_trunk.tcl), routes the trunk on M6 and M7, and repairs in a session of its own (runs 22 and 23, not signed off) |
| `make gds` | the ECO stage on the routed database (threshold-voltage swaps for hold and slew; no wire moved), fill, the final database, DEF and netlist, and the GDS (`ROUTED=route` takes the routed database without the ECO) |
| `make views` | the hand-off views of doc/integration.rst in build/flow/views/: LEF, netlist, SPEF, constraints, chain file and one Liberty model per corner |
| `make signoff` | everything above from a clean checkout, then the whole `signoff run`, the checks of our own on the final database and the views; it runs outside CI |
| `make check`, `make clock-report`, `make scan-flush`, `make xcheck`, `make trunk-layers` | the checks of our own, one at a time |

Each stage saves a database in build/flow/ and runs again only when the content of its inputs changes. OpenROAD runs at 8 threads, and the detailed route at `ROUTE_THREADS` (12 by default; the router repeats exactly only at a fixed count). From an empty build folder the stage times of `make gds` add up to about 4 h 30 min on 15 cores (runs 18 and 19, 2 h 43 min of it the detailed route; 2 h 38 min in run 21), and the router peaks at 47.8 GB of memory in the router, so the machine needs a swap file beside 47 GB.

build/ is a working folder and is not part of the repository.
