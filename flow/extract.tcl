source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
# the routed database, or the ECO's for its trim
set input [expr {[info exists ::env(EXTRACT_INPUT)] ? $::env(EXTRACT_INPUT) : "6_route"}]
read_stage $input

# one extraction serves every corner, since the kit's rules have a single process corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$input.spef
