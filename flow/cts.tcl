source $::env(FLOW_DIR)/setup.tcl
read_stage 4_place

set block [ord::get_db_block]

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers. Their clock pins leave the net now and are hung on the register tree by the
# next stage.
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

# The strip is five times longer than tall, so the upper levels of the CLK_CORE tree run east
# to west on M6. Leaf clusters stay within 40 um, because a wider leaf net is slow in its wire
# at every corner and leaves the skew at FF larger than at SS.
# The builder takes the clock gates for macro sinks and clusters those over 168 um by default:
# the long leaf wires to the gates then set the latest arrival, and the builder's balancing
# delayed the whole tree to it (608 ps at SS at placement, against 450 with this setting, run cts-3).
# The clock cells are SLVT: at SS a BUFx12f takes 16% less time than in LVT, and the tree
# built of LVT cells reached 556 ps of insertion at SS (run signoff-1), against 350 ps.
# The clock muxes at the roots and the clock gates take the SLVT flavour too, and a gate
# with more than 32 registers gets the ICGx4 drive: an ICGx2 drove 18.5 fF to the slot read
# tree in run signoff-1, with 128 ps of slew and 110 ps of delay at SS.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9]+|AO22x2)_ASAP7_75t_L$} $master -> base]} {
    continue
  }
  if {[string match ICG* $base]} {
    set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    if {$sinks > 32} {
      set base ICGx4
    }
  } elseif {![string match *clock_mux* [$inst getName]]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  incr swapped
}
puts "clock gates and clock muxes in SLVT: $swapped"

set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_max_diameter 40 -macro_clustering_max_diameter 40 \
  -apply_ndr none -repair_clock_nets

# The trunk, the two upper levels of the CLK_CORE tree with the builder's delay chain at its
# root, is routed at the default width with double spacing. The builder's own root rule
# would also take the root of every gated branch, and one such net then filled a whole
# row of global-routing cells.
create_ndr -name clock_trunk -spacing {*2}
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^(clock_core(_regs)?|clknet_[01]_[0-9_]*clock_core(_regs)?|delaynet_[0-9]+_CLK_CORE)$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "CLK_CORE trunk nets with double spacing: $trunk_nets"

write_stage 5_1_tree
