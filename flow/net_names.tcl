# insert_buffer gives a buffer and its output net the same name when both are
# asked for with one prefix (flow/cts_trunk.tcl), and a SPEF node NET:N of
# such a net then reads as pin N of the instance (STA-1652), so the net loses
# its parasitics. Each net that shares its name with an instance is renamed
# NAME_net after the route, before the first extraction.
proc rename_shared_net_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "net_names: ${name}_net exists already"
    }
    $net rename ${name}_net
    incr renamed
  }
  puts "net_names: $renamed nets renamed that shared their name with an instance"
}
