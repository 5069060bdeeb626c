source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_stage 6_route
read_spef $build/6_route.spef

set block [ord::get_db_block]
set timing [open [report_file 6_eco_timing.rpt] w]

proc report_worst {title} {
  global corners timing
  foreach corner $corners {
    set line "$title $corner"
    foreach delay {max min} {
      set worst inf
      foreach path [find_timing_paths -scenes $corner -path_delay $delay] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      append line [format " %s %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
    }
    puts $timing $line
    puts $line
  }
}

report_worst "routed, extracted:"

# cells as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set_global_routing_layer_adjustment $min_routing_layer-M5 0.25
set_global_routing_layer_adjustment M6-$max_routing_layer 0.15
global_route -start_incremental

# Clock nets whose routed wire leaves a register or clock gate clock pin over 50 ps (the limit
# is 60 ps at TT) get a second driver beside their far half. The slew of these nets is built in
# wires that the router took on M2 to M4 and around congested rows, which no placement estimate
# shows (runs cts-4 and signoff-5), so they are found here on the extracted route.
set_cmd_units -time ps -capacitance fF
set clock_sinks [all_registers -clock_pins]
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  lappend clock_sinks {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}
set slow_leaves {}
foreach pin $clock_sinks {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > 50.0} {
    dict set slow_leaves [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
  }
}
set leaf_index 0
foreach net [dict keys $slow_leaves] {
  set driver [[$net getFirstOutput] getInst]
  set input [[$driver findITerm A] getNet]
  if {![string match BUF* [[$driver getMaster] getName]] || $input eq "NULL"} {
    puts "ECO: clock leaf [$net getName] is driven by [[$driver getMaster] getName], left as it is"
    continue
  }
  lassign [[$driver findITerm Y] getAvgXY] found x0 y0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y [expr {abs($x - $x0) + abs($y - $y0)}]]
    }
  }
  set far [lrange [lsort -real -index 3 $sinks] [expr {[llength $sinks] / 2}] end]
  set copy [odb::dbInst_create $block [$driver getMaster] leaf_driver_$leaf_index]
  set copy_net [odb::dbNet_create $block leaf_net_$leaf_index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  set x_sum 0
  set y_sum 0
  foreach sink $far {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr x_sum $x
    incr y_sum $y
  }
  $copy setLocation [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]
  $copy setPlacementStatus PLACED
  incr leaf_index
}
puts "ECO: $leaf_index clock leaves split for slew"

# Delay cells from the plans of each mode and corner: a pin takes its longest chain, cut
# to what its setup slack allows at SS.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
set ss_delays {HB1xp67_ASAP7_75t_L 21.0 HB2xp67_ASAP7_75t_L 31.5 HB3xp67_ASAP7_75t_L 42.0 HB4xp67_ASAP7_75t_L 52.5}
set chains {}
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    set plan [open $build/eco_plan_${mode}_$corner.txt]
    foreach line [split [read $plan] \n] {
      if {$line eq ""} {
        continue
      }
      set chain [lassign $line name slack]
      set delay 0.0
      foreach cell $chain {
        set delay [expr {$delay + [dict get $ss_delays $cell]}]
      }
      if {![dict exists $chains $name] || [lindex [dict get $chains $name] 0] < $delay} {
        dict set chains $name [list $delay $chain]
      }
    }
    close $plan
  }
}
set edits {}
set cut 0
dict for {name entry} $chains {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "ECO plan: no pin $name"
  }
  set setup [find_timing_paths -to $pin -path_delay max]
  set room [expr {$setup eq {} ? 1e9 : [get_property [lindex $setup 0] slack] - 10.0}]
  lassign $entry delay chain
  while {$chain ne {} && $delay > $room} {
    set delay [expr {$delay - [dict get $ss_delays [lindex $chain end]]}]
    set chain [lrange $chain 0 end-1]
    incr cut
  }
  foreach cell $chain {
    lappend edits $pin $cell
  }
}
puts "ECO plans: [dict size $chains] pins, [insert_hold_cells $edits hold_eco] delay cells, $cut cut for setup"

# slew and capacitance on extracted parasitics, then hold and setup in func
# Case analysis holds scan_en and test_mode at 0, so the scan links from the scan_in gates and
# the test_mode nets read as constants, and repair would leave them alone: the reordered chains
# start up to 400 um from their gates (run signoff-1, 824 ps of slew at a first scan input).
# The delay cells serve hold alone: open to the slew repair, they became its buffers
# (an HB1xp67 driving 12 loads on a setup path, 80 ps at SS, in the trim of run trim-1).
set_dont_use_cells
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_hold_at_pins 5 10 "" hold_eco_func 2
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use_cells
repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning

# Only new and resized cells are legalized: every other cell is locked where it was routed.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed [$inst getName]] &&
      [lindex [dict get $routed [$inst getName]] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fence_groups
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [dict get $routed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
# The incremental global route gives the changed nets new guides and keeps every other
# net's guides. Rerouting only the changed nets and their neighbours stopped twice in run
# route-2 (DRT-1231 on a scan-enable pin whose row the ECO had not changed, then 8,671
# violations that the router did not clear), so every routed wire is taken off and the
# detailed router routes the whole block again from the guides.
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $changed new or changed cells, $rerouted nets routed again from their guides"

report_worst "after the edits, new nets unextracted:"
close $timing

detailed_route -output_drc [report_file 6_eco_drc.rpt] -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

write_stage 6_eco
