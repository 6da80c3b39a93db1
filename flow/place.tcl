source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/global_place.odb
read_timing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Scan enable tree, ahead of repair_design, which strung the scan and test
# enables into one chain of about 50 buffers (4.7 ns at SS on the trial
# placement against the 5 ns budget of the shift mode). The loads are halved
# by position until a group holds at most 64, each group gets a buffer at its
# centre, and the same is done to those buffers until the port buffer drives
# at most 64 pins.
proc split_by_position {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index $pins]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [split_by_position [lrange $sorted 0 $middle-1] $size] \
                 [split_by_position [lrange $sorted $middle end] $size]]
}
proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}
set block [ord::get_db_block]
set net [[$block findBTerm scan_en] getNet]
set first [input_pins $net]
if {[llength $first] == 1 && [regexp {^BUF} [[[[lindex $first 0] getInst] getMaster] getName]]} {
  set net [[[[lindex $first 0] getInst] findITerm Y] getNet]
}
set level 0
while {[llength [set loads [input_pins $net]]] > 64} {
  incr level
  set pins {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set groups [split_by_position $pins 64]
  set master [[ord::get_db] findMaster [expr {$level == 1 ? "BUFx4f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]]
  set index 0
  foreach group $groups {
    set name scan_enable_${level}_[incr index]
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block $name]
    foreach pin $group {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}] \
      [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]))}]
    $buffer setPlacementStatus PLACED
  }
  puts "place: scan enable tree level $level, [llength $loads] loads in [llength $groups] groups"
}

# slew, capacitance and fanout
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
