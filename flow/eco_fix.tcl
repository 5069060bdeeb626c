# Two misses of run signoff-8 were invisible to the trim. The resizer judges slew on its own wire
# estimates, so one net of the network reset's fanout kept up to 367 ps at FF once extracted,
# against the 320-ps limit, and the flow's sessions do not time the scan inputs' hold. This stage
# reads the trim's extracted parasitics before the shift constraints, as sign-off does, buffers
# every group of pins over 90% of their slew limit, delays the scan chain heads, repairs hold at
# pins with the ECO's margins in shift, and routes the block again.
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
set input $::env(FIX_INPUT)

read_db $build/6_trim.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_parasitic_estimates
read_spef $build/$input.spef
read_constraints $::env(SHIFT_SDC)
set_dont_use_cells

set block [ord::get_db_block]
set_cmd_units -time ps -capacitance fF
foreach clock {SCAN_CLK_CORE SCAN_CLK_NET SCAN_PCLK} {
  puts "fix: port budgets of $clock: [at_mean_arrival $clock]"
}

proc report_worst {title} {
  global corners
  foreach corner $corners {
    set line "$title $corner"
    foreach delay {max min} {
      set worst inf
      foreach path [find_timing_paths -scenes $corner -path_delay $delay] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      append line [format " %s %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
    }
    puts $line
  }
}
report_worst "fix, $input extracted, shift:"

set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set_global_routing_layer_adjustment $min_routing_layer-M5 0.25
set_global_routing_layer_adjustment M6-$max_routing_layer 0.15
global_route -start_incremental

# slew, pins over 90% of the library limit at any corner, grouped by net
set_max_transition 288 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set slew_report [sta::redirect_string_end]
set over {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $slew_report] {
  if {[string first / $pin] < 0 || [get_property [get_pins $pin] direction] ne "input"} {
    continue
  }
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  if {![dict exists $over $net] || $pin ni [dict get $over $net]} {
    dict lappend over $net $pin
  }
}
set slew_buffers 0
dict for {net pins} $over {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $pins]
  set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins $pins -location $location \
    -buffer_name fix_slew_$slew_buffers -net_name fix_slew_net_$slew_buffers
  puts "fix: $net, $count pins over 288 ps, buffer fix_slew_$slew_buffers at $location"
  incr slew_buffers
}
puts "fix: $slew_buffers slew buffers on [dict size $over] nets"

# The path from each scan input to the head of its chain stays unconstrained in the flow's
# sessions, while sign-off times it from the port budget's reference register: four of them read
# -2.4 to +3.6 ps of hold at FF in shift in run signoff-8. Each chain head gets one delay cell
# behind its input gate, since the port has 4.5 ns of setup in shift and no path in func.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
set heads 0
foreach inst [$block getInsts] {
  if {![regexp {^scan_in_gate_\d+$} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pins -buffer_name fix_scan_in_$heads \
    -net_name fix_scan_in_net_$heads
  incr heads
}
puts "fix: $heads scan chain heads delayed"

# hold at pins in shift, where the flow's sessions do time it
set hold_cells [repair_hold_at_pins 5 10 "" fix_hold 1]
set_dont_use_cells
puts "fix: $hold_cells hold cells at pins"

# Only new cells are legalized: every other cell is locked where it was routed.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed [$inst getName]]} {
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
global_route -end_incremental

# every net routed again from its guides, as in the trim
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
set drc_report [report_file 6_fix_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set drc [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $drc]]
  close $drc
}
puts "fix: $rerouted nets routed again from their guides, $violations violations"

write_stage 6_fix
