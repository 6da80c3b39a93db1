Checks of the flow itself
=========================

The flow stops with an error on an illegal macro, an unconnected supply pin, an unconstrained endpoint and a constraint that matches nothing (flow/checks.tcl, and ``read_timing`` in flow/setup.tcl). Each stopped a stand-in run once before its cause was mended:

- Macro: the mirrored memory of each pair stood at 8.36 um from its partner, off the 0.054 um site grid (``check: u_engine0/g_stripe\[0\].u_stat_mem/u_ram is off the site grid``, ten memories). It now stands on the next site, 10 nm from its partner.
- Supply: after ``repair_design`` and ``repair_timing`` the new buffers had no supply nets (``check: 2068 supply pins unconnected``). ``global_connect`` now follows the repairs.
- Endpoints: with scan_en left free in shift mode, every scan flip-flop's SE pin had no constraint (``check: shift:   u_regs/reg_ack_reg/SE`` and the rest). The flow now times scan_en from clk_pix in that mode.
- Constraints: a copy of func.sdc with one more line, ``set_false_path -from [get_ports pix_bogus]``, stopped the read with ``check: constraints/func.sdc: [WARNING STA-0366] port 'pix_bogus' not found.`` Every warning printed while an SDC is read stops the flow.
