# The ECO routes the whole block again from its guides, and that reroute moves every path a
# little: in run signoff-1 the ECO's estimate read setup +0.3 ps at SS and hold +5.0 ps at FF,
# and sign-off then read -15.8 ps and -9.7 ps on three endpoints. The trim works on the
# extracted ECO database: it repairs what the reroute left, with the margins of the ECO, and
# routes the block again. It runs in rounds, each on the extracted database of the round
# before, because a round's own new nets are timed without wires until they are routed (in run
# signoff-3 the first round's slew buffers left hold 2.6 ps short at FF on one endpoint).
set round [expr {[info exists ::env(TRIM_ROUND)] ? $::env(TRIM_ROUND) : ""}]
if {$round ni {1 2 3}} {
  error "trim: round '$round' (TRIM_ROUND) is not 1, 2 or 3"
}
set input [expr {$round == 1 ? "6_eco" : "6_trim[expr {$round - 1}]"}]

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_stage $input
read_spef $build/$input.spef

set block [ord::get_db_block]
set timing [open [report_file 6_trim${round}_timing.rpt] w]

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

set_cmd_units -time ps -capacitance fF
report_worst "trim round $round, $input extracted:"

set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set_global_routing_layer_adjustment $min_routing_layer-M5 0.25
set_global_routing_layer_adjustment M6-$max_routing_layer 0.15
global_route -start_incremental

# SRAM clock offsets: a macro with less than the plan's 5 ps of room in its window at SS or FF
# takes the number of BUFx6f (SLVT, the tree's flavour), up to three, in front of its macro
# buffer that leaves it the most room at both corners. Each is taken as 12.9 ps later at SS, as
# one such buffer measured before a credit bank's macro buffer with placement parasitics on the
# routed database of run signoff-7, and 0.65 times that at FF. A macro that is too late is left
# as it is, since its only repair would be a larger macro buffer than the SRAM clock stage chose.
set sram_offsets {}
foreach corner {SS FF} {
  set file [open $build/trim${round}_plan_sram_$corner.txt]
  foreach line [split [read $file] \n] {
    if {$line ne ""} {
      lassign $line name late early low high
      dict set sram_offsets $name $corner [list $late $early $low $high]
    }
  }
  close $file
}
set sram_step {SS 12.9 FF 8.4}
set sram_buffers 0
set sram_macros 0
dict for {name by_corner} $sram_offsets {
  if {[dict size $by_corner] != 2} {
    error "trim: the SRAM clock plans give $name at [dict keys $by_corner] only"
  }
  set best_room -inf
  set best 0
  set room_now inf
  for {set count 0} {$count <= 3} {incr count} {
    set room inf
    dict for {corner entry} $by_corner {
      lassign $entry late early low high
      set shift [expr {$count * [dict get $sram_step $corner]}]
      set room [expr {min($room, $late - $shift - $low, $high - $early + $shift)}]
    }
    if {$count == 0} {
      set room_now $room
    }
    if {$room > $best_room + 0.05} {
      set best_room $room
      set best $count
    }
  }
  if {$room_now >= 5.0 || $best == 0} {
    continue
  }
  set macro [$block findInst $name]
  if {$macro eq "NULL"} {
    error "trim: no macro $name"
  }
  set drivers {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      dict set drivers [[[$iterm getNet] getFirstOutput] getInst] 1
    }
  }
  set driver [lindex [dict keys $drivers] 0]
  if {[dict size $drivers] != 1 || ![string match sram_clock_*_buffer [$driver getName]]} {
    error "trim: $name is not clocked by one SRAM clock buffer"
  }
  for {set index 0} {$index < $best} {incr index} {
    set input [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] \
      sram_delay_${round}_$sram_buffers]
    set net [odb::dbNet_create $block sram_delay_net_${round}_$sram_buffers]
    $net setSigType CLOCK
    [$driver findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    [$driver findITerm A] connect $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    incr sram_buffers
  }
  incr sram_macros
  puts [format "trim round %s: %s, %.1f ps of room, %d clock buffers before its macro buffer for %.1f ps" \
    $round $name $room_now $best $best_room]
}
puts "trim round $round: $sram_buffers SRAM clock buffers on $sram_macros macros"

# Delay cells from the trim plans of each mode and corner, each cut to what the pin's setup
# slack at SS allows, as in the ECO.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
set ss_delays {HB1xp67_ASAP7_75t_L 21.0 HB2xp67_ASAP7_75t_L 31.5 HB3xp67_ASAP7_75t_L 42.0 HB4xp67_ASAP7_75t_L 52.5}
set chains {}
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    set plan [open $build/trim${round}_plan_${mode}_$corner.txt]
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
    error "trim plan: no pin $name"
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
puts "trim round $round plans: [dict size $chains] pins, [insert_hold_cells $edits hold_trim$round] delay cells, $cut cut for setup"

# Slew with the scan and test cases lifted, as in the ECO, and without the delay cells. The
# ECO's buffers on the long scan links came out up to 94 ps over the limit at SS once routed
# (run signoff-2), so the margin is 20%: at 30% the slew repair of run trim-1 changed 274 nets.
# Nets that the edits make are timed without wires until they are routed, and in run trim-1
# a slew buffer on a setup path cost 27 ps against the estimate, so setup keeps 10 ps.
set_dont_use_cells
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 -skip_buffer_removal
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
set_dont_use_cells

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

# new, resized and moved cells
set changed_nets {}
set added 0
set planned 0
set hold_buffers 0
set sram_added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] location routed_master
    if {$routed_master ne $master} {
      incr resized
    } elseif {$location ne [$inst getLocation]} {
      incr moved
    } else {
      continue
    }
  } else {
    incr added
    if {[string match hold_trim${round}_* $name]} {
      incr planned
    } elseif {[regexp {^hold\d+$} $name]} {
      incr hold_buffers
    } elseif {[string match sram_delay_${round}_* $name]} {
      incr sram_added
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
global_route -end_incremental
puts "trim round $round: $added cells added ($planned delay cells from the plans, $hold_buffers hold buffers,\
  $sram_added SRAM clock buffers, [expr {$added - $planned - $hold_buffers - $sram_added}] slew and setup buffers),\
  $resized resized, $moved moved"
puts "trim round $round: [dict size $changed_nets] nets on them"
report_worst "trim round $round after repair, new nets unextracted:"
close $timing

# Every net loses its wires here and the router routes the whole block from its guides, as
# the ECO does. With the other nets' wires kept, the router stopped on a pin without an access
# point (DRT-1231) in every round on record, on nets that the trim did not change.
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

set drc_report [report_file 6_trim${round}_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set drc [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $drc]]
  close $drc
}
puts "trim round $round: $rerouted nets routed again from their guides, $violations violations"

write_stage 6_trim$round
