# One mode at both corners, for the stages after the tree. OpenSTA's scenes
# drop the reference pin of a port delay, so port budgets after the tree
# would count from an ideal clock; corners of one mode keep it.
proc read_timing_mode {mode parasitics} {
  global corners macro_lib platform
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_lib] {
      read_liberty -corner $corner $lib
    }
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M3
  estimate_parasitics -$parasitics
  sta::redirect_string_begin
  read_sdc constraints/$mode.sdc
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
    error "check: constraints/$mode.sdc: $line"
  }
}

# hold repair may use the kit's delay cells, which the rest of the flow bars
proc set_repair_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  unset_dont_use {HB*_ASAP7_75t_*}
}

# one mode at both corners, after the tree
proc check_mode_endpoints {mode} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set faults 0
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      puts "check: $mode: $line"
      incr faults
    }
  }
  if {$faults} {
    error "check: unconstrained endpoints"
  }
}

proc report_mode_slack {stage mode} {
  global flow_dir corners
  set report [open $flow_dir/$stage.$mode.slack w]
  foreach corner $corners {
    foreach side {max min} {
      set worst [worst_slack -corner $corner -$side]
      set total [total_negative_slack -corner $corner -$side]
      set line [format "%-6s %-3s %-5s worst %8.1f ps  total %10.1f ps" \
        $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
      puts "slack: $line"
      puts $report $line
    }
  }
  close $report
}

proc report_mode_paths {stage mode} {
  global flow_dir corners
  set classes [list \
    "statistics loop" [list -from [get_cells u_engine?/u_stats/*] -to [get_cells u_engine?/u_stats/*]] \
    "memory reads" [list -from [get_pins -hierarchical */u_ram/rclk]] \
    "pixel and stream inputs" [list -from [get_ports {pix_* axis_tready}]] \
    "stream outputs" [list -to [get_ports axis_t*]]]
  sta::redirect_file_begin $flow_dir/$stage.$mode.paths
  foreach corner $corners {
    foreach side {max min} {
      puts "== $mode $corner $side: worst endpoints"
      report_checks -corner $corner -path_delay $side -group_path_count 10 -format end
      puts "== $mode $corner $side: worst path"
      report_checks -corner $corner -path_delay $side -fields {slew capacitance fanout} -digits 1
    }
    if {$mode ne "func" || $corner ne "SS"} continue
    foreach {name arguments} $classes {
      puts "== $mode $corner: $name"
      report_checks -corner $corner -path_delay max {*}$arguments -group_path_count 3 -format end
    }
  }
  sta::redirect_file_end
}
