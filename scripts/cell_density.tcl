# usage: DATABASE=build/flow/global_route.odb [TILE=20] openroad -no_init -exit scripts/cell_density.tcl
read_db $::env(DATABASE)
set tile [expr {[info exists ::env(TILE)] ? $::env(TILE) : 20.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set columns [expr {int(ceil(([$core xMax] / double($dbu) - $x0) / $tile))}]
set rows [expr {int(ceil(([$core yMax] / double($dbu) - $y0) / $tile))}]

# standard cell area per tile, fill and taps aside, memories counted as blocked
set area [dict create]
set blocked [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "blocked" : "area"}]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {int($tile * $dbu)}]} {
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {int($tile * $dbu)}]} {
      set column [expr {int(($x / double($dbu) - $x0) / $tile)}]
      set row [expr {int(($y / double($dbu) - $y0) / $tile)}]
      set width [expr {(min([$box xMax], $x + int($tile * $dbu)) - $x) / double($dbu)}]
      set height [expr {(min([$box yMax], $y + int($tile * $dbu)) - $y) / double($dbu)}]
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
puts "cell density per $tile um tile (percent of the area not under a memory), west to east, north row first"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%6.0f" [expr {$y0 + $row * $tile}]]
  for {set column 0} {$column < $columns} {incr column} {
    set key "$column,$row"
    set free [expr {$tile * $tile - ([dict exists $blocked $key] ? [dict get $blocked $key] : 0)}]
    set used [expr {[dict exists $area $key] ? [dict get $area $key] : 0}]
    if {$free < 0.25 * $tile * $tile} {
      append line "     -"
      continue
    }
    set percent [expr {100.0 * $used / $free}]
    append line [format " %5.0f" $percent]
    incr tiles
    if {$percent < 15} {incr empty}
    if {$percent > 60} {incr dense}
  }
  puts $line
}
puts "tiles $tiles, under 15%: $empty, over 60%: $dense"
