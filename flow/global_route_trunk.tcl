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

# the clock trunk and its branches on M6 and M7: routed again alone, with the
# other nets' guides kept. A later global route in the same session would
# route them again under the range then in force, so the repairs run in a
# session of their own (flow/global_route_repair.tcl), whose incremental
# routes touch only the nets that they change.
set trunk_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clk_pix_(trunk_[0-3]|branch_1_[01]|branch_2_[0-3])_[0-9]+$} [$inst getName]]} {
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
  }
}
if {[llength $trunk_nets] != 10} {
  error "global_route: [llength $trunk_nets] trunk nets found, 10 expected: $trunk_nets"
}
lappend trunk_nets [[[[ord::get_db_block] findBTerm clk_pix] getNet] getName]
puts "global_route: trunk nets on M6 and M7: $trunk_nets"
# insert_buffer left them signal nets, which take the signal range
foreach name $trunk_nets {
  [[ord::get_db_block] findNet $name] setSigType CLOCK
}
set_routing_layers -signal M2-M7 -clock M6-M7
set_nets_to_route $trunk_nets
global_route -allow_congestion
set_routing_layers -signal M2-M7 -clock M4-M7

save global_route_unrepaired
