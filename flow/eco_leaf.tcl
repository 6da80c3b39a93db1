# Clock leaf split on the routed database. Where a clock pin's slew at TT
# comes within the margin of the specification's 60 ps, its leaf net is cut
# in two: a copy of the leaf driver, fed from the same net, is placed among
# the far half of the sinks and takes them over. A Vt swap of the driver
# gained 0.9 ps on run 26, since the leaf's wire sets the slew. Only the new
# drivers are legalized, and the router takes up the touched nets again.
source flow/setup.tcl
source flow/net_names.tcl
source flow/checks.tcl
source flow/tree_timing.tcl
source flow/eco_routed.tcl
set ::clock_tree_built 1
read_db $::env(BASE_DIR)/route.odb
rename_shared_net_names

# TT alone, since slew_max over loaded corners is the slow one's
set corners TT
read_timing_mode func placement
read_spef $::env(BASE_DIR)/route.spef

set block [ord::get_db_block]
set slew_limit 60.0
set slew_margin 4.0
set threshold [expr {$slew_limit - $slew_margin}]

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# leaf nets whose sinks (registers, memories, gates) come near the limit
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
    if {[string match {*BUF*_ASAP7_*} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $threshold} {
    dict set leaves [$net getName] $worst
  }
}
puts "eco_leaf: [dict size $leaves] leaf nets with a clock pin over $threshold ps at TT"

# the far half of each leaf's sinks moves to a copy of its driver
set nets {}
set split_nets {}
set index 0
dict for {name worst} $leaves {
  set net [$block findNet $name]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
  if {![string match BUF*_ASAP7_* $master] || [llength $sinks] < 2} {
    error "eco_leaf: $name ([format %.1f $worst] ps) is not a buffered leaf with two or more sinks"
  }
  lassign [$driver getLocation] driver_x driver_y
  set ordered {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend ordered [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set far [lmap item [lrange $ordered [expr {[llength $ordered] / 2}] end] {lindex $item 1}]

  incr index
  set copy [odb::dbInst_create $block [$driver getMaster] "clkleaf_split_$index"]
  set copy_net [odb::dbNet_create $block "clkleaf_split_${index}_net"]
  $copy_net setSigType CLOCK
  lappend split_nets [$copy_net getName]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  foreach item [list $net $copy_net [[$driver findITerm A] getNet]] {
    dict set nets [$item getName] $item
  }
  puts [format "eco_leaf: %s (%.1f ps, %d sinks): %d sinks to clkleaf_split_%d (%s)" \
    $name $worst [llength $sinks] [llength $far] $index $master]
}
if {!$index} {
  puts "eco_leaf: no leaf to split"
}

legalize_edits
global_connect
set nets [add_seam_nets $nets eco_leaf]
remove_wires $nets eco_leaf
global_route -end_incremental -congestion_report_file $flow_dir/global_route_congestion.rpt
check_placement -verbose
save global_route

# the split leaves on placement parasitics, for a first look only
estimate_parasitics -placement
set worst 0
foreach name [concat [dict keys $leaves] $split_nets] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
}
puts [format "eco_leaf: worst sink slew on the split leaves at TT, placement parasitics: %.1f ps" $worst]
