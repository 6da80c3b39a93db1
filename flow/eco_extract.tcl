# Parasitics of the routed database for the ECO. extract_parasitics drops the
# router's patch shapes from the block, so it runs in a session that saves no
# database.
source flow/setup.tcl
source flow/net_names.tcl
# ECO_ROUTE names the routed database under the folder (route, or leaf/route
# after the clock leaf split)
set routed [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "route"}]
read_db $flow_dir/$routed.odb
rename_shared_net_names
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/$routed.spef
if {![file exists $flow_dir/$routed.spef] || [file size $flow_dir/$routed.spef] == 0} {
  error "eco: no parasitics written for the routed database"
}
