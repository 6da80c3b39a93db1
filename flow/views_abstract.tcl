source flow/setup.tcl
source flow/views_checks.tcl
set_thread_count 2
read_db $flow_dir/final.odb
set block [ord::get_db_block]
set views_dir $flow_dir/views
file mkdir $views_dir

# the constraint files of a mode and corner come from flow/views.tcl
file delete {*}[glob -nocomplain $views_dir/*.sdc]

# Abstract. The supply pins also hold small M1 and M2 squares where the rails
# meet the east and west edges; they are taken out in this session, which
# saves no database, so that the chip connects the supplies on M9 alone.
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        odb::dbBox_destroy $box
      }
    }
  }
}
set abstract $views_dir/snipefly_enc.lef
file delete $abstract
write_abstract_lef -bloat_occupied_layers $abstract
check_lef_ports $abstract

# netlist without fill, decap and taps
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_cells [$master getName]
    }
  }
}
set netlist $views_dir/snipefly_enc.v
file delete $netlist
write_verilog -remove_cells $physical_cells $netlist
check_netlist $netlist $physical_cells

# Scan chains in shift order, scan_in first, with the netlist's instance
# names: the database escapes their brackets.
set chains $views_dir/snipefly_enc.chains
set stream [open $chains w]
set planned {clk_pix clk_pix clk_pix clk_pix clk_pix clk_pix clk_pix clk_reg}
set index 0
foreach chain [trace_chains [llength $planned]] {
  lassign $chain clock inversions flops
  if {$clock ne [lindex $planned $index]} {
    error "views: chain $index is on $clock, planned on [lindex $planned $index]"
  }
  set polarity [expr {$inversions % 2 ? "inverted" : "not inverted"}]
  puts $stream "chain $index $clock scan_in\[$index\] scan_out\[$index\] length [llength $flops] scan_out $polarity"
  puts "views: chain $index on $clock, [llength $flops] flops, scan_out $polarity"
  foreach flop $flops {
    puts $stream [string map {\\[ [ \\] ]} $flop]
  }
  incr index
}
close $stream
check_view $chains

# Parasitics, which the timing views read too. routed extracts the final
# wires; global_routing or placement estimates them, which serves only a
# trial on an unrouted database.
set parasitics [expr {[info exists ::env(VIEW_PARASITICS)] ? $::env(VIEW_PARASITICS) : "routed"}]
set spef $views_dir/snipefly_enc.spef
file delete $spef
if {$parasitics eq "routed"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
} else {
  suppress_message STA 1212
  suppress_message STA 1111
  foreach lib [concat [corner_libs TT] $macro_lib] {
    read_liberty $lib
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M3
  estimate_parasitics -$parasitics -spef_file $spef
}
check_spef $spef
