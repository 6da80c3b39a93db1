# usage: DATABASE=build/flow/global_route.odb [TILE=20] [IMAGE=density.png] openroad -no_init -exit scripts/cell_density.tcl
read_db $::env(DATABASE)
set tile [expr {[info exists ::env(TILE)] ? $::env(TILE) : 20.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set columns [expr {int(ceil(([$core xMax] / double($dbu) - $x0) / $tile))}]
set rows [expr {int(ceil(([$core yMax] / double($dbu) - $y0) / $tile))}]

# standard cell area per tile, fill and taps aside, memories counted as
# blocked; each box is cut at the tile edges
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set area [dict create]
set blocked [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "blocked" : "area"}]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  set first_column [expr {max(0, int(floor(($left - $x0) / $tile)))}]
  set last_column [expr {min($columns - 1, int(floor(($right - $x0) / $tile)))}]
  set first_row [expr {max(0, int(floor(($bottom - $y0) / $tile)))}]
  set last_row [expr {min($rows - 1, int(floor(($top - $y0) / $tile)))}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set width [expr {min($right, $x0 + ($column + 1) * $tile) - max($left, $x0 + $column * $tile)}]
    if {$width <= 0} continue
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set height [expr {min($top, $y0 + ($row + 1) * $tile) - max($bottom, $y0 + $row * $tile)}]
      if {$height <= 0} continue
      set sum [expr {[dict exists [set $kind] "$column,$row"] ? [dict get [set $kind] "$column,$row"] : 0}]
      dict set $kind "$column,$row" [expr {$sum + $width * $height}]
    }
  }
}
if {![dict size $area]} {
  error "cell_density: no cells read"
}

# density of the free area of each tile, north row first
set empty 0
set dense 0
set tiles 0
set tiles_drawn {}
puts "cell density per $tile um tile (percent of the area not under a memory), west to east, north row first"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%6.0f" [expr {$y0 + $row * $tile}]]
  for {set column 0} {$column < $columns} {incr column} {
    set key "$column,$row"
    set tile_area [expr {(min($x1, $x0 + ($column + 1) * $tile) - ($x0 + $column * $tile)) \
      * (min($y1, $y0 + ($row + 1) * $tile) - ($y0 + $row * $tile))}]
    set free [expr {$tile_area - ([dict exists $blocked $key] ? [dict get $blocked $key] : 0)}]
    set used [expr {[dict exists $area $key] ? [dict get $area $key] : 0}]
    if {$free < 0.25 * $tile * $tile} {
      append line "     -"
      continue
    }
    set percent [expr {100.0 * $used / $free}]
    append line [format " %5.0f" $percent]
    lappend tiles_drawn [list [expr {$x0 + $column * $tile}] [expr {$y0 + $row * $tile}] \
      [expr {min($x0 + ($column + 1) * $tile, [$core xMax] / double($dbu))}] \
      [expr {min($y0 + ($row + 1) * $tile, [$core yMax] / double($dbu))}] $percent]
    incr tiles
    if {$percent < 15} {incr empty}
    if {$percent > 60} {incr dense}
  }
  puts $line
}
puts "tiles $tiles, under 15%: $empty, over 60%: $dense"

# heat map of the same tiles
if {[info exists ::env(IMAGE)]} {
  set data [file tempfile data_file /tmp/cell_density.txt]
  set die [$block getDieArea]
  puts $data "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
  puts $data "scale cell area in percent of the area not under a memory"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $data "memory [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]"
    }
  }
  puts $data "panel cell density in [format %g $tile] um tiles"
  foreach tile_drawn $tiles_drawn {
    puts $data "tile [format "%.3f %.3f %.3f %.3f %.1f" {*}$tile_drawn]"
  }
  close $data
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set status [catch {exec -ignorestderr $python [file dirname [info script]]/heat_map.py $data_file $::env(IMAGE)} message]
  file delete $data_file
  if {$status} {
    error "cell_density: heat map: $message"
  }
  puts "cell_density: $::env(IMAGE)"
}
