source $::env(FLOW_DIR)/setup.tcl
read_stage 4_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_cmd_units -time ps -capacitance fF

# The SRAM clock pins leave the net now and are hung on the tree below at the depth of their
# group.
set macro_clock_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getNet] getName] ne "clock_core"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is clocked by [[$iterm getNet] getName], not clock_core"
    }
    $iterm disconnect
    incr macro_clock_pins
  }
}
puts "SRAM clock pins taken off the tree: $macro_clock_pins"

# clock muxes and clock gates in SLVT
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_L$} $master -> base] ||
      ([regexp {^(AO22x2)_ASAP7_75t_L$} $master -> base] && [string match *clock_mux* [$inst getName]])} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
    incr swapped
  }
}
puts "clock gates and clock muxes in SLVT: $swapped"

proc master {name} {
  return [[ord::get_db] findMaster ${name}_ASAP7_75t_SL]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

# Recursive bisection at the median of the longer side, until each group has at most
# max_count members, spans at most max_span in x and in y, and has no member further than
# max_radius (Manhattan) from its centroid, where its driver goes. Each member is {x y item}.
proc bisect {members max_count max_span {max_radius inf}} {
  set xs [lsort -integer [lmap member $members {lindex $member 0}]]
  set ys [lsort -integer [lmap member $members {lindex $member 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  lassign [centroid $members] cx cy
  set radius 0
  foreach member $members {
    set radius [expr {max($radius, abs([lindex $member 0] - $cx) + abs([lindex $member 1] - $cy))}]
  }
  if {[llength $members] <= $max_count && max($width, $height) <= $max_span && $radius <= $max_radius} {
    return [list $members]
  }
  if {[llength $members] == 1} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span $max_radius] \
    [bisect [lrange $sorted $half end] $max_count $max_span $max_radius]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_cell {master_name name x y input_net output_net {input A} {output Y}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master $master_name] $name]
  [$inst findITerm $input] connect $input_net
  [$inst findITerm $output] connect $output_net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# sinks of a clock's root net: ungated registers and clock gates
proc clock_sinks {root_net mux} {
  set registers {}
  set gates {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $mux} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers $iterm
    } else {
      error "[$root_net getName] drives [$inst getName] ([[$inst getMaster] getName]), which is no register or clock gate"
    }
  }
  return [list $registers $gates]
}

proc region_of {tap_xs x} {
  set best 0
  for {set index 1} {$index < [llength $tap_xs]} {incr index} {
    if {abs($x - [lindex $tap_xs $index]) < abs($x - [lindex $tap_xs $best])} {
      set best $index
    }
  }
  return $best
}

# Below the taps every register has the same depth: branch, group, gate (or a buffer in its
# place for ungated registers) and leaf.
# A gate is copied, with the same enable and test enable, for each part of its registers: the
# parts lie within one tap region, within 25 um of their middle, with at most 96 registers, so
# every gate drives at most four leaves nearby. One gate with a net to registers far apart would set the latest
# arrival, and its leaves could not be balanced against the others.
# Each tap drives at most four branch buffers, each in the middle of a quarter of its region's
# gates and ungated groups. Each branch drives group buffers of at most eight of them within
# 20 um of the group buffer, so that no net of these levels crosses a whole region. Leaves have at most 24
# registers within 40 um.
proc build_below_taps {prefix tap_nets tap_xs registers gates} {
  global dbu
  set block [ord::get_db_block]
  set groups {}
  set copies 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set by_region {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $gate} {
        continue
      }
      if {![[[$iterm getInst] getMaster] isSequential] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        error "[$gate getName] drives [[$iterm getInst] getName], which is no register"
      }
      lassign [center [$iterm getInst]] x y
      dict lappend by_region [region_of $tap_xs $x] [list $x $y $iterm]
    }
    set parts {}
    dict for {region members} $by_region {
      foreach part [bisect $members 96 [expr {40 * $dbu}] [expr {25 * $dbu}]] {
        lappend parts [list $region $part]
      }
    }
    # the gate itself keeps the largest part
    set parts [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $parts]
    [$gate findITerm CLK] disconnect
    set copy_index 0
    foreach entry $parts {
      lassign $entry region members
      if {$copy_index == 0} {
        set cell $gate
        set net $output
      } else {
        set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$copy_index"]
        foreach pin {ENA SE} {
          [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [new_net "[$output getName]_copy_$copy_index"]
        [$cell findITerm GCLK] connect $net
        foreach member $members {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      lassign [centroid $members] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend groups [dict create cell $cell net $net region $region x $x y $y members $members]
      incr copy_index
    }
  }

  # ungated registers take a buffer in place of a gate
  set free_by_region {}
  foreach iterm $registers {
    lassign [center [$iterm getInst]] x y
    dict lappend free_by_region [region_of $tap_xs $x] [list $x $y $iterm]
    $iterm disconnect
  }
  set free_count 0
  dict for {region members} $free_by_region {
    foreach part [bisect $members 96 [expr {40 * $dbu}] [expr {25 * $dbu}]] {
      set net [new_net ${prefix}_free_$free_count]
      lassign [centroid $part] x y
      set cell [odb::dbInst_create $block [master BUFx12f] ${prefix}_free_${free_count}_buffer]
      [$cell findITerm Y] connect $net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      foreach member $part {
        [lindex $member 2] connect $net
      }
      lappend groups [dict create cell $cell net $net region $region x $x y $y members $part]
      incr free_count
    }
  }

  # branches and groups
  set branches {}
  set group_cells {}
  for {set region 0} {$region < [llength $tap_nets]} {incr region} {
    set members {}
    foreach group $groups {
      if {[dict get $group region] == $region} {
        lappend members [list [dict get $group x] [dict get $group y] $group]
      }
    }
    if {$members eq {}} {
      continue
    }
    set quarter [expr {max(1, ([llength $members] + 3) / 4)}]
    set branch_index 0
    foreach part [bisect $members $quarter [expr {1000 * $dbu}]] {
      set name ${prefix}_branch_${region}_$branch_index
      set branch_net [new_net $name]
      lassign [centroid $part] x y
      lappend branches [new_cell BUFx16f ${name}_buffer $x $y [lindex $tap_nets $region] $branch_net]
      set group_index 0
      foreach subpart [bisect $part 8 [expr {40 * $dbu}] [expr {20 * $dbu}]] {
        set name ${prefix}_group_${region}_${branch_index}_$group_index
        set net [new_net $name]
        lassign [centroid $subpart] x y
        lappend group_cells [new_cell BUFx12f ${name}_buffer $x $y $branch_net $net]
        foreach member $subpart {
          set cell [dict get [lindex $member 2] cell]
          [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]] connect $net
        }
        incr group_index
      }
      incr branch_index
    }
  }

  # leaves
  set leaves {}
  foreach group $groups {
    set parts [bisect [dict get $group members] 24 [expr {40 * $dbu}]]
    foreach part $parts {
      set index [llength $leaves]
      set net [new_net ${prefix}_leaf_$index]
      lassign [centroid $part] x y
      set size [expr {[llength $part] > 12 ? "BUFx12f" : "BUFx6f"}]
      lappend leaves [new_cell $size ${prefix}_leaf_${index}_buffer $x $y [dict get $group net] $net]
      foreach member $part {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
    }
    set cell [dict get $group cell]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set size [expr {[llength $parts] > 2 ? "ICGx8DC" : ([llength $parts] == 2 ? "ICGx5p33DC" : "ICGx4DC")}]
    } else {
      set size [expr {[llength $parts] > 2 ? "BUFx12f" : ([llength $parts] == 2 ? "BUFx6f" : "BUFx4f")}]
    }
    $cell swapMaster [master $size]
  }
  puts "$prefix: $copies gate copies, $free_count ungated groups, [llength $branches] branches,\
    [llength $group_cells] groups, [llength $leaves] leaves"
  return [dict create copies $copies free $free_count tap [lmap net $tap_nets {[$net getFirstOutput] getInst}] \
    branch $branches group $group_cells gate [lmap group $groups {dict get $group cell}] leaf $leaves]
}

set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# CLK_CORE
# Eight tap regions of equal width along the strip, each with a tap at its middle. The trunk
# is a binary tree from the middle of the strip to the taps, so every branch to a tap has the
# same length (117, 58 and 29 um) and the same load.
# The clock mux stays at its pin, where placement put it, so that the port's weak driver sees
# only the mux. The mux drives the wire up to the root buffer in the middle of the strip.
set root_net [$block findNet clock_core]
set mux [$block findInst u_clock_mux_core.u_and_or]
lassign [clock_sinks $root_net $mux] registers gates
set core_registers [llength $registers]
set core_gates [llength $gates]
set tap_count 8
set pitch [expr {double([$core dx]) / $tap_count}]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set trunk_net [new_net clock_core_root]
new_cell BUFx24 clock_core_root_buffer $root_x $middle_y $root_net $trunk_net
set level_nets [list $trunk_net]
set trunk_cells 1
foreach level {1 2 3} {
  set next_nets {}
  set count [expr {[llength $level_nets] * 2}]
  set tap_xs {}
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {round([$core xMin] + $pitch * $tap_count / $count * ($index + 0.5))}]
    set name [expr {$level == 3 ? "clock_core_tap_$index" : "clock_core_trunk_${level}_$index"}]
    set net [new_net $name]
    new_cell [expr {$level == 3 ? "BUFx16f" : "BUFx24"}] ${name}_buffer $x $middle_y [lindex $level_nets [expr {$index / 2}]] $net
    lappend next_nets $net
    lappend tap_xs $x
    incr trunk_cells
  }
  set level_nets $next_nets
  set trunk_level_nets($level) $next_nets
}
set core_tree [build_below_taps clock_core $level_nets $tap_xs $registers $gates]

# SRAM clocks
# Each macro takes its clock from a branch buffer of its own, at the input of a cell one level
# below the depth that its group's offset window asks for, and a buffer beside its clock pins.
# The targets are at SS, ahead of the register median, inside the windows of the specification
# at SS and, at the ratio of the tree's delays between the corners, at FF. A buffer on the
# tree's net itself would load it with a long wire and delay the registers on that net.
set sram_depths [dict create \
  credit_stage [list [lmap cell [dict get $core_tree tap] {[$cell findITerm Y] getNet}] 15.0] \
  slot_buffer [list $trunk_level_nets(2) 80.0] \
  staging_queue [list $trunk_level_nets(2) 60.0] \
  receive_buffer [list $trunk_level_nets(1) 95.0] \
  handler_table [list $trunk_level_nets(1) 85.0]]
set sram_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set group {}
  foreach name [dict keys $sram_depths] {
    if {[string first u_$name. [$inst getName]] >= 0} {
      set group $name
    }
  }
  if {$group eq {}} {
    error "no SRAM clock depth for [$inst getName]"
  }
  set pins [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getName] in {clk rclk wclk} ? $iterm : [continue]}}]
  lassign [[lindex $pins 0] getAvgXY] found x y
  lassign [dict get $sram_depths $group] nets target
  set best {}
  set best_distance inf
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best [list $net $px $py]
        set best_distance $distance
      }
    }
  }
  lassign $best net px py
  set index [llength $sram_macros]
  set branch_net [new_net sram_branch_$index]
  set branch [new_cell BUFx12f sram_branch_${index}_buffer $px $py $net $branch_net]
  set clock_net [new_net sram_clock_$index]
  set buffer [new_cell BUFx6f sram_clock_${index}_buffer $x $y $branch_net $clock_net]
  foreach iterm $pins {
    $iterm connect $clock_net
  }
  lappend sram_macros [dict create macro $inst pins $pins branch $branch buffer $buffer target $target]
}
puts "SRAM clocks on the tree: [llength $sram_macros]"

# CLK_NET
# Its registers spread from the island over about 170 um, so the tree has two taps, at the
# middles of the east and west halves of its registers, and a root between them. The mux stays
# at its pin in the router port fence.
set root_net [$block findNet clock_net]
set mux [$block findInst u_clock_mux_net.u_and_or]
lassign [clock_sinks $root_net $mux] registers gates
set net_registers [llength $registers]
set net_gates [llength $gates]
set xs {}
foreach iterm $registers {
  lappend xs [lindex [center [$iterm getInst]] 0]
}
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend xs [lindex [center [$iterm getInst]] 0]
    }
  }
}
set xs [lsort -integer $xs]
set half [expr {[llength $xs] / 2}]
set net_tap_xs {}
foreach part [list [lrange $xs 0 [expr {$half - 1}]] [lrange $xs $half end]] {
  set sum 0.0
  foreach x $part {
    set sum [expr {$sum + $x}]
  }
  lappend net_tap_xs [expr {round($sum / [llength $part])}]
}
set net_root_x [expr {([lindex $net_tap_xs 0] + [lindex $net_tap_xs 1]) / 2}]
set net_root [new_net clock_net_root]
new_cell BUFx24 clock_net_root_buffer $net_root_x $middle_y $root_net $net_root
set net_tap_nets {}
foreach x $net_tap_xs index {0 1} {
  set net [new_net clock_net_tap_$index]
  new_cell BUFx16f clock_net_tap_${index}_buffer $x $middle_y $net_root $net
  lappend net_tap_nets $net
}
set net_tree [build_below_taps clock_net $net_tap_nets $net_tap_xs $registers $gates]

# PCLK
# The APB registers sit in the west region and the table access registers far east of them, so
# each group of registers, split at the widest gap in x, gets a tap of its own. PCLK has no skew
# target, and the root sits beside the mux at the west pin, so the far tap costs only its wire.
set root_net [$block findNet clock_apb]
set mux [$block findInst u_clock_mux_apb.u_and_or]
lassign [clock_sinks $root_net $mux] registers gates
set apb_registers [llength $registers]
set apb_gates [llength $gates]
set xs {}
foreach iterm $registers {
  lappend xs [lindex [center [$iterm getInst]] 0]
}
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend xs [lindex [center [$iterm getInst]] 0]
    }
  }
}
set xs [lsort -integer $xs]
set gap 0
set gap_index 0
for {set index 1} {$index < [llength $xs]} {incr index} {
  if {[lindex $xs $index] - [lindex $xs [expr {$index - 1}]] > $gap} {
    set gap [expr {[lindex $xs $index] - [lindex $xs [expr {$index - 1}]]}]
    set gap_index $index
  }
}
set parts [list $xs]
if {$gap > 60 * $dbu} {
  set parts [list [lrange $xs 0 [expr {$gap_index - 1}]] [lrange $xs $gap_index end]]
}
lassign [$mux getLocation] mux_x mux_y
set apb_root [new_net clock_apb_root]
new_cell BUFx16f clock_apb_root_buffer [expr {$mux_x + 2 * $dbu}] $mux_y $root_net $apb_root
# a repeater every 80 um on the way to a far tap
set apb_tap_nets {}
set apb_tap_xs {}
set repeaters 0
foreach part $parts {
  set sum 0.0
  foreach x $part {
    set sum [expr {$sum + $x}]
  }
  set x [expr {round($sum / [llength $part])}]
  set index [llength $apb_tap_nets]
  set input $apb_root
  set steps [expr {int(abs($x - $mux_x) / (80 * $dbu))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set net [new_net clock_apb_repeater_$repeaters]
    new_cell BUFx16f clock_apb_repeater_${repeaters}_buffer [expr {$mux_x + ($x - $mux_x) * $step / ($steps + 1)}] \
      $middle_y $input $net
    set input $net
    incr repeaters
  }
  set net [new_net clock_apb_tap_$index]
  new_cell BUFx16f clock_apb_tap_${index}_buffer $x $middle_y $input $net
  lappend apb_tap_nets $net
  lappend apb_tap_xs $x
}
set apb_tree [build_below_taps clock_apb $apb_tap_nets $apb_tap_xs $registers $gates]
global_connect

# Balance by size
# The structure gives every register of a clock the same depth. The remaining spread comes
# from the loads and wires of the branch, group, gate and leaf levels, and each round steps the
# cells of one level faster or slower by the mean arrival of their registers at SS against the
# clock's median, level by level from the top.
# Leaves and macro buffers keep BUFx6f at least, since their pins see the clock slew limit, and
# group buffers BUFx12f, since they drive up to eight gates of 6.4 fF each (gates behind a BUFx6f
# group saw up to 93.6 ps of slew at TT, run route-4).
set buffer_sizes {BUFx4f BUFx6f BUFx12f BUFx16f}
set leaf_sizes {BUFx6f BUFx12f BUFx16f}
set group_sizes {BUFx12f BUFx16f}
set gate_sizes {ICGx4DC ICGx5p33DC ICGx6p67DC ICGx8DC}
proc step_size {cell step {sizes {}}} {
  global buffer_sizes gate_sizes
  regexp {^(.*)_ASAP7_75t_SL$} [[$cell getMaster] getName] -> base
  if {$sizes eq {}} {
    set sizes [expr {[string match ICG* $base] ? $gate_sizes : $buffer_sizes}]
  }
  set index [lsearch $sizes $base]
  if {$index < 0} {
    return 0
  }
  set index [expr {$index + $step}]
  if {$index < 0 || $index >= [llength $sizes]} {
    return 0
  }
  $cell swapMaster [master [lindex $sizes $index]]
  return 1
}

proc register_arrivals {clock} {
  global macro_masters
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      continue
    }
    dict set arrivals [string map {\\ {}} [get_full_name $pin]] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc registers_below {cell} {
  set names {}
  set output [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  foreach iterm [$output getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $cell || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend names [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    } else {
      lappend names {*}[registers_below $inst]
    }
  }
  return $names
}

set_propagated_clock [get_clocks {CLK_CORE CLK_NET PCLK}]
unset_timing_derate
join_fence_groups
detailed_placement
set band 6.0
foreach {clock tree} [list CLK_CORE $core_tree CLK_NET $net_tree] {
  set below {}
  foreach level {tap branch group gate leaf} {
    foreach cell [dict get $tree $level] {
      dict set below $cell [registers_below $cell]
    }
  }
  foreach level {tap branch group gate leaf tap branch group gate leaf leaf} {
    estimate_parasitics -placement
    set arrivals [register_arrivals $clock]
    set times [lsort -real [dict values $arrivals]]
    set target [lindex $times [expr {[llength $times] / 2}]]
    set stepped 0
    foreach cell [dict get $tree $level] {
      set pins [dict get $below $cell]
      if {$pins eq {}} {
        continue
      }
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [dict get $arrivals $pin]}]
      }
      set mean [expr {$sum / [llength $pins]}]
      set sizes [expr {$level eq "leaf" ? $leaf_sizes : ($level eq "group" ? $group_sizes : {})}]
      if {$mean > $target + $band} {
        incr stepped [step_size $cell 1 $sizes]
      } elseif {$mean < $target - $band} {
        incr stepped [step_size $cell -1 $sizes]
      }
    }
    puts [format "balance %-8s %-6s at SS: %.1f to %.1f ps, median %.1f ps, %d cells resized" $clock $level \
      [lindex $times 0] [lindex $times end] $target $stepped]
  }
}

# The macro buffer steps first, and the branch buffer when the macro buffer has no size left.
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set times [lsort -real [dict values [register_arrivals CLK_CORE]]]
  set median [lindex $times [expr {[llength $times] / 2}]]
  set stepped 0
  set outside 0
  foreach entry $sram_macros {
    set latest -inf
    foreach iterm [dict get $entry pins] {
      set pin "[[dict get $entry macro] getName]/[[$iterm getMTerm] getName]"
      set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    set error [expr {$median - $latest - [dict get $entry target]}]
    if {abs($error) <= 5.0} {
      continue
    }
    incr outside
    set step [expr {$error > 0 ? -1 : 1}]
    if {[step_size [dict get $entry buffer] $step $leaf_sizes] || [step_size [dict get $entry branch] $step]} {
      incr stepped
    }
  }
  puts "SRAM clocks, round $round: $outside more than 5 ps from their targets at SS, $stepped stepped"
  if {$stepped == 0} {
    break
  }
}
estimate_parasitics -placement
set times [lsort -real [dict values [register_arrivals CLK_CORE]]]
set median [lindex $times [expr {[llength $times] / 2}]]
foreach entry $sram_macros {
  set latest -inf
  foreach iterm [dict get $entry pins] {
    set latest [expr {max($latest, [get_property [get_pins "[[dict get $entry macro] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise])}]
  }
  puts [format "SRAM %-58s %-22s %-22s offset at SS %5.1f ps, target %g" [[dict get $entry macro] getName] \
    [[[dict get $entry branch] getMaster] getName] [[[dict get $entry buffer] getMaster] getName] \
    [expr {$median - $latest}] [dict get $entry target]]
}

# The trunk, from the root to the taps, is routed at the default width with double spacing.
create_ndr -name clock_trunk -spacing {*2}
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^clock_core(_root|_trunk_.*|_tap_.*)?$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "CLK_CORE trunk nets with double spacing: $trunk_nets"

join_fence_groups
detailed_placement
check_placement -verbose

# structure and arrivals
estimate_parasitics -placement
set report [open [report_file 5_1_tree_structure.rpt] w]
puts $report "CLK_CORE trunk buffers  $trunk_cells to $tap_count taps"
foreach {clock tree registers gates} [list CLK_CORE $core_tree $core_registers $core_gates CLK_NET $net_tree $net_registers \
  $net_gates PCLK $apb_tree $apb_registers $apb_gates] {
  set times [lsort -real [dict values [register_arrivals $clock]]]
  puts $report "$clock ungated registers $registers, clock gates $gates"
  puts $report "$clock gate copies added [dict get $tree copies], ungated groups [dict get $tree free]"
  foreach level {tap branch group leaf} {
    puts $report "$clock $level buffers [llength [dict get $tree $level]]"
  }
  set line [format "%s at SS, placement parasitics: %.1f to %.1f ps, skew %.1f ps" $clock [lindex $times 0] \
    [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  puts $report $line
  puts $line
}
close $report

write_stage 5_1_tree
