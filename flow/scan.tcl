set scan_domains {clk_core CLK_CORE clk_net CLK_NET pclk PCLK}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Reset and bit synchronizer flops stay out of the chains. Synthesis lists the scopes of
# both wrappers, since their instance names need not say what they are.
proc synchronizer_flop {name} {
  global synchronizer_scopes
  if {![info exists synchronizer_scopes]} {
    set synchronizer_scopes {}
    set file [open $::env(FLOW_BUILD)/synth/synchronizers.txt]
    foreach line [split [read $file] \n] {
      if {$line ne ""} {
        lappend synchronizer_scopes [lindex [split $line /] end].
      }
    }
    close $file
    if {$synchronizer_scopes eq {}} {
      error "synthesis listed no synchronizer"
    }
  }
  if {[string match *reset_sync* $name] || [string match *bit_sync* $name]} {
    return 1
  }
  foreach scope $synchronizer_scopes {
    if {[string first $scope $name] == 0} {
      return 1
    }
  }
  return 0
}

# SDFH has the pins of DFFHQN plus SE and SI, and only QN as output, like DFFHQN.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[synchronizer_flop [plain_name $inst]]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan flops: $swapped swapped, $kept synchronizer flops kept"
}

# The clock domain of a net: walk back through buffers, inverters and clock gates to the
# clock mux at a tree root, the cell with an input on a functional clock port.
proc clock_domain {net} {
  global scan_domains domain_of_net
  if {[info exists domain_of_net($net)]} {
    return $domain_of_net($net)
  }
  foreach bterm [$net getBTerms] {
    if {[dict exists $scan_domains [$bterm getName]]} {
      return [set domain_of_net($net) [dict get $scan_domains [$bterm getName]]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        if {[dict exists $scan_domains [$bterm getName]]} {
          return [set domain_of_net($net) [dict get $scan_domains [$bterm getName]]]
        }
      }
    }
  }
  set master [[$inst getMaster] getName]
  switch -glob $master {
    ICG* {set pin CLK}
    BUF* - INV* - CKINV* - HB* {set pin A}
    default {error "clock net [$net getName] is driven by $master [$inst getName]"}
  }
  return [set domain_of_net($net) [clock_domain [[$inst findITerm $pin] getNet]]]
}

proc chain_counts {sizes chain_count} {
  set counts {}
  dict for {domain size} $sizes {
    dict set counts $domain 1
  }
  for {set chain [dict size $counts]} {$chain < $chain_count} {incr chain} {
    set longest ""
    set longest_length 0
    dict for {domain size} $sizes {
      set length [expr {int(ceil($size / double([dict get $counts $domain])))}]
      if {$length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr counts $longest
  }
  return $counts
}

# Flops of one domain are cut into slabs of equal count from west to east, one chain each,
# and each slab is walked in bands from south to north, east and west in turn.
proc order_chains {flops count band} {
  set flops [lsort -real -index 1 $flops]
  set size [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $size / $count}]
    set last [expr {($chain + 1) * $size / $count - 1}]
    set bands {}
    foreach flop [lrange $flops $first $last] {
      dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set order {}
    set eastward 1
    foreach key [lsort -integer [dict keys $bands]] {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set eastward [expr {!$eastward}]
    }
    lappend chains $order
  }
  return $chains
}

proc place_beside_port {inst name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [expr {[$box xMax] + 2 * [$block getDbUnitsPerMicron]}] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc stitch_scan_chains {chain_count map_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set domain [clock_domain [[$inst findITerm CLK] getNet]]
      set box [$inst getBBox]
      dict lappend flops $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set sizes {}
  dict for {domain members} $flops {
    dict set sizes $domain [llength $members]
  }
  set counts [chain_counts $sizes $chain_count]

  set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
  set test_mode [port_net test_mode]
  set index 0
  set map [open $map_file w]
  puts $map "\{\n  \"inverting\": true,\n  \"chains\": \["
  foreach domain [lsort [dict keys $flops]] {
    foreach chain [order_chains [dict get $flops $domain] [dict get $counts $domain] 2.16] {
      # scan_in[i] and scan_out[i] pass a gate with test_mode at the port, so both are constant in func
      set previous [odb::dbNet_create $block scan_in_$index]
      set gate [odb::dbInst_create $block $and_master scan_in_gate_$index]
      [$gate findITerm A] connect [port_net scan_in\[$index\]]
      [$gate findITerm B] connect $test_mode
      [$gate findITerm Y] connect $previous
      place_beside_port $gate scan_in\[$index\]
      set names {}
      foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan]
          $output connect $previous
        }
        lappend names "\"[string map {\\ {} \" \\\"} [$inst getName]]\""
      }

      # scan_out[i] comes from synthesis tied low through a port buffer: both give way to the gate
      set port [$block findBTerm scan_out\[$index\]]
      set out_net [$port getNet]
      foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
          error "scan_out\[$index\] is driven by [$driver getName], not by a tie or port buffer"
        }
        set input_nets {}
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend input_nets [$input getNet]
          }
        }
        odb::dbInst_destroy $driver
        foreach input_net $input_nets {
          set loads 0
          foreach other [$input_net getITerms] {
            if {![string match TIE* [[[$other getInst] getMaster] getName]]} {
              incr loads
            }
          }
          if {$loads == 0} {
            foreach other [$input_net getITerms] {
              odb::dbInst_destroy [$other getInst]
            }
            odb::dbNet_destroy $input_net
          }
        }
      }
      set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $test_mode
      [$gate findITerm Y] connect $out_net
      place_beside_port $gate scan_out\[$index\]

      set separator [expr {$index < $chain_count - 1 ? "," : ""}]
      puts $map "    \{\"chain\": $index, \"domain\": \"$domain\", \"scan_in\": \"scan_in\[$index\]\",\
        \"scan_out\": \"scan_out\[$index\]\", \"length\": [llength $names],\n     \"flops\": \[[join $names {, }]\]\}$separator"
      puts "chain $index: $domain, [llength $names] flops"
      incr index
    }
  }
  puts $map "  \]\n\}"
  close $map
  if {$index != $chain_count} {
    error "stitched $index chains, expected $chain_count"
  }
}

proc scan_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc instance_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_wire_length {insts} {
  set length 0.0
  foreach from [lrange $insts 0 end-1] to [lrange $insts 1 end] {
    lassign [instance_center $from] x0 y0
    lassign [instance_center $to] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc same_leaf_links {flops} {
  set count 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
      incr count
    }
  }
  return $count
}

# clock nets from the tree root down to a leaf net
proc clock_path {net} {
  set path [list $net]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $path
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* {set pin CLK}
      BUF* - INV* - CKINV* - HB* {set pin A}
      default {return $path}
    }
    set net [[$inst findITerm $pin] getNet]
    set path [linsert $path 0 $net]
  }
}

proc nearest_flop {position insts} {
  set best inf
  foreach inst $insts {
    lassign [instance_center $inst] x y
    set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  return [list $nearest $best]
}

# The subtrees below a clock net follow one another, so that few links span a branch point
# high in the tree, where the divergent path adds most OCV. Siblings go from the latest
# arrival to the earliest, and those within 5 ps of the latest left are taken nearest first,
# because clock to QN of SDFHx1 (about 30 ps at FF) covers that much reversed skew.
proc order_clock_subtree {groups paths latest position depth} {
  set tolerance 5.0
  set children {}
  dict for {net members} $groups {
    dict lappend children [lindex [dict get $paths $net] $depth] $net
  }
  if {[dict size $children] == 1} {
    set net [lindex [dict keys $groups] 0]
    if {[dict size $groups] > 1 || $depth < [llength [dict get $paths $net]]} {
      return [order_clock_subtree $groups $paths $latest $position [expr {$depth + 1}]]
    }

    # nearest neighbour inside a leaf group
    set members [dict get $groups $net]
    set order {}
    while {$members ne {}} {
      set current [lindex [nearest_flop $position $members] 0]
      lappend order $current
      set members [lsearch -all -inline -not -exact $members $current]
      set position [instance_center $current]
    }
    return [list $order $position]
  }

  set arrivals {}
  dict for {child nets} $children {
    dict set arrivals $child [tcl::mathfunc::max {*}[lmap net $nets {dict get $latest $net}]]
  }
  set order {}
  while {[dict size $children]} {
    set limit [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $tolerance}]
    set best inf
    dict for {child nets} $children {
      if {[dict get $arrivals $child] < $limit} {
        continue
      }
      set insts [concat {*}[lmap net $nets {dict get $groups $net}]]
      set distance [lindex [nearest_flop $position $insts] 1]
      if {$distance < $best} {
        set best $distance
        set chosen $child
      }
    }
    set subset [dict filter $groups script {net members} {expr {$net in [dict get $children $chosen]}}]
    lassign [order_clock_subtree $subset $paths $latest $position [expr {$depth + 1}]] part position
    lappend order {*}$part
    dict unset children $chosen
    dict unset arrivals $chosen
  }
  return [list $order $position]
}

# Placement order puts neighbours in a chain on different clock branches, whose skew and OCV
# in shift exceed clock to QN. Each chain is ordered again along its built tree, with the
# same flops and ports.
proc reorder_scan_chains {map_in map_out} {
  package require json
  set block [ord::get_db_block]
  set file [open $map_in]
  set map [json::json2dict [read $file]]
  close $file

  # The early rise arrival at each clock pin orders the branches. With SS and FF loaded it
  # is the arrival at FF, the corner of the worst shift hold.
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_flops [plain_name $inst] $inst
    }
  }
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == CLK"] {
    set arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict set arrivals [string map {\\ {}} [file dirname [get_full_name $pin]]] $arrival
  }

  set links 0
  set leaf_before 0
  set leaf_after 0
  set length_before 0.0
  set length_after 0.0
  set removed 0
  set chains {}
  set edits {}
  foreach chain [dict get $map chains] {
    set index [dict get $chain chain]
    regexp {\[([0-9]+)\]} [dict get $chain scan_in] -> in_bit
    regexp {\[([0-9]+)\]} [dict get $chain scan_out] -> out_bit
    set in_gate [$block findInst scan_in_gate_$in_bit]
    set out_gate [$block findInst scan_out_gate_$out_bit]
    if {$in_gate eq "NULL" || $out_gate eq "NULL"} {
      error "chain $index: no scan_in_gate_$in_bit or scan_out_gate_$out_bit"
    }
    set flops {}
    foreach name [dict get $chain flops] {
      if {![dict exists $scan_flops $name]} {
        error "chain $index: $name is no scan flop of the database"
      }
      lappend flops [dict get $scan_flops $name]
    }
    if {[llength $flops] != [dict get $chain length]} {
      error "chain $index: length [dict get $chain length] with [llength $flops] flops"
    }

    # database against the map
    set previous $in_gate
    foreach inst $flops {
      if {[scan_source [[$inst findITerm SI] getNet]] ne $previous} {
        error "chain $index: [$inst getName] does not follow [$previous getName] in the database"
      }
      set previous $inst
    }
    if {[scan_source [[$out_gate findITerm A] getNet]] ne $previous} {
      error "chain $index: scan_out_gate_$out_bit does not follow [$previous getName] in the database"
    }
    incr links [expr {[llength $flops] - 1}]
    incr leaf_before [same_leaf_links $flops]
    set length_before [expr {$length_before + [scan_wire_length [list $in_gate {*}$flops $out_gate]]}]

    # groups by leaf net, each with its path from the tree root
    set groups {}
    set latest {}
    set paths {}
    foreach inst $flops {
      set net [[$inst findITerm CLK] getNet]
      dict lappend groups $net $inst
      set arrival [dict get $arrivals [plain_name $inst]]
      if {![dict exists $latest $net] || $arrival > [dict get $latest $net]} {
        dict set latest $net $arrival
      }
      if {![dict exists $paths $net]} {
        dict set paths $net [clock_path $net]
      }
    }
    set order [lindex [order_clock_subtree $groups $paths $latest [instance_center $in_gate] 0] 0]
    incr leaf_after [same_leaf_links $order]
    set length_after [expr {$length_after + [scan_wire_length [list $in_gate {*}$order $out_gate]]}]

    set names [lmap inst $order {string cat \" [string map {\\ {} \" \\\"} [$inst getName]] \"}]
    lappend chains "    \{\"chain\": $index, \"domain\": \"[dict get $chain domain]\",\
      \"scan_in\": \"[dict get $chain scan_in]\", \"scan_out\": \"[dict get $chain scan_out]\",\
      \"length\": [llength $order],\n     \"flops\": \[[join $names {, }]\]\}"
    lappend edits [list $in_gate $out_gate $flops $order]
  }

  # Scan inputs move and functional pins stay, and no chain is edited before every chain
  # has matched the map. A buffer left without a load served an old link alone, since
  # every scan input of the chain has been taken off first.
  foreach edit $edits {
    lassign $edit in_gate out_gate flops order
    set old_nets {}
    foreach iterm [concat [lmap inst $flops {$inst findITerm SI}] [list [$out_gate findITerm A]]] {
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      while {$net ne "NULL" && [$net getBTerms] eq {}} {
        set loads 0
        foreach iterm [$net getITerms] {
          incr loads [$iterm isInputSignal]
        }
        set driver [$net getFirstOutput]
        if {$loads || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        set net $input
      }
    }
    set previous [[$in_gate findITerm Y] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    [$out_gate findITerm A] connect $previous
  }

  set file [open $map_out w]
  puts $file "\{\n  \"inverting\": [expr {[dict get $map inverting] ? "true" : "false"}],\n  \"chains\": \["
  puts $file [join $chains ",\n"]
  puts $file "  \]\n\}"
  close $file
  puts [format "scan reorder: %d chains, %d links, %d within a leaf net before and %d after,\
    scan wire %.0f um before and %.0f um after, %d buffers removed" [llength $chains] $links \
    $leaf_before $leaf_after $length_before $length_after $removed]
}
