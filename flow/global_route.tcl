source flow/setup.tcl
source flow/checks.tcl
source flow/tree_timing.tcl
set ::clock_tree_built 1
read_db $flow_dir/cts_repair.odb

# timing views first, so that the router knows the clock nets
read_timing_mode func placement
set_repair_cells

# signals on M2 to M7, the clock from M4; M1 and M2 carry the rails. The
# detailed route of run 16 left most of its violations on M2 while M5 to M7
# stayed nearly empty, so M2 and M3 keep more of their tracks free.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
pin_access
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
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
