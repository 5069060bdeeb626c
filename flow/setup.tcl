set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set top rosario_ami
set_thread_count $::env(THREADS)

set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128 fakeram7_256x32}
set min_routing_layer M2
set max_routing_layer M7
# clock wires start at M5, so every east-west span of a tree runs on M6
set min_clock_routing_layer M5

# The kit's views differ in a few arcs between corners, and the macros' single view is read
# for each corner: these warnings are expected.
foreach message {1111 1140 1212} {
  suppress_message STA $message
}

# liberty by corner, lvt first
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {SS FF}}]
define_corners {*}$corners
foreach corner $corners {
  foreach vt {L R SL} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*] {
        # the kit has a second, newer fast SIMPLE view for RVT; the platform's list uses the first
        if {![string match *250407* $lib]} {
          read_liberty -corner $corner $lib
        }
      }
    }
  }
  # the macros have a typical view only, so both corners share it
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

proc read_physical_libraries {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# a constraint that matches nothing stops the flow, as does an endpoint left unconstrained
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FUNC_SDC)
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  if {[regexp -line {^.*(not found|matched nothing|no .* match).*$} $log line]} {
    error "$sdc: $line"
  }
}

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {[string trim $log] ne ""} {
    error "unconstrained endpoints with $::env(FUNC_SDC)"
  }
  check_setup -verbose
}

proc report_clock_slack {corner file} {
  set report [open $file a]
  puts $report "\nclock    wns_ps    tns_ps    failing_endpoints"
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set paths [find_timing_paths -path_group $clock -path_delay max -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set wns inf
    set tns 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
      set wns [expr {min($wns, $slack)}]
    }
    set line [format "%-8s %9s %9.1f %8d" $clock [expr {$paths eq {} ? "-" : [format %.1f $wns]}] $tns $failing]
    puts $report $line
    puts "$corner setup $line"
  }
  close $report
}

proc set_parasitic_estimates {} {
  global platform
  source $platform/setRC.tcl
  # Per um of Steiner length on the extracted route-2 database (run calibration-1): signal
  # wires carry detours and vias, and clock leaves run low on M2 to M4, not on M5.
  set_wire_rc -signal -resistance 5.32E-02 -capacitance 2.09E-01
  set_wire_rc -clock -resistance 3.30E-02 -capacitance 1.81E-01
}

proc read_stage {name {sdc ""}} {
  global build min_routing_layer max_routing_layer min_clock_routing_layer
  read_db $build/$name.odb
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  set_parasitic_estimates
  read_constraints $sdc
  set_dont_use_cells
}

# one extraction serves every corner, since the kit's rules have a single process corner
proc read_extracted_parasitics {} {
  global platform build
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco.spef
  read_spef $build/eco.spef
}

# the platform's list, the flop without a scan twin, and the scan and gating cells that the flow places itself
proc set_dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
}

proc report_file {name} {
  global build
  file mkdir $build/reports
  return $build/reports/$name
}

# Buffers that repair puts in a fence join its group, or legalization would push them out.
proc join_fence_groups {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    lappend fences [lindex [$region getBoundaries] 0] [lindex [$region getGroups] 0]
  }
  if {$fences eq {}} {
    return
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach {box group} $fences {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        break
      }
    }
  }
}

# Hold repair refuses a buffer wherever the driver has little setup slack on any of its
# loads, which leaves scan inputs that share a driver with a critical functional path. This
# repair puts delay cells in front of the failing pin alone, when the pin's own setup slack
# allows the delay. The plan lists pins and cells, and every query comes before the first
# edit, which leaves the found paths stale.
proc plan_hold_at_pins {hold_margin setup_margin} {
  set cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set delays {12.0 18.0 24.0 30.0}
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
    -endpoint_path_count 1]
  set skipped 0
  set needs {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      incr skipped
    } else {
      lappend needs $pin [expr {$hold_margin - [get_property $path slack]}]
    }
  }
  set edits {}
  foreach {pin need} $needs {
    set setup [find_timing_paths -to $pin -path_delay max]
    set room [expr {$setup eq {} ? 1e9 : [get_property [lindex $setup 0] slack] - $setup_margin}]
    set choice -1
    for {set index 0} {$index < [llength $cells]} {incr index} {
      if {[lindex $delays $index] > $room} {
        break
      }
      set choice $index
      if {[lindex $delays $index] >= $need} {
        break
      }
    }
    if {$choice < 0} {
      incr skipped
    } else {
      lappend edits $pin [lindex $cells $choice]
    }
  }
  return [list [llength $paths] $skipped $edits]
}

proc insert_hold_cells {edits prefix} {
  global hold_cell_count
  if {![info exists hold_cell_count]} {
    set hold_cell_count 0
  }
  foreach {pin cell} $edits {
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ${prefix}_$hold_cell_count \
      -net_name ${prefix}_net_$hold_cell_count
    incr hold_cell_count
  }
  return [expr {[llength $edits] / 2}]
}

proc repair_hold_at_pins {hold_margin setup_margin parasitics prefix {rounds 4}} {
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [plan_hold_at_pins $hold_margin $setup_margin] found skipped edits
    if {$found == 0} {
      break
    }
    incr inserted [insert_hold_cells $edits $prefix]
    puts "hold repair at pins, round $round: $found endpoints, $inserted cells in all, $skipped left"
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
  }
  return $inserted
}
