# The synchronized pixel reset gates axis_tvalid so that the port drops
# without a clock edge. The reset is released only at a clk_pix edge, which
# also clears the output stage's valid flip-flop and grant, so axis_tvalid
# stays low for the two cycles after the release however late the release
# arrives (tb/reset_release_tb.sv checks output_valid at every release). The
# release crosses the block from the west edge, which the after-ECO budget
# of 580 ps leaves short in one cycle, so its path to the port gets two.
set_multicycle_path 2 -setup -from [get_cells u_reset_pix/u_stage2] -to [get_ports axis_tvalid]
set_multicycle_path 1 -hold -from [get_cells u_reset_pix/u_stage2] -to [get_ports axis_tvalid]
