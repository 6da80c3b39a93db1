# usage: DATABASE=build/flow/floorplan.odb openroad -no_init -exit scripts/pin_map.tcl
# REVISION=eco applies the I/O ECO's pin moves (flow/eco_io.tcl) to the database in memory first
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
if {$revision ni {base eco}} {
  puts stderr "pin_map: REVISION=$revision, base or eco expected"
  exit 1
}

# The ECO's own pin code is taken from flow/eco_io.tcl and run here, so that
# the table cannot drift from its rule. Nothing is written back.
if {$revision eq "eco"} {
  set file [open flow/eco_io.tcl]
  set code [read $file]
  close $file
  if {![regexp {\n(proc pin_center .*?\n\})\n} $code -> pin_center]
      || ![regexp {\n(# stream pins, in their order.*?)\n# port cells} $code -> moves]} {
    puts stderr "pin_map: the pin moves of flow/eco_io.tcl were not found"
    exit 1
  }
  set die_width [expr {[$die xMax] / $dbu}]
  eval $pin_center
  eval $moves
}

# interface groups, by port name
set groups {
  "scan and test" {scan_* test_mode}
  "pixel bus" {pix_* clk_pix rst_pix_n}
  "register port" {reg_* clk_reg rst_reg_n}
  "stream" {axis_*}
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

set faults {}
set rows {}
set clocks {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set group ""
  dict for {label patterns} $groups {
    foreach pattern $patterns {
      if {$group eq "" && [string match $pattern $name]} {
        set group $label
      }
    }
  }
  if {$group eq ""} {
    lappend faults "$name is in no interface group"
    continue
  }

  set boxes {}
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
      lappend boxes {*}[$pin getBoxes]
    }
  }
  if {![llength $boxes]} {
    lappend faults "$name has no placed pin"
    continue
  }
  set box [$bterm getBBox]
  set layers [lsort -unique [lmap shape $boxes {[$shape getTechLayer] getName}]]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    set edge outside
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  if {$edge in {outside inside}} {
    lappend faults "$name is not on the die edge ([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] um)"
    continue
  }
  set position [expr {$edge in {west east} ? [$box yCenter] : [$box xCenter]}]
  dict lappend rows [list $group $edge] [list $name $position [join $layers ", "]]
  if {[string match clk_* $name]} {
    lappend clocks [list $name $edge [join $layers ", "] $position]
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts stderr "pin_map: $fault"
  }
  puts stderr "pin_map: [llength $faults] faults in $::env(DATABASE)"
  exit 1
}

proc table {lines} {
  set widths [lmap cell [lindex $lines 0] {expr 0}]
  foreach line $lines {
    if {$line eq "rule"} continue
    set widths [lmap width $widths cell $line {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $rule
  foreach line $lines {
    if {$line eq "rule"} {
      puts $rule
      continue
    }
    set cells {}
    foreach width $widths cell $line {
      lappend cells [format %-${width}s $cell]
    }
    puts [string trimright [join $cells "  "]]
  }
  puts $rule
}

# one row per group and edge, pins by position south to north and west to east
set lines [list {interface edge layer "first pin (um)" "last pin (um)" pins "pitch (um)"} rule]
dict for {label patterns} $groups {
  foreach edge {west south east north} {
    if {![dict exists $rows [list $label $edge]]} continue
    set pins [lsort -integer -index 1 [dict get $rows [list $label $edge]]]
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    set steps {}
    for {set index 1} {$index < [llength $pins]} {incr index} {
      lappend steps [expr {[lindex $pins $index 1] - [lindex $pins $index-1 1]}]
    }
    set steps [lsort -integer -unique $steps]
    set pitch n/a
    if {[llength $steps]} {
      set pitch [join [lsort -real -unique [list [um [lindex $steps 0]] [um [lindex $steps end]]]] " to "]
    }
    lassign [lindex $pins 0] first first_position
    lassign [lindex $pins end] last last_position
    lappend lines [list $label $edge [join [lsort -unique [lmap pin $pins {lindex $pin 2}]] ", "] \
      "``$first`` $axis = [um $first_position]" "``$last`` $axis = [um $last_position]" [llength $pins] $pitch]
  }
}
table $lines

puts ""
set lines [list {clock edge layer "position (um)"} rule]
foreach clock [lsort -index 0 $clocks] {
  lassign $clock name edge layer position
  lappend lines [list "``$name``" $edge $layer "[expr {$edge in {west east} ? "y" : "x"}] = [um $position]"]
}
table $lines
