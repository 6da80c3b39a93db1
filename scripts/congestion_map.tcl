# usage: DATABASE=build/flow/global_route.odb IMAGE=runs/congestion.png [GCELLS=4] openroad -no_init -exit scripts/congestion_map.tcl
proc fail {message} {
  puts stderr "congestion_map: $message"
  exit 1
}

foreach name {DATABASE IMAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  fail "$::env(DATABASE) cannot be read"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# tiles of a few router gcells
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
  fail "$::env(DATABASE) has no gcell grid, so it was not globally routed"
}
set span [expr {[info exists ::env(GCELLS)] ? $::env(GCELLS) : 4}]
proc tile_edges {lines span high} {
  set edges {}
  for {set i 0} {$i < [llength $lines]} {incr i $span} {
    lappend edges [lindex $lines $i]
  }
  return [lappend edges $high]
}
set gcell_x [$grid getGridX]
set gcell_y [$grid getGridY]
set edges(x) [tile_edges $gcell_x $span [$die xMax]]
set edges(y) [tile_edges $gcell_y $span [$die yMax]]
set columns [expr {[llength $edges(x)] - 1}]
set rows [expr {[llength $edges(y)] - 1}]

proc tile {axis value} {
  global edges
  set index [lsearch -integer -sorted -bisect $edges($axis) $value]
  return [expr {max(0, min($index, [llength $edges($axis)] - 2))}]
}

# signal layers and their tracks
set layers {M2 M3 M4 M5 M6 M7}
foreach name $layers {
  set layer [$tech findLayer $name]
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    fail "$name has no track grid"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set across($name) y
    set along($name) x
    set tracks($name) [lsort -integer -unique [$track_grid getGridY]]
  } else {
    set across($name) x
    set along($name) y
    set tracks($name) [lsort -integer -unique [$track_grid getGridX]]
  }
  set pitch($name) [$layer getPitch]
  set halo($name) [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
}

# A track is lost over the stretch from the first to the last obstruction
# that comes within a wire's width and spacing of it in a tile. The via
# stacks under the M9 straps thus close the vertical tracks that they sit on
# for the whole tile, and a memory edge only the part of a tile it covers.
proc block_track {name x0 y0 x1 y1} {
  global across along tracks halo hull edges die
  set low(x) [expr {$x0 - $halo($name)}]
  set low(y) [expr {$y0 - $halo($name)}]
  set high(x) [expr {$x1 + $halo($name)}]
  set high(y) [expr {$y1 + $halo($name)}]
  set a $across($name)
  set l $along($name)
  set start [expr {max([lsearch -integer -sorted -bisect $tracks($name) $low($a)], 0)}]
  set limit [expr {$l eq "x" ? [$die xMax] : [$die yMax]}]
  set low($l) [expr {max($low($l), 0)}]
  set high($l) [expr {min($high($l), $limit)}]
  for {set track $start} {$track < [llength $tracks($name)]} {incr track} {
    set position [lindex $tracks($name) $track]
    if {$position >= $high($a)} break
    if {$position <= $low($a)} continue
    for {set index [tile $l $low($l)]} {$index <= [tile $l $high($l)]} {incr index} {
      set from [expr {max($low($l), [lindex $edges($l) $index])}]
      set to [expr {min($high($l), [lindex $edges($l) $index+1])}]
      if {$to <= $from} continue
      set key $name,$track,$index
      if {[info exists hull($key)]} {
        lassign $hull($key) first last
        set hull($key) [list [expr {min($first, $from)}] [expr {max($last, $to)}]]
      } else {
        set hull($key) [list $from $to]
      }
    }
  }
}

# memory obstructions
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  lappend memories [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "[$inst getName] is placed $orient, which this script does not turn"
  }
  foreach obstruction [$master getObstructions] {
    set name [[$obstruction getTechLayer] getName]
    if {$name ni $layers} continue
    set x0 [$obstruction xMin]
    set x1 [$obstruction xMax]
    set y0 [$obstruction yMin]
    set y1 [$obstruction yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
    }
    block_track $name [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]
  }
}

# supply rails, straps and via stacks
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set name [[$sbox getTechLayer] getName]
        if {$name in $layers} {
          block_track $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      set via_name [$via getName]
      if {![info exists via_shapes($via_name)]} {
        set shapes {}
        set left {}
        set bottom {}
        foreach box [$via getBoxes] {
          lappend left [$box xMin]
          lappend bottom [$box yMin]
          set name [[$box getTechLayer] getName]
          if {$name in $layers} {
            lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        set via_shapes($via_name) [list [tcl::mathfunc::min {*}$left] [tcl::mathfunc::min {*}$bottom] $shapes]
      }
      lassign $via_shapes($via_name) left bottom shapes
      set x [expr {[$sbox xMin] - $left}]
      set y [expr {[$sbox yMin] - $bottom}]
      foreach shape $shapes {
        lassign $shape name x0 y0 x1 y1
        block_track $name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
      }
    }
  }
}

# routing blockages
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set name [[$box getTechLayer] getName]
  if {$name in $layers} {
    block_track $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# free track length per tile
foreach name $layers {
  set a $across($name)
  set l $along($name)
  foreach position $tracks($name) {
    dict incr count($name) [tile $a $position]
  }
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set length [expr {$l eq "x" ? [lindex $edges(x) $column+1] - [lindex $edges(x) $column] : [lindex $edges(y) $row+1] - [lindex $edges(y) $row]}]
      set number [expr {[dict exists $count($name) [expr {$a eq "y" ? $row : $column}]] ? [dict get $count($name) [expr {$a eq "y" ? $row : $column}]] : 0}]
      set nominal($name,$column,$row) [expr {$number * $length}]
      set capacity($name,$column,$row) $nominal($name,$column,$row)
      set demand($name,$column,$row) 0.0
    }
  }
}
foreach {key stretch} [array get hull] {
  lassign [split $key ,] name track index
  set position [lindex $tracks($name) $track]
  if {$across($name) eq "y"} {
    set cell $name,$index,[tile y $position]
  } else {
    set cell $name,[tile x $position],$index
  }
  set capacity($cell) [expr {$capacity($cell) - ([lindex $stretch 1] - [lindex $stretch 0])}]
}
array unset hull

# Demand from the guides. A guide runs from the centre of its first gcell to
# the centre of its last, as the router's segments do, so a guide of one
# gcell (a via or a pin access) adds no wire. A net with a non-default rule
# takes the tracks that its width and spacing cover.
set unrouted 0
set guides 0
set wide 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set net_guides [$net getGuides]
  if {![llength $net_guides]} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
    continue
  }
  set rule [$net getNonDefaultRule]
  foreach guide $net_guides {
    set layer [$guide getLayer]
    set name [$layer getName]
    if {$name ni $layers} continue
    incr guides
    set box [$guide getBox]
    set width 1
    if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
      set width [expr {int(ceil(double([$layer_rule getWidth] + [$layer_rule getSpacing]) / $pitch($name)))}]
    }
    if {$across($name) eq "y"} {
      set lines $gcell_x
      set cross_lines $gcell_y
      set low [$box xMin]
      set high [$box xMax]
      set cross_low [$box yMin]
      set cross_high [$box yMax]
    } else {
      set lines $gcell_y
      set cross_lines $gcell_x
      set low [$box yMin]
      set high [$box yMax]
      set cross_low [$box xMin]
      set cross_high [$box xMax]
    }
    if {[lsearch -integer -sorted -bisect $cross_lines $cross_low] != [lsearch -integer -sorted -bisect $cross_lines [expr {$cross_high - 1}]]} {
      incr wide
    }
    set cross [expr {($cross_low + $cross_high) / 2}]
    set first [lsearch -integer -sorted -bisect $lines $low]
    set next [expr {$first + 1 < [llength $lines] ? [lindex $lines $first+1] : $high}]
    set last [lindex $lines [lsearch -integer -sorted -bisect $lines [expr {$high - 1}]]]
    set from [expr {($low + $next) / 2.0}]
    set to [expr {($last + $high) / 2.0}]
    if {$to <= $from} continue
    set l $along($name)
    set other [tile $across($name) $cross]
    for {set index [tile $l [expr {int($from)}]]} {$index <= [tile $l [expr {int($to)}]]} {incr index} {
      set length [expr {min($to, [lindex $edges($l) $index+1]) - max($from, [lindex $edges($l) $index])}]
      if {$length <= 0} continue
      set cell [expr {$l eq "x" ? "$name,$index,$other" : "$name,$other,$index"}]
      set demand($cell) [expr {$demand($cell) + $width * $length}]
    }
  }
}
if {!$guides} {
  fail "$::env(DATABASE) has no guides on $layers"
}
if {$unrouted} {
  fail "nets with two or more pins and no guides: $unrouted"
}
if {$wide} {
  fail "$wide guides are wider than one gcell across their layer's direction"
}

# summary per layer
set tile_width [expr {([lindex $edges(x) 1] - [lindex $edges(x) 0]) / $dbu}]
set gcell [expr {([lindex $gcell_x 1] - [lindex $gcell_x 0]) / $dbu}]
puts "congestion_map: [file tail $::env(DATABASE)], gcell [format %.2f $gcell] um, tiles of $span gcells ([format %.2f $tile_width] um), $columns by $rows"
puts "congestion_map: demand is the guides' wire length over the free track length of a tile, without the router's layer adjustments"
puts "congestion_map: a tile counts for a layer where at least a quarter of the layer's track length in it is free"
puts [format "%-6s %6s %6s %10s %10s %7s %6s %6s %7s  %s" layer "free %" tiles "wire um" "elsewhere" "mean %" ">80%" ">100%" "worst %" "worst tile x, y um"]
proc where {column row} {
  global edges dbu
  return [format "%.2f-%.2f, %.2f-%.2f" \
    [expr {[lindex $edges(x) $column] / $dbu}] [expr {[lindex $edges(x) $column+1] / $dbu}] \
    [expr {[lindex $edges(y) $row] / $dbu}] [expr {[lindex $edges(y) $row+1] / $dbu}]]
}
foreach name $layers {
  set tiles 0
  set over_80 0
  set over_100 0
  set wire 0.0
  set elsewhere 0.0
  set all 0.0
  set whole 0.0
  set free 0.0
  set used 0.0
  set worst -1
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set cell $name,$column,$row
      set wire [expr {$wire + $demand($cell)}]
      set all [expr {$all + $capacity($cell)}]
      set whole [expr {$whole + $nominal($cell)}]
      if {$nominal($cell) <= 0 || $capacity($cell) < 0.25 * $nominal($cell)} {
        set elsewhere [expr {$elsewhere + $demand($cell)}]
        continue
      }
      incr tiles
      set free [expr {$free + $capacity($cell)}]
      set used [expr {$used + $demand($cell)}]
      set percent [expr {100.0 * $demand($cell) / $capacity($cell)}]
      if {$percent > 80} {incr over_80}
      if {$percent > 100} {incr over_100}
      if {$percent > $worst} {
        set worst $percent
        set worst_tile [where $column $row]
      }
    }
  }
  if {!$tiles} {
    fail "$name has no tile with a quarter of its tracks free"
  }
  puts [format "%-6s %6.1f %6d %10.0f %10.0f %7.1f %6d %6d %7.1f  %s" $name [expr {100.0 * $all / $whole}] $tiles [expr {$wire / $dbu}] [expr {$elsewhere / $dbu}] [expr {100.0 * $used / $free}] $over_80 $over_100 $worst $worst_tile]
}

# maps by direction, all layers of a direction together
set data [file tempfile data_file /tmp/congestion_map.txt]
puts $data "die [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
puts $data "scale demand in percent of the free tracks, blue over 100"
foreach memory $memories {
  puts $data "memory [lmap value $memory {expr {$value / $dbu}}]"
}
foreach {direction title} {y "M2, M4 and M6 (horizontal)" x "M3, M5 and M7 (vertical)"} {
  puts $data "panel $title"
  set worst -1
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set used 0.0
      set free 0.0
      foreach name $layers {
        if {$across($name) eq $direction} {
          set used [expr {$used + $demand($name,$column,$row)}]
          set free [expr {$free + max($capacity($name,$column,$row), 0)}]
        }
      }
      if {$free <= 0} continue
      set percent [expr {100.0 * $used / $free}]
      if {$percent > $worst} {
        set worst $percent
        set worst_tile [where $column $row]
      }
      puts $data "tile [lmap value [list [lindex $edges(x) $column] [lindex $edges(y) $row] [lindex $edges(x) $column+1] [lindex $edges(y) $row+1]] {expr {$value / $dbu}}] [format %.1f $percent]"
    }
  }
  puts [format "%-28s worst %5.1f%% at %s" $title $worst $worst_tile]
}
close $data

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
if {[catch {exec -ignorestderr $python [file dirname [info script]]/heat_map.py $data_file $::env(IMAGE)} message]} {
  file delete $data_file
  fail "heat map: $message"
}
file delete $data_file
puts "congestion_map: $::env(IMAGE)"
