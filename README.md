# Snipefly-ENC

Snipefly-ENC is one of the four encoder slices of a camera readout ASIC. It takes 1,024 columns of a 16-bit scientific CMOS sensor as four pixels per cycle of a 900 MHz pixel clock and codes them losslessly, as eight independent 128-column stripes, into one AXI4-Stream packet per stripe row. Four engines each code two interleaved stripes with a blend of causal predictors, JPEG-LS context modeling and bias correction, and a length-limited Golomb code, and a row whose code would be larger than its pixels is sent raw. The block is built flat in ASAP7 at the SS corner with 20 register-file macros.

![Placed layout: memories along the north edge, engines 0 to 3 west to east, merger in the east](runs/place.png)

The specification is doc/spec.rst, what is seen at the ports and registers is doc/interface.rst, and the integration notes are doc/integration.rst. doc/design_review.rst holds the review of the plan and the test or run that covers each finding.

## Status

The RTL, the reference model, the testbench and the flow through placement are complete. The design is not signed off: the clock tree, routing, GDS and the I/O ECO are not built yet, so every sign-off check that needs a routed database is listed in signoff/pending. The synthesized netlist is 2.4 times the planned size (see below).

| target (specification) | measured | source |
|---|---|---|
| pixel clock 900 MHz (1.111 ns) at SS, 35 ps setup and 8 ps hold uncertainty, 5% OCV | placed WNS +9.4 ps in `func` at SS, TNS 0; ideal clocks, placement parasitics | runs/place_full_rtl.rst, run 11 (commit d103ad4) |
| register clock 100 MHz, scan shift 100 MHz | placed WNS +527.3 ps in `shift` at SS | run 11 |
| hold at FF | -14.1 ps before the clock tree (ideal clocks); repaired after the tree, which is not built yet | run 11 |
| pixel input delay 445 ps, stream output delay 445 ps, register port 5 ns | in constraints/func.sdc against the mean clock arrival; worst input path +218.1 ps, output +439.2 ps | run 11 |
| four pixels per cycle | 4.0 pixels per cycle in the workload run | `signoff run ... --only bench` |
| about 50,000 cells | 121,480 cells at PREDICTORS = 3 (125,089 at 4, 130,820 at 5), 24,868 flip-flops, buffers aside | runs/synth_full_rtl.rst, run 11 |
| 20 memories | 20 `fakeregfile_128x64` behind `sram_1r1w_128x64` | |
| 4:1 outline, long edges east-west, 54% utilization | 466.56 by 116.64 um, 47.4% placed (52.9% with the expected tree and repair growth) | run 11 |
| pins: pixel, clock and register port west, output east | held by scripts/check_floorplan.tcl | run 11 |
| signals on M1 to M7, power on M8 and M9 | grid on M8 and M9 only; routing not run | runs/grid_m8_over_rails.rst |
| SLVT at most 32% of cells | 0.3% | run 11 |
| static IR drop at most 3% per rail | not measured: needs a routed database | |
| both revisions signed off (base and after the I/O ECO) | not reached | signoff/pending |

The cell count is far above the plan's 50,000 in every unit but the distributor and register block. The engines carry most of it (about 27,000 cells each against 9,000): a 17-stage blend pipeline with a Booth product and a radix-4 divider, 256 context valid bits, and a 16-entry write queue of 77-bit words per engine. `PREDICTORS` moves the total by only 4% per predictor, so it is set to 3, the value nearest the plan. The locked limits give a planned size of 100,000 cells, which is not the requirements' 50,000; both figures are in signoff/pending.

## Use

The tools are the machine's own: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository. The kit is ASAP7 as the OpenROAD flow scripts install it under /opt/orfs/flow/platforms/asap7.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the flow through global placement, `signoff run --early` on that database, and the floorplan and scan check |
| `make model` | codes and decodes the model's test images at PREDICTORS 3, 4 and 5 and fails on any mismatch |
| `make cases` | writes the testbench cases in tests/cases/ again from the model |
| `make place` | synthesis, scan swap, floorplan, power grid, global and detailed placement, with a database after each stage in build/flow/ |
| `make check` | holds the placed database to the floorplan and scan targets |
| `make signoff` | runs the flow to its last stage and the checks that stage allows |

build/ is a working folder and is not part of the repository.
