source flow/setup.tcl
read_views
read_verilog $flow_dir/synth.v
link_design $top

# swap every plain flop for its scan twin; SDFH has QN only, like DFFHQN
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master -> size vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops swapped"

foreach inst [$block getInsts] {
  if {[string match DFFH* [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] ([[$inst getMaster] getName]) left unscanned"
  }
}
save scan
