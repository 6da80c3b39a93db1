Snipefly-ENC integration notes
==============================

Snipefly-ENC is a flat hard block of 457.92 by 114.48 um in ASAP7, with its core filling the outline except one row (0.27 um) along the south edge. The outline is sized from the final cell area of the first full pass. It takes the pixel bus and the register port on its west edge and sends the coded stream from its east edge. The late I/O revision moves the stream to the south edge, and both revisions are delivered (see the last section). The floorplan, pin rules and grid are derived in the specification.

Views
-----

``make views`` writes the hand-off views below into ``build/flow/views/`` from the final database. ``flow/views_abstract.tcl`` writes the abstract, the netlist, the chain file and the SPEF, and ``flow/views.tcl`` then runs three times at each corner: once for the timing model and once for the constraints of each mode. The same rule writes the views of any build folder that holds a ``final.odb`` and a ``final.gds`` into that folder's ``views/``, with the same file names. For the ECO revision this is ``make eco-io-views``, since its functional constraints add the after-ECO budgets and the ECO's exception (``eco/budgets.sdc``, ``eco/reset_release.sdc``). Each file is checked as it is written: the LEF model has a pin for every port, the LEF's supply pins are the M9 straps alone, the netlist and SPEF name every signal port, and the chain file holds every scan flip-flop once.

==============================  ==================================================================================================
file                            content
==============================  ==================================================================================================
``snipefly_enc.gds``            layout, streamed from the final database
``snipefly_enc.lef``            abstract: outline, signal pins, the VDD and VSS M9 straps as supply pins, obstructions on M1 to M9
``snipefly_enc_ss.lib``         timing model at SS (0.63 V, 100 C)
``snipefly_enc_tt.lib``         timing model at TT (0.7 V, 25 C)
``snipefly_enc_ff.lib``         timing model at FF (0.77 V, 0 C)
``snipefly_enc.v``              final netlist, with scan and the clock tree
``snipefly_enc.spef``           parasitics of the final layout (the kit has one set of extraction rules)
``snipefly_enc_func_ss.sdc``    constraints of the functional mode at SS (``_tt`` and ``_ff`` at TT and FF)
``snipefly_enc_shift_ss.sdc``   constraints of the scan shift mode at SS (``_tt`` and ``_ff`` at TT and FF)
``snipefly_enc.chains``         scan chains in shift order, with their lengths
==============================  ==================================================================================================

Each Liberty file is written in a session with only its own corner loaded, from the functional constraints without a driving cell on the ports and with ``scan_en`` free, so that it carries the setup and hold arcs of ``scan_en`` for the chip's shift mode, and with the SPEF of the final layout, so that neither the slow clock-to-output nor the port driver enters the fast view. The Liberty models give VDD and VSS as pg_pin groups (primary_power and primary_ground) with a voltage_map at the kit's voltage of the corner, as the kit's Liberty files give it, and every signal pin names them as its related supplies. Each model is read back by OpenSTA, which must find a port for every signal port.

The project's constraints count each port delay from the clock's arrival at a register near the mean of the tree (``at_mean_arrival`` of the sign-off command's SDC library). The written constraint files give that delay as a number from the clock edge instead, so there is one file for each mode and corner. An input delay is the budget plus the derated arrival at the reference register, the late arrival for ``-max`` and the early one for ``-min``, and an output delay is the budget less that arrival. The head of each file names the register and both arrivals, and the file ends with ``set_propagated_clock [all_clocks]``, since the numbers include the latency of the block's own tree. On run 28's final database at SS, for example, ``clk_pix`` reaches its reference register 556.2 ps late and 484.2 ps early, so the 445 ps budget of ``pix_*`` is written as an input delay of 1001.224 ps with ``-max`` and 484.155 ps with ``-min``. Each file must run with SDC commands alone, and OpenSTA, reading it with the kit's Liberty files and the netlist and SPEF of the views, must give every signal port the setup and hold slack that the project's constraints give it on the final database, to within 0.01 ps. The shift files leave ``scan_en`` free, as the shift constraints do, so OpenSTA passes the clock through every clock gate in both.

Every path through the memories rests on the kit's typical-only memory view with a 10% derate, so its timing is an estimate. The memories are the kit's ``fakeregfile_128x64``, which has an abstract but no layout, so the GDS holds empty references to it. For hold across the block's edge, flat timing of the chip with the netlist and SPEF is the reference, not the Liberty model.

Placement and abutment
----------------------

The block is placed with its long edges running east-west. The adjacent slice abuts the north edge and the frame-statistics block abuts the south edge. The memory row is flush with the north edge and the standard cell rows reach the other edges, so the abutted edges must be checked with the kit's DRC deck on the merged GDS. The block uses every routing layer up to M7 for signals and M8 and M9 across the whole block for its grid, so the chip routes nothing over it.

Pins
----

Every signal pin is placed by the floorplan script, grouped by interface and in bit order. Pins on the west and east edges are on M4, one every 0.432 um. The west edge holds, from south to north, the scan and test pins, the pixel bus with ``clk_pix`` on the M4 track nearest the middle of the edge, and the register port, which begins with ``clk_reg`` and ``rst_reg_n``. The stream runs up the east edge from the south-east corner in the order of the output register bits: ``axis_tready``, ``axis_tvalid``, ``axis_tlast``, then ``axis_tid``, ``axis_tkeep`` and ``axis_tdata``, each from bit 0. The north edge has no pins. The full order of each group is given in the specification (Pins), and the pin shapes in the LEF view.

The tables below are printed by ``scripts/pin_map.tcl`` from run 26's floorplan database, with ``REVISION=eco`` for the ECO revision. Run 28's final database, the signed-off base, prints the same base table. Positions are pin centres along the edge in um (y on the west and east edges, x on the south edge), and the first pin of a row is its southernmost or westernmost. Run 26's global route database gives the same base table. Run 24, the earlier signed-off base, had its pins set by the pin placer on M4 and M6.

Base revision:

=============  ====  =====  ==========================  ==============================  ====  ==========
interface      edge  layer  first pin (um)              last pin (um)                   pins  pitch (um)
=============  ====  =====  ==========================  ==============================  ====  ==========
scan and test  west  M4     ``scan_in[0]`` y = 34.764   ``scan_out[7]`` y = 42.108      18    0.432
pixel bus      west  M4     ``pix_data[0]`` y = 43.404  ``rst_pix_n`` y = 72.780        69    0.432
register port  west  M4     ``clk_reg`` y = 74.076      ``reg_rdata[31]`` y = 110.364   85    0.432
stream         east  M4     ``axis_tready`` y = 1.020   ``axis_tdata[127]`` y = 65.388  150   0.432
=============  ====  =====  ==========================  ==============================  ====  ==========

In the ECO revision the 150 stream pins, ``axis_tready`` included, move to the eastern third of the south edge on M5, and every other pin stays. They keep their order up the east edge, taken from east to west round the corner, so ``axis_tready`` is the easternmost. Each pin stands on the M5 track nearest its equal share of the third, so the spacing varies by one track. The table is computed with ``REVISION=eco``, which runs the pin moves of ``flow/eco_io.tcl`` on the floorplan database in memory before the table is printed. The database of the ECO's edit stage on run 26 (run 27) and the final database of the ECO on run 28 (run 29) print the same table without it.

ECO revision:

=============  =====  =====  ===============================  =============================  ====  ==============
interface      edge   layer  first pin (um)                   last pin (um)                  pins  pitch (um)
=============  =====  =====  ===============================  =============================  ====  ==============
scan and test  west   M4     ``scan_in[0]`` y = 34.764        ``scan_out[7]`` y = 42.108     18    0.432
pixel bus      west   M4     ``pix_data[0]`` y = 43.404       ``rst_pix_n`` y = 72.780       69    0.432
register port  west   M4     ``clk_reg`` y = 74.076           ``reg_rdata[31]`` y = 110.364  85    0.432
stream         south  M5     ``axis_tdata[127]`` x = 305.772  ``axis_tready`` x = 457.404    150   1.008 to 1.056
=============  =====  =====  ===============================  =============================  ====  ==============

The clock pins are the same in both revisions:

===========  ====  =====  =============
clock        edge  layer  position (um)
===========  ====  =====  =============
``clk_pix``  west  M4     y = 57.228
``clk_reg``  west  M4     y = 74.076
===========  ====  =====  =============

Supply
------

The supply pins are the block's VDD and VSS straps on M9, 1.98 um wide, running north-south over the full height. The straps of each net are 6 um apart, with VSS centred at x = 1.0 + 6 k um and VDD at 4.0 + 6 k um (76 straps of each net), so a whole strap of each net lies over every memory. East-west M8 straps, 0.3 um wide, tie the M9 straps of each net together across the whole width. Identical slices stacked north-south line up strap for strap.

The chip must hold both ends of every M9 strap at the supply, at the block's north and south edges (y = 0 and 114.48 um), and need not feed the block anywhere else. The specification allows 3% of static drop per rail, and the block is held to the whole 3% from those ends to its cells, so the drop in the chip's grid down to the block's edges adds to it. With that feed, sign-off's static drop analysis of run 30's routed layout reads 1.48% (10.4 mV) on VDD and 1.53% (10.7 mV) on VSS; OpenROAD's analysis of a trial placement (runs/grid_m8.rst) had estimated 2.76% and 2.93% at TT. The grid is sized for the block's workload power, 149.3 mW at TT in run 30 (147.6 mW in run 28, before the RTL mends), with the memories at the activities of the specification's Memory power section.

Clocks and resets
-----------------

``clk_pix`` is rated at 900 MHz (1.111 ns) and ``clk_reg`` at 100 MHz (10 ns). Either clock may run at any frequency up to its rated one, with any phase to the other, and ``clk_reg`` may stop while no register access is made. With ``clk_pix`` below 150 MHz, a register-domain reset must be followed by a pixel-domain reset, since it can leave the CONTROL copy one handshake phase out of step. The block synchronizes every crossing. In the scan shift mode both run at 10 ns. Each clock is assumed to be driven at its pin by a BUFx4_ASAP7_75t_R. The block's clock insertion delay is part of its Liberty view, and the chip balances its own tree to it.

``rst_pix_n`` and ``rst_reg_n`` are active low with asynchronous assertion, and each may be asserted alone, at any time and in any order. Their release is synchronized inside the block. The number of cycles from release until the pixel bus and the register port accept a transfer is given in the interface description. ``test_mode`` and ``scan_en`` must be held at 0 in functional operation.

Port budgets
------------

======================================  ========  ======  =========  =======
ports                                   clock     base    after ECO  minimum
======================================  ========  ======  =========  =======
``pix_*`` (input delay)                 clk_pix   445 ps  535 ps     0
``axis_*`` outputs (output delay)       clk_pix   445 ps  580 ps     0
``axis_tready`` (input delay)           clk_pix   445 ps  580 ps     0
``reg_*`` (input and output delay)      clk_reg   5 ns    5 ns       0
``scan_in``, ``scan_out`` (shift mode)  by chain  5 ns    5 ns       0
``scan_en`` (shift mode)                each      5 ns    5 ns       0
======================================  ========  ======  =========  =======

Each delay is the part of the period used outside the block, counted from the mean clock arrival at the block's port registers. The budgets assume a BUFx4_ASAP7_75t_R driving every input, 4 fF on every output, 35 ps of setup and 8 ps of hold uncertainty, and a 5% derate. A minimum of 0 means that data from the chip must not change before that clock arrival, and that the chip's capture registers need no hold time beyond it. After the ECO, ``axis_tready`` is given the stream's figure of 580 ps, the larger of the two after-ECO input figures, which leaves the chip more of the period. The resets and ``test_mode`` are asynchronous inputs. ``scan_en`` is held at 0 in the functional mode, and in the shift mode it has an input delay on each clock, against which that clock's registers and clock gates time it.

Test
----

The block has full scan in 8 chains: chains 0 to 6 on ``clk_pix`` and chain 7 on ``clk_reg``, each from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan flip-flop has only an inverting output, so the data inverts at every stage, and the chain listing gives each chain's length and hence its polarity. Shift runs at 100 MHz with ``scan_en`` at 1, which also opens every clock gate, and ``test_mode`` at 1, which makes the reset pins act directly on the logic instead of through the reset synchronizers. ``scan_en`` switches between shift and capture while both clocks run, so the shift constraints time it to the scan enable of every scan flip-flop and the test enable of every clock gate, with the scan ports' 5 ns and a minimum of 0 on each clock. It reaches its 25,081 loads through a buffer tree of its own. Capture is timed by the functional constraints. The memories have no built-in self-test and are reached only through the functional paths.

Late I/O revision
-----------------

The top-level revision moves the link framer into the eastern end of the frame-statistics block, below the slice. It awaits the package team's bump-map approval, so both revisions are delivered and the chip uses the one that matches the approved bump map.

The ECO revision is made on the routed base database by ``make eco-io`` (``flow/eco_io.tcl``), into build/eco/. It moves every ``axis_*`` pin, ``axis_tready`` included, to the eastern third of the south edge (150 pins on M5, given under Pins), in their order up the east edge taken from east to west round the corner, and every other pin stays. The port buffers move to their pins, and only the port paths are repaired. Its budgets are the after-ECO column above (``eco/budgets.sdc``, read after the base constraints). Under them the pixel reset's release, which crosses the block from the west edge to the gate on ``axis_tvalid``, does not fit in one cycle, and ``eco/reset_release.sdc`` gives that path two: the release also clears the output stage, so ``axis_tvalid`` stays low for two cycles after it (checked by the directed testbench reset_release). The clock tree is frozen, cycle behavior is unchanged and compared with the frozen RTL by sign-off, and at most 1,500 instances are added or moved. ``build/eco/changes.txt`` lists every cell that the ECO added, moved or resized, and the ECO's sign-off configuration (``signoff/snipefly_enc_eco.toml``) compares its final database with the base's for the ports, the clock tree, the logic and the outline.

In run 31, the ECO on run 30's final database, 126 cells were added, 161 moved and 103 resized, and sign-off's frozen check reads no change to the ports, the clock tree, the logic or the outline. The clock tree of the two revisions reads the same at every corner to within 1 ps (runs/run31.rst, Clock tree), so the base's clock figures above hold for both:

=====================================  ======================  ======================
``clk_pix``, final databases           base (run 30)           ECO (run 31)
=====================================  ======================  ======================
insertion delay, mean at SS / TT / FF  505 / 395 / 331 ps      505 / 395 / 331 ps
skew, SS / TT / FF                     68 / 53 / 45 ps         68 / 53 / 45 ps
memory lead on the register mean, FF   40 to 66 ps             40 to 66 ps
static IR drop, VDD / VSS              1.48% / 1.53%           1.48% / 1.53%
workload power at TT                   149.3 mW                149.5 mW
=====================================  ======================  ======================

The views of the ECO revision are written by ``make eco-io-views`` into ``build/eco/views/``, with the same file names as the base's.
