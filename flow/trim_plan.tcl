source $::env(FLOW_DIR)/eco_plan.tcl

# The trim runs another round while an endpoint of any session is under its margins: the plan's
# hold margin, and the 10 ps of setup that the trim's own repair keeps. Paths from scan_en are
# left out here as in the plan.
set setup_margin 10.0

proc endpoints_under {delay margin} {
  set count 0
  foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path startpoint]] ne "scan_en"} {
      incr count
    }
  }
  set worst inf
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_full_name [get_property $path startpoint]] ne "scan_en"} {
      set worst [get_property $path slack]
      break
    }
  }
  return [list $count $worst]
}

lassign [endpoints_under min $hold_margin] hold_count hold_worst
lassign [endpoints_under max $setup_margin] setup_count setup_worst
puts [format "trim margins %s %s: %d hold endpoints under %.0f ps (worst %.1f ps), %d setup endpoints under %.0f ps (worst %.1f ps)" \
  $mode $corner $hold_count $hold_margin $hold_worst $setup_count $setup_margin $setup_worst]

# SRAM clock offsets, ahead of the mean CLK_CORE register arrival without derates, against the
# windows of the specification, section SRAM clock offset (the clock tree report's). They are
# judged in func at SS and FF. A macro with less room than the trim's offset margin at either
# corner counts as under the margins, and the file lists every macro's offsets for the round.
set offset_margin 5.0
set offset_windows {
  credit_stage {SS {-5.0 34.0} FF {0.0 210.0}}
  slot_buffer {SS {-891.0 96.0} FF {39.0 104.0}}
  staging_queue {SS {-666.0 181.0} FF {10.0 145.0}}
  receive_buffer {SS {-162.0 222.0} FF {46.0 205.0}}
  handler_table {SS {-290.0 161.0} FF {32.0 182.0}}
}
if {$mode eq "func" && $corner in {SS FF}} {
  unset_timing_derate
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks CLK_CORE] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set sram [open $build/${plan_name}_sram_$corner.txt w]
  set outside 0
  set least inf
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $macro_masters} {
      continue
    }
    set name [[sta::sta_to_db_inst $cell] getName]
    set window {}
    dict for {group windows} $offset_windows {
      if {[string first u_$group. $name] >= 0} {
        set window [dict get $windows $corner]
      }
    }
    if {$window eq {}} {
      error "trim plan: no SRAM clock offset window for $name"
    }
    lassign $window low high
    set early -inf
    set late inf
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        set offset [expr {$mean - [get_property $pin arrival_max_rise]}]
        set early [expr {max($early, $offset)}]
        set late [expr {min($late, $offset)}]
      }
    }
    if {$early == -inf} {
      error "trim plan: $name has no clock pin"
    }
    set room [expr {min($late - $low, $high - $early)}]
    set least [expr {min($least, $room)}]
    if {$room < $offset_margin} {
      incr outside
    }
    puts $sram [list $name [format %.1f $late] [format %.1f $early] $low $high]
  }
  close $sram
  puts [format "trim SRAM clocks %s %s: %d under %.0f ps of room in their windows (least %.1f ps)" \
    $mode $corner $outside $offset_margin $least]
} else {
  puts [format "trim SRAM clocks %s %s: 0 under %.0f ps of room in their windows (not judged here)" \
    $mode $corner $offset_margin]
}
