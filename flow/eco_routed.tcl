# legal places for the moved, new and resized cells: the rest stand
# LOCKED meanwhile
proc legalize_edits {} {
  global block before
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      set old [dict get $before [$inst getName]]
      if {$old eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
      }
    }
  }
  legalize
  foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
}

# The detailed router works in boxes of 7 gcells and keeps the wires that it
# finds. A kept wire that ends on one of its pins exactly on a seam between
# two boxes brings that pin into the box across the seam too, and where the
# pin has no access point in that box the route stops with DRT-1231 (run 25,
# first pass). Each pass shifts its boxes by 0 to 6 gcells, so every gcell
# line is a seam in some pass (run 29 stopped in its third pass, shifted by
# 5, on a line that the first pass's seams missed). Every net with a wire end
# on a gcell line at one of its pins loses its wires as well.
proc add_seam_nets {nets tag} {
  global seams
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set seams [dict create x [$grid getGridX] y [$grid getGridY]]

  set decoder [odb::dbWireDecoder]
  set seam_ends {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {[crosses_seam x [expr {[$box xMin] - 10}] [expr {[$box xMax] + 10}]]
          || [crosses_seam y [expr {[$box yMin] - 10}] [expr {[$box yMax] + 10}]]} {
        lappend pins $iterm
      }
    }
    if {![llength $pins]} continue

    # wire ends and via points on a seam, with their layers
    set ends {}
    set layer ""
    set point {}
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        continue
      }
      if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        set layers [list $layer]
      } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set layer [lindex [lsearch -inline -all -exact -not $layers $layer] 0]
      } else {
        continue
      }
      lassign $point x y
      if {[llength $point] && ([on_seam x $x] || [on_seam y $y])} {
        foreach item $layers {
          lappend ends [list $item $x $y]
        }
      }
    }
    if {![llength $ends]} continue

    foreach iterm $pins {
      foreach shape [pin_shapes $iterm] {
        lassign $shape layer x0 y0 x1 y1 half
        foreach end $ends {
          lassign $end end_layer x y
          if {$end_layer eq $layer && $x >= $x0 - $half && $x <= $x1 + $half && $y >= $y0 - $half && $y <= $y1 + $half} {
            dict set seam_ends [$net getName] "[$iterm getName] ($x, $y)"
          }
        }
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  dict for {name end} $seam_ends {
    puts "$tag: a wire of $name ends on a router seam at $end"
    dict set nets $name [$block findNet $name]
  }
  puts "$tag: [dict size $seam_ends] nets with a wire end on a router seam"
  return $nets
}

proc remove_wires {nets tag} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$tag: wires of [dict size $nets] nets removed"
}

proc crosses_seam {axis low high} {
  global seams
  set list [dict get $seams $axis]
  set index [lsearch -bisect -integer $list [expr {$low - 1}]]
  set next [lindex $list [expr {$index + 1}]]
  return [expr {$next ne "" && $next <= $high}]
}

proc on_seam {axis value} {
  global seams
  return [expr {[lsearch -exact -integer -sorted [dict get $seams $axis] $value] >= 0}]
}

# pin shapes in die coordinates: layer, then the box
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lassign [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] x0 y0 x1 y1
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend shapes [list [$layer getName] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
        [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] [expr {[$layer getWidth] / 2}]]
    }
  }
  return $shapes
}

