# Snipefly-ENC

Snipefly-ENC is one of the four encoder slices of a camera readout ASIC. It takes 1,024 columns of a 16-bit scientific CMOS sensor as four pixels per cycle of a 900 MHz pixel clock and codes them losslessly, as eight independent 128-column stripes, into one AXI4-Stream packet per stripe row. Four engines each code two interleaved stripes with a blend of causal predictors, JPEG-LS context modeling and bias correction, and a length-limited Golomb code, and a row whose code would be larger than its pixels is sent raw. The block is built flat in ASAP7 at the SS corner with 20 register-file macros.

![Run 18 after one pass of the detailed route on the 457.92 by 114.48 um outline: memories along the north edge, M2 blue, M3 green, M4 red, M5 purple, M6 orange, M9 straps pink](runs/route.png)

The specification is doc/spec.rst, what is seen at the ports and registers is doc/interface.rst, and the integration notes are doc/integration.rst. doc/design_review.rst holds the review of the plan and the test or run that covers each finding.

## Status

The RTL, the reference model and the testbench are complete, and the flow is scripted from synthesis to GDS and the hand-off views. The first full pass has a routed database, a GDS and a whole sign-off run on the outline computed for 54% (run 18, runs/run18.rst), but its detailed route is dirty: the router's first pass (46 minutes at 12 threads) left 37,625 violations, and the passes that would clear them do not fit in one session with the sign-off run, so the database was saved after the first pass and taken through fill, GDS, sign-off and the checks of our own. The scripted ECO stage ran on it, found 0.9 ps of hold to repair at FF, and stopped in its detailed route with DRT-1231, so the final database takes the route without it. On that database setup is met in every mode and corner (func +16.5 ps at SS); hold misses by 4.5 ps at SS and 1.5 ps at FF, one endpoint each; 4 pins exceed the data slew limit at SS by up to 16.8 ps, and 7 register clock pins exceed the 60 ps clock slew at TT (65.3 ps). DRC and LVS fail on the router's violations and shorts. The static IR drop now passes (VDD 0.99%, VSS 0.96% against 3%), since the grid reaches every M4 stripe of every memory, and the RTL check passes on the final netlist. The whole sign-off run on it (started at 14:13 with 10 cores) had finished every check but routing, levels, goals, faults and record after 2 h 16 min, with its routing check still judging strips of the die with the router's DRC, and was stopped then so that the session's work could land; it gave no verdict and wrote no runs/signoff.csv. The design is not signed off: every failing check with its figure is in runs/run18.rst and signoff/pending. The late I/O ECO revision is not built yet.

RTL freeze: the RTL is frozen at commit 3d9f4d2, the RTL of the placement runs and of run 16. A later change to rtl/ needs a reason from a report, a review or a failing test.

| target (specification) | measured | source |
|---|---|---|
| pixel clock 900 MHz (1.111 ns) at SS, 35 ps setup and 8 ps hold uncertainty, 5% OCV | func WNS +16.5 ps at SS, TNS 0 (sign-off, extracted dirty route) | runs/run18.rst, run 18 |
| hold at FF | -1.5 ps on 1 of 51,895 endpoints in func and shift; -4.5 ps at SS on 1 (a pixel input port register); +0.7 ps at TT | runs/run18.rst, run 18 |
| register clock 100 MHz, scan shift 100 MHz | shift setup +866.5 ps at SS; clk_reg met in both modes (sign-off) | runs/run18.rst, run 18 |
| port delays of 445 ps (pixel and stream) and 5 ns (register port), counted from the mean clock arrival | port registers within the window at every corner (sign-off's clocks check); -47 to +53 ps of the mean at SS, -26 to +45 at FF (scripts/clock_report.tcl, flow SPEF) | runs/run18.rst, run 18 |
| clock pin slew at most 60 ps at TT | 65.3 ps on 7 of 24,868 register clock pins (sign-off and scripts/clock_report.tcl) | runs/run18.rst, run 18 |
| four pixels per cycle | 4.0 pixels per cycle in the workload run | `signoff run ... --only bench` |
| about 50,000 cells | 121,480 cells at PREDICTORS = 3 after synthesis (125,089 at 4, 130,820 at 5), 24,868 flip-flops, buffers aside; 151,470 cells in the final netlist, fill and taps aside | runs/synth_full_rtl.rst; runs/run18.rst, run 18 |
| 20 memories | 20 `fakeregfile_128x64` behind `sram_1r1w_128x64` | |
| 4:1 outline, long edges east-west, 54% utilization | 457.92 by 114.48 um, 54.1% on the final database (cells 22,470 um2, taps 181 um2, memories 5,618 um2 on a 52,299 um2 core) | scripts/check_floorplan.tcl on the final database of run 18 |
| pins: pixel, clock and register port west, output east | held by scripts/check_floorplan.tcl | runs/clock_checks.rst, run 16 |
| signals on M1 to M7, power on M8 and M9 | routed on M2 to M7 (M7 1,321 um of 913,267 um); grid on M8 and M9 only | runs/run18.rst, run 18 |
| SLVT at most 32% of cells | 0.7% of 151,470 cells | scripts/check_floorplan.tcl on the final database of run 18 |
| scan: 8 chains, 7 on `clk_pix` and 1 on `clk_reg` | 3,546 (chain 6: 3,547) and 41 flip-flops, a pattern shifted through every chain of the final netlist | runs/run18.rst, run 18 |
| static IR drop at most 3% per rail | VDD 0.99% and VSS 0.96%, both at memory supply pins; 0.67% and 0.88% at the worst standard cell | runs/run18.rst, run 18 |
| routed clean on M1 to M7 | not reached: 37,625 router violations after the first pass, 1,480 shorts in LVS | runs/run18.rst, run 18 |
| both revisions signed off (base and after the I/O ECO) | not reached | signoff/pending |

The cell count is far above the plan's 50,000 in every unit but the distributor and register block. The engines carry most of it (about 27,000 cells each against 9,000): a 17-stage blend pipeline with a Booth product and a radix-4 divider, 256 context valid bits, and a 16-entry write queue of 77-bit words per engine. `PREDICTORS` moves the total by only 4% per predictor, so it is set to 3, the value nearest the plan. The locked limits give a planned size of 100,000 cells, which is not the requirements' 50,000; both figures are in signoff/pending.

### Outline for 54% utilization

The final database of run 18 holds 22,470 um2 of cells, 181 um2 of taps and 5,618 um2 of memories, 28,268 um2 in all (fill aside). At 54% that needs a core of 52,349 um2. On a 4:1 outline whose core is one row (0.27 um) lower than the die, 4H (H - 0.27) = 52,349 um2 gives a die of 458.14 by 114.53 um, 52,472 um2. Rounded to whole steps of 2.16 um in height, so that the memories' M4 pins stay on the track grid, the die is 457.92 by 114.48 um (52,423 um2), which gives 54.1%; the next step (116.64 um) would give 51.8%. Run 18 is built on that outline, which run 17's cell area had given. The cell area is that of the dirty route without the ECO stage's 6 cells. The locked limits hold no goal on die_area_um2 yet; the project's sign-off configuration carries one at 52,423 um2.

### Checks of our own

The sign-off command makes every check that it names. These scripts cover what it does not, and each was seen to fail on a bad input (the run records say which):

| script | what it holds | record |
|---|---|---|
| scripts/check_floorplan.tcl (`make check`) | outline, memory pairs and channels, keep-outs, pin sides, routing and grid layers, straps over the memories, utilization as the specification defines it, SLVT share at most 32%, the 8 scan chains | runs/clock_checks.rst |
| scripts/clock_report.tcl (`make clock-report`) | insertion delay, skew, memory lead and port register spread per clock at SS, FF and TT, one corner per session; clock pin slew at TT | runs/clock_checks.rst, runs/clock_tree.rst |
| scripts/scan_flush.sh (`make scan-flush`) | a pattern shifted through every scan chain of a database's netlist, four-state | runs/scan_flush.rst |
| scripts/xcheck.sh (`make xcheck`) | no control output unknown after reset, four-state Icarus | runs/xcheck.rst |
| scripts/stream_gds.sh, scripts/check_stream.py | the GDS holds every cell's layout (only the memory, which ships without one, may be empty) and the signal vias | runs/gds_stream.rst |

## Use

The tools are the machine's own: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository. The kit is ASAP7 as the OpenROAD flow scripts install it under /opt/orfs/flow/platforms/asap7.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the flow through global placement, `signoff run --early` on that database, the floorplan and scan check, and the four-state reset check |
| `make model` | codes and decodes the model's test images at PREDICTORS 3, 4 and 5 and fails on any mismatch |
| `make cases` | writes the testbench cases in tests/cases/ again from the model |
| `make place` | synthesis, scan swap, floorplan, power grid, global and detailed placement |
| `make route` | clock tree, repair after the tree (func, then shift), global route with repair, detailed route (`DROUTE_END_ITER=N` stops the router after pass N and saves the dirty route; runs 17 and 18 used 0) |
| `make gds` | the ECO stage on the routed database, fill, the final database, DEF and netlist, and the GDS (`ROUTED=route` takes the routed database without the ECO) |
| `make views` | the hand-off views of doc/integration.rst in build/flow/views/: LEF, netlist, SPEF, constraints, chain file and one Liberty model per corner |
| `make signoff` | everything above from a clean checkout, then the whole `signoff run`, the checks of our own on the final database and the views; it runs outside CI |
| `make check`, `make clock-report`, `make scan-flush`, `make xcheck` | the checks of our own, one at a time |

Each stage saves a database in build/flow/ and runs again only when the content of its inputs changes. OpenROAD runs at 8 threads, and the detailed route and the ECO stage's route at `ROUTE_THREADS` (12 by default; the router repeats exactly only at a fixed count).

build/ is a working folder and is not part of the repository.
