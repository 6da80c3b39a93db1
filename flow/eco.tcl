# Timing ECO on the routed database by threshold-voltage swaps only.
#
# ASAP7's L, R and SL cells of one function have the same size, pins and
# obstructions; they differ only in their implant layers. A swap therefore
# changes no wire and needs no routing. Any other edit does, and a detailed
# route on a routed database goes over the whole block again: on run 18's
# routed database it ran as long as the first route and stopped on DRT-1231
# at a pin that no edit had touched, and with 19 clock buffers moved on
# run 19's (run 20) it stopped the same way 26 minutes into its first pass.
#
# Setup: cells on a path that misses the setup margin move to a faster Vt
# (R to L, L to SL), from the endpoint backwards, while the hold slack
# through the cell keeps its margin.
# Hold: cells on a path that misses the hold margin move to a slower Vt
# (SL to L, L to R), from the endpoint backwards, while the setup slack
# through the cell keeps its margin; then the endpoint's flip-flop itself. Slew: a driver whose pin slew is within
# the slew margin of Liberty's limit moves to a faster Vt (R to L, L to SL),
# while the hold slack through it keeps its margin. Each swap is undone when
# it does not help. The ECO reads the func mode at SS and FF, with the SPEF
# of the routed database from eco_extract.tcl.
source flow/setup.tcl
source flow/net_names.tcl
source flow/checks.tcl
source flow/tree_timing.tcl
set ::clock_tree_built 1
read_db $flow_dir/route.odb
rename_shared_net_names
read_timing_mode func placement
read_spef $flow_dir/route.spef
report_mode_slack eco_before func

# margins in ps: sign-off extracts on its own and read 4.5 ps less hold than
# this flow at one port register of run 18
set hold_margin 6.0
set setup_margin 5.0
set slew_limit 320.0
set slew_margin 12.0
set max_rounds 12

set block [ord::get_db_block]
set swap_log [open $flow_dir/eco_swaps.txt w]
puts $swap_log "# Vt swaps of the ECO stage (flow/eco.tcl): instance, old cell, new cell, reason"

proc vt_parts {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

array set slower {SL L L R}
array set faster {R L L SL}

# the instance's master after a swap to the next Vt in the table, or ""
proc swap_target {inst table} {
  upvar #0 $table next
  set parts [vt_parts [[$inst getMaster] getName]]
  if {![llength $parts]} {
    return ""
  }
  lassign $parts base vt
  if {![info exists next($vt)]} {
    return ""
  }
  set name $base$next($vt)
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq ""} {
    return 1e30
  }
  return $slack
}

# worst slack through the cell's output pins, over both corners
proc output_slack {cell side} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [pin_slack $pin $side]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# cells that a swap may touch: standard logic and flops off the clock network
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  foreach name {clkbuf* clkload* *_icg} {
    if {[string match $name [$inst getName]]} {
      return 0
    }
  }
  return 1
}

# the swap goes through the database; the timer follows its callbacks
proc do_swap {inst name} {
  set old [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $name]
  return $old
}

# setup: cells on a path that misses the setup margin move to a faster Vt
# (R to L, L to SL), from the endpoint backwards, while the hold slack
# through the cell keeps its margin with 10 ps to spare for the shift mode,
# which this session does not read
set setup_swaps 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin \
    -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  puts "eco: setup round $round: [llength $ends] endpoints under $setup_margin ps"
  if {![llength $ends]} {
    break
  }
  set work {}
  foreach end $ends {
    set end_pin [get_property $end endpoint]
    set cells {}
    set names {}
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [get_full_name $cell] ni $names} {
        lappend cells $cell
        lappend names [get_full_name $cell]
      }
    }
    lappend work [list $end_pin $cells]
  }
  set ends {}
  set swaps_before $setup_swaps
  foreach item $work {
    lassign $item end_pin cells
    if {[pin_slack $end_pin max] >= $setup_margin} {
      continue
    }
    set end_cell [get_cells -quiet -of_objects $end_pin]
    foreach cell [lreverse $cells] {
      if {$end_cell ne "" && [get_full_name $cell] eq [get_full_name $end_cell]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {![swappable $inst]} {
        continue
      }
      set target [swap_target $inst faster]
      if {$target eq "" || [output_slack $cell min] < $hold_margin + 10.0} {
        continue
      }
      set before [pin_slack $end_pin max]
      set old [do_swap $inst $target]
      set after [pin_slack $end_pin max]
      if {[output_slack $cell min] < $hold_margin + 10.0 || $after <= $before + 0.05} {
        do_swap $inst $old
        continue
      }
      puts $swap_log [format "%s %s %s setup %.1f to %.1f ps at %s" \
        [$inst getName] $old $target $before $after [get_full_name $end_pin]]
      incr setup_swaps
      if {$after >= $setup_margin} {
        break
      }
    }
  }
  if {$setup_swaps == $swaps_before} {
    break
  }
}
puts "eco: $setup_swaps swaps for setup"

# hold: walk each failing path from its endpoint back to its startpoint
set hold_swaps 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  puts "eco: hold round $round: [llength $ends] endpoints under $hold_margin ps"
  if {![llength $ends]} {
    break
  }
  # the path ends go stale once a swap changes the timing: read their
  # endpoints and cells before the first swap
  set work {}
  foreach end $ends {
    set end_pin [get_property $end endpoint]
    set cells {}
    set names {}
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [get_full_name $cell] ni $names} {
        lappend cells $cell
        lappend names [get_full_name $cell]
      }
    }
    lappend work [list $end_pin $cells]
  }
  set ends {}
  set swaps_before $hold_swaps
  foreach item $work {
    lassign $item end_pin cells
    if {[pin_slack $end_pin min] >= $hold_margin} {
      continue
    }
    # from the endpoint backwards; the endpoint's own cell is not on the path
    set end_cell [get_cells -quiet -of_objects $end_pin]
    foreach cell [lreverse $cells] {
      if {$end_cell ne "" && [get_full_name $cell] eq [get_full_name $end_cell]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {![swappable $inst]} {
        continue
      }
      set target [swap_target $inst slower]
      if {$target eq "" || [output_slack $cell max] < $setup_margin + 20.0} {
        continue
      }
      set before [pin_slack $end_pin min]
      set old [do_swap $inst $target]
      set after [pin_slack $end_pin min]
      if {[output_slack $cell max] < $setup_margin || $after <= $before + 0.05} {
        do_swap $inst $old
        continue
      }
      puts $swap_log [format "%s %s %s hold %.1f to %.1f ps at %s" \
        [$inst getName] $old $target $before $after [get_full_name $end_pin]]
      incr hold_swaps
      if {$after >= $hold_margin} {
        break
      }
    }
    # a flip-flop of a slower Vt has a shorter hold time at its data pins:
    # the endpoint's own cell is the last resort, as on a port path with no
    # other cell than the input buffer
    if {$end_cell eq "" || [pin_slack $end_pin min] >= $hold_margin} {
      continue
    }
    set inst [sta::sta_to_db_inst $end_cell]
    if {![swappable $inst] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set target [swap_target $inst slower]
    if {$target eq "" || [output_slack $end_cell max] < $setup_margin + 20.0} {
      continue
    }
    set before [pin_slack $end_pin min]
    set old [do_swap $inst $target]
    set after [pin_slack $end_pin min]
    if {[output_slack $end_cell max] < $setup_margin || $after <= $before + 0.05} {
      do_swap $inst $old
      continue
    }
    puts $swap_log [format "%s %s %s hold %.1f to %.1f ps at %s (endpoint)" \
      [$inst getName] $old $target $before $after [get_full_name $end_pin]]
    incr hold_swaps
  }
  if {$hold_swaps == $swaps_before} {
    break
  }
}
puts "eco: $hold_swaps swaps for hold"

# slew: drivers of pins within the margin of Liberty's limit
set threshold [expr {$slew_limit - $slew_margin}]
set slow_nets {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $threshold} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set name [get_full_name $net]
      if {![dict exists $slow_nets $name] || [dict get $slow_nets $name] < $slew} {
        dict set slow_nets $name $slew
      }
    }
  }
}
puts "eco: [dict size $slow_nets] nets with a pin slew over $threshold ps"
set slew_swaps 0
dict for {name worst} $slow_nets {
  set net [get_nets $name]
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] != 1} {
    puts "eco: slew at $name: [llength $drivers] drivers, not swapped"
    continue
  }
  set cell [get_cells -quiet -of_objects [lindex $drivers 0]]
  if {$cell eq ""} {
    puts "eco: slew at $name: driven by a port"
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set target [expr {[swappable $inst] ? [swap_target $inst faster] : ""}]
  if {$target eq ""} {
    puts "eco: slew at $name: driver [$inst getName] ([[$inst getMaster] getName]) has no faster Vt to take"
    continue
  }
  set old [do_swap $inst $target]
  if {[output_slack $cell min] < $hold_margin} {
    do_swap $inst $old
    puts "eco: slew at $name: a faster driver would break hold"
    continue
  }
  puts $swap_log [format "%s %s %s slew %.1f ps on %s" [$inst getName] $old $target $worst $name]
  incr slew_swaps
}
puts "eco: $slew_swaps swaps for slew"
close $swap_log

report_mode_slack eco_after func
report_mode_paths eco_after func
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
save eco
