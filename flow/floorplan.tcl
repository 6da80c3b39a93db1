source flow/setup.tcl
read_db $flow_dir/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline: 4:1, sized from the scan netlist at the planned utilization
set utilization 0.54
# cell area grew by 14% from the scan netlist to the final database of run 17
# (19,548 to 22,277 um2), so the outline comes out at 54% after routing
set growth 1.14
set tap_share 0.006
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set core_area [expr {($cell_area * $growth + $macro_area) / ($utilization - $tap_share)}]

# rows in steps of 8 (2.16 um), so that a macro flush with the north edge
# has its M4 pins on the M4 track grid
set row_height 0.27
set step [expr {8 * $row_height}]
set height [expr {ceil(sqrt($core_area / 4.0) / $step) * $step}]
# the specification's limits hold the die at 52,423 um2 at most
set die_limit 52423.0
set height_limit [expr {floor(sqrt($die_limit / 4.0) / $step) * $step}]
if {$height > $height_limit} {
  puts [format "floorplan: %.2f um of height for 54%%, held at %.2f um by the die area limit" $height $height_limit]
  set height $height_limit
}
set width [expr {4 * $height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, outline %.2f x %.2f um" \
  $cell_area $macro_area $width $height]

# one row of margin at the south edge keeps the lowest rail's vias inside the die
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" \
  -core_area "0 $row_height $width $height"
source $platform/openRoad/make_tracks.tcl

# memories by unit and kind, in data-flow order west to east
proc memories {pattern} {
  global macros
  set found {}
  foreach inst $macros {
    if {[regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set pairs {}
for {set engine 0} {$engine < 4} {incr engine} {
  set rows [memories "^u_engine$engine/.*row"]
  set stats [memories "^u_engine$engine/.*stat"]
  foreach row $rows stat $stats {
    lappend pairs [list $row $stat]
  }
}
set fifos [memories {^u_merger/.*fifo}]
lappend pairs [lrange $fifos 0 1] [lrange $fifos 2 3]
foreach pair $pairs {
  if {[llength $pair] != 2} {
    error "floorplan: memory pairs not found by name: $pairs"
  }
}
if {[llength [concat {*}$pairs]] != [llength $macros]} {
  error "floorplan: [llength $macros] memories, [llength [concat {*}$pairs]] placed by name"
}

# back-to-back pairs flush with the north edge after the west band, which
# holds the pin registers, distributor and register block; equal channels.
# The mirrored memory stands on the next site, 10 nm from its partner.
set site 0.054
set west_band 14.0
set mirror_offset [expr {ceil($macro_width / $site - 0.001) * $site}]
set pair_width [expr {$mirror_offset + $macro_width}]
set channel [expr {($width - $west_band - [llength $pairs] * $pair_width) / ([llength $pairs] + 1)}]
if {$channel < 8.0} {
  error "floorplan: channels of $channel um, less than 8 um"
}
set macro_y [expr {$height - $macro_height}]
set x [expr {$west_band + $channel}]
foreach pair $pairs {
  set left [expr {round($x / $site) * $site}]
  place_macro -macro_name [lindex $pair 0] -location "$left $macro_y" -orientation R0 -exact
  place_macro -macro_name [lindex $pair 1] -location "[expr {$left + $mirror_offset}] $macro_y" -orientation MY -exact
  set x [expr {$x + $pair_width + $channel}]
}
puts [format "floorplan: channels of %.2f um" $channel]

# rows end a keep-out away from the memories, and a placement blockage holds
# global placement out of it too; taps within the kit's 30 um rule
set keep_out 2.0
foreach inst $macros {
  set box [$inst getBBox]
  set margin [expr {round($keep_out * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [$box yMax]
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $keep_out -halo_width_y $keep_out

place_ports
save floorplan
