# every supply pin on its net, and each net one connected grid (checked in
# about 90 s a net, so once the grid is built and once cells are legal)
proc check_supplies {grid} {
  set block [ord::get_db_block]
  set expected {VDD 0 VSS 0}
  set supply_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $supply_pins $master]} {
      set counts {VDD 0 VSS 0}
      foreach mterm [$master getMTerms] {
        switch [$mterm getSigType] {
          POWER { dict incr counts VDD }
          GROUND { dict incr counts VSS }
        }
      }
      dict set supply_pins $master $counts
    }
    dict for {net count} [dict get $supply_pins $master] {
      dict incr expected $net $count
    }
  }
  foreach net {VDD VSS} {
    set found [llength [[$block findNet $net] getITerms]]
    if {$found != [dict get $expected $net]} {
      error "check: [expr {[dict get $expected $net] - $found}] supply pins not on $net"
    }
  }
  foreach net {VDD VSS} {
    switch $grid {
      floorplan { check_power_grid -net $net -floorplanning }
      placed { check_power_grid -net $net }
    }
  }
}

# macros inside the core, on the placement grid, apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "check: $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check: $name lies outside the core"
      incr faults
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth]} {
      puts "check: $name is off the site grid"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "check: $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults} {
    error "check: $faults macro faults"
  }
}

# every endpoint constrained in every mode
proc check_endpoints {} {
  global modes
  set faults 0
  foreach mode $modes {
    set_mode $mode
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[string trim $line] ne ""} {
        puts "check: $mode: $line"
        incr faults
      }
    }
  }
  if {$faults} {
    error "check: unconstrained endpoints"
  }
}

# slack and total negative slack of every mode and corner
proc report_slack {stage} {
  global flow_dir modes corners
  set report [open $flow_dir/$stage.slack w]
  foreach mode $modes {
    foreach corner $corners {
      set scene [sta::find_scene ${mode}_$corner]
      foreach side {max min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        set line [format "%-6s %-3s %-5s worst %8.1f ps  total %10.1f ps" \
          $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
        puts "slack: $line"
        puts $report $line
      }
    }
  }
  close $report
}

# worst endpoints of every scene, and the worst paths of the loops and ports that the plan budgets
proc report_paths {stage} {
  global flow_dir modes corners
  set file $flow_dir/$stage.paths
  set classes [list \
    "statistics loop" [list -from [get_cells u_engine?/u_stats/*] -to [get_cells u_engine?/u_stats/*]] \
    "memory reads" [list -from [get_pins -hierarchical */u_ram/rclk]] \
    "pixel and stream inputs" [list -from [get_ports {pix_* axis_tready}]] \
    "stream outputs" [list -to [get_ports axis_t*]]]
  sta::redirect_file_begin $file
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      puts "== $scene: worst endpoints"
      report_checks -scenes $scene -path_delay max -group_path_count 10 -format end
      if {$mode ne "func"} continue
      puts "== $scene: worst path"
      report_checks -scenes $scene -path_delay max -fields {slew capacitance fanout} -digits 1
      foreach {name arguments} $classes {
        puts "== $scene: $name"
        report_checks -scenes $scene -path_delay max {*}$arguments -group_path_count 3 -format end
      }
    }
  }
  sta::redirect_file_end
}
