# The synthesis read flattens an unpacked array of words into one vector, so
# its flip-flops take flat names (ring_row[14]_reg), while the RTL as sign-off
# reads it keeps one word per first index (ring_row[1][14]). The first index
# is the most significant part of the flat one. Each array listed here gets
# the RTL's names back, which lets the rtl check pair its bits by name. Every
# engine must hold the whole array, all in flat names or all renamed.
proc restore_array_names {block arrays} {
  set renamed 0
  foreach {scope array words width} $arrays {
    set pattern [format {^(u_engine\d+/%s/%s)\\\[(\d+)\\\](\\\[(\d+)\\\])?_reg$} $scope $array]
    set flat [dict create]
    set found [dict create]
    foreach inst [$block getInsts] {
      if {![regexp $pattern [$inst getName] -> prefix first -> second]} {
        continue
      }
      dict incr found $prefix
      if {$second eq ""} {
        dict lappend flat $prefix [list $inst $first]
      }
    }
    if {[dict size $found] != 4} {
      error "register names: $scope/$array found in [dict size $found] engines, 4 expected"
    }
    dict for {prefix count} $found {
      set flat_count [expr {[dict exists $flat $prefix] ? [llength [dict get $flat $prefix]] : 0}]
      if {$count != $words * $width || ($flat_count != 0 && $flat_count != $count)} {
        error "register names: $prefix has $count flip-flops ($flat_count flat), [expr {$words * $width}] expected"
      }
    }

    dict for {prefix insts} $flat {
      foreach entry $insts {
        lassign $entry inst first
        set word [expr {$words - 1 - $first / $width}]
        set bit [expr {$first % $width}]
        $inst rename "$prefix\\\[$word\\\]\\\[$bit\\\]_reg"
        incr renamed
      }
    }
  }
  return $renamed
}
