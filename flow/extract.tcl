source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_stage 6_route

# one extraction serves every corner, since the kit's rules have a single process corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
