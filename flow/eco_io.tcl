# I/O ECO on the signed-off base database. Every axis_* pin moves to the
# eastern third of the south edge, the cells on the port nets follow their
# pins, and only the port paths are repaired. No clock cell or flip-flop
# is added, moved or resized.
source flow/setup.tcl
source flow/checks.tcl
source flow/tree_timing.tcl
source flow/eco_routed.tcl
set ::clock_tree_built 1
read_db $::env(BASE_DIR)/final.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] xMax] / $dbu}]
set row_height 0.27

# the final stage fills the rows again. The global router follows every
# edit from here and routes again each net that an edit touched.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

proc pin_center {bterm} {
  global dbu
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# places and states before the edits, for the count of disturbed cells
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# stream pins, in their order up the east edge
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match axis_* [$bterm getName]]} {
    lappend ports [list $bterm [lindex [pin_center $bterm] 1]]
  }
}
set ports [lmap item [lsort -real -index 1 $ports] {lindex $item 0}]
if {[llength $ports] != 150} {
  error "eco_io: [llength $ports] axis_* pins found, 150 expected"
}

# The south edge takes them in the same order round the corner, east to
# west, one M5 track position per 1.02 um of the edge's eastern third, so
# that no two port nets cross at the corner.
set start [expr {$die_width * 2.0 / 3.0}]
set pitch [expr {($die_width - $start) / [llength $ports]}]
set track_offset 0.012
set track_pitch 0.048
set index 0
set pin_x {}
foreach bterm $ports {
  set x [expr {$die_width - ($index + 0.5) * $pitch}]
  set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name [$bterm getName] -layer M5 -location "$x 0.048" -pin_size {0.024 0.096} \
    -force_to_die_boundary
  dict set pin_x [$bterm getName] $x
  incr index
}

# port cells: each output's buffer, and the input's hold buffer and buffer
set port_cells {}
foreach bterm $ports {
  set x [dict get $pin_x [$bterm getName]]
  set chain {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    lappend chain $inst
    if {[$bterm getIoType] eq "INPUT" && [string match HB* [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend chain [$load getInst]
        }
      }
    }
  }
  if {![llength $chain]} {
    error "eco_io: no cell on the net of [$bterm getName]"
  }
  set y $row_height
  foreach inst $chain {
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
    lappend port_cells $inst
    set y [expr {$y + $row_height}]
  }
}
puts "eco_io: [llength $port_cells] port cells moved to their pins"

legalize_edits

# The repair may touch only the port paths: the cells and nets between the
# port registers and the stream pins, and those that axis_tready reaches
# before its first register. Everything else, the clock tree included, is
# dont_touch meanwhile.
read_timing_mode func placement
read_sdc eco/budgets.sdc
set_repair_cells
set outputs [get_ports {axis_tvalid axis_tlast axis_tdata* axis_tkeep* axis_tid*}]
set cone [get_fanin -to $outputs -flat -only_cells]
set cone [concat $cone [get_fanout -from [get_ports axis_tready] -flat -only_cells]]
set open_cells {}
foreach cell $cone {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
    lappend open_cells $inst
  }
}
set open_nets {}
foreach inst $open_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $open_nets} {
      lappend open_nets $net
    }
  }
}
puts "eco_io: repair opens [llength $open_cells] cells and [llength $open_nets] nets"
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  $net setDoNotTouch 1
}
foreach inst $open_cells {
  $inst setDoNotTouch 0
}
foreach net $open_nets {
  $net setDoNotTouch 0
}
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
legalize_edits

# disturbed cells against the base, fill aside
set changes [open $flow_dir/changes.txt w]
puts $changes "# cells that the I/O ECO (flow/eco_io.tcl) added, moved or resized: cell, change, old and new master"
set counts {added 0 moved 0 resized 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    puts $changes "$name added $master"
    dict incr counts added
    continue
  }
  lassign [dict get $before $name] location old_master
  if {$location ne [$inst getLocation]} {
    puts $changes "$name moved $master"
    dict incr counts moved
  }
  if {$old_master ne $master} {
    puts $changes "$name resized $old_master $master"
    dict incr counts resized
  }
}
close $changes
puts "eco_io: [dict get $counts added] cells added, [dict get $counts moved] moved, [dict get $counts resized] resized"
if {[dict get $counts added] + [dict get $counts moved] > 1500} {
  error "eco_io: more than 1,500 cells added or moved"
}

# wires of every net on a changed cell or a moved pin go, and the global
# router routes those nets again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach bterm $ports {
  dict set nets [[$bterm getNet] getName] [$bterm getNet]
}
set nets [add_seam_nets $nets eco_io]
remove_wires $nets eco_io
global_route -end_incremental -congestion_report_file $flow_dir/global_route_congestion.rpt
check_placement -verbose
global_connect
save global_route

# timing at the after-ECO budgets, placement parasitics
estimate_parasitics -placement
report_mode_slack eco_io_edit func
report_checks -to [get_ports axis_t*] -path_delay max -group_path_count 5 -format end
report_checks -from [get_ports {pix_* axis_tready}] -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
