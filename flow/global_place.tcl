source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/pdn.odb
read_timing

# repair and placement cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Units in data-flow order beneath their memories. Placement regions cannot
# hold them: the placer charges every region with the whole block's area
# outside the rows (7,410 um2, the memories and their keep-outs) and stops
# on GPL-0301 (runs/placement_regions.rst). The initial placement is therefore
# spread by unit into slices that end at the middle of the channels, the
# distributor and register block west of the first pair, each engine over
# its two pairs and the merger from its FIFO pairs to the east edge, and the
# Nesterov placement starts from there. Its first density penalty is raised
# to 0.01 so that the units spread from their slices before the wirelength
# pulls them together again: at the default the engines came out interleaved
# as before.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -skip_nesterov_place

set block [ord::get_db_block]
set die [$block getDieArea]
set memory_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_x [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set memory_x [lsort -integer $memory_x]
set middles [expr {([lindex $memory_x 0] + round(14.0 * [$block getDbUnitsPerMicron])) / 2}]
for {set pair 1} {$pair < 10} {incr pair} {
  lappend middles [expr {([lindex $memory_x [expr {4 * $pair - 1}]] + [lindex $memory_x [expr {4 * $pair}]]) / 2}]
}
set slices [dict create west [list [$die xMin] [lindex $middles 0]] u_merger [list [lindex $middles 8] [$die xMax]]]
for {set engine 0} {$engine < 4} {incr engine} {
  dict set slices u_engine$engine [list [lindex $middles [expr {2 * $engine}]] [lindex $middles [expr {2 * $engine + 2}]]]
}

# the south band below the memories' keep-out
set band_bottom [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
set band_top [expr {[lindex [lsort -integer [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [$die yMax]}
}]] 0] - round(5.0 * [$block getDbUnitsPerMicron])}]

set members [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  if {![dict exists $slices $unit]} {
    set unit west
  }
  dict lappend members $unit $inst
}
dict for {unit insts} $members {
  lassign [dict get $slices $unit] left right
  set xs [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 0}]]
  set low [lindex $xs [expr {[llength $xs] / 100}]]
  set high [lindex $xs [expr {[llength $xs] * 99 / 100}]]
  set margin [expr {($right - $left) / 10}]
  set ys [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 1}]]
  set y_low [lindex $ys [expr {[llength $ys] / 100}]]
  set y_high [lindex $ys [expr {[llength $ys] * 99 / 100}]]
  set y_scale [expr {($band_top - $band_bottom) / double(max(1, $y_high - $y_low))}]
  set scale [expr {($right - $left - 2.0 * $margin) / max(1, $high - $low)}]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x [expr {$left + $margin + round(($x - $low) * $scale)}]
    set y [expr {min(max($band_bottom + round(($y - $y_low) * $y_scale), [$die yMin]), $band_top)}]
    $inst setLocation [expr {min(max($x, $left), $right - [[$inst getMaster] getWidth])}] $y
  }
  puts [format "global_place: %-13s %6d cells into x = %.2f to %.2f um" $unit [llength $insts] \
    [expr {$left / 1000.0}] [expr {$right / 1000.0}]]
}

global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -skip_initial_place \
  -init_density_penalty 0.01

source flow/scan_chains.tcl
estimate_parasitics -placement

check_macros
check_supplies pins
check_endpoints
report_slack global_place
save global_place
write_def $flow_dir/global_place.def
