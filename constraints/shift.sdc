source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_pix -period 10000 [get_ports clk_pix]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# scan ports, chains 0 to 6 on clk_pix and chain 7 on clk_reg
set pix_clock [at_mean_arrival clk_pix]
set reg_clock [at_mean_arrival clk_reg]
set_input_delay {*}$pix_clock -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$pix_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$pix_clock -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$pix_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$reg_clock -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clock -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[7]}]

# Scan enable. The tester switches it between shift and capture while both
# clocks run, so it is timed to the scan enable of every scan flip-flop and the
# test enable of every clock gate, from the half period that the scan ports get.
set_input_delay {*}$pix_clock -max 5000 [get_ports scan_en]
set_input_delay {*}$pix_clock -min 0 [get_ports scan_en]
set_input_delay {*}$reg_clock -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_clock -min 0 -add_delay [get_ports scan_en]
# Each clock's registers take scan_en at that clock's own delay. The other
# clock's launch of the same transition is no crossing, so it is held to the
# shift period instead of the one-period bound of a functional crossing.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_pix] -through [get_ports scan_en] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_reg] -through [get_ports scan_en] -to [get_clocks clk_pix]

# pixel input and stream output keep their functional budgets
set_input_delay {*}$pix_clock -max 445 [get_ports {pix_* axis_tready}]
set_input_delay {*}$pix_clock -min 0 [get_ports {pix_* axis_tready}]
set_output_delay {*}$pix_clock -max 445 [get_ports {axis_tvalid axis_tlast axis_tdata* axis_tkeep* axis_tid*}]
set_output_delay {*}$pix_clock -min 0 [get_ports {axis_tvalid axis_tlast axis_tdata* axis_tkeep* axis_tid*}]

# register port
set_input_delay {*}$reg_clock -max 5000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_clock -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg_clock -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_clock -min 0 [get_ports {reg_ack reg_rdata*}]

# resets and test_mode are asynchronous inputs; in test the reset
# synchronizers pass the reset pins, which then reach every flip-flop
set_max_delay -ignore_clock_latency 5000 -from [get_ports {rst_pix_n rst_reg_n test_mode}]
set_false_path -hold -from [get_ports {rst_pix_n rst_reg_n test_mode}]
# In test the register synchronizer passes rst_reg_n to the gates on reg_ack
# and reg_rdata, a path from pin to pin. The register port keeps its 5 ns
# outside the block, so this path is given the whole shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_reg_n test_mode}] -to [get_ports {reg_ack reg_rdata*}]

# clock crossings go through synchronizers or a bus held under a handshake, so
# only the wire and logic delay is bounded, to one pixel clock period of the
# functional mode
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_pix] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_reg] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]
