source flow/setup.tcl
source flow/checks.tcl
source flow/tree_timing.tcl
set ::clock_tree_built 1
read_db $flow_dir/global_route_unrepaired.odb

# the port delays count from the register nearest the mean clock arrival,
# which the constraints choose when they are read: with global route
# parasitics here, since the trunk's M6 wires move the tap arrivals apart
# from what the placement estimate gave (53.9 ps of hold at a pixel input
# register against a reference chosen in the placement estimate)
read_timing_mode func global_routing
set_repair_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
report_mode_slack global_route_before_repair func

# slew and timing repair, rerouting what it touched. The margins leave room
# for the detailed route: run 17 met both here and then missed hold at FF by
# 1.8 ps on 6 endpoints and the 320 ps slew limit on 8 pins after routing.
repair_design -max_utilization 75 -slew_margin 10 -cap_margin 10
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $flow_dir/global_route_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -max_utilization 75 -repair_tns 0 -max_iterations 3000
repair_timing -hold -hold_margin 10 -max_utilization 75
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $flow_dir/global_route_congestion_timing.rpt

# antennas by diodes before the detailed route
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $flow_dir/global_route_antennas.rpt
global_connect
estimate_parasitics -global_routing

check_mode_endpoints func
report_mode_slack global_route func
report_mode_paths global_route func
save global_route
