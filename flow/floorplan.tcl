source $::env(FLOW_DIR)/setup.tcl

read_physical_libraries
read_verilog $::env(NETLIST)
link_design $top
read_constraints

# outline
set die_width 469.8
set die_height 93.96
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xl [expr {[$core xMin] / double($dbu)}]
set core_yl [expr {[$core yMin] / double($dbu)}]
set core_xh [expr {[$core xMax] / double($dbu)}]
set core_yh [expr {[$core yMax] / double($dbu)}]

# macros by name, without the escapes of the netlist
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] $inst
  }
}
if {[dict size $macros] != 23} {
  error "expected 23 macros, found [dict size $macros]"
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

# place_macro moves a macro onto the M4 track grid of its pins; step back inside the core where that pushed it out
proc place_flush {inst x row orient} {
  global core_yl core_yh dbu
  set height [macro_height $inst]
  set y [expr {$row eq "S" ? $core_yl : $core_yh - $height}]
  set pitch 0.048
  for {set step 0} {$step < 3} {incr step} {
    if {$step > 0} {
      $inst setPlacementStatus UNPLACED
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    if {[$box yMin] >= round($core_yl * $dbu) && [$box yMax] <= round($core_yh * $dbu)} {
      return
    }
    set y [expr {$row eq "S" ? $y + $pitch : $y - $pitch}]
  }
  error "[$inst getName] does not fit flush with the $row core edge"
}

# Each pair faces its pins across a 15 um channel: the west macro is mirrored, so its pins
# on the left edge of the master come to its east side.
set channel 15.0
proc place_pairs {names x row} {
  global macros channel
  foreach {west east} $names {
    set west_inst [dict get $macros $west]
    set east_inst [dict get $macros $east]
    place_flush $west_inst $x $row MY
    set x [expr {$x + [macro_width $west_inst] + $channel}]
    place_flush $east_inst $x $row R0
    set x [expr {$x + [macro_width $east_inst]}]
  }
  return $x
}

# slot buffer, south, one pair for each word
set names {}
for {set word 0} {$word < 5} {incr word} {
  lappend names u_transmit.u_slot_buffer.g_word\[$word\].u_ram_low.u_macro
  lappend names u_transmit.u_slot_buffer.g_word\[$word\].u_ram_high.u_macro
}
set slot_end [place_pairs $names 22.0 S]

# credit table, north
set names {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend names u_transmit.u_credit_stage.g_bank\[$bank\].u_ram.u_macro
}
place_pairs $names 139.0 N

# staging queues, north, one pair for each virtual channel
set names {}
for {set vc 0} {$vc < 2} {incr vc} {
  lappend names u_transmit.u_staging_queue.g_vc\[$vc\].u_ram_low.u_macro
  lappend names u_transmit.u_staging_queue.g_vc\[$vc\].u_ram_high.u_macro
}
place_pairs $names 205.0 N

# handler table, north, pins east toward its channel, beside the network island
set island_start 270.0
set island_end 320.0
place_flush [dict get $macros u_receive.u_handler_table.u_macro] $island_end N MY

# receive buffer, full height, flush with the east core edge
set names {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend names u_receive.u_receive_buffer.g_bank\[$bank\].u_ram.u_macro
}
set receive_width 0.0
foreach name $names {
  set receive_width [expr {$receive_width + [macro_width [dict get $macros $name]]}]
}
set receive_width [expr {$receive_width + 2 * $channel}]
place_pairs $names [expr {$core_xh - $receive_width}] S

foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
}

# rows, taps and endcaps
set row_halo_x 0.3
set row_halo_y 0.3
set tap_distance 25
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# Rows under 14 um get no tap, so cells there would be out of tap reach. Each such gap
# beside a macro loses its rows and endcaps and gets a hard blockage.
set min_row_width 14.0
set taps [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "CORE_WELLTAP" ? $inst : ""}
}] .]
set narrow {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < round($min_row_width * $dbu)} {
    dict lappend narrow [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    set kept {}
    foreach inst $taps {
      set tap [$inst getBBox]
      if {[$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax] && [$tap yMin] == [$box yMin]} {
        odb::dbInst_destroy $inst
      } else {
        lappend kept $inst
      }
    }
    set taps $kept
    odb::dbRow_destroy $row
  }
}
set blockages 0
dict for {span ranges} $narrow {
  lassign $span xl xh
  set ranges [lsort -integer -index 0 $ranges]
  lassign [lindex $ranges 0] yl yh
  foreach range [lrange $ranges 1 end] {
    if {[lindex $range 0] <= $yh} {
      set yh [expr {max($yh, [lindex $range 1])}]
    } else {
      odb::dbBlockage_create $block $xl $yl $xh $yh
      incr blockages
      lassign $range yl yh
    }
  }
  odb::dbBlockage_create $block $xl $yl $xh $yh
  incr blockages
}
puts "narrow rows: [llength [concat {*}[dict values $narrow]]], blockages: $blockages"

# pins
set port_names {}
foreach bterm [$block getBTerms] {
  lappend port_names [$bterm getName]
}

proc ports {pattern} {
  global port_names
  set names [lsearch -all -inline -glob $port_names $pattern]
  if {$names eq {}} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Pins sit on every step-th track of their layer, spread evenly over the span from low to high.
proc place_span {names edge low high} {
  global block dbu die_width die_height
  set layer_name [expr {$edge eq "W" ? "M4" : "M5"}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge eq "W"} {
    lassign [$grid getGridPatternY 0] origin count pitch
    set size [list 0.2 [expr {[$layer getWidth] / double($dbu)}]]
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
    set size [list [expr {[$layer getWidth] / double($dbu)}] 0.2]
  }
  set first [expr {int(ceil(($low * $dbu - $origin) / double($pitch)))}]
  set last [expr {int(floor(($high * $dbu - $origin) / double($pitch)))}]
  set count [llength $names]
  set step [expr {($last - $first) / max($count, 1)}]
  if {$step < 2} {
    error "[lindex $names 0]: $count pins do not fit between $low and $high um"
  }
  set track [expr {$first + ($last - $first - $step * ($count - 1)) / 2}]
  foreach name $names {
    set position [expr {($origin + $track * $pitch) / double($dbu)}]
    switch $edge {
      W {set location [list 0 $position]}
      S {set location [list $position 0]}
      N {set location [list $position $die_height]}
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr track $step
  }
}

# cluster side, south
place_span [ports store_*] S 22.0 $slot_end
place_span {clk_core rst_core_n} S [expr {$die_width / 2 - 1}] [expr {$die_width / 2 + 1}]
place_span [ports load_*] S $island_end 353.0

# router side, north, over the network island: transmit ports west of the clock, receive ports east
set island_middle [expr {($island_start + $island_end) / 2}]
place_span [concat [ports flit_out_*] [ports credit_in_*]] N $island_start [expr {$island_middle - 1}]
place_span {clk_net rst_net_n} N [expr {$island_middle - 1}] [expr {$island_middle + 1}]
place_span [concat [ports credit_out_*] [ports flit_in_*]] N [expr {$island_middle + 1}] $island_end

# APB and test, west
place_span [concat scan_clk scan_en test_mode [ports scan_in*] [ports scan_out*]] W $core_yl 30.0
place_span [ports p*] W 32.0 $core_yh

set unplaced 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    $pin setPlacementStatus LOCKED
  }
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports have no pin"
}

source $::env(FLOW_DIR)/scan.tcl
swap_scan_flops

# The router port registers go in a band along the north edge of the network island, under
# their pins. Other cells may enter it, so that repair buffers find room there. The rest of
# the network interface needs no fence: its connections keep it in the island, and a fence
# there left the legalizer no room for its own cells among the FIFO read logic.
proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        lappend found $inst
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set pin [expr {[$bterm getIoType] eq "OUTPUT" ? "A" : "Y"}]
        if {[[$iterm getMTerm] getName] ne $pin} {
          lappend nets [[$inst findITerm $pin] getNet]
        }
      }
    }
  }
  return $found
}

set port_band 12.0
set port_flops {}
foreach bterm [$block getBTerms] {
  if {[string match flit_* [$bterm getName]] || [string match credit_* [$bterm getName]]} {
    foreach inst [port_registers $bterm] {
      dict set port_flops $inst 1
    }
  }
}
set fence [odb::dbRegion_create $block router_ports]
$fence setRegionType INCLUSIVE
odb::dbBox_create $fence [expr {round($island_start * $dbu)}] [expr {round(($core_yh - $port_band) * $dbu)}] \
  [expr {round($island_end * $dbu)}] [$core yMax]
set group [odb::dbGroup_create $fence router_ports]
foreach inst [dict keys $port_flops] {
  $group addInst $inst
}
puts "router port registers: [dict size $port_flops]"

report_design_area
write_stage 2_floorplan
