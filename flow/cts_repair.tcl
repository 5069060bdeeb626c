source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
set ::clock_tree_built 1
read_stage 5_2_sram_clock

# chains follow the built tree, so that few scan links cross clock branches
estimate_parasitics -placement
reorder_scan_chains $build/scan_chains.json $build/scan_chains_cts.json

# timing repair against the built tree
# The clock nets were repaired with the tree, and the skew stage came after: no clock net
# changes here.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_buffer_removal
# The platform bars the delay cells with its *xp* pattern: hold repair may use them.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
repair_hold_at_pins 10 10 -placement hold_pin
set_dont_use_cells
join_fence_groups
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set timing [report_file 5_cts_timing.rpt]
report_clock_skew -setup > $timing
report_clock_skew -hold >> $timing
report_clock_latency >> $timing
report_checks -scenes SS -path_delay max -group_path_count 5 -digits 1 >> $timing
report_checks -scenes FF -path_delay min -group_path_count 5 -digits 1 >> $timing
report_clock_slack SS $timing
report_wns
report_tns
report_design_area

write_stage 5_cts
