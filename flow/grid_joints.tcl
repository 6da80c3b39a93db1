# V8 cuts of the memory grid's M4 to M9 stacks under a V8 joint of the M8
# straps (flow/pdn.tcl). The joint code removes the stack cuts centred on the
# M9 strap; a memory pin narrower than the strap gets a stack off its centre,
# whose cuts then lie between the joint's (V8.S.1-2, and V8.W.1 where they
# overlap). Such a stack's M8 shape lies inside the M8 strap of its own net,
# so the joint's cuts carry it to M9 and its own V8 array is removed. A stack
# cut near a joint of another net, or whose M8 shape leaves the strap, stops
# the stage.
proc clear_joint_cuts {block} {
  set dbu [$block getDbUnitsPerMicron]
  # the deck's V8 spacing, 0.057 um, with a margin
  set reach [expr {round(0.060 * $dbu)}]
  set bucket [expr {2 * $dbu}]
  set joints [dict create]
  set stacks {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
          continue
        }
        set via [$sbox getBlockVia]
        if {[[[$via getViaParams] getCutLayer] getName] ne "V8"} {
          continue
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        if {[string match V8_joint_* [$via getName]]} {
          dict lappend joints [expr {$x / $bucket}] [list $net_name $sbox]
        } else {
          lappend stacks [list $net_name $sbox $x]
        }
      }
    }
  }
  set removed 0
  foreach item $stacks {
    lassign $item net_name sbox x
    set key [expr {$x / $bucket}]
    set done 0
    foreach near [list [expr {$key - 1}] $key [expr {$key + 1}]] {
      if {$done || ![dict exists $joints $near]} {
        continue
      }
      foreach joint [dict get $joints $near] {
        lassign $joint joint_net joint_box
        if {[$sbox xMax] + $reach <= [$joint_box xMin] || [$sbox xMin] - $reach >= [$joint_box xMax]
            || [$sbox yMax] + $reach <= [$joint_box yMin] || [$sbox yMin] - $reach >= [$joint_box yMax]} {
          continue
        }
        set where "[expr {$x / double($dbu)}] [expr {([$sbox yMin] + [$sbox yMax]) / 2.0 / $dbu}]"
        if {$joint_net ne $net_name} {
          error "grid_joints: $net_name stack at $where next to a $joint_net joint"
        }
        if {[$sbox yMin] < [$joint_box yMin] || [$sbox yMax] > [$joint_box yMax]} {
          error "grid_joints: $net_name stack at $where leaves its M8 strap"
        }
        odb::dbSBox_destroy $sbox
        incr removed
        set done 1
        break
      }
    }
  }
  puts "grid_joints: $removed memory stack V8 arrays under M8 strap joints removed"
  return $removed
}
