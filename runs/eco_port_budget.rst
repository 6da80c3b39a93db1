ECO port budget entries
=======================

The I/O ECO tightens the pixel input budget to 535 ps and the stream budgets to 580 ps. Sign-off binds, for each key, the first ``[[timing.port]]`` entry that matches, and the locked limits give ``pix_*`` and ``axis_*`` 445 ps in the functional mode ahead of anything the ECO configuration adds. A later entry was tried again with sign-off 1.6d to see whether it binds.

A copy of signoff/snipefly_enc_eco.toml was pointed at run 24's final database and GDS, and two entries were appended: ``axis_*`` at 0.580 ns for inputs and outputs, and ``pix_*`` at 0.600 ns for inputs, which the 535 ps of eco/budgets.sdc does not meet. If the appended entries bound, the sdc check would fail on ``pix_*``. It passed (``signoff run <copy> --only sdc -j 2``, 81 min beside run 26's route)::

   PASS  sdc          21 of 21 items passed, 4886 s
   input_delay/func   holds at 3 corners
   unmatched          0 tighter limits bind nothing (optional = true where only some variants have it)

So an entry after the locked ones still binds nothing, and the after-ECO budgets are held by the ECO's own constraints alone. The constraints as read in that run give them, for example at SS in the functional mode (``timing/func/SS/effective.sdc``)::

   set_input_delay 0.535000 -clock [get_clocks {clk_pix}] -max -add_delay -reference_pin [get_pins {u_merger/gen_engine[1].gen_stripe[1].u_lane/entry[3]_reg/CLK}] [get_ports {pix_data[0]}]
   set_input_delay 0.580000 -clock [get_clocks {clk_pix}] -max -add_delay -reference_pin [get_pins {u_merger/gen_engine[1].gen_stripe[1].u_lane/entry[3]_reg/CLK}] [get_ports {axis_tready}]
   set_output_delay 0.580000 -clock [get_clocks {clk_pix}] -max -add_delay -reference_pin [get_pins {u_merger/gen_engine[1].gen_stripe[1].u_lane/entry[3]_reg/CLK}] [get_ports {axis_tdata[0]}]

The pending row eco_port_budget stays. These lines come from run 24's database read with the ECO's constraints, not from an ECO database, which run 26 does not have yet.

On the ECO database
-------------------

Run 29's sign-off run with ``--record`` (runs/run29.rst) read the ECO's own final database with ``constraints/func.sdc`` and ``eco/budgets.sdc``. Its constraints as read (``timing/func/SS/effective.sdc``) give the pixel inputs 535 ps and the stream 580 ps, and 445 ps only to the scan ports, which the base constraints keep in the functional mode::

   set_input_delay 0.535000 -clock [get_clocks {clk_pix}] -max -add_delay -reference_pin [get_pins {u_engine2/u_write_queue/entries[980]_reg/CLK}] [get_ports {pix_data[0]}]
   set_input_delay 0.580000 -clock [get_clocks {clk_pix}] -max -add_delay -reference_pin [get_pins {u_engine2/u_write_queue/entries[980]_reg/CLK}] [get_ports {axis_tready}]
   set_output_delay 0.580000 -clock [get_clocks {clk_pix}] -max -add_delay -reference_pin [get_pins {u_engine2/u_write_queue/entries[980]_reg/CLK}] [get_ports {axis_tdata[0]}]

The sdc check of that run still binds the locked 0.445 ns entries for ``pix_*`` and ``axis_*``, so the pending row stays.
