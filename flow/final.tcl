source flow/setup.tcl
source flow/checks.tcl
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "eco"}]
read_db $flow_dir/$routed.odb

source flow/grid_joints.tcl
set block [ord::get_db_block]
clear_joint_cuts $block
if {[clear_joint_cuts $block] != 0} {
  error "final: V8 stack cuts left under the M8 strap joints"
}

source flow/register_names.tcl
puts "final: [restore_array_names $block {u_packets ring_row 2 72}] row ring flip-flops take the RTL's names"

# fill in every gap of the rows, the placer matching each gap's Vt; no decap,
# since decap added after routing can break spacing to the wires
set fill_cells {}
foreach vt {L R SL} {
  foreach name {FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies placed

save final
write_def $flow_dir/final.def

# netlist without fill, decap and taps
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $flow_dir/final.v
