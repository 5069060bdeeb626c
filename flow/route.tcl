source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_stage 5_cts

# global route
# The first global route overflowed on M6 over the slot-buffer row, where M6 is the only
# horizontal layer above the macros, while M7 stayed almost empty: M6 and M7 keep more of
# their tracks.
set_global_routing_layer_adjustment $min_routing_layer-M5 0.25
set_global_routing_layer_adjustment M6-$max_routing_layer 0.15
# The slot-buffer channels are joined only over the macros, on M6, and the placer fills them
# past what that carries: global routing keeps about 800 overflows there after its iterations,
# and the detailed router is left to clear them. With overflow left, each round of iterations
# ends by taking the spacing rule off one more trunk net, so the rounds are kept short.
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file [report_file 6_route_congestion.rpt] \
  -verbose

# ASAP7 has no antenna rules and no diode, so a violation could only be jumpered
if {[check_antennas] > 0} {
  repair_antennas -jumper_only -iterations 5
  check_antennas
}

# Repair on global-route parasitics, then route again from scratch. Incremental rerouting of
# each repair move ran the congestion rounds again every time and did not finish one
# iteration in 15 minutes.
estimate_parasitics -global_routing
# long routed nets keep the drivers that placement chose unless slew is repaired here
repair_design -slew_margin 20 -cap_margin 20
# buffer removal took the port buffers off 90 ports in the first pass
repair_timing -setup -setup_margin 5 -skip_buffer_removal
# The platform bars the delay cells with its *xp* pattern: hold repair may use them.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5
repair_hold_at_pins 5 10 -global_routing hold_route
set_dont_use_cells
join_fence_groups
detailed_placement
check_placement -verbose
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file [report_file 6_route_congestion_2.rpt]
estimate_parasitics -global_routing
report_clock_slack SS [report_file 6_route_timing.rpt]
report_worst_slack -min

write_stage 6_1_groute

# Detailed routing of this pass is bounded: the first iteration left 34,057 violations
# around the overflow, and the later iterations would not end in the time of a run. What
# is left is counted by the sign-off DRC.
detailed_route -output_drc [report_file 6_route_drc.rpt] -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

write_stage 6_route
