# usage: DATABASE=build/flow/final.odb openroad -exit scripts/check_floorplan.tcl
# EARLY=1 for a database before the clock tree, with the growth that the floorplan allows still to come
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0
proc fail {text} {
  global faults
  puts "FAIL $text"
  incr faults
}
proc pass {text} {
  puts "ok   $text"
}
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# utilization as sign-off counts it: cells and taps, fill and decap aside, plus macros over the core.
# The kit's fill and decap cells are the ones of LEF class CORE SPACER.
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
# before timing repair and the clock tree, the cells are taken with the growth that the floorplan allows
# (flow/floorplan.tcl: 14%, as in run 17)
set early [expr {[info exists ::env(EARLY)] && $::env(EARLY)}]
set growth [expr {$early ? 1.14 : 1.0}]
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set measured [expr {100.0 * $area / $core_area}]
set utilization [expr {100.0 * (($area - $macro_area) * $growth + $macro_area) / $core_area}]
if {$early} {
  set text [format "utilization %.1f%%, %.1f%% with cell growth of %.2f (target 54%%)" $measured $utilization $growth]
} else {
  set text [format "utilization %.1f%% (target 54%%)" $utilization]
}
if {$utilization < 50.0 || $utilization > 58.0} {
  fail "$text, outside 50 to 58%"
} else {
  pass $text
}

# outline 4:1, long edges east-west
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 4.0) > 0.02} {
  fail [format "outline %.2f x %.2f um, ratio %.3f" [um [$die dx]] [um [$die dy]] $ratio]
} else {
  pass [format "outline %.2f x %.2f um, 4:1 east-west" [um [$die dx]] [um [$die dy]]]
}

# memories: 20 back-to-back pairs flush with the north edge, pins facing channels of 8 um or more
if {[llength $macros] != 20} {
  fail "[llength $macros] memories, 20 planned"
}
set edges {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMax] != [$die yMax]} {
    fail "[$inst getName] not flush with the north edge"
  }
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set pins_west [expr {abs([tcl::mathfunc::min {*}$pin_x] - [$box xMin]) < abs([tcl::mathfunc::max {*}$pin_x] - [$box xMax])}]
  set orient [$inst getOrient]
  if {($orient eq "R0") != $pins_west || $orient ni {R0 MY}} {
    fail "[$inst getName] orientation $orient with pins on the [expr {$pins_west ? "west" : "east"}]"
  }
  lappend edges [list [$box xMin] [$box xMax] $pins_west [$inst getName]]
}
set edges [lsort -integer -index 0 $edges]
set narrowest 1e9
for {set i 0} {$i < [llength $edges]} {incr i} {
  lassign [lindex $edges $i] x0 x1 pins_west name
  if {$pins_west} {
    if {$i % 2 != 0} {
      fail "$name is not the western memory of a pair"
    }
    set space [expr {$i == 0 ? $x0 - [$die xMin] : $x0 - [lindex $edges [expr {$i - 1}] 1]}]
  } else {
    set partner [lindex $edges [expr {$i - 1}]]
    if {$i % 2 != 1 || $x0 - [lindex $partner 1] > 0.1 * $dbu} {
      fail "$name does not stand back to back with [lindex $partner 3]"
    }
    set space [expr {$i == [llength $edges] - 1 ? [$die xMax] - $x1 : [lindex $edges [expr {$i + 1}] 0] - $x1}]
  }
  set narrowest [expr {min($narrowest, [um $space])}]
}
if {$narrowest < 8.0} {
  fail [format "a pin edge faces a channel of %.2f um" $narrowest]
} else {
  pass [format "memories in back-to-back pairs, pin channels at least %.2f um" $narrowest]
}

# keep-outs: no row and, once legalized, no cell within 2 um of a memory, and a
# placement blockage over the keep-out for global placement
set keep_out [expr {round(1.99 * $dbu)}]
proc near {box mbox} {
  global keep_out
  return [expr {[$box xMax] > [$mbox xMin] - $keep_out && [$box xMin] < [$mbox xMax] + $keep_out &&
                [$box yMax] > [$mbox yMin] - $keep_out && [$box yMin] < [$mbox yMax] + $keep_out}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst $cells {
  if {([lindex [$inst getLocation] 1] - [$core yMin]) % $row_height} {
    set legal 0
    break
  }
}
set intruders {}
foreach macro $macros {
  set mbox [$macro getBBox]
  foreach row [$block getRows] {
    if {[near [$row getBBox] $mbox]} {
      lappend intruders "row [$row getName]"
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox xMin] <= [$mbox xMin] - $keep_out && [$bbox xMax] >= [$mbox xMax] + $keep_out &&
        [$bbox yMin] <= [$mbox yMin] - $keep_out && [$bbox yMax] >= [$mbox yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend intruders "no blockage over [$macro getName]"
  }
  if {!$legal} continue
  foreach inst $cells {
    if {[near [$inst getBBox] $mbox]} {
      lappend intruders [$inst getName]
    }
  }
}
if {[llength $intruders]} {
  fail "[llength $intruders] faults in the memories' keep-outs: [lrange $intruders 0 4]"
} else {
  pass "memory keep-outs clear of rows[expr {$legal ? " and cells" : ", blockages in place"}]"
}

# pins: edge, band and order by interface. West, south to north: test,
# pixel bus around clk_pix at the middle, register port. The stream on the
# east edge below the memories' keep-out, from the south-east corner up, or
# with REVISION=eco on the eastern third of the south edge, from east to west.
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set order(west) [list {*}[bits scan_in 8] scan_en test_mode {*}[bits scan_out 8] \
  {*}[bits pix_data 32] clk_pix {*}[lrange [bits pix_data 64] 32 end] pix_valid pix_frame_start pix_row_start rst_pix_n \
  clk_reg rst_reg_n reg_req reg_write reg_ack {*}[bits reg_addr 16] {*}[bits reg_wdata 32] {*}[bits reg_rdata 32]]
set order(stream) [list axis_tready axis_tvalid axis_tlast {*}[bits axis_tid 3] {*}[bits axis_tkeep 16] {*}[bits axis_tdata 128]]
set eco [expr {[info exists ::env(REVISION)] && $::env(REVISION) eq "eco"}]
set memory_bottom [$die yMax]
foreach inst $macros {
  set memory_bottom [expr {min($memory_bottom, [[$inst getBBox] yMin])}]
}
set misplaced {}
set found(west) {}
set found(stream) {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : ([$box xMax] >= [$die xMax] ? "east" :
    ([$box yMin] <= [$die yMin] ? "south" : "other"))}]
  if {[string match axis_* $name]} {
    set wanted [expr {$eco ? "south" : "east"}]
    if {$eco} {
      lappend found(stream) [list $name [expr {-[$box xCenter]}]]
      if {[$box xMin] < [$die xMax] * 2 / 3} {
        lappend misplaced "$name west of the eastern third"
      }
    } else {
      lappend found(stream) [list $name [$box yCenter]]
      if {[$box yMax] > $memory_bottom - $keep_out} {
        lappend misplaced "$name beside the memories"
      }
    }
  } else {
    set wanted west
    lappend found(west) [list $name [$box yCenter]]
  }
  if {$side ne $wanted} {
    lappend misplaced "$name ($side)"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend misplaced "$name above M7"
      }
    }
  }
  if {$name eq "clk_pix" && abs([$box yCenter] - [$die yCenter]) > 1.0 * $dbu} {
    lappend misplaced "clk_pix off the middle of the west edge"
  }
}
foreach group {west stream} {
  set placed [lmap entry [lsort -integer -index 1 $found($group)] {lindex $entry 0}]
  if {$placed ne $order($group)} {
    set index 0
    while {[lindex $placed $index] eq [lindex $order($group) $index]} {
      incr index
    }
    lappend misplaced "$group pins out of order at [lindex $placed $index], [lindex $order($group) $index] expected"
  }
}
if {[llength $misplaced]} {
  fail "pins misplaced: [lrange $misplaced 0 9]"
} else {
  pass [format "pins on their edges in order, clk_pix mid-west, stream %s" \
    [expr {$eco ? "on the south edge's eastern third" : "below y = [um [expr {$memory_bottom - $keep_out}]] um"}]]
}

# routing layers: signals up to M7 in the flow; supply rails on M1 and M2,
# straps east-west on M8 and north-south on M9, and no other long supply wire
set settings [exec cat {*}[glob flow/*.tcl]]
if {![regexp {set_routing_layers -signal M2-M7} $settings] || [regexp {set_routing_layers -signal \S*-M[89]} $settings]} {
  fail "the flow does not hold signals to M7"
}
set wires [dict create]
set crosswise {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {max([$wire getDX], [$wire getDY]) < 5 * $dbu} continue
      set layer [[$wire getTechLayer] getName]
      dict incr wires $layer
      if {($layer eq "M8" && [$wire getDY] > [$wire getDX]) || ($layer eq "M9" && [$wire getDX] > [$wire getDY])} {
        lappend crosswise $layer
      }
    }
  }
}
set layers [lsort [dict keys $wires]]
if {$layers ne {M1 M2 M8 M9} || [llength $crosswise]} {
  fail "supply wires on [join [lmap layer $layers {format "%s (%d)" $layer [dict get $wires $layer]}] {, }], rails on M1 and M2 and straps on M8 and M9 wanted[expr {[llength $crosswise] ? ", [llength $crosswise] straps across their layer's direction" : ""}]"
} else {
  pass "signals to M7, supply rails on M1 and M2, straps on M8 ([dict get $wires M8]) and M9 ([dict get $wires M9])"
}

# a whole VDD and VSS M9 strap over every memory
set bare {}
foreach macro $macros {
  set mbox [$macro getBBox]
  foreach net_name {VDD VSS} {
    set covered 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
        if {[$wire xMin] >= [$mbox xMin] && [$wire xMax] <= [$mbox xMax] &&
            [$wire yMin] <= [$mbox yMin] && [$wire yMax] >= [$mbox yMax]} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      lappend bare "[$macro getName] $net_name"
    }
  }
}
if {[llength $bare]} {
  fail "memories without a whole M9 strap: [lrange $bare 0 3]"
} else {
  pass "a VDD and a VSS M9 strap over every memory"
}

# threshold voltage mix: SLVT on at most 32% of the cells, taps aside
set flavours {L 0 R 0 SL 0}
set unread {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict set unread [$master getName] 1
  }
}
if {[dict size $unread]} {
  fail "threshold voltage not read from [dict keys $unread]"
}
set counted [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
set share [expr {100.0 * [dict get $flavours SL] / max(1, $counted)}]
set text [format "SLVT on %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d)" $share $counted \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
if {$share > 32.0} {
  fail "$text, more than 32%"
} else {
  pass $text
}

# scan chains: 8 from scan_in to scan_out, 7 on clk_pix and 1 on clk_reg, balanced within a clock
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# loads of a net, also through buffers and delay cells that repair added. Hold repair can put
# a long run of buffers into one link of a chain, so the walk goes 64 deep.
proc loads {net} {
  set found {}
  set frontier [list $net]
  for {set hop 0} {$hop < 64 && [llength $frontier]} {incr hop} {
    set next {}
    foreach hop_net $frontier {
      foreach bterm [$hop_net getBTerms] {
        lappend found "port:[$bterm getName]"
      }
      foreach iterm [$hop_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend found $iterm
        }
      }
    }
    set frontier $next
  }
  return $found
}
proc next_scan_flop {net} {
  foreach load [loads $net] {
    if {[string match "port:*" $load]} continue
    if {[[$load getMTerm] getName] eq "SI" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
      return [$load getInst]
    }
  }
  return ""
}
set lengths {}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$in eq "NULL" || $out eq "NULL"} {
    fail "chain $chain has no scan ports"
    continue
  }
  set net [$in getNet]
  set length 0
  set clocks {}
  while {[set flop [next_scan_flop $net]] ne "" && $length <= $scan_flops} {
    incr length
    dict set clocks [clock_port [$flop findITerm CLK]] 1
    set net [[$flop findITerm QN] getNet]
  }
  if {[lsearch -exact [loads $net] "port:scan_out\[$chain\]"] < 0} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  set wanted [expr {$chain < 7 ? "clk_pix" : "clk_reg"}]
  if {[dict keys $clocks] ne $wanted} {
    fail "chain $chain on [dict keys $clocks], not $wanted"
  }
  dict lappend lengths $wanted $length
  incr stitched $length
}
if {$stitched != $scan_flops} {
  fail "chains hold $stitched of $scan_flops scan flip-flops"
}
set pix [dict get $lengths clk_pix]
if {[tcl::mathfunc::max {*}$pix] - [tcl::mathfunc::min {*}$pix] > 1} {
  fail "clk_pix chains unbalanced: $pix"
}
if {$faults == 0 || $stitched == $scan_flops} {
  pass "8 chains (clk_pix $pix, clk_reg [dict get $lengths clk_reg]) hold all $scan_flops scan flip-flops"
}

if {$faults} {
  puts "check_floorplan: $faults faults in $database"
  exit 1
}
puts "check_floorplan: pass, $database"
