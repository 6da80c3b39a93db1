Scan shift simulation
=====================

``make scan-flush`` (``scripts/scan_flush.sh DATABASE``, default ``build/flow/final.odb``) shifts a pattern through all 8 scan chains of a netlist written from a database, in Icarus Verilog 13 with every register and memory word starting unknown. OpenROAD writes the netlist (``scripts/scan_flush_netlist.tcl``) without the cells that have supply pins only (taps, fill, decaps). ``scripts/scan_flush_chains.py`` then finds the chains in that netlist. It follows each ``scan_in`` pin through buffers and inverters to exactly one SI pin, from that flip-flop's QN to the next SI, and so on to ``scan_out`` of the same index, and counts the inversions on the way. It fails on a fork, a break, a loop, a scan flip-flop on no chain, or a chain clock other than the plan's (chains 0 to 6 on ``clk_pix`` and chain 7 on ``clk_reg``, traced back through buffers and clock gates to the port, not inverted). ``build/flow/scan_chains.txt`` is not read.

The testbench (``tb/scan_flush_tb.sv``) holds ``scan_en`` and ``test_mode`` at 1 and both resets high, and runs both clocks at 10 ns, ``clk_reg`` 2.5 ns behind ``clk_pix``. Every ``scan_in`` takes 128 pseudo-random bits and then zeros, changing at the falling edge of its chain's clock. From the edge equal to the chain length until the longest chain has returned its 128 bits and 16 more, ``scan_out`` is compared at each falling edge with the bit shifted in a chain length earlier, inverted when the trace counts an odd number of inversions. An unknown or floating ``scan_out`` counts as a mismatch. The run passes when no chain has a mismatch.

Models
------

=============================================  ==============================================================================
cells                                          model
=============================================  ==============================================================================
logic, buffers, inverters, ties, ``ICGx4``     the kit's RVT Verilog, read where it lies; LVT and SLVT cells take the RVT model of the same name
``SDFHx1``                                     tb/models/kit_cells.v in every Vt; a clock edge to an unknown level gives an unknown state
``ICGx1``, ``DFFASRHQNx1``                     tb/models/kit_cells.v in every Vt
``fakeregfile_128x64``                         tb/models/fakeregfile_128x64.v
=============================================  ==============================================================================

With ``--kit-flops`` the script leaves tb/models/kit_cells.v out, so the scan flip-flops, ICGx1 and DFFASRHQNx1 take the kit's models too. The kit's SDFH model has two tables and a set of timing gates in each flip-flop. On cts.odb that run passed with the same figures and took 466 s to shift, against 272 s for the tb/models flip-flop in a run beside it (8 min 40 s and 5 min 14 s for the whole script).

Results
-------

Every database gave the same chains, which also agree in length with the stitcher's list. Every chain of 3,546 flip-flops comes out not inverted and the two of odd length come out inverted, since each SDFH stage inverts and no chain link passes through an inverter.

=========================  ==================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ===========
database                   written             0       1       2       3       4       5       6       7       result  time
=========================  ==================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ===========
place.odb                  2026-12-20 22:23    3,546   3,546   3,546   3,546   3,546   3,546   3,547   41      PASS    5 min 8 s
cts.odb                    2026-12-20 22:43    3,546   3,546   3,546   3,546   3,546   3,546   3,547   41      PASS    5 min 14 s
cts_repair_func.odb        2026-12-20 23:00    3,546   3,546   3,546   3,546   3,546   3,546   3,547   41      PASS    5 min 55 s
cts_repair_func.odb        2026-12-20 23:22    3,546   3,546   3,546   3,546   3,546   3,546   3,547   41      PASS    5 min 48 s
cts_repair.odb             2026-12-20 23:28    3,546   3,546   3,546   3,546   3,546   3,546   3,547   41      PASS    5 min 41 s
=========================  ==================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ===========

Each run traced 24,864 scan flip-flops, all on the 8 chains, and left 4 reset synchronizer flip-flops (DFFASRHQNx1) unscanned. The clock-tree databases hold 177 ICGx1 and 40 ICGx4 clock gates. The shift is 3,691 cycles, and each run compared 146 bits on chains 0 to 5, 145 on chain 6 and 3,651 on chain 7 with none mismatched or unknown. From cts_repair.odb::

    SCAN FLUSH shifting 3691 cycles, 128 random bits per chain, then zeros
    SCAN FLUSH chain 0 length 3546 not inverted: 146 bits compared, 0 mismatched, 0 unknown
    ...
    SCAN FLUSH chain 6 length 3547 inverted: 145 bits compared, 0 mismatched, 0 unknown
    SCAN FLUSH chain 7 length 41 inverted: 3651 bits compared, 0 mismatched, 0 unknown
    SCAN FLUSH PASS: 8 chains returned their patterns

Hold repair put buffers into the chain links of cts_repair.odb. A count made once on its netlist with the trace's parser found 11,377 of the 24,864 SI pins behind one to three buffers (10,528 behind one, 836 behind two, 13 behind three). Of the 12,239 buffers on those links, 12,210 are HB4xp67 hold cells. The trace and the shift pass through them.

The times are wall-clock times of the whole script, with two to four such runs sharing the machine. Writing the netlist takes about 10 s, the trace 15 to 20 s, the compile 20 s and the shift 260 to 310 s on one core.

Broken chains
-------------

Three copies of cts.odb were each changed at one pin by a short OpenROAD script and run as ``scripts/scan_flush.sh COPY.odb``. The copies are not kept. The flip-flop is the 1,000th of chain 3 (``u_engine1/u_write_queue/entries[674]_reg``), and the clock gate is that of stripe 0 in engine 0 (``u_engine0/u_front/g_stripe[0].u_stripe_gate/u_icg``).

================================================  ====================================================
change                                            result
================================================  ====================================================
flip-flop SI moved to the 998th flip-flop's QN    trace fails, exit 1
flip-flop SE tied low through a new TIELO cell    chain 3: 146 of 146 bits unknown, exit 1
clock gate SE tied low through a new TIELO cell   chains 2 and 3: 146 of 146 bits unknown each, exit 1
================================================  ====================================================

The moved scan input stops the trace::

    SCAN FLUSH FAIL: chain 3 forks after 998 flops: net u_engine1/u_write_queue/_0750_ reaches u_engine1/u_write_queue/entries[1202]_reg/SI, u_engine1/u_write_queue/entries[674]_reg/SI

The same netlist was also simulated directly, with the chain lengths and polarities that the trace gave for the intact cts.odb. Chain 3 then skips one flip-flop and returns its pattern one cycle early and inverted::

    SCAN FLUSH MISMATCH chain 3 after edge 3552: scan_out 1, expected 0 (bit 7)
    SCAN FLUSH chain 3 length 3546 not inverted: 146 bits compared, 80 mismatched, 0 unknown
    SCAN FLUSH FAIL: a chain did not return its pattern

With its scan enable tied low the flip-flop loads its functional input, which is unknown, so chain 3 returns only unknowns::

    SCAN FLUSH MISMATCH chain 3 after edge 3546: scan_out x, expected 0 (bit 1)
    SCAN FLUSH chain 3 length 3546 not inverted: 146 bits compared, 146 mismatched, 146 unknown

With its test enable tied low, the stripe clock gate passes a clock of unknown level, because its enable is unknown. Its flip-flops sit on chains 2 and 3, and both return only unknowns.

The script also exits 1 with a ``SCAN FLUSH FAIL`` line when no database is given or the file does not exist, and when OpenROAD cannot read the database (a text file named ``junk.odb``).

Limits
------

Only the shift is simulated. No capture cycle with ``scan_en`` low is run, the resets are never asserted, so the ``test_mode`` bypass of the reset synchronizers is not exercised, and ``axis_tready`` and the other functional inputs stay at 0. The simulation has no delays, so it shows connectivity and polarity, and leaves shift timing and hold to the static timing of the ``shift`` mode. The trace does not look at SE pins or clock gate test enables. Those faults are found by the simulation, as the two rows above show, and only when they change a shifted bit.

The LVT and SLVT cells are simulated with the kit's RVT models, which have the same function. The SDFHx1, ICGx1 and DFFASRHQNx1 models in tb/models are the project's own, and each serves its cell in all three Vts: until run 19 an RVT or SLVT scan flip-flop took the kit's model, and when run 19's ECO stage swapped 35 of them, the chains mixed two models and failed from their first bit (``runs/run19.rst``). The likely cause, read from the models and not traced: the kit's model changes its output through gates within the clock edge's time step, so a flip-flop of the project's model whose clock passes more buffers can take the new bit. The kit's models of these cells were run in their place once, on cts.odb.

The specification's test table gives about 1,330 flip-flops for each ``clk_pix`` chain, while these netlists hold 3,546 or 3,547. The stitcher's list marks every chain as inverting, meaning that every stage inverts. On the netlist, only the chains of odd length invert from ``scan_in`` to ``scan_out``, so patterns must take the polarity from the netlist.

final.odb did not exist at the time of these runs. The final databases of runs 18 and 19 were simulated later (``runs/run18.rst``, ``runs/run19.rst``).
