# Timing ECO on the routed database: repair on extracted parasitics, then
# legalize only the new and resized cells and route the nets they touched.
source flow/setup.tcl
source flow/checks.tcl
source flow/tree_timing.tcl
set ::clock_tree_built 1
read_db $flow_dir/route.odb
read_timing_mode func placement
read_spef $flow_dir/route.spef
set_repair_cells
set_routing_layers -signal M2-M7 -clock M4-M7
report_mode_slack eco_before func

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin 0 -max_utilization 80 -repair_tns 0 -max_iterations 500
repair_timing -hold -hold_margin 2 -max_utilization 80

# new and resized cells move, every other cell stays where it is routed
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
if {![llength $changed]} {
  save eco
  exit
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# rip up every net on a changed cell, then route them again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $flow_dir/eco_congestion.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $flow_dir/eco_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
check_antennas -report_file $flow_dir/eco_antennas.rpt
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
global_connect
save eco
