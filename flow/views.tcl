source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1

# One corner a session: with several loaded, the fast view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
if {$corners ne [list $corner]} {
  error "views for $corner need FLOW_CORNERS=$corner, not $corners"
}
set views $build/views
file mkdir $views

# The timing model would count the port driving cell into every arc, so it is written from
# a copy of the func constraints without set_driving_cell.
set source [open $::env(FUNC_SDC)]
set copy [open $views/model_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_stage 7_final $views/model_$corner.sdc

define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_$corner.spef
read_spef -corner $corner $views/${top}_$corner.spef
write_timing_model -scene $corner -library_name ${top}_$corner $views/${top}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog $views/$top.v
  file copy -force $::env(FUNC_SDC) $views/${top}_func.sdc
  file copy -force $::env(SHIFT_SDC) $views/${top}_shift.sdc
  file copy -force $build/$top.gds $views/$top.gds
}
