source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_stage 5_1_skew

# The tree stage hangs each macro on the tree at the depth of its group and sizes its buffers
# at SS. This stage checks the offsets at FF, ahead of the mean CLK_CORE register arrival,
# against the window of each macro group less 5 ps on each side, and steps the macro buffer of
# a macro outside it. The slots are held to 58 ps at FF, since their SS window ends at 96 ps
# and the tree's delays at SS are about 1.5 times those at FF. The credit banks are held to
# 25 ps at FF, since their SS window ends at 34 ps and on the tap nets they come 2 to 4 ps
# later at SS than at FF (run tree-study-1). This session loads FF alone,
# because with both corners loaded the arrivals of a pin would be the slow ones.
if {$corners ne "FF"} {
  error "the SRAM clock stage needs FLOW_CORNERS=FF, not $corners"
}
set offset_windows {
  credit_stage {5.0 25.0}
  slot_buffer {44.0 58.0}
  staging_queue {15.0 140.0}
  receive_buffer {51.0 200.0}
  handler_table {37.0 177.0}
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

# register mean
proc register_mean {} {
  global macro_masters
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks CLK_CORE] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# macros and their buffers
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set buffer {}
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no clock"
    }
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
  }
  if {![string match sram_clock_*_buffer [$buffer getName]]} {
    error "[$inst getName] is clocked by [$buffer getName], not by an SRAM clock buffer"
  }
  dict set macros $inst [dict create buffer $buffer pins $pins]
}
puts "SRAM clocks: [dict size $macros]"

# Weaker buffers left the macro clock pins at 70 ps of slew at TT (BUFx4f, run route-3).
set masters {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
proc offsets {} {
  global macros
  set mean [register_mean]
  set result {}
  dict for {macro entry} $macros {
    set latest -inf
    foreach pin [dict get $entry pins] {
      set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    dict set result $macro [expr {$mean - $latest}]
  }
  return $result
}

for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set outside 0
  dict for {macro offset} [offsets] {
    lassign [offset_window $macro] low high
    if {$offset >= $low && $offset <= $high} {
      continue
    }
    incr outside
    set buffer [dict get $macros $macro buffer]
    set index [lsearch $masters [[$buffer getMaster] getName]]
    if {$index < 0} {
      error "[$buffer getName] is a [[$buffer getMaster] getName], outside the SRAM clock buffer sizes"
    }
    set index [expr {$offset > $high ? $index + 1 : $index - 1}]
    if {$index >= 0 && $index < [llength $masters]} {
      $buffer swapMaster [[ord::get_db] findMaster [lindex $masters $index]]
    }
  }
  puts "round $round: $outside SRAM clocks outside the window"
  if {$outside == 0} {
    break
  }
  detailed_placement
}

estimate_parasitics -placement
set missed 0
dict for {macro offset} [offsets] {
  lassign [offset_window $macro] low high
  puts [format "SRAM %-60s %-20s offset at FF %5.1f ps, window %g to %g" [$macro getName] \
    [[[dict get $macros $macro buffer] getMaster] getName] $offset $low $high]
  if {$offset < $low || $offset > $high} {
    incr missed
  }
}
puts "SRAM clocks outside their windows at FF: $missed"

check_placement -verbose
write_stage 5_2_sram_clock
