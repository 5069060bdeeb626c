source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
read_stage 3_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global placement, then chains in placement order
set place_density 0.6
global_placement -timing_driven -routability_driven -density $place_density -skip_io
set chain_count [llength [get_ports scan_in*]]
stitch_scan_chains $chain_count $build/scan_chains.json
global_connect
check_constraints

# Each clock mux sits at its clock pin, so that the root starts there and the pin's wire is
# not buffered toward wherever the placer pulled the mux.
foreach {mux pin} {u_clock_mux_core clk_core u_clock_mux_net clk_net u_clock_mux_apb pclk} {
  set box [[$block findBTerm $pin] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $dbu, ([$box yMin] + [$box yMax]) / 2))}]
  foreach cell {u_and_or u_select_inverter} {
    [$block findInst $mux.$cell] setLocation $x $y
    incr x $dbu
  }
}

# Case analysis holds scan_en and test_mode at 0, and repair leaves a constant net alone:
# their buffer trees are built with the case lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
join_fence_groups
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at SS in func
estimate_parasitics -placement
set timing [report_file 4_place_timing.rpt]
report_checks -scenes SS -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $timing
report_checks -scenes FF -path_delay min -group_path_count 5 -digits 1 >> $timing
report_clock_slack SS $timing
report_wns
report_tns
report_design_area
report_cell_usage -file [report_file 4_place_cells.rpt]

# density of the network island
set island_xl [expr {round(270.0 * $dbu)}]
set island_xh [expr {round(320.0 * $dbu)}]
set core [$block getCoreArea]
set island_area [expr {double($island_xh - $island_xl) * [$core dy] / $dbu / $dbu}]
set island_cells 0.0
set network_flops 0
set network_flops_inside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set inside [expr {$center >= $island_xl && $center < $island_xh}]
  if {$inside} {
    set island_cells [expr {$island_cells + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  if {[string match u_network.* [$inst getName]] && [string match *DF* [$master getName]]} {
    incr network_flops
    incr network_flops_inside $inside
  }
}
set island [open [report_file 4_place_island.rpt] w]
puts $island [format "network island x 270 to 320: cell area %.1f um2 of %.1f um2, density %.1f%%" \
  $island_cells $island_area [expr {100.0 * $island_cells / $island_area}]]
puts $island "network_interface flops inside the island: $network_flops_inside of $network_flops"

# distance from each flit port to its register, through any buffers
proc port_register {net direction} {
  set found {}
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {$direction eq "out" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set next [$inst findITerm [expr {$direction eq "out" ? "A" : "Y"}]]
        lappend nets [$next getNet]
      } elseif {[$inst isCore] || [string match *DF* $master]} {
        lappend found $inst
      }
    }
  }
  return $found
}

puts $island "port distance_um register"
set distances {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match flit_* $name]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "out" : "in"}]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set worst 0.0
  set worst_name -
  foreach inst [port_register [$bterm getNet] $direction] {
    if {![string match *DF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) \
      + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)) / double($dbu)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_name [$inst getName]
    }
  }
  lappend distances $worst
  puts $island [format "%s %.1f %s" $name $worst $worst_name]
}
set distances [lsort -real $distances]
puts $island [format "flit port registers: %d ports, median %.1f um, worst %.1f um" [llength $distances] \
  [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
close $island

write_stage 4_place
write_def $build/4_place.def
