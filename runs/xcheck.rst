Four-state reset check
======================

``make xcheck`` (``scripts/xcheck.sh``) simulates the slice in Icarus Verilog 13 with every register and memory word starting unknown, and fails when a control output (``axis_tvalid``, ``axis_tlast``, ``axis_tkeep``, ``axis_tid``, ``reg_ack``, ``scan_out``) is unknown or high impedance in a checked cycle. ``axis_tdata`` and ``reg_rdata`` are judged only while ``axis_tvalid`` or ``reg_ack`` is high, and their unknown cycles outside that are counted in the log. The memories are the kit's register file model and the clock gates and reset synchronizer flip-flops the kit's behavioural cells (tb/models).

Front end
---------

Icarus 13 does not take the RTL as written, and no compile flag changes that. Read directly with ``-g2012``, it stops at these constructs:

==========================  ===========  =====================================================================
file                        lines        construct
==========================  ===========  =====================================================================
engine_stats.sv             51           named assignment pattern for a packed struct (syntax error)
engine_write_queue.sv       103 to 104   named assignment pattern for a packed struct (syntax error)
engine_packets.sv           238 to 259   whole unpacked array assigned in ``always_comb`` (type mismatch)
engine_packets.sv           548 to 569   whole unpacked array assigned in ``always_ff``
engine_packets.sv           652          whole unpacked array assigned in ``always_ff``
engine_packets.sv           457 to 464   member of a packed struct in a 2-D unpacked array assigned
engine_write_queue.sv       224          member select on an unpacked array of packed structs (internal assertion, compiler aborts)
==========================  ===========  =====================================================================

The concurrent assertions are also rejected, but they sit under ``ifndef SYNTHESIS``. The script therefore elaborates rtl/ with Yosys's slang front end (``-D SYNTHESIS --keep-hierarchy``, as synthesis reads it), turns the processes into multiplexers and flip-flops with ``proc``, and simulates that Verilog in Icarus. The rtl/ files are not changed. Note that an ``if`` or ``case`` on an unknown condition then gives an unknown result, as in a netlist, where a plain RTL simulation would take the else branch. The check is therefore stricter than an RTL simulation and can report an unknown that RTL simulation hides.

Sequence
--------

=======================  ============================================================================================
step                     content
=======================  ============================================================================================
clocks                   ``clk_pix`` 1.111 ns from 0, ``clk_reg`` 10 ns from 3.3 ns, free-running
inputs                   all driven from time 0: ``test_mode``, ``scan_en``, ``scan_in``, pixel and register inputs 0, ``axis_tready`` 1
reset                    both resets asserted at 1 ns and released together at 98.6 ns (about 88 ``clk_pix`` and 10 ``clk_reg`` cycles)
in reset                 checked from the 4th edge of each clock after assertion to release, ``axis_tvalid`` and ``reg_ack`` must also be 0
settling                 8 cycles of each clock after release, not checked
idle                     100 ``clk_reg`` cycles checked with no stimulus
stimulus                 CONTROL read, write of 0x1FF, read back, then one frame of 4 rows of a ramp image with ``pix_valid`` always high and ``axis_tready`` from a 16-bit LFSR (high 3 cycles in 4 on average)
drain                    until all 32 packets have left, then 200 ``clk_pix`` cycles
=======================  ============================================================================================

Outputs are sampled at the falling edge of their clock. ``scan_out`` is sampled on both clocks. The run fails when fewer than the 32 packets leave, since the stimulus then did not reach the output.

Results
-------

Real RTL, ``scripts/xcheck.sh`` on commit 1ef0fe5, about 40 s (4 s front end, 3 s compile, 30 s simulation on one core)::

    XCHECK resets released at 98.600 ns
    XCHECK checking every cycle from 178.300 ns
    XCHECK stimulus from 1178.300 ns
    XCHECK CONTROL read 000001ff, written 000001ff, read back 000001ff
    XCHECK checked 2519 clk_pix and 269 clk_reg cycles, 159 beats, 32 packets of 32
    XCHECK unknown data outside valid (reported, not judged): axis_tdata in 0 clk_pix cycles, reg_rdata in 0 clk_reg cycles
    XCHECK PASS: no control output unknown after reset

Exit status 0.

Bad input: a scratch copy of rtl/ under build/xcheck/bad/rtl with the reset of ``axis_tvalid`` removed from the output register slice in merger_output.sv (the line ``axis_tvalid <= 1'b0;`` deleted from its reset branch), run as ``scripts/xcheck.sh --rtl build/xcheck/bad/rtl --build build/xcheck/bad/run``::

    XCHECK FIRST FAILURE: axis_tvalid = X at 5.555 ns (in reset)
    ...
    XCHECK checked 2519 clk_pix and 269 clk_reg cycles, 159 beats, 32 packets of 32
    XCHECK FAIL: axis_tvalid = X at 5.555 ns (in reset)

Exit status 1. The scratch copy is not kept in the repository.

The script also exits 1 with a ``XCHECK FAIL`` line when a tool is missing (run with ``PATH=/usr/bin:/bin``, which has no yosys), when the RTL folder does not exist, when the front end fails (a copy of rtl/ with a truncated module), and when a step runs past ``XCHECK_TIMEOUT`` (run with 2 s).

Limits
------

The mutant above is caught only in the reset window. Without its reset ``axis_tvalid`` loads ``grant != 0`` at the first edge after release, because ``axis_tready`` is high and the register slice is then clocked, so it is known again long before the 8 settling cycles end. A missing reset of a register that reloads in the first cycle is therefore found only while reset is held. No mutant whose unknown outlives the settling time was run, so the window after release has not been seen to fail.

The run covers one frame with all stripes enabled and STATS_RESET at 1, with neither reset asserted again and no framing error, so state that only those paths reach is not exercised here. The check covers the elaborated design as Yosys's front end reads it, not the rtl/ text in a simulator of its own.
