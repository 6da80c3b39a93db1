# Clock leaf split before the detailed route. Where a clock pin's slew at TT
# on global route parasitics comes within the margin of the specification's
# 60 ps, its leaf net is cut in two: a copy of the leaf driver, fed from the
# same net, is placed among the far half of the sinks and takes them over.
# Run 26 routed 4 pins of engine 2's write queue at 60.2 to 62.6 ps on
# leaves that reach into the channel between memory pairs 5 and 6; a Vt swap
# of their drivers gained 0.9 ps, since the leaf's wire sets the slew, and a
# split on the routed database cost a second whole detailed route
# (runs/eco_leaf.rst). Here only the copies are legalized and the global
# route takes up the touched nets.
source flow/setup.tcl
source flow/checks.tcl
source flow/tree_timing.tcl
source flow/eco_routed.tcl
set ::clock_tree_built 1
read_db $flow_dir/global_route.odb
if {![grt::have_routes]} {
  error "leaf_split: the database holds no global route"
}

# TT alone, since slew_max over loaded corners is the slow one's. The margin
# is wider than the routed trial's 4 ps, as the global route's parasitics
# only estimate the routed wire.
set corners TT
read_timing_mode func global_routing
set slew_limit 60.0
set slew_margin 10.0
set threshold [expr {$slew_limit - $slew_margin}]

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# the worst sink slew (registers, memories, gates) of each clock net
proc leaf_slews {names} {
  set slews {}
  foreach name $names {
    set worst 0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
      if {[string match {*BUF*_ASAP7_*} [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    dict set slews $name $worst
  }
  return $slews
}

set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
set slews [leaf_slews $clock_nets]
set counts {}
foreach floor {40 45 50 55 60} {
  set count 0
  dict for {name worst} $slews {
    if {$worst > $floor} {
      incr count
    }
  }
  lappend counts "over $floor ps: $count"
}
puts "leaf_split: [llength $clock_nets] clock nets; worst sink slew at TT, [join $counts {, }]"

set leaves [dict filter $slews script {name worst} {expr {$worst > $threshold}}]
puts "leaf_split: [dict size $leaves] leaf nets with a clock pin over $threshold ps at TT"

global_route -start_incremental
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
    error "leaf_split: $name ([format %.1f $worst] ps) is not a buffered leaf with two or more sinks"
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
  puts [format "leaf_split: %s (%.1f ps, %d sinks): %d sinks to clkleaf_split_%d (%s)" \
    $name $worst [llength $sinks] [llength $far] $index $master]
}
if {!$index} {
  puts "leaf_split: no leaf to split"
}

legalize_edits
global_connect
global_route -end_incremental -congestion_report_file $flow_dir/leaf_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing

set after [leaf_slews [concat [dict keys $leaves] $split_nets]]
set worst 0
dict for {name slew} $after {
  set worst [expr {max($worst, $slew)}]
}
puts [format "leaf_split: worst sink slew on the split leaves at TT, global route parasitics: %.1f ps" $worst]
set worst 0
dict for {name slew} [leaf_slews [concat $clock_nets $split_nets]] {
  set worst [expr {max($worst, $slew)}]
}
puts [format "leaf_split: worst clock sink slew at TT, global route parasitics: %.1f ps" $worst]
save leaf
