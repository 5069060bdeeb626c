yosys -import

set out $::env(SYNTH_OUT)
set top rosario_ami
set platform $::env(FLOW_HOME)/platforms/asap7
set coalesce_entries [expr {[info exists ::env(COALESCE_ENTRIES)] ? $::env(COALESCE_ENTRIES) : 16}]

# lvt first: it gives the flops and the default choice of abc
set cell_libs {}
foreach vt {L R SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend cell_libs {*}[glob $out/lib/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib]
  }
}
set seq_lib [glob $out/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set macro_libs {}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128 fakeram7_256x32} {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}

# kit cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# assertions stay with simulation: read_slang rejects some of their system functions
read_slang --top $top -G COALESCE_ENTRIES=$coalesce_entries --keep-hierarchy --ignore-assertions {*}$::env(SYNTH_SOURCES)
hierarchy -check -top $top

# arrays are mapped to flops here at their declared word width, because the memory pass
# in synth may widen an array, and its flops then carry the names of other words
yosys proc
memory -nowiden

synth -top $top -run begin:fine
opt -fast -full
memory_map
opt -full

# no DFFHQx4, since it has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set stat_libs {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}

# the fastest clock (CLK_NET, 1.0 ns) sets the delay target
proc map_cells {} {
  global seq_lib dont_use_args liberty_args
  dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFSR_PNN_} 01
  dfflibmap -liberty {*}$seq_lib {*}$dont_use_args
  opt -fast
  abc -D 1000 {*}$liberty_args {*}$dont_use_args
  opt_clean -purge
}

# Cells by unit come from a copy mapped with its hierarchy. The netlist itself is mapped
# flat, because constants on module ports would otherwise stay behind as gates.
design -save coarse
techmap
opt -fast
map_cells
tee -q -o $out/cells_by_unit.txt stat {*}$stat_libs -top $top
design -load coarse

flatten
select -write $out/synchronizers.txt {t:$scopeinfo} {a:module=bit_sync$*} %i {t:$scopeinfo} {a:module=reset_sync$*} %i
select -clear
opt -full
techmap
opt -fast

# flops keep the names of their registers
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
map_cells

hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert
tee -q -o $out/cells.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
