set block [ord::get_db_block]
set db [ord::get_db]

# clock of a flop: its CLK net traced back through clock gates to a port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "scan: no driver on clock net [$net getName]"
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
}

# synchronizer stages, by the sync_cell instances that the netlist names
set sync_leaves {}
set netlist [open $flow_dir/synth.v]
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^module \\sync_cell\$\S+\.([^.\s]+) } $line -> leaf]} {
    lappend sync_leaves [string map {[ \\[ ] \\]} $leaf]
  }
}
close $netlist
set sync_pattern "(^|\[/.\])([join $sync_leaves |])/\[^/\]+$"

# flops by clock, with their placed positions
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend domains [clock_port [$inst findITerm CLK]] [list $inst $x $y]
}

# serpentine within a band of rows: east along its lower half, back west along its upper half
proc serpentine {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
  return [concat $lower $upper]
}

# clock group of a flop: the gate that drives its clock pin, or for an ungated
# flop the tap of its eighth of the strip
set eighth [expr {[[$block getDieArea] xMax] / 8}]
proc clock_group {flop} {
  global eighth
  lassign $flop inst x y
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return "tap [expr {$x / $eighth}]"
}

# the serpentine with the flops of each clock group kept together, in the order
# of the group's mean position. A hop between two groups parts high in the
# tree, where the derates leave no common path, and needed a hold cell in 96%
# of cases on run 24 against 9% inside a group (runs/clock_study.rst).
proc grouped {flops} {
  set position 0
  set sums {}
  set counts {}
  set keyed {}
  foreach flop $flops {
    set group [clock_group $flop]
    dict incr counts $group
    dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0) + $position}]
    lappend keyed [list $flop $group $position]
    incr position
  }
  set ordered {}
  foreach entry $keyed {
    lassign $entry flop group position
    lappend ordered [list $flop [expr {double([dict get $sums $group]) / [dict get $counts $group]}] $position]
  }
  return [lmap entry [lsort -real -index 1 [lsort -integer -index 2 $ordered]] {lindex $entry 0}]
}

# 7 chains on clk_pix in horizontal bands of equal length, 1 on clk_reg; each
# starts and ends at the west edge, where the scan ports are
set chains {}
set pix [lsort -integer -index 2 [dict get $domains clk_pix]]
set count [llength $pix]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains clk_pix [grouped [serpentine [lrange $pix $first $last]]]
}
lappend chains clk_reg [grouped [serpentine [dict get $domains clk_reg]]]
if {[dict size $domains] != 2} {
  error "scan: flops on clocks [dict keys $domains]"
}

# no chain ends on a synchronizer stage: move the last other flop to the end
set ordered {}
foreach {clock flops} $chains {
  set end [expr {[llength $flops] - 1}]
  while {[regexp $sync_pattern [[lindex $flops $end 0] getName]]} {
    incr end -1
  }
  lappend ordered $clock [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
}

# the RTL ties scan_out low through a buffer: remove that driver, and what fed
# only it
proc remove_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach load [$input getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} {
        remove_drivers $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# stitch: scan_in to SI, QN to the next SI, and the last QN to scan_out through a
# buffer; every stage inverts, which the chain file states for the shift test
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $flow_dir/scan_chains.txt w]
set index 0
foreach {clock flops} $ordered {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  puts $report "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $flops] inverting"
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    puts $report [$inst getName]
  }
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  remove_drivers $port_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [[lindex $flops end 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set hops 0
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    incr hops [expr {[clock_group $previous] ne [clock_group $flop]}]
  }
  puts "scan: chain $index on $clock, [llength $flops] flops, $hops hops between clock groups"
  incr index
}
close $report
global_connect
