source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/place.odb
read_timing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] xMax] / $dbu}]

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc timer_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {\\ {} [ \\[ ] \\]} $name]]
}

proc centroid {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# clock pins of registers and gates on a net, between two x positions
proc loads_between {net from to} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} continue
    set x [lindex [center [$iterm getInst]] 0]
    if {$x >= $from && $x < $to} {
      lappend pins $iterm
    }
  }
  return $pins
}

# insert_buffer appends a number to the names that it is given
proc add_buffer {cell iterms x y name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $iterms {timer_pin $iterm}] \
    -location [list $x $y] -buffer_name ${name}_ -net_name ${name}_]
  return [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
}

# memory clock gates
set memory_gates {}
foreach inst [$block getInsts] {
  if {[regexp {/u_ram$} [$inst getName]]} {
    foreach pin {rclk wclk} {
      set net [[$inst findITerm $pin] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend memory_gates [$iterm getInst]
        }
      }
    }
  }
}
if {[llength $memory_gates] != 40} {
  error "cts: [llength $memory_gates] memory clock gates found, 40 expected"
}
foreach gate $memory_gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
}

# gates of 500 registers and more get four-level subtrees of their own, so
# they take the clock beside the taps rather than from the taps' gate trees
set large_gates {}
foreach inst [$block getInsts] {
  if {[string match ICGx1* [[$inst getMaster] getName]] &&
      [llength [[[$inst findITerm GCLK] getNet] getITerms]] > 500} {
    lappend large_gates $inst
  }
}

# trunk from the west pin to the middle of the strip
set trunk_y [lindex [center [lindex [[$block findBTerm clk_pix] getBPins] 0]] 1]
set net [[$block findBTerm clk_pix] getNet]
set repeaters [list 2.0 [expr {$die_width / 6}] [expr {$die_width / 3}] [expr {$die_width / 2}]]
foreach x $repeaters {
  set net [add_buffer BUFx24_ASAP7_75t_L [loads_between $net 0 $die_width] $x $trunk_y \
    clk_pix_trunk_[lsearch $repeaters $x]]
}

# branches halve the strip at each level; the third level ends in eight taps,
# each with a buffer for the memory gates of its eighth and one at each large gate
set branches [list [list $net 0.0 $die_width]]
set taps {}
foreach level {1 2 3} {
  set next {}
  foreach branch $branches {
    lassign $branch net from to
    set middle [expr {($from + $to) / 2.0}]
    foreach {left right} [list $from $middle $middle $to] {
      set x [expr {($left + $right) / 2.0}]
      set index [expr {round($left / ($die_width / 2 ** $level))}]
      set loads [loads_between $net $left $right]
      if {$level < 3} {
        set child [add_buffer BUFx24_ASAP7_75t_L $loads $x $trunk_y clk_pix_branch_${level}_$index]
        lappend next [list $child $left $right]
        continue
      }
      set kinds {memory {} gate {} tap {}}
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {$inst in $memory_gates} {
          dict lappend kinds memory $iterm
        } elseif {$inst in $large_gates} {
          dict lappend kinds gate $iterm
        } else {
          dict lappend kinds tap $iterm
        }
      }
      set iterms [dict get $kinds memory]
      if {[llength $iterms]} {
        add_buffer BUFx16f_ASAP7_75t_L $iterms {*}[centroid $iterms] clk_pix_memory_$index
      }
      foreach iterm [dict get $kinds gate] {
        add_buffer BUFx16f_ASAP7_75t_L [list $iterm] {*}[center [$iterm getInst]] clk_pix_gate_$index
      }
      lappend taps [add_buffer BUFx16f_ASAP7_75t_L [dict get $kinds tap] $x $trunk_y clk_pix_tap_$index]
    }
  }
  set branches $next
}

# trunk and branches stay where they are placed
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)clk_pix_(trunk|branch|tap|memory|gate)_} [$inst getName]]} {
    lappend trunk_cells $inst
  }
}
legalize
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# the tree builder skips a net whose driver has the source type that
# insert_buffer gives (CTS-0105), so the trunk cells count as netlist cells
foreach inst $trunk_cells {
  $inst setSourceType NETLIST
}

# subtrees below the taps, below every gate but the memory gates, and for clk_reg
set tree_nets [lmap net $taps {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $memory_gates} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets clk_reg

# the builder splits the net list at spaces, so it gets a string, not a Tcl list
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -dont_use_dummy_load -repair_clock_nets
report_cts

# leaf buffers more than 20 um from the centre of their sinks move to it. The
# builder pushes a leaf whose tree point falls on a macro out to the macro's
# edge, up to 50 um from its registers (engine 3's write queue), and it moves
# large gates up to 55 um away from the buffers placed beside them.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]] ||
      [regexp {(^|/)clk_pix_(trunk|branch|tap)_} [$inst getName]]} continue
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[regexp {^(DFF|SDF|ICG)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} continue
  lassign [centroid $sinks] x y
  lassign [center $inst] buffer_x buffer_y
  if {hypot($x - $buffer_x, $y - $buffer_y) > 20.0} {
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
    incr moved
  }
}
puts "cts: $moved leaf buffers moved to their sinks"

# clock arrivals with the tree built. With both corners loaded, a pin's late
# arrival is that of SS with its derate, and the balance below works on it.
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

proc late_arrival {iterm} {
  return [get_property [timer_pin $iterm] arrival_max_rise]
}

# register clock pins grouped by the gate above them, or by tap where ungated;
# each group is delayed at its gate's clock pin or at its tap's register tree
set groups {}
set entries {}
set frontier [list [list [[$block findBTerm clk_pix] getNet] {}]]
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net group
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {[regexp {(^|/)clk_pix_tap_} [$inst getName]]} {
          set group [$inst getName]
          set registers [$block findNet "[$output getName]_regs"]
          if {$registers eq "NULL"} {
            error "cts: no register tree below [$inst getName]"
          }
          set root [[$registers getFirstOutput] getInst]
          dict set entries $group [$root findITerm A]
        }
        lappend next [list $output $group]
      } elseif {[regexp {^ICGx1} $master]} {
        dict set entries [$inst getName] $iterm
        lappend next [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        dict lappend groups $group $iterm
      }
    }
  }
  set frontier $next
}

# delay buffers in front of early groups, up to the arrival that 95% of the
# registers reach, and in front of each memory gate up to 70 ps before the
# register mean. The builder's own balance inserts nothing below roots given
# by -clk_nets and finds no paths to their registers (CTS-0179). The lead at
# SS gives about 40 ps at FF, where the memory inputs need their hold. Each
# round measures the buffer delay afresh.
set buffer_delay 25.0
set memory_lead 70.0
set delay_buffers {}
for {set round 1} {$round <= 3} {incr round} {
  set means {}
  set all {}
  dict for {group iterms} $groups {
    set times [lmap iterm $iterms {late_arrival $iterm}]
    dict set means $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend all {*}$times
  }
  set register_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  if {$round == 1} {
    foreach {group mean} [lrange [lsort -real -decreasing -stride 2 -index 1 $means] 0 19] {
      puts [format "cts: late group %-60s %4d registers, mean %.1f ps" $group [llength [dict get $groups $group]] $mean]
    }
    set count 0
    foreach {group mean} [lsort -real -stride 2 -index 1 $means] {
      incr count [llength [dict get $groups $group]]
      if {$count >= 0.95 * [llength $all]} {
        set target $mean
        break
      }
    }
  }
  set delays {}
  foreach {group mean} $means {
    lappend delays [dict get $entries $group] [expr {$target - $mean}]
  }
  foreach gate $memory_gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend delays [$gate findITerm CLK] [expr {$register_mean - $memory_lead - [late_arrival $iterm]}]
      }
    }
  }
  puts [format "cts: round %d, register mean %.1f ps, target %.1f ps, buffer delay %.1f ps" $round $register_mean $target $buffer_delay]
  set inserted {}
  foreach {iterm delay} $delays {
    for {set i 0} {$i < int($delay / $buffer_delay + 0.5)} {incr i} {
      set net [add_buffer BUFx2_ASAP7_75t_L [list $iterm] {*}[center [$iterm getInst]] clk_pix_delay]
      lappend inserted [[$net getFirstOutput] getInst]
    }
  }
  if {![llength $inserted]} break
  estimate_parasitics -placement
  set buffer_delay [expr {[tcl::mathop::+ {*}[lmap inst $inserted {
    expr {[late_arrival [$inst findITerm Y]] - [late_arrival [$inst findITerm A]]}
  }]] / [llength $inserted]}]
  lappend delay_buffers {*}$inserted
}
puts "cts: [llength $delay_buffers] delay buffers"

estimate_parasitics -placement
legalize
check_placement -verbose
global_connect
save cts
