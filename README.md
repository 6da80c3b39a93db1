# Snipefly-ENC

Snipefly-ENC is one of the four encoder slices of a camera readout ASIC. It takes 1,024 columns of a 16-bit scientific CMOS sensor as four pixels per cycle of a 900 MHz pixel clock and codes them losslessly, as eight independent 128-column stripes, into one AXI4-Stream packet per stripe row. Four engines each code two interleaved stripes with a blend of causal predictors, JPEG-LS context modeling and bias correction, and a length-limited Golomb code, and a row whose code would be larger than its pixels is sent raw. The block is built flat in ASAP7 at the SS corner with 20 register-file macros.

![Run 17 after one pass of the detailed route: memories along the north edge, M2 blue, M3 green, M4 red, M5 purple, M6 orange, M9 straps pink; the empty south-west and eastern corners carry only the rails](runs/route.png)

The specification is doc/spec.rst, what is seen at the ports and registers is doc/interface.rst, and the integration notes are doc/integration.rst. doc/design_review.rst holds the review of the plan and the test or run that covers each finding.

## Status

The RTL, the reference model and the testbench are complete, and the flow is scripted from synthesis to GDS and the hand-off views. The first full pass (runs 16 and 17 of the run records) has a routed database, a GDS and a sign-off run of the whole configuration, but its detailed route is dirty: one pass of the router (98.5 minutes at 8 threads) left 38,132 violations, and the next pass would have taken about three hours, so the database was saved after the first pass and taken through fill, GDS, sign-off and the checks of our own (runs/route.rst, runs/signoff_first.rst). On that database setup is met in every mode and corner (func +27.1 ps at SS), hold misses by 1.8 ps at FF on 6 endpoints, and 8 pins exceed the slew limit at SS by up to 15 ps. DRC and LVS fail on the router's violations and shorts. The sign-off run finished every check but routing, goals and record (power is 107.5 mW at TT on the workload; VDD drops 6.27% and VSS 7.98% at the memories' supply pins against 3%), and was stopped at the end of the session before routing, goals and record had finished, so it gave no verdict. The design is not signed off: every failing check with its figure is in runs/signoff_first.rst and signoff/pending. The late I/O ECO revision is not built yet.

RTL freeze: the RTL is frozen at commit 3d9f4d2, the RTL of the placement runs and of run 16. A later change to rtl/ needs a reason from a report, a review or a failing test.

| target (specification) | measured | source |
|---|---|---|
| pixel clock 900 MHz (1.111 ns) at SS, 35 ps setup and 8 ps hold uncertainty, 5% OCV | func WNS +27.1 ps at SS, TNS 0 (sign-off, extracted dirty route) | runs/signoff_first.rst, run 17 |
| hold at FF | -1.8 ps on 6 of 51,895 endpoints in func and shift (4.5 ps in all); +15.0 ps at SS | runs/signoff_first.rst, run 17 |
| register clock 100 MHz, scan shift 100 MHz | shift setup +512 ps at SS before the tree's repair; shift hold met at both corners after it | runs/clock_tree.rst, run 16 |
| port delays of 445 ps (pixel and stream) and 5 ns (register port), counted from the mean clock arrival | port registers within -35 to +34 ps of the mean at SS, -22 to +31 at FF, against the 56 ps window (routed SPEF) | runs/signoff_first.rst, run 17 |
| clock pin slew at most 60 ps at TT | 46.3 ps (routed SPEF) | runs/signoff_first.rst, run 17 |
| four pixels per cycle | 4.0 pixels per cycle in the workload run | `signoff run ... --only bench` |
| about 50,000 cells | 121,480 cells at PREDICTORS = 3 after synthesis (125,089 at 4, 130,820 at 5), 24,868 flip-flops, buffers aside; 149,839 cells in the final netlist, fill and taps aside | runs/synth_full_rtl.rst; runs/signoff_first.rst, run 17 |
| 20 memories | 20 `fakeregfile_128x64` behind `sram_1r1w_128x64` | |
| 4:1 outline, long edges east-west, 54% utilization | 466.56 by 116.64 um, 51.7% on the final database (cells 22,277 um2, taps 183 um2, memories 5,618 um2 on a 54,294 um2 core); 457.92 by 114.48 um gives 53.7% | scripts/check_floorplan.tcl on the final database of run 17 |
| pins: pixel, clock and register port west, output east | held by scripts/check_floorplan.tcl | runs/clock_checks.rst, run 16 |
| signals on M1 to M7, power on M8 and M9 | routed on M2 to M7 (M7 1,165 um of 865,452 um); grid on M8 and M9 only | runs/route.rst, run 17 |
| SLVT at most 32% of cells | 0.5% of 149,839 cells | scripts/check_floorplan.tcl on the final database of run 17 |
| scan: 8 chains, 7 on `clk_pix` and 1 on `clk_reg` | 3,546 (chain 6: 3,547) and 41 flip-flops, a pattern shifted through every chain of the final netlist | runs/signoff_first.rst, run 17 |
| static IR drop at most 3% per rail | VDD 6.27% and VSS 7.98% at the memories' supply pins; 0.65% and 1.06% at the worst standard cell | runs/signoff_first.rst, run 17 |
| routed clean on M1 to M7 | not reached: 38,132 router violations after the first pass, 1,638 shorts in LVS | runs/route.rst, runs/signoff_first.rst, run 17 |
| both revisions signed off (base and after the I/O ECO) | not reached | signoff/pending |

The cell count is far above the plan's 50,000 in every unit but the distributor and register block. The engines carry most of it (about 27,000 cells each against 9,000): a 17-stage blend pipeline with a Booth product and a radix-4 divider, 256 context valid bits, and a 16-entry write queue of 77-bit words per engine. `PREDICTORS` moves the total by only 4% per predictor, so it is set to 3, the value nearest the plan. The locked limits give a planned size of 100,000 cells, which is not the requirements' 50,000; both figures are in signoff/pending.

### Outline for 54% utilization

The final database of run 17 holds 22,277 um2 of cells, 183 um2 of taps and 5,618 um2 of memories, 28,078 um2 in all (fill aside). At 54% that needs a core of 51,996 um2. On a 4:1 outline whose core is one row (0.27 um) lower than the die, 4H (H - 0.27) = 51,996 um2 gives a die of 456.59 by 114.15 um, 52,119 um2. Rounded to whole steps of 2.16 um in height, so that the memories' M4 pins stay on the track grid, the die is 457.92 by 114.48 um (52,423 um2), which gives 53.7%. The dirty route's cell area is final in the sense that no ECO has run; repair of its hold and slew misses would add a few cells.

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
| `make route` | clock tree, repair after the tree (func, then shift), global route with repair, detailed route (`DROUTE_END_ITER=N` stops the router after pass N and saves the dirty route; run 17 used 0) |
| `make gds` | the ECO stage on the routed database, fill, the final database, DEF and netlist, and the GDS (`ROUTED=route` takes the routed database without the ECO) |
| `make views` | the hand-off views of doc/integration.rst in build/flow/views/: LEF, netlist, SPEF, constraints, chain file and one Liberty model per corner |
| `make signoff` | everything above from a clean checkout, then the whole `signoff run`, the checks of our own on the final database and the views; it runs outside CI |
| `make check`, `make clock-report`, `make scan-flush`, `make xcheck` | the checks of our own, one at a time |

Each stage saves a database in build/flow/ and runs again only when the content of its inputs changes. OpenROAD runs at 8 threads throughout.

build/ is a working folder and is not part of the repository.
