# Snipefly-ENC

Snipefly-ENC is one of the four encoder slices of a camera readout ASIC. It takes 1,024 columns of a 16-bit scientific CMOS sensor as four pixels per cycle of a 900 MHz pixel clock and codes them losslessly, as eight independent 128-column stripes, into one AXI4-Stream packet per stripe row. Four engines each code two interleaved stripes with a blend of causal predictors, JPEG-LS context modeling and bias correction, and a length-limited Golomb code, and a row whose code would be larger than its pixels is sent raw. The block is built flat in ASAP7 at the SS corner with 20 register-file macros.

![Run 30, the mended RTL's base, routed clean and signed off on the 457.92 by 114.48 um outline: memories along the north edge, M2 blue, M3 green, M4 red, M5 purple, M6 orange, M7 cyan, M8 straps olive, M9 straps pink](runs/route_run30.png)

The specification is doc/spec.rst, what is seen at the ports and registers is doc/interface.rst, and the integration notes are doc/integration.rst. doc/design_review.rst holds the review of the plan and the test or run that covers each finding.

## Status

The RTL, the reference model, the testbench and the flow from synthesis to GDS and the hand-off views are complete. Five faults found by driving the ports were mended in the RTL, each with a directed testbench that failed before its mend and passes after it (runs/directed.rst). The flow builds the grid on M8 and M9, sign-off takes the static drop with the block fed only at the north and south ends of its M9 straps, and `scan_en` is timed in the shift mode (runs/grid_m8.rst).

The base revision of the mended RTL is run 30 (runs/run30.rst), `make gds` from an empty build folder with the flow's defaults, and its I/O ECO revision is run 31 (runs/run31.rst), `make eco-io` on run 30's final database. The databases handed over were made in that order in one build folder, and `make signoff`, run whole in one command on that folder at commit 8016adb, passes on them in 2 h 34 min: with both revisions' stages up to date, it ran the base's whole sign-off run (SIGNOFF PASS, 29 checks passed, the record check among them), `make checks-base`, the ECO revision's whole sign-off run (SIGNOFF PASS, 30 checks passed), `make checks-eco` (for each revision the views, the floorplan check, the clock report, the scan flush through every chain and the trunk layers) and `make xcheck`. runs/signoff.csv holds both revisions' figures from their `--record` runs on the same databases (28 and 29 checks passed, the record check not applicable). Runs 28 and 29 (below) are the pair of both revisions of the RTL before the mends.

RTL freeze: the RTL is frozen at commit 6c8efbd, the mended RTL of run 30. A later change to rtl/ needs a reason from a report, a review or a failing test.

### Run 30, the base revision

The flow carries the closure work of runs 24 to 28:

* every pin placed by script, grouped by interface and in bit order, the stream on the east edge below the memories (doc/integration.rst, Pins), held by scripts/check_floorplan.tcl;
* the units started in their slices before global placement, so that they stay in data-flow order beneath their memories through the route (runs/route_units.png, runs/placement_regions.rst);
* the rail V1 arrays at 0.54 um pitch, which brought the detailed router's peak from 47.7 GB to 35.9 to 38.8 GB (runs/route_memory.rst);
* scan chains that keep each clock group together and a tree stage that balances the gated branches at SS and FF, which cut the hold buffers after the tree from 9,535 (run 24) to 1,969 (run 28) and 2,484 (run 30, 298 more flip-flops an engine) and the skew from 108, 94 and 98 ps at SS, FF and TT to 68, 45 and 53 ps (runs/clock_study.rst);
* the clock leaf split on the global route (`make leaf`), which cuts in two the leaf nets whose clock pins come within 10 ps of the 60 ps slew limit at TT. Run 26, without it, failed sign-off on 4 clock pins at 62.6 ps (runs/run26.rst, runs/eco_leaf.rst); run 30 needed no split (45.0 ps on global route parasitics).

Synthesis gives 138,027 cells and 26,070 flip-flops, and the die is held at the specification's limit of 52,423 um2 (457.92 by 114.48 um), where the cells give 53.5% utilization. `clk_pix` runs from the middle of the west edge along an M6 trunk to a balanced tree (1,034 um on M6 and 433 um on M7), with the memory clock gates on an early branch. The detailed router cleared its 42,389 first-pass violations in 7 passes (1 h 34 min at 14 threads, 38.2 GB peak). The ECO stage swaps threshold voltages (7 for setup, 13 for hold, one of them a path's endpoint flip-flop, and 4 for slew), and the final stage removes 132 memory stack V8 arrays that an M8 strap's joint to M9 covers, which the first sign-off run found as V8 spacing and width errors, and gives the engines' row ring flip-flops the RTL's names, so that the rtl check proves them. Sign-off's timing passes in both modes at every corner: setup is met by +5.5 ps at SS and hold by +6.0 ps at FF, with `scan_en` timed in the shift mode. LVS and DRC pass, and the static IR drop with the block fed only at the north and south ends of its M9 straps is 1.48% on VDD and 1.53% on VSS against 3% (sign-off). The memory clocks lead the mean register by 40 to 66 ps at FF against the 37 to 47 ps that the memory inputs need, and utilization is 53.5% against the 54% target (signoff/pending). The base ends SIGNOFF PASS (28 checks). The hand-off views pass their own checks (`make views`), and the checks of our own pass on the final database.

### Run 31, the I/O ECO revision

`make eco-io` (runs/run31.rst) moves the 150 stream pins of run 30's final database to the eastern third of the south edge and repairs the port paths at the after-ECO budgets with 126 cells added, 161 moved and 103 resized (287 added or moved against 1,500). The mended RTL gates `axis_tvalid` with the synchronized pixel reset, whose release crosses the block from the west edge and misses the 580 ps budget in one cycle (-108.6 ps at SS after the edit). The release also clears the output stage, so `eco/reset_release.sdc` gives that path two cycles, and the directed testbench reset_release checks the condition this rests on. The detailed route ended clean in 7 passes (1 h 24 min at 14 threads, 40.8 GB peak, 1,023,687 um of wire). Sign-off's frozen check reads no change to the ports, the clock tree, the logic or the outline against run 30, setup is met by +5.9 ps at SS and hold by +6.0 ps at FF, the static drop is 1.48% on VDD and 1.53% on VSS, and the revision ends SIGNOFF PASS (29 checks). The views and the checks of our own pass on its final database (`make checks-eco`), and the clock report reads the base's tree to within 1 ps at SS, TT and FF.

### Runs 28 and 29, before the mends

Runs 28 and 29 are of the RTL and flow of commit b66fd9f, before the mends, with no M8 strap, with the static drop taken with every M9 strap fed along its whole length, and with `scan_en` held constant in both sign-off modes. Run 28 (runs/run28.rst), the base, ends SIGNOFF PASS with 28 checks (setup +22.2 ps at SS, hold +6.8 ps at FF).

The I/O ECO revision (`make eco-io`, runs/run29.rst) is applied to run 28's final database as run 29. It moves the stream pins to the eastern third of the south edge and repairs the port paths at the after-ECO budgets (535 ps for the pixel inputs, 580 ps for the stream) with 125 cells added, 177 moved and 63 resized, 302 added or moved against the 1,500 allowed. Its detailed route ended clean in 7 passes (52 min at 14 threads, 37.4 GB peak), once every net whose kept wire ends on a gcell line at one of its pins had its wires removed as well: the first route stopped in its third pass on DRT-1231 at such a pin that the first pass's box boundaries had missed (flow/eco_routed.tcl). Sign-off of the ECO revision (`signoff run signoff/snipefly_enc_eco.toml --record`) ends SIGNOFF PASS with 29 checks passed (58 min at 14 jobs). Its frozen check reads no change to the ports, clock tree, logic or outline against run 28, the ECO netlist is proved equal to the frozen RTL's synthesized netlist, setup is met by +21.3 ps at SS and hold by +7.0 ps at FF, and the clock report is that of the base to within 1 ps at every corner.

The targets table gives run 30, the mended RTL's base, and run 31, its ECO revision, where sign-off or the checks of our own have measured them, and runs 28 and 29 where they have not, as each row says.

| target (specification) | measured | source |
|---|---|---|
| pixel clock 900 MHz (1.111 ns) at SS, 35 ps setup and 8 ps hold uncertainty, 5% OCV | run 30: func WNS +5.5 ps at SS, TNS 0; +200.4 ps at TT, +264.2 ps at FF (sign-off's slack check passes, 42 items). Run 28: +22.2 ps at SS | runs/run30.rst, run 30; runs/run28.rst, run 28 |
| hold at FF | run 30: +6.0 ps at FF (`scan_in[2]` path aside, whose endpoint the ECO stage swapped), +17.5 ps at SS, +10.5 ps at TT, in func and shift (sign-off). Run 28: +6.8 ps at FF | runs/run30.rst, run 30 |
| setup and hold of `scan_en` in the shift mode | timed in the shift mode, 5 ns on each clock, and buffered as a tree in the placement stage; run 30's shift mode, `scan_en` free, meets setup by +852.8 ps at SS and hold by +6.0 ps at FF over all its paths (sign-off). Runs 28 and 29 held it constant, a miss | runs/run30.rst, run 30; runs/grid_m8.rst |
| register clock 100 MHz, scan shift 100 MHz | run 30: shift setup +852.8 ps at SS, +936.4 ps at TT, +980.3 ps at FF; clk_reg met in both modes (sign-off) | runs/run30.rst, run 30 |
| port delays of 445 ps (pixel and stream) and 5 ns (register port), counted from the mean clock arrival | run 30: the 271 `clk_pix` port registers within 22.8 ps of the mean at SS, 15.6 ps at TT and 10.9 ps at FF, against 55.6 ps (sign-off's clocks check); -12 to +23 ps from the mean at SS (scripts/clock_report.tcl with the views' SPEF). Run 28: at most 30.7 ps from the mean at SS (sign-off) | runs/run30.rst, run 30 |
| after the I/O ECO: 535 ps (pixel inputs) and 580 ps (stream), stream pins on the eastern third of the south edge, at most 1,500 cells added or moved | run 31 on run 30: setup +5.9 ps at SS (engine 2's write queue), `axis_tready` +17.8 ps at SS, hold +6.0 ps at FF; 287 cells added or moved; ports, clock tree, logic and outline frozen against run 30 (sign-off). The pixel reset's release to `axis_tvalid` has two cycles (eco/reset_release.sdc). RTL of b66fd9f (run 29 on run 28): setup +21.3 ps at SS (`axis_tready`), stream outputs +81.5 ps at SS, hold +7.0 ps at FF; 302 cells added or moved; ports, clock tree, logic and outline frozen against run 28 (sign-off) | runs/run31.rst, run 31; runs/run29.rst, run 29 |
| clock pin slew at most 60 ps at TT | run 30: 38.7 ps at TT over the 26,070 register clock pins (sign-off), 43.6 ps at a memory's `wclk` (scripts/clock_report.tcl with the views' SPEF). Run 28: 51.8 ps (sign-off); run 26, without the leaf split: 62.6 ps, 4 pins over | runs/run30.rst, run 30; runs/run26.rst |
| four pixels per cycle | 4.0 pixels per cycle in the workload run | `signoff run ... --only bench` |
| about 50,000 cells (estimate); 125,000 planned after the trial synthesis | missed: 138,027 cells (127,102 of them not buffers) and 26,070 flip-flops after synthesis at PREDICTORS = 3 (run 30), 10% over the 125,000 planned and 2.8 times the estimate. The engines' blend pipeline, write queue, context valid bits and packet state are flip-flops, and the RTL mends added 298 flip-flops per engine (run 28, before them: 131,562 cells and 24,868 flip-flops). 147,149 cells on the final database, fill and taps aside | runs/run30.rst, run 30; runs/synth_full_rtl.rst; signoff/pending (cell_count) |
| 20 memories | 20 `fakeregfile_128x64` behind `sram_1r1w_128x64` | |
| 4:1 outline, long edges east-west, 54% utilization | 457.92 by 114.48 um, 53.5% on the final database, the die held at the specification's 52,423 um2 limit, open by 0.5 points | scripts/check_floorplan.tcl on the final database of run 30; signoff/pending |
| pins: pixel, clock and register port west, output east | placed by script in interface groups and bit order, the stream below the memories, held by scripts/check_floorplan.tcl; pin map in doc/integration.rst | runs/check_floorplan_moved_pin.rst, runs/pin_map.rst, runs/run30.rst |
| signals on M1 to M7, power on M8 and M9 | signals on M2 to M7 (M6 81,851 um and M7 3,758 um of 1,007,035 um), M1 and M2 rails, 42 M8 straps and 152 M9 straps (scripts/check_floorplan.tcl) | runs/run30.rst, run 30 |
| SLVT at most 32% of cells | 1.3% of 147,149 cells (LVT 141,374, RVT 3,881, SLVT 1,894) | scripts/check_floorplan.tcl on the final database of run 30 |
| scan: 8 chains, 7 on `clk_pix` and 1 on `clk_reg` | 3,717 (chains 1 to 6: 3,718) and 41 flip-flops, a pattern shifted through every chain of the final netlist (scripts/scan_flush.sh) | runs/run30.rst, run 30 |
| static IR drop at most 3% per rail, from a feed the chip can give | run 30, fed at the north and south ends of the M9 straps only (152 points a net): VDD 1.48% (10.4 mV) and VSS 1.53% (10.7 mV) (sign-off); OpenROAD's analysis of a trial placement had estimated 2.76% and 2.93%. Run 28: 0.99% and 1.00% with every strap fed along its whole length, a feed the chip cannot give | runs/run30.rst, run 30; runs/grid_m8.rst |
| routed clean on M1 to M7 | run 30: detailed route clean after 7 passes; routing, LVS and DRC pass (sign-off) | runs/run30.rst, run 30 |
| both revisions signed off (base and after the I/O ECO) | mended RTL: base SIGNOFF PASS (28 checks, run 30) and ECO revision SIGNOFF PASS (29 checks, run 31 on run 30), on the databases handed over, where `make signoff` passes whole (commit 8016adb), with both sign-off runs, `make checks-base`, `make checks-eco` and `make xcheck`. RTL of b66fd9f: base SIGNOFF PASS (28 checks, run 28) and ECO revision SIGNOFF PASS (29 checks, run 29 on run 28) | runs/run30.rst, runs/run31.rst, runs/run28.rst, runs/run29.rst, runs/signoff.csv |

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
| scripts/directed.sh (`make directed`) | eight directed testbenches of single behaviours (listed in scripts/directed.mk): outputs low while a reset pin is low, the epoch after a pixel reset, the CONTROL copy after a pixel reset, the epoch of the stripe that lost a row, frame starts two to nine cycles apart, two that catch surviving mutants, and the output stage cleared for two cycles after each pixel reset's release, which the I/O ECO's exception rests on; the first five failed on the RTL before its mend | runs/directed.rst |
| scripts/trunk_layers.py (`make trunk-layers`) | the `clk_pix` trunk and branch nets of the trunk tree routed on M6 and M7, with no run below M6 longer than 2 um; it fails on a database without their wires (the tree stage's) | runs/run22.rst |
| scripts/pin_map.tcl | every port has a placed pin on the die edge; prints the pin tables of doc/integration.rst by interface, for the ECO revision too | runs/pin_map.rst |
| scripts/congestion_map.tcl, scripts/cell_density.tcl | routing demand from the global router's guides against each layer's free tracks, and cell density, in tiles, with a heat map | runs/congestion.rst |
| scripts/stream_gds.sh, scripts/check_stream.py | the GDS holds every cell's layout (only the memory, which ships without one, may be empty) and the signal vias | runs/gds_stream.rst |

## Use

The tools are the machine's own: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository. The kit is ASAP7 as the OpenROAD flow scripts install it under /opt/orfs/flow/platforms/asap7.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the directed testbenches, the flow through global placement, `signoff run --early` on that database, the floorplan and scan check, and the four-state reset check |
| `make directed` | the directed testbenches under Verilator, each built in build/directed/ |
| `make model` | codes and decodes the model's test images at PREDICTORS 3, 4 and 5 and fails on any mismatch |
| `make cases` | writes the testbench cases in tests/cases/ again from the model |
| `make place` | synthesis, scan swap, floorplan, power grid, global and detailed placement |
| `make route` | clock tree, repair after the tree (func, then shift), global route with repair, the clock leaf split, detailed route (`DROUTE_END_ITER=N` stops the router after pass N and saves the dirty route; runs 17 and 18 used 0, run 19 the default). `CLOCK_TREE=trunk` (the default, runs 22 to 24) builds the specification's M6 trunk with an early memory branch (flow/cts_trunk.tcl), routes the trunk on M6 and M7, and repairs in a session of its own; `CLOCK_TREE=builder` (run 21) builds one balanced tree with the tree builder |
| `make leaf` | the clock leaf split on the global route (flow/leaf_split.tcl): a leaf net with a clock pin within 10 ps of the 60 ps slew limit at TT on global route parasitics gets a copy of its driver among its far sinks, placed and globally routed, before the detailed route (`make route` starts from it) |
| `make gds` | the ECO stage on the detailed route (threshold-voltage swaps for setup, hold and slew, a hold path's endpoint flip-flop last; no wire moved), the final stage (memory stack V8 arrays under the M8 straps' joints removed, flow/grid_joints.tcl; fill; the final database, DEF and netlist) and the GDS (`ROUTED=route` takes the routed database without the ECO) |
| `make eco-io` | the I/O ECO revision on the base's final database into build/eco/: the axis_* pins to the south edge, their port cells moved and the port paths repaired at the after-ECO budgets (flow/eco_io.tcl, eco/budgets.sdc, and eco/reset_release.sdc from the timing ECO on), then the detailed route, timing ECO, fill and GDS stages of the base; build/eco/changes.txt lists the disturbed cells |
| `make views` | the hand-off views of doc/integration.rst in build/flow/views/: LEF, netlist, SPEF, constraints, chain file and one Liberty model per corner |
| `make signoff` | both revisions from the stages whose inputs changed: the base to GDS, its whole `signoff run` and the checks of our own on its final database and views (`make signoff-base`), then the I/O ECO, its sign-off run and checks (`make signoff-eco`); each part's time goes to build/flow/signoff_times.txt, and any verdict but PASS fails it (runs/make_signoff.rst). It runs outside CI; on the build folder of runs 30 and 31 it passed whole in 2 h 34 min (below) |
| `make check`, `make clock-report`, `make scan-flush`, `make xcheck`, `make trunk-layers` | the checks of our own, one at a time |

Each stage saves a database in build/flow/ and runs again only when the content of its inputs changes. OpenROAD runs at 8 threads, and the detailed route at `ROUTE_THREADS` (14 by default since run 28, 12 before; the router repeats exactly only at a fixed count). On the machine of run 28, also 15 cores, `make gds` took 1 h 46 min from an empty build folder and the base's sign-off run 50 minutes at 14 jobs.

`make signoff` was run whole once, on the build folder of the databases handed over (runs 30 and 31), where `make gds` and `make eco-io` had made both revisions and the views were up to date; before it, each part had been run by itself in the same folder. On 15 cores:

| part | by itself | in `make signoff` |
|---|---|---|
| base to GDS (`make gds`, from an empty build folder) | 2 h 31 min (48 min to the global route, 1 h 34 min of detailed route at 14 threads, 38.2 GB peak), nothing beside it | up to date, 0 s |
| base sign-off | 1 h 8 min at 8 jobs, beside the checks | 1 h 8 min at 14 jobs |
| base views and checks (`make checks-base`) | 40 min, beside the base's sign-off | 9 min, the views up to date |
| I/O ECO to GDS (`make eco-io`) | 1 h 37 min (edit stage 5 min, detailed route 1 h 24 min at 14 threads, 40.8 GB peak), nothing beside it | up to date, 0 s |
| ECO sign-off | 1 h 30 min at 14 jobs, nothing beside it | 1 h 7 min at 14 jobs |
| ECO views and checks (`make checks-eco`) | 42 min, beside the base's sign-off | 9 min, the views up to date |
| four-state reset check (`make xcheck`) | 24 s | 21 s |

The whole target has not been run from an empty build folder; by these parts' times it would take about 7 h 45 min on this machine. Each part resumes from the stage whose inputs changed.

build/ is a working folder and is not part of the repository.
