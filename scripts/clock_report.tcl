# usage: DATABASE=build/flow/final.odb CORNER=SS|FF|TT [SPEF=file | PARASITICS=global_routing] [REPORT=file] openroad -no_init -exit -threads 2 scripts/clock_report.tcl
# One corner per session, because latencies of several loaded corners mix in one arrival.
if {![info exists ::env(FLOW_DIR)]} {
  set ::env(FLOW_DIR) build/flow
}
source flow/setup.tcl
set_thread_count 2

set database $::env(DATABASE)
if {![file readable $database]} {
  error "clock_report: no database at $database"
}
set corner $::env(CORNER)
if {$corner ni {SS FF TT}} {
  error "clock_report: CORNER must be SS, FF or TT, not $corner"
}

# views of one corner, the memory by its typical view
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
suppress_message STA 1212
suppress_message STA 1111
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $database

# functional constraints with propagated clocks and port delays from the built tree
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc constraints/func.sdc
set sdc_text [sta::redirect_string_end]
if {[regexp -line {^.*(WARNING|ERROR).*$} $sdc_text line]} {
  error "clock_report: constraints/func.sdc: $line"
}

# parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    error "clock_report: no SPEF at $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_routing"} {
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M3
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# names are compared without backslashes, because the database keeps the
# netlist's escapes in some names and the timer drops them
proc plain {name} {
  return [string map {\\ {}} $name]
}

# clock network of one port, walked through buffers, inverters and clock gates
proc walk_clock {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock_report: no port $port"
  }
  set network [dict create registers {} memories {} gates {} buffers 0]
  set frontier [list [list [$bterm getNet] 0]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [plain "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[regexp {^(BUF|HB)} $master]} {
          dict incr network buffers
          lappend next [list [[$inst findITerm Y] getNet] $inverted]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          dict incr network buffers
          lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          dict lappend network gates $pin
          lappend next [list [[$inst findITerm GCLK] getNet] $inverted]
        } elseif {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] in {rclk wclk}} {
          dict lappend network memories [list $pin $inverted]
        } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          dict lappend network registers [list $pin $inverted]
        } else {
          error "clock_report: $port reaches $pin ($master), which is neither a buffer, a clock gate, a register nor a memory"
        }
      }
    }
    set frontier $next
  }
  return $network
}

# register clock pins by name, other pins looked up one by one
set clock_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set clock_pins [plain [get_full_name $pin]] $pin
}

proc find_pin {name} {
  global clock_pins
  if {[dict exists $clock_pins $name]} {
    return [dict get $clock_pins $name]
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "clock_report: timer does not find pin $name"
  }
  return $pin
}

# rising-edge latency midway between early and late, so without the derates
proc latency {pin inverted half_period} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "clock_report: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0 - ($inverted ? $half_period : 0.0)}]
}

proc pin_slew {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "clock_report: no slew at [get_full_name $pin]"
  }
  return $slew
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ports timed on each clock in the functional mode
set port_inputs {
  clk_pix {pix_valid pix_frame_start pix_row_start pix_data* axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  clk_reg {reg_req reg_write reg_addr* reg_wdata* scan_in[7]}
}
set port_outputs {
  clk_pix {axis_tvalid axis_tlast axis_tdata* axis_tkeep* axis_tid* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  clk_reg {reg_ack reg_rdata* scan_out[7]}
}

set faults {}
set rows {}
set reached {}
set worst_pins {}
foreach clock {clk_pix clk_reg} {
  set period [get_property [get_clocks $clock] period]
  set network [walk_clock $clock]

  # register clock pins
  set arrival {}
  set slews {}
  foreach item [dict get $network registers] {
    lassign $item name inverted
    set pin [find_pin $name]
    dict set arrival $name [latency $pin $inverted [expr {$period / 2.0}]]
    lappend slews [list [pin_slew $pin] $name]
    dict set reached $name 1
  }
  if {![dict size $arrival]} {
    error "clock_report: $clock reaches no register"
  }
  set times [dict values $arrival]
  set register_mean [mean $times]
  set register_min [tcl::mathfunc::min {*}$times]
  set register_max [tcl::mathfunc::max {*}$times]

  # memory clock pins, early by design
  set memory_times {}
  foreach item [dict get $network memories] {
    lassign $item name inverted
    set pin [find_pin $name]
    lappend memory_times [latency $pin $inverted [expr {$period / 2.0}]]
    lappend slews [list [pin_slew $pin] $name]
    dict set reached $name 1
  }
  foreach name [dict get $network gates] {
    lappend slews [list [pin_slew [find_pin $name]] $name]
    dict set reached $name 1
  }
  lassign [lindex [lsort -real -index 0 $slews] end] worst_slew worst_pin

  # port registers: reached from an input or driving an output of this clock
  set port_registers {}
  foreach pattern [dict get $port_inputs $clock] {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      error "clock_report: no port matches $pattern"
    }
    foreach endpoint [get_fanout -from $ports -endpoints_only -flat] {
      set name [plain [get_full_name [get_cells -of_objects $endpoint]]/CLK]
      if {[dict exists $arrival $name]} {
        dict set port_registers $name 1
      }
    }
  }
  foreach pattern [dict get $port_outputs $clock] {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      error "clock_report: no port matches $pattern"
    }
    foreach startpoint [get_fanin -to $ports -startpoints_only -flat] {
      set name [plain [get_full_name $startpoint]]
      if {[dict exists $arrival $name]} {
        dict set port_registers $name 1
      }
    }
  }
  if {![dict size $port_registers]} {
    error "clock_report: no port register found on $clock"
  }
  set deviations {}
  foreach name [dict keys $port_registers] {
    lappend deviations [expr {[dict get $arrival $name] - $register_mean}]
  }
  set early_port [tcl::mathfunc::min {*}$deviations]
  set late_port [tcl::mathfunc::max {*}$deviations]
  set window [expr {max(30.0, 0.05 * $period)}]

  # rows of the table
  dict set rows "register clock pins" $clock [dict size $arrival]
  dict set rows "insertion delay min / mean / max (ps)" $clock [format "%.0f / %.0f / %.0f" $register_min $register_mean $register_max]
  dict set rows "skew (ps)" $clock [format "%.0f" [expr {$register_max - $register_min}]]
  dict set rows "memory clock pins" $clock [llength $memory_times]
  if {[llength $memory_times]} {
    set memory_min [tcl::mathfunc::min {*}$memory_times]
    set memory_max [tcl::mathfunc::max {*}$memory_times]
    dict set rows "memory arrival min / max (ps)" $clock [format "%.0f / %.0f" $memory_min $memory_max]
    dict set rows "memory lead on register mean (ps)" $clock [format "%.0f to %.0f" [expr {$register_mean - $memory_max}] [expr {$register_mean - $memory_min}]]
  } else {
    dict set rows "memory arrival min / max (ps)" $clock "none"
    dict set rows "memory lead on register mean (ps)" $clock "none"
  }
  dict set rows "port registers" $clock [dict size $port_registers]
  dict set rows "port registers from mean (ps)" $clock [format "%+.0f to %+.0f" $early_port $late_port]
  dict set rows "port register window (ps)" $clock [format "%.0f" $window]
  dict set rows "clock gates" $clock [llength [dict get $network gates]]
  dict set rows "clock buffers" $clock [dict get $network buffers]
  dict set rows "worst clock pin slew (ps)" $clock [format "%.1f" $worst_slew]
  lappend worst_pins "$clock worst clock pin slew at $worst_pin"

  # judgement
  if {[dict get $network buffers] == 0} {
    lappend faults "$clock has no clock buffer, so the database has no clock tree"
  }
  if {max(-$early_port, $late_port) > $window} {
    lappend faults [format "%s port registers lie %+.0f to %+.0f ps from the mean, beyond %.0f ps" $clock $early_port $late_port $window]
  }
  if {$corner eq "TT" && $worst_slew > 60.0} {
    lappend faults [format "%s clock pin slew %.1f ps at TT, above 60 ps" $clock $worst_slew]
  }
}

# every clock pin of the timer's registers lies on one of the walked trees
set missed {}
dict for {name pin} $clock_pins {
  if {![dict exists $reached $name]} {
    lappend missed $name
  }
}
if {[llength $missed]} {
  error "clock_report: [llength $missed] register clock pins on no walked clock tree: [lrange $missed 0 4]"
}

# table
set lines [list "clock report: $database, func mode, corner $corner, $parasitics"]
lappend lines [format "%-40s %16s %16s" item clk_pix clk_reg]
dict for {item values} $rows {
  lappend lines [format "%-40s %16s %16s" $item [dict get $values clk_pix] [dict get $values clk_reg]]
}
lappend lines {*}$worst_pins
if {$corner ne "TT"} {
  lappend lines "slew limit of 60 ps applies at TT only, not judged at $corner"
}
foreach fault $faults {
  lappend lines "FAIL $fault"
}
lappend lines [expr {[llength $faults] ? "clock_report: [llength $faults] faults" : "clock_report: pass"}]
set text [join $lines \n]
puts $text
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set file [open $::env(REPORT) w]
  puts $file $text
  close $file
}
if {[llength $faults]} {
  exit 1
}
