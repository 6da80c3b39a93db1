source flow/setup.tcl
source flow/checks.tcl
# ROUTE_FROM names the globally routed database under the folder
# (global_route, or leaf after the clock leaf split)
set route_from [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "global_route"}]
read_db $flow_dir/$route_from.odb
set_thread_count $::env(ROUTE_THREADS)
if {![grt::have_routes]} {
  error "route: the database holds no global route"
}
set_routing_layers -signal M2-M7 -clock M4-M7

# DROUTE_END_ITER below 64 stops the router after that pass (0 is the first)
# and saves the database with its violations, for a sign-off run of a dirty
# route and for a later route that starts from its wires
set end_iteration $::env(DROUTE_END_ITER)
detailed_route -output_drc $flow_dir/route_drc.rpt -output_maze $flow_dir/route_maze.log \
  -droute_end_iter $end_iteration \
  -drc_report_iter_step 5 -verbose 1

# diodes where the routed wires break the antenna rule, then a route of what moved
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $flow_dir/route_drc.rpt \
    -droute_end_iter $end_iteration -verbose 1
  incr rounds
}
check_antennas -report_file $flow_dir/route_antennas.rpt
if {![design_is_routed]} {
  error "route: nets left unrouted"
}
save route
