source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/global_place.odb
read_timing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design -max_utilization 70

# legal placement, then setup repair in every mode at both corners
legalize
estimate_parasitics -placement
# the worst path first: a pass over every violating endpoint took too long at this size
repair_timing -setup -setup_margin 10 -max_utilization 70 -repair_tns 0 -max_iterations 3000
legalize
check_placement -verbose
global_connect
estimate_parasitics -placement

check_macros
check_supplies placed
check_endpoints
report_slack place
report_paths place
save place
write_def $flow_dir/place.def
