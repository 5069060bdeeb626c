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
