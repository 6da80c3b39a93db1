Crossings on the placed netlist
===============================

The [[crossing]] entries were drafted from the RTL and run against the placed database of run 9 (``signoff run signoff/snipefly_enc.toml -D stage=place --only crossings``, 207 s). The five handshake synchronizers and both reset synchronizers matched their entries. The held buses did not:

.. code-block:: none

   fail unlisted/func: 11 crossings with no [[crossing]] entry: u_regs.u_control_link.held_control[8]_reg (clk_reg) to u_regs.u_control_link.copy[8]_reg (clk_pix), u_regs.u_status_link.held_events[1]_reg (clk_pix) to u_regs.status[1]_reg (clk_reg).
   fail qualified/u_regs/u_control_link/held_control: u_regs/u_control_link/held_control, u_regs/u_status_link/held_events: matches no crossing that an earlier entry has not taken

The entry named the buses by their RTL names, which name no register of the netlist. It now names the registers, ``held_control[*]_reg`` and ``held_events[*]_reg``, as the drafts in crossings/unlisted.toml do. Shift mode was not searched, since it only shifts the chains; its entry for the reset pins and test_mode is taken on its reason alone.

With the corrected entry the same run on the placed database of run 10 passed 6 of its 7 items in 198 s. The seventh was the pending row for crossings, under which nothing failed on that database:

.. code-block:: none

   FAIL  crossings    6 of 7 items passed, 198 s
           fail pending/*: nothing fails under the pending row snipefly_enc:crossings: remove the row

The row stays while the configuration points at the final database, which the flow does not write yet.
