source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
set corner $::env(FLOW_CORNERS)
# The ECO plans on the routed database, and its trim again on the ECO's own database.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_route"}]
set plan_name [expr {[info exists ::env(ECO_PLAN)] ? $::env(ECO_PLAN) : "eco_plan"}]
read_stage $input [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
read_spef $build/$input.spef

# An ICG with SE held at 1 passes no clock edge in OpenSTA, which would leave every gated
# register untimed in shift. The case goes on the scan flops' SE pins instead, and paths
# from scan_en itself, which this leaves timed, are not planned.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
}

# Each mode and corner is planned in a session of its own, as sign-off times them: with
# several corners loaded, the scan clocks generated at the clock muxes take the latency of
# the slow corner at the fast one too. A pin gets a chain of delay cells for its whole need.
# A 15 ps margin here planned 5,635 delay cells and left setup and routing worse (run signoff-2).
set hold_margin 5.0
set cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set scale [dict get {SS 1.75 TT 1.25 FF 1.0} $corner]
set delays [lmap delay {12.0 18.0 24.0 30.0} {expr {$delay * $scale}}]
set longest [lindex $delays end]

set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
set plan [open $build/${plan_name}_${mode}_$corner.txt w]
set ports 0
set worst 0.0
foreach path $paths {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  if {[get_property $pin is_port]} {
    incr ports
    continue
  }
  if {[get_full_name [get_property $path startpoint]] eq "scan_en"} {
    continue
  }
  set need [expr {$hold_margin - $slack}]
  set chain {}
  while {$need > $longest} {
    lappend chain [lindex $cells end]
    set need [expr {$need - $longest}]
  }
  for {set index 0} {$index < [llength $cells] - 1 && [lindex $delays $index] < $need} {incr index} {}
  lappend chain [lindex $cells $index]
  puts $plan "[get_full_name $pin] [format %.1f $slack] $chain"
}
close $plan
puts [format "%s %s %s: %d endpoints under %.0f ps, worst %.1f ps, %d of them ports" \
  [expr {$plan_name eq "eco_plan" ? "ECO plan" : "trim plan"}] $mode $corner \
  [llength $paths] $hold_margin $worst $ports]
