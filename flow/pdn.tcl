source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# cell rails on M1 and M2, stacked straight to M9 straps (north-south), which are
# the block's supply pins; the pitch leaves a whole VDD and VSS strap over every
# 8.36 um memory
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.6 -spacing 2.76 -pitch 6.72 -offset 0.6
# the rails meet every 0.54 um: at the default 36 nm pitch the 1,744 rail
# arrays drew 5.0 million V1 cuts, which every detailed routing worker reads,
# and the route of run 24 peaked at 47.7 GB
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.078 0.078} -max_columns 2

# memories: each M9 strap over a memory stacks down to every M4 supply stripe
# of its net (44 a net). With M8 straps asked for over the memories as well
# (run 17), pdngen built no M8 strap and stacked only 7 of the 44 VDD and 5 of
# the 44 VSS stripes, and sign-off read 6.3 and 8.0% of drop at the memories'
# pins; without them it stacks all 44 (trial on run 17's floorplan).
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
check_supplies floorplan
save pdn
