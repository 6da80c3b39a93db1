source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_pix -period 1111 [get_ports clk_pix]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation; the memory has a typical view only, so it gets 10%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# pixel input
set pix_clock [at_mean_arrival clk_pix]
set_input_delay {*}$pix_clock -max 445 [get_ports pix_*]
set_input_delay {*}$pix_clock -min 0 [get_ports pix_*]

# stream output
set_input_delay {*}$pix_clock -max 445 [get_ports axis_tready]
set_input_delay {*}$pix_clock -min 0 [get_ports axis_tready]
set_output_delay {*}$pix_clock -max 445 [get_ports {axis_tvalid axis_tlast axis_tdata* axis_tkeep* axis_tid*}]
set_output_delay {*}$pix_clock -min 0 [get_ports {axis_tvalid axis_tlast axis_tdata* axis_tkeep* axis_tid*}]

# register port
set reg_clock [at_mean_arrival clk_reg]
set_input_delay {*}$reg_clock -max 5000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_clock -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg_clock -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_clock -min 0 [get_ports {reg_ack reg_rdata*}]

# scan ports, chains 0 to 6 on clk_pix and chain 7 on clk_reg
set_input_delay {*}$pix_clock -max 445 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$pix_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$pix_clock -max 445 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$pix_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$reg_clock -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clock -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[7]}]

# resets are asynchronous inputs; each reaches its reset synchronizer within the bound
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_pix_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_reg_n}]

# clock crossings go through synchronizers or a bus held under a handshake, so
# only the wire and logic delay is bounded, to one pixel clock period
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_pix] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_reg] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]
