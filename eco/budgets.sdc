# after the I/O ECO the pixel input and the stream take more of the period
# outside the block; the minimum delays stay as in the base constraints
set pix_clock [at_mean_arrival clk_pix]
set_input_delay {*}$pix_clock -max 535 [get_ports pix_*]
set_input_delay {*}$pix_clock -max 580 [get_ports axis_tready]
set_output_delay {*}$pix_clock -max 580 [get_ports {axis_tvalid axis_tlast axis_tdata* axis_tkeep* axis_tid*}]
