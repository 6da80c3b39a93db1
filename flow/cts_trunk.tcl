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

# clock buffers more than 20 um from the centre of their loads move to it,
# leaf buffers first and then the buffers above them. The builder pushes a leaf
# whose tree point falls on a macro out to the macro's edge, up to 50 um from
# its registers (engine 3's write queue), and it moves large gates up to 55 um
# away from the buffers placed beside them. A branch buffer is centred on all
# its loads, buffers included: centred on its registers alone, a buffer of
# engine 1's pipeline gate with one register and seven leaves sat 60 um from
# the leaves, which arrived 43 to 53 ps after the register mean at FF (run 24).
# The roots below gates and taps stay beside them.
proc tree_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set clock_buffers {}
set frontier [lmap port {clk_pix clk_reg} {[$block findBTerm $port] getNet}]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend clock_buffers $inst
        lappend next [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend next [[$inst findITerm GCLK] getNet]
      }
    }
  }
  set frontier $next
}

set moved 0
foreach pass {leaf branch} {
  foreach inst [lreverse $clock_buffers] {
    if {[regexp {(^|/)clk_pix_(trunk|branch|tap|memory|gate)_} [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$pass eq "branch" && ($driver eq "NULL" || [regexp {^ICG} [[[$driver getInst] getMaster] getName]] ||
        [regexp {(^|/)clk_pix_} [[$driver getInst] getName]])} continue
    set loads [tree_loads $inst]
    set buffers [llength [lsearch -all -inline -regexp [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] {^BUF}]]
    if {![llength $loads] || ($pass eq "leaf") != ($buffers == 0)} continue
    lassign [centroid $loads] x y
    lassign [center $inst] buffer_x buffer_y
    if {hypot($x - $buffer_x, $y - $buffer_y) > 20.0} {
      set master [$inst getMaster]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
      incr moved
    }
  }
}
puts "cts: $moved clock buffers moved to their loads"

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

# with both corners loaded, a pin's early arrival is that of FF with its derate
proc early_arrival {iterm} {
  return [get_property [timer_pin $iterm] arrival_min_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# register clock pins grouped by the gate above them, or by tap where ungated;
# each group is delayed at its gate's clock pin or at its tap's register tree.
# Registers are also grouped by the leaf buffer that drives them.
set groups {}
set entries {}
set leaves {}
set leaf_entries {}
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
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {^BUF} [[$driver getMaster] getName]] || [regexp {(^|/)clk_pix_} [$driver getName]]} continue
        set masters [lmap load [tree_loads $driver] {[[$load getInst] getMaster] getName}]
        if {[llength [lsearch -all -regexp $masters {^(BUF|ICG)}]]} {
          dict set leaves [$inst getName] [list $iterm]
          dict set leaf_entries [$inst getName] $iterm
        } else {
          dict lappend leaves [$driver getName] $iterm
          dict set leaf_entries [$driver getName] [$driver findITerm A]
        }
      }
    }
  }
  set frontier $next
}

proc spread {label} {
  global groups
  foreach side {late early} {
    set all {}
    set means {}
    dict for {group iterms} $groups {
      set times [lmap iterm $iterms {${side}_arrival $iterm}]
      lappend means [mean $times]
      lappend all {*}$times
    }
    puts [format "cts: %s, %s arrivals: skew %.1f ps, group means %.1f ps apart" $label \
      [expr {$side eq "late" ? "SS" : "FF"}] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
      [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
  }
}
spread "before the balance"

# arrival that 95% of the registers reach, by group means
proc target {means sizes total} {
  set count 0
  foreach {group mean} [lsort -real -stride 2 -index 1 $means] {
    incr count [dict get $sizes $group]
    if {$count >= 0.95 * $total} {
      return $mean
    }
  }
}

# Delay buffers balance at SS and FF together. A BUFx2 chain and the large
# gates' deep subtrees do not scale alike from SS to FF: balanced at SS alone,
# run 24's routed group means stood 30 ps apart at FF, the large gates early.
# Each entry gets the mean of the two corners' buffer counts.
set buffer_delays {late 25.0 early 14.0}
set delay_buffers {}

proc measure_buffers {inserted} {
  set delays {}
  foreach side {late early} {
    dict set delays $side [mean [lmap inst $inserted {
      expr {[${side}_arrival [$inst findITerm Y]] - [${side}_arrival [$inst findITerm A]]}
    }]]
  }
  return $delays
}

proc buffer_count {delays} {
  global buffer_delays
  return [expr {int(round(([dict get $delays late] / [dict get $buffer_delays late] + \
    [dict get $delays early] / [dict get $buffer_delays early]) / 2.0))}]
}

proc insert_delays {entry count} {
  set inserted {}
  for {set i 0} {$i < $count} {incr i} {
    set net [add_buffer BUFx2_ASAP7_75t_L [list $entry] {*}[center [$entry getInst]] clk_pix_delay]
    lappend inserted [[$net getFirstOutput] getInst]
  }
  return $inserted
}

set sizes {}
dict for {group iterms} $groups {
  dict set sizes $group [llength $iterms]
}
set register_count [tcl::mathop::+ {*}[dict values $sizes]]

# delay buffers in front of early groups, up to the arrival that 95% of the
# registers reach at each corner. The builder's own balance inserts nothing
# below roots given by -clk_nets and finds no paths to their registers
# (CTS-0179). Each round measures the buffer delay afresh.
for {set round 1} {$round <= 3} {incr round} {
  set residuals {}
  foreach side {late early} {
    set means {}
    dict for {group iterms} $groups {
      dict set means $group [mean [lmap iterm $iterms {${side}_arrival $iterm}]]
    }
    if {$round == 1} {
      dict set targets $side [target $means $sizes $register_count]
    }
    dict for {group mean} $means {
      dict set residuals $group $side [expr {[dict get $targets $side] - $mean}]
    }
  }
  if {$round == 1} {
    foreach {group mean} [lrange [lsort -real -decreasing -stride 2 -index 1 $means] 0 9] {
      puts [format "cts: late group %-60s %4d registers, FF mean %.1f ps" $group [dict get $sizes $group] $mean]
    }
  }
  puts [format "cts: round %d, targets %.1f ps at SS and %.1f ps at FF, buffer delays %.1f and %.1f ps" $round \
    [dict get $targets late] [dict get $targets early] [dict get $buffer_delays late] [dict get $buffer_delays early]]
  set inserted {}
  dict for {group delays} $residuals {
    lappend inserted {*}[insert_delays [dict get $entries $group] [buffer_count $delays]]
  }
  if {![llength $inserted]} break
  estimate_parasitics -placement
  set buffer_delays [measure_buffers $inserted]
  lappend delay_buffers {*}$inserted
}

# Leaf clusters early on the same targets get delay buffers at their leaf
# buffer, and a register on a branch buffer beside other buffers at its own
# clock pin. The gates of 500 registers and more spread their registers over
# 30 to 130 ps at SS in run 24 below a group mean that the balance had met.
set inserted {}
dict for {leaf iterms} $leaves {
  set delays {}
  foreach side {late early} {
    dict set delays $side [expr {[dict get $targets $side] - [mean [lmap iterm $iterms {${side}_arrival $iterm}]]}]
  }
  lappend inserted {*}[insert_delays [dict get $leaf_entries $leaf] [buffer_count $delays]]
}
puts "cts: [llength $inserted] delay buffers at leaf clusters"
if {[llength $inserted]} {
  estimate_parasitics -placement
}
lappend delay_buffers {*}$inserted
puts "cts: [llength $delay_buffers] delay buffers at groups and leaves"
spread "after the balance"

# Memory gates are set against the FF register mean, where the memory inputs
# need their hold. In run 24 the inputs needed at most 37 ps of lead at FF on
# the routed tree, and the routed lead came out 10 to 22 ps (mean 15 ps) above
# the placement estimate's, so 30 ps here gives about 45 ps after the route.
set memory_lead 30.0
set register_mean [mean [lmap iterm [concat {*}[dict values $groups]] {early_arrival $iterm}]]
proc memory_arrival {gate} {
  set times {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend times [early_arrival $iterm]
    }
  }
  return [mean $times]
}

set inserted {}
foreach gate $memory_gates {
  set delay [expr {$register_mean - $memory_lead - [memory_arrival $gate]}]
  lappend inserted {*}[insert_delays [$gate findITerm CLK] [expr {int(round($delay / [dict get $buffer_delays early]))}]]
}
lappend delay_buffers {*}$inserted
puts "cts: [llength $inserted] delay buffers at memory gates, [llength $delay_buffers] in all"

estimate_parasitics -placement
set leads [lmap gate $memory_gates {expr {$register_mean - [memory_arrival $gate]}}]
puts [format "cts: memory lead at FF %.1f to %.1f ps" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

legalize
check_placement -verbose
global_connect
save cts
