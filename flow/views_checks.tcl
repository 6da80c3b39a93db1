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

# every port of the block as a pin of the model, the supplies included
proc check_liberty_ports {file} {
  check_view $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pins {}
  foreach {match name} [regexp -all -inline {\mpin\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
    lappend pins $name
  }
  compare_ports $file [lsort $pins] [block_ports]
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
