proc check_view {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "views: $file is missing or empty"
  }
  puts "views: $file, [file size $file] bytes"
}

proc block_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc compare_ports {file found expected} {
  set missing {}
  foreach name $expected {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  if {[llength $found] != [llength $expected] || [llength $missing] || [llength $extra]} {
    error "views: $file has [llength $found] pins for [llength $expected] ports (missing: [lrange $missing 0 9], extra: [lrange $extra 0 9])"
  }
  puts "views: $file has a pin for each of the [llength $expected] ports"
}

# the pin's timing groups hold each of the timing types
proc check_liberty_arcs {file pin types} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "views: $file has no pin $pin"
  }
  set depth 0
  set end [string first "\{" $text $start]
  for {set index $end} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} break }
    }
  }
  set body [string range $text $start $index]
  foreach type $types {
    if {![regexp "timing_type\\s*:\\s*\"?$type\"?\\s*;" $body]} {
      error "views: $file gives $pin no $type arc"
    }
  }
  puts "views: $file gives $pin [join $types { and }] arcs"
}

# every signal port as a pin of the model, and every supply as a pg_pin at
# the kit's voltage of the corner (voltage_map name to volts)
proc check_liberty_ports {file voltages} {
  check_view $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set signal_ports {}
  set supplies {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    switch [$bterm getSigType] {
      POWER { dict set supplies [$bterm getName] primary_power }
      GROUND { dict set supplies [$bterm getName] primary_ground }
      default { lappend signal_ports [$bterm getName] }
    }
  }
  set pins {}
  foreach {match name} [regexp -all -inline {\mpin\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
    lappend pins $name
  }
  compare_ports $file [lsort $pins] [lsort $signal_ports]
  set related [llength [regexp -all -inline {\mrelated_power_pin\s*:} $text]]
  if {$related != [llength $pins]} {
    error "views: $file gives related_power_pin on $related of its [llength $pins] pins"
  }

  set maps {}
  foreach {match name volts} [regexp -all -inline {\mvoltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-+.0-9eE]+)\s*\)\s*;} $text] {
    dict set maps $name $volts
  }
  set pg_pins {}
  foreach {match name body} [regexp -all -inline {\mpg_pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{([^{}]*)\}} $text] {
    if {![regexp {\mpg_type\s*:\s*"?(\w+)"?\s*;} $body -> type]
        || ![regexp {\mvoltage_name\s*:\s*"?(\w+)"?\s*;} $body -> voltage]} {
      error "views: $file: pg_pin $name lacks a pg_type or a voltage_name"
    }
    dict set pg_pins $name [list $type $voltage]
  }
  if {[lsort [dict keys $pg_pins]] ne [lsort [dict keys $supplies]]} {
    error "views: $file has the pg_pins [dict keys $pg_pins] for the supplies [dict keys $supplies]"
  }
  dict for {name type} $supplies {
    lassign [dict get $pg_pins $name] found voltage
    if {$found ne $type} {
      error "views: $file: pg_pin $name is $found, not $type"
    }
    if {![dict exists $maps $voltage] || ![dict exists $voltages $voltage]
        || [dict get $maps $voltage] != [dict get $voltages $voltage]} {
      error "views: $file: pg_pin $name is at voltage $voltage, mapped to '[expr {[dict exists $maps $voltage] ? [dict get $maps $voltage] : {}}]' V, the kit's is '[expr {[dict exists $voltages $voltage] ? [dict get $voltages $voltage] : {}}]' V"
    }
    puts "views: $file: $name is a $type pg_pin at [dict get $maps $voltage] V"
  }
}

# supply voltages in the headers of the kit's Liberty files, which must agree
proc kit_voltages {files} {
  set voltages {}
  foreach file $files {
    set stream [open $file]
    if {[string match *.gz $file]} {
      zlib push gunzip $stream
    }
    set found {}
    while {[gets $stream line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} {
      if {[regexp {^\s*voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-+.0-9eE]+)\s*\)} $line -> name volts]} {
        dict set found $name $volts
      }
    }
    close $stream
    if {![dict size $found]} {
      error "views: no voltage_map in the header of $file"
    }
    dict for {name volts} $found {
      if {[dict exists $voltages $name] && [dict get $voltages $name] != $volts} {
        error "views: $file maps $name to $volts V, another of the corner's files to [dict get $voltages $name] V"
      }
      dict set voltages $name $volts
    }
  }
  return $voltages
}

# An OpenSTA session of its own on a script; its output lines, which must
# end with the script's last line.
proc run_sta {script name} {
  global flow_dir
  if {[auto_execok sta] eq ""} {
    error "views: no sta on the path"
  }
  set file $flow_dir/$name.tcl
  set log $flow_dir/$name.log
  set stream [open $file w]
  puts $stream $script
  puts $stream {puts "sta: done"}
  close $stream
  if {[catch {exec sta -no_init -no_splash -exit $file >& $log} message]} {
    error "views: sta $file failed ($message), see $log"
  }
  set stream [open $log]
  set lines [split [string trimright [read $stream]] "\n"]
  close $stream
  if {[lindex $lines end] ne "sta: done"} {
    error "views: sta $file stopped before its end, see $log"
  }
  return [lrange $lines 0 end-1]
}

# the model read back by OpenSTA alone, with a pin for each signal port and
# the supplies as pg_pins, which OpenSTA keeps out of the ports
proc check_liberty_read {file library} {
  global top
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend ports [$bterm getName] [expr {[$bterm getSigType] in {POWER GROUND}}]
  }
  set script [join [list [list set model $file] [list set cell $library/$top] [list set ports $ports]] "\n"]
  append script {
sta::redirect_string_begin
read_liberty $model
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  if {[string trim $line] ne ""} {
    puts "read: $line"
  }
}
foreach {name supply} $ports {
  puts [list pin $name $supply [llength [get_lib_pins -quiet $cell/$name]]]
}
}
  set found 0
  foreach line [run_sta $script views_[file rootname [file tail $file]]_read] {
    if {[regexp {^read: (.*)$} $line -> message]} {
      error "views: OpenSTA reading $file: $message"
    } elseif {[llength $line] == 4 && [lindex $line 0] eq "pin"} {
      lassign $line - name supply count
      if {$count != !$supply} {
        error "views: OpenSTA finds $count ports named $name in $file"
      }
      incr found
    } else {
      error "views: unread line of OpenSTA reading $file: $line"
    }
  }
  if {$found != [llength $ports] / 2} {
    error "views: OpenSTA looked up $found of the [expr {[llength $ports] / 2}] ports in $file"
  }
  puts "views: $file reads into OpenSTA with a port for each signal port and none for the supplies"
}

# a constraint file as OpenSTA reads it, without a warning
proc read_constraints {file} {
  sta::redirect_string_begin
  read_sdc $file
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $text line]} {
    error "views: $file: $line"
  }
}

# SDC commands alone: Tcl runs the file with no other command defined, so
# that a call of the sign-off command's library or of any other proc fails
proc check_sdc_commands {file} {
  check_view $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach name {at_mean_arrival mean_clock_arrival clock_arrival} {
    if {[string first $name $text] >= 0} {
      error "views: $file names $name"
    }
  }
  set commands {
    all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock
    create_voltage_area current_design current_instance get_cells get_clocks get_lib_cells
    get_lib_pins get_libs get_nets get_pins get_ports group_path sdc_version set_case_analysis
    set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
    set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive
    set_driving_cell set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency
    set_ideal_network set_ideal_transition set_input_delay set_input_transition
    set_level_shifter_strategy set_level_shifter_threshold set_load set_logic_dc set_logic_one
    set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_dynamic_power
    set_max_fanout set_max_leakage_power set_max_time_borrow set_max_transition
    set_min_capacitance set_min_delay set_min_porosity set_multicycle_path
    set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
    set_resistance set_sense set_timing_derate set_units set_voltage set_wire_load_min_block_size
    set_wire_load_mode set_wire_load_model set_wire_load_selection_group
  }
  set child [interp create]
  foreach name [$child eval {info commands}] {
    if {$name ni {set expr list}} {
      $child hide $name
    }
  }
  foreach name $commands {
    interp alias $child $name {} list
  }
  set failed [catch {$child eval $text} message]
  interp delete $child
  if {$failed} {
    error "views: $file is not plain SDC: $message"
  }
  puts "views: $file holds SDC commands alone"
}

# The written constraints read by OpenSTA on the netlist and parasitics of the
# views, with the kit's Liberty alone, must give each signal port the setup
# and hold slack that the project's constraints give it on the final database.
proc check_sdc_budgets {sdc corner reference} {
  global flow_dir top macro_lib
  set views_dir $flow_dir/views
  set script [join [list \
    [list set libs [concat [corner_libs $corner] $macro_lib]] \
    [list set netlist $views_dir/$top.v] \
    [list set spef $views_dir/$top.spef] \
    [list set sdc $sdc] \
    [list set top $top] \
    [list set ports [dict keys $reference]]] "\n"]
  append script {
suppress_msg 1212 1111
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
read_spef $spef
sta::redirect_string_begin
read_sdc $sdc
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  if {[string trim $line] ne ""} {
    puts "read: $line"
  }
}
foreach name $ports {
  set port [get_ports $name]
  puts [list port $name [get_property $port slack_max] [get_property $port slack_min]]
}
}
  set found {}
  foreach line [run_sta $script views_[file rootname [file tail $sdc]]_budgets] {
    if {[regexp {^read: (.*)$} $line -> message]} {
      error "views: OpenSTA reading $sdc: $message"
    } elseif {[llength $line] == 4 && [lindex $line 0] eq "port"} {
      dict set found [lindex $line 1] [lrange $line 2 3]
    } else {
      error "views: unread line of OpenSTA timing $sdc: $line"
    }
  }
  set worst 0.0
  set faults {}
  dict for {name expected} $reference {
    if {![dict exists $found $name]} {
      lappend faults "$name missing"
      continue
    }
    foreach side {max min} want $expected got [dict get $found $name] {
      if {$want eq $got} continue
      if {[string is double -strict $want] && [string is double -strict $got]} {
        set difference [expr {abs($want - $got)}]
        set worst [expr {max($worst, $difference)}]
        if {$difference <= 0.01} continue
      }
      lappend faults "$name $side slack $got ps, $want ps on the final database"
    }
  }
  if {[llength $faults]} {
    error "views: $sdc gives [llength $faults] other port slacks: [join [lrange $faults 0 9] {; }]"
  }
  puts "views: $sdc gives each of the [dict size $reference] signal ports its slack on the final database (largest difference [format %.4f $worst] ps)"
}

# every port as a pin, and the supplies on the M9 straps alone
proc check_lef_ports {file} {
  check_view $file
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set size [format "%g BY %g" [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
  set pins {}
  set found_size ""
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      set found_size [format "%g BY %g" $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set pins $pin use SIGNAL
      dict set pins $pin layers {}
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && [info exists pin] && $name eq $pin} {
      unset pin
    } elseif {[info exists pin] && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
      dict set pins $pin use $use
    } elseif {[info exists pin] && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[info exists pin] && [regexp {^\s*RECT\s} $line]} {
      set layers [dict get $pins $pin layers]
      dict incr layers $layer
      dict set pins $pin layers $layers
    }
  }
  close $stream
  if {$found_size ne $size} {
    error "views: $file gives the size '$found_size', the die is $size"
  }
  compare_ports $file [lsort [dict keys $pins]] [block_ports]
  foreach {net use} {VDD POWER VSS GROUND} {
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          incr straps
        }
      }
    }
    set layers [dict get $pins $net layers]
    if {[dict get $pins $net use] ne $use || [dict keys $layers] ne "M9" || [dict get $layers M9] != $straps} {
      error "views: $file: pin $net should be USE $use with the $straps M9 straps alone, it is USE [dict get $pins $net use] with shapes $layers"
    }
    puts "views: $file: $net is USE $use on $straps M9 straps"
  }
}

# every signal port, and a net for each signal net with a load
proc check_spef {file} {
  check_view $file
  set block [ord::get_db_block]
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  set loaded_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads} {
      incr loaded_nets
    }
  }
  set ports 0
  set nets 0
  set section ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match {\*PORTS*} $line]} {
      set section ports
    } elseif {[string match {\*D_NET *} $line]} {
      set section ""
      incr nets
    } elseif {[string match {\**} $line] || $line eq ""} {
      if {$section eq "ports" && $line ne ""} {
        set section ""
      }
    } elseif {$section eq "ports"} {
      incr ports
    }
  }
  close $stream
  if {$ports != $signal_ports || $nets < $loaded_nets} {
    error "views: $file lists $ports ports for $signal_ports signal ports, and $nets nets for $loaded_nets signal nets with a load"
  }
  puts "views: $file lists the $ports signal ports and $nets nets ($loaded_nets signal nets with a load)"
}

# the block's signal ports bit by bit, and no cell of the given masters
proc check_netlist {file removed_masters} {
  check_view $file
  set signal_ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend signal_ports [$bterm getName]
    }
  }
  set ports {}
  set cells 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        lappend ports $name
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
    } elseif {[regexp {^\s*([A-Za-z_]\w*)\s+(?:\\\S+\s+|[A-Za-z_][\w$]*\s*)\(} $line -> master] && $master ne "module"} {
      if {$master in $removed_masters} {
        error "views: $file holds a $master"
      }
      incr cells
    }
  }
  close $stream
  compare_ports $file [lsort $ports] [lsort $signal_ports]
  set expected 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $removed_masters} {
      incr expected
    }
  }
  if {$cells != $expected} {
    error "views: $file holds $cells cells, the block $expected besides its physical cells"
  }
  puts "views: $file holds the block's $cells cells"
}

# scan flip-flop inputs and scan outputs that a net reaches through buffers
# and inverters, each with the number of inversions on the way (0 or 1)
proc scan_loads {net} {
  set found {}
  set parity [dict create $net 0]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set inversions [dict get $parity $current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName] $inversions
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst $inversions
        }
        continue
      }
      switch -glob $master {
        BUF* - HB* { set inversion 0 }
        INV* { set inversion 1 }
        default { continue }
      }
      set following [[$inst findITerm Y] getNet]
      if {$following eq "NULL"} continue
      set value [expr {$inversions ^ $inversion}]
      if {[dict exists $parity $following]} {
        if {[dict get $parity $following] != $value} {
          error "views: net [$following getName] is reached with both polarities from [$net getName]"
        }
        continue
      }
      dict set parity $following $value
      lappend pending $following
    }
  }
  return $found
}

# clock port of a flop, through the tree's buffers and clock gates
proc scan_clock {inst} {
  global clock_of_net
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while {![info exists clock_of_net($net)]} {
    lappend path $net
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set clock_of_net($net) [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "views: no driver on clock net [$net getName]"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    switch -glob $master {
      ICG* { set net [[$source findITerm CLK] getNet] }
      BUF* { set net [[$source findITerm A] getNet] }
      default { error "views: clock net [$net getName] is driven by [$source getName] ($master)" }
    }
  }
  foreach visited $path {
    set clock_of_net($visited) $clock_of_net($net)
  }
  return $clock_of_net($net)
}

# chains from scan_in[i] to scan_out[i] in shift order: {clock inversions flops} each
proc trace_chains {count} {
  set block [ord::get_db_block]
  set chains {}
  set chained {}
  for {set index 0} {$index < $count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "views: no net on scan_in\[$index\]"
    }
    set net [$bterm getNet]
    set flops {}
    set clocks {}
    set inversions 0
    while {1} {
      set found [scan_loads $net]
      if {[llength $found] != 2} {
        error "views: chain $index after [llength $flops] flops: net [$net getName] reaches [expr {[llength $found] / 2}] scan inputs or outputs"
      }
      lassign $found target link
      incr inversions $link
      if {[string match scan_out* $target]} {
        if {$target ne "scan_out\[$index\]"} {
          error "views: chain $index ends on $target"
        }
        break
      }
      set name [$target getName]
      if {[dict exists $chained $name]} {
        error "views: chain $index meets $name, already on chain [dict get $chained $name]"
      }
      dict set chained $name $index
      lappend flops $name
      dict set clocks [scan_clock $target] 1
      incr inversions
      set net [[$target findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "views: chain $index breaks at $name, whose QN is unconnected"
      }
    }
    if {[dict size $clocks] != 1} {
      error "views: chain $index has flops on the clocks [dict keys $clocks]"
    }
    lappend chains [list [dict keys $clocks] $inversions $flops]
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops != [dict size $chained]} {
    error "views: [expr {$flops - [dict size $chained]}] of the $flops scan flip-flops are on no chain"
  }
  return $chains
}

# parasitics on every driver that has a load
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set section ""
  set unloaded 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      if {$section eq "partially unannotated" && $count > 0} {
        error "views: $count drivers have only part of their parasitics"
      }
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section ne "unannotated"} {
      error "views: unread line of the parasitics report: $line"
    }
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      set term [$block findITerm $name]
    }
    if {$term eq "NULL"} {
      error "views: driver $name, without parasitics, is not in the database"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      incr unloaded
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        error "views: driver $name has loads and no parasitics"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        error "views: driver $name has loads and no parasitics"
      }
    }
    incr unloaded
  }
  puts "views: parasitics on every driver with a load ($unloaded drivers without a load have none)"
}
