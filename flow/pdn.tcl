source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell rails on M1 and M2, stacked straight to M9 straps (north-south), which
# are the block's supply pins. The chip feeds the straps at their ends alone,
# so they are as wide as the rule of a whole VDD and VSS strap over every
# 8.36 um memory (6 + 1.98 um) and the 1 um spacing of wide M9 allow.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.98 -spacing 1.02 -pitch 6.0 -offset 1.0
# the rails meet every 0.54 um: at the default 36 nm pitch the 1,744 rail
# arrays drew 5.0 million V1 cuts, which every detailed routing worker reads,
# and the route of run 24 peaked at 47.7 GB
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.078 0.078} -max_columns 2

# memories: each M9 strap over a memory stacks down to every M4 supply stripe
# of its net (44 a net). With M8 straps asked for over the memories as well
# (run 17), pdngen built no M8 strap and stacked only 7 of the 44 VDD and 5 of
# the 44 VSS stripes, and sign-off read 6.3 and 8.0% of drop at the memories'
# pins; without them it stacks all 44 (trial on run 17's floorplan), and the
# M8 straps are drawn once it is done.
define_pdn_grid -name memories -macro -cells fakeregfile_128x64 -halo {0 0 0 0}
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch {0.078 0.078} -max_columns 2

pdngen

# V8 arrays: pdngen takes one cut pitch for the whole stack, and V8 (cut
# 0.040 um) needs 0.114 um in the deck (V8.S.1-2). Each two-cut V8 array is
# drawn again with its cuts 0.114 um apart, or as one cut where two no
# longer fit under the strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cut [expr {round(0.040 * $dbu)}]
set pitch [expr {round(0.114 * $dbu)}]
set redrawn [dict create]
set replaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      set via [$sbox getBlockVia]
      set params [$via getViaParams]
      if {[[$params getCutLayer] getName] ne "V8" || [$params getNumCutCols] < 2} {
        continue
      }
      set width [expr {[$sbox xMax] - [$sbox xMin]}]
      set height [expr {[$sbox yMax] - [$sbox yMin]}]
      set name [$via getName]
      if {![dict exists $redrawn $name]} {
        set columns [expr {$width >= $cut + $pitch ? 2 : 1}]
        set span [expr {$columns * $cut + ($columns - 1) * ($pitch - $cut)}]
        set new_via [odb::dbVia_create $block ${name}_p114]
        $params setNumCutCols $columns
        $params setXCutSpacing [expr {$pitch - $cut}]
        $params setXTopEnclosure [expr {($width - $span) / 2}]
        $new_via setViaParams $params
        if {[$via getViaGenerateRule] ne "NULL"} {
          $new_via setViaGenerateRule [$via getViaGenerateRule]
        }
        dict set redrawn $name $new_via
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      set new_box [odb::dbSBox_create $swire [dict get $redrawn $name] $x $y $type]
      if {([$new_box xMin] + [$new_box xMax]) / 2 != $x || ([$new_box yMin] + [$new_box yMax]) / 2 != $y
          || [$new_box yMax] - [$new_box yMin] != $height} {
        error "pdn: V8 array at $x $y moved or changed height"
      }
      incr replaced
    }
  }
}
puts "pdn: $replaced V8 arrays of the grid drawn again in [dict size $redrawn] via types"

# M8 straps (east-west), 5.4 um apart for each net, drawn here since pdngen
# builds no rail stack through an M8 strap of the rail's own net. Each strap
# lies on a rail of its own net and keeps 0.1 um from every M8 pad of the
# other net's stacks, rails and memory stripes alike, so no stack is cut; in
# the memory band that moves a strap to the nearest rail that clears the
# memory stripes' pads.
set strap_width [expr {round(0.3 * $dbu)}]
set strap_pitch [expr {round(5.4 * $dbu)}]
set clearance [expr {round(0.1 * $dbu)}]
set die [$block getDieArea]
set pads [dict create VDD {} VSS {}]
set rails [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      switch [[$sbox getTechLayer] getName] {
        M8 { dict lappend pads $net_name [list [$sbox yMin] [$sbox yMax]] }
        M2 { dict lappend rails $net_name [expr {([$sbox yMin] + [$sbox yMax]) / 2}] }
      }
    }
  }
  dict set rails $net_name [lsort -integer -unique [dict get $rails $net_name]]
  dict set pads $net_name [lsort -unique [dict get $pads $net_name]]
}
proc clear_of {y half intervals margin} {
  foreach interval $intervals {
    lassign $interval low high
    if {$y + $half + $margin > $low && $y - $half - $margin < $high} {
      return 0
    }
  }
  return 1
}
# a pad of the strap's own net lies wholly under it or clear of it, so that
# no short step or notch is left at the strap's edge
proc covers_or_clears {y half intervals margin} {
  foreach interval $intervals {
    lassign $interval low high
    if {($low < $y - $half || $high > $y + $half) && ![clear_of $y $half [list $interval] $margin]} {
      return 0
    }
  }
  return 1
}
set straps [dict create VDD {} VSS {}]
set half [expr {$strap_width / 2}]
foreach net_name {VDD VSS} other {VSS VDD} start {0 1} {
  set usable {}
  foreach y [dict get $rails $net_name] {
    if {$y - $half > [$die yMin] && $y + $half < [$die yMax]
        && [clear_of $y $half [dict get $pads $other] $clearance]
        && [covers_or_clears $y $half [dict get $pads $net_name] $clearance]} {
      lappend usable $y
    }
  }
  for {set nominal [expr {[$die yMin] + $strap_pitch * (2 * $start + 1) / 4}]} {$nominal < [$die yMax]} {incr nominal $strap_pitch} {
    set best ""
    foreach y $usable {
      if {$best eq "" || abs($y - $nominal) < abs($best - $nominal)} {
        set best $y
      }
    }
    if {$best ne "" && abs($best - $nominal) < $strap_pitch / 4 && $best ni [dict get $straps $net_name]} {
      dict lappend straps $net_name $best
    }
  }
  if {[llength [dict get $straps $net_name]] < [expr {[$die dy] / $strap_pitch}]} {
    error "pdn: [llength [dict get $straps $net_name]] M8 straps of $net_name, fewer than one a pitch"
  }
}

# each strap is joined to every M9 strap of its net by a V8 array at the
# deck's 0.114 um pitch, in place of the stack's own V8 cuts there
set tech [[ord::get_db] getTech]
set template [[lindex [dict values $redrawn] 0] getViaParams]
set enclosure [expr {round(0.02 * $dbu)}]
set joints [dict create]
set joined 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set columns_m9 {}
  set cuts [dict create]
  foreach any_swire [$net getSWires] {
    foreach sbox [$any_swire getWires] {
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] eq "M9"} {
          lappend columns_m9 [list [$sbox xMin] [$sbox xMax]]
        }
      } elseif {[$sbox getBlockVia] ne "NULL" && [[[[$sbox getBlockVia] getViaParams] getCutLayer] getName] eq "V8"} {
        dict lappend cuts [expr {([$sbox xMin] + [$sbox xMax]) / 2}] $sbox
      }
    }
  }
  foreach y [dict get $straps $net_name] {
    set y_low [expr {$y - $half}]
    set y_high [expr {$y_low + $strap_width}]
    odb::dbSBox_create $swire [$tech findLayer M8] [$die xMin] $y_low [$die xMax] $y_high STRIPE
    foreach column $columns_m9 {
      lassign $column x_low x_high
      set x [expr {($x_low + $x_high) / 2}]
      if {[dict exists $cuts $x]} {
        set kept {}
        foreach sbox [dict get $cuts $x] {
          if {[$sbox yMin] < $y_high && [$sbox yMax] > $y_low} {
            odb::dbSBox_destroy $sbox
          } else {
            lappend kept $sbox
          }
        }
        dict set cuts $x $kept
      }
      set width [expr {$x_high - $x_low}]
      if {![dict exists $joints $width]} {
        set columns [expr {($width - 2 * $enclosure - $cut) / $pitch + 1}]
        set rows [expr {($strap_width - 2 * $enclosure - $cut) / $pitch + 1}]
        $template setNumCutCols $columns
        $template setNumCutRows $rows
        $template setXCutSpacing [expr {$pitch - $cut}]
        $template setYCutSpacing [expr {$pitch - $cut}]
        set x_enclosure [expr {($width - $columns * $cut - ($columns - 1) * ($pitch - $cut)) / 2}]
        set y_enclosure [expr {($strap_width - $rows * $cut - ($rows - 1) * ($pitch - $cut)) / 2}]
        foreach side {Bottom Top} {
          $template setX${side}Enclosure $x_enclosure
          $template setY${side}Enclosure $y_enclosure
        }
        set via [odb::dbVia_create $block V8_joint_$width]
        $via setViaParams $template
        dict set joints $width $via
      }
      odb::dbSBox_create $swire [dict get $joints $width] $x $y STRIPE
      incr joined
    }
  }
}
puts "pdn: [llength [dict get $straps VDD]] VDD and [llength [dict get $straps VSS]] VSS M8 straps, $joined V8 joints to M9"
check_supplies floorplan
save pdn
