source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/pdn.odb
read_timing

# repair and placement cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# pins follow the placed logic on their edges
place_ports

source flow/scan_chains.tcl
estimate_parasitics -placement

check_macros
check_supplies pins
check_endpoints
report_slack global_place
save global_place
