source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_stage $::env(FINAL_INPUT)

# fill
set fill {}
foreach vt {L R SL} {
  lappend fill FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}
filler_placement $fill
global_connect
check_placement -verbose

write_stage 7_final
write_def $build/7_final.def
write_verilog $build/7_final.v

exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/stream_gds.py $build/7_final.def $build/$top.gds $top >@ stdout 2>@ stderr
