# Parasitics of the routed database for the ECO. extract_parasitics drops the
# router's patch shapes from the block, so it runs in a session that saves no
# database.
source flow/setup.tcl
source flow/net_names.tcl
read_db $flow_dir/route.odb
rename_shared_net_names
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/route.spef
if {![file exists $flow_dir/route.spef] || [file size $flow_dir/route.spef] == 0} {
  error "eco: no parasitics written for the routed database"
}
