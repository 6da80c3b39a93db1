source flow/setup.tcl
set_thread_count 2

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "scan flush: no block in $::env(SCAN_DATABASE)"
}

# taps, fill and decaps have supply pins only and no model
set removed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    dict incr removed [$master getName]
    odb::dbInst_destroy $inst
  }
}
dict for {master count} $removed {
  puts "scan flush: $count $master left out (supply pins only)"
}

write_verilog $::env(SCAN_NETLIST)
puts "scan flush: [llength [$block getInsts]] instances written to $::env(SCAN_NETLIST)"
