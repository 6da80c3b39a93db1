source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/place.odb
read_timing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# memory clock gates drive a macro clock pin each, with no buffer after them:
# ICGx1 gave 154 ps of slew there at typical. The gates stay on the tree
# builder's gate branch, which leads the registers at FF. Moved up the tree
# by hand, they saw 113 to 150 ps of slew on their clock pins.
set block [ord::get_db_block]
set memory_gates {}
foreach inst [$block getInsts] {
  if {[regexp {/u_ram$} [$inst getName]]} {
    foreach pin {rclk wclk} {
      set net [[$inst findITerm $pin] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend memory_gates [$iterm getInst]
        }
      }
    }
  }
}
if {[llength $memory_gates] != 40} {
  error "cts: [llength $memory_gates] memory clock gates found, 40 expected"
}
foreach gate $memory_gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
}

# clock wires on M5 and above; the platform's clock estimate is for M1 to M3
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# LVT buffers, clusters small enough for the 60 ps clock pin slew at typical;
# no dummy loads, since the kit views lack the CKINVDC cell that they use
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -dont_use_dummy_load -repair_clock_nets
report_cts

# leaf buffers to their registers: the tree builder left some leaves of gated
# branches 45 to 68 um from their registers (engine 3's write queue in runs 18
# to 20), and that wire gave 64 ps of clock pin slew at TT against 60 ps
set far_limit 20.0
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set leaf_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_net [$iterm getNet]
    }
  }
  if {$leaf_net eq "NULL"} {
    continue
  }
  set sinks 0
  set registers 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr sinks
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
  if {$distance > $far_limit} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    incr moved
  }
}
puts "cts: $moved leaf buffers moved to their registers"

estimate_parasitics -placement
legalize
check_placement -verbose
global_connect
save cts
