source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_stage 5_1_skew

# The SRAM clock offset is set at FF, ahead of the mean CLK_CORE register arrival, inside the
# window of each macro group that the specification derives, less 5 ps on each side. The
# credit banks' window at FF is kept low, because setup into them at SS allows no more than
# 34 ps there, and SS offsets ran up to 2.5 times the FF ones. This session loads FF alone, because with both corners
# loaded the arrivals of a pin would be the slow ones.
if {$corners ne "FF"} {
  error "the SRAM clock stage needs FLOW_CORNERS=FF, not $corners"
}
set offset_windows {
  credit_stage {0.0 15.0 8.0}
  slot_buffer {44.0 99.0 55.0}
  staging_queue {15.0 140.0 40.0}
  receive_buffer {51.0 200.0 62.0}
  handler_table {37.0 177.0 52.0}
}

proc offset_window {macro} {
  global offset_windows
  dict for {group window} $offset_windows {
    if {[string first u_$group. [$macro getName]] >= 0} {
      return $window
    }
  }
  error "no SRAM clock offset window for [$macro getName]"
}

set_cmd_units -time ps -capacitance fF
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

proc arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# register mean
set sum 0.0
set count 0
foreach pin [all_registers -clock [get_clocks CLK_CORE] -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean [expr {$sum / $count}]
puts [format "CLK_CORE register mean at FF: %.1f ps over %d sinks" $mean $count]

# Taps are the nets of the CLK_CORE tree ahead of its clock gates, each with the arrival at
# its driver and the pins where a buffer can join it.
set taps {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || ![regexp {_(clock_core|clock_core_regs|CLK_CORE)$} [$inst getName]]} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points $x $y
    }
  }
  lappend taps [list $net [arrival [$inst getName]/Y] $points [$inst getName]]
}
puts "tree nets ahead of the clock gates: [llength $taps]"
if {$taps eq {}} {
  error "no CLK_CORE tree net found"
}

# macros whose clock pins were taken off the tree
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] eq "NULL"} {
      dict lappend macros $inst $iterm
    }
  }
}
puts "SRAMs to hang: [dict size $macros]"

proc distance {points x y} {
  set best inf
  foreach {px py} $points {
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# A buffer beside each macro joins the tap whose arrival, with a first guess of the buffer's
# delay, comes nearest the target, with 0.1 ps charged for each um of distance. Then each
# round measures the offsets, moves a buffer to a better tap or steps its master slower or
# faster, until every offset is inside the window.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {80 * $dbu}]
# Weaker buffers and delay cells would leave the macro clock pins with slews of 100 ps and more.
set masters {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set first_master 3
set guess 15.0

proc choose_tap {x y guess offset_target} {
  global taps mean reach dbu
  set best {}
  set best_score inf
  foreach tap $taps {
    lassign $tap net time points
    set far [distance $points $x $y]
    if {$far > $reach} {
      continue
    }
    set score [expr {abs($mean - ($time + $guess) - $offset_target) + 0.1 * $far / $dbu}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  return $best
}

set index 0
set hung {}
dict for {macro pins} $macros {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set tap [choose_tap $x $y $guess [lindex [offset_window $macro] 2]]
  if {$tap eq {}} {
    error "no CLK_CORE tree net within reach of [$macro getName]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters $first_master]] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  dict set hung $macro [dict create buffer $buffer tap $tap master $first_master offset 0.0]
  incr index
}
global_connect

# Taps move in the first six rounds only, since each move loads a tap that others may use. The
# arrivals of the taps are read again every round for the same reason.
for {set round 1} {$round <= 12} {incr round} {
  estimate_parasitics -placement
  set taps [lmap tap $taps {lreplace $tap 1 1 [arrival [lindex $tap 3]/Y]}]
  set outside 0
  dict for {macro entry} $hung {
    set end -inf
    foreach iterm [dict get $macros $macro] {
      set end [expr {max($end, [arrival [$macro getName]/[[$iterm getMTerm] getName]])}]
    }
    set offset [expr {$mean - $end}]
    dict set hung $macro offset $offset
    lassign [offset_window $macro] offset_low offset_high offset_target
    if {$offset >= $offset_low && $offset <= $offset_high} {
      continue
    }
    incr outside

    # a new tap first, from the delay just measured, then a new master
    set tap [dict get $entry tap]
    set delay [expr {$end - [lindex [lsearch -inline -index 0 $taps $tap] 1]}]
    lassign [[lindex [dict get $macros $macro] 0] getAvgXY] found x y
    set better [choose_tap $x $y $delay $offset_target]
    if {$better ne $tap && $round <= 6} {
      set input [[dict get $entry buffer] findITerm A]
      $input disconnect
      $input connect $better
      dict set hung $macro tap $better
      continue
    }
    set master [dict get $entry master]
    if {$offset > $offset_high && $master < [llength $masters] - 1} {
      incr master
    } elseif {$offset < $offset_low && $master > 0} {
      incr master -1
    } else {
      continue
    }
    dict set hung $macro master $master
    [dict get $entry buffer] swapMaster [[ord::get_db] findMaster [lindex $masters $master]]
  }
  puts "round $round: $outside SRAM clocks outside the window"
  if {$outside == 0} {
    break
  }
}


set missed 0
dict for {macro entry} $hung {
  set offset [dict get $entry offset]
  lassign [offset_window $macro] offset_low offset_high
  puts [format "SRAM %-60s tap %-32s %-20s offset %5.1f ps" [$macro getName] [[dict get $entry tap] getName] \
    [lindex $masters [dict get $entry master]] $offset]
  if {$offset < $offset_low || $offset > $offset_high} {
    incr missed
  }
}
puts "SRAM clocks outside their windows at placement: $missed"

detailed_placement
check_placement -verbose

estimate_parasitics -placement
set missed 0
dict for {macro entry} $hung {
  set end -inf
  foreach iterm [dict get $macros $macro] {
    set end [expr {max($end, [arrival [$macro getName]/[[$iterm getMTerm] getName]])}]
  }
  set offset [expr {$mean - $end}]
  lassign [offset_window $macro] offset_low offset_high
  if {$offset < $offset_low || $offset > $offset_high} {
    incr missed
  }
  puts [format "SRAM %-60s offset after legalization %5.1f ps" [$macro getName] $offset]
}
puts "SRAM clocks outside their windows after legalization: $missed"
write_stage 5_2_sram_clock
