# Run once per mode, func first: the tree's port budgets hold only with one
# mode loaded, so shift repairs hold on func's result.
source flow/setup.tcl
source flow/checks.tcl
source flow/tree_timing.tcl
set mode $::env(REPAIR_MODE)
set ::clock_tree_built 1
read_db $flow_dir/[expr {$mode eq "func" ? "cts" : "cts_repair_func"}].odb
read_timing_mode $mode placement
set_repair_cells
set_routing_layers -signal M2-M7 -clock M4-M7
report_mode_slack cts $mode

# setup first, then hold at both corners with a margin for routing
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 10 -max_utilization 70 -repair_tns 0 -max_iterations 3000
}
repair_timing -hold -hold_margin 10 -max_utilization 70
legalize
check_placement -verbose
global_connect
estimate_parasitics -placement

check_mode_endpoints $mode
report_mode_slack cts_repair $mode
report_mode_paths cts_repair $mode
save [expr {$mode eq "func" ? "cts_repair_func" : "cts_repair"}]
